# ============================================================================
# finish.tcl
# Filler cells, final database, netlist and reports
# ============================================================================

# A level with an ECO stage names its database.
set input_db 6_route.odb
if {[info exists ::env(ROUTED_DB)]} {
  set input_db $::env(ROUTED_DB)
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed after routing can break the
# spacing to wires already drawn.
filler_placement $fill_cells
global_connect
check_placement
check_supplies $supply_nets

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/final.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef

report_worst_slack -max -digits 1 > $reports/final_slack.txt
report_tns -digits 1 >> $reports/final_slack.txt
report_worst_slack -min -digits 1 >> $reports/final_slack.txt
report_clock_skew -digits 1 >> $reports/final_slack.txt
report_clock_latency -digits 1 >> $reports/final_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/final_hold.txt
report_design_area > $reports/final_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
set antennas [check_antennas -report_file $reports/final_antenna.txt]
puts "antenna violations: $antennas"
