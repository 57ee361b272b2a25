.. ------------------------------------------------------------------
.. signoff-6.rst  Sixth pass, fixed-target balance and full ECO repair
.. ------------------------------------------------------------------

##########################################################
Run signoff-6: fixed-target clock balance, full ECO repair
##########################################################

The sixth pass routed the global-route database of run gr-b5 (clock
tree with the fixed-target balance of commit 8059ca0, global route at
0108629). ``make route THREADS=12`` ran at commit 690637a, and ``make
signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 9333813, whose
ECO repairs every violating setup endpoint and keeps a 15% slew margin.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
FF hold, flow SDC; from detailed route on, extracted parasitics).

===========================  ==========  ========  =========  ==========================================
Stage                        Setup (ps)  TNS (ns)  Hold (ps)  Notes
===========================  ==========  ========  =========  ==========================================
Global route (gr-b5)         -90.5       -14.7     +2.8
Detailed route, filled       -118.7      -21.5     -4.4       0 violations, 1 h 12 min, 0 antenna nets
ECO repair, before reroute   +0.0        0.0       met        660 resized (362 Vt), 17 clones, 192 hold buffers
ECO, routed again            -67.2       -9.0      -14.2      0 violations after the full reroute
===========================  ==========  ========  =========  ==========================================

Detailed route ended 23.5 ps worse than signoff-5's (-95.2 ps), so the
fixed-target balance is taken out of the flow again, as its record
said it would be (``runs/clock-balance.rst``).

The ECO's setup repair over all 628 endpoints closed setup on the
routed parasitics (``final | 660 | 17 | 125 | +0.1% | 0.031``), where
signoff-5's round, on the worst endpoint alone, had reached -71.5 ps.
The block then lost 67 ps in the full reroute. The worst path after it
(``pick_y0_root`` to ``g_pair[0].u_pair.joined_sum[37]``) was -43.4 ps
before the ECO and -67.2 ps after it, with its clock arrivals within
2.6 ps of each other in both, so the loss is in the data wires. The
round times every net that it changes with no wire
(``EST-0027 no estimated parasitics. Using wire load models``), and
legalization moves resized cells off their routed pins, so the round
is optimistic exactly on the paths that it repaired. Hold at FF missed
on five endpoints by up to 14.2 ps after the reroute, at the history
SRAMs' write data (50 ps hold) and one scan input.

2  Sign-off
===========

``signoff run`` ended in SIGNOFF FAIL with 23 checks passed. The misses:

* slack: setup/func/SS -67.2 ps on 364 of 35,232 endpoints (TNS
  -9.0 ns); hold -14.2 ps at FF and -6.3 ps at TT (5 and 2 endpoints);
* electrical: 13 pins over 320 ps at SS (worst 451.3 ps at the enable of
  ``u_smooth_inv.g_gate[3].u_gate.u_icg``), one pin 0.2 fF over its
  capacitance limit;
* clocks: clock-pin slew at TT, 181.9 ps on 98 of 17,213 pins;
* ir: drop/VSS 3.17% (the grid of this pass is still signoff-5's);
* rtl: every register now matches, and the check fails only on the stale
  pending row, which is removed.

The project's own checks: utilization and SLVT (16.5%) pass, the scan
shift simulation (8 chains, 17,213 flops), the broadcast report, the
latency check and the reset simulation pass, and ``check_skew`` fails
at 100.0 ps (426.8 ps at ``u_cov.phase`` to 526.8 ps at
``u_smooth_inv.u_history.read_pending``).

3  Clock-pin slew
=================

A TT report on the routed database (before the ECO) lists 104 clock pins
over 60 ps in 14 leaf nets of the smoothing unit. Each is a BUFx12 that
the tree builder placed over a history SRAM and the legalizer put on the
macro's west edge, while all its flops lie east of the macro::

    clknet_3_5__leaf_u_smooth_inv.g_gate[1].u_gate.gated_clk   fanout 7   49.0 um   230.8 ps
    clknet_4_14__leaf_u_smooth_inv.g_pair[0].u_pair.result_clk  fanout 11  44.8 um   187.9 ps

The first of them carries 36 fF and 4.7 kohm in the SPEF. ``cts.tcl`` now
moves such a leaf buffer to the centroid of its flops (25 buffers at the
tree stage of the next pass).

4  Next pass (cts-n1, gr-n1)
============================

The next pass, at commit 7d79bf0 with the balance of signoff-5, the RTL
without redundant registers (``runs/register-merges.rst``), the grid of
grid-j (``runs/grid-ir.rst``), the leaf move above and setup repair over
every endpoint at global route, reached the tree stage at -51.9 ps (TNS
-7.8 ns) and hold -0.1 ps at FF, against -59.4 ps for signoff-4's tree.
Its global route stopped with GRT-0116 (congestion) in the incremental
route after the clock balance rounds, which raised the group means from
485.8 to 615.0 ps and added 904 delay buffers. The first route of that
stage had no overflow. The cause was not found in this session.

5  Not checked
==============

The ECO's loss in the reroute was not tried with another repair model,
and the new pass has no routed database.
