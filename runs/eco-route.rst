.. ------------------------------------------------------------------
.. eco-route.rst  Repair round with a route of the changed nets only
.. ------------------------------------------------------------------

############################################################
Runs eco-r1 and eco-r2: repair round, changed nets rerouted
############################################################

1  Why
======

Signoff-9 left the ECO's repair round out, since the round then routed
the whole block again from its guides (commit 73b56fb). That route
costs 1 h 24 min and gives a new set of wires, which took signoff-6
from the round's +0.03 ps to -67.2 ps. Slew over the limit (21 pins at
SS, 54 at FF) is what only new buffers mend, and the round's sizing
moves pins, so neither the final stage's Vt swaps nor its clock trim can
reach them.

Both runs read signoff-9's filled and extracted block
(``build/flow/finish.odb``, -71.5 ps, TNS -13.3 ns, hold -1.0 ps at FF)
and ran the repair round of ``flow/eco.tcl`` at 12 threads.

2  The round
============

The round is the same in both runs and took 16 min.

==========================  ===================================================
Step                        Result
==========================  ===================================================
Slew and capacitance        21 slew misses, 12 buffers, 2 resized cells
Setup, 20 ps margin         602 endpoints worked; 957 cells resized (331 up,
                            626 Vt), 77 cloned, pins swapped on 1,306, 5 load
                            splits; -71.5 to -46.9 ps on the round's timing,
                            273 endpoints still under the margin
Hold, 10 ps margin          239 endpoints, 230 hold buffers, least +8.8 ps
Slew again                  8 misses mended
==========================  ===================================================

The worst endpoint stayed at pair 0's ``joined_sum[32]``. The round
logged 1,001 RSZ-0075 warnings (``makeBufferedNet failed``) on 127
drivers, so buffering on the routed parasitics did little, and the round
gained by sizing and Vt.

3  eco-r1: route in the same session
====================================

The first version kept every wire but those of the 1,168 new or resized
cells' nets (2,716 nets) and retried a stopped route in the same
session. The route stopped after 50 min, at the end of its first
optimization pass (1,608 violations left), with

::

    [ERROR DRT-1231] Pin u_engine.g_slice\[2\].u_slice.weights\[253\]$_DFF_P_/SI does not have access point

on a flop that the round had not changed, as in signoff-5 (where it was
the scan enable of slice 8's ``weights[128]``). The error that reaches
Tcl holds only the code, so no net was named, and the script fell back
to taking out every wire. The stopped router still held 38 GB of the
machine's 47 GB, so that route was stopped by hand before it ran out of
memory.

The first version also missed nets that changed without a resized cell:
pin swaps, clones and load splits change nets, and their old wires were
kept.

4  eco-r2: a session for each route
===================================

Commit 07f0580 splits the stage. ``flow/eco.tcl`` repairs, legalizes and
takes the wires off every net whose pins changed or moved, compared by
the instance and net connectivity before and after the round, and writes
``eco_round.odb``. ``flow/eco_route.tcl`` routes it in a session of its
own. On DRT-1231 it reads the pin from the router's own output, writes
the nets of every cell within 1 um of that pin's cell to a list, and
exits with status 3, and make starts it again from ``eco_round.odb`` with
those nets unwired too, up to four times.

The round unwired 7,653 nets. Attempt 1 stopped as eco-r1 did, on the
same pin, after 54 min (first optimization pass, 1,759 violations). Its
lookup of the pin's net then failed, since the database keeps the
backslashes of the escaped name, and the fix to ``flow/eco_route.tcl``
followed. Attempt 2 unwired the 96 nets round that flop and routed
again. It was first started at 4 threads, because the restart by hand
left ``THREADS`` unset, and was started again at 12 after 36 min.

=========  ==========================  ====================  =============================================
Attempt    Unwired                     Stopped               Pin
=========  ==========================  ====================  =============================================
1          7,653 nets of the round     54 min, end of pass   ``u_engine.g_slice[2].u_slice.weights[253]/SI``
                                       1 (1,759 violations)
2          the same and 96 round the   57 min, in pass 2     ``u_engine.g_slice[5].u_slice.sum[13]/D``
           first pin                   (1,761 after pass 1)
3          the same and 78 round the   stopped by hand in    n/a
           second pin                  pass 0 after 20 min
=========  ==========================  ====================  =============================================

The unwiring cured the first pin, and pass 1 of attempt 2 ended with
1,761 violations, as attempt 1's did. The second stop came on another
slice register that the round had not changed, one pass later. Each
attempt costs 4 min of pin access and about 24 min a pass, about as
much as the full route from guides, because the router's first passes
cover the whole block whatever the number of unwired nets. Attempt 3 was
stopped to leave memory for the landing checks, since its route and the
final stage after it could not have ended in the time left. A second
start of attempt 3 was stopped in its pin access for the same reason.

5  Open
=======

* No attempt has ended, so the round's effect on extracted timing and
  slew is not known, and signoff-9 stays the best routed block.
* Each DRT-1231 comes on an unchanged flop of a SINR slice (SI in
  attempt 1, D in attempt 2, SE in signoff-5). Within 2 um of either
  pin of eco-r2, the round moved, resized or added no cell (placement of
  the filled block and of ``eco_round.odb`` compared), so the stops do
  not come from the round's own changes nearby. Why those pins lose
  their access points in a route that keeps wires is not found. A route
  from guides of the whole block has never stopped so.
* The round's buffering fails on 127 drivers (RSZ-0075), which leaves
  the worst endpoint at -46.9 ps before routing.

6  Afterwards
=============

The logs of both runs show that the route which keeps the other wires
costs as much as a full route: its track assignment took every guide of
the block (894,931 wires in attempt 2 against 901,324 in signoff-6's
full route), and its first pass ended at 657 mm of wire. Commit 1ff3e37
therefore routes the round's block from its guides in one session. That
route (run eco-r3) ended with 0 violations in 59 min, and the block
lost the round's gain. ``runs/signoff-10.rst`` has the figures.
