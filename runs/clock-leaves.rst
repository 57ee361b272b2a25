.. ------------------------------------------------------------------
.. clock-leaves.rst  Clock arrivals after global route, traced to leaf nets
.. ------------------------------------------------------------------

###############################################
Runs tree-a to tree-c and cts-c: leaf clock nets
###############################################

All runs start from the scan-stitched database of commit 00ff75b (the
netlist before the select registers were kept apart). Each tree run
built the clock tree, hung the SRAMs on it and balanced the groups as
``flow/cts.tcl`` does, without timing repair, at the SS corner alone. A
probe script then measured every register's clock arrival and the wire
delay of every clock net on the placement estimate, routed the block
globally with the settings of ``flow/groute.tcl``, and measured again on
global-route parasitics. The probe and the tree variants were scratch
scripts and are not committed.

1  Cause
========

On global-route parasitics the mean wire delay of the 3,780 clock nets
moved by only 0.4 ps, but a few dozen nets in the smoothing unit grew
by 25 to 42 ps each, and the registers behind them set the spread. Their
global routes run 3 to 4 times the length of their bounding box. One
leaf net (``clknet_leaf_3_clk_regs``, 14 flops from x = 66 to 97 um)
has its flops on both sides of history SRAM ``u_pair1`` west, and its
route runs on M2 and M3 down the macro's side, under its lower edge at
y = 57 um and back up the channel, where the flops are at y = 86 to
96 um.

::

    where: clknet_4_5_0_clk_regs driver 56.2 99.2 sinks x 23.7-56.2 y 91.1-106.8
    [INFO GRT-0237] Net clknet_4_5_0_clk_regs global route wire length: 143.07um
    where: clknet_leaf_41_clk_regs driver 94.0 99.0 sinks x 70.8-95.4 y 94.9-106.0
    [INFO GRT-0237] Net clknet_leaf_41_clk_regs global route wire length: 144.21um

The global router gives the clock layer range (M4 to M7) only to clock
nets that drive no register. Summed over the guides of tree-c, the nets
that drive flops run about 27,000 um on M3 and 21,000 um on M2 against
12,000 on M4, while the other clock nets run 11,000 um on M4 and 9,000
on M5. A leaf net is thus routed as a signal from M2,
and the SRAMs block M1 to M4, so a leaf that straddles a macro goes
round its end. Of 1,319 leaf nets, 38 straddle an SRAM, and they are
exactly the late groups of the probe (the pair result gates, the
capture gate, ``g_gate[1]``, ``g_gate[2]`` and the mean gate).

2  Fix
======

After the SRAMs are hung on the tree, each leaf net with flops on both
sides of a macro gets a second buffer of the same size, fed from the
leaf's input net and placed at the centroid of the far flops, which
move to it. The input net drives no register, so it is routed on the
clock layers over the macro. The tree also moved to SLVT buffers
(BUFx4, BUFx8, BUFx12), which cut the builder's insertion delay by
about 60 ps and with it the OCV on every path. Denser clustering
(tree-b, 20 sinks within 40 um, gates 6 within 50 um) was worse, and
routing the clock nets on M5 to M7 (probe c57) or M6 to M7 (probe c67)
did not reach the leaf nets; c67 did not converge in global route and
was stopped.

3  Figures
==========

The figures of the tree variants are given in the following table,
from the probe at SS with no timing repair.

=========================  ================  ================  ================
Figure                     tree-a (LVT)      tree-b (cluster)  tree-c (SLVT)
=========================  ================  ================  ================
Builder's flop arrivals    401.4 to 510.1    368.3 to 504.6    332.5 to 444.0
Balance delay buffers      824               1,127             783
Registers, placement       530.6 to 594.5    548.7 to 631.7    461.0 to 528.9
Registers, global route    534.3 to 662.0    not routed        465.5 to 580.6
Free flops, global route   563.0 to 631.9    not routed        479.9 to 560.4
Clock nets                 3,780             n/a               2,731
WNS, placement (ps)        -121.1            -123.3            -95.6
=========================  ================  ================  ================

The clock tree stage with the split leaves and SLVT buffers (cts-c,
commit d1813d1) ran on the same database against the committed flow of
00ff75b (cts-0), with 8 and 6 threads. The results are given in the
following table.

=========================  ================  ================
Figure                     cts-0             cts-c
=========================  ================  ================
Leaf nets split            0                 15
Flop arrivals (builder)    401.4 to 510.1    348.6 to 447.8
Group means, balanced      554.0 to 579.2    477.0 to 498.5
Setup WNS / TNS, SS        -71.1 / -19.9 ns  -58.3 / -12.4 ns
Hold WNS, FF               +1.8              -1.0
Hold buffers               5,555             1,421
GR WNS before repair, SS   -198.4            -168.3
GR means, before balance   558.9 to 662.6    480.2 to 549.3
GR WNS after balance, SS   -198.9            -162.3
=========================  ================  ================

The global-route rows of cts-0 come from run gr-0, which went on
through repair (commit 982dafa, hold repair bounded) and ended at
-91.1 ps (TNS -26.3 ns) and -3.4 ps of hold at FF, with 2,016 hold
buffers. Global route of cts-c was stopped after the balance, since the same
flow then ran on the new netlist (signoff-4). Its worst paths still
start at the merged ``step`` registers of the old netlist, with 56 to
95 ps of skew.

4  Not checked
==============

The leaf split was judged on global-route parasitics only. Detailed
route and extraction of these trees were not run.
