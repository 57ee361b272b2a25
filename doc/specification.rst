.. ------------------------------------------------------------------
.. specification.rst  Specification of the RLM SINR estimator
.. ------------------------------------------------------------------

##################################
RLM SINR Estimator Specification
##################################

==========
1  Design
==========

The block ``rlm_sinr`` estimates the post-IRC SINR of every radio-link
monitoring and beam-failure resource of the modem, and reduces it to one
effective SINR in dB per resource occasion. One instance serves every
resource on all carriers. It is hardened as one flat ASAP7 block with six
SRAM macros and about 100,000 placed cells (section 2.2), clocked at
1.125 GHz (889 ps). There is one sign-off level, ``rlm_sinr``, so the
flat timing of the block is its sign-off timing.

The RTL is frozen at commit 4f75c07, with ``NUM_SLICES`` = 10 and the
outline of section 8.1 (core 249.75 x 156.06 um, die 254.07 x 160.38 um).
From then on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/`` with that reason. The
changes made since are a bank of factor registers in the SINR engine, so
that RBs of mixed lengths are taken at the full rate (run record
``factor-bank``), and the flow control of the RE buffer, the admission
rule and the bank depth of section 4, so that no RE is lost and overlong
RBs keep the rate (run record ``admission-fix``).

1.1  Function
-------------

The channel estimator sends one resource element (RE) per beat on a
192-bit AXI4-Stream. Each beat carries the channel estimates (12-bit I and
Q) and the residuals (10-bit I and Q) of four receive antennas, together
with the RB index, the resource and a last-RE flag. An RB is normally 12
to 96 REs in a row. Configuration beats on the same stream set the smoothing shift,
the diagonal loading and the EESM beta of each of the 8 resources.

For each RB the block accumulates the 4x4 Hermitian outer product of the
residuals without rounding, takes the mean, and smooths it with the RB's
history from SRAM by a factor of 2^-k. The smoothed covariance is written
back, loaded on its diagonal, Cholesky-factored, and the triangular factor
is inverted. The inverse factor W is broadcast to the SINR slices, which
whiten every buffered channel estimate of the RB with it. The squared norm
of the whitened estimate is the SINR of the RE. The EESM unit sums
exp(-SINR/beta) over the occasion of each resource, takes the logarithm
and sends one 32-bit result per occasion to the measurement DSP.

The ports, beat formats and ordering rules are given in the interface
document. Every stated width rounds half up and saturates, and the result
is bit-exact against the reference model (section 10).

1.2  Slice count and cadence
----------------------------

The parameter ``NUM_SLICES`` (default 10, range 9 to 24) sets the number
of SINR slices. A slice spends 40 multiplier cycles on one RE, so REs are
dispatched and accepted at most one every C = ceil(40 / ``NUM_SLICES``)
cycles. The resulting cadence is listed in the following table.

============  ===  ==========================
NUM_SLICES    C    Peak rate at 1.125 GHz
============  ===  ==========================
9             5    225 M RE/s
10 to 13      4    281 M RE/s
14 to 19      3    375 M RE/s
20 to 24      2    563 M RE/s
============  ===  ==========================

The required rate is one RE every four cycles, so the parameter is set
between 10 and 13, to the value that comes nearest 50,000 cells after the
first synthesis. With C of 3 or 2 the smoothing and inversion unit would
need further pipelining, because it must take a new RB every 12C cycles
(section 4.2).

=====================
2  Units and pipeline
=====================

An RE beat is registered at the input and split into its fields. The
residuals go to the covariance engine and the channel estimate goes with
its tag into the RE buffer. At the RB's closing RE the covariance sums
move to a hold register, where the smoothing and inversion unit takes them
and turns them into the 288-bit inverse factor. The factor is written into
the factor bank of the SINR engine. When the engine moves on to the next
RB it copies the oldest factor of the bank into its broadcast register,
dispatches the RB's buffered REs to the slices round robin, and each slice
copies the broadcast factor with its RE. Results therefore leave the
slices in RE order.

The units are listed in the following table. The planned cells are
those of section 2.2, which replace the estimates made before synthesis.

=========================  ================================  ========  ===============================================
Unit                       Module                            Cells     Contents
=========================  ================================  ========  ===============================================
Ingest and configuration   ``rlm_ingest``                    2,400     Input register, beat cadence, admission,
                                                                       configuration table, RE count, buffer write
Covariance                 ``rlm_cov``                       13,500    32 real 10x10 products per RE, 16 exact
                                                                       28-bit accumulators, hold register
Smoothing and inversion    ``rlm_smooth_inv``                25,200    Mean, smoothing, history access, loading,
                                                                       Cholesky, rsqrt table, triangular inverse
SINR engine                ``rlm_sinr_engine``,              47,200    Factor bank, broadcast register, dispatch,
                           ``rlm_sinr_slice``                          one 18x12 multiplier per slice
EESM                       ``rlm_eesm``                      11,200    1/beta scale, exp table, 8 sums and counts,
                                                                       log table, dB conversion
Stall and output           ``rlm_output``                    500       Output FIFO, stall condition ``advance_next``
Top level                  ``rlm_sinr``                      600       Reset register, ``advance`` copy, RE buffer
                                                                       wrapper
=========================  ================================  ========  ===============================================

Every multiplier has two pipeline stages and every table interpolation
three. At the SS corner this allows about 25 LVT gate levels per stage.

2.1  Internal buses
-------------------

All units use the bus layouts in the following table.

=====================  =======  ==================================================================
Bus                    Width    Layout
=====================  =======  ==================================================================
Residual               80       Antenna a: I at [20a +: 10], Q at [20a+10 +: 10]
Estimate               96       Antenna a: I at [24a +: 12], Q at [24a+12 +: 12]
RE buffer word         128      [95:0] estimate bus, [127:96] tag
Tag                    32       [2:0] resource, [3] occasion end, [19:4] 1/beta, [20] RB close,
                                [31:21] zero
Covariance sums        448      Element e at [28e +: 28]
History word           256      Element e at [16e +: 16]
Factor                 288      Field f at [18f +: 18]
SINR                   26       Unsigned, 2^-14 units
=====================  =======  ==================================================================

Covariance elements are numbered 0 to 3 for the diagonal of antennas 0 to
3, then 4 to 15 for the real and imaginary parts of the pairs (1,0),
(2,0), (2,1), (3,0), (3,1) and (3,2). Factor fields 0 to 3 hold W00, W11,
W22 and W33, and fields 4 to 15 the real and imaginary parts of W10, W20,
W21, W30, W31 and W32, all Q2.15 signed.

2.2  Size
---------

The planned cells of each unit are the synthesized cells of run
signoff-3 (commit 63c40f8, ``flow/synth.tcl`` at the SS corner,
``NUM_SLICES`` = 10), rounded to the nearest 100. They replace the
estimates made before synthesis, which added up to 49,000 cells. No
logic was added or removed to reach either figure.

The cells of each unit before the units are flattened are given in the
following table, with their area after the scan swap and the cell groups
that account for most of the excess. Area counts every flop at the size
of its ``SDFHx1`` twin (0.3645 um2 against 0.2916 um2). Adder cells are
the XOR, XNOR and MAJ cells.

