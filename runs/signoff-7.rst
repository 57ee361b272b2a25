.. ------------------------------------------------------------------
.. signoff-7.rst  Pass on the current RTL, grid and clock tree
.. ------------------------------------------------------------------

#############################################################
Run signoff-7: global route again, second repair, no ECO round
#############################################################

The pass continues from the tree stage of cts-n1 (commit 7d79bf0, see
``runs/signoff-6.rst``): the RTL without redundant registers, the grid
and pad plan of grid-j, and the leaf buffers moved to their flops. It is
the first routed block of these. All stages ran at 12 threads, except
``grepair`` at 10.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
FF hold, flow SDC; from detailed route on, extracted parasitics).

=========================  ==========  ==========  ==========  =================================================
Stage                      Setup (ps)  TNS (ns)    Hold (ps)   Notes
=========================  ==========  ==========  ==========  =================================================
Tree (cts-n1)              -51.9       -7.8        -0.1        commit 7d79bf0
Global route, first        -168.3      -56.6       -45.3       0 overflow after 10 extra iterations
Clock balance              -191.5      -75.1       -71.4       904 delay buffers in 4 rounds, full route again:
                                                               0 overflow
Global route, end (gr-n2)  -100.3      -19.2       -15.7       repair saw -45.1 ps; 784 hold buffers
Second repair (grepair)    -65.0       -9.0        +0.9        route again -92.3 ps, -25.4 ps hold; 323 hold
                                                               buffers
=========================  ==========  ==========  ==========  =================================================

Global route (commit dac1827) took 1 h 33 min, most of it in setup
repair over 1,023 endpoints and hold repair over 3,509. The balance
rounds raised the group means from 485.8 to 615.0 ps, as in gr-n1. The
incremental route after them now runs with ``-allow_congestion`` and the
block is routed again in full, which ended with 0 overflow (M2 52.5%,
M3 43.8%).

The stage's setup repair ended at -45.1 ps as the resizer saw it, and
its own report after the last incremental route read -100.3 ps. The
worst path then started at ``u_smooth_inv.g_stored[1].group[2]``, an
SDFHx1 that drove 29.3 fF at 377 ps of slew (199 ps of clock to
output), and its capture clock arrived 72 ps before its launch clock
(612.2 and 540.2 ps). The resizer times every net that it changes with
the placement estimate, and legalization moved cells up to 10.6 um.

The second repair round (``flow/grepair.tcl``, commit fbe661c) routes
the block again from the stage's database, so that every net has
global-route parasitics (-92.3 ps, hold -25.4 ps at FF), then repairs
slew, setup over 525 endpoints (5 passes) and hold over 364 (20
passes). Its report after the incremental route, -65.0 ps, equals what
the resizer saw (-65.2 ps), and hold is met at both corners. It took
35 min.

2  ECO trial patch-1
====================

Before this pass, run patch-1 tried an ECO that keeps the wires of the
nets that it does not change, on signoff-6's detailed-route database
and parasitics (``finish.odb``, 4 threads): slew repair with a 15%
margin, hold repair with a 20 ps margin, no setup repair, legalization
of the changed cells only, and a detailed route of their nets.

* Hold repair found 7,722 endpoints below the 20 ps margin and inserted
  5,324 hold buffers (192 at 10 ps in signoff-6's ECO), so the changed
  cells came to 6,380 and the rerouted nets to 12,740. The ECO's hold
  margin stays at 10 ps (commit 2d14c91).
* The detailed router's set-up with the kept wires ran for more than
  25 min and reached 37 GB at 4 threads without starting its first
  pass. The run was stopped so that the second repair round of this
  pass had the memory; whether such a route ends clean is not known.

3  Detailed route and final stage
=================================

=========================  ==========  ==========  ==========  =================================================
Stage                      Setup (ps)  TNS (ns)    Hold (ps)   Notes
=========================  ==========  ==========  ==========  =================================================
Detailed route, filled     -97.8       -19.2       -6.5        0 violations after 8 passes, 1 h 24 min, 42.7 GB
ECO                        n/a         n/a         n/a         left out (``ECO_REPAIR=0``)
Final stage                -78.1       -11.0       -6.5        582 setup and 9 slew swaps to SLVT; 43 slew pins
=========================  ==========  ==========  ==========  =================================================

Detailed route (commit fbe661c) ended with 0 violations and 656,659 um
of wire. Setup on extracted parasitics came out 32.8 ps worse than on
global-route parasitics, against 11.9 ps in signoff-5. On the worst
path, from ``u_smooth_inv.pick_y0_root`` to
``u_smooth_inv.g_pair[0].u_pair.joined_sum[32]`` in both, the launch
clock moved from 678.2 to 655.4 ps and the capture clock from 537.2 to
503.6 ps, so 10.7 ps of the loss is clock skew and the rest is in the
data wires. The capture clock arrives 151.8 ps before the launch clock
on that path, which is most of the miss.

The ECO's repair round and its reroute (about two and a half hours)
were left out by ``ECO_REPAIR=0`` so that the pass reached ``signoff
run`` within the session. The final stage (commit fbe661c) swapped 441
and 141 cells to SLVT in two rounds (-97.8 to -78.1 ps, TNS -19.2 to
-11.0 ns), and the drivers of 9 nets over the slew limit. No swap was
taken back for hold, and the missed hold paths at FF held no SLVT cell.
43 pins stay over the 320 ps slew limit in the flow's report, worst
339.1 ps, all in ``u_smooth_inv``.
