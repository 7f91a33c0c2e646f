# ============================================================================
# pdn.tcl
# Top power grid and the sensor's quiet supply
# ============================================================================

set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl

# ----------------------------------------------------------------------------
# Shape helpers
# ----------------------------------------------------------------------------
# Boxes are lists {x0 y0 x1 y1} in database units, kept per "net,layer".
proc dict_get {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return {}
}

# Wires of the supply nets, and the same with the metal of their vias, which
# other wires must keep clear of
proc supply_shapes {block nets} {
  set wires {}
  set obstacles {}
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          dict lappend wires $name,[[$shape getTechLayer] getName] $box
          dict lappend obstacles $name,[[$shape getTechLayer] getName] $box
          continue
        }
        foreach part [$shape getViaBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            dict lappend obstacles $name,[$layer getName] \
              [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
      }
    }
  }
  list $wires $obstacles
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

proc clear_of {box others gap} {
  foreach other $others {
    if {[overlaps $box $other $gap]} {
      return 0
    }
  }
  return 1
}

proc inside {box window} {
  overlaps $box $window 0
}

# Overlap of two boxes with a positive area, or nothing
proc crossing {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

# Gaps between two collinear pieces of one strap that both end at the window
proc cut_strap_gaps {boxes vertical window} {
  lassign $window wx0 wy0 wx1 wy1
  set gaps {}
  foreach low $boxes {
    foreach high $boxes {
      lassign $low lx0 ly0 lx1 ly1
      lassign $high hx0 hy0 hx1 hy1
      if {$vertical} {
        if {$lx0 == $hx0 && $lx1 == $hx1 && $ly1 < $hy0 && $ly1 <= $wy0 && $hy0 >= $wy1 &&
            $lx1 > $wx0 && $lx0 < $wx1} {
          lappend gaps [list $lx0 $ly1 $lx1 $hy0]
        }
      } elseif {$ly0 == $hy0 && $ly1 == $hy1 && $lx1 < $hx0 && $lx1 <= $wx0 && $hx0 >= $wx1 &&
                $ly1 > $wy0 && $ly0 < $wy1} {
        lappend gaps [list $lx1 $ly0 $hx0 $ly1]
      }
    }
  }
  return $gaps
}

# Nearest vertical strap beyond an edge (side -1 west, 1 east) that runs over
# the whole band from y0 to y1
proc nearest_strap {boxes edge y0 y1 side} {
  set best {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 > $y0 || $by1 < $y1} {
      continue
    }
    if {$side < 0 && $bx1 <= $edge && ($best eq "" || $bx1 > [lindex $best 2])} {
      set best $box
    }
    if {$side > 0 && $bx0 >= $edge && ($best eq "" || $bx0 < [lindex $best 0])} {
      set best $box
    }
  }
  if {$best eq ""} {
    error "no supply strap on M9 beyond [ord::dbu_to_microns $edge] um"
  }
  return $best
}