================  ========  ========  ========  ==========  ======  ==========  =======  ===========
Unit              Estimate  Plan      Cells     Area (um2)  Flops   Inverters   Buffers  Adder cells
================  ========  ========  ========  ==========  ======  ==========  =======  ===========
``u_ingest``      3,000     2,400     2,428     409         646     343         240      12
``u_cov``         10,000    13,500    13,502    1,876       1,554   1,387       912      3,401
``u_smooth_inv``  9,000     25,200    25,238    3,797       3,729   1,884       1,601    6,613
``u_engine``      21,000    47,200    47,188    7,367       9,921   4,824       3,189    4,924
``u_eesm``        4,000     11,200    11,192    1,501       1,240   962         821      2,028
``u_output``      2,000     500       460       76          133     73          25       0
Top level         none      600       550       81          131     132         28       0
Total             49,000    100,600   100,558   15,107      17,354  9,605       6,816    16,978
================  ========  ========  ========  ==========  ======  ==========  =======  ===========

After flattening and the final clean-up the netlist of run signoff-3 has
100,157 standard cells and 15,019 um2 after the scan swap, the figure
that section 8 uses. Its placed database has 100,403 standard cells
besides 5,020 tap and end-cap cells.

The SINR engine grows with the slice count. Between runs synth-12 and
synth-10 (commits 73e24b3 and 31f6025) it changed by 8,146 cells for two
slices, 4,073 cells a slice, so its plan is

::

    6,500 + 4,070 x NUM_SLICES  =  47,200 cells at NUM_SLICES = 10

The fixed part is the factor bank (3,872 cells in run record
``factor-bank``), the broadcast register with 10 loads on each of its
288 nets, the dispatch and the tag delay.

Three causes are common to every unit:

* Registers. The netlist has 17,354 flops (17,159 after flattening),
  where the estimates assumed 8 scan chains of about 1,300 flops, about
  10,400 in all. Synthesis may use only flops that have a QN-only scan
  twin, so every flop is a ``DFFHQNx1``, and 6,417 of the 9,506
  inverters of the flat netlist sit at a flop's QN output or D input to
  restore its polarity.
* Arithmetic. Multipliers are radix-4 Booth arrays (``synth -booth`` and
  the hand-written Booth rows of the covariance engine and of the
  smoothing and inversion unit), and adders are Kogge-Stone prefix trees
  (``lcu_kogge_stone``), so that each of the two stages of a multiplier
  meets 889 ps at SS. They account for the 16,978 adder cells.
* Buffers. ABC inserts 6,816 buffers for the SS delay target. Global
  placement removes them and the repair after placement inserts its own,
  and the placed database again holds 6,817. Clock tree and hold buffers
  come on top of the plan (section 7).

The units differ from their estimates for the following reasons.

* ``u_ingest`` (2,428 against 3,000) and ``u_output`` (460 against
  2,000) stay below their estimates. The output FIFO holds 4 entries of
  32 bits, and the ingest lost its prediction of the engine's free cycle
  (293 cells) when the factor bank came in.
* ``u_cov`` (13,502 against 10,000) has 8 Booth product units, each
  summing two 10x10 products in each of two phases per RE. Its 1,554
  flops hold the product trees in carry-save form between their two
  stages (408), the second-stage terms (168), the 16 accumulators of 28
  bits (448) and the 448-bit hold register, which lets the next RB
  accumulate while the closed one waits for the smoothing and inversion
  unit.
* ``u_smooth_inv`` (25,238 against 9,000) has four 28x19 Booth product
  trees, each adding three 50-bit addends in a 3:2 compressor tree, in
  two pairs with Kogge-Stone adders of 50 and 34 bits, the reciprocal
  square root interpolation with its own tree and adder, and the
  128-entry reciprocal and 64-entry rsqrt tables as logic. Its 3,729
  flops include the pair pipelines (914), the element sums (448), the
  factor output (280), the stored history (256), the history wrapper
  (258) and the mean (132).
* ``u_engine`` (47,188 against 21,000) holds 10 slices of about 4,070
  cells. Each slice has 690 flops (the factor copy of 288 bits, the
  estimate copy of 96 bits, the tag of 32 bits, the whitened components
  of 96 bits and the operand, product and sum pipeline), the 16-to-1
  operand select over the 288-bit factor, two 18x6 Booth partial
  products and a Kogge-Stone accumulator. The estimate allowed about
  1,750 cells a slice at 12 slices. The factor bank of 9 x 296 bits
  (2,664 flops, 9 clock gates and the read select) was added after RTL
  freeze (section 4.3).
* ``u_eesm`` (11,192 against 4,000) multiplies every SINR by 1/beta as
  two 26x8 products, multiplies by the constants log2(e), ln 2 and
  10 log10(2), interpolates the exp and log2 tables, and
  normalizes its operands for the logarithm. Its 1,240 flops include the
  8 per-resource sums and counts (344), the exp term pipeline (302) and
  the dB conversion (390).

============
3  Memories
============

The six macros are listed in the following table. Each is reached through
a wrapper (``rlm_sram_1r1w_128x64`` or ``rlm_sram_1rw_256x128``), which
captures read data in the cycle after a read whether or not the pipeline
advances, and holds it until the next read.

=========  ======================  ==============  ==============================================
Instances  Macro                   Size (um)       Content
=========  ======================  ==============  ==============================================
2          ``fakeregfile_128x64``  8.36 x 33.6     RE buffer, 128 words of 128 bits, circular
4          ``fakeram_256x128``     16.72 x 84.0    History, 512 slots of 256 bits in two bank pairs
=========  ======================  ==============  ==============================================

The two buffer macros side by side form the 128-bit RE buffer word. The
history slot is {resource[2:0], rb_index[5:0]}. Slot bit 8 (resource bit
2) selects the bank pair and bits [7:0] the address, and each pair holds
one 256-bit history word per address. The history is read when the
smoothing and inversion unit takes an RB from the hold register, and is
written back 8 cycles later. The unit takes RBs at least 38 cycles apart,
so every history read follows the previous write-back by at least 30
cycles. This holds also for the remainder of an overlong RB, which has the
same slot.

The macros have only a typical timing view, so their arcs carry a 10%
derate instead of 5%. Every timing figure that rests on their models is an
estimate, and so are the areas and power figures derived from their
abstract views.

===========================================
4  Latency, occupancy and flow control
===========================================

4.1  Latency
------------

The specification's target is the inverse factor of an RB in the
broadcast register at most 57 advancing cycles after the port transfer of
the RB's closing RE. The block meets it only when the engine is idle as
the factor arrives, as in a stream of equal RB lengths, and misses it
whenever an RB closes while a longer RB before it is still dispatched.
RBs are dispatched in order, and the broadcast register holds the factor
of the RB in dispatch, so a 12-RE RB behind a 96-RE RB is loaded about
380 cycles after its close. Holding every factor within 57 cycles would
need the engine to finish each RB within 57 cycles of the next close.
At the specification's rate of one RE every four cycles a 12-RE RB closes
48 cycles after a 96-RE RB, whose last RE the engine reads 41 + 96 C
cycles after its close, and that exceeds 48 + 57 at every allowed C. The latency build of the bench (``make
latency``) measures the figure at every load into the broadcast
register. Its results are given in the following table, from the run
list of the bench at ``NUM_SLICES`` = 10.

=================================  ============  ====================
Runs                               Loads         Most cycles
=================================  ============  ====================
The two workload runs             1,364         41 (target met)
All 12 runs                        2,562         518 (``buffer_fill``)
=================================  ============  ====================

The factor reaches the factor bank of section 4.3 much earlier. When the
smoothing and inversion unit is free, the bank write follows the port
transfer within the budget of the following table, and the RE buffer is
sized to that time (section 4.6).

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
Input register and field split                                     1
Last products and accumulation (hold register valid at +4)         3
Mean, 16 elements on the unit's multipliers                        4
Smoothing, rounding to 16 bits, write-back issue                   2
Loading and conversion to 18 bits                                  1
Cholesky chain, 4 rsqrt steps of 3 cycles, 2-stage multipliers     27
Inverse tail after the last rsqrt                                  4
Write into the factor bank                                         1
Total                                                              43
=================================================================  ======

