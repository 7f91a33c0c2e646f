# ============================================================================
# eco.tcl
# Slew repair on the routed layout with extracted wires
# ============================================================================

# A second round runs on the first one's database with its fresh extraction,
# since the repeaters and hold buffers of a round are sized on wires that
# exist only once it has been routed.
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route.odb"}]
set eco      [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_eco"}]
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
write_spef $::env(RESULTS)/$eco.spef
read_spef $::env(RESULTS)/$eco.spef
report_test_limits $test_controls $reports/${eco}_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Load pins in groups, each pin with the first pin of a group within span
# (um, along x and y together)
proc load_groups {pins span} {
  set limit  [ord::microns_to_dbu $span]
  set groups {}
  set anchors {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $anchors $i] ax ay
      if {abs($x - $ax) + abs($y - $ay) <= $limit} {
        lset groups $i [concat [lindex $groups $i] [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin]
      lappend anchors [list $x $y]
    }
  }
  return $groups
}

# Repeaters on a long wire, placed on the path from its driver up or down to
# the far end's height and then across to it. Each joins the group of the
# region that holds its place, since a region is closed to other cells and
# the legalizer moved a lone port buffer of run R12 from beside its pin to the
# nearest free site outside every region, 230 um away. An output port gets
# its last repeater beside the pin; a cell's input pin gets none there.
proc path_repeaters {net_name load spacing buffer} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found drv_x drv_y
  set to_port [expr {$load eq ""}]
  if {$to_port} {
    lassign [[$block findBTerm $net_name] getFirstPinLocation] found end_x end_y
    set end_x [expr {min(max($end_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set end_y [expr {min(max($end_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  } else {
    lassign [[sta::sta_to_db_pin [lindex $load 0]] getAvgXY] found end_x end_y
  }
  set up     [expr {abs($end_y - $drv_y)}]
  set across [expr {abs($end_x - $drv_x)}]
  set length [expr {$up + $across}]
  # The path turns where no macro stands: up or down first, unless that
  # corner lies on a slice, the sensor or an SRAM. Through a slice the
  # repeaters were legalized up to 120 um off their path (run R16).
  set across_first 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$drv_x > [$box xMin] && $drv_x < [$box xMax] && $end_y > [$box yMin] && $end_y < [$box yMax]} {
      set across_first 1
    }
  }
  # A slice pin's drive is fixed, so its first repeater stands beside the
  # pin and takes the wire from it; the others share the rest of the path.
  set start 0
  if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]
      && $length > [ord::microns_to_dbu 10]} {
    set start [ord::microns_to_dbu 3]
  }
  set rest [expr {$length - $start}]
  set segments [expr {max(1, int(ceil(double($rest) / [ord::microns_to_dbu $spacing])))}]
  set distances {}
  if {$start > 0} {
    lappend distances $start
  }
  set last [expr {$to_port ? $segments : $segments - 1}]
  for {set k 1} {$k <= $last} {incr k} {
    lappend distances [expr {$start + double($rest) * $k / $segments}]
  }
  set plain [string map {[ _ ] {} / _} $net_name]
  set added 0
  set last [llength $distances]
  # From the far end back towards the driver, each new repeater drives the last.
  for {set k $last} {$k >= 1} {incr k -1} {
    set distance [lindex $distances [expr {$k - 1}]]
    if {$across_first} {
      if {$distance <= $across} {
        set x [expr {$drv_x + ($end_x > $drv_x ? 1 : -1) * $distance}]
        set y $drv_y
      } else {
        set x $end_x
        set y [expr {$drv_y + ($end_y > $drv_y ? 1 : -1) * ($distance - $across)}]
      }
    } elseif {$distance <= $up} {
      set x $drv_x
      set y [expr {$drv_y + ($end_y > $drv_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$drv_x + ($end_x > $drv_x ? 1 : -1) * ($distance - $up)}]
      set y $end_y
    }
    set x [expr {int(min(max($x, [$core xMin] + $inset), [$core xMax] - $inset))}]
    set y [expr {int(min(max($y, [$core yMin] + $inset), [$core yMax] - $inset))}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$to_port && $k == $last} {
      set inst [insert_buffer -net [get_nets $net_name] -buffer_cell $buffer -location $location \
        -buffer_name eco_port_${plain}_$k -net_name eco_port_${plain}_$k]
    } else {
      # A load kept from change, such as a reset bypass cell, refuses a
      # buffer in front of it; the mark is lifted for the insertion alone,
      # which leaves the cell as it is.
      set kept {}
      foreach pin $load {
        set load_inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$load_inst isDoNotTouch]} {
          $load_inst setDoNotTouch 0
          lappend kept $load_inst
        }
      }
      set prefix [expr {$to_port ? "eco_port" : "eco_wire"}]
      set inst [insert_buffer -load_pins $load -buffer_cell $buffer -location $location \
        -buffer_name ${prefix}_${plain}_$k -net_name ${prefix}_${plain}_$k]
      foreach load_inst $kept {
        $load_inst setDoNotTouch 1
      }
    }
    # A place on a slice's edge lies in no region, but the nearest region
    # within 10 um holds the sites beside it.
    set group [group_within $block $x $y [ord::microns_to_dbu 10]]
    if {$group ne "NULL"} {
      $group addInst [sta::sta_to_db_inst $inst]
    }
    set load [get_pins -of_objects $inst -filter "direction == input"]
    incr added
  }
  puts "eco: $net_name gets $added repeaters over [format %.1f [ord::dbu_to_microns $length]] um"
  return $added
}

# A full repair_design here rebuffered hundreds of nets into the slices and
# left the router with over a thousand violations, so the ECO only resizes
# the cells on each net with a slew miss, by a few sizes a round, puts
# repeaters on the long wires of output ports and of drivers that cannot
# grow, and lets detailed placement move them a little.
set sizes {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
set rounds [expr {[info exists ::eco_rounds] ? $::eco_rounds : 5}]
for {set round 0} {$round < $rounds} {incr round} {
  unset_case_analysis [get_ports $test_controls]
  set_max_transition $::eco_slew_target [current_design]
  set report $reports/${eco}_round$round.txt
  report_check_types -max_slew -violators -digits 3 > $report
  set drivers [dict create]
  set loads [dict create]
  set load_pins [dict create]
  set ports {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
      lappend ports $name
    }
    set load ""
    if {[get_ports -quiet $pattern] eq "" && [get_property $object direction] eq "input"} {
      set load [get_full_name [get_cells -of_objects $object]]
    }
    set slew [lindex $line 2]
    foreach net [get_nets -quiet -of_objects $object] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver_cell [get_full_name [get_cells -of_objects $driver]]
        # A slice pin's drive comes from its timing view, which reads the
        # slew at its loads higher than sign-off's flat reading of the slice
        # (205 ps in the flow where sign-off passed, run R13), so nets from
        # slice pins are held to the constraints' limit, not to the target.
        if {[[[sta::sta_to_db_inst [get_cells $driver_cell]] getMaster] isBlock]
            && $slew <= $::eco_block_slew_limit} {
          continue
        }
        dict set drivers $driver_cell 1
        if {$load ne ""} {
          dict set loads $driver_cell $load 1
          dict lappend load_pins $driver_cell $object
        }
      }
    }
  }
  close $stream
  restore_constraints

  # Each group of a driver's missing loads that lies farther than the
  # repeater spacing gets repeaters towards it. Otherwise a buffer or
  # inverter driver grows by three sizes, and failing that, a net driven
  # from a slice pin has its buffer loads on that net shrink by two sizes.
  set resized 0
  foreach inst [dict keys $drivers] {
    set master [get_property [get_cells $inst] ref_name]
    # Missing loads farther away than the repeater spacing get repeaters
    # first, whatever the driver: a larger driver does not mend the far end
    # of a long wire. A BUFx16f drove two loads 250 um away at 238 ps in
    # run R16, however it was sized.
    set added 0
    if {[dict exists $load_pins $inst]} {
      set by_net [dict create]
      foreach pin [dict get $load_pins $inst] {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net pins} $by_net {
        foreach group [load_groups $pins $::load_group_span] {
          incr added [path_repeaters $net $group $::port_repeater_spacing $::port_repeater_buffer]
        }
      }
    }
    incr resized $added
    if {$added > 0} {
      continue
    }
    if {[regexp {^((BUF|INV)x[0-9a-z]+)(_ASAP7_75t_.+)$} $master -> size kind flavor]} {
      set family [lsearch -all -inline $sizes ${kind}*]
      set index [lsearch $family $size]
      set other [lindex $family [expr {min($index + 3, [llength $family] - 1)}]]
      if {$other ne $size} {
        replace_cell [get_cells $inst] ${other}$flavor
        puts "eco: $inst $master to [get_property [get_cells $inst] ref_name]"
        incr resized
        continue
      }
    }
    if {![[[sta::sta_to_db_inst [get_cells $inst]] getMaster] isBlock] || ![dict exists $loads $inst]} {
      puts "eco: $inst ($master) cannot grow and its missing loads lie near"
      continue
    }
    foreach load [dict keys [dict get $loads $inst]] {
      set load_master [get_property [get_cells $load] ref_name]
      if {![regexp {^((BUF|INV)x[0-9a-z]+)(_ASAP7_75t_.+)$} $load_master -> load_size kind load_flavor]} {
        continue
      }
      set family [lsearch -all -inline $sizes ${kind}*]
      set smaller [lindex $family [expr {max([lsearch $family $load_size] - 2, 0)}]]
      if {$smaller ne $load_size} {
        replace_cell [get_cells $load] ${smaller}$load_flavor
        incr resized
      }
    }
  }

  # An output port with a slew miss gets repeaters on its wire, at most
  # port_repeater_spacing apart, the last beside the pin.
  if {$round == 0} {
    foreach name $ports {
      incr resized [path_repeaters $name "" $::port_repeater_spacing $::port_repeater_buffer]
    }
  }
  puts "eco round $round: [dict size $drivers] drivers of slew misses, $resized cells resized or added"
  if {$resized == 0} {
    break
  }
}

# Input ports whose buffer an earlier repair took away get one again, beside
# the pin, in the region nearest it. The setup repair at global route
# removed 513 buffers, and five input ports then met logic directly, which
# sign-off's port check fails (run R16).
if {[info exists ::eco_port_buffer]} {
  set core  [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set restored 0
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {int(min(max($x, [$core xMin] + $inset), [$core xMax] - $inset))}]
    set y [expr {int(min(max($y, [$core yMin] + $inset), [$core yMax] - $inset))}]
    set plain [string map {[ _ ] {} / _} $name]
    set inst [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::eco_port_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_in_$plain -net_name eco_in_$plain]
    set group [group_within $block $x $y [ord::microns_to_dbu 10]]
    if {$group ne "NULL"} {
      $group addInst [sta::sta_to_db_inst $inst]
    }
    puts "eco: input $name gets buffer eco_in_$plain"
    incr restored
  }
  puts "eco: $restored input ports buffered again"
}

