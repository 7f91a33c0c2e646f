# ============================================================================
# settings.tcl
# Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline 1 : 1.2 from south to north: band, slice row, channel, slice row and
# band. Slice origins sit on the 0.432 um by 2.16 um grid of the slice itself.
# The request pools of the crossbar fill the north band, so height moved
# there from the south band, and the spine grew by 4.32 um with 5.4 um more
# height at 1 : 1.2, because the band's global route still overflowed. With
# the miss table's park the control region needed 4.32 um of it back: at
# 8.64 um its rows were 61.7% full and the wires past the sensor overflowed.
# The M7 and M9 straps move with the die's center, so that they keep their
# places against the sensor and the bump sites.
set die_width        273.42
set die_height       328.32
set core_margin      1.08
set site             asap7sc7p5t

set south_band       12.96
set slice_channel    6.48
set north_band       36.72
set spine_width      52.272
set slice_x0         2.592

set fixed_cells      {*.u_bypass.*}

set slice_master     atc_slice
set slice_halo       1.08
# Rows under 3.5 um go, which takes the pieces beside the slices (0.432 um)
# but keeps the two beside the sensor (3.8 and 3.9 um). Without those, no row
# stands at the sensor's heights, and OpenROAD's check_placement, which counts
# a region cell's row from the core's bottom as if every height had one, runs
# past the end of its row list.
set row_min_width    3.5

# Sensor at the die centre, origin on the 0.192 um by 0.064 um grid of its view
set sensor_master    droop_sensor
set sensor_halo      4.0
set sensor_grid_x    0.192
set sensor_grid_y    0.064

# Miss table SRAMs in the spine below the sensor, pins facing west
set miss_ram_master  fakeram7_128x64
set miss_ram_y       {57.24 81.0}
set miss_ram_halo    1.08

# Spine units by instance name. A region is closed to every cell outside its
# group. The client ports share the crossbar's region, which reaches from the
# client pins over the north band down the spine to the sensor, so that the
# virtual output queues sit between the port registers and the slice buses.
# The control units (miss table alone about 3,400 um2) need far more than the
# spine holds below the sensor, so their region also takes in the south band.
# Each slice's feed registers join the region beside its pin edge. A pattern
# matches an index bracket with ?, because list parsing drops a backslash.
set regions {
  crossbar  {spine_north north_band} {u_req_xbar.* u_rsp_xbar.* g_port*
                                      g_feed?0?.* g_feed?1?.*}
  control   {spine_south south_band} {u_miss_table.* u_ordering.* u_cmd_queue.* u_reg_bridge.*
                                      u_core_regs.* u_sensor_if.* u_reset_ctrl.*
                                      u_ats_parser.* u_ats_builder.* u_ahb_slave.*
                                      g_feed?2?.* g_feed?3?.*}
}

# Pins: client port pins and the south edge's pins centred on the die,
# within these widths. With 120 um for the client pins, the band's horizontal
# tracks overflowed in two columns at the ends of the span, where the wires
# from the port logic beyond them turned in to the pins. The port logic
# spreads over the whole band, so the pins now spread nearly as wide (run
# R15).
set client_pin_span  240.0
set south_pin_span   120.0
set pin_layers_h     {M4 M6}
set pin_layers_v     {M3 M5}

# A third of the M7 tracks, clear of the straps, is left for chip buses.
set m7_pitch         0.064
set m7_offset        0.016

set signal_layers    M2-M7
set clock_layers     M4-M7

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
set m7_width         0.544
set m7_spacing       0.192
set m7_strap_pitch   10.752
set m7_strap_offset  4.16
set m8_width         1.6
set m8_spacing       1.0
set m8_pitch         21.6
set m8_offset        5.0
# M9 holds the bump pads. Bump sites lie on a 25 um grid centred on the die,
# so each site gets a VDD and VSS strap pair centred under its pad.
set m9_width         1.6
set m9_spacing       1.0
set m9_pitch         25.0
# Offset: half the die width, less half a pair and the core margin, modulo
# the pitch, which puts a pair's centre on the die's centre line.
set m9_offset        9.33
set tap_distance     25
set supply_nets      {VDD VSS VDD_SNS}

