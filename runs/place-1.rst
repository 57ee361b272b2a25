.. ------------------------------------------------------------------
.. place-1.rst  First full-size placement with setup repair
.. ------------------------------------------------------------------

####################################
Run place-1: full-size placement
####################################

The full RTL at ``NUM_SLICES`` = 10 was taken through ``make
place_report`` at commit 5f17436 on 4 threads: synthesis, floorplan at
52% utilization, power grid, scan swap to SDFH, timing-driven global
placement, electrical and setup repair, legalization and the SS report.
It ran in 27 minutes.

The floorplan is given in the following table, from
``build/flow/reports/floorplan.txt``.

==================================  ======================
Item                                Value
==================================  ======================
Die                                 252.34 x 159.30 um
Core                                248.02 x 154.98 um
Cell area after the scan swap       13,785 um2
Flip-flops swapped to SDFH          14,751
Macros                              6,180 um2
Utilization with taps               52.3%
==================================  ======================

Three changes separate this run from the flow's earlier placements. The
adder map of the flow now reaches the pass that uses it, so adders are
mapped as Kogge-Stone trees instead of Yosys's default. The routing
layers are set before placement, so its wire estimates see M2 to M7
only. The place stage runs ``repair_timing -setup`` on the worst 20% of
the violating endpoints before legalization. The repair log shows the
effect::

    0*    |  -90.119 |  -17065.4 |  -34535.1 |   1452 | u_smooth_inv.g_pair\[0\].u_pair.joined_sum\[19\]
    final |  -52.797 |  -10280.3 |   -3487.8 |    302 | u_smooth_inv.g_pair\[0\].u_pair.forward\[10\]

The slack at SS after legalization, from
``build/flow/reports/place_paths.txt``, is given by unit in the
following table.

==============  =========  ==========  ========  =========
Unit            Endpoints  WNS (ps)    TNS (ps)  Failing
==============  =========  ==========  ========  =========
u_ingest        1,953      +106.7      0         0
u_cov           4,659      +29.3       0         0
u_smooth_inv    11,661     -55.8       -3,484.9  253
u_engine        22,062     -51.0       -755.6    58
u_eesm          3,717      +10.2       0         0
u_output        399        +140.2      0         0
top             684        +61.2       0         0
==============  =========  ==========  ========  =========

Placed cells are 99,968 (10,679 buffers), with 8.6% SLVT and 53.5%
utilization. Hold with an ideal clock is +12.2 ps. Global placement ended
with 130 overflowed tiles (0.11%) in its routability estimate.

The worst path runs inside a product pair of the smoothing and inversion
unit, from the carry word of the first stage through the final adder and
the saturation of the second stage into the forwarding copy of the result
(``forward[10]``), with about 770 ps of logic. The worst slice path is the
accumulator's add or subtract of a product. Both miss the placed target
of -45 ps by 6 to 11 ps. The next run repairs every violating endpoint
instead of the worst 20%, and the RTL fix that would give margin is a
third stage in the product pair, which the unit's latency allows.

Run place-2
===========

Run place-2 repeated the place stage on the same global placement with
the setup repair extended to every violating endpoint and 10 passes
(commit ab0ad54). It took 9.5 minutes for the place stage and the report.
The results are compared in the following table.

=====================  ==========  ==========
Figure                 place-1     place-2
=====================  ==========  ==========
WNS at SS (ps)         -55.8       -51.6
TNS at SS (ps)         -4,308      -2,752
u_smooth_inv WNS (ps)  -55.8       -51.6
u_engine WNS (ps)      -51.0       -48.8
Failing endpoints      311         184
SLVT share             8.6%        8.9%
Utilization            53.5%       53.6%
=====================  ==========  ==========

The repair cannot shorten the product pair's second stage further, so
the remaining 7 ps of the target wait for the RTL change described above.

Run place-3
===========

Two RTL changes followed from the paths above (commit 4f75c07). In the
product pair, the saturation test no longer waits for the sum. Bits 49 to
34 are tested for all zeros and all ones on the two addends, each bit
against the carry that the value needs, and only the carry into bit 34
chooses between the two outcomes. The 50-bit sum then only feeds the
final selection. A Yosys proof (``equiv_make``, ``equiv_simple``) showed
the pair equal to the previous one, and failed on a copy with one
comparison inverted. In the slice, a product to subtract is stored
inverted and the accumulator adds the missing one as its carry in, so the
accumulator is a plain add. The bench passed all twelve runs unchanged.

The flow ran from synthesis to the SS report on 4 threads in about 25
minutes. The synthesized netlist grew by 1,197 cells (96,990 in all),
mostly in ``u_smooth_inv`` and ``u_engine``, and the core grew with it to
249.75 x 156.06 um at 52.1% with taps. The results are compared in the
following table.

=====================  ==========  ==========
Figure                 place-2     place-3
=====================  ==========  ==========
WNS at SS (ps)         -51.6       -4.2
TNS at SS (ps)         -2,752      -17.6
u_smooth_inv WNS (ps)  -51.6       -4.2
u_engine WNS (ps)      -48.8       +13.4
u_cov WNS (ps)         +29.3       +42.0
u_eesm WNS (ps)        +10.2       +12.3
Failing endpoints      184         8
Placed cells           100,038     96,282
SLVT share             8.9%        11.3%
Hold, ideal clock      +12.2       +12.1
=====================  ==========  ==========

The eight failing endpoints are the first-stage registers of the product
pair (``joined_sum`` and ``joined_carry``), reached from the operand
selection flags (``pick_y0_forward0``, ``step``) through the product tree.
They miss by at most 4.2 ps, well inside the 45 ps placed target.
