.. ------------------------------------------------------------------
.. integration.rst  Integration notes for the chip team
.. ------------------------------------------------------------------

#######################################
RLM SINR Estimator Integration Notes
#######################################

=========
1  Block
=========

``rlm_sinr`` is delivered as one flat hard block in ASAP7 with six SRAM
macros inside. It has one clock, one synchronous reset and 8 scan chains,
and it is signed off as a single level, so its flat timing is its
sign-off timing. The outline is frozen at a core of 249.75 x 156.06 um.
The die adds a margin of 2.16 um on each side, 254.07 x 160.38 um
(40,748 um2), and the LEF gives the exact outline.

1.1  Views
----------

The Makefile builds the views in the following table from a clean
checkout.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            Full layout. The SRAM macros appear as references by cell name
               (``fakeregfile_128x64``, ``fakeram_256x128``), because the kit
               has only abstract views of them
LEF            Outline, signal and supply pins, obstructions on M1 to M9
Liberty        Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
               (0.77 V, 0 C), each written in a session with that corner alone
Netlist        Final Verilog netlist with scan chains and clock gates
SPEF           Parasitics of the routed block at each corner
SDC            ``constraints/rlm_sinr_func.sdc`` and ``rlm_sinr_shift.sdc``
=============  ==================================================================

The Liberty views are written from an SDC without a driving cell on
``clk``. The chip's own clock driver is then not counted twice in every
arc. Arcs through the SRAM macros rest on their typical-only models and
are estimates.

=========
2  Power
=========

2.1  Supply pins
----------------

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the
M8 and M9 straps of the block's grid. The M9 straps run north to south,
1.6 um wide, with each rail repeating every 21.6 um. The supply voltage is
that of the corner in section 1.1.

2.2  Feed points
----------------

The static drop is signed off with each rail fed only over the M9 strap
segments that lie under its own bump pads, not over whole straps. The pads
are 16 um squares on a 50 um pitch per rail. The pad centres used at
sign-off are listed in the following table, measured from the block's
lower-left corner.

======  ==============================================  ====
Rail    Centres (um)                                    Pads
======  ==============================================  ====
VDD     x = 25, 75, 125, 175 and y = 25, 75, 125        12
VSS     x = 50, 100, 150, 200 and y = 50, 100           8
======  ==============================================  ====

The VSS pads are offset from the VDD pads by half a pitch in both axes.
Every pad must cover at least one M9 strap segment of its own rail. The
chip's bump map must give each rail pads at these places, or denser, to
keep the figure below.

2.3  Drop and power
-------------------

The block's share of the static drop is 3% of the supply on each rail,
measured from the feed points above. The drop of the package, the bumps
and the chip grid above the block adds to it and must be budgeted by the
chip. The macros are counted at 2 mW per 128x64 and 3.5 mW per 256x128,
18 mW in all. The power of the whole block at TT with the sustained
workload comes from the sign-off power run and is to be filled from the
first routed run.

============
3  Clock
============

``clk`` is the only clock. It runs at 889 ps (1.125 GHz) in functional
mode and at 10 ns in scan shift. The constraints assume a 50% duty cycle,
and the block's clock gates are ``ICGx1`` cells, which need a clean low
phase. The clock tree inside the block keeps skew at 80 ps or less. Its
insertion delay is given in the Liberty views. The chip must balance
``clk`` at the block pin so that the port budgets of section 6, which
count from the mean clock arrival at the block's registers, hold.

=========
4  Reset
=========

``rst_n`` is active low and synchronous to ``clk``. It is registered once
inside the block and has no synchronizer, so the chip must drive it from
logic clocked by ``clk`` and time it like a data input (section 6). It
must be low for at least 4 cycles. After it is released, the block clears
its history memory for 256 cycles or more, and ``s_axis_tready`` and
``m_axis_tvalid`` stay low until that ends. The interface document gives
the full reset behaviour.

========
5  Scan
========

The scan ports are listed in the following table. All of them are timed
with the budgets of section 6.

==================  ====  =====  ====================================================
Port                Dir   Width  Use
==================  ====  =====  ====================================================
``scan_en``         in    1      1 in shift, 0 in functional operation and capture.
                                 Also the SE pin of every clock gate
``scan_in``         in    8      Chain inputs
``scan_out``        out   8      Chain outputs
==================  ====  =====  ====================================================

There are 8 chains of about 1,300 flops each, stitched by location after
placement. Every scan flop is an ASAP7 ``SDFH`` cell with only an
inverting output, so each chain inverts once per flop. The chain lengths,
their order and their inversion parity come from the stitched netlist and
are to be filled from the first routed run. The SRAM macros are not on the
chains. Shift runs at 10 ns. Capture uses the functional clock with
``scan_en`` at 0 and is covered by the ``func`` timing.

=================
6  Port timing
=================

The port budgets are listed in the following table. Delays count from the
mean clock arrival at the block's registers, and every port is driven by
a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

=========================  ============  ==========  ===========
Ports                      Mode          Max         Min
=========================  ============  ==========  ===========
All inputs                 ``func``      356 ps      0 ps
All outputs                ``func``      400 ps      0 ps
All inputs and outputs     ``shift``     3 ns        0 ps
=========================  ============  ==========  ===========

With 27 ps of setup uncertainty, an input path has 889 - 356 - 27 =
506 ps inside the block and an output path 889 - 400 - 27 = 462 ps. The
chip side of every functional port must fit in the other 356 ps or
400 ps. The minimum of 0 ps means that the block meets hold by itself
when an input changes right at the clock edge.

=====================
7  Pins and routing
=====================

The 236 stream pins lie on the south edge on M5 at a pitch of 0.816 um
(17 tracks), in the order of the interface document's port table and LSB
first. The 19 pins of clock, reset and scan lie on the west edge on M4,
below y = 40 um, at a pitch of 1.728 um. Signals inside the block route on
M1 to M7, and M8 and M9 carry the power grid. The block leaves no routing
resource for chip signals over it.
