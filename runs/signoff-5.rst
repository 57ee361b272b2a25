.. ------------------------------------------------------------------
.. signoff-5.rst  Fifth pass, current RTL through detailed route
.. ------------------------------------------------------------------

##################################################
Run signoff-5: current RTL through detailed route
##################################################

The fifth pass continued signoff-4 from its global-route database
(synthesis and placement at commit 4f49e9c, clock tree and global route
at 014781f) in the main checkout, with the build under ``/var/cache``.
``make route THREADS=12`` ran at commit 2a38d96, and ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` (fill, extraction, ECO, ``signoff
run`` and the project's own checks) at commit 73b56fb. It is the first
routed block of the current RTL.

1  Stages
=========

The figures of each stage are given in the following table (SS setup,
FF hold, flow SDC; from detailed route on, extracted parasitics).

=======================  ==========  ============  ==========  ==============================================
Stage                    Setup (ps)  TNS (ns)      Hold (ps)   Notes
=======================  ==========  ============  ==========  ==============================================
Global route             -83.3       -14.5         +5.9        signoff-4
Detailed route, filled   -95.2       -17.8         -13.9       0 violations after 4 passes, 1 h 09 min, 0 antenna nets
ECO, first attempt       n/a         n/a           n/a         stopped in the second pass with DRT-1231
ECO                      -79.0       -9.6          +4.0        393 hold buffers, 1,232 Vt swaps, 0 violations
=======================  ==========  ============  ==========  ==============================================

Detailed route took 1 h 09 min with 12 threads and a peak of 42 GB. Setup
on extracted parasitics came out 11.9 ps worse than on global-route
parasitics, and hold missed at FF by up to 13.9 ps (TNS -0.2 ns). The
ECO's repair round swapped 1,232 cells to SLVT on the worst path's cone
(-95.2 to -71.5 ps on the routed parasitics) and added 393 hold buffers.

The first ECO kept the other nets' wires and routed the 3,205 nets of
the 1,632 changed cells again. Its detailed route stopped in the second
optimization pass with DRT-1231 (a pin without access point) on the
scan enable of ``u_engine.g_slice[8].u_slice.weights[128]``, a flop
that the round had not changed. Commit 73b56fb takes out every signal
and clock wire after the repair round and routes the block again from
its global-route guides. That route took 1 h 20 min (peak 45 GB) and
ended with 0 violations after 6 passes, and the block ended at -79.0 ps
(TNS -9.6 ns) with hold met at both corners.

2  Sign-off
===========

``signoff run`` (signoff 1.6d) ended in SIGNOFF FAIL with 23 checks
passed. Lock, size, coverage, bench, structure, placement, design,
crossings, equiv, mutants, gatesim, grid, lvs, macros, power,
parasitics, drc, corners, exceptions, constrained, sdc, routing and
goals pass. Antenna is not applicable (the kit has no antenna rules),
and so are frozen, rebuilt, levels and faults. The misses:

* slack: setup/func/SS -79.0 ps, 526 of 35,232 endpoints, TNS -9.6 ns,
  worst from ``u_smooth_inv.g_pair[1].u_pair.held_sum[33]`` to
  ``rounded[8]``; hold passes in both modes;
* electrical: 14 pins over the 320 ps slew limit at SS in both modes,
  worst 359.6 ps at ``u_smooth_inv.n44217/D``;
* clocks: clock-pin slew at TT over 60 ps on 85 of 17,213 pins in both
  modes, worst 173.3 ps; port skew passes;
* ir: drop/VSS 3.18% (22.3 mV at ``u_buffer.u_macro_high``), VDD passes;
* rtl: 48 of 17,545 registers differ from the RTL, all through 37 RTL
  registers without a partner in the netlist (among them
  ``u_eesm.u_term.log_low``) and 8 unmatched ones
  (``u_cov.term_b[*][20]``); the EESM dB registers are undecided;
* record: the pending row ``rlm_sinr:record`` had nothing left under it
  and is removed.

The run wrote its figures to ``runs/signoff.csv``: 95,982 synthesized
cells, cell area 16,800 um2 in a core of 38,976 um2, 672,483 um of wire,
83.5 mW, setup -0.079 ns and hold +0.004 ns.

3  Own checks
=============

``make signoff`` then ran the project's own checks on the final database:

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check_utilization      pass    52.6% at the floorplan, 59.3% final
check_slvt             pass    17.2% (19,558 of 113,529 cells)
check_skew             fail    104.4 ps, 493.4 ps at u_cov.phase to 597.8 ps
scan_shift_sim         pass    8 chains, 17,213 flops, 0 mismatches
broadcast-report       pass    every slack from and to advance and broadcast >= 0
latency                pass    57 cycles at most over 12 runs and 2,051 loads
reset_sim              pass    1,175 ms of simulation
=====================  ======  ==================================================

Excerpt of the output of ``make broadcast-report`` (SS, propagated
clock, final SPEF, worst setup slack in ps), first in the ``func`` mode
as the sign-off run wrote it::

    object                bits  registers  scan_in  clock_gates   logic  buffers  inverters    from_ps      to_ps
    advance                  1          0        1            0       2        1          1      553.1      167.4
    u_ingest.advance         1          0        1            0      36        2          1      168.2       79.6
    u_cov.advance            1          0        1            0      19        1          1      376.4       79.5
    u_smooth_inv.advance     1          0        1            0     234        8          1       88.4       79.6
    u_engine.advance         1          0        1           11     331       12          1      139.9       77.4
    u_eesm.advance           1          0        1            4      34        3          1      281.6      175.2
    u_output.advance         1          0        1            0       2        1          1      396.3      177.3
    u_engine.broadcast     288       2880      288            0       0      198        288      539.4      188.9

The report now runs the ``shift`` mode as well, in a session of its own.
Read with the shift SDC alone, the broadcast row
had no timed path at all::

    u_engine.broadcast     288       2880      288            0       0      198        288        n/a        n/a
    FAIL  broadcast  shift mode: no setup slack can be read for the paths from u_engine.broadcast; ...

The shift SDC holds ``scan_en`` at 1, and the constant also reaches the
SE pin of every ``ICGx1``. STA then disables the gate's rising CLK to
GCLK arc, so the registers behind a gate see only the falling edge and
launch and capture nothing. ``report_edges`` on
``u_engine.u_broadcast_gate.u_icg`` shows it::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 736.70:1012.07
      v -> v 831.46:1148.40

In the report the constant is moved from the port to the SE pins of the
17,213 scan flops, which keeps them on SI and leaves the gates' SE free.
The ``shift`` rows on signoff-5's database are then::

    advance                  1          0        1            0       2        1          1     9664.1     6583.5
    u_ingest.advance         1          0        1            0      36        2          1     6747.7     6495.7
    u_cov.advance            1          0        1            0      19        1          1     9487.4     6495.6
    u_smooth_inv.advance     1          0        1            0     234        8          1     9199.4     6495.7
    u_engine.advance         1          0        1           11     331       12          1     9250.9     6493.5
    u_eesm.advance           1          0        1            4      34        3          1     9392.6     6591.3
    u_output.advance         1          0        1            0       2        1          1     9507.3     6593.4
    u_engine.broadcast     288       2880      288            0       0      198        288     9650.4     9299.9
    PASS  broadcast  shift mode: every setup slack from and to advance and broadcast is non-negative at SS

The sign-off run's own ``shift`` timing reads the shift SDC as it
stands, with the same constant on ``scan_en``. Its ``shift`` figures
therefore leave out the registers behind clock gates, among them the
scan hops between gated flops. This has not been checked inside the
sign-off command.

4  Hand-off views and power
===========================

``make handoff`` wrote the views from the final database, and ``make
handoff-checks`` compared them with it. The LEF (outline 254.070 x
160.380 um, 255 signal pins in order, supplies on M8 and M9,
obstructions on M1 to M7) and the netlist (113,535 instances, 137 cell
types) pass. Each Liberty view passes 31 of 33 items and misses on the
clock-to-output of ``m_axis_tdata[31]``: 585.2 against 593.6 ps at SS,
444.3 against 449.8 ps at TT and 365.5 against 369.6 ps at FF, over the
3 ps tolerance. The other outputs agree within 0.5 ps.

The port is driven by ``output222`` (``BUFx2``) over a net that runs to
the east corner of the south edge, 2.876 fF in the SPEF. The view gives
that wire as the pin's capacitance (2.8757 fF), and its tables are
indexed by the whole load on the net. STA at the top adds the pin
capacitance to the external load, so the check compared the table at
1.44 fF with the block timed at 1.44 fF plus 2.88 fF. Read in OpenSTA
inside a one-instance wrapper with 1.44 fF on the port and a propagated
clock, the SS view gives 593.25 ps, against 593.6 ps in the block.
Commit 57ac09c reads each output arc at the external load plus the pin
capacitance. The view itself is unchanged.

=====================  ==================  ==================
Liberty view           Before (ps)         After (ps)
=====================  ==================  ==================
SS                     585.2 / 593.6       593.2 / 593.6
TT                     444.3 / 449.8       449.5 / 449.8
FF                     365.5 / 369.6       369.2 / 369.6
=====================  ==================  ==================

Every Liberty view now passes 33 of 33 items. The fault case
``liberty_pin_load`` sets the pin capacitance of ``m_axis_tdata[31]``
to 0 and fails as it should (585.2 against 593.6 ps). The check still
compares only ``m_axis_tdata[0]`` and ``[31]`` of the data bits. The
latest bit is ``[24]`` at 624.0 ps (``make port-report``).

``make power-report`` on the sign-off run's activity of the sustained
workload (98.5% of pins annotated), in mW; the SRAM figures rest on
their typical-only views and are estimates::

    corner   group        internal_mw switching_mw leakage_mw   total_mw
    SS       total            47.690     10.577      4.122     62.389
    SS       clock_tree        9.864      3.011      1.087     13.962
    SS       srams            24.235      0.000      0.773     25.008  estimate
    TT       total            50.561     13.717      1.240     65.518
    FF       total            60.720     17.866      1.056     79.642

5  Reading
==========

The worst paths start at the operand select registers and the pair
registers of the smoothing unit and run about 860 ps of logic into the
product stages, so they miss even with an ideal clock. The clock adds
the rest: the launching and capturing registers share only the top of
the tree, and 5% OCV on each side of the 400 ps or so below that costs
about 40 ps. The next pass takes the clock balance of commit 8059ca0
(``runs/clock-balance.rst``), which shortens the tree by about 80 ps.
