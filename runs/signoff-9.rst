.. ------------------------------------------------------------------
.. signoff-9.rst  Pass with the two-sided clock balance
.. ------------------------------------------------------------------

###################################################
Run signoff-9: two-sided clock balance, clock trim
###################################################

The pass routes the tree of the two-sided balance (commit 97d6048): tree
stage cts-t1 (4 threads), global route gr-t1 (6 threads), second repair
round grepair-t1 (10 threads), see ``runs/clock-balance.rst`` section 5.
From there ``make signoff THREADS=12 ECO_REPAIR=0 SIGNOFF_FLAGS=--record``
ran detailed route, fill and extraction, the ECO stage without its
repair round, and the final stage of commit 54be0c9 (clock trim with the
port-skew guard, data swaps), then ``signoff run`` and the own checks.

1  Stages
=========

==========================  ==========  ==========  ==========  =================================================
Stage                       Setup (ps)  TNS (ns)    Hold (ps)   Notes
==========================  ==========  ==========  ==========  =================================================
Tree (cts-t1)               -48.4       -5.9        +1.9        319 net delay buffers (signoff-7: 726)
Global route (gr-t1)        -56.8       -5.0        0.0         group means 499.5 to 521.1 ps (signoff-7:
                                                                592.7 to 615.0); 1,736 hold buffers
Second repair (grepair-t1)  -45.8       -4.5        +2.7        272 hold buffers; 8 slew pins after its route
Detailed route, filled      -71.5       -13.3       -1.0        0 violations after 7 passes, 1 h 24 min, peak
                                                                42.1 GB; 654,130 um of wire
Final stage                 -26.5       -0.73       -1.0        81 of 155 trim trials kept (-71.5 to -39.3 ps),
                                                                111 data swaps, 4 slew swaps; 68 slew pins
==========================  ==========  ==========  ==========  =================================================

Setup and hold are at SS and FF with the flow SDC; from detailed route
on, on extracted parasitics. Detailed route lost 25.7 ps against the
second repair round's global-route figure (signoff-7: 32.8 ps), and the
routed block starts the final stage 26.3 ps better than signoff-7's
(-71.5 against -97.8 ps). The trim kept port skew inside its window
(29.1 to 37.3 ps on the flow's late arrivals, against 44.45 ps). The
flow's hold miss of -1.0 ps at FF is on ``s_axis_tdata[1]`` into
``u_ingest.beat_index[1]``, an input timed against the register nearest
the mean clock arrival.

Slew got worse: the flow's report after extraction lists 71 pins over
320 ps, up to 406.7 ps at ``u_smooth_inv.n43338/B`` (signoff-7: 64 lines,
up to 348 ps), although the second repair round repaired slew with a 15%
margin. Its report after the incremental route already showed 8 pins
over the limit, so the margin does not survive legalization and the
incremental route.

2  Sign-off
===========

``signoff run`` (signoff 1.6d) ended in SIGNOFF FAIL with 25 checks
passed. ``clocks`` failed only on its pending row, which had nothing left
under it: port skew reads 39.4 ps against 44.45 ps, and clock-pin slew
at TT 38.7 ps against 60 ps. The row is removed. Open:

* slack: setup/func/SS -26.5 ps on 86 of 35,215 endpoints, 0.73 ns in
  all, from ``u_smooth_inv.g_pair[0].u_pair.held_sum[52]`` to
  ``u_smooth_inv.g_pair[0].u_pair.forward[21]``. Hold passes at SS and FF
  in both modes (35 of 36 items; +1.3 ps in the record);
* electrical: slew over 320 ps on 21 pins at SS, 15 at TT and 54 at FF in
  both modes, worst 360.3 ps at ``u_smooth_inv.n43338/B`` at SS and
  344.1 ps at ``u_smooth_inv.n32777/B`` at FF.

Figures recorded in ``runs/signoff.csv``: 95,127 synthesized cells, cell
area 16,601 um2 (signoff-8: 16,806), 654,131 um of wire, 81.0 mW
(84.3), setup -0.026 ns, hold +0.001 ns. The run took 29 min at 12
threads.

3  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          fail    132.6 ps register clock spread at SS (limit 80 ps),
                            424.8 ps at ``u_buffer.u_macro_high/rclk`` to
                            557.3 ps at pair 0's ``rounded[9]``; 146.7 ps in
                            signoff-8
check_utilization   pass    52.4% at the floorplan, 58.8% final
check_slvt          pass    17.1% (19,034 of 111,395 cells)
scan_shift_sim      pass    8 chains, 17,196 flops, no mismatch
broadcast report    pass    every setup slack from and to advance and the
                            broadcast is non-negative in both modes
latency             pass    factor latency at most 57 cycles over 12 runs
reset_sim           pass    4 reset edges
==================  ======  ==================================================

4  What it shows
================

* The two-sided balance lowered the clock by about 100 ps end to end
  (the register clock arrivals at SS end at 557.3 ps against 659.3 ps in
  signoff-8), and every stage after the tree came out better than
  signoff-7's: -56.8 against -100.3 ps at global route, -71.5 against
  -97.8 ps extracted.
* The clock trim took 32.2 ps on the extracted block, and the port-skew
  guard kept ``clocks`` passing: port skew 39.4 ps, where signoff-8's
  unguarded trim ended at 56.6 ps.
* The register spread is still 52.6 ps over the 80 ps target. Its ends
  are an RE buffer SRAM's clock and pair 0's registers, and both stood
  there before the trim: on the extracted block ahead of the final stage
  the arrivals already ran from 424.8 to 557.4 ps. The late end is the
  result gate's subtree of pair 0 (122 registers, 498.2 to 557.4 ps,
  where every other gated group spans less than 30 ps) and 36 ungated
  registers of the smoothing unit (``step``, ``pick_*``) at 551 to
  554 ps. The early end is three SRAM clocks (424.8, 446.9 and
  448.3 ps), ahead of the earliest flop at 449.1 ps.
* Slew is the class that grew, and the second repair round's margin is
  not the way to hold it.
