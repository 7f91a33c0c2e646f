# ============================================================================
# place.tcl
# Scan stitch slot, repair and detailed placement
# ============================================================================

set input_db 4_gpl.odb
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# Scan chains are stitched here, by location, once a stitch script is named.
if {$::env(STITCH_TCL) ne ""} {
  source $::env(STITCH_TCL)
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports
}
if {[info exists case_port_repair] && $case_port_repair} {
  source $::env(FLOW_DIR)/common/test_controls.tcl
  buffer_test_ports $test_ports $test_port_buffer
  # buffer_ports leaves out an input whose loads are kept from change, as
  # the reset inputs are at the reset bypass multiplexers (RSZ-0085), and
  # sign-off wants a buffer on every port.
  if {[info exists kept_load_ports]} {
    buffer_test_ports $kept_load_ports $test_port_buffer
  }
}
estimate_parasitics -placement
if {[info exists case_port_repair] && $case_port_repair} {
  repair_test_controls $test_controls $case_port_slew_margin
} else {
  repair_design
}
adopt_into_groups
detailed_placement

# Long spine and channel wires miss by more than sizing alone can mend, so
# setup is repaired here already, before the clock tree.
estimate_parasitics -placement
repair_timing -setup
adopt_into_groups
detailed_placement

improve_placement
check_placement
check_supplies $supply_nets

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
write_verilog $::env(RESULTS)/4_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_place_slack.txt
report_tns -digits 1 >> $reports/4_place_slack.txt
report_worst_slack -min -digits 1 >> $reports/4_place_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/4_place_paths.txt
report_design_area > $reports/4_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.txt

# SLVT share of the standard cells, held to 25% by the specification
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $reports/4_place_vt.txt w]
dict for {flavour count} $counts {
  puts $channel [format "%-3s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $channel
