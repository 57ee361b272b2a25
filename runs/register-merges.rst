.. ------------------------------------------------------------------
.. register-merges.rst  Redundant registers taken out of the RTL
.. ------------------------------------------------------------------

##############################################
Run synth-rm: redundant registers of the RTL
##############################################

The rtl check of signoff-5 failed on 48 of 17,545 registers, all through
37 registers of the RTL that had no flip-flop of the same name in the
netlist. Their values start free in the comparison, so every register
that reads them differs (``u_eesm.u_term.u``, ``u_cov.term_b[*][20]``
and ``u_smooth_inv.u_rsqrt.value``). The check listed them as::

    only in the RTL: u_eesm.u_term.log_low[21]
    only in the RTL: u_eesm.u_term.log_middle[0]
    only in the RTL: u_smooth_inv.u_rsqrt.offset[6]
    only in the RTL: u_cov.sum_a[7][20]
    unmatched registers u_eesm.u_term.u[0]

The netlist was synthesized with ``make synth`` on commit 690637a and on
commit f2f949b. The fate of each register was read from a Yosys log of
the same script run with debug messages (``yosys -g``).

1  Cause
========

Each of the 37 registers held a constant, a copy of another register, or
bits that nothing reads. The following table gives the cause for each
group and the Yosys step that removed the flip-flop.

==================================  ====  ==========================================  =================================
Register                            Bits  Cause                                       Removed by
==================================  ====  ==========================================  =================================
``u_eesm.u_term.log_low``           15    x * 20 is x * 5 (``log_middle``) shifted    ``opt_merge`` in the coarse pass
                                          by two
``u_eesm.u_term.log_middle[0]``     1     Bit 0 of x * 5 and of x * 23 is x[0]        ``opt_merge`` in the fine pass
``u_eesm.u_db.db_low[6]``           1     Bits 6:0 of the low product are alone in    ``opt_clean`` after ABC
                                          their sum columns, and ``db`` reads bit 28
                                          and up
``take_wait[2:0]``                  3     The ingest compares ``take_wait`` with 23,  ``opt_clean`` after flattening
                                          which ABC reduces to bits 5:3
``u_smooth_inv.u_rsqrt.value``      7     Bits 6:0 reach neither the root nor the     ``opt_clean`` after ABC
                                          quarter
``u_smooth_inv.u_rsqrt.offset[6]``  1     The constant 64 of the slope rounding       ``opt_dff`` in the coarse pass
``u_smooth_inv.u_rsqrt.slope[12]``  1     Every slope of the table is negative        ``opt_dff`` in the fine pass
``u_cov.sum_a[*][20]``              8     The carry-save tree leaves bit 20 of the    ``opt_dff`` in the fine pass
                                          sum word at 1 (and bit 19 at 0)
==================================  ====  ==========================================  =================================

The log shows the merges and constants directly::

    Redirecting output \Q: \u_term.log_low [24:2] = \u_term.log_middle
    Redirecting output \Q: \u_term.log_middle [0] = \u_term.log_high [0]
    Setting constant 1-bit at position 20 on $memory\sum_a[0]$3799 ($dff)

Other register bits of the RTL that have no flip-flop of their own name
(constant zeros such as ``log_low[1:0]``, and copies such as
``u_eesm.u_db.db_middle[1]``) were matched by the check in signoff-5 and
were left as they are.

2  Fix
======

Every copy is now wired from the register that it equals, and every
constant or unread bit is left out of its register. The changed logic is
only wiring and constants, and every stage keeps its cycle.

* ``log_low`` is removed, and the low term is ``{log_middle, 2'b00}``.
  ``log_high`` holds bits 24:1, and bit 0 is taken from
  ``log_middle[0]``.
* ``db_low`` holds bits 27:7, and the sum adds it with seven zero bits.
* ``value`` of the rsqrt holds bits 25:7, ``slope`` bits 11:0 with its
  sign wired to 1, and ``offset`` bits 14:7. Because position[4:1] is at
  most 8, the offset bits 5:0 and 25:15 were also constant zeros, which
  synthesis had kept as 17 flip-flops with their D tied low.
* ``sum_a`` holds bits 18:0, and the second stage wires bits 20:19 as 10.
* The smoothing unit registers and sends only ``take_wait[5:3]``. The
  ingest compares them with 23 / 8 = 2, which is exact because 23 ends
  in three ones. An elaboration check in rlm_ingest.sv stops synthesis
  for a limit that does not (tried with a bound of 56, which slang
  reports as ``wait limit 22 is not a multiple of 8 minus 1``). The unit
  benches of the ingest and of the smoothing unit follow the narrower
  port and check the take against the unit's ``idle`` flag.

3  Results
==========

The RTL of each changed unit was compared with the RTL of 690637a in
Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 3``),
with the clock gate cell replaced by a wire. The results are given in
the following table. The unproven points of rlm_eesm_db and
rlm_inv_rsqrt are exactly bits 6:0 of the internal sums ``db_sum`` and
``quarter_sum``, which differ by design and are read by nothing. The
compare of ``take_wait`` was checked for all 64 values.

