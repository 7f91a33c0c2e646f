# ============================================================================
# pdn.tcl
# Slice power grid, M1 to M6, pins on M6
# ============================================================================

set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 straps run over the SRAMs too, which block only M1 to M4.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the macro; the M5 straps above
# reach them through V4.
define_pdn_grid -name ways -macro -cells $ram_master -voltage_domains CORE \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
add_pdn_connect -grid ways -layers {M4 M5}

pdngen
check_supplies $supply_nets

write_db $::env(RESULTS)/3_pdn.odb
