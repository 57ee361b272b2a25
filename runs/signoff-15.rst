.. ------------------------------------------------------------------
.. signoff-15.rst  Two ECO rounds on signoff-14's routed block
.. ------------------------------------------------------------------

##################################################
Run signoff-15: ECO rounds on signoff-14's block
##################################################

Run signoff-15 took the filled block of run signoff-14 (commit 6f8d4ef,
runs/signoff-14.rst) through the ECO stage with ``ECO_REPAIR = hold``,
at 12 threads, in a checkout of its own whose build folder was a copy
of signoff-14's. Synthesis ran again there, since a comment of the RTL
had changed, and gave the same netlist byte for byte, so every stage
up to the filled block kept its database. The run had two passes:

* pass 1 (commit c3365d2): the first ECO round and the route of its
  block (run eco-h2), then the final stage and ``signoff run`` (run
  eco-h2s);
* pass 2 (commit 8815bc5): the second ECO round (``eco2``) on pass 1's
  routed block, its route, the final stage, ``signoff run`` and the
  project's own checks.

Run eco-h2t ran the first round alone, three times, in a scratch folder
on the same filled block while its code was written (the last of them
with the final code), and run eco2t the second round alone on pass 1's
routed block.

1  The first round
==================

On signoff-14's extracted block (SS, flow SDC) the round found two kinds
of clock pin out of place (``flow/eco.tcl``, "Clock pins out of place"):

* four port registers more than 60% of the 44.45 ps port-skew limit
  after the mean flop arrival of 428.1 ps (late arrival): the head of
  chain 2, ``u_smooth_inv.mean_total[14]``, at +59.3 ps, whose leaf
  buffer hangs 42 um from the root of the gated ``mean_clk`` tree, and
  three registers of ``u_smooth_inv.u_history.read_data`` at +34.7 to
  +48.3 ps. Each moved to the net of its leaf buffer's input, one buffer
  earlier on the same gated clock (``mean_total[14]`` to +18.4 ps);
* the history SRAM ``u_pair0_high`` at +39.9 ps, behind the delay buffer
  that global route had put in front of it. The buffer was removed.

The whole late group of ``mean_total`` was not moved: its worst setup
path into the group met by only 19.4 ps, on a register of the far
cluster, whose lateness that path uses.

The resizer's hold repair then found 271 endpoints below the 10 ps
margin at FF and inserted 56 hold buffers, but stopped at -19.5 ps on
``u_smooth_inv.mean_total[13]/SI``, the next register of chain 2 after
the moved head (RSZ-0064, 280 passes without gain). The round now puts
a delay cell in front of each endpoint that the repair leaves below the
margin, where setup at that pin keeps 50 ps: five cells, after which no
endpoint was below the margin in the round's estimate. In all, 242 cells
changed and 2,079 nets got new guides.

2  Pass 1
=========

The block was routed from its guides in 1 h 24 min at 12 threads (peak
40.9 GB), with 0 violations and no antenna net; 636,626 um of wire.

============================  ==========  ==========  ==========  ===============================================
Stage                         Setup (ps)  TNS (ns)    Hold (ps)   Notes
============================  ==========  ==========  ==========  ===============================================
Filled block (signoff-14)     -18.6       -0.42       -18.1 FF
First round, routed           -16.7       -0.45       -7.1 FF     hold TNS -61.8 ps at FF
Final stage                   +1.0        0.0         -2.6 FF     12 of 74 setup trim trials kept, 27 data swaps
                                                                  to SLVT, 3 of 11 hold trim trials kept; port
                                                                  skew 21.0 ps on 324 port registers (late
                                                                  arrival, as the trim weighs it)
============================  ==========  ==========  ==========  ===============================================

``signoff run`` (signoff 1.6d) gave **SIGNOFF OPEN** with 26 checks
passed:

* ``slack``: hold at FF -2.6 ps in both modes on 8 scan inputs (SI) of
  ``u_smooth_inv.u_history.read_data`` (10.1 ps in all), for example
  ``read_data[51]/QN`` to ``read_data[8]/SI``. The capture clock passes
  ``clknet_4_4_0_clk_regs``, one of the nets that the round had given a
  register, and its leaf buffer ``clkbuf_leaf_18_clk_regs`` came out of
  the route with 55.5 ps of delay at FF, for a skew of 48 ps between the
  two registers;
* ``clocks``: port skew passed (19.6 ps against 44.45 ps), and the clock
  skew figure was 65.1 ps; but the three ``read_data`` registers that had
  moved up their tree sat on upper clock nets, where their clock pins had
  77 to 103 ps of slew at SS and 101.2 ps at TT, against 60 ps;
* ``record``: the figures moved from the record of signoff-13.

