.. ------------------------------------------------------------------
.. clock-balance.rst  Clock groups balanced to a fixed target
.. ------------------------------------------------------------------

####################################################
Runs bal-0 to bal-5, cts-b5 and gr-b5: clock balance
####################################################

The probes bal-0 to bal-5 start from the scan-stitched database of run
signoff-4 (synthesis and placement at commit 4f49e9c). Each built the
clock tree as ``flow/cts.tcl`` does, with the variant named below, at
the SS corner alone and without timing repair, and reported setup on
the placement estimate. The variants were scratch scripts, and only the
last one is committed. Run cts-b5 is the clock tree stage of commit
8059ca0, with repair at SS and FF, on the same database, and gr-b5 its
global route stage.

1  Cause
========

At global route of signoff-4 the worst path was launched at 581.7 ps
and captured at 510.6 ps, and both clock paths carried chains of delay
buffers: 8 BUFx4 (185 ps) in front of the launching clock gate. A trace
of every register's clock path on global-route parasitics gave the
delay of these chains per register:

* every one of the 204 clock groups had at least 7 delay buffers
  (160 ps), and their mean was 209 ps per register;
* the tree builder's own latency balancing (CTS-0033) had put 11 delay
  buffers, 250 ps at global route, in front of the free flops' tree;
* without the delay buffers the latest group would arrive at about
  410 ps, and the balanced tree arrived at 560 to 580 ps.

Two mechanisms added the surplus. The builder's chain made the free
flops the latest group, and the flow's balance then padded every gated
group up to them. The balance also aimed at the latest group mean of
each round, so each group that overshot became the new target: in
signoff-4 the target rose from 442.9 to 491.0 ps in the five rounds at
the tree stage and from 548.0 to 580.1 ps at global route.

With 5% OCV on each side of the paths below the common point, each
100 ps of clock path that two registers do not share costs about 10 ps
of setup.

2  Probes
=========

========  ================================================  ========  =========  ========  ===========
Probe     Variant                                           WNS (ps)  TNS (ns)   Hold SS   Latest mean
========  ================================================  ========  =========  ========  ===========
cts-4     signoff-4's tree (its pre-repair report)          -93.2     -24.2      -68.1     491.0
bal-0     target fixed at the first round's latest group    -69.3     -16.6      -45.5     459.1
bal-2     bal-0 and the builder's 60 delay buffers removed  -86.6     -24.2      -65.5     430.4
bal-3     bal-2, late groups lose delay buffers             -86.1     -18.6      -43.4     421.1
bal-4     bal-3, SRAMs hung on the tree after the balance   -65.0     -14.6      -43.3     421.1
bal-5     bal-4 as committed (no group moved back)          -64.2     -14.5      -40.9     420.6
========  ================================================  ========  =========  ========  ===========

The latest mean is that of the last balance round. A probe bal-1 with
the builder's option ``-delay_buffer_derate 0`` still reported 60 delay
buffers (CTS-0036) and was stopped there, so the flow removes them by
name instead. In bal-2 the free
flops' tree lost its 250 ps chain, the balance gave it 110 ps of its
own, and the SRAMs, hung on that tree before the balance, arrived 60 to
80 ps after the flops (477 to 492 ps), which set the worst paths. In
bal-3 about 40 groups were swung round the target in every round, 0.6
of a buffer early and late in turn. bal-4 hangs the SRAMs on the tree
after the balance, at the mean flop arrival of the balanced tree
(-0.6 to +15.1 ps from it), and bal-5 keeps a group that lost buffers
from gaining them again, which ends the balance after four rounds.

3  Change
=========

Commit 8059ca0 takes the builder's delay buffers out right after the
tree is built, balances the groups to the latest group mean of the first
round, takes delay buffers of the flow out of groups that overshoot by
more than 0.6 of a buffer, and hangs the SRAMs on the tree after the
balance. The same balance runs again at global route.

Run cts-b5, the tree stage with repair:

=============================  ======================  =====================
Figure                         signoff-4 (014781f)     cts-b5 (8059ca0)
=============================  ======================  =====================
Setup before repair, SS        -93.2 ps                -64.2 ps
Setup after repair, SS         -59.4 ps, TNS -14.3 ns  -50.3 ps, TNS -7.7 ns
Hold after repair, SS and FF   +16.4 ps, +4.0 ps       +16.2 ps, +1.0 ps
Delay buffers (builder, flow)  60, 787                 0, 585
Hold buffers                   384                     2,753
Flop clock arrival, SS         not recorded            372.2 to 428.2 ps
=============================  ======================  =====================

Hold repair at the tree stage of signoff-4 stopped short of its margin
(RSZ-0064) after 384 buffers and left 2,147 to global route. In cts-b5
it reached the margin with 2,753.

4  Global route
==============

