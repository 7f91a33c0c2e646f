# ============================================================================
# eco.tcl
# Slew repair on the routed layout with extracted wires
# ============================================================================

set input_db 6_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/test_controls.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_eco.spef
read_spef $::env(RESULTS)/6_eco.spef
report_test_limits $test_controls $reports/6_eco_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# A full repair_design here rebuffered hundreds of nets into the slices and
# left the router with over a thousand violations, so the ECO only sizes up
# the buffer or inverter that drives each net with a slew miss, two sizes a
# round, and lets detailed placement move the grown cells a little.
set sizes {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
for {set round 0} {$round < 3} {incr round} {
  unset_case_analysis [get_ports $test_controls]
  set report $reports/6_eco_round$round.txt
  report_check_types -max_slew -violators -digits 3 > $report
  set drivers [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    foreach net [get_nets -quiet -of_objects $object] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $stream
  restore_constraints

  set resized 0
  foreach inst [dict keys $drivers] {
    set master [get_property [get_cells $inst] ref_name]
    if {![regexp {^((BUF|INV)x[0-9a-z]+)(_ASAP7_75t_.+)$} $master -> size kind flavor]} {
      puts "eco: $inst ($master) is not a buffer or inverter, left as it is"
      continue
    }
    set family [lsearch -all -inline $sizes ${kind}*]
    set index [lsearch $family $size]
    set bigger [lindex $family [expr {min($index + 2, [llength $family] - 1)}]]
    if {$bigger eq $size} {
      continue
    }
    replace_cell [get_cells $inst] ${bigger}$flavor
    incr resized
  }
  puts "eco round $round: [dict size $drivers] drivers of slew misses, $resized sized up"
  if {$resized == 0} {
    break
  }
}

# Only new and resized cells may move, so every other placed cell is locked
# while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New buffers join no region: a region's member placed outside it fails the
# placement check, and the locked cells leave the regions no room.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are drawn again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"

# Extraction drops the router's patches from the session's database, so an
# ECO that changed nothing passes the routed database on as it is.
if {[dict size $touched] == 0} {
  file copy -force $::env(RESULTS)/6_route.odb $::env(RESULTS)/6_eco.odb
  exit
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/6_eco_drc.rpt -verbose 1
check_placement

write_db $::env(RESULTS)/6_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_eco.spef
read_spef $::env(RESULTS)/6_eco.spef
report_test_limits $test_controls $reports/6_eco_after.txt
report_worst_slack -max -digits 1 > $reports/6_eco_slack.txt
report_tns -digits 1 >> $reports/6_eco_slack.txt
report_worst_slack -min -digits 1 >> $reports/6_eco_slack.txt
