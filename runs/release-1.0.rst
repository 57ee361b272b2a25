.. ------------------------------------------------------------------
.. release-1.0.rst  Release 1.0 from a clean make signoff
.. ------------------------------------------------------------------

###########################################
Run release-1.0: clean make signoff, 1.0
###########################################

Run release-1.0 cloned commit d8182f8 into an empty folder, linked an
empty build folder and ran ``make signoff THREADS=12``, with
``SIGNOFF_FLAGS="--release --record"``. Every stage from synthesis to
the final stage and every own check ran, in 2 h 13 min wall time with a
peak of 42.9 GB (detailed route). The sign-off step itself stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``: the two flags cannot be given
together. ``signoff run -j 12 --release`` was then run alone on the same
build folder and checkout, with nothing rebuilt; its verdict is the
release verdict below. It compared its figures with the record of run
signoff-13, which d8182f8 holds.

Commit d8182f8 differs from signoff-13's flow (c0b98d3) by the SRAM
clock balance at global route, which run clean-1 showed was needed
(runs/clean-1.rst). Synthesis is not repeatable run to run (README,
known weaknesses), so this block is not clean-1's with one change: it
is another draw of the same flow from the same RTL.

1  Stages
=========

The flow's own figures at SS and FF with the flow SDC:

============================  ==========  ==========  ==========  ===============================================
Stage                         Setup (ps)  TNS (ns)    Hold (ps)   Notes
============================  ==========  ==========  ==========  ===============================================
Synthesis to stitching        n/a         n/a         n/a         95,127 cells; 17,196 flops in 8 chains of
                                                                  2,150 / 2,149
Tree                          -46.7       -10.15      -0.6 FF     register spread 58.7 ps; 332 delay buffers in
                                                                  front of early groups, 2 in front of early
                                                                  SRAMs; u_buffer.u_macro_high hung 4.2 ps before
                                                                  the flop mean
Global route, before repair   -72.2       -23.79      -14.8 FF
Global route, balanced        -70.2       -15.41      -14.9 FF    group means 445.9 to 496.1 ps before, 456.0 to
                                                                  482.5 ps after; 95 delay buffers in, 36 out;
                                                                  u_buffer.u_macro_high 21.4 ps early, one delay
                                                                  buffer, then 1.8 ps late
Global route, end             -15.8       -0.07       +8.9 FF
Second repair round           -8.2        -0.02       +10.0 FF
Detailed route, filled        -22.7       -1.11       -2.2 FF     0 violations, 1 h 11 min at 12 threads, peak
                                                                  42.9 GB; 613,976 um of wire
ECO stage (slew only)         -22.7       -1.11       -2.2 FF     no slew or capacitance miss: no round, no route
Final stage                   +0.3        0.0         +0.2 FF     21 of 91 trim trials kept (-22.7 to -0.4 ps),
                                                                  8 data swaps to SLVT (to +0.3 ps), 2 of 12 hold
                                                                  trim trials kept (-1.1 to +0.2 ps); +3.9 ps at SS
============================  ==========  ==========  ==========  ===============================================

The balance at global route moved ``u_buffer.u_macro_high`` from 21.4 ps
before the mean flop arrival to 1.8 ps after it. On the extracted block
its clock pin is still the early end of the register spread, but the
spread is 72.1 ps (clean-1: 89.7 ps). Detailed route lost 14.5 ps
against the second repair round's global-route figure, and the final
stage's trim and swaps won 23.0 ps.

2  Sign-off
===========

``signoff run -j 12 --release signoff/rlm_sinr.toml`` (signoff 1.6d)
ended in **SIGNOFF PASS** with the release bars applied: 29 checks
passed, frozen, antenna, rebuilt, levels and faults not applicable
(nothing frozen, no antenna rules in the kit, no rebuilt view, no
hardened block, no fault listed). The record check passed all 17 items
against signoff-13's figures. The run took 23 min 29 s at 12 threads,
beside the hand-off views and reports of the same build.
``runs/signoff.csv`` keeps signoff-13's figures, which the release
matched within the record's tolerance; the release run did not record.

