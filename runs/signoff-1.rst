.. ------------------------------------------------------------------
.. signoff-1.rst  First full pass to GDS and sign-off
.. ------------------------------------------------------------------

####################################
Run signoff-1: first full pass
####################################

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 4f75c07 (the frozen RTL) with an empty build folder. Synthesis,
floorplan, power grid, scan swap, placement and stitching ran once. The
clock tree stage was started four times, and each restart took the
changed back-end scripts from a later commit into the clone, because its
setup repair did not end in reasonable time. The stages from the clock
tree on therefore ran with ``flow/cts.tcl`` and ``flow/groute.tcl`` of
commit d9c2834 and ``flow/eco.tcl`` of commit 47d5942, and detailed
routing was restarted at 14 threads. No RTL or constraint changed
between the restarts, so the earlier stages are those of a clean run of
either commit. The change of the admission limit (run record
``latency-fix``) came after this run.

Clock tree
==========

The tree builder treats the 192 clock gates as macro sinks and builds a
subtree under each. After the tree, the register clock arrivals at SS
(placement estimate) spread from 378 to 510 ps. The balance step of
``flow/cts.tcl`` put 177 delay buffers in front of early groups in one
round, then stopped because the latest group moved up by 17.6 ps, more
than half a buffer::

    cts: balance round 0, 196 groups, means 379.7 to 510.1 ps, 177 early, 20.0 ps a buffer
    cts: balance round 1, 196 groups, means 402.0 to 527.7 ps, 190 early, 23.1 ps a buffer

The spread at the end of the stage was 127.3 ps (401.4 to 528.8 ps), far
above the 80 ps target. The same step on a copy of the placement at 4
threads ran three rounds and reached 80.9 ps, so the stop rule rather
than the grouping limits it here.

The following table gives the timing of the stage with the flow SDC,
where ``scan_en`` is a free input.

=======================  ==============  ===============
Figure                   Before repair   After repair
=======================  ==============  ===============
SS setup WNS (ps)        -184.6          -163.2
SS setup TNS (ns)        -214.1          -168.8
SS hold WNS (ps)         -102.8          +17.7
FF hold WNS (ps)         -71.8           +9.4
Hold buffers             n/a             7,307
=======================  ==============  ===============

The worst setup paths of the flow SDC run from the ``scan_en`` port to the
SE pins of the clock gates, which are constant in both sign-off modes.
With the functional SDC the worst SS setup slack after the tree was
-117.3 ps (TNS -37.4 ns), on the first stage of the product pairs, whose
gated clock arrives about 110 ps before the launching flops of the
operand selection. Setup repair of every violating endpoint had run for
over an hour on 9,401 endpoints without moving the worst slack, and a
quarter of them for 45 minutes, so the stage now repairs only the worst
path, without the last-gasp phase.

Global route
============

Global route had no overflow on any layer (M2 44.7%, M3 35.6%, M4
27.2%, M5 11.6%, M6 13.6%, M7 1.1%), 820,717 um of wire and 107,303 nets,
in 3 minutes 20 seconds. Repair on the routed parasitics inserted 752
hold buffers. No net broke an antenna rule.

=======================  ==============  ===============
Figure                   Before repair   After repair
=======================  ==============  ===============
SS setup WNS (ps)        -213.1          -203.1
SS hold WNS (ps)         -27.7           +15.5
FF hold WNS (ps)         -31.9           +9.8
=======================  ==============  ===============

Detailed route
==============

Detailed routing started at 14 threads on the global-route database.
Pin access and track assignment took about 10 minutes, and the first
pass 48.7 minutes of elapsed time (9 hours of CPU, 35.8 GB at peak). It
left 28,412 violations, most of them on M2 (8,700 end-of-line keep-out,
6,090 to recheck, 1,782 shorts, 1,331 end-of-line spacing) and M3
(3,605 to recheck, 1,445 metal spacing). The wire came to 634,458 um with
1,104,109 vias::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1331      0    167      0    103      0     14
    Metal Spacing      127    560      0   1445      0    436      0    161
    Recheck             41   6090      0   3605      0    810      0    148
    Short                0   1782     44    380     26    342     42    159
    eolKeepOut           0   8700      0    612      0    584      0     75

The pass was stopped in the second routing iteration, at the end of the
working session, so no routed database, GDS, final netlist, ECO or
sign-off run came from it. Every check of the sign-off command that reads
those files stays open in ``signoff/pending``.

What failed and what follows
============================

The run showed four faults, each with its fix for the next pass.

* The clock tree spreads 127 ps over the registers. The balance step must
  keep balancing when the latest group moves, and the clock gates should
  sit nearer their registers, since the gated clock reaches the first
  stage of the product pairs about 110 ps before its operands launch.
* The flow SDC leaves ``scan_en`` free at the functional period, so the
  paths from it to the SE pins of the clock gates are the worst after the
  tree (-163 ps), though both sign-off modes hold ``scan_en`` constant.
  They are timed for nothing and draw the setup repair.
* Setup repair on thousands of skew-limited endpoints does not end in
  reasonable time. It is now bounded to the worst path after the tree
  and at global route.
* M2 carries most of the routing violations at 44.7% global-route usage.
  A stronger M2 adjustment in global route should come before the next
  detailed route, which at this size needs about two hours at 14 threads.

The following table compares the stages of the pass.

=================  ==========  ==========  ==========  =============
Figure             Placement   Tree        Global      Detailed
                   (ideal)                 route       route
=================  ==========  ==========  ==========  =============
SS setup WNS (ps)  -4.2        -163.2      -203.1      not reached
FF hold WNS (ps)   n/a         +9.4        +9.8        not reached
Hold buffers       0           7,307       8,059       not reached
Overflow           n/a         n/a         0           n/a
Violations         n/a         n/a         n/a         28,412 (pass 1)
=================  ==========  ==========  ==========  =============
