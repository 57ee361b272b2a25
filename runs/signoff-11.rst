.. ------------------------------------------------------------------
.. signoff-11.rst  Pass with the ECO round on estimated changed nets
.. ------------------------------------------------------------------

########################################################
Run signoff-11: ECO round with a parasitics source
########################################################

The pass repeats signoff-10 from signoff-9's filled and extracted block
with one change, commit 56d2846: in the ECO's repair round the nets that
the round changes take the placement estimate as their parasitics
source (``est::set_parasitics_src placement``, after the extracted
parasitics are read). ``make build/flow/final.odb THREADS=12
ECO_REPAIR=1`` ran the round, the route from guides and the final stage
with the flow of commit 56d2846, and ``signoff run -j 12`` followed.

1  Cause
========

In signoff-10's round the changed nets had no parasitics source, so
OpenROAD timed them with wire load models, that is without wire:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_smooth_inv.n39787/Y

The round therefore saw its resized paths too fast, and its rebuffering
failed 1,001 times on 127 drivers. Estimating every net before the
extracted parasitics are read stopped the repair with EST-0104
(inconsistent parasitics state), so only the source is set.

2  Stages
=========

The following table gives the flow's own figures at SS and FF with the
flow SDC.

==========================  ==========  ==========  ==========  =================================================
Stage                       Setup (ps)  TNS (ns)    Hold (ps)   Notes
==========================  ==========  ==========  ==========  =================================================
signoff-9, filled           -71.5       -13.3       -1.0        start of the round
ECO round                   -59.8       -8.7        +10.0       160 buffers, 820 resized (631 Vt), 748 pin swaps,
                                                                11 clones, 150 hold buffers; 0 RSZ-0075
Route from guides           -76.3       -14.2       +7.6        0 violations after 7 passes, 1 h 24 min, peak
                                                                41.2 GB; 654,460 um of wire; 2 slew pins
Final stage                 -31.1       -0.5        +4.6        clock trim -76.3 to -69.0 ps, data swaps to
                                                                -31.1 ps, 164 cells swapped; 1 slew pin
==========================  ==========  ==========  ==========  =================================================

The round's figure is now close to the routed one (-59.8 against
-76.3 ps, where signoff-10 read -46.9 against -86.7 ps), and hold
stays met after the route (+7.6 ps at FF, against -11.2 ps in
signoff-10). The route passes ended with 27,055, 2,442, 1,495, 25, 3,
3 and 0 violations. The two slew pins after the route are the same as
in signoff-10 (``wire30016/A`` 373.3 ps and ``place16036/A`` 340.0 ps),
and the final stage's swap mended the second.

3  Sign-off
===========

``signoff run -j 12`` (signoff 1.6d) ended in SIGNOFF FAIL with 25
checks passed, routing and drc failed, and slack and electrical open:

* slack: setup/func/SS -31.1 ps on 53 of 35,215 endpoints, 0.50 ns in
  all, from ``u_smooth_inv.g_pair[0].u_pair.held_sum[60]`` to
  ``u_smooth_inv.g_pair[0].u_pair.forward[19]``. Hold passes at SS and
  FF in both modes (35 of 36 items);
* electrical: slew 335.5 ps at ``wire30016/A`` at SS in both modes, the
  only pin over the limit;
* drc and routing: one marker of M2.S.6 (corner-to-corner spacing
  between two M2 shapes, 20 nm) at (144.17, 119.28) um, which the
  routing check places on ``net18809``. Signoff-10 had none.

Clocks, IR, LVS, equivalence and the rest pass. Of the own checks, run
one by one on the final database, ``check_skew`` fails at 175.4 ps
(424.9 ps at ``u_buffer.u_macro_high/rclk`` to 600.3 ps at pair 0's
``rounded[32]``, which the clock trim delayed for setup), and the SLVT
share (17.5%), utilization, scan shift simulation, broadcast report,
latency and reset simulation pass. The run was not recorded to
``runs/signoff.csv``.

4  Outcome
==========

With a parasitics source the round's repairs survive the route far
better than in signoff-10: hold stays met, slew is down to one pin, and
the total negative slack is lower than signoff-9's (-0.50 against
-0.73 ns). The worst slack is 4.6 ps worse than signoff-9's, and the
block brings a DRC marker and a wider register spread, so signoff-9
stays the reference and ``ECO_REPAIR = 0`` stays the default. The
marker and the last slew pin (``wire30016``, a wire buffer of the
global-route repair) are what an ECO on this block must mend next.
