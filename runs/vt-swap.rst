.. ------------------------------------------------------------------
.. vt-swap.rst  Vt swaps on an extracted block
.. ------------------------------------------------------------------

#######################################
Runs vt-1 and vt-2: Vt swaps after ECO
#######################################

1  Question
===========

The ECO of signoff-6 repaired setup to +0.03 ps on the routed
parasitics and the block, routed again, read -67.2 ps. Both runs ask how
much of that a last step can take back without changing a wire. Each
reads signoff-6's final database and its extracted parasitics
(``final.odb`` and ``final.spef``, 2026-12-24), with the flow SDC at
both corners, 3 threads.

2  Runs
=======

=====  ===========================================  =========  ==========  =========  ==========
Run    Step                                         Setup      TNS (ns)    Hold FF    Reread
=====  ===========================================  =========  ==========  =========  ==========
start  signoff-6 as routed                          -67.2      -9.0        -14.2      n/a
vt-1   ``repair_timing -setup -sequence vt_swap``   -11.9      -0.02       -20.8      -21.2
vt-2   ``vt_swap_setup`` (``flow/vt_swap.tcl``)     -35.1      -0.71       -14.2      -35.1
vt-3   ``flow/final.tcl`` (setup, slew, hold)       -35.1      -0.71       -14.2      -35.1
=====  ===========================================  =========  ==========  =========  ==========

Setup is the resizer's or STA's figure right after the step, and Reread
is setup after the extracted parasitics were read again.

vt-1 (``-setup_margin 5 -max_passes 10 -repair_tns 100``, 470 s) changed
606 cells. 593 were Vt swaps, and 13 were size changes (for example
``HB4xp67`` to ``BUFx4``), which the ``vt_swap`` sequence does not rule
out; it also swapped pins on 13 cells. Both need new wires. The resizer
then times the nets of every changed cell with the placement estimate
(the extracted parasitics of those nets are dropped), so its -11.9 ps
read -21.2 ps on the extracted parasitics. Its swaps also took hold at
FF from -14.2 to -20.8 ps.

vt-2 is the procedure of the final stage. Each round swaps every LVT
cell on the data paths of up to 2,000 violating setup endpoints to its
SLVT twin with ``replace_cell``, then takes back the swaps on any hold
path at FF that ends below 0 ps. Three rounds (639, 207 and 49 cells)
took 23 s; the third gained nothing, since the remaining worst paths are
SLVT already. STA keeps the extracted parasitics through the swaps, and
reading them again gave the same figures.

vt-3 ran the whole final stage of commit 95fdd94 on the same block. After
the setup rounds of vt-2 it swapped the drivers of 6 nets with a pin over
the slew limit to SLVT, which took the slew pins in the flow's report
from 13 to 3 (worst 451.3 to 392.4 ps, the enable of
``u_smooth_inv.g_gate[3].u_gate.u_icg``, driven by ``load_slew31607``).
The hold paths that miss at FF (history SRAM write data, one scan input)
held no SLVT cell, so the hold step changed nothing. The stage wrote the
database, DEF, netlist and GDS in about 6 min at 3 threads.

3  Kept
=======

Commits 2196c3e and 95fdd94 add the final stage, ``flow/final.tcl``,
which runs the setup, slew and hold swaps on the ECO's database and
parasitics and writes the sign-off views. The ECO's repair round aims at +20 ps setup and 25 ps
hold, so that the reroute's loss lands partly inside the margins.
