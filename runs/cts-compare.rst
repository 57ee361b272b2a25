.. ------------------------------------------------------------------
.. cts-compare.rst  Clock tree of the current script against a redesign
.. ------------------------------------------------------------------

###########################################
Runs cts-a and cts-b: clock tree compared
###########################################

Both runs start from the placed database of commit e3d4ef8 (place-5),
whose RTL and flow inputs equal those of f52f94d, through ``make stitch``
and the clock tree stage with 3 threads. Figures are taken on the CTS
database with placement parasitics and the clock wires at M5, one corner
a session. The register spread counts every flop and SRAM clock pin, as
``scripts/check_skew.tcl`` does. Port skew is the worst port register
against the mean of the flops, taken midway between early and late.

1  Cause
========

The design has 203 ``ICGx1`` gates (12 to 448 registers, 16,141 in all),
1,012 free flops and 8 SRAM clock pins. The tree builder puts the gates
on its macro tree, clustered four at a time within 168 um, and the free
flops on a second tree. Behind each gate the spread is small (1 to
20 ps, gate delay about 22 ps), so the spread lies above the gates. The
builder's latency balance (68 delay buffers) overshoots: a gate of 12
registers came out about 100 ps later than a gate of 404, with 11
buffers above it against 6. Flop arrivals ran from 396 to 513 ps
before the script's own balance. That balance then adds 800 buffers in
front of early groups and lifts the mean insertion at SS to 533 ps,
with 13 to 17 buffers between the clock port and a flop.

Most hold buffers do not come from skew. Of the 10,921 hold buffers of
cts-a, 10,394 drive the SI pin of a scan flop. Every chain hop between
neighbouring flops needs about one delay cell at the hold margin of
10 ps, whatever the tree.

2  Redesign tried
=================

Run cts-b moved each clock gate to the centroid of its registers (19.8 um
on average) and legalized it, clustered register leaves at 16 within
30 um and gates at 4 within 40 um, removed the builder's delay buffers,
balanced the groups by the script's own rounds, and kept a 20 ps setup
margin in hold repair. ``-delay_buffer_derate 0`` did not stop the
builder's delay buffers (still 63), so they were removed by odb. Without
them the gated groups' means spread from 337 to 481 ps, and each balance
round raised the latest group by 7 to 29 ps. The rounds ended at 536 to
562 ps, no lower than cts-a. The SRAMs, set to the mean before the
balance, were then 42 to 62 ps late. The log lines were::

    cts: 63 delay buffers of the tree builder removed
    cts: balance round 0, 204 groups, means 336.8 to 480.5 ps, 203 early, 20.0 ps a buffer
    cts: balance round 5, 204 groups, means 536.3 to 561.8 ps, 110 early, 22.1 ps a buffer
    cts: 1286 delay buffers in front of early groups
    [INFO RSZ-0032] Inserted 9759 hold buffers.

3  Figures
==========

The figures of both runs at the end of the clock tree stage are given in
the following table.

==============================  ===============  ===============
Figure                          cts-a (kept)     cts-b
==============================  ===============  ===============
Register spread SS              71.6 ps          108.7 ps
Register spread TT / FF         53.7 / 43.9 ps   80.8 / 64.8 ps
Flops only, SS                  71.6 ps          64.5 ps
SRAM against flop mean, SS      -40 to -27 ps    +42 to +62 ps
Worst port register, SS         -42.8 ps         -40.9 ps
Worst port register, TT / FF    -29.5 / -21.2    -28.4 / -21.8
Clock-pin slew, max SS / TT     52.8 / 42.1 ps   58.1 / 46.8 ps
Mean insertion SS / TT          533 / 394 ps     519 / 385 ps
Buffers from port to flop       13 to 17         12 to 16
Clock buffers                   3,609            3,180
Hold buffers                    10,921           11,710
Setup WNS / TNS, SS             -81.3 / -34,867  -91.9 / -40,963
Hold WNS SS / FF                -10.6 / -6.5     -12.6 / -16.9
Runtime, 3 threads              32 min           29 min
==============================  ===============  ===============

Run cts-b is worse in every figure that sign-off judges, so
``flow/cts.tcl`` stays as it is. Neither tree meets 60 ps at SS.

4  Not checked
==============

Clock slew was not measured on routed wires. signoff-2 saw 162 ps at TT
on 92 pins after routing, while both runs stay under 60 ps here, so the
excess comes from routing and was not traced. Neither run went on to
global routing. The builder without any balance of its own, with the
settings of cts-b, was stopped after the tree (flop arrivals 380 to
509 ps) and has no repair figures. Hold buffers placed near the
capturing pin were not forced. In cts-a they sit 2.4 um from their load
on average.
