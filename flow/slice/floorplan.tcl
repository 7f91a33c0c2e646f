# ============================================================================
# floorplan.tcl
# Slice outline, way SRAM row, taps and pins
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Way SRAM row
# ----------------------------------------------------------------------------
# Ways 0 to 3 run west to east as MY, R0, MY, R0, so the pin edges of each
# pair face across a channel that holds that pair's compare logic.
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "expected four $ram_master instances, found [llength $rams]"
}

set ram_master_db [[ord::get_db] findMaster $ram_master]
set ram_width  [ord::dbu_to_microns [$ram_master_db getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master_db getHeight]]
set core_top   [expr {$die_height - $core_margin}]
set ram_y      [expr {floor(($core_top - $ram_height) / $ram_pitch_y) * $ram_pitch_y}]

set x $core_margin
foreach name $rams orient {MY R0 MY R0} gap [list $ram_channel $ram_back_gap $ram_channel 0] {
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {ceil(($x + $ram_width + $gap) / $ram_pitch_x) * $ram_pitch_x}]
}
check_macros

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -min_distance $pin_spacing -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:* -exclude right:0-$pin_edge_clear

write_db $::env(RESULTS)/2_floorplan.odb