================  ==============  ========
Module            Points proved   Unproven
================  ==============  ========
rlm_eesm_term     530 of 530      0
rlm_eesm_db       726 of 733      7
rlm_inv_rsqrt     932 of 939      7
rlm_cov           7,716 of 7,716  0
================  ==============  ========

``signoff run signoff/rlm_sinr.toml --only bench,coverage,mutants -j 2``
took 568 s and passed::

    PASS  bench        15 of 15 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 566 s

The four surviving mutants are the four that the README lists as
equivalent at the ports. The unit benches of the ingest, covariance,
EESM and smoothing units pass.

A script under the build folder, not committed, listed every register
bit of the RTL (Yosys after ``proc`` and the memory mapping of
flow/synth.tcl) that has no flip-flop of the same name in
``build/flow/synth.v``. The synthesis figures and the listed bits are
given in the following table. Cells are the ``synth_cells`` figure of
``signoff`` (without the six SRAM macros), and area is that of
``synth_stat.txt`` with the macros.

=======================================  ==========  ==========
Figure                                   690637a     f2f949b
=======================================  ==========  ==========
Cells                                    95,982      95,127
Area (um2)                               19,445.4    19,368.2
Flip-flops                               17,213      17,196
Clock gates                              203         203
RTL register bits                        17,621      17,543
RTL bits without a flip-flop             408         347
Of those, the 37 of signoff-5            37          0
Of those, not listed before              n/a         0
=======================================  ==========  ==========

The cells of each unit are given in the following table.

==============  ========  ========
Unit            690637a   f2f949b
==============  ========  ========
u_ingest        2,083     2,083
u_cov           10,326    10,308
u_smooth_inv    25,083    24,606
u_engine        46,556    46,220
u_eesm          11,312    11,277
u_output        447       447
==============  ========  ========

Note that ``u_engine`` has the same RTL in both commits. ABC maps it
differently once other modules change, so differences of a few hundred
cells per unit are normal between two syntheses. The same holds for
timing. OpenSTA at SS without wire parasitics (also a script under the
build folder) gave the following worst register slack per unit.

==============  ========  ========
Unit            690637a   f2f949b
==============  ========  ========
u_smooth_inv    +209.5    +245.5
u_eesm          +151.9    +122.3
u_engine        +146.3    +72.5
==============  ========  ========

The worst EESM endpoint of f2f949b is ``u_term.scale_low[33]``, in the
SINR by 1/beta product that the change does not touch.

4  RTL check on the synthesized netlist
=======================================

The netlist of f2f949b was loaded into a database without placement, and
the rtl check alone was run with a copy of the sign-off configuration
under the build folder, whose ``odb`` entry names that database. It took
350 s and passed, and its registers and random items read::

    PASS  rtl          7 of 7 items passed, 350 s
    pass  registers: 16774 of 17489 registers' next states proved equal to the RTL
    pass  random: 0 differences from the RTL in 64 random runs of 20000 cycles

No register of the RTL is left without a partner. The 715 points that
rest on the random runs (729 in signoff-5) are mostly the product
registers of the slices and of the EESM, as in signoff-5. The 17
constant offset flops of the rsqrt are no longer among them. The
four-state reset simulation (``scripts/reset_sim``) also passes on the
new RTL.

5  Not checked
==============

The new netlist was not scanned, placed, routed or timed with
parasitics, and the full sign-off was not run, so the rtl row of
signoff/pending stays until a full run judges the final netlist. The
Yosys comparison of section 3 starts the registers that only the old
RTL has from their loaded value. It does not cover the cycles after
power-up before they are first loaded, which the bench and the rtl
check cover. That every rsqrt slope is negative is a property of the
generated table and is not checked in the RTL.
