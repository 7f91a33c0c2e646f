# ============================================================================
# atc_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/atc_slice.limits.toml"
design  = "designs/atc_slice.json"

[files]
synth = "build/atc_slice/synth.v"
def   = "build/atc_slice/final.def"
gds   = "build/atc_slice/final.gds"

# The top's reset synchronizers, which the slice's bench runs around it, hold
# two kit cells in their RTL. The command models kit cells of the slice's own
# RTL only, so these two get the project's models.
[sim]
models = ["views/models/INVx1_ASAP7_75t_R.sv", "views/models/AO22x1_ASAP7_75t_R.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/atc_slice_func.sdc", "constraints/atc_slice_drivers.sdc", "constraints/atc_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/atc_slice_capture.sdc", "constraints/atc_slice_drivers.sdc", "constraints/atc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_slice_shift.sdc", "constraints/atc_slice_drivers.sdc", "constraints/atc_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top takes 550 ps of the 1000 ps cycle at every slice pin, in both
# directions, so the slice holds its side to the remaining 450 ps. Each pin
# is driven and loaded as by the flop that the top places beside it.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of this SRAM ORs a write into the old word, so the project's
# own model replaces it.
[[macro]]
name  = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

# The slice is tested where it stands in the top, so the top's other
# macros need their models in the bench.
[[macro]]
name  = "fakeram7_128x64"
model = ["views/models/fakeram7_128x64.sv"]

[[macro]]
name  = "droop_sensor"
lef   = "views/droop_sensor/droop_sensor.lef"
lib   = { slow = "views/droop_sensor/droop_sensor_ss.lib", typical = "views/droop_sensor/droop_sensor_tt.lib", fast = "views/droop_sensor/droop_sensor_ff.lib" }
model = ["views/models/droop_sensor_stim_pkg.sv", "views/models/droop_sensor.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every mode and changed only between test patterns"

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

# Status of a slice response
[[allow]]
what   = "constant_output"
names  = ["rsp_data[0]", "rsp_data[1]"]
reason = "the slice answers only hits, whose status is success; the bus keeps the field because the top's response format carries the fault status of miss answers"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Six of the draw survive the bench (28 of 30 and 16 of 20 caught), for
# these reasons, which are argued from the RTL and not proved. The unit
# benches of make mutants-unit catch 6, and 104 by presenting a split in way
# 3 during a walk, which the slice never holds. No legal test catches the
# others.
#   6    fill counter carry: needs 65,535 fills in one slice, beyond the
#        bench's time
#   25, 102, 110  state == IDLE on the loads of op_mask, op_base and
#        op_delta: read only in the gap and write cycles, and the fill FIFO's
#        head is the same from setup to its pop while the top keeps to the
#        fill credits
#   104  !op_walk held at 1 for way 2: ways 2 and 3 hold runs inside one
#        32 KB block, and a walk covers at least 16 aligned pages
#   109  wait_count[0] in the hold states: read only in READ, which every
#        fill reaches from IDLE with the count at 0
