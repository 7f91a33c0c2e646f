======================================
Kilikpass-ATC integration notes
======================================

Kilikpass-ATC is delivered as one hard block, ``atc_top``, that holds four
copies of the hardened slice ``atc_slice``, two miss-table SRAMs and the droop
sensor. This note gives what the chip team needs to place, power, clock and
time the block. The ports, messages and registers are in the Kilikpass-ATC
interface specification, and the structure in the Kilikpass-ATC design plan.

1 Outline and pins
==================

The block is a rectangle of 269.1 x 322.92 um (width to height 1 : 1.2). The
pins are grouped by edge as listed below.

=========== =============================================================
Edge        Pins
=========== =============================================================
north       ``cl_*`` (client ports, centered over the spine), ``core_clk``,
            ``core_rst_n``
south       ``ats_in_*``, ``ats_out_*``, ``ahb_*``, ``fabric_clk``,
            ``fabric_rst_n``
east        ``sns_alarm``
west        ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=========== =============================================================

The GPU's MMU must sit next to the north edge, because the client ports keep
only 400 ps of the 1 ns cycle for the logic outside. The PCIe controller can
sit across the die, with 550 ps on the ATS streams.

2 Layers
========

The block routes its signals on M1 to M7. One M7 track in three, the tracks at
0.144 + k x 0.192 um, is left free over the whole block for chip buses that
pass over it. M8 and M9 carry power only. Over the sensor at the center of the
block, M1 to M4 carry no signal wiring.

3 Power
=======

3.1 Supplies
------------

The block has three supplies. VDD and VSS feed the logic, the SRAMs and the
sensor's logic interface. ``VDD_SNS`` is the sensor's quiet supply at core
voltage. It must come from a bump of its own, and it reaches the sensor only
through the block's M8 and M9 straps above the sensor.

3.2 Bump model
--------------

The static IR-drop limits are 3% on VDD and VSS, shared as 2.0% for the top
level and 1.0% inside a slice, and 2% on ``VDD_SNS``. The design assumes the
following bumps, and the grid takes each one at several points along the
straps under its pad, not at a single point.

=============== =================================================================
Item            Assumption
=============== =================================================================
Bump sites      a 25 um grid centred on the die, with sites whose 16 um pad
                would leave the die not used
VDD, VSS bumps  on alternate sites (a checkerboard), so each rail repeats every
                50 um in both directions
``VDD_SNS``     the centre site, over the sensor
Pads            16 um square, on the M9 straps
=============== =================================================================

The block's M9 straps stand in VDD and VSS pairs at a 25 um pitch, one pair
centred under each column of sites, so every pad lands on a strap of its own
rail. The sign-off IR-drop analysis feeds each rail at three points along each
strap under each of its pads (``signoff/atc_top.bumps.toml``, generated from
the routed layout by ``make bumps-top``).

A bump pattern with a larger pitch, or single-point feeds, raises the drop.
The design review found about 2.4% at the top with one feed point per bump,
against about 1.3% with the feed points spread under each pad.

4 Clocks and resets
===================

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both resets are
asynchronous and are synchronized inside the block. Both clocks must run while
a reset is asserted. A core reset alone keeps the state that the host relies
on across it, so it may be used to recover the core domain without a reset of
the PCIe link.

In the scan modes both clocks run at 100 MHz with ``test_mode`` = 1. Scan
shift uses ``scan_en`` = 1.

5 Timing views
==============

The slice's timing views are written from its placed or routed database, one
corner in each session, from constraints without a driving cell on the ports.
Each slice port leaves the top 550 ps of the cycle for its flop and the wire
to the slice pin.

6 Hand-off views
================

``make handoff`` builds the hand-off views from the committed sources and
collects them in ``build/handoff``, one folder for each level and one for
the sensor's views. The timing views of each level are written in a session
of their own for each corner, from the constraints without the port
drivers. The SRAMs and the sensor have no layout in the GDS and keep their
LEF views, so the chip's GDS must take them from their owners.

==================== ===========================================================
View                 Content
==================== ===========================================================
GDS                  ``atc_top`` with the four slices merged
LEF                  abstracts of ``atc_top`` and ``atc_slice``, sensor LEF
Liberty              ``atc_top`` and ``atc_slice`` at SS, TT and FF, sensor
Netlist              final Verilog of both levels
SPEF                 extracted parasitics of both levels
SDC                  constraints of each level in each mode
==================== ===========================================================
