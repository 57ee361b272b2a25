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
sign-off timing. Release 1.0 is the delivered release, and it is not
signed off: run release-1.0, one clean ``make signoff`` of commit
d8182f8, passed ``signoff run --release`` (SIGNOFF PASS), but its RTL
misses the factor latency target. Its known limits are listed in
section 10, among them that miss and two faults of its RTL that the
current RTL mends. The current RTL's layout, run signoff-15, is not
signed off either and is described in section 10; no view of it is
delivered yet.

Every figure in this document comes from run release-1.0 and from the
views and reports that were made from its final database, except where
a section names another run.
Sections 7.1 and 7.2 give the grid and pad plan of the current commit,
from its ``pdn`` stage and ``signoff/rlm_sinr.bumps.toml``, on which
signoff-7 to release-1.0 were built.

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
25 C) and FF (0.77 V, 0 C). An output pin of a view carries the
capacitance of the block's own wire to the pin, and its delay tables are
indexed by the whole load on the net. STA adds that capacitance to the
external load, so the tables must not be read at the external load
alone. ``m_axis_tdata[31]`` has the longest such wire (2.88 fF).

1.2  View checks
----------------

``make handoff-checks`` compares each view with the database it was
written from, using ``scripts/check_handoff.tcl``. The items and their
results on the views of signoff-13 and of release-1.0 are given in the
following table. Both sets were built with ``make handoff`` from the
run's final database.

=========  ====================================================  ============================  ============================
View       Compared with the database                            signoff-13                    release-1.0
=========  ====================================================  ============================  ============================
LEF        Parses, size equals the die                           254.070 x 160.380 um          254.070 x 160.380 um
LEF        Pin order, south edge west to east, then west edge    255 pins in order             255 pins in order
           north to south
LEF        Layer and rectangle of every signal pin               met                           met
LEF        Supply pins on M8 and M9, obstructions on M1 to M7    met                           met
           only
Netlist    Instance count, and count by cell type                109,158 instances, 142 cell   109,625 instances, 141 cell
                                                                 types                         types
Liberty    Nominal voltage of the corner                         0.63, 0.70, 0.77 V            0.63, 0.70, 0.77 V
Liberty    Setup and hold of every functional input bit (203),   880 of 880 items within 3 ps  880 of 880 items within 3 ps
           rise and fall, and clock to output of every output    at SS, TT and FF              at SS, TT and FF
           bit (34) against the block's own timing
=========  ====================================================  ============================  ============================

The block's own timing is read from the routed database with its SPEF
at one corner and the ``func`` SDC without port drivers, derates and
clock uncertainty, with ports timed against an ideal edge at ``clk``.
Setup and hold agree within 0.1 ps. Clock to output is compared at
1.44 fF of external load plus the pin's capacitance in the view, and
agrees within 0.4 ps on release-1.0's views (0.4 ps on signoff-13's). The 12 input bits that the block never reads
(``s_axis_tdata[15:6]``, ``s_axis_tuser[7:6]``) have neither a path in
the block nor an arc in the view, and pass as such. The scan ports are
held or cut by the ``func`` SDC and are not compared.

====================
2  Outline and pins
====================

The outline is frozen at a core of 249.75 x 156.06 um. The die adds a
margin of 2.16 um on each side, so it is 254.07 x 160.38 um (40,748 um2).
Signals route on M1 to M7, and M8 and M9 carry the grid.

The pins on each edge are listed in the following table, in order.
Positions are pin centres from the block's lower-left corner.

====  =====  ====================================================  ========================================
Edge  Layer  Pins in order                                         Placement
====  =====  ====================================================  ========================================
S     M5     ``s_axis_tvalid``, ``s_axis_tready``,                 236 pins, west to east, from
             ``s_axis_tuser[0]`` to ``[7]``, ``s_axis_tdata[0]``   x = 1.980 to 252.060 um, at a pitch of
             to ``[191]``, ``m_axis_tvalid``, ``m_axis_tready``,   1.056 um (1.104 um at 40 steps) on the
             ``m_axis_tdata[0]`` to ``[31]``                       48 nm grid
W     M4     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to    19 pins, north to south, from
             ``[7]``, ``scan_out[0]`` to ``[7]``                   y = 39.996 to 8.892 um, at a pitch of
                                                                   1.728 um
====  =====  ====================================================  ========================================

The ``s_axis_tdata`` bits follow the field order of the interface
document (RB index, then antennas 0 to 3 with estimate I and Q and
residual I and Q, LSB first). South pins are 0.024 x 0.192 um and west
pins 0.192 x 0.024 um. The LEF gives every position exactly.

=================
3  Clock
=================

