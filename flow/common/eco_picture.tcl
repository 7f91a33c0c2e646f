# ============================================================================
# eco_picture.tcl
# Picture of the area that an ECO touched
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# A window around the new cells, with a margin of MARGIN um, without the
# wires
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {![string match $::env(NEW_CELLS) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {!$found} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr found
}
if {$found == 0} {
  error "no cell matches $::env(NEW_CELLS)"
}
puts "picture: $found new cells in ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to\
 ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) um"

set margin [ord::microns_to_dbu $::env(MARGIN)]
set core [$block getDieArea]
set area [list \
  [ord::dbu_to_microns [expr {max($x0 - $margin, [$core xMin])}]] \
  [ord::dbu_to_microns [expr {max($y0 - $margin, [$core yMin])}]] \
  [ord::dbu_to_microns [expr {min($x1 + $margin, [$core xMax])}]] \
  [ord::dbu_to_microns [expr {min($y1 + $margin, [$core yMax])}]]]

proc picture {area path} {
  save_image -area $area -resolution 0.02 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $path
}
picture $area $::env(PICTURE)

# Headless pictures cannot highlight, so a second one shows the new cells
# alone in the same window, with the macros around them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match $::env(NEW_CELLS) [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
picture $area $::env(PICTURE_NEW)
