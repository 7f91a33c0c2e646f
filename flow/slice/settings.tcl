# ============================================================================
# settings.tcl
# Slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and margins in um. Widths are multiples of 0.432 um and heights of
# 2.16 um, so that rows, sites and M1 to M5 tracks line up in mirrored copies.
set die_width        108.0
set die_height       136.08
set core_margin      1.08
set site             asap7sc7p5t

# Way SRAMs in one row along the north edge, in two facing pairs
set ram_master       fakeram_256x128
set ram_channel      12.96
set ram_back_gap     1.296
set ram_halo         1.08
set ram_pitch_x      0.432
set ram_pitch_y      2.16

# Signal pins on the east edge, the one that faces the spine in the top.
# In every copy the first 24 um of that edge lie beside the sensor, whose
# block and halo leave the top only narrow strips there, so pins start above
# it. Four tracks between pins spread them along the spine's logic.
set pin_layers_h     M4
set pin_layers_v     M5
set pin_edge_clear   24.0
set pin_spacing      4

set signal_layers    M2-M6
set clock_layers     M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         2.88
set m5_offset        0.648
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         4.32
set m6_offset        1.08
set supply_pin_layer M6
set tap_distance     25
set supply_nets      {VDD VSS}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_exclude     {*u_reset_sync*}
# Chains by clock, ordered in strips of scan_strip um
set scan_chains      {core_clk {0 1}}
set scan_no_end      {*.meta*}
set scan_strip       2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.62
set cell_padding     1
# Every switching port gets its own buffer, so that the top sees one known
# load and drive at each slice pin.
set port_buffers     1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform's clock wire value (51 ohm/um) is far above M5's, which the
# tree is routed on, so the estimate takes M5's own.
set clock_wire_layer M5
set clock_buffers    {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx12f_ASAP7_75t_L
set clock_max_skew   30
# Register clock pins read up to 59 ps at the typical corner once extracted,
# against a limit of 60, where the tree's own estimate gave 44. The tree is
# therefore built to a tighter sink slew.
set clock_sink_slew  45
set ram_clock_pin    clk
# Hold margin in ps. Flat timing in the top reads hold inside the slice a
# few ps worse than the slice alone.
set hold_margin      10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment 0.25
set test_controls    {scan_en test_mode}
set fill_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
