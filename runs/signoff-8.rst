.. ------------------------------------------------------------------
.. signoff-8.rst  Signoff-7's routed block with the clock trim
.. ------------------------------------------------------------------

#####################################################
Run signoff-8: signoff-7's routed block, clock trim
#####################################################

The pass reads signoff-7's routed, filled and extracted block (stages up
to ``eco`` of ``runs/signoff-7.rst``, with ``ECO_REPAIR=0``) and runs the
final stage of commit 48b159b, which trims the clock by Vt swaps before
the data-path swaps (``runs/clock-trim.rst``), then ``signoff run`` and
the project's own checks: ``make signoff THREADS=8 ECO_REPAIR=0
SIGNOFF_FLAGS=--record``.

1  Final stage
==============

======================================  =========  ========  =========
Step                                    WNS (ps)   TNS (ns)  Hold FF
======================================  =========  ========  =========
Routed block (signoff-7's eco.odb)      -97.8      -19.2     -6.5
Clock trim, 197 trials, 105 kept        -67.8      -3.4      -1.4
Data swaps, 8 rounds, 132 cells         -35.4      -0.7      -1.4
Second clock trim, 45 trials, 4 kept    -35.4      -0.6      -1.4
Data swaps, 1 round, 7 cells            -35.4      -0.6      -1.4
Slew swaps (9), hold trim (3 kept)      -35.4      -0.6      -1.4
======================================  =========  ========  =========

The stage took 30 min at 8 threads, views included; 260 cells were swapped in all. Hold
at SS ended at +0.1 ps in the flow's report. 43 pins stay over the slew
limit, as in signoff-7: their drivers are SLVT already.

2  Sign-off
===========

``signoff run`` (signoff 1.6d) ended in SIGNOFF OPEN with 25 checks
passed (signoff-7: FAIL, 24 passed; its ``ir`` row was stale). Open:

* slack: setup/func/SS -35.4 ps on 50 of 35,215 endpoints, 0.62 ns in
  all, from ``u_smooth_inv.g_pair[0].u_pair.held_carry[26]`` to
  ``u_smooth_inv.pivot[1]``. The trim delayed pair 0's clocks, which
  helps the paths into them, and the worst path now starts there: its
  launch clock arrives at 641.7 ps and its capture clock at 534.5 ps.
  Hold passes at SS and FF in both modes (35 of 36 items);
* clocks: port skew 56.6 ps at SS on 5 of 324 port registers (pair 0's
  ``held_carry[39]`` at 607.3 ps against a mean of 550.7 ps), 50.4 ps at
  TT and 54.0 ps at FF (``u_history.read_data[145]``, as in signoff-7),
  against 44.45 ps;
* electrical: slew over 320 ps on 15 pins at SS and 28 at FF in both
  modes, unchanged from signoff-7.

Figures recorded in ``runs/signoff.csv``: 95,127 synthesized cells, cell
area 16,806 um2, 656,660 um of wire, 84.3 mW, setup -0.035 ns, hold
+0.000 ns.

3  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          fail    146.7 ps register clock spread at SS (limit 80 ps),
                            512.6 ps at ``u_buffer.u_macro_high/rclk`` to
                            659.3 ps at pair 0's ``rounded[32]``
check_utilization   pass    52.4% at the floorplan, 59.3% final
check_slvt          pass    17.8% (20,167 of 113,364 cells)
scan_shift_sim      pass    8 chains, 17,196 flops
broadcast report    pass    every setup slack from and to advance and the
                            broadcast is non-negative in both modes
latency             pass    factor latency at most 57 cycles over 12 runs
reset_sim           pass    4 reset edges
==================  ======  ==================================================

4  What it shows
================

* The clock trim is the largest single gain of the closure work on a
  routed block: -78.1 to -35.4 ps with the same wires, and hold at FF met
  at sign-off.
* It trades port skew for setup: the trim weighed no port register, and
  pair 0's port registers moved out of the 44.45 ps window at SS. The
  trim now keeps port skew within the window (commit 54be0c9, run
  trim-4 in ``runs/clock-trim.rst``).
* The register spread (``check_skew``) grew from 143.0 to 146.7 ps:
  useful skew and a tight spread pull apart. The spread has to come from
  the tree itself.
