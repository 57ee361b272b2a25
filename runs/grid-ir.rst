.. ------------------------------------------------------------------
.. grid-ir.rst  Power grid over the RE buffer SRAMs
.. ------------------------------------------------------------------

###########################################
Runs grid-a to grid-c: grid over the SRAMs
###########################################

1  Cause
========

The ``ir`` check of run signoff-2 read 6.50% on VDD and 4.55% on VSS,
against 3%. The drop map of its ``VDD.voltage.csv`` is below 1.8% over
almost all of the core and rises only at the east edge, where the two RE
buffer SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) stand. The worst
nodes are the SRAMs' own supply pins.

::

    0.65449 u_buffer.u_macro_high M1 246.8560 141.0240
    0.662609 u_buffer.u_macro_low M1 246.8560 107.4240

The sign-off power run gives each of these SRAMs 8.2 mW (Liberty power at
the workload's activity), four times the 2 mW of the planning figure. The
SRAM takes its supply through M4 bars across the macro, and the grid had
only the core's M5 straps above them, one strap of each rail over a
macro 8.36 um wide. The largest currents of ``VDD.current.csv`` near the
macro all run through that strap at x = 245.65 um and the M6 straps that
feed it from one M7 strap west of the macro.

::

    M6 242.464 138.057  M6 245.652 138.057  2.338 mA
    M5 245.652 138.057  M6 245.652 138.057  2.338 mA
    M6 242.464 132.657  M6 245.652 132.657  1.968 mA

2  Trials
=========

Each grid was built by ``pdn.tcl`` on the frozen floorplan, the feed
points were written for it by ``scripts/bump_sources.tcl``, and
``analyze_power_grid`` was run with the six SRAMs alone drawing their
sign-off power (8.2 mW for each RE buffer SRAM, 6.6 mW for each history
SRAM) and the layer resistances of sign-off's extraction. The results are
given in the following table. The same method on signoff-2's own
database, with every instance at its sign-off power, gave 6.50%, equal to
the ``ir`` check.

=======  ================================================  ===========
Run      Grid                                              Drop (VDD)
=======  ================================================  ===========
grid-0   as signoff-2 (core straps only over the SRAMs)    5.64%
grid-a   M5/M6/M7 straps over the SRAMs at 1.08/2.16/2.7   7.11%
grid-b   grid-a with M8/M9 straps 2.0 um at an 8 um pitch  1.58%
grid-c   grid-0 with M8/M9 straps 2.0 um at an 8 um pitch  3.19%
=======  ================================================  ===========

grid-a is worse than grid-0, because the SRAM grid replaces the core's
M5 to M7 straps over the macro and its halo, and its M7 straps then reach
M8 through only three via stacks in the SRAM's window. The SRAM straps help only together with denser
M8 and M9 straps, which carry the current east from the last bump
column at x = 225 um.

3  Kept grid
============

The kept grid is grid-b with M8/M9 straps of 1.8 um at an 8 um pitch,
below the width (1.805 um) at which the M8 minimum-cut rule asks for two
cuts. On the pdn stage of run signoff-3 its drop with the SRAMs alone is
1.77%. The standard cells added 0.6 to 1.8% in signoff-2, mostly away
from the SRAMs, so the full figure is expected near 2.5% and is judged
only by the ``ir`` check of the next full pass. The strap table is in
section 8.6 of the specification.

4  Not checked
==============

The drop with the logic's power on the new grid, VSS, the routing cost of
the denser M5 to M7 straps over the SRAMs, and DRC of the M8/M9 via
arrays at the new width were not measured. Global route of signoff-3 on
this grid had no overflow.