Setup passed at +0.98 ps at SS, and DRC, LVS, IR drop (1.56%), power
(81.3 mW), electrical rules, equivalence and the RTL comparison passed.
Hold at the inputs of ``u_pair0_high`` met, with +32.2 ps at FF in
the flow's timing (-14.6 ps in signoff-14). ``check_skew`` gave 89.2 ps
(``u_buffer.u_macro_high`` at 383.1 ps to ``read_data[253]`` at
472.3 ps, against 80 ps); the other own checks were stopped, to start
pass 2.

3  The second round
===================

The second round (``eco2`` in ``mk/backend.mk``) runs the same script on
the routed block of the first. A register clock pin with more than
60 ps of slew at SS on a net that also feeds clock buffers moves down to
the output net of the nearest of those buffers: the three ``read_data``
registers went back to leaf nets. No port register was more than 60% of
the limit from the mean, and no SRAM more than a delay step late. The
hold repair found 66 endpoints below the margin and inserted 22 hold
buffers; 60 cells changed and 289 nets got new guides (run eco2t).

The first round's script at commit 8815bc5 differs from the one that
made pass 1's route by the rule above. Run on the filled block, it wrote
a round database equal byte for byte to pass 1's
(SHA-256 ``4b7b6488...``), since no register clock pin there had more
than 60 ps of slew on such a net, so pass 1's routed block was kept as
the first round's result under the new content stamp instead of being
routed again.

4  Pass 2
=========

The block of the second round was routed from its guides in 1 h 28 min
at 12 threads (peak 41.6 GB), with 0 violations and no antenna net;
636,708 um of wire.

============================  ==========  ==========  ==========  ===============================================
Stage                         Setup (ps)  TNS (ns)    Hold (ps)   Notes
============================  ==========  ==========  ==========  ===============================================
Second round, routed          -18.0       -0.45       +4.4 FF     +16.0 ps at SS
Final stage                   +1.4        0.0         +4.0 FF     15 of 72 setup trim trials kept (-18.0 to
                                                                  -1.1 ps), 21 data swaps to SLVT (to +1.4 ps);
                                                                  no hold trim needed; +4.1 ps at SS; port skew
                                                                  23.1 ps on 324 port registers (late arrival)
============================  ==========  ==========  ==========  ===============================================

``signoff run -j 12 --record signoff/rlm_sinr.toml`` wrote the figures
into ``runs/signoff.csv``; its verdict was SIGNOFF FAIL only because
three rows of ``signoff/pending`` (slack, clocks and record) no longer
had a miss under them. With those rows removed,
``signoff run -j 12 signoff/rlm_sinr.toml`` on the same build gave
**SIGNOFF PASS**: 29 checks passed; frozen, antenna, rebuilt, levels
and faults not applicable. It took 31 min at 12 threads, beside the
project's own checks.

=====================  ==========================================================
Item                   Figure
=====================  ==========================================================
Setup at SS            +1.42 ps in ``func``; +6,471.0 ps in ``shift``
Hold                   +4.08 ps at SS, +4.89 ps at TT, +4.03 ps at FF, both modes
Port skew              24.6 ps (44.45 ps allowed)
Clock skew figure      55.4 ps; clock pin slew 50.1 ps at TT (60 ps allowed)
IR drop                1.56%
Power                  81.3 mW (SRAMs 43.0 mW, an estimate)
Wire                   636,709 um; 110,795 placed cells, 58.8% of the core
Mutants, coverage      29 of 30, 18 of 20 in control; 100% of lines and branches
=====================  ==========================================================

The project's own checks (``make backend-checks``) on the final
database:

* ``check_skew`` passes at 79.6 ps (``u_buffer.u_macro_high`` at
  382.8 ps to ``u_smooth_inv.mean_total[89]`` at 462.4 ps, against
  80 ps); signoff-14 had 109.5 ps;
* utilization 52.9% at the floorplan and 58.8% final, SLVT 16.3%
  (18,037 of 110,795 cells), scan shift (8 chains, 17,500 flops) and the
  four-state reset simulation pass;
* the broadcast report passes, least +52.0 ps in ``func``
  (``m_axis_tready`` to ``u_ingest.advance``) and +6,501.2 ps in
  ``shift``;
* ``make latency`` fails as listed: 518 cycles at most against 57.

5  Outcome
==========

``signoff run`` passes on the current RTL's layout, but the layout is
not signed off: ``make latency`` fails on the factor latency target
(518 cycles at most against 57), and this pass is not a clean ``make
signoff``. It is not released either: no
``signoff run --release`` and no hand-off views (``make handoff
handoff-checks``) were made of it, and it did not come from an empty
build folder. A clean ``make signoff`` of commit 8815bc5 would run
synthesis to the filled block as signoff-14 did and then both rounds as
here; that has not been run.
