.. ------------------------------------------------------------------
.. clock-trim.rst  Clock trim by Vt swaps on the extracted block
.. ------------------------------------------------------------------

#########################################################
Runs trim-1 to trim-3: clock trim on the extracted block
#########################################################

1  Why
======

On the routed block of signoff-7 the registers' clock arrivals at SS
(flow SDC, extracted parasitics, late arrivals) spread from 546.1 to
655.7 ps, and the means of the 204 clock groups from 547.5 to 604.0 ps,
while the balance rounds of global route had levelled the group means
to within 22.3 ps on global-route parasitics. The worst setup path,
from ``u_smooth_inv.pick_y0_root`` to pair 0's ``joined_sum[32]``, had
its capture clock 151.8 ps before its launch clock with the 5% derates.
The late end of the spread sits behind three level-4 nets of the free
register tree (``clknet_4_6_0_clk_regs``, ``_4_4_0`` and ``_4_7_0``),
whose wires of 130 to 160 um, mostly on M5, delay their last leaf
buffers by 43 to 61 ps (probe of the clock nets' wire delays on
signoff-7's final database). Clock paths there are 17 to 22 cells deep.

An LVT and an SLVT cell share their layout, so a clock buffer or gate
can be swapped on the routed block without a new wire, and the
extracted parasitics stay exact. A swap from SLVT to LVT delays every
register below the cell by a few picoseconds.

2  Procedure
============

``vt_trim_clock`` in ``flow/vt_swap.tcl`` collects, for up to 400
violating setup endpoints at SS, the clock cells that only the capture
clock passes (tried at LVT, which delays the capture) and those that
only the launch clock passes (tried at SLVT). Each trial is one
``replace_cell`` and a timing update; it is kept where setup TNS at SS
gains at least 0.5 ps, the worst setup slack does not get worse, and
the worst hold slack at FF and at SS stays at or above its value before
the trial or 0 ps, whichever is lower. Passes repeat over the paths that
then violate. The final stage runs it before the data-path swaps, and
the two alternate up to three times.

3  Runs
=======

All three read ``eco.odb`` and ``eco.spef`` of signoff-7 (its detailed
route, filled and extracted; 4 threads) and ran the procedure as it
stood before commit 48b159b, which added the alternation with the data
swaps and the hold trim's weighing of total hold slack.

======  ==================================  =========  ========  =========  =========
Run     Steps                               WNS (ps)   TNS (ns)  Hold FF    Time
======  ==================================  =========  ========  =========  =========
start   signoff-7's block                   -97.8      -19.2     -6.5       n/a
trim-1  60 trials, then data swaps          -57.4      -1.5      -1.5       209 s trim
trim-2  197 trials in 2 passes, then data   -35.4      -0.7      -1.4       825 s trim
        swaps (8 rounds), slew and hold
trim-3  trim-2's result: 15 more trials     -29.8      -0.6      -1.4       n/a
        and a hold trim (0 of 63 kept)
trim-4  40 trials with the port-skew        -63.2      -7.0      -3.9       n/a
        guard, no data swaps
======  ==================================  =========  ========  =========  =========

* trim-2 kept 105 of 197 swaps; the trim alone took setup from -97.8 to
  -67.8 ps and TNS from -19.2 to -3.4 ns, and the data swaps that
  followed took it to -35.4 ps. The same data swaps without the trim
  reached -78.1 ps in signoff-7.
* trim-1 checked hold only at FF, and hold at SS fell from +21.3 to
  -3.6 ps. From trim-2 on, hold at SS is checked as well and ended at
  +0.1 ps.
* Reading trim-2's database again gave hold -11.9 ps at SS on
  ``scan_en`` into pair 0's held registers. The flow SDC leaves
  ``scan_en`` free, and its input budget counts from the register
  nearest the mean clock arrival, which the SDC picks when it is read;
  the trim moved that mean. Both sign-off modes hold ``scan_en`` by case
  analysis, so the path is the flow's own; it is not a sign-off item.
* The hold trim of trim-3 weighed the worst hold slack at FF only, and
  kept none of 63 trials, since three endpoints missed by the same
  -1.4 ps. From commit 48b159b it weighs the total hold slack at FF;
  that version has run only inside the final stage.

* Signoff-8 ran trim-2's procedure inside the final stage and showed
  its cost: five of pair 0's port registers moved out of the 44.45 ps
  port-skew window at SS (56.6 ps), and the register spread grew from
  143.0 to 146.7 ps (``runs/signoff-8.rst``). From commit 54be0c9 a
  swap is refused if it takes the largest distance of a port register's
  late clock arrival from the mean of all flops above 5% of the period,
  or above its value where it was over already. The port registers are
  the flops that an input other than ``scan_en`` and the scan inputs
  reaches, or that reach an output: 316 of them, against the 324 of the
  sign-off check. trim-4 ran that version on signoff-7's block: 32 of 40
  trials kept, setup -97.8 to -63.2 ps, port skew held at 61.7 ps (late
  arrivals, which read about 5% above the check's midpoint figure).

4  Not checked
==============

The port registers of the trim's guard are found by the flow's own
traversal and number 316, against 324 in the sign-off check; the eight
left out are not guarded. The guard works on late arrivals at SS only,
while the check also reads TT and FF.
