# ============================================================================
# floorplan.tcl
# Top outline, macros, unit regions and pins
# ============================================================================

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS)/synth.v
link_design $::env(LEVEL)
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}

set db    [ord::get_db]
set block [ord::get_db_block]

# The test bypass selects are kit cells in the RTL. Repair must neither size
# nor rebuild them, or case analysis on test_mode stops cutting their test
# path.
foreach inst [$block getInsts] {
  foreach pattern $fixed_cells {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
      puts "fixed: [$inst getName]"
    }
  }
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------
lassign [master_size $sensor_master] sensor_width sensor_height
set sensor [lindex [instances_of $sensor_master] 0]
set sensor_x [expr {round(($die_width - $sensor_width) / 2 / $sensor_grid_x) * $sensor_grid_x}]
set sensor_y [expr {round(($die_height - $sensor_height) / 2 / $sensor_grid_y) * $sensor_grid_y}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0
[$block findInst $sensor] setPlacementStatus FIRM

# The halo is a hard blockage, so neither cells nor buffers enter it.
set sensor_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
                     [expr {$sensor_x + $sensor_width + $sensor_halo}] \
                     [expr {$sensor_y + $sensor_height + $sensor_halo}]]
create_blockage -region $sensor_box

# Rows are cut around the sensor alone first, with its own halo, so that taps
# and end caps stay out of it too. The other macros are placed after this.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $sensor_halo -halo_width_y $sensor_halo

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# u_slice_0 to 3 stand NW, NE, SW and SE. The mirrored copies keep the pin
# edge on the spine and the SRAM row on the die's north or south edge.
lassign [master_size $slice_master] slice_width slice_height
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected four $slice_master instances, found [llength $slices]"
}

set x_west  $slice_x0
set x_east  [expr {$slice_x0 + $slice_width + $spine_width}]
set y_south $south_band
set y_north [expr {$south_band + $slice_height + $slice_channel}]

foreach name $slices x [list $x_west $x_east $x_west $x_east] \
        y [list $y_north $y_north $y_south $y_south] orient {R0 MY MX R180} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

set spine_x0 [expr {$x_west + $slice_width}]
set spine_x1 $x_east
set slice_top [expr {$y_north + $slice_height}]

# ----------------------------------------------------------------------------
# Miss table SRAMs
# ----------------------------------------------------------------------------
lassign [master_size $miss_ram_master] miss_ram_width miss_ram_height
set miss_ram_x [expr {floor(($spine_x1 - $miss_ram_halo - $miss_ram_width) / 0.432) * 0.432}]
foreach name [instances_of $miss_ram_master] y $miss_ram_y {
  place_macro -macro_name $name -location [list $miss_ram_x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------------------
# M7 tracks
# ----------------------------------------------------------------------------
# A third of the M7 tracks is left out of this level's grid for chip buses.
# Such a track must stay clear of every M7 strap over the whole height, with
# the deck's spacing from the strap to a minimum-width bus wire, so the tracks
# are picked inside the open runs between straps, evenly along each run.
set m7       [[$db getTech] findLayer M7]
set pitch    [ord::microns_to_dbu $m7_pitch]
set first    [ord::microns_to_dbu $m7_offset]
set period   [ord::microns_to_dbu $m7_strap_pitch]
set tracks   [expr {([ord::microns_to_dbu $die_width] - $first) / $pitch + 1}]
if {$period % $pitch} {
  error "M7 strap pitch $m7_strap_pitch um is not a multiple of the track pitch"
}

# Strap windows
set strap_width [ord::microns_to_dbu $m7_width]
set bus_half    [expr {[$m7 getMinWidth] / 2}]
set long        [ord::microns_to_dbu $die_height]
proc strap_window {x0 x1 layer bus_half long} {
  set gap [expr {[$layer findV55Spacing [expr {$x1 - $x0}] $long] + $bus_half}]
  list [expr {$x0 - $gap}] [expr {$x1 + $gap}]
}

# The core pairs are continued one period beyond each die edge. They cover no
# track there, but they bound the edge runs, so the edges repeat the period.
set windows {}
set core_x0 [ord::microns_to_dbu [expr {$core_margin + $m7_strap_offset}]]
set core_x1 [ord::microns_to_dbu [expr {$die_width - $core_margin}]]
set pair    [ord::microns_to_dbu [expr {$m7_width + $m7_spacing}]]
for {set centre [expr {$core_x0 - $period}]} {$centre - $strap_width / 2 <= $core_x1 + $period} \
    {incr centre $period} {
  foreach x [list $centre [expr {$centre + $pair}]] {
    lappend windows [strap_window [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] \
                       $m7 $bus_half $long]
  }
}

set sensor_x0 [ord::microns_to_dbu $sensor_x]
foreach {net offset} $sensor_m7_straps {
  set x [expr {$sensor_x0 + [ord::microns_to_dbu $offset]}]
  lappend windows [strap_window [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] \
                     $m7 $bus_half $long]
}

# M7 pins and obstructions of every placed macro, such as the sensor's quiet
# supply bars
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shapes {}
  foreach pin [$inst getITerms] {
    foreach shape [$pin getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M7"} {
        lappend shapes [list [$rect xMin] [$rect xMax]]
      }
    }
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M7"} {
      set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect xMax]]
    }
  }
  foreach shape $shapes {
    lappend windows [strap_window {*}$shape $m7 $bus_half $long]
  }
}

