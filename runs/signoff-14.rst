.. ------------------------------------------------------------------
.. signoff-14.rst  Clean make signoff of the flow-control change
.. ------------------------------------------------------------------

###############################################
Run signoff-14: clean make signoff of 6f8d4ef
###############################################

Run signoff-14 cloned commit 6f8d4ef (the RTL of run record
``admission-fix``, with the covariance hold fields and the sorted
synthesis) into an empty folder, linked an empty build folder and ran
``make signoff THREADS=12``. Every stage from synthesis to the final
stage ran in 3 h 15 min, with a peak of 41.7 GB in detailed route.
Two runs of synthesis in scratch folders and the run's own gave the same
netlist byte for byte (96,870 cells).

1  Stages
=========

The flow's own figures at SS and FF with the flow SDC are given in the
following table.

============================  ==========  ==========  ==========  ===============================================
Stage                         Setup (ps)  TNS (ns)    Hold (ps)   Notes
============================  ==========  ==========  ==========  ===============================================
Synthesis to stitching        n/a         n/a         n/a         96,870 cells; 52.9% with taps at the floorplan
Tree                          -71.4       -13.77      -4.7 FF     register spread 49.8 ps; 287 delay buffers in
                                                                  front of early groups, 2 in front of early SRAMs
Global route, before repair   -114.1      -27.23      -24.6 FF    group means 442.6 to 476.4 ps before the
                                                                  balance, 445.3 to 473.4 ps after;
                                                                  ``u_pair0_high`` 16.9 ps early, one delay
                                                                  buffer, then 2.7 ps early
Global route, end             -19.1       -0.14       -8.8 FF     1,162 hold buffers
Second repair round           0.0         0.0         +10.0 FF    19 hold buffers
Detailed route, filled        -18.6       -0.42       -18.1 FF    0 violations, 1 h 27 min at 12 threads, peak
                                                                  41.7 GB; 636,794 um of wire
ECO stage (slew only)         -18.6       -0.42       -18.1 FF    no slew or capacitance miss: no round, no route
Final stage                   +0.6        0.0         -14.6 FF    19 of 84 setup trim trials kept (-18.6 to
                                                                  +0.5 ps), 16 of 34 hold trim trials kept
                                                                  (-18.1 to -14.6 ps); +4.0 ps at SS
============================  ==========  ==========  ==========  ===============================================

Detailed route turned the second round's +10.0 ps of hold at FF into
-18.1 ps, all of it at the inputs of the history SRAM
``u_smooth_inv.u_history.u_pair0_high``. On the extracted block that
SRAM's clock pin comes 69 ps after the launch flops' at FF, where global
route had it 16.9 ps early and padded it by one delay buffer. The
global-route parasitics misread the SRAM's clock tap wire, as they did
for ``u_buffer.u_macro_high`` in run clean-1, this time the other way.

2  Sign-off
===========

``signoff run -j 12 signoff/rlm_sinr.toml`` (signoff 1.6d) failed three
checks, each listed in ``signoff/pending``::

    FAIL  design       13 of 14 items passed
          fail bench/runs: 15 runs (at most 12)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.014567 ns (at least 0),
          u_smooth_inv.sweep_address[4]$_SDFFE_PP0P_/QN to
          u_smooth_inv.u_history.u_pair0_high/addr_in[4];
          31 of 35816 endpoints miss, by 0.1473 ns in all
    FAIL  clocks       7 of 10 items passed
          fail port_skew/func/SS/clk: 0.059907 ns (at most 0.04445),
          u_smooth_inv.mean_total[14]$_DFF_P_/CLK at 0.4616, mean 0.4017;
          1 of 324 port registers over

* The run list had grown to 15 runs with the cases of the change.
  Commit 3d9c00a puts the new cases after existing ones in the same run
  (``+then``), so the list has 12 runs again, with the same cases.
* The hold miss is the one of section 1, in both modes (the shift mode
  times the same paths at FF).
* ``u_smooth_inv.mean_total[14]`` is the head of chain 2 (its SI is fed
  from ``scan_in[2]``), so sign-off counts it as a port register. Its
  clock arrives 59.9 ps after the port registers' mean at SS. The final
  stage's port-skew guard leaves the ``scan_in`` ports out and counts 316
  port registers, so it neither saw nor weighed this register.

Setup passes at every corner in both modes, and so do DRC, LVS, IR drop
(``ir`` passes), electrical, equivalence and the RTL comparison.

3  Next
=======

``ECO_REPAIR = hold`` (commit 3c20246) runs the ECO stage's round on hold
alone. On this block's filled database it found 335 endpoints below the
10 ps margin at FF, inserted 58 hold buffers and gave 1,803 nets new
guides (3 min at 4 threads, run eco-h1). Its route and the final stage
were not run. The port register needs a change of its own: the guard
must count the chain heads, and the head of chain 2 needs its clock moved
toward the mean or another head.
