# ============================================================================
# picture.tcl
# Layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells, so they are left out.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
