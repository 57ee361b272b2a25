.. ------------------------------------------------------------------
.. signoff-12.rst  Pass with the SRAM clock taps and room on M6
.. ------------------------------------------------------------------

############################################################
Run signoff-12: tree of cts-s2 and room on M6 over the SRAMs
############################################################

The pass rebuilt the block from signoff-9's placed and scan-stitched
database (``stitch.odb``) with two changes since signoff-9:

* the tree stage of commit 0cb1795, which hangs the SRAM clock pins on
  the tree after the balance and moves branch buffers whose loads all
  lie across an SRAM (run cts-s2, runs/clock-spread.rst);
* commit 408c63d, which takes the 15% capacity cut off M6 in global
  route, since M6 is the only east-west layer over the SRAMs and clock
  and signal nets went round the history SRAM ``u_pair1_high`` when it
  was full there (probes gr-b0 and gr-m6, section 5 of
  runs/clock-spread.rst).

The stage scripts also share their session, fill, extraction and view
code in ``flow/backend_common.tcl`` since commit bd29aa6, which changes
no command. The pass ran the flow of commit 408c63d through ``make``: the tree at 4 threads, global route and the
second repair round at 6, detailed route, the ECO stage (its repair
round left out, ``ECO_REPAIR=0``), the final stage and ``make signoff
SIGNOFF_FLAGS=--record`` at 12. The global route was first started
without the M6 change and stopped after 13 minutes, when the probe
gr-m6 had shown the cause; the tree stage was not run again.

1  Stages
=========

The following table gives the flow's own figures at SS and FF with the
flow SDC, against signoff-9's.

============================  ==================  ==================  ==========  ===============================================
Stage                         Setup (ps)          TNS (ns)            Hold (ps)   Notes
============================  ==================  ==================  ==========  ===============================================
Tree (cts-s2)                 -52.0 (-48.4)       -7.05 (-5.9)        +1.9        register spread 38.2 ps (52.8 ps), as cts-s2
Global route, before repair   -81.9 (-136.5)      -24.3 (-44.1)       -15.8       804,148 um of guides, 4 extra iterations
                                                                                  (850,580 um and 11 in gr-b0)
Global route, balanced        -83.7 (-147.4)      -22.8 (-56.9)       -21.1       group means 438.6 to 498.9 ps before the
                                                                                  balance, 443.5 to 474.7 ps after it; 35 delay
                                                                                  buffers in, 47 out
Global route, end             -7.9 (-56.8)        -0.04 (-5.0)        +8.7        464 hold buffers (1,736)
Second repair round           -5.7 (-45.8)        -0.03 (-4.5)        +10.0       130 hold buffers (272), 28 slew buffers
Detailed route, filled        -21.9 (-71.5)       -1.81 (-13.3)       +2.1        0 violations after 7 passes, 1 h 9 min, peak
                                                                                  40.9 GB; 615,553 um of wire (654,130 um)
Final stage                   +1.2 (-26.5)        0.0 (-0.73)         +0.5        19 of 88 trim trials kept (-21.9 to 0.0 ps),
                                                                                  11 data swaps, 1 slew swap; 32 slew pins
============================  ==================  ==================  ==========  ===============================================

Detailed route lost 16.2 ps against the second repair round's
global-route figure (signoff-9: 25.7 ps). The route passes ended with
25,146, 2,593, 1,456, 24, 11, 11 and 0 violations. The worst path at
the second repair round and after extraction runs from
``u_smooth_inv.pick_y0_root`` to pair 0's ``joined_sum``: its launch
clock arrives 92.6 ps (global route) and 103.1 ps (extracted) after its
capture clock. The final stage's clock trim took setup from -21.9 to
0.0 ps, and its data swaps to +1.2 ps. The trim kept port skew between 15.6 and 24.6 ps on the flow's late
arrivals (window 44.45 ps).

2  Sign-off
===========

``signoff run -j 12 --record`` (signoff 1.6d) ended in SIGNOFF FAIL with
26 checks passed. It failed only because of the stale pending row:

