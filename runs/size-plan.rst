.. ------------------------------------------------------------------
.. size-plan.rst  Cell plan and floorplan regions from measured sizes
.. ------------------------------------------------------------------

##############################################
Run signoff-3: cell plan and region sizes
##############################################

The unit sizes of the specification were still the estimates made
before synthesis, and its floorplan regions were sized from them (a
203 x 43 um south strip and 1,220 um2 for the smoothing and inversion
unit). The block synthesizes to about twice that, and the frozen core is
249.75 x 156.06 um. Both were corrected from run signoff-3 (commit
63c40f8, ``NUM_SLICES`` = 10). Its synthesis, floorplan and placed
database were read while the run was in its clock tree stage. No RTL or
script changed.

1  Sources
==========

The cells and areas per unit come from the run's
``reports/synth_cells.txt`` and ``reports/synth_stat_hier.txt``::

    instance          cells   area_um2   slvt
    u_smooth_inv      25238     3525.0  24.0%
    u_engine          47188     6643.5  12.5%
    total            100558    13841.8  17.1%

The macro positions and the fill of the core come from
``reports/floorplan.txt``::

    cells after scan swap           15018.6 um2
    flops to swap                     17159
    utilization with taps              54.8 %
    u_smooth_inv.u_history.u_pair0_high      2.160   74.208 MY
    u_buffer.u_macro_low            243.540   91.008 R0

The cells of each region were summed from ``placed.odb`` in OpenROAD
(one thread), by the unit prefix of each instance name and the region
that holds the instance's centre. The per-slice cost is the difference
between runs synth-12 and synth-10 (record ``synth-slices``), and the
factor bank's cost comes from record ``factor-bank``.

2  Diagnosis
============

The estimate of 49,000 cells counted the operators of each unit. The
netlist has 17,354 flops against about 10,400 planned, every one a
QN-only ``DFFHQNx1`` with 6,417 inverters at flop pins, 16,978 XOR,
XNOR and MAJ cells from Booth multipliers and Kogge-Stone adders, and
6,816 buffers from ABC. The factor bank added 3,872 cells after RTL
freeze. The smoothing and inversion unit is 2.8 times its estimate and
the SINR engine 2.2 times, and together they hold 72% of the cells.

The old region table put 1,220 um2 of smoothing and inversion cells into
the 21.6 um gap between the history pairs. The measured unit has
3,797 um2 after the scan swap, twice the gap. The history macros stand
at y = 74.21 um, so the south strip below them is 72.05 um high, not
43 um, and the east region is 126.76 um wide, not 80 um.

3  Change
=========

Section 2 of the specification now gives the planned cells per unit from
the measured counts, with the reasons per unit in a new section 2.2.
Section 8.2 gives the macro positions, the region sizes and the planned
and placed cells and utilization of each region, and section 8.5 the
region areas of the power table. Section 8.4 gives the pin pitch of the
frozen outline, and section 7 the chain length and the hold buffers
outside the plan.

The planned cells are given in the following table against the
estimates.

=====================  ========  ========  =========
Unit                   Estimate  Plan      Measured
=====================  ========  ========  =========
Ingest                 3,000     2,400     2,428
Covariance             10,000    13,500    13,502
Smoothing, inversion   9,000     25,200    25,238
SINR engine            21,000    47,200    47,188
EESM                   4,000     11,200    11,192
Output                 2,000     500       460
Top level              none      600       550
Total                  49,000    100,600   100,558
=====================  ========  ========  =========

The regions before and after are compared in the following table.

========================  ============  ===============  ==========  ===========  ===========
Region                    Size before   Size after       Area after  Planned      Placed
                          (um)          (um)             (um2)       utilization  utilization
========================  ============  ===============  ==========  ===========  ===========
South strip               203 x 43      249.75 x 72.05   17,994      21.9%        46.7%
West history pair         50.72 x 84    50.69 x 84.01    4,258       66.0%        72.8%
Smoothing and inversion   21.6 x 84     21.62 x 84.01    1,816       209%         42.9%
East history pair         50.72 x 84    50.69 x 84.01    4,258       66.0%        79.8%
Slices and buffer         80.0 x 84     126.76 x 84.01   10,649      74.5%        54.2%
========================  ============  ===============  ==========  ===========  ===========

The placer moved half of the smoothing and inversion unit and a third of
the SINR engine into the south strip.

4  Not checked
==============

The slice cost of 4,073 cells comes from the RTL of synth-12 and
synth-10 and was not measured again on the current RTL. The placed
figures are those before the clock tree and hold repair. The drop
estimate in section 8.5 still uses the pair gap and window densities of
the old text, and ``signoff/pending`` still gives the size miss as
99,779 cells from run place-5.
