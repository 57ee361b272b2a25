.. ------------------------------------------------------------------
.. grid-ir.rst  Power grid over the RE buffer SRAMs
.. ------------------------------------------------------------------

###########################################################
Runs grid-a to grid-j: grid over the SRAMs and feed points
###########################################################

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

5  Cause of the VSS drop in signoff-5
=====================================

The ``ir`` check of run signoff-5 failed on VSS alone, at the same SRAM
as in signoff-2.

::

    drop/VSS  3.1821 % (at most 3), 22.3 mV at u_buffer.u_macro_high (247.72, 141.168)
    drop/VDD  1.874 % (at most 3), 13.1 mV at u_buffer.u_macro_high (247.72, 141.552)
    note: static, with ideal supplies: VSS at the 81 points of power.sources;
          VDD at the 108 points of power.sources

The difference lies in the bump plan, not in the straps. The VDD pads
started at (25, 25) and the VSS pads at (50, 50), both on a 50 um pitch.
A fifth VSS column at x = 250 um would overhang the die (254.07 um), so
VSS had 12 pads against 15 for VDD, and its last column stood at
x = 200 um, 48 um west of the SRAM pins at x = 247.72 um. The last VDD
column stood at x = 225 um. The largest drop of each 25 x 20 um tile in
the check's ``voltage.csv`` shows it. Over the two east columns of
tiles (x = 200 to 250 um) north of y = 80 um VSS reads 11 to 22 mV, and
VDD 4 to 13 mV. West of x = 200 um the two rails are alike.

Each pad covered two or three M9 straps of its rail at the 8 um pitch,
and each strap segment gave three points, which makes 27 segments
(81 points) for VSS and 36 (108 points) for VDD. Of these segments 12 of
VDD and 6 of VSS were straps that the pad covered only in part, some by
60 nm of their 1.8 um width. The check feeds such a point over the full
strap width, so these points were optimistic.

The same estimate with the M7 to M9 layers and their vias at a
thousandth of their resistance (run grid-s) gave 0.86% on VSS, and so
did M8, M9 and their vias alone. So 16 of the 22.3 mV are lost on M8
and M9 between the last VSS column and the SRAM, and about 6 mV in the
grid below M8.

6  Method
=========

Every trial reads signoff-5's routed database, removes the grid and
builds it again with ``flow/pdn.tcl`` and the trial's settings. The
feed points are then written by ``scripts/bump_sources.tcl`` on the new
grid, and ``analyze_power_grid`` runs on each rail. Each instance draws
its power from signoff-5's ``power/instances.tsv`` (TT, workload
activity), and each SRAM adds the specification's figure, 83.5 mW in
all. The layer resistances are those of the check. A feed point is a
square of the strap's width on the strap under it, as in the check.

On the committed grid and feed points this gives 3.18% on VSS and 1.87%
on VDD (run grid-5), equal to the ``ir`` check, and the rebuilt grid
gives the same figures. Each job took about 6 min at one thread and
3.1 GB.

7  Trials
=========

The trials are listed in the following table. The pad origins are the
centres of the south-west pads. Pitch 8 is the grid of signoff-5 and
pitch 6 has 1.2 um between straps. Partial straps under a pad count as
feed points in every run except grid-i and grid-j.

=======  ==============  ==============  =====  ======  =====  ======  =====  =====
Run      VDD pads from   VSS pads from   M8/M9  M9      VSS    VSS     VDD    VDD
                                         pitch  offset  pts    drop    pts    drop
=======  ==============  ==============  =====  ======  =====  ======  =====  =====
grid-5   (25, 25)        (50, 50)        8      2.0     81     3.18%   108    1.87%
grid-d   (21, 25)        (46, 50)        8      2.0     90     1.28%   99     2.44%
grid-e   (46, 50)        (21, 25)        8      2.0     108    1.98%   99     1.20%
grid-f   (25, 25)        (25, 50)        8      2.0     99     1.72%   108    1.87%
grid-g   (25, 25)        (50, 50)        6      2.0     108    2.27%   135    1.42%
grid-h   (46, 50)        (21, 25)        6      2.0     135    1.62%   126    0.98%
grid-i   (46, 50)        (21, 25)        8      4.0     81     2.28%   81     1.24%
grid-j   (46, 50)        (21, 25)        6      3.0     108    1.59%   99     1.09%
=======  ==============  ==============  =====  ======  =====  ======  =====  =====

Moving the pads 4 um west gives the second lattice a fifth column at
x = 246 um, flush with the east die edge, and the first lattice then
stands at x = 221 um. The rail with the column at 221 um stays the worse
one (grid-d and grid-e). In grid-d VDD had two straps under its pads at
x = 221 um, and in grid-e VSS had three there, two of them partial. VSS
takes the 221 um column in every later trial. Grid-f puts both rails in
the same columns, with pads only 25 um apart in each column, and is not
taken because it needs a denser bump map than the present 35.4 um
between neighbouring pads. The denser M8 and M9 straps alone (grid-g)
leave VSS at 2.27%.

Counting only whole straps costs 0.3% on VSS at the 8 um pitch (grid-e
against grid-i), because several pads then hold one whole strap. At the
6 um pitch a pad holds two or three whole straps of its rail at any
offset, and the offset of 3.0 um gives the VSS pads at x = 221 um three.

8  Chosen grid
==============

Run grid-j is committed (4d28427). The M8 and M9 straps stay 1.8 um wide
at a 6 um pitch, the M9 straps are offset by 3.0 um, the VDD pads start
at (46, 50) and the VSS pads at (21, 25), and the feed points lie only on
straps wholly under a pad. Both rails have 15 pads. The worst point of
both estimates is given below.

::

    VSS  u_buffer.u_macro_high M1 247.7200 141.1680 0.011137
    VDD  FILLER_577_578        M1  33.4260 157.9500 0.692391

The VSS drop is 11.1 mV (1.59%), still at the RE buffer SRAM, and the
VDD drop is 7.6 mV (1.09%), now in the channel of the west history pair.
The pdn stage on the frozen floorplan ran with the commands of ``make
pdn`` and ``make bumps``, because the changed settings would otherwise
start synthesis and floorplan again. It reported the same 436
``PDN-0110`` warnings as before (M4 to M5 vias at the SRAM pins) and
both nets connected. The generated feed points equal those of grid-j.
With the pad size set to 4 um the generator stopped with exit code 1
and named every pad without a whole strap.

9  Not checked
==============

These figures are estimates on signoff-5's placement and power. The
``ir`` check judges the new grid only on the next routed block, and
signoff-5's 3.18% stays in ``signoff/pending`` until then. DRC of the
M8 and M9 straps at 1.2 um spacing and of their via arrays was not run.
The chip's bump map must change with this plan (integration notes,
section 7.2).
