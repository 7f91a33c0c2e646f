# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

set input_db 3_scan.odb
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

check_macros
check_constrained $reports/4_gpl_check_setup.txt

global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Buffers that the timed placement added outside the regions join their
# groups, and a short incremental pass moves them in.
adopt_into_groups
global_placement -incremental -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_gpl_slack.txt
report_tns -digits 1 >> $reports/4_gpl_slack.txt

write_db $::env(RESULTS)/4_gpl.odb
write_def $::env(RESULTS)/4_gpl.def
write_verilog $::env(RESULTS)/4_gpl.v