# Setup misses left by routing, on the extracted wires
# The repair's finish and its cell moves are left out: on an earlier layout
# the finish put 520 buffers on nets that no limit asked for, and the routed
# cells should stay where they are.
repair_timing -setup -setup_margin 20 -sequence {size vt_swap} -skip_last_gasp

# Hold on the extracted wires. The repairs before routing aim at the fast
# corner's hold with estimated wires, and sign-off read +5.0 ps on the first
# routed layout of run R16, under the +8.9 ps that release 1.0 kept.
if {[info exists ::eco_hold_margin]} {
  repair_timing -hold -hold_margin $::eco_hold_margin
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
foreach inst $changed {
  if {[string match eco_* [$inst getName]]} {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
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
  file copy -force $::env(RESULTS)/$input_db $::env(RESULTS)/$eco.odb
  exit
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/${eco}_drc.rpt -verbose 1
check_placement

write_db $::env(RESULTS)/$eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/$eco.spef
read_spef $::env(RESULTS)/$eco.spef
report_test_limits $test_controls $reports/${eco}_after.txt
report_worst_slack -max -digits 1 > $reports/${eco}_slack.txt
report_tns -digits 1 >> $reports/${eco}_slack.txt
report_worst_slack -min -digits 1 >> $reports/${eco}_slack.txt
