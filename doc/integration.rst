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
sign-off timing. The block is not yet signed off. The open items are
listed in section 10.

Figures in this document name the run that measured them. Run signoff-2
(commit 72bb9d3) is the last routed database. It was built from the RTL
before the factor bank and the per-unit advance copies, and before the
present power grid, on a core derived from the netlist. Its ports and pin
scheme are those of the delivered block. A figure that depends on the
next full run is marked "to be measured on the release run".

1.1  Views
----------

``make handoff`` builds the views in the following table into
``build/handoff/`` from the final database. ``HANDOFF_DB`` selects the
database (default ``build/flow/final.odb``), and the netlist, GDS and
parasitics are taken from the same folder. None of the views is kept in
the repository.

===================================  ============================================================
File                                 Content
===================================  ============================================================
``rlm_sinr.gds``                     Full layout. The SRAMs are references by cell name
                                     (``fakeregfile_128x64``, ``fakeram_256x128``), because the
                                     kit has only abstract views of them
``rlm_sinr.lef``                     Outline, signal pins in the order of section 2, ``VDD`` and
                                     ``VSS`` on the M8 and M9 straps, obstructions on M1 to M7
``rlm_sinr_ss.lib`` and TT, FF       Timing model of the ``func`` mode at one corner, written in
                                     an OpenROAD session with that corner alone
``rlm_sinr.v``                       Final netlist with scan chains and clock gates, without
                                     taps and fillers
``rlm_sinr_ss.spef`` and TT, FF      Parasitics of the routed block. The kit has one set of
                                     extraction rules, so the three files are equal
``rlm_sinr_func.sdc``                Constraints of each mode. Both source
``rlm_sinr_shift.sdc``               ``rlm_sinr_common.sdc``, which is delivered with them
===================================  ============================================================

The corners of the Liberty views are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

1.2  View checks
----------------

``make handoff-checks`` compares each view with the database it was
written from, using ``scripts/check_handoff.tcl``. The items and their
result on signoff-2 are given in the following table.

=========  ==========================================================  ======================================
View       Compared with the database                                  signoff-2
=========  ==========================================================  ======================================
LEF        Parses, size equals the die                                 253.206 x 159.840 um
LEF        Pin order, south edge west to east, then west edge          255 pins in order
           north to south
LEF        Layer and rectangle of every signal pin                     255 of 255 equal
LEF        Supply pins on M8 and M9, obstructions on M1 to M7 only     met
Netlist    Instance count, and count by cell type                      108,851 instances, 136 cell types
Liberty    Nominal voltage of the corner                               0.63, 0.70, 0.77 V
Liberty    Setup and hold of 6 inputs, rise and fall, and clock to     all within 3 ps at SS, TT and FF
           output of 4 outputs against the block's own timing
=========  ==========================================================  ======================================

