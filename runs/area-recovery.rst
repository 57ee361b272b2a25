.. ------------------------------------------------------------------
.. area-recovery.rst  Cell area recovery in the frozen core
.. ------------------------------------------------------------------

#############################################
Runs synth-a1 to synth-a3: area recovery
#############################################

The factor bank filled the frozen core (38,976 um2) beyond the 52%
starting utilization of the specification. Three changes to the mapping
and to the floorplan were tried on the RTL of commit a55e318, each with
``make synth`` and ``make floorplan`` in a checkout of its own. None of
them changes the logic. The most promising netlists were placed with
``make place`` and ``make place_report`` at one thread, as was an
unchanged checkout for reference (place-a0). One point of utilization is
390 um2 of cell area.

1  Where the area is
====================

The reference netlist has 100,558 cells and 13,841.8 um2 without the
macros, which gives 54.8% with taps at the floorplan. Its largest shares
are listed in the following table, from ``synth_stat.txt``.

==========================  ========  ===========  ======
Cells                       Count     Area (um2)   Share
==========================  ========  ===========  ======
DFFHQNx1 flip-flops         17,159    5,003.6      36%
Buffers                     6,815     518.0        4%
Inverters                   9,506     416.6        3%
Other logic                 67,078    7,903.6      57%
==========================  ========  ===========  ======

Every flop is already of the smallest size, and the scan swap adds
1,176.8 um2 to them at the floorplan. There is one tie cell of each
kind. The buffers are fanout trees that ABC builds for at most 10 loads
(5,956 of them drive exactly 10). The factor bank has no duplicated
cells, since each of its eight entries is clocked by its own gate.

2  Attempt 1: one mapping pass
==============================

The stock speed script of ABC runs five rounds of ``&syn2``, ``&if -g``
and ``&synch2`` before mapping with ``&nf``, and then sizes the critical
paths up without a delay target. The rounds balance the logic for depth
in unit delays, which the library does not reward. Attempt 1 replaces
the script for every unit with one choice computation and one ``&nf``
mapping, followed by the same buffering and by sizing bounded at the
clock period (``upsize -D`` and ``dnsize -D`` of 889 ps). ABC printed the
following figures for the three largest units::

    speed script   u_engine      Area = 3986.51   Delay = 813.35 ps
                   u_eesm        Area = 1119.02   Delay = 892.89 ps
                   u_cov         Area = 1385.39   Delay = 644.77 ps
    attempt 1      u_engine      Area = 3345.45   Delay = 779.01 ps
                   u_eesm        Area =  987.05   Delay = 837.22 ps
                   u_cov         Area = 1088.25   Delay = 539.71 ps

The netlist lost 1,018 um2 (2.6 points). ABC's delays fell with the
area, but they did not hold once the cells were placed. The sizing bound
let ``dnsize`` slow every path up to the period in ABC's model, and the
SLVT share fell from 17.1% to 6.4%. The netlist of attempts 1 and 2
together (place-a2) entered the setup repair at -148.6 ps on 773
endpoints, where the reference entered at -53.1 ps on 240, and ended at
-52.0 ps. Its worst paths end in the EESM term
(``u_eesm.u_term.scale_high[33]``) and in the product pairs of the
smoothing unit. The units with slack gained margin instead, as the
following table of placed slack shows.

==============  ==============  ==============
Unit            place-a0 (ps)   place-a2 (ps)
==============  ==============  ==============
u_ingest        +138.4          +113.7
u_cov           +35.8           +104.4
u_smooth_inv    -2.4            -21.3
u_engine        +19.7           -2.4
u_eesm          -0.5            -52.0
u_output        +146.8          +176.2
top             +97.3           +95.2
==============  ==============  ==============

The single pass is therefore kept for the units with slack only
(``relaxed_units`` in flow/config.tcl: u_ingest, u_cov and u_output),
with the unbounded sizing of the speed script. The smoothing unit, the
engine, the EESM and the top keep the speed script. This variant is
called 1b. It saves 395 um2 (1.0 point) against the reference.

3  Attempt 2: Brent-Kung carry trees
====================================

Every adder was mapped as a Kogge-Stone tree. Attempt 2 maps the
arithmetic of the units with slack with Yosys's own Brent-Kung tree
before the fine pass, and the Kogge-Stone map still reaches the other
units. The gain is small, because the covariance engine accumulates in
carry-save form and has only two carry-propagate adders (21 and 28
bits), and the ingest has none wider than 8 bits. On top of attempt 1,
u_cov fell from 1,522.7 to 1,471.1 um2 and the whole netlist by
70.3 um2 (0.2 points). Differences of about 20 um2 in units that were
not changed come from ABC's order of work and are noise.

4  Attempt 3: synthesis buffers at the floorplan
================================================

