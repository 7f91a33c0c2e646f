# ============================================================================
# cts.tcl
# Clock tree, timing repair and detailed placement
# ============================================================================

set input_db 4_place.odb
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off the clock net here and
# hung on a leaf of the register tree once it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $ram_clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend rams $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# Placement leaves a clock gate beside the logic of its enable, since its
# clock output's net is too wide to pull it. A level may move each gate to
# the centre of the registers that it clocks, so that the gated branch of
# the tree starts among them.
if {[info exists clock_gate_cells] && [llength $clock_gate_cells]} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set gate 0
    foreach pattern $clock_gate_cells {
      if {[string match $pattern $master]} {
        set gate 1
      }
    }
    if {!$gate} {
      continue
    }
    set output [$inst findITerm $clock_gate_output]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    $inst setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
    incr moved
  }
  detailed_placement
  puts "clock gates moved to their registers: $moved"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A level may name the clock nets' non-default rule (clock_ndr); the tree
# builder's own choice stands otherwise.
build_clock_tree $clock_buffers $clock_root $clock_max_skew $clock_sink_slew \
  [expr {[info exists clock_ndr] ? $clock_ndr : ""}]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF and lies at the far end of the macro, so it
# gets a buffer of its own beside the pin, fed from the net that drives the
# nearest leaf buffer. The SRAM then sees about the registers' latency, and
# no register leaf carries the long wire. A leaf qualifies when only tree
# buffers lie between it and the SRAM's old clock net, so that no clock gate
# stands in the SRAM's clock.
proc ungated_leaf {net root buffers} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} {
      return 0
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set leaves [[$iterm getNet] getName] [$iterm getNet]
  }
}

set ram_buffer [[ord::get_db] findMaster $clock_root]
set index 0
foreach {iterm root} $rams {
  lassign [$iterm getAvgXY] found x y
  set parent ""
  set best_distance 1e30
  dict for {name net} $leaves {
    if {![ungated_leaf $net $root $clock_buffers]} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set leaf [$other getInst]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        foreach input [$leaf getITerms] {
          if {[$input isInputSignal]} {
            set best_distance $distance
            set parent [$input getNet]
          }
        }
      }
    }
  }
  if {$parent eq ""} {
    error "no ungated clock leaf for [[$iterm getInst] getName]"
  }

  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
  set net [odb::dbNet_create $block clknet_ram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock of [[$iterm getInst] getName] from [$parent getName] through [$buffer getName]"
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Tree cells held in place
# ----------------------------------------------------------------------------
# At the top, legalization after repair moved leaf buffers in the crowded
# channel between the slice rows by up to 100 um, and two slices ended up
# clocked 90 ps late. The tree's cells are legalized once and then held.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "clock tree cells held: $held"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/5_cts_skew.txt
report_clock_latency -digits 1 > $reports/5_cts_latency.txt
report_worst_slack -max -digits 1 > $reports/5_cts_before_repair.txt
report_tns -digits 1 >> $reports/5_cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_cts_before_repair.txt

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
if {[info exists case_port_repair] && $case_port_repair} {
  source $::env(FLOW_DIR)/common/test_controls.tcl
  repair_test_controls $test_controls $case_port_slew_margin
} else {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
adopt_into_groups
detailed_placement
improve_placement
check_placement
check_supplies $supply_nets

write_db $::env(RESULTS)/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/5_cts_slack.txt
report_tns -digits 1 >> $reports/5_cts_slack.txt
report_worst_slack -min -digits 1 >> $reports/5_cts_slack.txt
report_clock_skew -digits 1 >> $reports/5_cts_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/5_cts_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/5_cts_hold.txt
report_design_area > $reports/5_cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.txt
