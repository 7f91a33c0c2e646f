# ============================================================================
# eco_patch.tcl
# Functional ECO on a routed database
# ============================================================================

set input_db $::env(ECO_START)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
source $::env(ECO_SETTINGS)
source $::env(ECO_PATCH)

# Names that hold brackets are stored with or without their escapes.
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/eco_start.spef
read_spef $::env(RESULTS)/eco_start.spef
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
global_route -start_incremental
remove_fillers

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Old logic
set removed 0
foreach name $eco_remove {
  set inst [find_inst $block $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# New logic, in the group of the unit it belongs to
set group [$block findGroup $eco_group]
if {$group eq "NULL"} {
  error "eco: no group $eco_group"
}
set db [ord::get_db]
set added {}
set is_added [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $group addInst $inst
  lappend added $inst
  dict set is_added $name 1
  foreach {pin net_name} $pins {
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Changed register inputs
foreach item $eco_connect {
  lassign $item name pin net_name
  set iterm [[find_inst $block $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name for $name/$pin"
  }
  $iterm connect $net
}

# Nets of the old logic that nothing reads any more
set dropped 0
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
global_connect
set added_names [dict keys $is_added]
puts "eco: $removed cells removed, [llength $added] added, $dropped nets dropped"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the pins it connects to, taken from
# placed cells first and then from new cells already given a place.
proc pin_centre {inst placed} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        incr count
        incr sum_x $x
        incr sum_y $y
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed neighbour"
}

# The start's cells stay locked until the fill, because the legalizer and
# the repairs otherwise shift neighbours of a grown cell by a site.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement

# Nothing new in the north band, whose routing has no margin. It is the
# highest box of the crossbar's region.
set north {}
foreach box [[[$block findGroup crossbar] getRegion] getBoundaries] {
  if {$north eq {} || [$box yMin] > $north} {
    set north [$box yMin]
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] > $north} {
    error "eco: [$inst getName] placed in the north band at y [ord::dbu_to_microns $y]"
  }
}

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------
# Repair may change only the new cells and the nets that they drive or
# read. A register output that the new logic reads many times over gets its
# repeater on its own net.
set new_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set new_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added_names]] \
  -digits 1 > $reports/eco_paths_placed.txt
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells added by the repair join the group and are legalized the same way.
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_added [$inst getName]]} {
    $group addInst $inst
    lappend repaired $inst
  }
}
if {[llength $repaired] > 0} {
  detailed_placement -max_displacement $eco_max_displacement
}
check_placement

# ----------------------------------------------------------------------------
# Incremental routing of the touched nets
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------
# Placement estimates read the changed paths up to 40 ps better than the
# routed layout, so the new cells are sized again on the extracted wires,
# and those that grow are legalized and routed once more.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/eco_routed.spef
read_spef $::env(RESULTS)/eco_routed.spef
report_worst_slack -max -digits 1 > $reports/eco_routed.txt
report_worst_slack -min -digits 1 >> $reports/eco_routed.txt

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set own [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set own [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $own [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set own_nets [dict create]
foreach name [dict keys $own] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set own_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $own_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {![dict exists $routed [$inst getName]]} {
    $group addInst $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement
check_placement

set again 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr again
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc2.rpt -verbose 1
puts "eco: $again pins of resized or moved cells routed again"

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies $supply_nets

set moved 0
foreach inst $locked {
  if {[lrange [dict get $before [$inst getName]] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the start moved"
}

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/final.v

set resized 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set summary [open $reports/eco_summary.txt w]
puts $summary "removed  $removed"
puts $summary "added    $new_cells"
puts $summary "resized  $resized"
puts $summary "rerouted [dict size $touched]"
close $summary

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_worst_slack -max -digits 1 > $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added_names]] \
  -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $added_names]] \
  -digits 1 >> $reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
puts "antenna violations: $antennas"
