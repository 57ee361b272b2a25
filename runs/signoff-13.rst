.. ------------------------------------------------------------------
.. signoff-13.rst  Pass with the slew-only ECO round
.. ------------------------------------------------------------------

#########################################################
Run signoff-13: slew-only ECO round on signoff-12's block
#########################################################

Signoff-12 left one class open: slew over 320 ps at FF on the 32 loads
of ``net18180`` (runs/signoff-12.rst, section 2). Only new buffers mend
that, so the ECO stage's repair round was run in its slew mode
(``ECO_REPAIR = slew``, merged in 2a47c2f), which repairs slew and
capacitance alone and leaves setup and hold to the final stage.

Run eco-s1 took signoff-12's filled block (``finish.odb``, the same
file) through that round, the route of its block from guides and the
final stage, each at 12 threads, in a worktree at commit e083a87, whose
flow scripts and SDC equal those of c0b98d3. Commit c0b98d3 makes the
slew mode the default. Its database, views and reports were then copied
into the main build, the ECO and final stamps renewed for c0b98d3, and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran the sign-off and
the own checks on them: that is run signoff-13.

1  Stages
=========

The following table gives the flow's own figures at SS and FF with the
flow SDC, on extracted parasitics.

==========================  ==========  ==========  ==========  ===============================================
Stage                       Setup (ps)  TNS (ns)    Hold (ps)   Notes
==========================  ==========  ==========  ==========  ===============================================
Filled block (signoff-12)   -21.9       -1.81       +2.1        36 electrical misses on routed parasitics, all
                                                                slew at FF, worst 338.0 ps at
                                                                ``u_smooth_inv.n32257/A1``
ECO round (slew only)       n/a         n/a         n/a         11 buffers on 9 nets (BUFx2 to BUFx8, LVT), 2 min
                                                                37 s; 726 nets get new guides
ECO route, extracted        -23.7       -1.72       +1.7        every wire destroyed and routed from guides:
                                                                0 violations after 7 passes, 58 min 24 s, peak
                                                                42.1 GB; 615,390 um of wire (615,553 um); no
                                                                slew or capacitance miss
Final stage                 +0.1        0.0         +2.8        17 of 85 trim trials kept (-23.7 to +0.1 ps),
                                                                no data swap; hold +3.4 ps at FF; no slew miss
==========================  ==========  ==========  ==========  ===============================================

The route from guides moved setup by 1.8 ps (signoff-12's filled block
-21.9 ps, this one -23.7 ps). The clock trim kept port skew between
15.9 and 26.6 ps on the flow's late arrivals (window 44.45 ps).

2  Sign-off
===========

``signoff run -j 12 --record`` (signoff 1.6d) ended in **SIGNOFF PASS**:
28 checks passed; frozen, antenna, rebuilt, levels, faults and record
were not applicable (nothing frozen, no antenna rules in the kit, no
rebuilt view, no hardened block, no fault listed, and record writes
rather than compares). The run took 21 min 35 s at 12 threads.

=================  ==========================================================
Item               Figure
=================  ==========================================================
setup/func/SS      +0.098 ps, ``u_smooth_inv.pick_x1_l30`` to pair 1's
                   ``joined_sum[19]``
hold/func/SS       +2.8 ps, to ``u_smooth_inv.partial21[34]/SI``
hold/func/FF       +3.4 ps, to ``u_engine.g_slice[5].u_slice.sum[23]/SI``
setup/func/TT, FF  +176.9 ps, +242.6 ps
slew, FF           worst 263.8 ps (limit 320 ps), 0 pins over in both modes
slew, SS           worst 271.8 ps, 0 pins over
capacitance        worst 13.86 fF (limit 23.04 fF), FF
clock latency      401.0 / 305.8 / 253.0 ps (SS / TT / FF)
port skew          22.2 ps at SS (limit 44.45 ps), 324 port registers
clock slew         37.7 ps at TT (limit 60 ps)
IR drop            VSS 1.58%, VDD 1.08% (limit 3%)
power              79.06 mW at TT on the workload
routing            615,390 um, 1,053,544 vias, 0 violations, 0 opens
=================  ==========================================================

Figures recorded in ``runs/signoff.csv``: 95,127 synthesized cells, cell
area 16,357 um2, 615,390 um of wire, 79.06 mW, setup +0.000098 ns, hold
+0.002794 ns.

3  Own checks
=============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check_skew          pass    70.9 ps register clock spread at SS (limit 80 ps),
                            395.1 ps at ``u_ingest.first_index[4]`` to
                            466.0 ps at ``u_smooth_inv.partial32[27]``
check_slvt          pass    16.1% (17,523 of 109,152 cells)
utilization         pass    52.4% at the floorplan, 58.2% final
scan_shift_sim      pass    8 chains, 17,196 flops, 2,246 shift cycles
broadcast report    pass    least slack +62.9 ps in func (``u_smooth_inv.advance``
                            to pair 0's result gate enable); +6,634.8 ps in
                            shift (to ``advance``)
latency             pass    57 cycles at most over 12 runs, 2,051 loads
reset_sim           pass    700 cycles checked after 4 edges of reset
==================  ======  ==================================================

The advance and broadcast report (``make broadcast-report``) at SS in
``func`` mode, the worst setup slack from and to each object in the last
two columns::

    object                bits  registers  scan_in  clock_gates   logic  buffers  inverters    from_ps      to_ps
    advance                  1          0        1            0       2        1          1      510.9      153.4
    u_ingest.advance         1          0        1            0      36        1          1      131.6      170.2
    u_cov.advance            1          0        1            0      19        0          1      408.6      170.4
    u_smooth_inv.advance     1          0        1            0     233       10          1       62.9      169.8
    u_engine.advance         1          0        1           11     326       15          1      127.8      166.4
    u_eesm.advance           1          0        1            4      34        3          1      347.9      182.0
    u_output.advance         1          0        1            0       2        1          1      483.3      235.5
    u_engine.broadcast     288       2880      288            0       0      207        288      543.2      333.1

4  Outcome
==========

Signoff-13 is the first run that signs off: every check of ``signoff
run`` passes and every own check passes. Its margins are thin: setup
+0.1 ps at SS, hold +2.8 ps. The clock trim of the final stage won the
last 23.8 ps, so any change upstream of the final stage moves the
result by about as much as the margin. Signoff-13's final database is
the reference for the hand-off views.
