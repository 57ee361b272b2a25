.. ------------------------------------------------------------------
.. signoff-2.rst  Second full pass, first routed GDS
.. ------------------------------------------------------------------

####################################
Run signoff-2: first routed block
####################################

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran once in a fresh
clone of commit 72bb9d3 with an empty build folder, from 07:00 to about
12:45, with no restart. The RTL is that of the latency fix, before the
factor bank, and the core was still derived from the netlist
(248.89 x 155.52 um, 52.3%), because the frozen outline entered the flow
later. The verdicts are in ``runs/signoff.csv``.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
worse hold of SS and FF, flow SDC).

==============  ==========  ==========  ==========================================
Stage           Setup (ps)  Hold (ps)   Notes
==============  ==========  ==========  ==========================================
Placement       -5.5        +12.1       96,636 synthesized cells
Clock tree      -105.7      +9.5        5 balance rounds, 721 delay buffers, 902 hold buffers
Global route    -258.6      +9.8        0 overflow, M2 49.9%, M4 31.7%, 421 hold buffers
Detailed route  -246.0      -7.8        26,298 violations after pass 0, 0 at the end, 0 antenna nets
==============  ==========  ==========  ==========================================

The clock balance now runs while the spread of group means shrinks and
reached 25 ps between group means, but the register spread on the
routed block is 162.2 ps (``check_skew``). The worst setup path at global
route and after routing carries a hold buffer (HB4xp67) that drives
17.6 fF with 331 ps of slew, so hold repair on far loads costs most of
the setup miss. The ECO stage left the repair round out, because setup
missed by more than 30 ps.

2  Sign-off
===========

``signoff run`` ended in SIGNOFF FAIL. Lock, size, design, bench,
coverage, mutants and goals pass. Gatesim, equiv, crossings, placement,
macros, grid, routing, antenna, power, drc, lvs, corners, parasitics,
sdc, constrained and exceptions failed only because their pending rows
were stale, so the block meets them now (drc judges no class beyond a
stock block's, lvs traces the metal to the cell pins). The real misses:

* slack: setup/func/SS -246.0 ps, 921 endpoints; hold at FF -4.0 ps on
  two scan inputs in both modes;
* electrical: 44 pins over the 320 ps slew limit at SS;
* clocks: port skew 58.1 ps at SS against 44.5, clock slew at TT 162 ps;
* ir: 6.50% on VDD and 4.55% on VSS against 3%, at the east RE buffer;
* rtl: 1,329 registers not proved against the RTL;
* structure: twelve inputs that the interface ignores, now listed.

3  Own checks
=============

``check_utilization`` passes (52.3% at the floorplan, 56.4% final),
``check_slvt`` passes (13.0%), ``make latency`` and the reset simulation
pass. ``check_skew`` fails at 162.2 ps, the broadcast report fails on
``advance`` at -75.5 ps, and the scan shift simulation could not run,
because Icarus rejected its generated bench on this netlist. Power and
the shift-mode figures were not yet read out of the report. These are
the next work, with the factor bank RTL, on the frozen outline.
