# ============================================================================
# test_controls.tcl
# Buffer trees of the test control and scan ports
# ============================================================================

# The test controls are constant under case analysis, and the timer gives a
# constant net no edges, so a repair with the constants in place sees nothing
# to mend on their nets. Sign-off still holds those nets to the slew limit,
# and found 0.47 ns at scan enable pins where the flow saw 0.34 ns. Their
# trees are therefore repaired with the case analysis lifted, and the
# constraints are read again afterwards.

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports leaves out constant inputs, and the scan inputs on the west
# edge had only a buffer next to their first flop, up to 290 um away. Each
# port gets a buffer of its own placed just inside the core beside its pin,
# from which the repair builds the tree towards the loads. The buffer is kept
# from sizing and removal, because repair otherwise shrank it and moved it
# back to the loads, and it joins the group of a region that holds its place.
proc buffer_test_ports {patterns buffer} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set added 0
  foreach port [get_ports $patterns] {
    set name  [get_full_name $port]
    set plain [string map {[ _ ] {}} $name]
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set inst [insert_buffer -net [get_nets $name] -buffer_cell $buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name test_port_$plain -net_name test_port_$plain]
    set_dont_touch $inst
    set group [group_at $block $x $y]
    if {$group ne "NULL"} {
      $group addInst [sta::sta_to_db_inst $inst]
    }
    incr added
  }
  puts "test ports: $added buffers"
}

# ----------------------------------------------------------------------------
# Case analysis lifted
# ----------------------------------------------------------------------------
proc restore_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc_strict $sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc repair_test_controls {controls slew_margin} {
  unset_case_analysis [get_ports $controls]
  repair_with_test_controls $slew_margin
  restore_constraints
}

# Slew and capacitance misses with the test controls switching, as sign-off
# sees them
proc report_test_limits {controls report} {
  unset_case_analysis [get_ports $controls]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  restore_constraints
}
