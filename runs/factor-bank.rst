.. ------------------------------------------------------------------
.. factor-bank.rst  Factor bank for RBs of mixed lengths
.. ------------------------------------------------------------------

#########################################
Change factor-bank: factor bank
#########################################

The second RTL change after freeze. Its reason is a case, found by a
review of the plan, that misses the throughput requirement of one RE
every four cycles, which allows no exception for mixed RB lengths. The
bench's workload runs use equal lengths only, so the bench and sign-off
passed on the frozen design.

1  Cause
========

Two resources may interleave at RB boundaries, so RBs of 96 and 12 REs
can alternate. At commit d1c999a the SINR engine had one broadcast
register as its only factor store. It held the long RB's factor until
all 96 REs were dispatched, 4 x 96 cycles. The short RB closed long before
that, and its factor could not load within 57 cycles of its close, so the
admission rule held its closing RE in the input register. The drop of 84
REs cost 4 x 84 - 17 = 319 cycles (specification, section 4.4 as it then
stood), and each pair of RBs took about 108 x 4 + 319 = 751 cycles, 7.0
cycles per RE. Alternating 24 and 12 held each short RB by 31 cycles.

2  Fix
======

The engine now writes every factor into a bank of ``FACTOR_DEPTH`` = 8
entries in the cycle in which ``factor_valid`` is seen, and copies the
oldest entry into the broadcast register when it moves on to the next RB.
Each entry has its own clock gate, and the broadcast register still
drives every slice. The 57-cycle bound now ends at the bank write. The
ingest reserves an entry for every admitted RB and releases it at the
copy into the broadcast register, so the bank always has room. Its
prediction of the engine's free cycle (``engine_free`` and its constants)
is removed. The depth is derived in section 4.5 of the specification.

3  Measurement
==============

The bench has no run of mixed lengths yet, so a stimulus was written for
this measurement only, under the build folder. It uses ``Stream`` and the
workload links of ``model/gen_cases.py`` to write about 1,000 REs in each
length pattern, with the reference model's results, as
``tests/cases/workload.stim`` and ``.exp`` inside a folder of its own. The
bench binary of ``make sim_build`` was run from that folder with
``+case=workload``, so it checked every result against the model and
printed its throughput figure. The "before" binary was built with
``SIM_RTL`` pointing at a copy of ``rtl/`` from commit d1c999a. A monitor
bound into ``rlm_ingest`` for these runs counted held cycles, the largest
reservation count and the largest buffer fill.

The bench lines of the alternating 96 and 12 pattern were::

    before   throughput: 1080 REs accepted over 7178 cycles
             FIGURE cycles_per_kre 6652
             BENCH FAIL throughput of 6652 cycles per 1000 REs is over the limit of 4000
    after    throughput: 1080 REs accepted over 4316 cycles
             FIGURE cycles_per_kre 4000
             BENCH PASS

The cycles per 1,000 REs of each pattern are given in the following
table, for the frozen engine and for banks of 7, 8 and 9 entries. The
last two columns come from the monitor at a depth of 8.

============================  ======  =====  =====  =====  ========  ===========
Pattern                       Before  7      8      9      Reserved  Buffer fill
============================  ======  =====  =====  =====  ========  ===========
Equal RBs of 48               4,000   4,000  4,000  4,000  1         58
Alternating 96 and 12         6,652   4,000  4,000  4,000  1         106
Alternating 96 and 13         6,595   4,000  4,000  4,000  1         106
Alternating 24 and 12         4,804   4,000  4,000  4,000  1         34
96, then twenty RBs of 12     4,947   4,119  4,000  4,000  8         106
90, then twenty RBs of 12     4,892   4,049  4,000  4,000  8         100
84, then twenty RBs of 12     4,834   4,000  4,000  4,000  7         94
Random, 12 to 96              4,749   4,000  4,000  4,000  7         92
============================  ======  =====  =====  =====  ========  ===========

At 8 and 9 entries no closing RE was held in any pattern. At 7 entries
the long RBs of 96 and 90 followed by short ones were held for 198 and
168 cycles, as the bound of section 4.5 predicts (8.85 and 8.35 RBs). A
depth of 8 is therefore the smallest that never holds an RB of 12 to 96
REs. The buffer never held more than 106 REs, against the 113 of section
4.6.

The twelve runs of ``make sim`` pass, with ``cycles_per_kre`` 4000 and
``cycles_per_kre_rb12`` 4000. ``make latency`` now measures to the bank
write::

    latency: factor_max 57 over 12 runs and 1943 loads, bound 57, 0 failed

The largest latency is still 57, in the runs ``falling``, ``overlong``,
``unconfigured`` and ``extremes``. These contain RBs of fewer than 12 REs,
which wait for the smoothing and inversion unit, so the ``take_wait``
limit sets their latency. Every run of 12 REs or more gives 40. The
random run with resets writes 41 factors against 38 loads before (1,943
against 1,940 in all), because factors reach the bank without waiting
for the RB in dispatch, so fewer are still in flight when its resets
come. The unit benches pass (``tests/unit/sinr`` at 9, 10, 12 and 13 slices and
``tests/unit/ingest``), and so does ``scripts/test_sim_checks.sh``.

4  Cells
========

Both netlists were synthesized with ``flow/synth.tcl``, the new one by
``make synth`` and the "before" one from the copy of commit d1c999a in a
folder of its own. The cells per unit from
``build/flow/reports/synth_cells.txt`` are given in the following table.