* slack: every item passes; setup +1.2 ps and hold +0.5 ps in the
  record (``setup_slack_ns=0.001173``, ``hold_slack_ns=0.00054``). The
  one failed item is ``pending/*``: nothing fails under the pending row
  ``rlm_sinr:slack``, which is removed;
* electrical (open): slew over 320 ps on 32 pins at FF in both modes,
  worst 334.9 ps at ``u_smooth_inv.n32257/A1``. SS and TT pass.

Every pin over the limit is a load of ``net18180``, where ``place18212``
(BUFx10, SLVT), a buffer of placement's repair, carries
``read_pending`` of the history to 102 gates in front of its
``read_data`` registers. The net carries 88.8 fF; the slew is 106 ps at
the driver and 314 to 335 ps at the far loads, so the wire sets it and
neither a Vt swap nor a larger driver mends it. Signoff-9 had the same
net over the limit, where the placement estimate read 131.5 ps for it.

Figures recorded in ``runs/signoff.csv``: 95,127 synthesized cells, cell
area 16,356 um2 (signoff-9: 16,601), 615,554 um of wire (654,131),
79.1 mW (81.0), setup +0.001 ns, hold +0.001 ns. Clocks, IR, LVS, DRC,
routing, equivalence and the rest pass. The run took 23 min at 12
threads.

3  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          pass    72.7 ps register clock spread at SS (limit 80 ps),
                            395.0 ps at ``u_ingest.first_index[4]`` to 467.7 ps
                            at ``u_smooth_inv.partial32[27]`` (signoff-9:
                            132.6 ps)
check_slvt          pass    16.1% (17,535 of 109,141 cells)
utilization         pass    52.4% at the floorplan, 58.2% final
scan_shift_sim      pass    8 chains, 17,196 flops, 2,246 shift cycles
broadcast report    pass    least slack +69.5 ps in func (``u_smooth_inv.advance``
                            to pair 0's result gate enable)
latency             pass    57 cycles at most over 12 runs, 2,051 loads
reset_sim           pass    700 cycles checked after 4 edges of reset
==================  ======  ==================================================

The advance and broadcast report (``make broadcast-report``) at SS in
``func`` mode, the worst setup slack from and to each object in the last
two columns::

    object                bits  registers  scan_in  clock_gates   logic  buffers  inverters    from_ps      to_ps
    advance                  1          0        1            0       2        1          1      511.1      150.6
    u_ingest.advance         1          0        1            0      36        1          1      143.0      167.8
    u_cov.advance            1          0        1            0      19        0          1      409.2      167.7
    u_smooth_inv.advance     1          0        1            0     233       10          1       69.5      167.3
    u_engine.advance         1          0        1           11     326       15          1      132.8      164.3
    u_eesm.advance           1          0        1            4      34        3          1      342.6      179.6
    u_output.advance         1          0        1            0       2        1          1      483.3      233.1
    u_engine.broadcast     288       2880      288            0       0      207        288      542.0      333.6

In ``shift`` mode the least slack is 6,634.3 ps (to ``advance``).

Hold buffers: the final database holds 10,675 (10,674 HB4xp67 and one
HB1xp67, most of them from the tree stage, which repairs hold with a
10 ps margin). Following each chain of hold buffers to the pins it
drives, 9,796 of them (92%) end at a scan input (``SI``) and 879 at
other pins, none at a port. Hold on the scan paths, where one flop's
``QN`` feeds the next flop's ``SI`` with no logic between, is what the
buffers pay for, so stitching the chains in the order of the clock
groups is the lever on their count and area. This count was taken with
a script outside the flow (an ``odb`` walk on signoff-12's
``final.odb``) and is not repeated by any target.

4  Outcome
==========

Setup, hold and the register spread pass for the first time on a routed
block. The cause of the spread and of most of signoff-9's setup loss was
the same: M6 over the history SRAMs had too little room in global route,
so clock nets and signal nets crossing ``u_pair1_high`` went round its
south end, on lower layers. With the cut off M6 the clock group means at
global route span 60 ps instead of 106 ps before the balance, global
route ends 48.9 ps better, and extraction 49.6 ps better.

The one class left is slew at FF on ``net18180``. Only new buffers on
that net mend it, and every ECO route so far has cost a full route from
guides (1 to 1.4 h) that moves setup by 5 to 15 ps, which the final
stage must then win back. Signoff-12 is the best routed block and the
reference for the hand-off views.