``clk`` is the only clock. It runs at 889 ps (1.125 GHz) in ``func``
and at 10 ns (100 MHz) in ``shift``, with a 50% duty cycle. All
registers use the rising edge. The clock gates are ``ICGx1`` cells,
which need a clean low phase.

3.1  Insertion delay
--------------------

The insertion delay from the ``clk`` pin to the block's registers is
given in the following table. The mean is taken by the sign-off run
midway between early and late arrival, over every register, and is the
reference of the port budgets in section 5. The range is the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty
views.

======  ===================  =====================  ========================
Corner  Mean arrival (ps)    Range in Liberty (ps)  Port register skew (ps)
======  ===================  =====================  ========================
SS      405.7                352.4 to 428.2         30.9
TT      311.1                275.4 to 324.5         20.9
FF      258.8                231.3 to 272.4         15.5
======  ===================  =====================  ========================

The port register skew is the largest distance of a register behind a
port from the mean, against a limit of 44.45 ps. Over all registers and
SRAM clock pins the late arrivals at SS with the 5% derate spread over
72.1 ps (397.5 to 469.6 ps), inside the 80 ps limit.

3.2  Latency at the top
-----------------------

The Liberty arcs include the block's clock tree. The top must handle
them as follows:

* Before the top's tree is built, with an ideal clock, no latency is
  set on the block's ``clk`` pin or on the top's registers. STA takes
  the clock tree paths of the view off each arc, so the block is timed
  as if its registers were on the ideal clock. On signoff-5's views,
  ``m_axis_tdata[31]`` at SS with 1.44 fF gave 43.9 ps with an ideal
  clock, which is its arc of 593.2 ps less the 549.3 ps of
  ``max_clock_tree_path``. This was not measured again on release-1.0's
  views.
* For the top's clock tree, the block's ``clk`` pin is a sink with an
  insertion delay of 405.7 ps at SS (311.1 ps TT, 258.8 ps FF), so that
  the pin is reached that much earlier than the top's own registers.
* With a propagated clock the arcs apply as they stand.

The Liberty views hold the block's arcs without derates and clock
uncertainty, which the top applies once to the whole path.

=========
4  Reset
=========

``rst_n`` is active low and synchronous to ``clk``. It is registered once
inside the block and has no synchronizer, so the chip must drive it from
logic clocked by ``clk`` and time it like a data input (section 5). It
must be low at 4 or more consecutive rising edges. After it is released,
the block clears its history memory in 256 advancing cycles, and
``s_axis_tready`` and ``m_axis_tvalid`` stay low until that ends. Section
9 of the interface document gives the edge at which ``s_axis_tready`` is
high again and the full reset behaviour.

=================
5  Port timing
=================

5.1  Budgets
------------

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

5.2  Timing at the clock pin
----------------------------

The port timing against a rising edge at the ``clk`` pin is given in
the following table for the worst bit of each port, as
``make port-report`` reads it from the routed block (no derates or
uncertainty, 1.44 fF on outputs). For inputs the figures are setup and
hold, and for outputs the latest and earliest clock to output. Setup
and hold include the insertion delay, so setup is small or negative and
hold is large. The ``func`` figures equal those of the Liberty views.

===================  ==================  ==================  ==================
Port                 SS (ps)             TT (ps)             FF (ps)
===================  ==================  ==================  ==================
``s_axis_tvalid``    13.1 / 226.5        -4.7 / 183.8        -17.2 / 164.6
``s_axis_tuser``     -9.0 / 327.3        -32.1 / 250.0       -44.1 / 213.0
``s_axis_tdata``     -123.8 / 286.7      -124.2 / 232.2      -122.2 / 203.6
``m_axis_tready``    49.4 / 277.1        10.3 / 222.9        -7.7 / 196.8
``rst_n``            -206.3 / 268.3      -178.0 / 218.9      -160.4 / 191.2
``scan_in``          -147.1 / 324.7      -137.5 / 246.1      -132.0 / 201.5
``s_axis_tready``    696.7 / 559.4       515.2 / 426.6       413.5 / 351.1
``m_axis_tvalid``    671.4 / 497.7       505.9 / 380.2       411.9 / 314.9
``m_axis_tdata``     509.3 / 455.0       382.7 / 345.8       311.9 / 284.5
``scan_out``         620.9 / 486.1       469.5 / 368.9       383.1 / 303.0
===================  ==================  ==================  ==================

The ``shift`` mode gives the same figures at every port in the table.
``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``, so neither mode times it, and it has no arc in the
views. It must be settled before the first shift edge and before the
capture edge. With the gates' test inputs left free, as
``scripts/report_ports.tcl`` times ``shift``, ``scan_en`` needs
2,973.3 ps of setup and -383.7 ps of hold at SS (2,198.1 / -287.0 ps at
TT, 1,854.3 / -238.7 ps at FF).