The history read overlaps the mean, and the budget leaves 57 - 43 = 14
cycles of margin.

The RTL spends its cycles as follows. The covariance engine shares its
product units over two phases of each RE, so the hold register is valid
6 cycles after the closing RE is admitted. The smoothing and inversion
unit presents the factor 34 cycles after it takes the RB and the engine
writes it into the bank in that cycle, so the shortest time from a
closing RE to its bank write is 6 + 34 = 40 cycles. When the engine is
idle, it copies the factor into the broadcast register in the next cycle
and reads the RB's first RE one cycle after that. When the unit is still
busy with the RB before, which happens only after an RB of fewer than 12
REs such as the remainder of an overlong RB, the take and the bank write
come later.

4.2  Occupancy of the smoothing and inversion unit
--------------------------------------------------

The shortest RBs (12 REs) arrive every 12C = 48 cycles, so the unit must
be ready for a new RB within 48 cycles of taking one. Its steps from the
mean to the bank write use 4 + 2 + 1 + 27 + 4 + 1 = 39 cycles, and it
takes RBs 38 cycles apart. The remainder of an overlong RB is taken 38
cycles after the first part, and the first 12-RE RB after it closes 48
cycles after the remainder. That RB is admitted without a hold at C = 4
only while the take spacing is at most 13 C - 1 - 6 = 45 cycles, and the
bank depth of section 4.5 holds only while L is at most 50 cycles. A
stage added inside the unit during closure is charged against both, so
at most 45 - 38 = 7 cycles can go there.

4.3  Factor bank and broadcast hand-over
----------------------------------------

The engine keeps the factors of up to ``FACTOR_DEPTH`` = 9 RBs (section
4.5) in a bank ahead of the broadcast register. An entry holds the 288-bit
factor, the RB's RE count and a flag that the RB is short (below). Each entry is clocked through its own
``rlm_clock_gate``, whose enable is ``advance``, the bank write and the
match of the write pointer, so the write side has no data mux. The write
is the acknowledgement ``factor_load`` to the unit's output register.
Because the ingest reserves an entry for every RB that it admits (section
4.4), a free entry is always there, and the factor is written in the
first cycle in which ``factor_valid`` is seen.

Entries are read in the order in which they were written, which is RE
order. A read mux selects the oldest entry, and the engine copies it into
the broadcast register (``broadcast_load``) when it moves on to the next
RB. The factor of a short RB, one of fewer than ``LONG_COUNT`` REs, is
copied no earlier than 38 advancing cycles after the previous copy, the
spacing at which the smoothing and inversion unit delivers factors.
``LONG_COUNT`` is the smallest N with 4 + C (N - 1) of at least 38, which
is 10 at C = 4, 8 at C = 5, 13 at C = 3 and 18 at C = 2. The EESM keeps
one waiting register for a finished occasion, which is enough while any
three successive occasion ends span at least 38 cycles. Without the
spacing, short RBs that waited in the bank behind a long RB would start
every few cycles. An RB of ``LONG_COUNT`` REs or more reads its last RE
at least 4 + C (N - 1) cycles after the last RE of the RB before it, so
it keeps that span without waiting, so RBs of 12 or more REs never wait
for the spacing at C of 4 and 5. At C = 3 an RB of 12 REs and at C = 2
an RB of 12 to 17 REs takes at least 38 cycles, which the unit's take
spacing sets in any case. The dB conversion of the EESM takes a finished
occasion at most every 17 cycles. One waiting register is enough while
that figure is at most half the 38-cycle span, because in the worst case
two ends arrive together in every span. The broadcast register remains the only source
of the factor for the slices, so its 288 nets keep their ``NUM_SLICES``
loads each. The state of
the bank is listed in the following table.

========================  ======  ===========  ===========================================
Register                  Bits    Reset value  Content
========================  ======  ===========  ===========================================
Entry 0 to 8              296     none         Factor, RE count and short flag
``write_select``          9       entry 0      One-hot pointer of the next write
``read_select``           9       entry 0      One-hot pointer of the oldest entry
``stored``                4       0            Entries written and not yet read
``load_wait``             6       0            Cycles until a short RB may be copied
``reserved`` (ingest)     4       0            Entries held for admitted RBs
``broadcast``             288     none         Factor of the RB in dispatch
========================  ======  ===========  ===========================================

The last RE of an RB is read from the buffer in cycle d, captured at
d + 1 and copied into its slice at d + 2. The next factor is copied into
the broadcast register no earlier than d + 3, so the last RE of an RB is
always whitened with its own factor. At C = 4 the next RB's first RE is
then read at d + 4, so the hand-over costs no dispatch slot when the next
factor is already in the bank.

4.4  Admission rule
-------------------

A closing RE is accepted at the port like any other beat and waits in the
input register. The ingest admits it into the pipeline only when all of
the following held in the cycle before, and accepts no further beat
meanwhile:

* no closing RE left the input register,
* at most one admitted RB waits for its take by the smoothing and
  inversion unit, and if one waits, the unit is idle (``unit_idle``),
* fewer than ``FACTOR_DEPTH`` bank entries are reserved.

The RB's count, slot, k and loading are taken when its closing RE is
admitted and travel with its sums through the hold register, so a
configuration beat behind the close never changes them. The second
condition protects the covariance hold register. An idle unit
takes the waiting RB in the cycle in which its sums reach the hold
register, and closes leave the input register at least two cycles apart,
so the sums of the new RB arrive no earlier than that take. The ingest
counts the RBs between admission and take in ``pending`` (2 bits). An
entry is reserved when a closing RE is admitted and released when its
factor is copied into the broadcast register. The bank is therefore never
full when a factor arrives.

At C = 4 no RB of a stream in which every RB has 12 or more REs is ever
held, overlong RBs and their remainders included, so such a stream runs
at one RE every C cycles (bench runs ``falling`` then ``mixed``,
``overlong_rate`` and ``overlong_short``). An RB of fewer than 12 REs can be
held, because the unit takes at most one RB every 38 cycles. An RB of 12 or more REs can be held only
behind such short RBs. The holds seen in the bench runs are given in
section 4.6.

4.5  Factor bank depth
----------------------

RBs of 12 REs or more close at least 12C = 48 cycles apart. Let RB A of
N_A REs close at T and start a stretch in which the engine dispatches
without a break. The unit is then free, so A's factor is written L = 40
cycles after its closing RE is admitted and enters the broadcast register
at T + L + 1,
and each later factor enters C N cycles after the one before, when the
N REs of the RB before it have been read (at C = 4 the hand-over costs no
slot). RB j therefore leaves the bank at

::

    T + L + 1 + C (N_A + N_(A+1) + ... + N_(j-1))

The input takes at most one RE every C cycles, so a later RB m closes no
earlier than T + C (N_(A+1) + ... + N_m). RBs j to m all hold an entry at
the close of m only if

::

    C (N_j + ... + N_m)  <=  L + 1 + C N_A

The remainder of an overlong RB is the one RB in such a stream with fewer
than 12 REs, and it directly follows the 96-RE part of its RB. When A is
that part, the remainder of r REs and m RBs of 12 REs after it hold
entries at once only if

::

    C (r + 12 m)  <=  L + 1 + 96 C
    m             <=  (41 / 4 + 96 - 1) / 12  =  8.77 at C = 4 and r = 1

