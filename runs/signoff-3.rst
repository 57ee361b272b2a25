.. ------------------------------------------------------------------
.. signoff-3.rst  Third pass, current RTL to global route
.. ------------------------------------------------------------------

##########################################
Run signoff-3: current RTL to global route
##########################################

The third pass ran ``make`` stage by stage in a clone of main, with the
build kept under ``/var/cache``, on the RTL with the factor bank, the
advance copies and per-word register names, the frozen outline and the
new power grid. Synthesis and placement ran at commit 6248d1a with 6
threads, the clock tree at 2f3e264 with 8 threads, and global route at
c200d23 (clock balance on global-route parasitics, layer RC fitted
to extraction, setup repair of the worst quarter, ``repair_design`` after
hold repair) with 10 threads. Detailed routing was not started, because
setup at global route was far from met. The area mapping of place-a1b
joined main after this run's synthesis, so its netlist is the one before
it.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
FF hold, flow SDC).

=======================  ==========  ============  ==========  ========================================
Stage                    Setup (ps)  TNS (ns)      Hold (ps)   Notes
=======================  ==========  ============  ==========  ========================================
Synthesis                n/a         n/a           n/a         100,558 cells, 17.1% SLVT
Floorplan                n/a         n/a           n/a         54.8% with taps (15,019 um2 of cells)
Placement (place-a0)     -2.4        -0.005        +12.1       same netlist, placed alone with 1 thread
Clock tree, before       -147.4      -47.5         -43.0       786 delay buffers in 5 balance rounds
Clock tree               -93.9       -39.4         -9.3        4,356 hold buffers, RSZ-0064 left misses
Global route, before     -255.9      -121.8        -44.2       0 overflow, M2 53.8%, M3 44.5%
Clock balance at GR      -251.0      -118.2        -56.3       1,091 delay buffers in 6 rounds
Setup repair at GR       -119.4      -43.0         n/a         2,545 resized (2,298 Vt swaps), 65 buffers
=======================  ==========  ============  ==========  ========================================

2  Clock balance at global route
================================

The balance rounds on global-route parasitics brought the group means
from 538.6 to 659.8 ps down to 691.4 to 716.9 ps, a spread of 25.5 ps
against 121.2 ps, but setup moved only from -255.9 to -251.0 ps. The
worst path shows why. It runs from a late register in a large group to
an early one in another, and the spread inside the groups, not between
their means, sets it.

::

    763.48  clock network delay (propagated)   u_smooth_inv.step[12] (launch)
    616.20  clock network delay (propagated)   u_smooth_inv.g_pair[1].u_pair.held_sum[44] (capture)
    -251.01 slack (VIOLATED)

The skew report at global route gives 771.4 ps at a register against
493.8 ps at a clock gate's clock pin. The delay buffers also raised the
insertion by about 60 ps, which costs 6 ps of OCV on every path. The
balance of group means alone therefore does not serve.

The clock tree database was then routed globally once more in a
separate session and its register arrivals read per clock group, on
both estimates. The results are given in the following table.

==========================  ===================  =====================
Figure                      Placement estimate   Global-route estimate
==========================  ===================  =====================
Register arrivals (ps)      506.4 to 573.8       548.0 to 720.0
Group means (ps)            532.3 to 564.4       550.8 to 678.2
Groups over 40 ps inside    1 of 204             5 of 204
Ungated flops (1,018)       34.0 ps inside       119.2 ps inside
``u_cov`` hold_upper gate   51.2 ps inside       75.0 ps inside
==========================  ===================  =====================

Most gated groups hold within 30 ps once routed, but the 1,018 ungated
flops form one group that spreads over 119 ps, and the balance of group
means cannot narrow it.

Two balances were then tried on this globally routed clock tree database,
one with the groups as in the flow (gr-mean) and one with each leaf net
of the ungated flops as a group of its own (gr-leaf). Both ran on
global-route parasitics with the platform's layer RC. The results are
given in the following table.

==========================  ==============  ==============
Figure                      gr-mean         gr-leaf
==========================  ==============  ==============
Groups                      204             340
Rounds                      4               6
Delay buffers               1,193           3,134
Register arrivals (ps)      685.8 to 806.1  789.7 to 878.0
Ungated flops (ps)          686.8 to 806.1  802.3 to 849.6
SS setup slack (ps)         -267.5          -245.7
==========================  ==============  ==============

Balancing the leaves narrows the spread from 120 to 88 ps and gains 22
ps of slack, but it costs 1,941 more buffers and 70 ps more insertion
delay, because each buffer in front of a leaf also loads the net that
feeds its neighbours, so the latest leaf moves up in every round. It was
not kept. Delay added to early groups does not close the spread, and the
tree itself must be built with arrivals that hold once routed.

3  Data path
============

The same path has 958 ps from clock to data against 843 ps available,
so it misses by 115 ps even without skew. The launching register
``step[12]`` drives 83 loads through a tree of three buffers, and an
``OA222x2`` in the selection of the product pairs takes 227 ps at SS.
Setup repair at global route took the worst slack to -119.4 ps, mostly
by moving 2,298 cells to SLVT.

4  Hold repair
==============

Hold repair at global route found 3,141 endpoints, most of them scan
inputs, and mended all but one within about 600 moves. It then stayed on
``u_smooth_inv.g_stored[2].group[60]`` at -0.005 ps for more than 1,000
further moves, adding a buffer in each. The run was stopped there, and
its database was not written.

5  Next
=======

* Balance the ungated flops per leaf net, and build the tree so that
  arrivals hold within each clock group after routing, instead of
  balancing group means only.
* Stitch the scan chains in the order of the clock groups after the
  tree, since hold buffers on the scan inputs are most of the hold
  repair (10,394 of 10,921 in run cts-a).
* Bound hold repair (buffer count, passes) so that one endpoint cannot
  hold the stage.
* Register the selection of the product pairs from ``step`` per pair,
  where the report shows 958 ps of data path.

6  Not checked
==============

Detailed route, extraction, the ECO stage, sign-off and the project's own
checks on a routed database were not run on this pass.
