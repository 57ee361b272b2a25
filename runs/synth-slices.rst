.. ------------------------------------------------------------------
.. synth-slices.rst  First synthesis and the choice of NUM_SLICES
.. ------------------------------------------------------------------

##########################################
Run synth-12 and synth-10: slice count
##########################################

The full RTL was synthesized with ``make synth`` (flow/synth.tcl, SS
corner, LVT with SLVT allowed, no DFFHQx4) twice, once at the default of
12 slices (commit 73e24b3, run synth-12) and once at 10 slices (commit
31f6025, run synth-10). Each ran in its own checkout with its own build
folder.

The cells per unit, as printed by the flow in
``build/flow/reports/synth_cells.txt``, are given in the following table.

=============  ==========  ==========  ==========
Unit           Estimate    synth-12    synth-10
=============  ==========  ==========  ==========
u_ingest       3,000       2,634       2,634
u_cov          10,000      13,233      13,356
u_smooth_inv   9,000       24,919      24,919
u_engine       21,000      49,985      41,839
u_eesm         4,000       11,436      11,492
u_output       2,000       460         460
top            0           547         547
Total          49,000      103,214     95,247
=============  ==========  ==========  ==========

Flip-flops are 15,723 at 12 slices and 14,339 at 10, with 214 and 192
clock gates. The cell area at 10 slices is 12,688 um2 without macros.

Every count from 10 to 13 slices keeps one RE every four cycles, and
every one lies above the 50,000-cell estimate. The slice count is
therefore set to 10, the nearest to the estimate, and all twelve bench
runs pass at that count with ``cycles_per_kre`` 4000. No function was cut
to reach a size. The count stays below the sign-off size bar of 1.5 times
100,000 cells.

The estimate is missed by a factor of about two. The largest shares are
the slices (about 3,400 cells each, of which about 700 are the flops of
the factor copy, the estimate copy and the whitened components), the four
28x19 product trees of the smoothing and inversion unit (about 6,500
cells a pair), and the EESM's constant multiplies and log2 interpolation.
The cell area sets the core at 52% utilization, so the outline grows with
it (section 7 of the specification). The size miss is listed in
signoff/pending under rlm_sinr_cells_estimate.
