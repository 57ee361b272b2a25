.. ------------------------------------------------------------------
.. backend-trial.rst  First trials of stitching, clock tree and routing
.. ------------------------------------------------------------------

##########################################
Run backend-trial: tree and global route
##########################################

The back-end scripts (``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and
``flow/groute.tcl``) were tried on copies of two placements in
a scratch build folder, outside ``make``. Detailed routing, finishing,
GDS and the ECO stage ran on a small block of about 4,000 cells with the
six macros only. None of these figures comes from the committed flow in
one run, so they guide the next run and are not results.

On the earlier 60,000-cell placement (12 slices, before the covariance
and smoothing changes) the tree and its repair gave the figures in the
following table.

==========================  ==========  ==========
Figure                      Before      After
                            repair      repair
==========================  ==========  ==========
SS setup WNS (ps)           -225        -76
SS setup TNS (ns)           -15.8       -1.1
SS hold WNS (ps)            -43         +24
FF hold WNS (ps)            -47         +9
Register clock spread (ps)  n/a         66.6
==========================  ==========  ==========

Repair inserted 1,634 hold buffers. The SRAM clock pins arrived within
10 ps of the mean flop arrival. Global route of that placement had no
overflow on any layer (M2 41%, M3 32%), but setup repair there stalled at
-118 ps on one product-tree path of the smoothing unit and was stopped
after 30 minutes.

On the 100,000-cell placement, stitching made 8 chains of 1,792 or 1,793
flops in 7 seconds. The clock tree alone spread the register arrivals
over 96 ps at SS, above the 80 ps limit: each gated branch stayed within
about 20 ps, but the branch means ranged from 415 to 495 ps. The
balancing step of ``cts.tcl``, which converged on the small block (54 to
24 ps), did not converge here (99 ps with 295 buffers). Setup before
repair was about -238 ps, and the run was stopped.

The small block routed with no router violation and no antenna net in 27
minutes, ended at -6 ps of hold before the ECO stage, and streamed to GDS.
``scripts/scan_shift_sim`` passed on its 8 chains and failed with one
clock gate's SE held low.