Global placement removed every synthesis buffer (``remove_buffers``),
and the electrical repair rebuilt the trees from placed wires, so ABC's
buffers were counted in the starting utilization and nowhere after it.
They are now removed in flow/floorplan.tcl before the core is measured,
and global placement no longer does it. On the netlist of attempts 1
and 2 the floorplan log showed::

    [INFO RSZ-0026] Removed 4614 buffers.
    utilization with taps              51.1 %

The gain is 336.4 um2 on that netlist and 478.1 um2 (6,228 buffers,
1.2 points) on that of variant 1b. The power grid and the scan swap do
not read the buffers, so the placed netlist is the same apart from the
order of its instances. Placement still differs slightly, and the three
placements of variant 1b (section 5) spread from -2.6 to +0.8 ps.

5  Results
==========

The synthesis and floorplan figures of each netlist are given in the
following table. Cells and area are those of ``synth_cells.txt``,
without the macros, and utilization includes the taps. The figures of
synth-a3 are those left after the floorplan removed the buffers. The
netlist of synth-a1b keeps its buffers until the floorplan as well.

==========  ============================  ========  ===========  ======  ==========
Run         Netlist                       Cells     Area (um2)   SLVT    Floorplan
==========  ============================  ========  ===========  ======  ==========
place-a0    Reference (a55e318)           100,558   13,841.8     17.1%   54.8%
synth-a1    Attempt 1                     88,292    12,823.4     6.4%    52.2%
synth-a2    Attempts 1 and 2              87,631    12,753.1     6.3%    52.0%
synth-a3    Attempts 1, 2 and 3           83,017    12,416.7     6.3%    51.1%
n/a         Variant 1b and attempt 2      96,394    13,446.4     17.7%   53.8%
synth-a1b   Variant 1b, attempts 2, 3     96,394    13,446.4     17.7%   52.5%
==========  ============================  ========  ===========  ======  ==========

The placed figures are given in the following table, at the SS corner
with an ideal clock, from ``place_timing.txt``. Every run used one thread
except the one marked. The two unnamed rows ran an earlier copy of the
scripts, whose synthesis differs from the committed one in comments only.

=========================================  ========  ========  ========  ======  ===========
Run                                        Cells     WNS (ps)  TNS (ps)  Hold    Utilization
=========================================  ========  ========  ========  ======  ===========
place-a0, reference                        100,289   -2.4      -4.8      +12.1   55.0%
place-a2, attempts 1 and 2                 91,982    -52.0     -792.8    +12.1   53.2%
Variant 1b and attempt 2                   96,298    -1.4      -6.2      +12.1   54.0%
Variant 1b, attempts 2, 3 (two threads)    96,364    -2.6      -12.2     +12.1   54.0%
place-a1b, variant 1b, attempts 2 and 3    96,310    +0.8      0.0       +12.1   54.0%
=========================================  ========  ========  ========  ======  ===========

Variant 1b with attempts 2 and 3 is kept. The worst paths stay in the
product pairs of the smoothing unit, which is mapped as before, and the
three units mapped for area gained slack (u_cov from +35.8 to
+173.7 ps). Place-a1b ran the committed scripts under the conditions of
place-a0. The placed core is 54.0% full, inside the 2.5 points that
``check_floorplan.tcl`` allows, so its pending row is removed. With the
row still listed, the check failed on the placed database as it should::

    FAIL  utilization    passes, so its row check_floorplan_utilization must leave the pending list: 54.0% of the core (target 52% within 2.5 points)

Without the row, the check and ``check_utilization.tcl`` (with the
placed database standing in for the final one) printed::

    PASS  utilization    54.0% of the core (target 52% within 2.5 points)
    utilization_floorplan_pct 52.5 (94818 cells, core 38976.0 um2)
    utilization_final_pct 54.0 (101336 cells, core 38976.0 um2)

The fault tests of ``scripts/test_checks.sh`` had used the miss itself.
They now unplace the history macros for the utilization fault, and
unplace the logic gates under a pending row of their own for the OPEN
case. On the stitched database of place-a1b every floorplan item
passed, and the tests printed::

    PASS  unplaced_history: FAIL  utilization    39.6% of the core (target 52% within 2.5 points)
    PASS  utilization_open: OPEN  utilization    37.8% of the core (target 52% within 2.5 points) (pending: logic gates unplaced for the test)

The rest of attempt 1 is limited by timing. The speed script's
restructuring and SLVT upsizing are what meet the EESM term, the
smoothing unit and the slices, and a further 620 um2 lies there.

6  Not checked
==============

The changes are in the mapping and in the place of one flow step, so
the top-level simulations and the equivalence checks were not run on
the new netlist. The stand-alone synthesis of the smoothing unit
(tests/unit/smooth_inv) still uses the speed script, as the flow does
for that unit. The reference placed at -2.4 ps where place-5 placed an
older netlist at -31.3 ps, so the comparison holds between the runs of
this record only. Clock tree, routing and sign-off were not run.
