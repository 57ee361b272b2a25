.. ------------------------------------------------------------------
.. synth-names.rst  Register names of the register arrays
.. ------------------------------------------------------------------

##############################################
Run synth-nm: register names of the arrays
##############################################

The rtl check of signoff-2 failed with 1,329 of 14,365 registers' next
states not proved equal to the RTL. The netlist was synthesized again
with ``make synth`` before and after a change to flow/synth.tcl (commit
f52f94d and commit 2761715). Each netlist was loaded into a database
without placement, and the rtl check alone was run on it with a copy of
the sign-off configuration under the build folder.

1  Cause
========

The register arrays of the covariance engine (``upper``, ``lower``,
``hold_upper``, ``hold_lower``, ``term_b``, ``spare_a``, ``sum_a`` and
``carry_a``, eight words each) and ``resources`` of the EESM term were
still Yosys memories after the coarse pass. The memory passes merged
their write ports by address and widened each array by a factor of four,
so the flip-flops of words 0 to 3 were named as one 112-bit word::

    u_cov.upper[0][100]$_DFF_P_

The rtl check names the same flip-flop ``u_cov.upper[3][16]``. Because
the names differed, 539 flip-flops of the netlist had no partner, and
the accumulators fed by them (``carry_a``, ``term_b``, ``spare_a``)
differed from the RTL although their logic is the same.

2  Fix
======

Arrays with write ports are mapped to flip-flops word by word right
after elaboration (``proc``, ``memory_collect``, ``memory_map`` on
memories with write ports). Tables without write ports are still mapped
as ROMs inside ``synth``. No logic is changed.

3  Results
==========

The check printed the following lines before and after the fix::

    before  fail registers: 658 of 17024 registers' next states differ from the RTL
            note: 552 registers of the RTL have no partner
            note: 539 registers of the final netlist have no partner
    after   pass registers: 16601 of 17334 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The synthesis figures and the check's counts are given in the following
table. Cells and area are those of ``synth_stat.txt`` and include the
six SRAM macros.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Cells                                  99,409      99,690
Area (um2)                             19,708.5    19,722.3
Flip-flops                             17,153      17,153
Clock gates                            203         203
Registers proved equal                 15,635      16,601
Registers that differ                  658         0
Registers on random runs only          731         733
RTL registers without a partner        552         3
Netlist registers without a partner    539         0
=====================================  ==========  ==========

The three RTL registers without a partner are ``take_wait[2:0]``, which
synthesis merges or removes. The 733 points left to the random runs are
the product trees of the slices and the EESM and rsqrt tables, which ABC
restructures. No register is moved by synthesis, so the configuration
lists none as retimed.

4  Not checked
==============

The scanned and routed netlist was not rebuilt, so the rtl row of
signoff/pending stays until the next full sign-off run confirms the
result on the final netlist.
