# ============================================================================
# atc_top_eco1.toml
# Sign-off configuration of the top after the send-order ECO
# ============================================================================

# The ECO's level takes the top's modes, constraints, macros, crossings,
# power, bumps and faults. Its design is the patched RTL, which make copies
# and patches under build/ (make rtl-eco1), and its layout the ECO on the
# routed database of release 1.1. The make targets that build both are
# those of commit 733bef1; later commits carry the send order in the RTL and
# do not build this level.
include = ["signoff/atc_top_eco1.limits.toml", "signoff/atc_top.bumps.toml"]
design  = "build/atc_top_eco1/design.json"
patience = 3

[files]
synth = "build/atc_top_eco1/synth.v"
def   = "build/atc_top_eco1/final.def"
gds   = "build/atc_top_eco1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/atc_top_func.sdc", "constraints/atc_top_drivers.sdc", "constraints/atc_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/atc_top_capture.sdc", "constraints/atc_top_drivers.sdc", "constraints/atc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_top_shift.sdc", "constraints/atc_top_drivers.sdc", "constraints/atc_top.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The specification's budgets per interface are locked. This entry gives the
# drivers and loads. The scan ports are only sampled in shift mode, so they
# need only a small outside delay at speed. The sensor alarm keeps the
# AHB-Lite budget of its fabric clock.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sns_alarm"
modes     = ["func"]
output_ns = [0.0, 1.1]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the way SRAM ORs a write into the old word, and the kit
# ships no model of the miss table SRAM, so both use the project's own.
[[macro]]
name  = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["views/models/fakeram7_128x64.sv"]

[[macro]]
name  = "droop_sensor"
lef   = "views/droop_sensor/droop_sensor.lef"
lib   = { slow = "views/droop_sensor/droop_sensor_ss.lib", typical = "views/droop_sensor/droop_sensor_tt.lib", fast = "views/droop_sensor/droop_sensor_ff.lib" }
model = ["views/models/droop_sensor_stim_pkg.sv", "views/models/droop_sensor.sv"]

[[macro]]
name = "atc_slice"
lef  = "build/atc_slice/atc_slice.lef"
gds  = "build/atc_slice/final.gds"
lib  = { slow = "build/atc_slice/atc_slice_ss.lib", typical = "build/atc_slice/atc_slice_tt.lib", fast = "build/atc_slice/atc_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# A reset synchronizer passes its port straight through when test_mode is
# high, so the test modes take the reset ports under an entry of their own.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["capture", "shift"]
reason = "with test_mode high the reset synchronizers are bypassed and the tester drives the reset ports between patterns"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every mode and changed only between test patterns"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reg_bridge.req", "*u_reg_bridge.ack", "*u_fabric_reset.stage*", "*u_core_reset.stage*"]
reason = "handshake levels of the register bridge, the released fabric reset seen in the core domain, and the released core reset seen in the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["*u_reg_bridge.fabric_cmd*", "*u_reg_bridge.reply_data*"]
reason = "request and reply data, held stable while the handshake level that qualifies them is synchronized"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The sensor views are the project's own, so their QA test must catch a
# broken abstract and a broken timing view.
[[fault]]
name    = "sensor_lef_broken"
build   = "cp tests/cases/droop_sensor_bad.lef views/droop_sensor/droop_sensor.lef"
command = "python3 tests/views/check_sensor_views.py"
says    = "FAIL  droop_sensor.lef"

[[fault]]
name    = "sensor_lib_broken"
build   = "cp tests/cases/droop_sensor_bad_ss.lib views/droop_sensor/droop_sensor_ss.lib"
command = "python3 tests/views/check_sensor_views.py"
says    = "FAIL  droop_sensor_ss.lib"