=============  ==========  ==========  ==========  =============  =============
Unit           Before      After       Change      Area before    Area after
=============  ==========  ==========  ==========  =============  =============
u_ingest       2,723       2,430       -293        372.0 um2      359.9 um2
u_cov          13,346      13,251      -95         1,755.3 um2    1,747.1 um2
u_smooth_inv   25,515      25,210      -305        3,537.7 um2    3,495.6 um2
u_engine       42,672      46,544      +3,872      5,679.3 um2    6,544.6 um2
u_eesm         11,373      11,542      +169        1,434.1 um2    1,454.7 um2
u_output       460         460         0           66.5 um2       66.5 um2
top            547         547         0           71.0 um2       71.0 um2
Total          96,636      99,984      +3,348      12,916.0 um2   13,739.2 um2
=============  ==========  ==========  ==========  =============  =============

Flip-flops rise from 14,751 to 17,122 and clock gates from 195 to 203.
The changes in ``u_cov``, ``u_smooth_inv`` and ``u_eesm``, whose RTL is
unchanged, are the spread of ABC between runs. The README's figure at RTL
freeze is 96,990 cells.

``make scan`` was run on the new netlist to see the effect on the
floorplan. Its report, ``build/flow/reports/floorplan.txt``, gives::

    core                             254.93 x 159.30 um
    cells after scan swap           14915.1 um2
    flops to swap                     17122
    utilization with taps              52.3 %

The floorplan script then sized the core from the netlist at 52%, so on
this netlist it grew the core beyond the frozen 249.75 x 156.06 um. The
flow now takes the frozen outline from ``flow/config.tcl``. In the frozen
core the new cells give a utilization of

::

    (14,915 + 6,180 + 146) / 38,976  =  54.5% with taps, against 52.1% at freeze

so the starting utilization is 2.5 points above its target of 52%. The
outline stays frozen.

5  Review of the change and load spacing
========================================

The changed plan was reviewed as the first plan was, by working cases
through it. Three faults were shown.

* Factors that wait in the bank behind a long RB were copied into the
  broadcast register C x N cycles apart, 4 cycles for 1-RE RBs. Three
  occasion ends then reached the EESM within one dB conversion, and its
  single waiting register lost a result. A 16-RE RB followed by three
  1-RE RBs, each its own occasion, replaced resource 2's result by
  resource 5's (assertion ``finish_while_full``), and so did a 96-RE RB
  followed by seven RBs of 1 to 3 REs. The frozen engine passed both,
  because the unit delivers factors at least 38 cycles apart. The engine
  now keeps its copies into the broadcast register at least 38 cycles
  apart (``load_wait``), which RBs of 10 REs or more never wait for. The
  review's stimuli (leading RBs of 12 to 24 REs, short RBs of 1 to 5 REs)
  all pass with the change, and the bench gained these sequences.
* The 57-cycle bound now ends at the bank write, while the 288-bit
  register that drives the slices receives a factor up to about 400
  cycles after the close of an RB that waits behind a 96-RE RB. Section
  4.1 of the specification states both, and why one register cannot meet
  the bound and the rate on mixed lengths. The buffer sizing that the
  bound protects still holds (106 REs at most, against 113).
* The starting utilization is 54.5%, above the 52% target (section 4).

A fourth point, that an RB of 12 REs or more can wait for an entry after
the remainder of an overlong RB (23 cycles for twelve 12-RE RBs after 97
REs), was a fault of the wording, which now says so.

6  Placement
============

The landing checks placed the bank netlist in the frozen outline (run
place-4, commit cc89a84, 4 threads, ``make place_report``). The
floorplan check then failed on utilization, 55.3% of the core on the
placed database against 52% within 2.5 points, which now stands in
``signoff/pending``. Setup at SS missed by far more than before::

    Startpoint: u_smooth_inv.u_rsqrt.scale[1]$_DFF_P_
    Endpoint:   u_smooth_inv.u_rsqrt.value[22]$_DFF_P_
    -116.6   slack (VIOLATED)

Every failing path started at ``scale``, whose decode into the rounding
constant 2**(scale+6) sat ahead of the blend's adder tree. Every other
start point was at -32 ps or better. The smoothing and inversion RTL did
not change, but its synthesized netlist did (25,515 to 25,210 cells), and
the decode no longer met. The constant is now decoded in the table stage
from the pivot's position and registered, which costs no cycle. The
twelve bench runs and the unit bench of the unit pass on the change.

The slack by unit at SS (ideal clock) is given in the following table.

==============  ===============  ===============
Unit            place-4 (ps)     place-5 (ps)
==============  ===============  ===============
u_ingest        +111.7           +79.0
u_cov           +63.6            +43.0
u_smooth_inv    -116.6           -7.3
u_engine        +11.0            -31.3
u_eesm          -1.5             +3.2
Whole block     -116.6           -31.3
==============  ===============  ===============

Run place-5 (commit e3d4ef8, 3 threads) has 99,779 synthesized and
101,959 placed cells, 12.9% SLVT and TNS -164.8 ps over 45 endpoints,
within the 45 ps allowed before routing. Its worst path ends in a slice
accumulator (``u_engine.g_slice[9].u_slice.sum[30]``).

7  Open points
==============

Equivalence and mutants of the final RTL come from the landing checks.
The full flow with the bank to a routed block has not been run yet, so
the read mux and the 295-load ``read_select`` nets have been timed only
after placement.