Run gr-b5 first ran ``flow/groute.tcl`` on the database of cts-b5 with 3
threads beside the ECO of signoff-5, and was stopped by the kernel's
out-of-memory killer in hold repair. It ran again at the merged commit
0108629 with 12 threads in the main checkout, on the same tree database
(the tree stage's stamp matched), and the figures below are from that
run. Its database is the cached ``build/flow/groute.odb`` for the next
pass.

=============================  ======================  =====================
Figure (SS)                    signoff-4 (014781f)     gr-b5 (8059ca0)
=============================  ======================  =====================
Before repair                  -254.4 ps, -98.2 ns     -204.9 ps, -78.1 ns
After the balance              -219.5 ps, -96.2 ns     -193.3 ps, -79.6 ns
Group means, first round       472.9 to 548.0 ps       401.1 to 494.2 ps
Delay buffers of the balance   692                     674
After setup repair             not reported            -91.8 ps, -13.3 ns
After hold repair              -83.3 ps, -14.5 ns      -90.5 ps, -14.7 ns
Hold, SS and FF                +11.6 ps, +5.9 ps       +12.4 ps, +2.8 ps
Hold buffers at global route   2,147                   2,165
=============================  ======================  =====================

The tree is about 80 ps shorter at global route too, and the slack
before repair is 50 ps better, but after repair the worst slack is
7.2 ps worse than signoff-4's and the TNS is the same. The change is
therefore not a gain at global route. Its group means spread over 93 ps
there, against 25 ps on the placement estimate at the end of the tree
stage: the latest group arrives about 75 ps later on global-route
parasitics than the tree stage saw, it sets the target of the second
balance, and the others are padded by 674 buffers again. Which groups
these are, and why the estimate misses them, is the next question for
the tree. The change stays in the flow for the routed judgement of the
next pass, whose global-route database this is; if the routed block is
not better than signoff-5, it is to be taken out.

5  Two-sided balance (cts-t1, gr-t1)
====================================

Signoff-7's tree showed how the one-sided rounds end: clock paths 17 to
22 cells deep and 550 to 660 ps long at SS, of which the delay buffers
of the rounds (5 to 9 of them, about 22 ps each) and the tree builder's
own (up to 6) make about half. Each round padded every group to the
latest one, and the latest came out later each round, because the
buffers of the round before overshot: the means at global route rose
from 485.8 to 615.0 ps over four rounds. The 5% derates count on the
whole of a path's clock below the point where launch and capture part,
so every picosecond of that padding costs about a tenth of a picosecond
of setup on paths between groups.

From commit 97d6048 the rounds aim at the lowest level that every group
can reach by giving up its removable delay buffers: the buffers of an
earlier round or of the tree builder at the top of the group, each
feeding the next cell of the chain alone. A group more than half a
buffer before that level gets delay buffers as before, and a group more
than half a buffer after it loses some of its own (``remove_buffers``
with the names found; with an empty list it would strip every buffer of
the block). The tree stage ran from signoff-7's placed and stitched
database at 4 threads, and global route from it at 6.

=============================  ======================  =====================
Figure                         signoff-7 (one-sided)   cts-t1, gr-t1
=============================  ======================  =====================
Tree: group means, end         484.9 to 506.6 ps       436.1 to 465.9 ps
Tree: delay buffers            726                     351 in, 32 out
Tree: before repair            -73.0 ps, hold -57.5    -69.6 ps, hold -52.7
Tree: after repair             -51.9 ps, -7.8 ns       -48.4 ps, -5.9 ns
Tree: hold, SS and FF          +11.7, -0.1 ps          +18.7, +1.9 ps
GR: group means, first round   485.8 to 575.7 ps       438.8 to 532.0 ps
GR: group means, last round    592.7 to 615.0 ps       499.5 to 521.1 ps
GR: delay buffers              904                     453 in, 11 out
GR: after the balance          -191.5 ps, -75.1 ns     -147.4 ps, -56.9 ns
GR: end of stage               -100.3 ps, -19.2 ns     -56.8 ps, -5.0 ns
GR: hold at FF, end            -15.7 ps                0.0 ps
GR: hold buffers               784                     1,736
GR: stage time                 1 h 33 min (12 thr.)    1 h 19 min (6 thr.)
Second repair: route again     -92.3 ps, hold -25.4    -84.5 ps, hold -36.5
Second repair: end             -65.0 ps, -9.0 ns       -45.8 ps, -4.5 ns
Second repair: hold at FF      +0.9 ps                 +2.7 ps
Second repair: hold buffers    323                     272
Second repair: slew pins       0                       8, up to 390.5 ps
=============================  ======================  =====================

The second repair round (grepair-t1, 22 min at 10 threads) repaired slew
and capacitance with a 15% margin (commit 97d6048), yet its own report
after the last incremental route shows 8 pins over the 320 ps limit, up
to 390.5 ps at the input of a long-wire buffer (``wire30016``), where
signoff-7's round showed none; the margin applies to what the resizer
sees before legalization and the incremental route.

The group means at the end of global route sit about 95 ps lower, and
the rounds converge: the last round found one group early and none late.
Setup at the end of the stage is 43.5 ps better and its TNS a quarter of
signoff-7's. Hold repair needed 1,736 buffers, twice signoff-7's; where
they sit (scan paths or functional paths) is not yet read. Whether the
gain survives detailed route and extraction is judged on the routed
block of this tree.
