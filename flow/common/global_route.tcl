# ============================================================================
# global_route.tcl
# Slice global route, antenna check and repair
# ============================================================================

set input_db 5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# A level may keep a smaller reserve on the layers above the cells' pins.
if {[info exists route_layer_adjustments]} {
  foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
global_route -verbose -congestion_report_file $reports/6_groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_groute_before_repair.txt
report_tns -digits 1 >> $reports/6_groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/6_groute_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental

# The test controls are constant under case analysis, so the timer gives
# their nets no slew and repair_design would leave the scan_en tree weak.
# Their trees are repaired with the case analysis lifted, and the
# constraints are then read again. A level may leave repair_design to its
# placement.
if {![info exists route_repair_design] || $route_repair_design} {
  unset_case_analysis [get_ports $test_controls]
  repair_design
  foreach sdc $::env(SDC_FILES) {
    read_sdc_strict $sdc
  }
  set_propagated_clock [all_clocks]
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
adopt_into_groups
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so the check is expected to be
# empty. A count above zero gets a repair with metal jumpers, since the kit
# has no diode cell.
set antennas [check_antennas -report_file $reports/6_groute_antenna.txt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/6_groute_antenna.txt
}

write_db $::env(RESULTS)/6_groute.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_groute_slack.txt
report_tns -digits 1 >> $reports/6_groute_slack.txt
report_worst_slack -min -digits 1 >> $reports/6_groute_slack.txt
report_clock_skew -digits 1 >> $reports/6_groute_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/6_groute_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/6_groute_hold.txt
report_design_area > $reports/6_groute_area.txt