so with the newly admitted RB 1 + 8 = 9 entries are held. Without a
remainder the same bound gives 8 RBs of 12 REs. ``FACTOR_DEPTH`` is
therefore 9, and the third condition of section 4.4 never holds an RB of
12 REs or more in such a stream. The same bound gives 9 at C = 5. At C of
3 and 2 the engine is slower than the input (section 4.6), and the bank
can fill.

The bank costs 9 x 296 flip-flops, 9 clock gates and the 296-bit read
mux. A bank of 8 entries holds RBs of the stream of bench run
``overlong_short`` (one RB of 97 REs, then twelve RBs of 12 REs) and
runs it at 4,149 cycles per 1,000 REs, against 4,000 with 9 entries (run
record ``admission-fix``).

4.6  RE buffer occupancy
------------------------

The first RE of an RB waits in the buffer for the C(N - 1) cycles until
the RB closes, then for L = 40 cycles until its factor is written into
the bank and one more cycle until an idle engine copies it into the
broadcast register. In that time the ingest writes one RE every C cycles,
and two more entries are in the read pipeline. While the engine then
dispatches without a break, it reads one RE every C cycles, as fast as
the ingest writes them, so the buffer never holds more than at the start
of the stretch. In a stream of RBs of 12 or more REs at C = 4 the buffer
therefore holds at most

::

    N + (L + 1) / C + 2  =  96 + 10.25 + 2  =  108.25, so 109 REs

at N = 96, against its 128 entries. Other streams can fill all 128
entries:

* sustained streams with RBs of fewer than 12 REs, because the unit and
  the spacing of section 4.3 let such an RB through at most every 38
  cycles (bench run ``buffer_fill``, RBs of 5, 8, 51 and 56 REs at full
  rate),
* at C of 2 or 3, every sustained stream at the full input rate, because
  the engine takes C N + 4 - C cycles for an RB that arrives in C N.

While 128 REs are in the buffer, ``s_axis_tready`` is low. The flag is
registered from the count of the next cycle, which includes the RE that
leaves the input register, so it is high again in the cycle after an
entry is read, unless another condition of the interface holds it low. The most entries and the longest holds of a closing RE in
the bench runs are given in the following table (run record
``admission-fix``).

=================================  ==========  ==============  ==============
Run                                RE buffer   Hold, 12+ REs   Hold, < 12 REs
=================================  ==========  ==============  ==============
``workload``                       58          0               none
``falling`` then ``mixed``         106         0               34
``extremes``                       106         2 (3 RBs)       68
``overlong_rate``                  106         0               0
``overlong_short``                 106         0               0
``buffer_fill``                    128         0               0
``occasion_pairs``                 106         0               110
``config_behind``                  106         0               0
=================================  ==========  ==============  ==============

A hold of up to C - 2 cycles costs no input slot, because the next beat
is due C cycles after the close in any case.

4.7  Stall
----------

Output backpressure stalls the whole pipeline. ``rlm_output`` forms the
stall condition ``advance_next``, which is low when the last FIFO entry
will be full after the current cycle. Every unit registers it into its
own copy of ``advance``, which feeds the clock-gate enables and load
enables of that unit's pipeline registers. Every copy resets to 1 and
loads ``advance_next`` in every cycle, so all copies hold the same value
in every cycle and each load is exactly one register stage from the stall
condition. While ``advance`` is low, every pipeline register, counter and
state machine holds, no beat is accepted and no SRAM access is issued.
The output FIFO absorbs the results that are produced while the stall
takes effect. Unit-to-unit transfers are one-cycle pulses qualified by
``advance``, so a stall never repeats or drops a transfer, and results
under backpressure are bit-identical to those of an unstalled run.

The copies of ``advance`` are listed in the following table.

=========================  ====================  ==========================================
Copy                       Module                Loads
=========================  ====================  ==========================================
``u_ingest.advance``       ``rlm_ingest``        Ingest and configuration registers
``u_cov.advance``          ``rlm_cov``           Covariance products, sums, hold register
``u_smooth_inv.advance``   ``rlm_smooth_inv``    Smoothing, history wrapper, Cholesky, inverse
``u_engine.advance``       ``rlm_sinr_engine``   Factor bank, broadcast register, dispatch,
                                                 slices
``u_eesm.advance``         ``rlm_eesm``          Exp terms, sums and counts, dB conversion
``u_output.advance``       ``rlm_output``        FIFO push
``advance``                ``rlm_sinr``          RE buffer wrapper
=========================  ====================  ==========================================

A single register would reach every unit across the whole core, and a
clock-gate enable must arrive before the gate's clock, which leads the
clock of its registers. Each copy is placed near its own loads, and only
``advance_next`` crosses the core. Its path starts at ``m_axis_tready``
with the 356 ps input delay and ends at the seven copies. The copies stay
apart only because each is in its own module until after technology
mapping, since Yosys merges equal registers within one module.

The two risky nets are ``advance``, counted as its seven copies, and the
288 bits of the broadcast register with ``NUM_SLICES`` loads per bit. Each
gets its own report of loads and worst SS slack. The report lists every
copy, fails when a copy is missing or duplicated, and every slack from
and to a copy or the broadcast register must be non-negative.

============
5  Clocking
============

There is one clock, ``clk``, and no asynchronous domain. The functional
mode runs at 889 ps and scan shift at 10 ns on the same port. All
registers use the rising edge. Clock gating is done only by the ``ICGx1``
cells behind ``rlm_clock_gate`` (section 7). The clock tree must keep skew
at 80 ps or less. Its flops are LVT and its buffers SLVT, which cut the
insertion delay by about 60 ps against LVT buffers, and with it the
OCV on every path.