# ----------------------------------------------------------------------------
# Send-order bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "atc_send_order_tb"
files     = ["model/atc_model_pkg.sv", "tests/send_order/atc_send_order_tb.sv"]
plusargs  = ["+host_delay=2", "+host_delay=30"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the routed database of release 1.1, which make rebuilds
# unchanged. The cells that it removes are the logic that only the send
# register's slot bits read (scripts/eco_diff.py, build/atc_top_eco1/patch.json).
[frozen]
start  = "build/atc_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_miss_table._16687_",
  "u_miss_table._21627_",
  "u_miss_table._21630_",
  "u_miss_table._21633_",
  "u_miss_table._21636_",
  "u_miss_table._21639_",
  "u_miss_table._21641_",
  "u_miss_table._21645_",
  "u_miss_table._21647_",
  "u_miss_table._21649_",
  "u_miss_table._21656_",
  "u_miss_table._21659_",
  "u_miss_table._21662_",
  "u_miss_table._21665_",
  "u_miss_table._21668_",
  "u_miss_table._21671_",
  "u_miss_table._21672_",
  "u_miss_table._21673_",
  "u_miss_table._21674_",
  "u_miss_table._21675_",
  "u_miss_table._21676_",
  "u_miss_table._21677_",
  "u_miss_table._21678_",
  "u_miss_table._21679_",
  "u_miss_table._21680_",
  "u_miss_table._21681_",
  "u_miss_table._21684_",
  "u_miss_table._21685_",
  "u_miss_table._21687_",
  "u_miss_table._21688_",
  "u_miss_table._21689_",
  "u_miss_table._21690_",
  "u_miss_table._21695_",
  "u_miss_table._21696_",
  "u_miss_table._21697_",
  "u_miss_table._21698_",
  "u_miss_table._21702_",
  "u_miss_table._21707_",
  "u_miss_table._21708_",
  "u_miss_table._21711_",
  "u_miss_table._21715_",
  "u_miss_table._21716_",
  "u_miss_table._21718_",
  "u_miss_table._26175_",
  "u_miss_table._26176_",
  "u_miss_table._26177_",
  "u_miss_table._26178_",
  "u_miss_table._26179_",
  "u_miss_table._26180_",
  "u_miss_table._26181_",
]
reason = "the ECO removes the old next-slot logic of the send register, which only the send register's slot bits read"

# ----------------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------------
# From the netlist difference before the run: 50 cells removed and 256 added,
# a tenth more for repeaters and sizing on the changed paths, and the nets of
# the added cells with the register outputs that they read.
[[goal]]
figure = "cells_removed"
max    = 50

[[goal]]
figure = "cells_added"
max    = 281

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# Hit latency from request port to response port, no contention
[[goal]]
figure = "bench_hit_latency_max"
max    = 9

# Last flag of the outbound stream
[[allow]]
what   = "constant_output"
names  = ["ats_out_last"]
reason = "every outbound message is one beat, so the last flag is always 1; the port stays for the PCIe controller's stream format"

# Inbound beat bits that no message defines
[[allow]]
what   = "unread_input"
names  = [
          "ats_in_data[58]", "ats_in_data[59]", "ats_in_data[60]", "ats_in_data[61]", "ats_in_data[62]", "ats_in_data[63]",
          "ats_in_data[64]", "ats_in_data[65]", "ats_in_data[66]", "ats_in_data[67]", "ats_in_data[68]", "ats_in_data[69]",
          "ats_in_data[70]", "ats_in_data[71]", "ats_in_data[72]", "ats_in_data[73]", "ats_in_data[74]", "ats_in_data[75]",
          "ats_in_data[76]", "ats_in_data[77]", "ats_in_data[78]", "ats_in_data[79]", "ats_in_data[100]", "ats_in_data[101]",
          "ats_in_data[102]", "ats_in_data[103]", "ats_in_data[104]", "ats_in_data[105]", "ats_in_data[106]", "ats_in_data[107]",
          "ats_in_data[110]", "ats_in_data[111]", "ats_in_data[120]", "ats_in_data[121]", "ats_in_data[122]", "ats_in_data[123]",
]
reason = "no inbound message defines these bits of either beat, and the interface specification has them ignored"

# AHB-Lite inputs that the registers do not need
[[allow]]
what   = "unread_input"
names  = [
          "ahb_htrans[0]",
          "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] matters, and the writable register fields take hwdata[1:0] and hwdata[15:8] only"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# The draw changes with the RTL. On the patched RTL of the ECO (run R18)
# five survive the bench (28 of 30 and 17 of 20 caught, one more proved
# equivalent), the same five as on the RTL of release 1.1 under other
# numbers, for these reasons, which are argued from the RTL and not proved.
# The unit bench of the response crossbar in make mutants-unit catches 2;
# no legal test catches the others.
#   2    bit 0 of the response arbiter's masked request stuck at 0: source 0
#        is then taken only when no source above the pointer asks, which
#        changes the order of one port's responses from different slices,
#        which the interface leaves free, and delays a port's first response
#        after reset from slice 0 by one cycle (8 against the plan's 7), which
#        the bench's limit of 9 lets pass
#   7    stage_fill without reset: differs for one cycle in reset, and the
#        way registers that it drives are written before they are read
#   105  the park's empty flag stuck at 0 in a park key's clock enable: the
#        key register of the next free entry is then also written when a
#        miss opens a slot directly, and a free entry's key is never read
#        before the entry is written again as it is taken
#   107, 110  state == IDLE on the slice fill's operand loads: read only in
#        the gap and write cycles, and the fill FIFO's head is the same from
#        setup to its pop while the top keeps to the fill credits