The block's own timing is read from the routed database with its SPEF
at one corner and the ``func`` SDC without port drivers, derates and
clock uncertainty, with ports timed against an ideal edge at ``clk``.
Setup and hold agree exactly, and clock to output agrees within 2.2 ps
(the model's load index is 1.44 fF). ``scripts/test_handoff_checks.sh``
plants a fault in each view and requires the check to fail on it
(section 11).

====================
2  Outline and pins
====================

The outline is frozen at a core of 249.75 x 156.06 um. The die adds a
margin of 2.16 um on each side, so it is 254.07 x 160.38 um (40,748 um2).
The die of signoff-2 was derived from its netlist and is 253.206 x
159.84 um. Signals route on M1 to M7, and M8 and M9 carry the grid.

The pins on each edge are listed in the following table, in order.

====  =====  ====================================================  ========================================
Edge  Layer  Pins in order                                         Placement
====  =====  ====================================================  ========================================
S     M5     ``s_axis_tvalid``, ``s_axis_tready``,                 236 pins, west to east, from x = 2.0 um
             ``s_axis_tuser[0]`` to ``[7]``, ``s_axis_tdata[0]``   to 2.0 um from the east corner, evenly
             to ``[191]``, ``m_axis_tvalid``, ``m_axis_tready``,   spread (about 1.06 um) and snapped to
             ``m_axis_tdata[0]`` to ``[31]``                       the 48 nm grid
W     M4     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to    19 pins, north to south, from
             ``[7]``, ``scan_out[0]`` to ``[7]``                   y = 40.0 um at a pitch of 1.728 um
====  =====  ====================================================  ========================================

The ``s_axis_tdata`` bits follow the field order of the interface
document (RB index, then antennas 0 to 3 with estimate I and Q and
residual I and Q, LSB first). South pins are 0.024 x 0.192 um and west
pins 0.192 x 0.024 um. The LEF gives every position exactly.

=================
3  Clock
=================

``clk`` is the only clock. It runs at 889 ps (1.125 GHz) in ``func``
and at 10 ns (100 MHz) in ``shift``, with a 50% duty cycle. The clock
gates are ``ICGx1`` cells, which need a clean low phase.

The insertion delay from the ``clk`` pin to the block's registers is
given in the following table. The mean is taken midway between early and
late arrival, over every register, and is the reference of the port
budgets in section 5. The range is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the Liberty views.

======  ===================  =====================  =========
Corner  Mean arrival (ps)    Range in Liberty (ps)  Run
======  ===================  =====================  =========
SS      477.6                405.5 to 619.3         signoff-2
TT      357.6                311.7 to 470.2         signoff-2
FF      289.2                259.2 to 388.4         signoff-2
======  ===================  =====================  =========

The register clock spread inside the block was 162.2 ps at SS on
signoff-2, against the 80 ps limit, so these figures will change. They
are to be measured on the release run.

The top must treat the block's ``clk`` pin as a sink with the mean
arrival as its insertion delay, so that its own registers that talk to
the block are clocked that much after the block's pin. Before the top's
tree is built, the same value must be applied as ``set_clock_latency`` to
those registers. The Liberty views hold the block's arcs without derates
and clock uncertainty, which the top applies once to the whole path.

=========
4  Reset
=========

``rst_n`` is active low and synchronous to ``clk``. It is registered once
inside the block and has no synchronizer, so the chip must drive it from
logic clocked by ``clk`` and time it like a data input (section 5). It
must be low at 4 or more consecutive rising edges. After it is released,
the block clears its history memory for 256 cycles or more, and
``s_axis_tready`` stays low until that ends. The interface document gives
the full reset behaviour.

=================
5  Port timing
=================

The budgets of each mode are given in the following table. They count
from the mean clock arrival at the block's registers (section 3), with a
``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output.

=========================  =========  ========  ========  ===========
Ports                      Mode       Max       Min       Period
=========================  =========  ========  ========  ===========
All inputs                 ``func``   356 ps    0 ps      889 ps
All outputs                ``func``   400 ps    0 ps      889 ps
All inputs and outputs     ``shift``  3 ns      0 ps      10 ns
=========================  =========  ========  ========  ===========

With 27 ps of setup uncertainty, an input path has 889 - 356 - 27 =
506 ps inside the block and an output path 889 - 400 - 27 = 462 ps. The
chip side of every functional port must fit in the other 356 ps or
400 ps. A minimum of 0 ps means that the block meets hold by itself when
an input changes right at the mean arrival.

The port timing of the ``func`` views, taken against an edge at the
``clk`` pin, is listed in the following table for the worst bit of each
port. Setup and hold include the insertion delay, so setup is negative
and hold is large. Clock to output is read at 11.52 fF.

===================  ===============  ===============  ===============  =========
Port                 Figure           SS (ps)          FF (ps)          Run
===================  ===============  ===============  ===============  =========
``s_axis_tvalid``    setup / hold     -60 / 290        -45 / 178        signoff-2
``s_axis_tuser``     setup / hold     -157 / 343       -100 / 223       signoff-2
``s_axis_tdata``     setup / hold     -196 / 339       -149 / 224       signoff-2
``m_axis_tready``    setup / hold     -32 / 313        -31 / 208        signoff-2
``rst_n``            setup / hold     -237 / 326       -165 / 200       signoff-2
``scan_in``          setup / hold     -176 / 377       -143 / 242       signoff-2
``s_axis_tready``    clock to output  833              501              signoff-2
``m_axis_tvalid``    clock to output  757              437              signoff-2
``m_axis_tdata``     clock to output  592              347              signoff-2
``scan_out``         clock to output  737              442              signoff-2
===================  ===============  ===============  ===============  =========

``scan_en`` has no arc in the ``func`` views, because it is held at 0 there. In
``shift`` the block is timed only by its own SDC, whose 3 ns budgets
leave several nanoseconds on every port. Hold at FF missed by 4.0 ps on
two scan inputs in both modes on signoff-2.

========
6  Scan
========

The scan ports are listed in the following table. All of them are timed
with the budgets of section 5.

==================  ====  =====  ====================================================
Port                Dir   Width  Use
==================  ====  =====  ====================================================
``scan_en``         in    1      1 in shift, 0 in functional operation and capture.
                                 Also the SE pin of every clock gate
``scan_in``         in    8      Chain inputs
``scan_out``        out   8      Chain outputs
==================  ====  =====  ====================================================

The chains are given in the following table. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and the flops are stitched by
location after placement. Every scan flop is an ``SDFH`` cell whose
``QN`` feeds the next ``SI``, so the data is inverted once per flop. The
SRAMs are not on the chains.

=======================  ============================  =====================================
Figure                   signoff-2                     Release run
=======================  ============================  =====================================
Chains                   8                             8
Flops                    14,751                        to be measured on the release run
Length                   1,844 (chains 0 to 6), 1,843  to be measured on the release run
Shift clock              10 ns (100 MHz)               10 ns (100 MHz)
=======================  ============================  =====================================

Capture uses the functional clock with ``scan_en`` at 0 and is covered
by the ``func`` timing. A shift simulation through every chain has not
yet run on a routed netlist.

=========
7  Power
=========

7.1  Supply pins
----------------

The block has two supply nets, ``VDD`` and ``VSS``. Their pins in the
LEF are the block's M8 straps, which run east to west, and M9 straps,
which run north to south. The grids of the two runs are given in the
following table.

==============  =============================  ===================================
Grid            signoff-2                      Release run
==============  =============================  ===================================
M8 and M9       1.6 um straps, each rail       1.8 um straps, each rail every
straps          every 21.6 um                  6.0 um, so the two rails alternate
                                               every 3.0 um
Over the SRAMs  core straps only               dense M5 to M7 straps on each SRAM
==============  =============================  ===================================

The chip's M8 and M9 grid over the block must line up with these straps,
net for net.

7.2  Feed points
----------------

The static drop is signed off with each rail fed only over the M9 straps
that lie with their whole width under its own bump pads. The pads are
16 um squares on a 50 um pitch per rail, and every pad that fits wholly
inside the die is used. Their centres on the frozen outline are given in
the following table, measured from the block's lower-left corner.

======  ======================================================  ====
Rail    Centres (um)                                            Pads
======  ======================================================  ====
VDD     x = 46, 96, 146, 196, 246 and y = 50, 100, 150          15
VSS     x = 21, 71, 121, 171, 221 and y = 25, 75, 125           15
======  ======================================================  ====

Runs up to signoff-5 used VDD pads from (25, 25) and VSS pads from
(50, 50), which gave VSS only 12 pads. ``scripts/bump_sources.tcl``
writes the feed points from the built grid and fails if a pad holds no
whole M9 strap of its own rail. The chip's bump map must give each rail
pads at these places, or denser.

7.3  Static drop
----------------

The 3% limit of the specification covers the block's own drop from the
feed points above. The drop of the package, the bumps and the chip grid
adds to it, and the chip must budget it outside the block. The measured
drop is given in the following table.

======  ===================  ====================  =====================================
Rail    signoff-2 drop       Share of the 3%       Release run
======  ===================  ====================  =====================================
VDD     6.50%                217%                  to be measured on the release run
VSS     4.55%                152%                  to be measured on the release run
======  ===================  ====================  =====================================

The worst point on signoff-2 was the east RE buffer SRAM
(``u_buffer.u_macro_high``), which one M5 strap fed. After the SRAM
straps were added, signoff-5 measured 1.87% on VDD and 3.18% on VSS at
the same SRAM, because the last VSS pad column stood 48 um west of it.
With the present pads and M8/M9 straps the drop is estimated at 1.09% on
VDD and 1.59% on VSS on signoff-5's routed block and power (run grid-j).
These figures are estimates, not measurements.

7.4  Power
----------

``make power-report`` gives the power of the final netlist with its
parasitics on the activity of the sustained-workload run (test case
``workload``, 2,304 REs in 9,212 cycles) at 889 ps, by group and corner.
The activity is that of the final netlist's simulation in the sign-off
power run. The figures of signoff-2 are given in the following table,
in mW.

======================  ========  ========  ========
Group                   SS        TT        FF
======================  ========  ========  ========
Clock tree              7.60      9.23      12.60
Registers               7.52      8.83      11.40
Logic                   16.16     17.44     23.39
SRAMs (estimate)        25.01     25.01     25.01
Total                   56.29     60.50     72.40
Leakage in the total    3.03      1.08      0.96
======================  ========  ========  ========

The activity was set on 98.8% of the pins. At TT the groups equal those
of the sign-off power run. That run adds the specification's SRAM
figures (2 mW per 128x64 macro and 3.5 mW per 256x128 macro, 18 mW in
all) to the SRAM models' own 25.0 mW, so it reports 43.0 mW for the
SRAMs and 78.5 mW in all. The SRAM figures come from the typical-only
models at every corner and are estimates. The power of the release
run's netlist, with the factor bank, is to be measured on the release
run.

==============
8  Free layers
==============

The block obstructs M1 to M7 over its whole outline, so no chip signal
can route over it. M8 and M9 carry the block's grid, which the chip
continues (section 7.1). No layer above the block is left free for
signals.

====================
9  SRAM estimates
====================

The SRAMs have a typical Liberty view only. Every corner's timing and
power of the SRAM arcs rests on it, with a derate of 10% in place of 5%
at sign-off, and is an estimate. The Liberty views of the block carry
the SRAM arcs without that derate.

=================
10  Known limits
=================

The block is not signed off. The misses of signoff-2 are listed in the
following table. They are open items of the block, and each must be
measured again on the release run.

===========================  ===============================  ===========================================
Item                         signoff-2                        Limit
===========================  ===============================  ===========================================
Setup, ``func`` at SS        -246.0 ps, 921 endpoints         0 ps
Hold at FF, both modes       -4.0 ps on two scan inputs       0 ps
Register clock spread        162.2 ps                         80 ps
Port register skew           58.1 ps                          44.5 ps
Clock pin slew at TT         162 ps                           60 ps
Slew at SS                   432.6 ps on 44 pins              320 ps
Static drop                  6.50% VDD, 4.55% VSS             3%
Advance enable slack at SS   -75.5 ps                         0 ps
===========================  ===============================  ===========================================

The utilization of the frozen core is 55.3% after placement with the
factor bank, against a starting target of 52%. The outline does not
grow.

=================
11  Fault cases
=================

``make test-handoff-checks`` plants the faults in the following table
and requires each view check, and the power report, to fail on its own
item. The results are those on signoff-2's views.

=====================  ==================================================  ================
Case                   Fault                                               Result
=====================  ==================================================  ================
``lef_outline``        LEF width set to 250 um                             fails, outline
``lef_pin_moved``      ``s_axis_tdata[5]`` moved east by 48 nm             fails, pin shapes
``lef_pin_layer``      ``m_axis_tdata[3]`` on M6                           fails, pin shapes
``lef_pin_order``      ``scan_in[1]`` and ``scan_in[2]`` swapped           fails, pin order
``lef_supply``         ``VDD`` without its M8 straps                       fails, supply
``lef_obstruction``    M9 added to the obstructions                        fails, obstruction
``netlist_instance``   One flop removed from the netlist                   fails, instances
``liberty_setup``      Setup of ``s_axis_tvalid`` moved by 10 ps           fails, timing
``liberty_corner``     SS view checked as the FF view                      fails, corner
``power_activity_*``   Activity file missing, or one that sets no pin      fails, activity
=====================  ==================================================  ================