=================  ==========================================================
Item               Figure
=================  ==========================================================
setup/func/SS      +0.3 ps, ``u_smooth_inv.pick_x1_a20`` to pair 1's
                   ``held_sum[16]``
hold/func/SS       +6.6 ps, ``scan_in[0]`` to ``u_smooth_inv.pivot[9]/SI``
hold/func/FF       +0.16 ps, ``u_smooth_inv.w31[17]`` to
                   ``u_smooth_inv.l20[34]/SI``
setup/func/TT, FF  +147.8 ps, +224.0 ps
shift mode         setup +6,470.3 ps at SS; hold as in ``func``
slew               worst 299.9 ps at SS (limit 320 ps), 0 pins over at any
                   corner in both modes
capacitance        worst 16.03 fF (limit 23.04 fF)
clock latency      405.7 / 311.1 / 258.8 ps (SS / TT / FF)
port skew          30.9 ps at SS, 20.9 ps at TT, 15.5 ps at FF (limit
                   44.45 ps), 324 port registers
clock slew         38.2 ps at TT (limit 60 ps)
IR drop            VSS 1.58%, VDD 1.14% (limit 3%)
power              79.36 mW at TT on the workload
routing            613,976 um, 1,056,720 vias, 0 violations, 0 opens
record             95,127 synthesized cells, cell area 16,405 um2,
                   109,619 placed cells, 58.3% final utilization
=================  ==========================================================

3  Own checks
=============

``make signoff`` ran the own checks after its stopped sign-off step
(``make -k``), on the same final database.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
utilization         pass    52.4% at the floorplan, 58.3% final
check_slvt          pass    16.2% (17,752 of 109,619 cells)
check_skew          pass    72.1 ps register clock spread at SS (limit 80 ps),
                            397.5 ps at ``u_buffer.u_macro_high/rclk`` to
                            469.6 ps at pair 0's ``held_sum[13]``
scan_shift_sim      pass    8 chains, 17,196 flops, 2,246 shift cycles
broadcast report    pass    least slack +44.1 ps in func (``m_axis_tready``
                            to ``u_smooth_inv.advance``); +6,518.1 ps in shift
latency             pass    57 cycles at most over 12 runs, 2,051 loads
reset_sim           pass    700 cycles checked after 4 edges of reset
==================  ======  ==================================================

The advance and broadcast report (``make broadcast-report``) at SS in
``func`` mode, the worst setup slack from and to each object in the last
two columns::

    object                bits  registers  scan_in  clock_gates   logic  buffers  inverters    from_ps      to_ps
    advance                  1          0        1            0       2        1          1      471.2       77.6
    u_ingest.advance         1          0        1            0      36        2          1      168.5       44.5
    u_cov.advance            1          0        1            0      19        1          1      375.9       45.5
    u_smooth_inv.advance     1          0        1            0     233        9          1      105.3       44.1
    u_engine.advance         1          0        1           11     326       14          1       78.2       79.8
    u_eesm.advance           1          0        1            4      34        3          1      323.2      119.2
    u_output.advance         1          0        1            0       2        1          1      451.6      168.7
    u_engine.broadcast     288       2880      288            0       0      210        288      527.3      356.6

4  Hand-off
===========

``make handoff handoff-checks test-handoff-checks port-report
clock-tree-report power-report picture-routed`` ran at 12 threads on the
release database. Every view check passes (LEF 7 items, netlist 109,625
instances of 141 cell types, Liberty 881 items at each corner, largest
arc difference 0.4 ps), and all 24 fault cases fail as they should.
doc/integration.rst, the clocking section of the specification, the
README and its picture give these figures.

5  Outcome
==========

One clean build of commit d8182f8 passes every check of ``signoff run
--release`` and every own check of that commit. Release 1.0 is still not
signed off: that commit's latency check measured the factor's write into
the bank, and measured at the broadcast register, as the specification
asks, its RTL misses the factor latency target (516 cycles at most
against 57; run record release-1.0-latency). Its margins are thin: setup +0.3 ps at SS and hold +0.16 ps at
FF, both won in the final stage's clock trim, so a chip-level run
should time the block's hold again with its own margin.
