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

4  Sign-off
===========

``make signoff THREADS=12 ECO_REPAIR=0 SIGNOFF_FLAGS=--record`` ran
``signoff run`` (signoff 1.6d) on the final database in 30 min. It ended
in SIGNOFF FAIL with 24 checks passed: lock, size, coverage, bench,
structure, placement, design, crossings, equiv, mutants, gatesim, lvs,
grid, power, rtl, macros, parasitics, corners, drc, exceptions,
constrained, sdc, routing and goals. Frozen, antenna, rebuilt, levels
and faults are not applicable, and record wrote 15 figures to
``runs/signoff.csv``. The misses:

* slack: setup/func/SS -78.1 ps, 334 of 35,215 endpoints, 11.0 ns in
  all, from ``u_smooth_inv.pick_y0_root`` to
  ``u_smooth_inv.g_pair[0].u_pair.joined_sum[32]``; hold/func/FF and
  hold/shift/FF -1.5 ps on 3 endpoints, from
  ``u_smooth_inv.g_pair[0].u_pair.exact[65]`` to
  ``u_smooth_inv.sum_w31_imag[18]``;
* electrical: slew over 320 ps on 15 pins at SS and 28 at FF in both
  modes, worst 339.1 ps at ``u_smooth_inv.n32777/B``; all but one
  (``place18464/A``, 323.3 ps) in the smoothing unit;
* clocks: port skew 59.1 ps at SS against 44.45 ps on 2 of 324 port
  registers (``u_smooth_inv.u_history.read_data[145]`` at 596.6 ps
  against a mean of 537.5 ps), and at TT and FF alike. Clock-pin slew
  at TT passes: the leaf buffers moved to their flops' centroid removed
  the 98 pins of signoff-6;
* ir: both rails pass, VSS 1.58% (11.1 mV at ``u_buffer.u_macro_high``)
  and VDD 1.37%, on the grid and pad plan of grid-j (estimate 1.59% on
  VSS). The check failed only because its pending row had nothing left
  under it; the row is removed.

The run's figures: 95,127 synthesized cells, cell area 16,806 um2 in a
core of 38,976 um2, 656,659 um of wire, 84.4 mW, setup -0.078 ns and hold
-0.002 ns.

5  Own checks
=============

``make signoff`` then ran the project's own checks on the final
database:

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          fail    143.0 ps register clock spread at SS (limit 80 ps),
                            512.6 ps at ``u_buffer.u_macro_high/rclk`` to
                            655.7 ps at ``u_smooth_inv.step[25]``
check_utilization   pass    52.4% at the floorplan, 59.3% final
check_slvt          pass    18.3% (20,714 of 113,364 cells)
scan_shift_sim      pass    8 chains, 17,196 flops
broadcast report    pass    every setup slack from and to advance and the
                            broadcast is non-negative in both modes
latency             pass    factor latency at most 57 cycles over 12 runs
reset_sim           pass    4 reset edges, result in cycle 466
==================  ======  ==================================================

6  What it shows
================

* The full global route after the balance rounds ends the GRT-0116 stop.
* The second repair round closes the gap between what the resizer sees
  and the stage's own report at global route (-45.1 against -100.3 ps
  before, -65.2 against -65.0 ps after), and leaves hold met.
* Detailed route lost 32.8 ps against the global-route parasitics, three
  times signoff-5's loss; 10.7 ps of it is clock skew on the worst path.
* The worst paths are set by clock skew between the smoothing unit's
  control registers and the product pairs: on the worst path the
  capture clock arrives 151.8 ps before the launch clock. The balance
  rounds level the mean of each clock group, while the registers of one
  group spread widely (``check_skew`` 143.0 ps).
* The final stage's Vt swaps took 19.7 ps of setup on exact parasitics.

7  Not checked
==============

The ECO's repair round with its 20 ps setup margin has not run on this
block, and its views were not handed off. Whether hold repair after the
reroute or a route that keeps the unchanged wires would do better is
open.
