# ============================================================================
# picture.tcl
# Layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells, so they are left out. The resolution is in
# um a pixel.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
