.. ------------------------------------------------------------------
.. clean-1.rst  First clean make signoff on the current flow
.. ------------------------------------------------------------------

#####################################################
Run clean-1: make signoff from a clean checkout
#####################################################

Run clean-1 cloned commit c0b98d3 into an empty folder, linked an empty
build folder, and ran ``make signoff THREADS=12``: every stage from
synthesis to the final stage, then ``signoff run`` (comparing its
figures with signoff-12's record, which c0b98d3 holds) and the project's
own checks. It took 2 h 30 min wall time, with a peak of 43.0 GB
(detailed route). Signoff-2 to signoff-13 had each started from a saved
database of an earlier pass; this is the first pass of the whole flow
from RTL in one command.

1  Stages
=========

The flow's own figures at SS and FF with the flow SDC, against
signoff-12's (which started from signoff-9's placed database):

============================  ==================  ==========  ==========  ===============================================
Stage                         Setup (ps)          TNS (ns)    Hold (ps)   Notes
============================  ==================  ==========  ==========  ===============================================
Synthesis to stitching        n/a                 n/a         n/a         95,127 cells; 17,196 flops in 8 chains of
                                                                          2,150 / 2,149; 3 min synthesis, 10 min to the
                                                                          stitched database
Tree                          -53.3 (-52.0)       -9.55       +0.6 FF     register spread 55.8 ps (38.2 ps); 343 delay
                                                                          buffers; u_buffer.u_macro_high hung 5.5 ps
                                                                          before the flop mean
Global route, before repair   -81.5 (-81.9)       -22.9       -9.2 FF
Global route, balanced        -71.5 (-83.7)       -16.5       -23.9 FF    group means 423.9 to 477.7 ps before, 438.1 to
                                                                          459.8 ps after; 90 delay buffers in, 29 out
Global route, end             -15.5 (-7.9)        -0.08       +9.2 FF
Second repair round           -3.0 (-5.7)         -0.003      +10.0 FF
Detailed route, filled        -36.4 (-21.9)       -1.40       -0.0 FF     0 violations after 7 passes, 59 min, peak
                                                                          41.9 GB; 610,705 um of wire
ECO stage (slew only)         -36.4               -1.40       -0.0 FF     no slew or capacitance miss, so no round and no
                                                                          route
Final stage                   +0.2 (+1.2)         0.0         +3.0 FF     23 of 104 trim trials kept (-36.4 to -14.2 ps),
                                                                          7 data swaps to SLVT (-14.2 to +0.2 ps)
============================  ==================  ==========  ==========  ===============================================

The placement and the tree differ from signoff-12's, whose placed
database came from an earlier flow and synthesis run. Detailed route
lost 33.4 ps against the second repair round's global-route figure
(signoff-12: 16.2 ps), and the final stage's trim and swaps won 36.6 ps.
The net ``net18180`` of signoff-12 did not form here: the routed block
had no slew miss, so the ECO stage's slew-only round had nothing to do.

2  Sign-off
===========

``signoff run -j 12`` ended in **SIGNOFF PASS** with 29 checks passed
(frozen, antenna, rebuilt, levels and faults not applicable). The record
check passed all 17 items against signoff-12's figures (wire length
610,705 against 615,554 um, within 12,300 um; setup 0.2 ps against
1.2 ps, within 17.8 ps).

=================  ==========================================================
Item               Figure
=================  ==========================================================
setup/func/SS      +0.2 ps, ``u_smooth_inv.shift[0]`` to
                   ``u_smooth_inv.g_stored[0].group[45]``
hold/func/SS, FF   +16.9 ps, +3.0 ps (FF: ``u_ingest.beat_data[47]`` to
                   ``u_buffer.u_macro_low/wdata_in[27]``)
slew               worst 304.8 ps at SS (limit 320 ps), 0 pins over
port skew          24.6 ps at SS, 24.0 ps at TT, 25.8 ps at FF (limit
                   44.45 ps)
clock slew         41.5 ps at TT (limit 60 ps)
IR drop            VSS 1.58%, VDD 1.14%
power              79.13 mW at TT
=================  ==========================================================

3  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
utilization         pass    52.4% at the floorplan, 58.2% final
check_slvt          pass    15.8% (17,290 of 109,335 cells)
check_skew          FAIL    89.7 ps register clock spread at SS (limit 80 ps),
                            358.9 ps at ``u_buffer.u_macro_high/rclk`` to
                            448.6 ps at ``u_smooth_inv.numerator_a_real[9]``
scan_shift_sim      pass    8 chains, 17,196 flops
broadcast report    pass    func and shift, every slack non-negative
latency             pass    57 cycles at most over 12 runs
reset_sim           pass
==================  ======  ==================================================

4  Diagnosis
============

The flops alone spread over 68.1 ps at SS (midway arrivals, ``make
clock-tree-report`` on the final database); the SRAM clock pin of
``u_buffer.u_macro_high`` sets the early end. The tree stage hangs each
SRAM on the register tree through a tap buffer and a buffer of its own,
and moves the tap up the tree while the SRAM is late on the placement
estimate. Here the tap went up to ``delaynet_60_clk``, next to the root,
and the stage's estimate put the SRAM 5.5 ps before the flop mean. On
extracted parasitics it arrives 45.3 ps before the mean at the start of
the final stage and 52.4 ps before it at the end (339.1 against
391.5 ps), because the estimate is pessimistic for its long tap wire.
The balance rounds at global route correct the flop groups on
global-route parasitics, but the SRAMs form no group there.

Paths into ``u_buffer.u_macro_high`` had 43.8 ps of setup slack and
paths out of it 608.5 ps, so a later SRAM clock costs setup nothing.

Fix (commit d8182f8): after the balance rounds, global route measures
each SRAM clock pin against the mean flop arrival on its own parasitics,
puts delay buffers in front of an SRAM's own buffer where it is more
than half a buffer early, and takes out such buffers where it is late.
Run release-1.0 is the clean pass of that flow.
