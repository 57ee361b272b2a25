.. ------------------------------------------------------------------
.. signoff-10.rst  Pass with the ECO round and a route from guides
.. ------------------------------------------------------------------

##########################################################
Run signoff-10: ECO repair round, block routed from guides
##########################################################

The pass starts from signoff-9's filled and extracted block and the ECO
repair round of run eco-r2 (``build/flow/eco_round.odb``, see
``runs/eco-route.rst``). Its route is run eco-r3: ``flow/eco_route.tcl``
of commit 1ff3e37 takes every signal and clock wire out (104,817 nets)
and routes the block again from the guides, at 12 threads. The final
stage (clock trim and data swaps, unchanged since 54be0c9) and
``make signoff THREADS=10`` followed.

1  Why a route from guides
==========================

The logs of eco-r1 and eco-r2 show that a route that keeps the other
wires costs as much as a full route. Its track assignment took every
guide of the block, as the full route of signoff-6 did:

::

    eco-r2 attempt 2  [INFO DRT-0184] Done with 513478 vertical wires in 9 frboxes and 381453 horizontal wires in 6 frboxes.
    signoff-6         [INFO DRT-0184] Done with 516874 vertical wires in 9 frboxes and 384450 horizontal wires in 6 frboxes.

Its first pass took 23 min and ended at 657 mm of wire, the length of
the whole block. Kept wires saved no time, and the route stopped with
DRT-1231 in every attempt, so commit 1ff3e37 routes the whole block from
the guides in one session.

2  Stages
=========

The following table gives the flow's own figures at SS and FF with the
flow SDC, on extracted parasitics.

==========================  ==========  ==========  ==========  =================================================
Stage                       Setup (ps)  TNS (ns)    Hold (ps)   Notes
==========================  ==========  ==========  ==========  =================================================
signoff-9, filled           -71.5       -13.3       -1.0        start of the round
ECO round (eco-r2)          -46.9       -2.0        +8.8        on the round's own timing, changed nets
                                                                estimated; 21 slew misses mended
Route from guides (eco-r3)  -86.7       -17.3       -11.2       0 violations after 7 passes, 59 min, peak
                                                                41.5 GB; 656,093 um of wire; 2 slew pins
Final stage                 -35.5       -0.88       -7.9        97 of 136 trim trials kept (-86.7 to
                                                                -47.4 ps), 244 cells swapped; 1 slew pin
==========================  ==========  ==========  ==========  =================================================

The route's passes ended with 27,358, 2,626, 1,546, 20, 2, 2 and 0
violations. The round's gain did not survive it: the block came out
15.2 ps worse than signoff-9's own route (-86.7 against -71.5 ps), and
39.8 ps worse than the round's estimate, as in signoff-6 (+0.03 to
-67.2 ps). Slew, which only new buffers mend, held: 2 pins over 320 ps
after the route against 71 in signoff-9.

3  Sign-off
===========

``signoff run`` (signoff 1.6d) ended in SIGNOFF OPEN with 27 checks
passed and slack and electrical open:

* slack: setup/func/SS -35.5 ps on 93 of 35,215 endpoints, 0.88 ns in
  all, from ``u_smooth_inv.g_pair[0].u_pair.held_sum[52]`` to
  ``u_smooth_inv.g_pair[0].u_pair.forward[21]``; hold/func/FF and
  hold/shift/FF -7.9 ps on one endpoint, the scan path from
  ``u_smooth_inv.u_history.read_pair`` to
  ``u_smooth_inv.g_stored[2].group[31]/SI``, whose capture clock
  arrives 30 ps after the launch clock;
* electrical: slew 329.3 ps at ``wire30016/A`` at SS in both modes, the
  only pin over the limit. TT and FF pass (signoff-9: 21, 15 and 54
  pins).

Clocks, IR, DRC, LVS, equivalence and the rest pass. The run took 18 min
at 10 threads and was not recorded to ``runs/signoff.csv``.

4  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          fail    133.7 ps at SS, 424.0 ps at
                            ``u_buffer.u_macro_high/rclk`` to 557.7 ps at
                            pair 0's ``rounded[9]``
check_utilization   pass    52.4% at the floorplan, 58.9% final
check_slvt          pass    17.6% (19,643 of 111,738 cells)
scan_shift_sim      pass    8 chains, 17,196 flops, no mismatch
broadcast report    pass    every slack non-negative in both modes
latency             pass    factor latency at most 57 cycles over 12 runs
reset_sim           pass    1,335 ms of simulation
==================  ======  ==================================================

5  The worst path
=================

The worst path runs through 20 cells from pair 0's ``held_sum[52]``
into the rounding select. Two things cost it most:

* The launch clock arrives at 513.4 ps and the capture clock at
  449.4 ps, so 64 ps of skew work against setup. The launch registers
  sit under the stage gate of pair 0, the late end of the register
  spread (section 4).
* The last cell, ``u_smooth_inv.n27117`` (OA21x2 at x = 63.4 um), drives
  ``rounded[21]`` and ``forward[21]``, both placed at x = 93.9 um. The
  30 um net carries 26.9 fF, and the slew is 157 ps at the driver and
  198 ps at the D pin, for 61 ps of cell and 44 ps of wire delay.

The ECO round gave up on buffering exactly such drivers: its 1,001
RSZ-0075 warnings (``makeBufferedNet failed``) are all on drivers of the
smoothing unit. Why the rebuffering fails on the routed block is not
found.

6  Experiment: a route that keeps wires without guides
======================================================

To route only changed nets, a trial on this block's final database
(script kept outside the repository) took the wires off 40 signal nets
and cleared the guides of the other 112,551 nets, then ran the detailed
router at 8 threads. Track assignment took only the 40 nets' 285 guides,
and memory stayed at 14 GB in the first pass, but the pass still
covered the whole die (26 min) and reported 1,204 violations, all
spacing on M1 (498) and M2 (701) with 4 shorts. The second pass had
1,203 left at 30% when the trial was stopped. The kept wires were not
changed (656,092 um of wire). The violation report is written only at
the end of the route, so where they lie was not read. The approach is
not usable as it stands.

7  Outcome
==========

Signoff-10 is not the better block. It mends slew almost fully but
misses hold at FF on one scan endpoint, which no clock period can
recover, and setup by 9 ps more than signoff-9. The flow's default is
now ``ECO_REPAIR = 0`` (``mk/backend.mk``), so that ``make signoff``
gives signoff-9's flow again (run signoff-11).
