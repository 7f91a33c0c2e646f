======================================
Kilikpass-ATC integration notes
======================================

Kilikpass-ATC is delivered as one hard block, ``atc_top``, that holds four
copies of the hardened slice ``atc_slice``, two miss-table SRAMs
(``fakeram7_128x64``) and the droop sensor. Each slice holds four way SRAMs
(``fakeram_256x128``). The ports, messages and registers are specified in the
Kilikpass-ATC interface specification, and the structure in the Kilikpass-ATC
design plan.

These notes describe release 1.4. The views that ``make handoff`` builds
come from the top laid out in run R23 and from the slice of run R13. The top was laid out again from the RTL
with the flow, floorplan and outline of release 1.3 (run R21). The slice is
the same, byte for byte, as in releases 1.0, 1.1 and 1.3, so its figures
are those of run R13. The top's figures below are those of run R23, and a
figure that run R23 did not measure names the run and the layout that gave
it.

The top is signed off on the layout of run R23. The release run of the
sign-off command on it (run R24, commit 2976dc3) gives SIGNOFF PASS, with
+23.0 ps of setup slack at SS and +13.7 ps of hold slack at FF, the figures
of run R23. In run R23 itself (commit f3cba90) every check passed except
bench, gatesim and mutants, which failed only because their pending rows
had nothing left to excuse, and the rows were then removed. The slice is
signed off in run R13 and again in its release run R24 on the same layout.
The layout of release 1.2, a functional ECO of the top of release 1.1, is
no longer delivered, because its change is now part of the RTL.

The changes that an integrator sees since release 1.1 are listed below. The
last one is also new since release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change
     - Specified in
   * - Waiting Translation Requests are taken round robin by slot, so a
       request waits behind at most 33 other Translation Requests on
       ``ats_out_``.
     - interface specification, section 3.1
   * - An inbound message of more than two beats is discarded and counted
       in CNT_UNEXPECTED.
     - interface specification, section 3.2
   * - HREADYOUT is 1 during a fabric reset, from its second ``fabric_clk``
       edge at the latest.
     - interface specification, section 1.2
   * - The state kept through a core reset alone (miss table and ITag
       queue) and through a fabric reset alone (register bridge) acts on a
       registered copy of that reset, so one assertion reaches all of it at
       the same edge. No edge count at the ports changes.
     - design plan, section 2.2
   * - An AHB-Lite transfer may start in any cycle after ``fabric_rst_n``
       rises. A transfer whose address phase comes while the logic is still
       in reset is held with HREADYOUT low until the logic has left reset,
       and is then served.
     - interface specification, section 1.2

The signal pins keep their edges and spans, but the flow placed them again
for the new netlist, so their positions and some of their layers (section
1), the abstract and the timing views differ from those of releases 1.1 and
1.3.

1 Outline and pins
==================

The block is a rectangle of 273.42 x 328.32 um (width to height 1 : 1.2,
89,769 um2). From south to north it holds a band of 12.96 um, the south
slice row, a channel, the north slice row and a band of 36.72 um, and a
spine of 52.272 um separates the west slices from the east ones. The client
pins and the core clock and reset pins are kept within a span of 240 um
centered on the north edge, and the south edge's pins within a span of
120 um centered on that edge.

The signal pins lie on the die edge on M3 and M5 (north and south edges) and
on M4 and M6 (east and west edges), as listed below from the routed layout
of run R23 (the hand-off abstract gives the same positions). Positions are
pin centers, measured along the edge from the south-west corner. The scan
and test pins stand at the west end of the south band, beside the control
region that holds their first buffers.

=========== ==================================== =========== ==================
Edge        Pins                                 Layers      Span (um)
=========== ==================================== =========== ==================
north       ``cl_req_*``, ``cl_rsp_*``           M3, M5      26.9 to 252.2
north       ``core_clk``, ``core_rst_n``         M3, M5      139.9, 143.2
south       ``ats_in_*``, ``ats_out_*``          M3, M5      76.7 to 196.6
south       ``ahb_*``                            M3, M5      78.8 to 194.1
south       ``fabric_clk``, ``fabric_rst_n``     M3          145.9, 142.9
east        ``sns_alarm``                        M6          122.3
west        ``scan_in``, ``scan_out``            M4, M6      1.6 to 12.4
west        ``scan_en``, ``test_mode``           M6, M4      12.4, 11.5
=========== ==================================== =========== ==================

