.. ------------------------------------------------------------------
.. clock-spread.rst  Register clock spread traced to the SRAMs
.. ------------------------------------------------------------------

########################################################
Runs cts-s0 to cts-s2: register clock spread at the tree
########################################################

Signoff-9's routed block reads 132.6 ps in ``scripts/check_skew.tcl``
against the 80 ps limit. The runs below rebuild its clock tree from the
same placed and scan-stitched database (``stitch.odb`` of signoff-9, as
in cts-t1) with ``flow/cts.tcl`` at 4 threads. The spread is taken as
``check_skew.tcl`` takes it (every flop and SRAM clock pin, late
arrival at SS, flow SDC), on the placement estimate. From commit
fac6bbd the tree stage prints it as its last line. Run cts-s0 is that
commit, with the tree of 97d6048, and it repeated cts-t1 line for line
(balance rounds, timing reports, 52.8 ps from a separate SS-only
session on the database of cts-t1). The probes gr-p0 and gr-p2 route
the tree databases of cts-s0 and cts-s2 globally with the layers and
adjustments of ``flow/groute_layers.tcl`` and measure the spread on
global-route parasitics before any balance. The latest group mean of
gr-p0, 532.0 ps, is that of the first balance round of gr-t1.

1  Cause
========

At the tree stage the spread of cts-s0 is 52.8 ps, and the routed ends
of signoff-9 are not there yet. Pair 0's result group arrives at 442.5
to 452.3 ps, inside the flops' 431.5 to 468.0 ps. Its routed path in
signoff-9 has 15 buffers, the median of the tree, so its level count
does not set it late. The gate sits at (71.2, 90.2) um, within 2 um of
the centroid of its 122 registers, but that centroid lies between two
clusters on either side of history SRAM ``u_pair1_high`` (x = 74.5 to
91.2 um, y from 74.2 um to the top of the core): 86 ``exact`` registers
to the west and 36 ``rounded`` registers to the east.

The late end forms in routing. The SRAMs block M1 to M4, and of the
clock layers (M4 to M7) only M4 and M6 run east to west, so a clock net
above the leaves can cross a history SRAM on M6 alone. In signoff-9's
final DEF, 29 clock nets above the leaves crossed an SRAM, and 14 of
them ran 1.5 to 3.4 times their bounding box, round the macro's south
end on M4 and M5. Legalization had moved the builder's branch buffers
off the macro to one of its edges (x = 71.3 um for ``u_pair1_high``),
often with their loads across it. The nets on the two late paths are
listed in the following table.