When the top's registers are clocked at the mean arrival, an input
changes no earlier than 405.7 ps after the edge at the pin at SS
(258.8 ps at FF), which is above the largest hold figure of its corner
(327.3 ps and 213.0 ps).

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

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the flops are
stitched by location after placement. Every scan flop is an ``SDFH``
cell whose ``QN`` feeds the next ``SI``, so the data is inverted once
per flop. The SRAMs are not on the chains. The chains of release-1.0's
netlist, as the scan shift simulation traced them, are given in the
following table. The simulation passed through all 8 chains at 10 ns.

================  ==============  ==========================
Chains            Flops each      Data at ``scan_out``
================  ==============  ==========================
0, 2, 4, 6        2,150           not inverted
1, 3, 5, 7        2,149           inverted
================  ==============  ==========================

The chains hold 17,196 flops in all. They shift at 100 MHz (10 ns).
Capture uses the functional clock with ``scan_en`` at 0 and is covered
by the ``func`` timing.

=========
7  Power
=========

7.1  Supply pins
----------------

The block has two supply nets, ``VDD`` and ``VSS``. Their pins in the
LEF are the block's M8 straps, which run east to west, and M9 straps,
which run north to south, over the whole outline. The straps of the
grid that ``flow/pdn.tcl`` builds at the current commit (read from its
``pdn.odb``) are given in the following table; the positions are strap
centres.

======  ===========  ===========  ================================================
Net     M8 straps    M9 straps    Geometry
======  ===========  ===========  ================================================
VDD     26           41           1.8 um wide, every 6.0 um; M8 from y = 7.16 um,
                                  M9 from x = 8.16 um
VSS     26           42           1.8 um wide, every 6.0 um; M8 from y = 4.16 um,
                                  M9 from x = 5.16 um
======  ===========  ===========  ================================================

The two rails alternate every 3.0 um on both layers. The chip's M8 and
M9 grid over the block must line up with these straps, net for net.

7.2  Feed points
----------------

The static drop is signed off with each rail fed only over the M9 strap
segments that lie wholly under one of its own bump pads. A strap that a
pad covers only in part gives no feed point. The pads are 16 um squares
on a 50 um pitch per rail, and every pad that fits wholly inside the die
(254.07 x 160.38 um) is used. The VSS pads stand 25 um south-west of the
VDD pads, so both rails have a pad column beside the RE buffer SRAMs on
the east edge. The pad centres are given in the following table.

======  ===================================================  ====  ============
Rail    Centres (um)                                         Pads  Feed points
======  ===================================================  ====  ============
VDD     x = 46, 96, 146, 196, 246 and y = 50, 100, 150       15    99
VSS     x = 21, 71, 121, 171, 221 and y = 25, 75, 125        15    108
======  ===================================================  ====  ============

Each feed point is one of three along a strap segment under a pad (33
segments for VDD, 36 for VSS). ``scripts/bump_sources.tcl`` writes them
from the built grid into ``signoff/rlm_sinr.bumps.toml`` and fails if a
pad covers no M9 strap of its own rail. The chip's bump map must give
each rail pads at these places, or denser.

7.3  Static drop
----------------

The 3% limit of the specification applies to the whole supply path, and
the drops of the block, the chip grid, the bumps and the package add.
The block's own drop from the feed points above, at 0.70 V, as the
``ir`` check of run release-1.0 read it on the grid and pad plan of
sections 7.1 and 7.2, is given in the following table with the share of
the limit that it uses.

======  ================  ==============  ==============================================
Rail    Drop              Share of 3%     Worst point
======  ================  ==============  ==============================================
VDD     1.14% (8.0 mV)    38%             north edge at (33.4, 158.0) um, the SRAM clock
                                          buffer of ``u_pair0_low``
VSS     1.58% (11.1 mV)   53%             ``u_buffer.u_macro_high``
======  ================  ==============  ==============================================

The chip can take at most 1.42% (9.9 mV) of the limit on VSS and 1.86%
(13.0 mV) on VDD. Signoff-7 read 1.58% on VSS and 1.37% on VDD on the
same grid. Signoff-5's block, on its own grid and 12 VSS pads,
read 3.18% on VSS and 1.87% on VDD. The SRAMs' power in the check is
the specification's figure and is an estimate.

7.4  Power
----------

``make power-report`` gives the power of the final netlist with its
parasitics on the activity of the sustained-workload run at 889 ps, by
group and corner. The activity was set on 99.0% of the pins. The
figures of release-1.0 are given in the following table, in mW.