proc find_block_via {block pattern} {
  foreach via [$block getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  error "pdngen made no via like $pattern"
}

proc via_fits {via box} {
  set size [$via getBBox]
  lassign $box x0 y0 x1 y1
  expr {[$size getDX] <= $x1 - $x0 && [$size getDY] <= $y1 - $y0}
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD     -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_SNS -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 feed the top's own rows. M7 crosses the slices and picks up their
# M6 supply pins. M8 and M9 carry power only and hold the bump pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices and miss table SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name miss_rams -macro -cells $miss_ram_master -voltage_domains CORE \
  -halo [list $miss_ram_halo $miss_ram_halo $miss_ram_halo $miss_ram_halo]
add_pdn_connect -grid miss_rams -layers {M4 M5}

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------
# Logic VDD and VSS reach the sensor's M6 bars from M7. Its quiet supply has
# M8 straps of its own over the macro, joined to its M7 bars, with an M9 pin
# for the dedicated bump.
define_pdn_grid -name sensor -macro -cells $sensor_master -voltage_domains CORE \
  -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo]
add_pdn_stripe -grid sensor -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch 7.2 -offset 3.0 -nets {VDD_SNS}
add_pdn_stripe -grid sensor -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch 14.4 -offset 7.0 -nets {VDD_SNS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ----------------------------------------------------------------------------
# Logic supplies across the sensor
# ----------------------------------------------------------------------------
# The sensor's grid takes M8 and M9 over its halo, so the core straps stop
# there and the sensor's VDD and VSS bars were fed through long M7 straps
# alone. The cut core straps are joined again wherever the quiet supply leaves
# room, M8 straps of the logic supplies go into the gaps between the quiet
# supply's M8 straps out to the next M9 pair on each side, and M7 straps over
# the macro stack down onto its bars. The vias are those that pdngen made for
# the same widths, so their cuts keep its spacing.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set sensor [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sensor_master} continue
  set inst
}] 0]
set sensor_box [$sensor getBBox]
set halo   [ord::microns_to_dbu $sensor_halo]
set reach  [ord::microns_to_dbu $sensor_bridge_reach]
set m8_gap [ord::microns_to_dbu $m8_spacing]
lassign [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
              [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]] hx0 hy0 hx1 hy1

lassign [supply_shapes $block {VDD VSS VDD_SNS}] shapes obstacles
foreach pin [$sensor getITerms] {
  set net [[$pin getMTerm] getName]
  if {$net ni {VDD VSS VDD_SNS}} {
    continue
  }
  foreach shape [$pin getGeometries] {
    lassign $shape layer rect
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    dict lappend shapes $net,[$layer getName] $box
    dict lappend obstacles $net,[$layer getName] $box
  }
}

set added {}

# Cut straps joined again where no other supply is in the way. pdngen keeps
# the core straps one spacing away from the halo, so the window takes that
# spacing in as well.
set gap [ord::microns_to_dbu $bridge_spacing]
set cut_window [list [expr {$hx0 - $gap}] [expr {$hy0 - $gap}] [expr {$hx1 + $gap}] [expr {$hy1 + $gap}]]
foreach net {VDD VSS} {
  foreach {layer vertical} {M7 1 M8 0 M9 1} {
    foreach piece [cut_strap_gaps [dict_get $shapes $net,$layer] $vertical $cut_window] {
      set others {}
      foreach other {VDD VSS VDD_SNS} {
        if {$other ne $net} {
          lappend others {*}[dict_get $obstacles $other,$layer]
        }
      }
      if {[clear_of $piece $others $gap]} {
        dict lappend added $net,$layer $piece
        dict lappend shapes $net,$layer $piece
        dict lappend obstacles $net,$layer $piece
      }
    }
  }
}

# M8 straps in the gaps of the quiet supply, out to the next M9 pair
set quiet_m8 [lsort -integer -index 1 [lmap box [dict get $shapes VDD_SNS,M8] {
  if {[lindex $box 0] >= $hx1 || [lindex $box 2] <= $hx0} continue
  set box
}]]
set strap_height [ord::microns_to_dbu $m8_width]
foreach quiet $quiet_m8 net $sensor_m8_nets {
  if {$net eq "" || $quiet eq ""} {
    continue
  }
  set y0 [expr {[lindex $quiet 3] + $m8_gap}]
  set y1 [expr {$y0 + $strap_height}]
  set west [lindex [nearest_strap [dict get $shapes $net,M9] $hx0 $hy0 $hy1 -1] 0]
  set east [lindex [nearest_strap [dict get $shapes $net,M9] $hx1 $hy0 $hy1 1] 2]
  # A cut core strap of the same net that runs beside the new one, closer
  # than the strap spacing, shortens it: joined, the two are wider than M8
  # allows, and apart, their gap breaks the wide metal spacing (run R16).
  foreach other [dict_get $shapes $net,M8] {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox1 <= $west || $ox0 >= $east || $oy0 >= $y1 + $m8_gap || $oy1 <= $y0 - $m8_gap} {
      continue
    }
    if {$ox0 <= $west} {
      set west [expr {$ox1 + $m8_gap}]
    } elseif {$ox1 >= $east} {
      set east [expr {$ox0 - $m8_gap}]
    }
  }
  set strap [list $west $y0 $east $y1]
  set blocked 0
  if {$east - $west < 2 * $strap_height} {
    set blocked 1
  }
  foreach other {VDD_SNS VDD VSS} {
    set near [expr {$other eq $net ? 0 : $m8_gap}]
    if {![clear_of $strap [dict_get $obstacles $other,M8] $near]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts "sensor bridge: no room for a $net M8 strap above [ord::dbu_to_microns [lindex $quiet 3]] um"
    continue
  }
  dict lappend added $net,M8 $strap
  dict lappend shapes $net,M8 $strap
  dict lappend obstacles $net,M8 $strap
}