The client pins of one port are not grouped. The port logic spreads over the
whole north band, and pins grouped by port made the band's global route far
worse (run R15). Pins in bit order across the ports made it worse as well
(run R16).

The GPU's MMU must sit next to the north edge, because the client ports keep
only 400 ps of the 1 ns cycle for the logic outside. The PCIe controller can
sit across the die, with 550 ps on the ATS streams.

The slice is 108.0 x 136.08 um. Its 485 signal pins are on M4 on the edge
that faces the spine in every copy, and its supply pins are M6 bars across
the slice. It routes on M1 to M6 only. The four copies are placed as
``u_slice_0`` (R0, north-west), ``u_slice_1`` (MY, north-east),
``u_slice_2`` (MX, south-west) and ``u_slice_3`` (R180, south-east).

2 Layers and chip buses
=======================

The block routes its signals on M1 to M7. M8 and M9 carry power only, and
over the sensor at the center of the block M1 to M4 carry no signal wiring.

M7 is vertical, with a 0.064 um pitch. The block's M7 track pattern leaves
out a third of the tracks over the whole die, and the block's own signal
wires use only the others. The M7 power straps lie on the block's tracks.
They are the VDD and VSS pairs (0.544 um wide, 0.192 um apart, a pair every
10.752 um) and, over the sensor, six VDD and VSS straps of the same width
and the quiet supply's bars. A free track keeps at least 0.072 um, the M7
spacing beside a strap this wide, between a 0.032 um wire on it and every
strap. The free tracks are spread evenly over the open runs between the
straps, two or three pitches apart, so the pattern repeats with the strap
pitch away from the sensor. The resulting M7 tracks are listed below,
counted on the routed layout of run R23 against its M7 track pattern and all
of its M7 metal. The floorplan check of the placed layout of run R23 finds
the same 1,443 tracks.

