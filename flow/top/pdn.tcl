# ============================================================================
# pdn.tcl
# Top power grid and the sensor's quiet supply
# ============================================================================

set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl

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