The tree is described in the following table, as routed and extracted
in run release-1.0 (a clean build of commit d8182f8: the tree stage,
the balance rounds and the SRAM balance at global route, and the final
stage's clock trim), from ``make clock-tree-report`` at that commit. The arrivals are midway between early and late, as
the sign-off run takes them; its own means at SS, TT and FF are the same.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Root                                One BUFx12 at ``clk`` after two repair
                                    buffers on the port's wire, two trees
                                    below it
Clock gates                         203 ``ICGx1``, 12 to 448 registers each
                                    (median 32, 16,124 registers)
Ungated flops                       1,072
Clock buffers                       3,187 (1,293 BUFx12, 1,492 BUFx8, 400
                                    BUFx4, 2 on the port's wire), 456 of
                                    them delay buffers; 20 are LVT after the
                                    trim, the rest SLVT
Levels, port to flop                11 to 16 buffers (median 14), plus the
                                    gate
Insertion delay at the flops        405.7 ps SS, 311.1 ps TT, 258.8 ps FF
                                    (mean)
Flop spread                         66.0 ps SS, 41.7 ps TT, 35.3 ps FF
SRAM clock arrival                  29.9 ps before to 11.7 ps after the
                                    flop mean at SS (``u_buffer.u_macro_high``
                                    earliest)
==================================  ==========================================

The balance rounds put delay buffers in front of early clock groups and,
from commit 97d6048, take them out of late groups. From commit 0cb1795
the SRAM clock pins are hung on the tree after the balance, at the mean
flop arrival, and from commit 408c63d global route keeps the whole
capacity of M6, the only east-west layer over the SRAMs, so that clock
nets crossing a history SRAM no longer detour round its end
(``runs/clock-spread.rst``). Against signoff-9 (3,516 buffers, 824 of
them delay buffers, 12 to 18 levels) the tree has 329 fewer buffers. With
the late arrivals and 5% derate of the flow's check, the registers and
SRAM clock pins at SS spread from 397.5 to 469.6 ps (72.1 ps, against
132.6 ps in signoff-9). From commit d8182f8 global route also measures
each SRAM clock pin against the mean flop arrival after its balance
rounds and puts delay buffers in front of an early SRAM's own buffer:
without it, the clean run clean-1 had ``u_buffer.u_macro_high`` 52.4 ps
early and a spread of 89.7 ps.

Each SRAM has a BUFx12 of its own beside its clock pins, fed through a
BUFx4 tap from the register tree, so that its long wire stays off the tree
nets. The global router routes a net that drives register clock pins as
a signal from M2, so a leaf cluster with flops on both sides of an SRAM
would run round the macro's end. Each such leaf (10 in signoff-4) gets a
second buffer for its far flops, fed from the leaf's input net, which is
routed over the macro on the clock layers (M4 to M7). The tree builder
balances the gated branches only coarsely, so delay buffers are put in
front of early clock groups, first on placement parasitics after the tree
and again on global-route parasitics. The final stage then trims the
routed tree (``runs/clock-trim.rst``): clock cells that only the capture
clock of a violating setup path passes go to LVT, and cells that only
its launch clock passes to SLVT, where setup gains and hold and the port
skew window hold.

=========
6  Reset
=========

``rst_n`` is active low and synchronous to ``clk``. It is registered once
in ``rlm_sinr``, and the registered, active-high reset goes to every unit.
It must stay low for at least 4 cycles. Two cycles are needed, one for the
register that samples ``rst_n`` and one for the edge at which the
reset-controlled registers clear, and the other two are margin.

Reset clears the following state:

* control state of every unit, including the ingest's open RB, beat
  cadence and bank reservation count, the hold register and factor valid
  flags, the bank pointers and dispatch state,
* the output FIFO,
* the configuration table, to k = 0, loading = 1 and 1/beta = 0x1000,
* the EESM sums and RE counts of all 8 resources.

RBs and occasions in flight are dropped. Datapath registers, the factor
bank entries and the RE buffer contents are not reset, because no valid
flag refers to them afterwards. When reset ends, the smoothing and
inversion unit writes zero to every history address, one per advancing
cycle, 256 writes in all. Each write goes to the same address in both
bank pairs, so after the sweep every one of the 512 slots reads 0.
``s_axis_tready`` and ``m_axis_tvalid`` are low during reset and during
the sweep. A reset during the sweep starts it again.

============================
7  Scan and clock gating
============================

The block has full scan. After placement the team's own odb script swaps
every flop for an ASAP7 ``SDFHx*`` cell and stitches 8 balanced chains of
about 2,150 flops (17,159 in run signoff-3) by location, from
``scan_in[i]`` to ``scan_out[i]``. These cells have only a QN output, so every chain inverts between
neighbours. Synthesis therefore uses only flops that have a QN-only scan
equivalent. In
the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. The SRAM
macros are not on the chains.

Registers that load only on ``advance`` are clocked through
``rlm_clock_gate``, a wrapper around ``ICGx1`` with the ports ``clk``,
``enable``, ``scan_en`` and ``gated_clk``. There is one gate per register
group, and its enable is ``advance`` and the group's own enable. The
group's enable is not repeated as a data-path mux. Every gate has its SE
pin on ``scan_en``, so all gated clocks run during shift. Yosys
``clockgate`` is not used, because it can only tie SE low. The CI
floorplan check confirms that every ICG's SE pin is on ``scan_en``.

The flow's SDC leaves ``scan_en`` free, so that placement, clock tree
synthesis and repair see the functional and the shift paths together and
fix hold on the chain hops between flops under different gates. Only the
sign-off SDCs set ``scan_en`` by case analysis, to 0 in ``func`` and 1 in
``shift``. Hold buffers come after placement and are not part of the
planned cells of section 2.2. Run signoff-2 added 902 of them with the
clock tree and 421 at global routing.

=============
8  Floorplan
=============

8.1  Core size
--------------

The core follows from a starting utilization of 52%, counted as standard
cells after scan insertion plus taps and macros over the core area, which
is the same quantity as sign-off's ``utilisation_pct``. The macro area is
4 x 16.72 x 84.0 + 2 x 8.36 x 33.6 = 6,180 um2. The planning estimate of
about 7,200 um2 of cells gave a core of 203 x 127 um. The netlist at RTL
freeze has 96,990 cells, with 13,979 um2 of cells after the scan swap, so
the core is

::

    (13,979 + 6,180) / 0.52  =  38,766 um2
    height  = sqrt(38,766 / 1.6)  =  155.7 um
    width   = 1.6 x height        =  249.1 um

The floorplan script rounds the height up to a whole pair of rows and the
width up to a whole site, which gives the frozen outline in the following
table (run place-3, commit 4f75c07). The 146 um2 of taps then bring the
utilization to 52.1%.

==============  =====================  ==============
Item            Width x height (um)    Area (um2)
==============  =====================  ==============
Core            249.75 x 156.06        38,976
Die             254.07 x 160.38        40,748
==============  =====================  ==============

The die adds 2.16 um on each side for the pins and the grid's edge. The
outline is fixed from RTL freeze on and never grows. The factor bank added
after freeze (section 4.5) raised the cells after the scan swap to
15,019 um2 in run signoff-3, which filled the frozen core to 54.8% with
taps. The units with slack (ingest, covariance and output) are therefore
mapped for area, and the synthesis buffers, which placement rebuilds from
placed wires, are removed before the core is measured. The cells after
the scan swap are then 14,147 um2, and the core is filled to 52.5% with
taps (run place-a1b).

8.2  Regions
------------

The placement follows the data flow. ``flow/floorplan.tcl`` places the
macros at the positions in the following table (floorplan of run
signoff-3). Coordinates are those of the lower left corner on the die,
whose core starts at 2.16 um.

=======================================  ========  ========  ===========
Instance                                 x (um)    y (um)    Orientation
=======================================  ========  ========  ===========
``u_smooth_inv.u_history.u_pair0_high``  2.160     74.208    MY
``u_smooth_inv.u_history.u_pair0_low``   36.126    74.208    R0
``u_smooth_inv.u_history.u_pair1_high``  74.466    74.208    MY
``u_smooth_inv.u_history.u_pair1_low``   108.432   74.208    R0
``u_buffer.u_macro_high``                243.540   124.608   R0
``u_buffer.u_macro_low``                 243.540   91.008    R0
=======================================  ========  ========  ===========

The history macros stand on the north edge from the west. In each pair
the western macro is mirrored, so that the pins of both face a channel
of 17.25 um (17.28 um rounded down to the site grid). A pair is 50.69 um
wide, and the pairs are 21.62 um apart. The two buffer macros stack on
the east edge with their pins facing west. The lower edge of the history
macros, at y = 74.21 um, bounds the south strip, which is 72.05 um high
across the full core width. The flow settings hold these sizes,
together with a 2.16 um halo around each macro and a 2.16 um margin
between core and die.

The regions are listed in the following table from west to east, with
the units planned in each. Cells are the synthesized unit areas of
section 2.2 after the scan swap (run signoff-3), without the 146 um2 of
taps. Utilization counts cells and macros over the region, as section
8.1 does for the core.

========================  ===============  ==========  ==========  ========================  ==========  ===========
Region                    Size (um)        Area (um2)  Macros      Units                     Cells       Utilization
                                                       (um2)                                 (um2)
========================  ===============  ==========  ==========  ========================  ==========  ===========
South strip               249.75 x 72.05   17,994      0           Ingest, covariance,       3,943       21.9%
                                                                   EESM, output, top level
West history pair         50.69 x 84.01    4,258       2,809       none                      0           66.0%
Smoothing and inversion   21.62 x 84.01    1,816       0           Smoothing and inversion   3,797       209%
East history pair         50.69 x 84.01    4,258       2,809       none                      0           66.0%
Slices and buffer         126.76 x 84.01   10,649      562         SINR engine               7,367       74.5%
Whole core                249.75 x 156.06  38,976      6,180       all                       15,107      54.6%
========================  ===============  ==========  ==========  ========================  ==========  ===========

The smoothing and inversion unit needs twice the gap. Even the gap and
both pair channels together cannot hold it (5,618 um2 of macros and
3,797 um2 of cells in 10,332 um2, 91%), so it spills below the pairs.
The slices would fill their region to 74.5%, above the global placement
density of 60%, so part of them moves south. The south strip, at 21.9%
with its own units, takes both.

The placed database of run signoff-3 distributes the cells as given in
the following table. Its cells include the taps and the buffers and tie
cells that the flow adds.

========================  ==========  ========================================  ===========
Region                    Cells       Largest shares (um2)                      Utilization
                          (um2)
========================  ==========  ========================================  ===========
South strip               8,405       SINR engine 2,376, smoothing and          46.7%
                                      inversion 1,901, covariance 1,798,
                                      EESM 1,439, ingest 380, output 74
West history pair         289         Smoothing and inversion 260               72.8%
Smoothing and inversion   780         Smoothing and inversion 703               42.9%
East history pair         589         Smoothing and inversion 513               79.8%
Slices and buffer         5,205       SINR engine 4,682, smoothing and          54.2%
                                      inversion 295
Whole core                15,268      all                                       55.0%
========================  ==========  ========================================  ===========

A third of the SINR engine (2,376 of 7,058 um2) and half of the
smoothing and inversion unit (1,901 of 3,672 um2) are placed in the
south strip. The rest of the smoothing and inversion unit fills the gap
and the two pair channels to between 18% and 39% of their free area.

8.3  Macro rules
----------------

A channel beside a macro is at least 14 um wide, or it is a placement
blockage, because narrower rows get no tap cell. Macros lie on the
manufacturing grid (1 nm).

8.4  Pins
---------

Both streams, 236 pins, lie on the south edge in the channel estimator's
and the DSP's order: ``s_axis_tvalid``, ``s_axis_tready``,
``s_axis_tuser[0]`` to ``[7]``, ``s_axis_tdata[0]`` to ``[191]``,
``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tdata[0]`` to ``[31]``,
from west to east. Because ``s_axis_tdata`` lists the RB index and then
each antenna's estimate I and Q and residual I and Q, LSB first, the
ascending bit order is the estimator's order.

The 236 south pins are spread evenly from 2 um inside each end of the
die edge, at (254.07 - 4) / 235 = 1.064 um. Each is rounded to an M5
track (48 nm), so neighbours are 22 or 23 tracks apart (1.056 or
1.104 um), and the pins run from x = 1.98 to 252.06 um (floorplan of run
signoff-3). ``clk``, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out`` (19 pins) lie on the west edge
on M4 at a pitch of 1.728 um (36 tracks), below y = 40 um and so below
the west history pair.

8.5  Power grid and power density
---------------------------------

Signals route on M1 to M7. The grid uses the M1 and M2 rails, straps on
M5 to M7, and M8 and M9 straps, which are the block's supply pins
(``VDD``, ``VSS``). The static drop must stay at or below 3% of the supply
on each rail, with each rail fed only over the M9 strap segments under
its own bump pads (section 8.7), not over whole straps. The macros
count 2 mW per 128x64 and 3.5 mW per 256x128.

The macro power of each region is given in the following table, on the
region areas of section 8.2 (floorplan of run signoff-3). The logic's
share comes from the TT power run of the routed block, per instance, and
is to be filled from the first routed run.

========================  ========  ===========  ===========  ================
Region                    um2       Macros       Macro mW     Macro W/mm2
========================  ========  ===========  ===========  ================
South strip               17,994    none         0            0
West history pair         4,258     2 x 256x128  7.0          1.64
Smoothing and inversion   1,816     none         0            0
East history pair         4,258     2 x 256x128  7.0          1.64
Slices and buffer         10,649    2 x 128x64   4.0          0.38
Whole core                38,976    6            18.0         0.46
========================  ========  ===========  ===========  ================

The drop is estimated by scaling the ASAP7 figure used in the design
review, 2.7% at 1.6 W/mm2 with one feed point per bump at a 50 um pitch,
plus 0.2% inside the block. The density is averaged over a window about
two bump pitches wide (95 x 84 um), because the grid spreads a hot strip
narrower than that into its cooler neighbours. The 3% limit then allows

::

    (3.0 - 0.2) / 2.7 x 1.6  =  1.66 W/mm2 in any such window

The four history macros packed together draw 14 mW in 95 x 84 um, about
1.75 W/mm2 before any logic, which scales to 3.15%. With the pairs
21.6 um apart, the worst window holds one pair and one macro of the
other (50.72 + 21.6 + 16.72 = 89.0 um), 10.5 mW or 1.32 W/mm2, which
scales to 2.4%. The logic in that window may then add up to 0.34 W/mm2
(2.7 mW). A gap above 27.6 um would keep the third macro out of every
window and raise this allowance to 0.78 W/mm2. The window around the
buffer macros has 0.50 W/mm2 from the macros and leaves 1.16 W/mm2
(9.3 mW) to the slices. These figures are estimates. The ``ir`` check of
the full sign-off run is the measure.

8.6  Grid straps
----------------

The straps are listed in the following table. Straps run in pairs, one
of each rail, at the given pitch.

=====  ===========  ============  ==========  ================================
Layer  Width (um)   Spacing (um)  Pitch (um)  Extent
=====  ===========  ============  ==========  ================================
M1     0.018        rail          0.54        Cell rows
M2     0.018        rail          0.54        Cell rows
M5     0.12         0.072         5.4         Core, vertical
M6     0.288        0.096         5.4         Core, horizontal
M7     0.544        0.16          10.8        Core, vertical
M5     0.12         0.072         1.08        Over each SRAM and its halo
M6     0.288        0.096         2.16        Over each SRAM and its halo
M7     0.544        0.16          2.7         Over each SRAM and its halo
M8     1.8          1.2           6.0         Whole die, supply pins
M9     1.8          1.2           6.0         Whole die, supply pins
=====  ===========  ============  ==========  ================================

The SRAMs take their supply through M4 bars that cross the whole macro
every 0.768 um. With the core straps alone, one M5 strap of each rail
lay over a 8.36 um wide RE buffer SRAM. In signoff-2 the whole current of
that SRAM, 8.2 mW at the sign-off power run's activity (the Liberty view
gives 4 times the planning figure of 2 mW), flowed through that strap and
its M5 to M6 vias, and the drop reached 6.50% on VDD and 4.55% on VSS.
The SRAM straps at a 1.08 um pitch give each macro 8 M5 straps of each
rail, and each M5 strap crosses 22 bars. The drop of a 12 mA macro over
its own straps then falls below 0.5%.

M8 and M9 carry no signals, so their straps are as wide as the M8
minimum-cut rule allows without two cuts (1.805 um). Straps of 1.8 um
need 1.0 um to a parallel neighbour, and the two rails alternate every
3.0 um, which leaves 1.2 um and covers 60% of each layer. A feed point
reaches the RE buffer SRAMs on the east edge through five or six M8
straps of each rail.

8.7  Bump pads and feed points
------------------------------

Each rail is fed over 16 um bump pads on a 50 um pitch, and every pad
that fits wholly inside the die is used. The VDD pad columns are placed
from the east die edge, because the RE buffer SRAMs stand there. The
last pad centre that fits is

::

    254.07 - 16 / 2  =  246.07 um, so VDD columns at x = 246, 196, ... 46 um

The VSS columns lie 25 um west of them, and the VSS rows 25 um south of
the VDD rows, so neighbouring pads of the two rails are 35.4 um apart.
Both rails then have 15 pads, and each rail has a column within 27 um of
the SRAM pins (x = 247.7 um). The pad centres are given in the following
table, measured from the lower-left corner of the die.

======  ===========================  ==================  ====
Rail    Columns x (um)               Rows y (um)         Pads
======  ===========================  ==================  ====
VDD     46, 96, 146, 196, 246        50, 100, 150        15
VSS     21, 71, 121, 171, 221        25, 75, 125         15
======  ===========================  ==================  ====

A feed point lies on an M9 strap of the pad's rail whose whole width is
under the pad, which holds the strap centre within 8 - 0.9 = 7.1 um of
the pad centre. That window of 14.2 um holds two or three straps of each
rail at the 6.0 um pitch. The M9 offset of 3.0 um gives three straps to
the VSS pads at x = 221 um, and the counts do not change for offsets
from 2.0 to 3.6 um. Each strap segment gives three feed points (its two
ends under the pad and its middle). ``make bumps`` writes them to
``signoff/rlm_sinr.bumps.toml`` and fails if a pad holds no whole strap
of its rail.

The static drop of each rail is given in the following table. The
``ir`` check of signoff-5 used the pad plan of that run, with VSS pads
from (50, 50) and so only four VSS columns, the last one at x = 200 um,
and 8.0 um M8/M9 pitch. The figures of run grid-j are estimates on
signoff-5's routed block and power with the present grid and pads
(``runs/grid-ir.rst``). The ``ir`` check of the next routed block is the
measure.

======  =============================  =============================
Rail    signoff-5, ``ir`` check        grid-j, estimate
======  =============================  =============================
VDD     1.87% (13.1 mV), 108 points    1.09% (7.6 mV), 99 points
VSS     3.18% (22.3 mV), 81 points     1.59% (11.1 mV), 108 points
======  =============================  =============================

=================
9  Timing budgets
=================

The timing budgets are listed in the following table. Port delays count
from the mean clock arrival at the registers.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
``func`` period                        889 ps
``shift`` period                       10 ns
Clock uncertainty                      27 ps setup, 8 ps hold
Corners                                SS 0.63 V 100 C for setup and hold,
                                       FF 0.77 V 0 C for hold, TT 0.70 V 25 C
                                       for power
On-chip variation                      5% on cells and nets, 10% on macro arcs
Input delay, ``func``                  356 ps max, 0 ps min
Output delay, ``func``                 400 ps max, 0 ps min
Port delays, ``shift``                 3 ns max, 0 ps min
Port driver and load                   ``BUFx2_ASAP7_75t_R``, 10 fF
Clock skew                             80 ps or less
Vt mix                                 LVT flops, SLVT clock buffers, SLVT at
                                       most 32% of cells
Placed slack before routing            within 45 ps at SS, with scan, gates,
                                       OCV and uncertainty
=====================================  ==========================================

An input path thus has 889 - 356 - 27 = 506 ps inside the block, and an
output path 889 - 400 - 27 = 462 ps. Setup and hold must be met in both modes, and shift
hold also at FF.

==============
10  Arithmetic
==============

This section defines every format and step of the datapath in the order
of the data flow. It is the contract between the reference model, the RTL
and the testbench (``model/rlm_numerics.py``).

10.1  Notation
--------------

All values are integers. The following operators are used.

==================  ==========================================================
Operator            Definition
==================  ==========================================================
rnd(v, s)           floor((v + 2^(s-1)) / 2^s) for s >= 1, and v for s = 0.
                    Round half up, towards plus infinity at a tie, also for
                    negative v (rnd(-32, 6) = 0, rnd(-33, 6) = -1)
sat(v, b)           v clamped to [-2^(b-1), 2^(b-1) - 1]
usat(v, b)          v clamped to [0, 2^b - 1]
msb(v)              floor(log2(v)) for v >= 1
top12(v)            floor(v x 2^(12 - msb(v))) mod 2^12, the 12 bits below
                    the leading one, truncated, zero-filled when msb(v) < 12
==================  ==========================================================

Complex values are written z = zr + j zi. A Qm.n value has n fraction
bits. The covariance unit is one residual LSB squared.

10.2  Covariance
----------------

The residual of antenna a is r_a = x_a + j y_a (10-bit signed). Each RE
gives 16 exact terms, with pair p = 0 to 5 standing for (i, j) = (1,0),
(2,0), (2,1), (3,0), (3,1), (3,2):

::

    P[a]      = x_a^2 + y_a^2                  a = 0..3
    P[4+2p]   = x_i x_j + y_i y_j              real of r_i conj(r_j)
    P[5+2p]   = y_i x_j - x_i y_j              imaginary of r_i conj(r_j)

    S[e]      = sum of P[e] over the N REs of the RB      28-bit signed

Each term lies within plus or minus 2^19 and N <= 96, so every sum lies
within plus or minus 50,331,648, below 2^27. The sums are exact and never
saturate.

10.3  Mean
----------

::

    RECIP[N]  = floor((2^18 + N) / (2N))       N = 1..96,  RECIP[0] = 0
    M[e]      = rnd(S[e] x RECIP[N], 13)

RECIP[N] is 2^17 / N rounded half up, 18-bit unsigned (RECIP[1] =
131,072, RECIP[96] = 1,365). M[e] keeps 4 bits below the stored LSB
(2^-4 covariance units). It lies within plus or minus 2^23, so it fits
25 bits signed without saturation.

10.4  Smoothing
---------------

The RB's history H[e] is 16-bit signed in covariance units, and k (0 to
15) is the RB's smoothing shift.

