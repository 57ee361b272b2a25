.. ------------------------------------------------------------------
.. signoff-4.rst  Fourth pass, current RTL to global route
.. ------------------------------------------------------------------

##########################################
Run signoff-4: current RTL to global route
##########################################

The fourth pass ran ``make`` stage by stage in the main checkout, with
the build under ``/var/cache``, on the RTL of signoff-3. Synthesis and
placement ran at commit 4f49e9c with 4 threads (select registers kept
apart, the smoothing unit mapped with one restructuring round), the
clock tree at 014781f with 6 threads (SLVT buffers, leaf nets split at
the SRAMs), and global route at the same commit with 12 threads (hold
repair bounded to 200 passes). Detailed routing was not started,
because setup at global route was still -83.3 ps.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
FF hold, flow SDC).

=======================  ==========  ============  ==========  ========================================
Stage                    Setup (ps)  TNS (ns)      Hold (ps)   Notes
=======================  ==========  ============  ==========  ========================================
Synthesis                n/a         n/a           n/a         96,357 cells
Floorplan                n/a         n/a           n/a         52.6% with taps
Placement                +4.8        0.0           n/a         end of setup repair, before legalizing
Clock tree, before       -93.2       -24.2         -68.1       787 delay buffers, 10 leaf nets split
Clock tree               -59.4       -14.3         +4.0        384 hold buffers, spread 56.2 ps at SS
Global route, before     -254.4      -98.2         -66.8       0 overflow, M2 52.0%, M3 43.8%
Clock balance at GR      -219.5      -96.2         -44.3       692 delay buffers in 4 rounds
After repair at GR       -83.3       -14.5         +5.9        2,147 hold buffers, 1,300 Vt swaps
=======================  ==========  ============  ==========  ========================================

Against signoff-3 the clock tree stage needs 384 hold buffers instead
of 4,356, and global route ends at -83.3 ps (TNS -14.5 ns) instead of
-119.4 ps (-43.0 ns), with hold met at both corners. Hold repair at
global route ended by itself after 2,147 buffers. The same flow on the
netlist of 00ff75b ended global route at -91.1 ps (TNS -26.3 ns), with
the old tree and the hold bound.

2  Worst path
=============

Before repair the worst path starts at a stored history register whose
output runs to the product pairs at 33.8 fF (226 ps at 431 ps of slew),
which ``repair_design`` buffers. After repair the worst paths run from
the pair results to the pivot registers of the same unit.

::

    581.66  clock network delay (propagated)   u_smooth_inv.g_pair[0].u_pair.joined_sum[30] (launch)
    510.57  clock network delay (propagated)   u_smooth_inv.pivot[17] (capture)
    -83.31  slack (VIOLATED)

The register arrivals on global-route parasitics, read again from the
stage's database, run from 527.8 to 618.9 ps, and half of the 2,232
leaf nets have their mean within 562.6 to 577.0 ps. The two registers
above differ by about 16 ps at nominal delay. The rest of the 71 ps is
the 5% OCV of each side on about 550 ps of clock path that the two
share only near the root, so the depth of the tree (13 to 17 buffers
and the gate, with the balance buffers) now costs more than its spread.

3  Tree settings tried for depth
===============================

Four settings of the tree builder were tried on signoff-4's stitched
database, each built with the SRAM hookup, the leaf split and the
balance of ``flow/cts.tcl`` but without repair, at SS alone (runs tree-d
to tree-g, trial scripts). The builder puts at least two buffers behind
every clock gate, even for 12 registers, and stops clustering at 15
sinks. The results are given in the following table, with the
builder's flop arrivals, the delay buffers of the balance and the SS
slack before repair.

=====================================  ==============  ===========  =============  ==============
Settings                               Builder (ps)    Balance      WNS (ps)       TNS (ns)
=====================================  ==============  ===========  =============  ==============
As committed (signoff-4)               342.0 to 440.5  787          -93.2          -24.2
Buffers every 100 um (tree-d)          326.8 to 431.1  891          -83.9          -19.1
Buffers every 50 um (tree-e)           342.0 to 440.5  972          -94.9          -25.3
Clusters of 30 within 60 um (tree-f)   356.0 to 440.6  777          -86.5          -15.9
Both of d and f (tree-g)               331.8 to 430.9  750          -90.6          -13.4
=====================================  ==============  ===========  =============  ==============

None moves the mean insertion by more than 9 ps, so none was taken into
the flow. The depth must come from the tree's structure (the levels
behind the gates and the balance buffers), not from these settings.

4  Skew in favour of the capture
===============================

The failing endpoints at global route were grouped by the leaf net of
the capturing register, to see whether delaying a leaf's clock could
close them. They are 575 endpoints on 153 leaf nets. On most of the
worst leaves the same registers also launch failing paths (launch slack
-2.8 to -56.4 ps on ``g_gate[5]`` and the ``stage_clk`` leaves of pair 1),
so a later clock moves the miss one stage on. Where the launch side has
slack (the term pipeline of the EESM, 82 to 508 ps), the hold slack at
FF of the same registers is 10 to 35 ps, which allows about 20 ps of
delay against misses of 52 to 77 ps. Skew alone therefore does not
close the stage, and no such delay was added.

::

    leaf {clknet_1_1__leaf_u_smooth_inv.g_gate[5].u_gate.gated_clk} 10 -83.3 -13.4 20.8
    leaf {clknet_leaf_13_u_smooth_inv.g_pair[1].u_pair.stage_clk} 9 -68.9 -56.4 13.5
    leaf clknet_leaf_19_u_eesm.u_term.pipe_clk 10 -76.6 111.9 16.5

(leaf net, registers, worst setup slack at its D pins, worst slack
launched from its registers, worst hold slack at FF, all in ps)

A second global route of the same clock tree database with
``-critical_nets_percentage 10`` (run gr-crit, trial) gave exactly the
same slack before repair (-254.4 ps, TNS -98.2 ns) and after the
balance (-219.5 ps), so the option changed no route here. It was
stopped there and not taken.

5  Next
======

* The data paths of pair 1's product stage and of the EESM's term
  pipeline, which miss on both sides of their registers at global route.
  The worst path into the term pipeline starts in the SINR engine
  (``u_engine.sinr_tag[10]``), whose buffer drives 58 loads at 47.9 fF
  (111 ps of slew) across the unit boundary into the product of the
  term, with 846 ps of data path and 86 ps between the two clock
  arrivals once OCV is applied (-76.6 ps).
* A shallower tree: fewer levels from the port to the gates, and less
  delay added by the balance, since every picosecond of insertion below
  the common point costs a tenth of it in OCV.
* Detailed route, extraction, the ECO stage and ``signoff run`` on the
  current RTL.

6  Not checked
==============

Detailed route, extraction, the ECO stage, sign-off and the project's own
checks on a routed database were not run on this pass.