==========================================  ========  ========  ===========================
Net (signoff-9, routed)                     Box (um)  Route     Layers (um)
==========================================  ========  ========  ===========================
``delaynet_40_clk`` (into pair 0's gate)    27.6      94.0      M4 29, M5 64
``clknet_leaf_1_clk`` (above it)            28.4      80.3      M4 22, M5 36, M7 21
pair 0 ``clknet_2_3_0`` (4 loads east)      57.7      138.8     M4 23, M5 82, M6 4, M7 29
``clknet_4_7_0_clk_regs`` (step, pick)      53.9      127.0     M4 49, M5 77
``clknet_4_6_0_clk_regs``                   75.4      162.8     M4 45, M5 115
==========================================  ========  ========  ===========================

The 36 late free registers (``step``, ``pick_*``) lie in pair 1's
channel between ``u_pair1_high`` and ``u_pair1_low``. They take a
synchronous reset and load under ``advance`` in the same process, so
synthesis gives them enable flops on the free tree, and their leaves
hang from ``clkbuf_4_6_0_clk_regs`` and ``clkbuf_4_7_0_clk_regs`` on
the macro's west edge, which also drive leaves to the west. On
global-route parasitics of gr-p2 the net ``clknet_4_7_0_clk_regs``
alone takes 70 ps (385.1 to 455.5 ps).

The early end is the SRAMs. They were hung on the register tree before
the balance, at the mean flop arrival of the unbalanced tree (406.0 ps).
The balance then lifted the flop mean to 453.0 ps, which left the SRAM
clocks 9.8 to 37.8 ps before it (415.2 ps at ``u_pair1_high`` in
cts-s0, 424.8 ps at ``u_buffer.u_macro_high`` in signoff-9).

2  Fix
======

Commit 0cb1795 changes the tree stage in three places:

* The SRAM clock pins are hung on the tree after the balance, at its
  mean flop arrival. An SRAM that the step up the tree leaves more than
  half a buffer early gets delay buffers in front of its own buffer.
* The builder's buffers are legalized before the steps that read their
  positions at the macros.
* A clock buffer above the leaves whose loads all lie across an SRAM is
  moved to their centroid, as leaf buffers already were. This took the
  level-2 buffers of both pairs' result gates and one of the free tree
  across ``u_pair1_high`` and ``u_pair0_low``.

The stage's own lines for cts-s2::

    cts: 3 clock buffers moved to their loads across an SRAM, 26 nets above the leaves still cross one
    cts: flop clock arrival 427.9 to 467.6 ps, mean 452.7 ps
    cts: 0 delay buffers in front of early SRAMs
    cts: u_smooth_inv.u_history.u_pair1_high clocked from clknet_1_0_0_clk_regs, +2.9 ps from the mean flop arrival
    cts: register clock spread 38.2 ps over 17202 clock pins, 429.8 ps at u_ingest.first_index[4]$_DFFE_PP_/CLK to 468.0 ps at u_smooth_inv.factor[150]$_DFF_P_/CLK

Run cts-s1 tried a wider change first: every buffer with loads on both
sides of an SRAM was moved below the macro's south end, and the
legalization before the macro steps was missing, so 13 fewer leaf
buffers were moved to their flops. The placement estimate then saw the
long wires. Group means before the balance reached 603.9 ps, the
balance added 1,640 delay buffers, and the spread was 73.7 ps with
setup at -65.4 ps. It is not kept, and it does not isolate the effect
of the moves to the macro's end.

3  Figures at the tree stage
============================

The figures of the three runs at the end of the tree stage are given
in the following table (SS, placement estimate).

==============================  ==================  ==================  ==================
Figure                          cts-s0 (fac6bbd)    cts-s1 (trial)      cts-s2 (0cb1795)
==============================  ==================  ==================  ==================
Register spread                 52.8 ps             73.7 ps             38.2 ps
Earliest pin, ps                415.2 (SRAM)        568.0 (SRAM)        429.8 (flop)
Latest pin, ps                  468.0               641.7               468.0
SRAMs against the flop mean     -37.8 to -9.8 ps    -35.9 to +13.5 ps   -1.0 to +11.3 ps
Free flops                      431.5 to 457.8 ps   585.5 to 614.6 ps   429.8 to 463.4 ps
Delay buffers of the balance    319                 1,640               319
Setup before repair             -69.6 ps, -13.0 ns  -84.8 ps, -26.4 ns  -75.2 ps, -15.4 ns
Setup after repair              -48.4 ps, -5.87 ns  -65.4 ps, -18.8 ns  -52.0 ps, -7.05 ns
Hold after repair, SS and FF    +18.7, +1.9 ps      +1.4, -15.5 ps      +18.7, +1.9 ps
Hold cells in the database      9,952               not counted         10,084
Design area                     22,575 um2          22,891 um2          22,589 um2
==============================  ==================  ==================  ==================

The spread falls by 14.6 ps, and the SRAMs now sit inside the flops'
range. Setup lost 3.6 ps after repair: the worst path is unchanged
(``pick_x0_partial21`` to pair 0's ``held_sum``), and its launch clock
is 5.6 ps later. Four SRAM taps now hang on ``clknet_1_0_0_clk_regs``,
the free net above the ``pick`` registers, which is the likely cause.
The 132 extra hold cells include 46 in front of SRAM inputs, which now
capture later. The resizer's own line (RSZ-0032) reads 7,005 and 10,084
hold buffers, which does not match the database count of cts-s0.

4  Global-route probes
======================

The probes measure before the balance that ``flow/groute.tcl`` runs on
these parasitics, so their group means still spread by about 100 ps.
Their figures are given in the following table.

==============================  ========================  ========================
Figure (SS, global route)       gr-p0 (cts-s0)            gr-p2 (cts-s2)
==============================  ========================  ========================
Register spread                 116.1 ps                  113.8 ps
Earliest pin                    419.0 ps (SRAM)           432.8 ps (flop)
Latest pin                      535.1 ps, ``g_gate[0]``   546.5 ps, rsqrt blend
SRAMs against the flop mean     -41.9 to +7.4 ps          -7.3 to +33.7 ps
Pair 1 result group             469.8 to 534.8 ps         483.6 to 501.3 ps
Pair 0 result group             487.5 to 510.4 ps         487.2 to 506.0 ps
Free flops                      435.2 to 507.7 ps         432.8 to 496.7 ps
==============================  ========================  ========================

The result groups now hold within 19 ps (pair 1 was 64.9 ps wide), and
the early end moved off the SRAMs. The spread barely changes, because
the straddling nets still detour. The latest group of gr-p2 is reached
over three crossings of ``u_pair1_high``, which take 82 ps
(``delaynet_43_clk``), 50 ps (``delaynet_35_clk``) and 33 ps (the
gate's own level-1 net) from one buffer input to the next. The ``step``
and ``pick`` registers still arrive 44 ps after the free flops' mean.
The pair 1 SRAMs come out 31 to 34 ps late there, which was not
traced.

5  Room on M6 over the SRAMs
============================

The probes below route the tree database of cts-s2 globally as gr-p2
did (``flow/groute_layers.tcl``, 4 threads, no balance) and differ only
in the capacity cut of the upper layers. Run gr-b0 repeats gr-p2 on
commit bd29aa6 and reads the same 113.8 ps. It also counts, for each
SRAM, the nets with an M6 guide over it in each 5.4 um row, and the
clock nets whose pins lie on both sides of an SRAM.

The cause is the capacity of M6 over the SRAMs. The macros block M1 to
M4, and the macro grid puts a VDD and VSS pair of 0.288 um M6 straps
every 2.16 um over them, so M6, the only east-west layer left there,
has few tracks a global-route cell, and the 15% cut that
``set_global_routing_layer_adjustment`` takes from M5 to M7 rounds
down on each cell. In gr-b0 up to 82 nets cross ``u_pair1_high`` on M6
in one 5.4 um row, and the clock nets that could not get in went round
the macro's south end on M4 and M5. ``delaynet_40_clk``, for example,
joins (71.8, 89.8) um to (95.7, 87.3) um, 26.3 um of box, with 132.8 um
of guides down to y = 69 um and back. Signal nets do the same: in
signoff-9's routed DEF the net ``u_smooth_inv.n4771`` (an AO21x1 with
loads on both sides of the same SRAM, 40.1 um of box) runs down to
y = 55.8 um on M2 to M6, and its slew of 360.3 ps at SS, the worst
pin of signoff-9, is 125.4 ps on the placement estimate.

==============================  ==============  ==============  ==============
Figure (SS, global route)       gr-b0           gr-m6           gr-m567
==============================  ==============  ==============  ==============
Cut on M6                       15%             none            none
Cut on M5 and M7                15%             15%             none
Extra iterations for overflow   11              4               4
Wire length                     850,580 um      804,148 um      803,741 um
M7 demand                       29,236          9,500           7,834
M6 nets a row, u_pair1_high     16 to 82        13 to 56        16 to 59
Crossing clock nets, 2x box     16 of 35        10 of 35        9 of 35
Group means                     438.6 to 544.7  438.6 to 498.9  438.5 to 474.5
Register spread                 113.8 ps        70.0 ps         47.1 ps
==============================  ==============  ==============  ==============

Commit 408c63d takes the cut off M6 alone, which was the change
measured when the full pass signoff-12 was started from the tree of
cts-s2. Run gr-m567, which also takes it off M5 and M7, finished after
that pass had started and is not in it. Its tree went on through
``flow/groute.tcl`` and ``flow/grepair.tcl`` (3 threads, trial): group
means 441.8 to 465.7 ps after the balance (443.5 to 474.7 ps in
signoff-12), but setup -1.7 ps at the end of global route and -21.3 ps
(TNS -0.13 ns) after the second repair round, against -7.9 and -5.7 ps
(TNS -0.03 ns) in signoff-12. The trial ran at 3 threads where
signoff-12 ran at 6, so part of the difference may come from the thread
count; the cut stays on M5 and M7 until a pass at the flow's own count
shows a gain. Every probe still has 9 to 16 clock nets over
twice their box: ``delaynet_40_clk`` keeps its detour in all three. The
remedy left is a sparser M6 macro grid over the history SRAMs. That
grid was made dense for the IR drop of the RE buffer SRAMs
(runs/grid-ir.rst), and each history SRAM draws 6.6 mW, so a sparser
one needs its own IR run, and then a pass from the power grid on.

6  Not checked
==============

The probes of sections 4 and 5 stop before the balance of
``flow/groute.tcl``. The tree of cts-s2 went through it, detailed route
and sign-off in run signoff-12 (runs/signoff-12.rst), where the routed
register spread is 72.7 ps. The 26 nets that
still cross an SRAM with loads on both sides could also take a branch
for each side fed from below the macro's end, which was not tried. The balance
in ``flow/groute.tcl`` levels flop groups only and leaves the SRAMs
where the tree stage put them. Hold at SS and FF was read from the
stage's own report only.