======================  ========  ========  ========
Group                   SS        TT        FF
======================  ========  ========  ========
Clock tree              10.21     10.68     14.82
Registers               7.65      8.90      11.49
Logic                   15.57     16.77     22.40
SRAMs (estimate)        25.01     25.01     25.01
Total                   58.44     61.36     73.72
Leakage in the total    4.01      1.22      1.04
======================  ========  ========  ========

The sign-off power run adds the specification's SRAM figures (2 mW per
128x64 macro and 3.5 mW per 256x128 macro, 18 mW in all) and reports
79.4 mW. The SRAM figures come from the typical-only models at every
corner and are estimates.

==============
8  Free layers
==============

The block obstructs M1 to M7 over its whole outline, and its signal
routing stays on M2 to M7 (no net above M7). M8 and M9 carry the
block's grid over the whole outline, which the chip continues
(section 7.1). No layer above the block is left free for chip signals.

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

Release 1.0 misses the factor latency target: the inverse factor of
an RB reaches the broadcast register up to 516 advancing cycles after
the port transfer of the RB's closing RE, over the 12 bench runs of its
commit, and up to 443 for RBs of 12 REs or more (``overlong`` then
``overlong_gap``; 377 in ``falling`` then ``mixed``), against 57. Only
in the workload runs, with RBs of equal length, is it met, at 41 cycles
(run record runs/release-1.0-latency.rst). RBs are dispatched in order
and there is one broadcast register, so an RB that closes while a longer
RB before it is still dispatched waits for it (specification, section
4.1). The current RTL misses the target in the same way.

Release 1.0 also has two faults of function, both in the flow control of
the input stream (interface, section 7). A full RE buffer accepts one
more RE, which overwrites the oldest waiting RE and changes the result
of its occasion, for example with RBs of 5, 8, 51 and 56 REs at the full
rate. RBs of 97 to 107 REs are taken at about 4,110 cycles per 1,000
REs instead of 4,000. The current RTL mends both. Its layout, run
signoff-15 (signoff-14's routed block after two ECO rounds, in a copy of
signoff-14's build folder), passes ``signoff run`` (SIGNOFF PASS, with
setup +1.4 ps at SS, hold +4.0 ps at FF and port skew 24.6 ps) and every
own check but the factor latency target (runs/signoff-15.rst); it is not
a clean ``make signoff``. Its hand-off views have not been built or
checked, and no release run has been made of it, so no view of it is
delivered and the figures of this document stay release-1.0's.

Release 1.0 passes every check of ``signoff run --release``, and every
project check of its commit, whose latency check measured the factor's
write into the bank rather than its load into the broadcast register.
Its margins are thin, as the following table gives.

===========================  ====================================  ===========================================
Item                         release-1.0                           Limit
===========================  ====================================  ===========================================
Setup at SS, ``func``        +0.3 ps                               0 ps
Hold at SS and FF            +6.6 ps at SS, +0.16 ps at FF         0 ps
Slew, any corner             299.9 ps at SS                        320 ps
Register clock spread        72.1 ps at SS                         80 ps
Port register skew           30.9 ps at SS                         44.45 ps
===========================  ====================================  ===========================================

Setup and hold rest on the typical-only SRAM models on the paths that
touch the SRAMs (section 9). Hold inside a block can read a few
picoseconds worse in a flat chip-level run than alone, and the block
keeps only 0.16 ps at FF, so a chip-level run should check the block's
hold paths again with its own margin.

The ``shift`` SDC holds ``scan_en`` at 1 on the port. That constant
also reaches the test input of every clock gate, and OpenSTA then
passes no rising edge through the gate, so an OpenSTA run of the chip
with that SDC leaves the registers behind the clock gates untimed in
``shift``. The sign-off tool times them itself. The project's broadcast
and port reports put the constant on the scan flops' SE pins alone
(``scripts/shift_case.tcl``), and a chip-level OpenSTA run of ``shift``
should do the same.

=================
11  Fault cases
=================

``make test-handoff-checks`` plants the faults in the following table
and requires each view check, and the power report, to fail on its own
item. The results are those on release-1.0's views.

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
``liberty_pin_load``   Pin capacitance of ``m_axis_tdata[31]`` set to 0    fails, timing
``liberty_corner``     SS view checked as the FF view                      fails, corner
=====================  ==================================================  ================

The power cases (``power_activity_missing`` and ``power_activity_empty``,
an activity file missing or one that sets no pin) fail the power report
as well. All 24 cases of ``make test-handoff-checks``, the broadcast
report cases among them, passed on release-1.0's views.