# Logic supplies across the sensor. One M8 strap goes into each gap above a
# quiet supply strap, from the lowest up. The M7 straps stand in the gaps
# between the quiet supply's M7 bars, at these offsets from the sensor's west
# edge. The one at 15.0 sits over the middle of the sensor's bars.
set sensor_m8_nets      {VDD VSS VDD VSS}
set sensor_m7_straps    {VDD 7.4 VSS 9.4 VDD 15.0 VSS 20.5 VDD 26.0 VSS 28.0}
set bridge_spacing      1.0
set sensor_bridge_reach 30.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The reset synchronizers stay off the chains; test_mode bypasses them.
set scan_enable_port scan_en
set scan_exclude     {u_reset_ctrl.u_core_reset.* u_reset_ctrl.u_fabric_reset.*}
# Chains by clock, ordered in strips of scan_strip um
set scan_chains      {core_clk {8 9 10} fabric_clk {11}}
set scan_no_end      {*.meta*}
set scan_strip       2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# No padding here: the spine is short of area, not of routing between cells.
# The crossbar region is 48.9% full and the control region 56.3%, so 0.55
# spreads the crossbar's cells wider than 0.62 did, which cut the overflow of
# the first global route to a third (run R15).
set place_density    0.55
set cell_padding     0
# The test controls get their buffer trees here, after the clock tree and at
# global route, with their case analysis lifted, and the routed layout gets
# an ECO round on extracted wires. These repairs keep 20% of each slew limit
# in hand: 40% chained 30 small buffers on the core reset's 300 um net and
# missed its 1 ns budget by 150 ps. Every port gets a buffer of its own, the
# test ports one beside the pin.
set case_port_repair      1
set case_port_slew_margin 20
set port_buffers          1
set test_ports            {scan_en test_mode scan_in*}
set test_port_buffer      BUFx8_ASAP7_75t_R
set kept_load_ports       {core_rst_n fabric_rst_n}
# The ECO puts repeaters on an output port's wire at most this far apart
# (um): north slices' scan outputs run about 270 um to the test pins, and one
# buffer beside the pin left 0.50 ns at the port in run R12.
set port_repeater_spacing 70
set port_repeater_buffer  BUFx8_ASAP7_75t_R
# Missing loads of one net within this span (um) share their repeaters.
set load_group_span       20
# The ECO repairs slew against this limit (ps), 20% inside the 200 ps of the
# constraints: sign-off read a port at 201 ps that the flow's extraction put
# under 200.
set eco_slew_target       160
# Nets driven from a slice pin are repaired only above this slew (ps).
set eco_block_slew_limit  200
# Rounds of the ECO's slew repair. Five left two pins of one net at 219 ps:
# its loads had grown in the rounds before and its driver had not yet (run
# R16).
set eco_rounds            8
# An input port left without its buffer gets this one again.
set eco_port_buffer       BUFx2_ASAP7_75t_R
# Hold margin (ps) that the ECO repairs to on the extracted wires
set eco_hold_margin       14

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree counts each slice's insertion delay from its timing view, so the
# top's registers are clocked about as late as the slices' own.
set clock_wire_layer M5
set clock_buffers    {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx12f_ASAP7_75t_L
# With 15 ps the tree builder reports that its reserve for routing takes up
# the whole bound. The registers came out 150 ps apart either way, but 40 ps
# took 12,600 hold buffers against 16,100 (run R15).
set clock_max_skew   40
set clock_sink_slew  45
set ram_clock_pin    clk
# Each clock gate stands at the centre of its registers before the tree is
# built. Placement left the request pools' 64 gates beside their enable
# logic at the band's west end, 130 um from the centre of their registers,
# and the gated branches came out 90 ps later than the free ones (run R16).
set clock_gate_cells  {ICGx*}
set clock_gate_output GCLK
set hold_margin      10
# The tree builder gave 1,130 of the 2,745 clock nets double spacing, most of
# them on the request pools' 64 gated clocks across the crowded north band.
# No limit asks for the rule.
set clock_ndr        none


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment 0.25
# The cells' pins lie on M1 and are reached through M2 and M3, so those keep
# a quarter of their tracks in reserve. M4 to M7 carry only wires between
# cells and need less: with 0.25 there too, the last overflow of the global
# route stood at 54 gcell edges, one track over on each and all with free
# tracks, 36 of them on M4 (run R15).
set route_layer_adjustments {M4-M7 0.15}
set test_controls    {scan_en test_mode}

# repair_design on the global route's estimates put 18,900 buffers on nets
# into and over the slices, for edge rates that no limit asks for, and the
# route went from 138 to 13,670 overflowing gcell edges. The top's limits are
# repaired at placement, the test controls' trees with the case analysis in
# place, and checked again on the routed layout.
set route_repair_design 0
set fill_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