# M7 straps over the macro, across its halo
set strap_width [ord::microns_to_dbu $m7_width]
foreach {net offset} $sensor_m7_straps {
  set x0 [expr {[$sensor_box xMin] + [ord::microns_to_dbu $offset] - $strap_width / 2}]
  set strap [list $x0 $hy0 [expr {$x0 + $strap_width}] $hy1]
  foreach other {VDD VSS VDD_SNS} {
    if {$other ne $net && ![clear_of $strap [dict_get $obstacles $other,M7] [ord::microns_to_dbu $m7_spacing]]} {
      error "sensor bridge: the $net M7 strap at $offset um meets $other"
    }
  }
  dict lappend added $net,M7 $strap
  dict lappend shapes $net,M7 $strap
  dict lappend obstacles $net,M7 $strap
}

# Vias wherever a new piece crosses a shape of its own net one layer away
set vias [dict create M6 [find_block_via $block via6_7_544_288_*] \
                      M7 [find_block_via $block via7_8_544_1600_*] \
                      M8 [find_block_via $block via8_9_1600_1600_*]]
set window [list [expr {$hx0 - $reach}] [expr {$hy0 - $reach}] [expr {$hx1 + $reach}] [expr {$hy1 + $reach}]]
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  dict for {key pieces} $added {
    lassign [split $key ,] piece_net layer
    if {$piece_net ne $net} {
      continue
    }
    foreach piece $pieces {
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$piece STRIPE
    }
  }
  set count 0
  foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
    foreach a [dict get $shapes $net,$lower] {
      foreach b [dict get $shapes $net,$upper] {
        set fresh [expr {[lsearch -exact [dict_get $added $net,$lower] $a] >= 0 ||
                         [lsearch -exact [dict_get $added $net,$upper] $b] >= 0}]
        if {!$fresh || ![inside $a $window] && ![inside $b $window]} {
          continue
        }
        set cross [crossing $a $b]
        if {$cross eq ""} {
          continue
        }
        lassign $cross x0 y0 x1 y1
        set via [dict get $vias $lower]
        if {![via_fits $via $cross]} {
          continue
        }
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr count
      }
    }
  }
  puts "sensor bridge: $net [llength [dict_get $added $net,M7]] M7, [llength [dict_get $added $net,M8]] M8,\
 [llength [dict_get $added $net,M9]] M9 pieces, $count vias"
}

# A macro grid makes no pins, so the quiet supply's M9 straps become the pin
# that its dedicated bump lands on.
set block   [ord::get_db_block]
set quiet   [$block findNet VDD_SNS]
set bterm   [odb::dbBTerm_create $quiet VDD_SNS]
$bterm setSigType POWER
$bterm setIoType INOUT
foreach swire [$quiet getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$shape getTechLayer] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $pin setPlacementStatus FIRM
  }
}

check_supplies $supply_nets

write_db $::env(RESULTS)/3_pdn.odb
