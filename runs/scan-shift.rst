.. ------------------------------------------------------------------
.. scan-shift.rst  Scan shift simulation on the routed netlist
.. ------------------------------------------------------------------

###############################################
Check scan-shift: routed netlist of signoff-2
###############################################

``scripts/scan_shift_sim`` was run on the final netlist of run signoff-2
(commit 72bb9d3, before the factor bank). It traces the 8 chains from
``scan_in`` to ``scan_out`` through the netlist, builds a testbench that
holds ``scan_en`` at 1 and every clock gate's ``ENA`` at 0, shifts a
pattern through all chains at 10 ns and compares each ``scan_out`` bit in
Icarus against the ASAP7 cell functions.

1  Cause
========

In signoff-2 Icarus rejected the generated testbench. Only the tail of
its messages was printed, so the first error reported was::

    scan_shift_tb.v:2352: Syntax in assignment statement l-value.

The first message of the full list is at line 16::

    scan_shift_tb.v:16: error: '_clk' has already been declared in this scope.

The generator found port declarations with a pattern that needed nothing
after ``input`` or ``output``. On the routed netlist it also matched the
port buffers that the flow inserts (``input1`` and onwards, ``output1``
and onwards) and the clock buffers on the gated clocks, whose names end
in ``.output_clk``. The testbench then declared and drove about 1,950
fragments of instance statements as ports, for example
``91 (.A(net24706) = 0;``. The synthesized netlists of the earlier trial
had no port buffers, so the check passed there.

2  Fix
======

A declaration must now start a line and be followed by white space, and
the declared names must equal the module's port list, or the run fails
before any simulation. The 12 ports of ``rlm_sinr`` are found.

The bits that never reach ``scan_out`` within the run are now 0 instead
of random. Every compared bit still passes through every flop of its
chain, and the logic behind the flops toggles far less. Each tool has a
time limit (600 s for Yosys and the compile, 900 s for the simulation by
default), the testbench counts unknown values separately, a failure lists
every failing chain, and Icarus messages are printed from the first line.

3  Results
==========

The chains of the routed netlist are given in the following table.

=========  =========  ========  ========  ==========  =======
Chain      Flops      Inverted  Compared  Mismatches  Unknown
=========  =========  ========  ========  ==========  =======
0 to 6     1,844      no        96        0           0
7          1,843      yes       97        0           0
=========  =========  ========  ========  ==========  =======

The 14,751 flops shift for 1,940 cycles (19.4 us of simulated time), and
the run ends in::

    SCAN PASS: 8 chains, 14751 flops, 1940 shift cycles, at least 96 bits compared per chain

The run time on one thread is given in the following table.

==========================================  =========  ===========
Step                                        Time (s)   Memory (GB)
==========================================  =========  ===========
Whole run, random filler                    388        1.6
Whole run, filler held at 0                 126        1.6
Compile of the testbench (``iverilog``)     15         n/a
Simulation (``vvp``)                        104        n/a
==========================================  =========  ===========

About 83 s of the simulation is the shift clock itself, measured with
``scan_in`` held at 0, so the run cannot be made much shorter in Icarus.

4  Fault cases
==============

Each fault case was run on the same netlist, with the results in the
following table.

=============================================  ===============================================
Input                                          Result
=============================================  ===============================================
As routed                                      pass
SE of ``u_cov.u_field_gate.u_icg`` held low    fail, chains 4, 5 and 6, 96 of 96 bits unknown
``scan_in`` held at 0 (testbench edited)       fail, 374 wrong bits, none unknown
Declaration of ``scan_en`` removed             fail, declarations do not match the port list
Simulation limit of 5 s                        fail, vvp did not finish within 5 s
=============================================  ===============================================

``scripts/test_backend_checks.sh`` on the flow folder of signoff-2 passes
its scan case (the first two rows). Its ``check_skew`` case fails there
because the clean block already misses the skew limit (162.2 ps), so that
case was not confirmed on this database.

5  Not checked
==============

The expected lengths and inversions are traced from the same netlist, so
the run shows that every chain shifts, but not that the chain order
agrees with a scan definition for a tester. The simulation has no delays,
so shift timing rests on sign-off STA in shift mode, where hold at FF
misses by 4.0 ps at 2 scan inputs. The SRAMs are behavioural models. The
netlist with the factor bank on the frozen outline has not been routed
yet, so it has not been simulated.