::

    F[e]      = 16 x H[e]
    U[e]      = F[e] + rnd(M[e] - F[e], k)
    H'[e]     = sat(rnd(U[e], 4), 16)

H' is written back to the RB's slot and used below. With k = 0 the
history is replaced by the rounded mean.

10.5  Loading
-------------

The loading lambda is 16-bit unsigned in covariance units. The loaded
matrix A has 18-bit signed elements:

::

    A[a]      = sat(H'[a] + lambda, 18)        diagonal, a = 0..3
    A[e]      = H'[e]                          e = 4..15

A_jj below is A[j]. For i > j, A_ij = A[4+2p] + j A[5+2p] with p the
pair (i, j).

10.6  Cholesky factor
---------------------

The factor L has an implied diagonal 1/rho_j and off-diagonal elements
L_ij in Q9.8, 18-bit signed. The columns j = 0 to 3 are computed in order.
For each column the pivot p_j (Q17.1, 18-bit unsigned) and its
reciprocal root rho_j (Q1.17 unsigned) come first, then the rows i = j+1
to 3:

::

    T_j       = 2^16 A_jj - sum over k < j of (Lr_jk^2 + Li_jk^2)
    p_j       = usat(max(rnd(T_j, 15), 2), 18)
    rho_j     = rsqrt(p_j)

    Xr_ij     = 2^16 Ar_ij - sum over k < j of (Lr_ik Lr_jk + Li_ik Li_jk)
    Xi_ij     = 2^16 Ai_ij - sum over k < j of (Li_ik Lr_jk - Lr_ik Li_jk)
    nr_ij     = sat(rnd(Xr_ij, 16), 18)
    ni_ij     = sat(rnd(Xi_ij, 16), 18)
    Lr_ij     = sat(rnd(nr_ij x rho_j, 9), 18)
    Li_ij     = sat(rnd(ni_ij x rho_j, 9), 18)

The pivot is clamped below at 2 (1.0) so that a singular covariance with
no loading still gives a finite factor, and above at 2^18 - 1.

10.7  Reciprocal square root
----------------------------

For a pivot 2 <= p < 2^18 the table gives rho = 1/sqrt(p / 2) in Q1.17:

::

    e         = msb(p)                         1..17
    f         = top12(p)
    h         = 1 if e is even, else 0
    index     = 32 h + floor(f / 128)          6 bits {h, f[11:7]}
    w         = f mod 128                      7 bits f[6:0]
    v         = RSQRT_BASE[index] + rnd(RSQRT_SLOPE[index] x w, 7)
    s         = (e - 1) / 2 if e is odd, e / 2 if e is even
    rho       = rnd(v, s)

The pivot's real value is 2^(e-1) (1 + f/4096). When e is odd the
exponent halves exactly, and the even half of the table (h = 0) holds
1/sqrt(x). When e is even a factor sqrt(2) is left over, and the odd half
(h = 1) holds sqrt(2/x). rho is at most 2^17 (1.0 at p = 2).

10.8  Triangular inverse
------------------------

W = L^-1 is lower triangular in Q2.15, 18-bit signed. Its diagonal is
real. The off-diagonal elements are computed column by column, and within
a column by increasing row, because each uses the elements above it:

::

    W_jj      = rnd(rho_j, 2)

    Yr_ij     = sum over k = j..i-1 of (Lr_ik Wr_kj - Li_ik Wi_kj)
    Yi_ij     = sum over k = j..i-1 of (Lr_ik Wi_kj + Li_ik Wr_kj)
    qr_ij     = sat(rnd(Yr_ij, 8), 18)
    qi_ij     = sat(rnd(Yi_ij, 8), 18)
    Wr_ij     = sat(rnd(-(qr_ij x rho_i), 17), 18)
    Wi_ij     = sat(rnd(-(qi_ij x rho_i), 17), 18)

Note that the product is negated before it is rounded. Since rounding is
half up, rnd(-v, s) differs from -rnd(v, s) at a tie. The factor word
packs W as in section 2.1.

10.9  Whitening and SINR
------------------------

The channel estimate of antenna k is h_k = hr_k + j hi_k (12-bit signed).
A slice computes z = W h with 32 products of 18 x 12 bits and 8 squares:

::

    Zr_i      = sum over k = 0..i of (Wr_ik hr_k - Wi_ik hi_k)
    Zi_i      = sum over k = 0..i of (Wr_ik hi_k + Wi_ik hr_k)
    c[2i]     = sat(rnd(Zr_i, 8), 12)          2^-7 units
    c[2i+1]   = sat(rnd(Zi_i, 8), 12)
    sinr      = c[0]^2 + c[1]^2 + ... + c[7]^2      26-bit unsigned, 2^-14 units

Since every component lies within plus or minus 2^11, sinr <= 2^25 and
needs no saturation.

10.10  Exp term
---------------

Each RE uses the 1/beta that was in force when it was accepted, b, 16-bit
unsigned Q4.12:

::

    x         = min(rnd(sinr x b, 14), 2^20 - 1)        Q8.12, 20 bits
    u         = rnd(x x 94548, 16)                      x log2(e), Q.12
    q         = floor(u / 4096)
    f         = u mod 4096
    t         = 0                                       if q >= 17
    t         = rnd(v, q)                               otherwise, with
    v         = EXP2_BASE[floor(f / 64)] + rnd(EXP2_SLOPE[floor(f / 64)] x (f mod 64), 6)

The term t = exp(-sinr / beta) is Q1.16 unsigned, 17 bits (1.0 = 65,536).

10.11  Occasion sum and result
------------------------------

Each resource has its own sum and RE count. The sum is 30-bit unsigned
and the count 13-bit. An occasion counts at most 8,191 REs, so the sum is
at most 8,191 x 2^16 < 2^30 and never saturates. Later REs of that
occasion add neither term nor count. Both are cleared after each result.

The base-two logarithm of an integer v >= 1 is, in Q.16:

::

    lg(v)     = 2^16 msb(v) + LOG2_BASE[floor(f / 64)] + rnd(LOG2_SLOPE[floor(f / 64)] x (f mod 64), 6)
                with f = top12(v)

With the occasion's sum S, its count n and the 1/beta b of its last RE,
the result D (Q11.4 signed, 16 bits) is:

::

    D         = 32767                                   if S = 0
    D         = -32768                                  if b = 0 or n = 0
    g         = lg(n) + 16 x 2^16 - lg(S)               -log2 of the mean term, Q.16
    D         = -32768                                  if g <= 0
    y         = rnd(g x 45426, 16)                      -ln of the mean term, Q.16
    D         = -32768                                  if y = 0
    l         = lg(y) - 16 x 2^16 + 12 x 2^16 - lg(b)   log2 of the effective SINR, Q.16
    D         = sat(rnd(l x 197283, 28), 16)            dB, Q11.4

The cases are tested in the order shown. The last RE's b is used also
when the occasion reached the 8,191-RE limit and that RE added no term.

10.12  Constants and tables
---------------------------

The constants are listed in the following table.

==========  ========  =====================================
Constant    Value     Definition
==========  ========  =====================================
LOG2E       94,548    round(2^16 log2(e))
LN2         45,426    round(2^16 ln(2))
TEN_LOG2    197,283   round(2^16 x 10 log10(2))
==========  ========  =====================================

Every table point is point(x) rounded as floor(value + 0.5). Each slope is
the next point minus this base, and the point after the last entry of
each half is computed at the end of the interval. The tables and their
ROM modules are listed in the following table.

=========================  ================================================  =========================  ===================
Table                      Base point at index i                             Base, slope                Values
=========================  ================================================  =========================  ===================
RECIP (``rlm_recip_rom``)  floor((2^18 + i) / (2i)), 0 at i = 0              18 u, none                 0..131,072
RSQRT (``rlm_rsqrt_rom``)  i < 32: 2^17 / sqrt(1 + i/32)                     18 u, 13 s                 93,415..185,364,
                           i >= 32: 2^17 sqrt(2 / (1 + (i-32)/32))                                      slopes -2,830..-733
EXP2 (``rlm_exp_rom``)     2^16 x 2^(-i/64)                                  17 u, 11 s                 33,125..65,536,
                                                                                                        slopes -706..-357
LOG2 (``rlm_log_rom``)     2^16 log2(1 + i/64)                               16 u, 11 u                 0..64,794,
                                                                                                        slopes 742..1,466
=========================  ================================================  =========================  ===================

Each table has 64 entries (RECIP 128, of which 97 are used). The end
points are 92,682 and 131,072 for the two RSQRT halves (x = 2), 32,768 for
EXP2 and 65,536 for LOG2. ``model/gen_tables.py`` writes the four ROM
modules from the model, so their values are exactly those above.

================
11  Verification
================

The reference model (``model/rlm_model.py``) applies the behaviour of the
interface document and the arithmetic of section 10 to a stimulus file
and writes the expected results. The self-checking testbench is written
from this specification by an engineer other than the RTL's author and
compares every result word. Its runs, the latency build of section 4.1
and the project's own scripts are listed against the design review findings in
the design review document. The sustained workload run prints
``FIGURE cycles_per_kre``, which must be 4,000 or less.