=============================================== ========== ========
Tracks                                          Count      Share
=============================================== ========== ========
M7 tracks over the die                          4,272      100%
free tracks (not in the block's pattern)        1,443      33.8%
free tracks under or beside a block strap       0          0%
free tracks open over the whole height          1,443      33.8%
=============================================== ========== ========

No two free tracks are adjacent, so a bus wire keeps the block's spacing to
the block's wires on the tracks beside it.

The abstract (``atc_top.lef``) shows these tracks as the chip router needs
them. Its M7 obstruction covers the block's own tracks over the whole height
and every power strap as drawn, and leaves the open tracks clear. M1 to M6,
M8 and M9 are closed over the whole die. The router's own abstract closes
M7 over the whole die too, so ``make handoff`` rewrites that layer from the
routed layout.

3 Power
=======

3.1 Supplies
------------

The block has three supplies, listed below with their pins in the abstract.

============= =================================================== ==============
Supply        Feeds                                               Pins
============= =================================================== ==============
``VDD``       logic, SRAMs, sensor logic interface                11 M9 straps
``VSS``       ground of all of the above                          11 M9 straps
``VDD_SNS``   the sensor's quiet supply, at core voltage          2 M9 straps
============= =================================================== ==============

The VDD and VSS straps are 1.6 um wide and run the full height in pairs
1.0 um apart, one pair every 25 um. The VDD straps stand at 10.41 um and
every 25 um up to 260.41 um, each with its VSS strap 2.6 um to the east, so
the center pair (135.41 and 138.01 um) lies on either side of the die's
center line at 136.71 um. The pins of the center pair are cut from 144.2 to
184.2 um. The pair itself continues over the sensor as block wiring between
the two ``VDD_SNS`` straps, and the abstract closes M9 there. The two
``VDD_SNS`` straps are 1.6 um wide, 23.2 um long (151.4 to 174.6 um) and
stand at 128.7 and 143.1 um. They are joined through the
block's own M8 straps, so ``VDD_SNS`` must come from a bump of its own and
never from the VDD grid.

3.2 Bump model
--------------

The design assumes the bumps below. The grid takes each bump at several
points along the straps under its pad, not at a single point.

=============== =================================================================
Item            Assumption
=============== =================================================================
Bump sites      a 25 um grid centered on the die (11 x 13 sites), with sites
                whose 16 um pad would leave the die not used
VDD, VSS bumps  on alternate sites (a checkerboard), so each rail repeats every
                50 um in both directions: 72 VDD and 70 VSS bumps
``VDD_SNS``     the center site, over the sensor
Pads            16 um square, on the M9 straps
=============== =================================================================

Every pad lands on a strap of its own rail. The sign-off IR-drop analysis
feeds each rail at three points along each strap under each of its pads (216
points on VDD, 210 on VSS and 3 on ``VDD_SNS``, in
``signoff/atc_top.bumps.toml``, which ``make bumps-top`` generates from the
routed layout). The file was generated from the layout of release 1.1, and
the layout of run R23 gives the same points. The center pad covers the
``VDD_SNS`` strap at 143.1 um, so only that strap is fed from the bump.

A bump pattern with a larger pitch, or single-point feeds, raises the drop.
The design review found about 2.4% at the top with one feed point per bump,
against about 1.3% with the feed points spread under each pad.

3.3 IR-drop budget
------------------

The drops of the two levels add, so the specification's 3% limit on VDD and
VSS is shared between them as listed below. ``VDD_SNS`` feeds only the sensor
and keeps its own limit.

============= ============== ======================== =========================
Supply        Limit          Share                    Measured
============= ============== ======================== =========================
VDD           3%             top 2.0%, slice 1.0%     top 1.75%, slice 0.21%
VSS           3%             top 2.0%, slice 1.0%     top 1.87%, slice 0.27%
``VDD_SNS``   2%             top only                 0.35%
============= ============== ======================== =========================

The top's figures are those of the sign-off IR check of the run R23 layout
(release run R24), and the slice's those of run R13, which the slice's
release run R24 gave again. The top's drop peaks at the pins of
``u_slice_3`` on VDD (12.3 mV) and of ``u_slice_1`` on VSS (13.1 mV), and
at the sensor on ``VDD_SNS`` (2.47 mV). The analysis uses 3.5 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeram7_128x64`` and 1.5 mW for
the sensor. The grid carries VDD and VSS across the sensor (design plan,
section 6.2). The top drew 146.9 mW on the sustained workload at TT in the
sign-off of run R23 and again in run R24, with 28.7 mW for each slice.

4 Clocks
========

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Each has one pin
(section 1) and a tree of its own inside the block. The insertion delays of
the run R23 layout at SS are listed below from the flow's reports. The tree
figures are those of the clock tree builder, before routing. The range over
all clock pins is that of the flow's final report, for the rising edge, with
the 5% derate and extracted parasitics. The port reference is the late
arrival, at SS with derates and extracted parasitics, at the register that
the port budgets count from (section 7). The sign-off run R24 of this
layout takes it at ``u_miss_table.g_slot_key[27].pasid[1]`` for
``core_clk`` and ``u_reset_ctrl.u_fabric_reset.stage[1]`` for
``fabric_clk``.

============== ================ ========== ========================== =========
Clock          Tree latency     Tree skew  All clock pins (final)     Port
                                                                      reference
============== ================ ========== ========================== =========
``core_clk``   217.6 to 446.8   229.2 ps   107.1 ps (slice pin) to    417.4 ps
               ps                          480.2 ps (miss table
                                           SRAM)
``fabric_clk`` 141.5 to 144.9   3.4 ps     68.7 ps to 161.9 ps        146.6 ps
               ps                          (AHB-Lite read data
                                           register)
============== ================ ========== ========================== =========

The tree skew includes the clock gates, which ``core_clk`` reaches up to
225.5 ps before its last register (``fabric_clk`` 65.9 ps). Over the
registers alone, the timer puts those of ``core_clk`` within 136.6 ps of
each other after the clock tree, derates included. The flow's reports give
no such figure for ``fabric_clk``. In the sign-off timing at SS (run R24),
the clock reaches the top's registers within 59.3 ps of each other on
``core_clk`` and 11.2 ps on ``fabric_clk``, and its port registers within
27.7 ps of the mean arrival on ``core_clk`` (1,622 registers) and 7.5 ps
on ``fabric_clk`` (63 registers). The port budgets count from the mean
arrival, which the sign-off command's helper takes at the register nearest
the mean of all registers, so the chip must time its own registers against
the block's clock pin plus that arrival.

Inside a slice, registers see 92.8 to 229.6 ps from the slice pin, the way
SRAMs being the latest (run R13, on the same slice layout).

5 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous, and each
is synchronized inside the block. Both clocks must run while either reset is
asserted, for at least four edges of each clock. A port change takes effect
within the edge counts of the interface specification (section 1.2) when it
comes at least 1 ns ahead of a clock edge.

The rules that the chip's reset controller must follow are listed below.
The full table of state kept by each reset is in the interface specification,
section 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Behaviour
   * - Both resets (power-on)
     - Every state is cleared, the orphan bits and the accepted Invalidate
       Requests included, so the host's ATS state must be reset with them.
   * - Core reset alone
     - The translation state is cleared and the state that the host relies
       on is kept. The AHB-Lite slave is served throughout. It can recover
       the core domain without a reset of the PCIe link.
   * - Fabric reset alone
     - The AHB-Lite slave and the sensor registers are reset and translation
       goes on. A core-register write in progress takes effect wholly or not
       at all.
   * - First cycles after a core reset
     - ``cl_req_ready``, ``ats_in_ready``, ``cl_rsp_valid`` and
       ``ats_out_valid`` stay 0 until the 276th ``core_clk`` edge after
       ``core_rst_n`` rises, while the slices clear their rows.
   * - During and after a fabric reset
     - HREADYOUT is 1 during the reset, from its second ``fabric_clk`` edge
       at the latest. A data phase of the block that is under way when a
       fabric reset alone falls ends with OKAY, a read returning 0, at the
       third edge of the reset at the latest. A transfer may start in any
       cycle after ``fabric_rst_n`` rises. Its data phase is held with
       HREADYOUT low until the logic has left reset and the register
       handshake reads idle. Interface specification, section 1.2, gives the
       edges.

The stream ports hold every ready at 0 while the logic behind them is in
reset, so a client or the PCIe controller can offer its first transfer in any
cycle and is held until the ready rises.

6 Test
======

In the scan modes ``test_mode`` is 1 and both clocks run at 100 MHz.
``scan_en`` is 1 in shift and 0 in capture. With ``test_mode`` high the reset
synchronizers pass the reset ports straight to the logic, every clock gate
passes its clock, and the sensor's code, code-valid and alarm outputs are
replaced by 0 before any register or port sees them, so the sensor's analog
state never reaches a chain.

There are twelve chains, each inside one clock domain. Their lengths in the
run R23 layout (``scan_chains.txt`` of each level, the slice's unchanged
since run R13) are listed below.

=============== =========================== ============== ==========
Chains          Path                        Clock          Flops
=============== =========================== ============== ==========
0 to 7          two through each slice      ``core_clk``   1,960 or
                (0 and 1 through                           1,961
                ``u_slice_0``, and so on)
8, 9, 10        top                         ``core_clk``   6,739 each
11              top                         ``fabric_clk`` 89
=============== =========================== ============== ==========

The longest chain takes 6,739 shift cycles, 67.4 us at 100 MHz. The reset
synchronizers are not scanned.

Every chain of the run R23 layout is closed: ``make scan-shift-top``
shifts a pattern through all twelve in run R23.

A stuck-at fault simulation of 65,536 random capture patterns on the placed
netlists, with the SRAMs and the sensor as black boxes, detects 80.6% of the
top's uncollapsed pin faults (86.0% of the testable ones) on the netlist of
run R23 and 67.5% of the slice's (70.9%) on its netlist of run R17, which
is unchanged since. Because the test mode holds every clock gate open, no fault in the
gates' enable logic is detected in capture. Memory test and deterministic
patterns are left to the chip's test flow.

Each test input (``scan_en``, ``test_mode`` and ``scan_in``) drives a
BUFx8 buffer of its own, placed in the control region's south band next to
the west edge, from which its tree is built. In run R23, measured in a
straight line from the pin to the center of the cell, 4 of these 14 buffers
lie within 3 um of their pin, 3 more within 10 um, and the other 7 between
10.3 and 27.0 um from it (the farthest for ``scan_in[6]``). The two reset
inputs have such a buffer too, 1.2 um from the pin each. The north slices'
scan outputs lie 260 to 286 um from their pins in a straight line, and each
reaches its pin through 18 buffers. Five of these are repeaters of the
flow's ECO step, the last 1.9 to 2.2 um from the pin, and the others come
from the flow's port buffering, slew repair and timing repair.

7 Port budgets
==============

7.1 Top
-------

Every budget counts from the mean clock arrival at the block's registers
(section 4). The chip drives every input from a BUFx4 cell next to the block
and loads every output with 5 fF. The top's budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``cl_*``
     - core_clk
     - 400 ps
     - 400 ps
     - func
   * - ``ats_*``
     - core_clk
     - 550 ps
     - 550 ps
     - func
   * - ``ahb_*``
     - fabric_clk
     - 1,100 ps
     - 1,100 ps
     - func
   * - ``sns_alarm``
     - fabric_clk
     - \-
     - 1,100 ps
     - func
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - core_clk
     - 100 ps
     - 100 ps
     - func
   * - ``scan_in[11]``, ``scan_out[11]``
     - fabric_clk
     - 100 ps
     - 100 ps
     - func
   * - ``scan_in``, ``scan_out``
     - as above
     - 3,000 ps
     - 3,000 ps
     - capture, shift
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 1,000 ps maximum delay, no hold check
     - \-
     - func
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 3,000 ps maximum delay, no hold check
     - \-
     - capture, shift

Every minimum delay is 0. ``test_mode`` and ``scan_en`` are constants in
each mode and carry no budget. The paths between the two clocks are bounded
to 1,000 ps and have no hold check, because every crossing is a synchronized
handshake.

7.2 Slice
---------

Every slice pin is registered on both sides, and the top keeps 550 ps of the
cycle for its flop and the wire to the slice pin. The slice's budgets,
against its own mean clock arrival, are listed below. Each input is driven by
a BUFx4 cell and each output is loaded with 3 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Group
     - Pins (inputs, then outputs)
     - Input delay
     - Output delay
   * - Lookup and response
     - ``req_valid``, ``req_data``, ``rsp_credit``, then ``req_credit``,
       ``rsp_valid``, ``rsp_data``
     - 550 ps
     - 550 ps
   * - Miss
     - ``miss_credit``, then ``miss_valid``, ``miss_data``
     - 550 ps
     - 550 ps
   * - Fill and invalidation
     - ``fill_valid``, ``fill_data``, ``inv_valid``, ``inv_data``, then
       ``fill_credit``, ``inv_done``
     - 550 ps
     - 550 ps
   * - Counters and configuration
     - ``cnt_sel``, ``cfg_enable``, ``cfg_merge``, then ``cnt_value``
     - 550 ps
     - 550 ps
   * - Reset
     - ``rst_n``
     - 550 ps
     - \-
   * - Scan
     - ``scan_in``, then ``scan_out``
     - 550 ps in func, 3,000 ps in capture and shift
     - 550 ps in func, 3,000 ps in capture and shift

The budgets of both levels are handed over as the SDC that each level was
closed with (section 11).

8 Corners and derates
=====================

The timing views and the sign-off timing use the corners and margins below.
The views are written one corner a session, from the functional mode's
constraints without the port drivers, so that no driving cell is counted
into the clock arcs.

=========== ========== ============ ==================================
Corner      Voltage    Temperature  Use
=========== ========== ============ ==================================
SS          0.63 V     100 C        setup, Liberty ``*_ss.lib``
TT          0.70 V     25 C         Liberty ``*_tt.lib``
FF          0.77 V     0 C          hold, Liberty ``*_ff.lib``
=========== ========== ============ ==================================

Cells and wires take a 5% derate, early and late. The SRAMs and the sensor
have one timing view for every corner, so their cells take 10%. The setup
uncertainty is 30 ps on ``core_clk`` and 75 ps on ``fabric_clk``, and the
hold uncertainty 8 ps. The kit has one set of extraction rules, so the SPEF
of the three corners carry the same parasitics. The views hold the
functional mode only, and they leave out path exceptions given with
``-through`` or ``-to``, which can make them tighter than the block.

9 Estimates
===========

The SRAM views of the kit are typical only, and the sensor's view gives one
set of figures for every corner. Every figure that includes an SRAM or a
sensor path is therefore an estimate: the SS and FF slack of the slices'
array read and compare path and of the miss table, the SS and FF timing
views of both levels, the flat timing across the levels, the sensor
interface timing and the IR drop, whose SRAM and sensor currents are fixed
values. The SRAMs and the sensor have no layout in the kit. The hand-off GDS is
the signed-off GDS, in which their cells are empty, and the chip's GDS must
take their layout from their owners, placed by their LEF views.

10 Known limits
===============

The release sign-off run R24 gives SIGNOFF PASS on the layout of run R23
that these notes describe. Every check passed, including the lookup rate
with random slices (3.915 lookups per cycle against 3.9) and the hit latency
(7 cycles against 9). The top has 70,716 cells of its own, buffers and ties
aside, within the size check's 75,000 (1.5 times the planned 50,000). Every
port has a buffer, and no pin exceeds the 0.2 ns slew limit at any corner
(the worst is 173.2 ps at SS). The items that remain are listed below.

=============================== =============================================
Item                            State
=============================== =============================================
surviving mutants               5 at the top (run R24 on the run R23
                                layout) and 6 in the slice (run R13)
                                survive the bench. They are listed with
                                their reasons in the level's sign-off
                                configuration, argued and not proved.
scan test                       the stuck-at fault simulation of section 6
                                uses random patterns only and detects no
                                fault in the clock gates' enable logic
=============================== =============================================

11 Hand-off files
=================

``make handoff`` builds the views below from the final databases of both
levels into ``build/handoff``, and ends with ``build/handoff/MANIFEST``,
which gives each file's size and SHA-256 sum and the commit that the views
were built from, with whether the checkout matched it. The hand-off of run
R23 holds 32 files, built from a clean checkout of commit f3cba90.
``make handoff-load`` then loads the top's abstract and SS timing view in a
fresh session as a parent design does (the kit's LEF and Liberty,
``atc_top.lef``, ``atc_top_ss.lib`` and a one-instance parent netlist),
links it and times a client input and a client output through the view. Its
``load:`` lines are written for the release record. On run R23 it linked all
1,563 signal pins and passed, with 383.9 ps of slack on ``cl_req_data[0]``
and 478.6 ps on ``cl_rsp_data[0]`` at SS.

The files are listed below, with ``LEVEL`` standing for ``atc_top`` and
``atc_slice``, ``CORNER`` for ``ss``, ``tt`` and ``ff``, and ``MODE`` for
``func``, ``capture`` and ``shift``.

=================================== ============================================
File                                Content
=================================== ============================================
``LEVEL/LEVEL.gds``                 layout, the top with the four slices
                                    merged, SRAMs and sensor as outline and
                                    pins only
``LEVEL/LEVEL.lef``                 abstract, the top's with the open M7
                                    tracks and the VDD, VSS and ``VDD_SNS``
                                    pins
``LEVEL/LEVEL_CORNER.lib``          timing view
``LEVEL/LEVEL.v``                   netlist, the top's with the slices as
                                    instances
``LEVEL/LEVEL_CORNER.spef``         parasitics, the top's with the slices as
                                    instances
``LEVEL/LEVEL_MODE.sdc``            constraints of the mode
``budgets/LEVEL.sdc``               the functional constraints that the level
                                    was closed with, port budgets included
``droop_sensor/*``                  the sensor's LEF, Liberty at SS, TT and FF,
                                    its simulation model and the model's
                                    code source package, as the design used
                                    them
``MANIFEST``                        size and SHA-256 sum of every file, and the
                                    source commit
=================================== ============================================

Each SDC file is the mode's own file followed by the port drivers and the
constraints shared by every mode, in the order that the flow reads them. The
port budgets are set with the sign-off command's mean-arrival helper
(``/opt/signoff/sdc.tcl``), which the chip's timer must also load, or replace
by ``-clock`` budgets shifted by the port reference of section 4.