# Open runs between the windows, in track numbers
set lowest  [expr {min(0, int(floor(double([lindex [lsort -integer -index 0 $windows] 0 0] - $first) / $pitch)))}]
set highest [expr {max($tracks - 1, int(ceil(double([lindex [lsort -integer -index 1 $windows] end 1] - $first) / $pitch)))}]
set runs {}
set run {}
for {set track $lowest} {$track <= $highest} {incr track} {
  set x [expr {$first + $track * $pitch}]
  set open 1
  foreach window $windows {
    if {$x > [lindex $window 0] && $x < [lindex $window 1]} {
      set open 0
      break
    }
  }
  if {$open} {
    lappend run $track
  } elseif {[llength $run]} {
    lappend runs $run
    set run {}
  }
}
if {[llength $run]} {
  lappend runs $run
}

# Reserved tracks, spread evenly along each run. The density starts at a
# third of the die over its open tracks and rises until a third is reserved.
set open_tracks 0
foreach run $runs {
  foreach track $run {
    if {$track >= 0 && $track < $tracks} {
      incr open_tracks
    }
  }
}
set needed  [expr {($tracks + 2) / 3}]
set density [expr {double($needed) / $open_tracks}]
while {1} {
  set reserved [dict create]
  foreach run $runs {
    set length [llength $run]
    set picks  [expr {int(ceil($length * $density))}]
    for {set pick 0} {$pick < $picks} {incr pick} {
      set track [lindex $run [expr {int(($pick + 0.5) * $length / $picks)}]]
      if {$track >= 0 && $track < $tracks} {
        dict set reserved $track 1
      }
    }
  }
  if {[dict size $reserved] >= $needed || $density >= 0.5} {
    break
  }
  set density [expr {$density * 1.01}]
}
if {[dict size $reserved] < $needed} {
  error "only [dict size $reserved] of $tracks M7 tracks can be reserved clear of the straps"
}

# One pattern per offset in the strap period, split where the sensor's straps
# change the choice
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid  [odb::dbTrackGrid_create $block $m7]
set per_period [expr {$period / $pitch}]
set patterns 0
for {set offset 0} {$offset < $per_period} {incr offset} {
  set start -1
  for {set track $offset} {$track < $tracks + $per_period} {incr track $per_period} {
    set kept [expr {$track < $tracks && ![dict exists $reserved $track]}]
    if {$kept && $start < 0} {
      set start $track
    } elseif {!$kept && $start >= 0} {
      $m7_grid addGridPatternX [expr {$first + $start * $pitch}] \
        [expr {($track - $start) / $per_period}] $period
      incr patterns
      set start -1
    }
  }
}
set count_y [expr {int(($die_height - $m7_offset) / $m7_pitch)}]
$m7_grid addGridPatternY $first $count_y $pitch
puts "M7 tracks: $tracks, reserved [dict size $reserved]\
 ([format %.1f [expr {100.0 * [dict size $reserved] / $tracks}]] %), $patterns patterns"

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
set sensor_top    [expr {[lindex $sensor_box 3]}]
set sensor_bottom [expr {[lindex $sensor_box 1]}]
set areas [dict create \
  spine_north [list $spine_x0 $sensor_top $spine_x1 $slice_top] \
  spine_south [list $spine_x0 $south_band $spine_x1 $sensor_bottom] \
  south_band  [list $core_margin $core_margin [expr {$die_width - $core_margin}] $south_band] \
  north_band  [list $core_margin $slice_top [expr {$die_width - $core_margin}] \
                    [expr {$die_height - $core_margin}]]]

foreach {name boxes patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach area $boxes {
    lassign [lmap value [dict get $areas $area] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  # Names keep the netlist's escapes, so brackets are matched without them.
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members instances in [join $boxes {, }]"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Row pieces left between the slices and the die's side edges are too narrow
# for logic, and cells legalized there end up far from their nets.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo \
  -row_min_width $row_min_width

# Fill of each region's rows by its group's cells
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box [$region getBoundaries] {
      set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
      set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + double($width) * $height}]
      }
    }
  }
  set cell_area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "region %s: cells %.0f um2 in rows of %.0f um2, %.1f%%" [$group getName] \
    [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}] [expr {100.0 * $cell_area / $row_area}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

set centre    [expr {$die_width / 2}]
set north_pins [list [expr {$centre - $client_pin_span / 2}] [expr {$centre + $client_pin_span / 2}]]
set_io_pin_constraint -pin_names [get_ports {cl_* core_clk core_rst_n}] \
  -region top:[join $north_pins -]
# The ATS and AHB-Lite logic sits in the spine below the sensor, so their
# pins keep to a span centred on the die. Spread over the whole edge, the
# wires from the pins at both ends ran along the south band into the spine's
# foot and overflowed there (run R15).
set south_west [expr {$centre - $south_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports {ats_* ahb_* fabric_clk fabric_rst_n}] \
  -region bottom:${south_west}-[expr {$south_west + $south_pin_span}]
set_io_pin_constraint -pin_names [get_ports sns_alarm] -region right:*
# The test pins stand at the west end of the south band, the only rows near
# the west edge, so that each port's buffer sits beside its pin. Along the
# slices the nearest rows were 100 um and more inside, and the long wires from
# the pins broke the slew limit.
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region left:[expr {$core_margin + 0.5}]-[expr {$south_band - 0.5}]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

write_db $::env(RESULTS)/2_floorplan.odb
