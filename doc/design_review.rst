.. ------------------------------------------------------------------
.. design_review.rst  Findings of the specification review
.. ------------------------------------------------------------------

###################################
RLM SINR Estimator Design Review
###################################

============
1  Findings
============

The specification was reviewed before any design work, and again for
later findings, for the factor bank added after RTL freeze and for the
change of the flow control in section 4 (admission rule, bank depth and
broadcast spacing). Every finding was shown with a concrete failing case.
The specification was changed to fix each one, except DR-1, whose target
cannot be met with RBs dispatched in order through one broadcast register
and is listed as missed. The findings are listed in the following table
with the tests and runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 96-RE RB followed by 12-RE RBs. The short RB's factor cannot load
       until the long RB's last RE is dispatched, 376 cycles after the
       short RB closes. A drop from 17 to 12 REs already gives 60 cycles.
     - High
     - None that keeps the rate. Holding the short RB at the input costs
       the rate (DR-10), so the target at the broadcast register is listed
       as missed (specification, section 4.1). The factor reaches the bank
       40 cycles after admission when the unit is free.
     - ``make latency`` over all bench runs, which gives the figure at the
       broadcast register (518 cycles at most, 41 in the workload runs).
   * - DR-2
     - The 1-RE remainder of a 97-RE RB reads its slot before the first
       part's write-back, and the result depends on the gap before RE 97.
     - High
     - The history is read when the unit takes the RB. Takes are at least
       38 cycles apart and the write-back follows 8 cycles after a take.
     - Bench runs ``overlong`` and ``overlong_gap``, compared with the
       model.
   * - DR-3
     - An RB waiting in the hold register has its history capture
       overwritten by the read of a later RB on the same bank pair, and
       writes the wrong data into its slot.
     - High
     - As DR-2. The read is issued only when the unit takes the RB.
     - Bench run ``bank`` (queued RBs of different resources on one pair, a
       one-RB occasion repeated on one slot).
   * - DR-4
     - The next factor loads in the cycle after the previous RB's last RE
       is read, before that RE is copied into its slice, so the RE is
       whitened with the wrong factor.
     - High
     - The broadcast register loads no earlier than the cycle after the
       last RE of its RB is copied into its slice (read at d, load at
       d + 3 or later).
     - Bench run ``falling``, last RE of an RB followed by a shorter RB.
   * - DR-5
     - Clock gates inferred by Yosys have SE tied low, so in shift a gated
       register group gets no clock while its enable is 0 and the chains
       through it are corrupted.
     - High
     - Clock gates instantiated in the RTL through ``rlm_clock_gate`` with
       SE on ``scan_en``.
     - Scan shift simulation through all 8 chains with the functional
       enables at 0. CI floorplan check of every ICG's SE pin, seen to fail
       once on a netlist with one SE tied low.
   * - DR-6
     - A chain hop between flops under two different gates fails hold at
       FF by about 10 ps, and no flow stage repairs it while ``scan_en``
       is held by case analysis.
     - High
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off SDCs set
       it. About 3,000 hold buffers are counted in the size.
     - Shift-mode hold at FF in the full sign-off run, with the hold
       buffer count in its run record.
   * - DR-7
     - One closure stage added to each of the 8 chained multiplies and 4
       rsqrt lookups keeps the latency at 55 but raises the unit's
       occupancy to 51 cycles, above 48, so 12-RE RBs run at 4.25 cycles
       per RE.
     - Medium
     - Two budgets for the unit, latency at most 57 and occupancy at most
       48 cycles. Every stage added inside the unit counts against both.
     - Throughput figure of the bench runs ``workload`` and
       ``workload12``.
   * - DR-8
     - A reset in mid-occasion leaves the exp sums, so the next result
       counts 60 terms instead of 48. After power-on the first results and
       an unconfigured resource's smoothing are unknown.
     - Medium
     - Reset clears the EESM sums and counts, and the configuration table
       takes defined reset values.
     - Reset runs (mid-traffic, mid-occasion, minimum length, then
       ``reset_post``). Bench run ``unconfigured``. Four-state reset
       simulation with no unknown control output.
   * - DR-9
     - The four history macros packed together draw 14 mW in about
       95 x 84 um, 1.75 W/mm2, which scales to about 3.1% static drop.
     - Medium
     - The two history pairs stand apart with the smoothing and inversion
       unit between them. Each rail is fed over the M9 strap segments
       under 16 um bump pads. The power density of each region is
       derived in the specification.
     - The ``ir`` check of the full sign-off run, 3% or less on both rails.
   * - DR-10
     - Two resources alternate RBs of 96 and 12 REs. Each short RB's
       closing RE is held until the long RB before it is dispatched, so
       108 REs take about 756 cycles (7.0 per RE), and 24 and 12 REs
       alternating take about 5.0 per RE. The required rate of one RE
       every four cycles has no exception for mixed lengths.
     - High
     - A bank of factor entries ahead of the broadcast register (9 entries
       since DR-16), and the admission rule reserves an entry per RB in
       place of holding falling lengths (change record factor-bank). RBs of
       12 or more REs in any mix are never held at C = 4.
     - Bench run ``falling`` followed by ``mixed`` (96 and 12, then 24 and
       12, two resources at a time). ``FIGURE cycles_per_kre_mixed`` must
       be 4,000 or less. It read 6,081 with one broadcast register and
       reads 4,000 with the bank.
   * - DR-11
     - A register group behind a clock gate that only ``advance`` and the
       group's own enable open gets no edge during reset, so its
       synchronous reset never acts. A reset while resource 3 holds half
       an occasion would add those terms and REs to its next result.
     - Medium
     - The gate of the EESM sums and counts also opens on ``reset``. The
       configuration table is clocked without a gate.
     - Bench run ``reset_post`` after ``reset_pre``. The reset lasts the
       minimum 4 cycles while resource 3 holds 24 summed terms and its own
       configuration, no result of resource 3 may leave during the reset,
       and the next occasion of resource 3 must match a fresh one at reset
       values.
   * - DR-12
     - A 16-RE RB that ends its occasion is followed by three 1-RE
       occasions of resources 2, 5 and 7. Their factors leave the bank 4
       cycles apart, so three occasion ends reach the EESM within one dB
       conversion, and its single waiting register loses resource 2's
       result to resource 5's. A 96-RE RB followed by seven occasions of
       1 to 3 REs fails the same way.
     - High
     - The factor of an RB shorter than ``LONG_COUNT`` REs (10 at C = 4)
       is loaded at least 38 cycles after the previous load, so any three
       successive occasion ends span at least 38 cycles. Until DR-15 every
       load waited.
     - Bench run ``extremes`` (RBs of 16, 20 and 24 REs and of 96 REs,
       each followed by one-RB occasions of other resources).
   * - DR-13
     - One ``advance`` register in ``rlm_output`` drives 15 clock-gate
       enables, 597 logic cells and 30 buffers in every unit. On the routed
       block its worst SS path, to the enable of
       ``u_smooth_inv.u_constants_gate``, has -75.5 ps of slack, because a
       clock-gate enable is due before the gate's clock, which leads the
       clock of its registers.
     - High
     - Every unit and the top register the stall condition
       ``advance_next`` into their own copy of ``advance``, seven copies in
       all, each one stage from the condition and placed near its loads.
       Each copy sits in its own module, so that synthesis does not merge
       them.
     - The 12 bench runs, ``make latency`` and the unit benches, with
       unchanged outcome. The broadcast report, which lists the loads and
       slack of every copy and fails when a copy is missing.

   * - DR-14
     - RBs of 5, 8, 51 and 56 REs at full rate, each ending an occasion.
       The RE buffer fills, and in the cycle in which its 128th RE leaves
       the input register the ready flag still sees 127, so a 129th RE is
       written over the oldest waiting one. At ``NUM_SLICES`` = 24 every
       sustained stream does this.
     - High
     - ``s_axis_tready`` is registered from the next buffer count, which
       includes the RE leaving the input register.
     - Bench run ``buffer_fill`` (failed with a result of count 7 where the
       model has 8). ``make sim-slices`` at 24 slices.
   * - DR-15
     - 90 RBs of 97 to 107 REs at full rate. Each remainder was held 7 to
       19 cycles for the wait limit, and the next RB's factor waited for
       the 38-cycle spacing behind the remainder: 4,114 cycles per
       1,000 REs.
     - High
     - No wait limit. A close is admitted behind at most one untaken RB
       while the unit is idle, and only short RBs wait for the spacing.
     - Bench run ``overlong_rate``, ``FIGURE cycles_per_kre_overlong``
       4,000 or less.
   * - DR-16
     - An RB of 97 REs, then twelve RBs of 12 REs. The remainder keeps a
       bank entry while eight 12-RE RBs close, so with 8 entries the eighth
       is held until the remainder's factor leaves (4,149 cycles per
       1,000 REs).
     - High
     - ``FACTOR_DEPTH`` = 9, derived with the remainder (section 4.5).
     - Bench run ``overlong_short`` for the results. Its rate, 4,000 with
       9 entries, is measured in the change record admission-fix.
   * - DR-17
     - At ``NUM_SLICES`` = 24 the 1-RE remainder of a 97-RE RB closes two
       cycles after the first part and overwrites the RB fields before
       they reach the hold register. The first part is dispatched as one
       RE, 95 REs stay in the buffer, and the block stops with it full.
     - High
     - The RB fields enter the hold register with its lower half.
     - ``make sim-slices`` (every bench run at 14 and 24 slices, also in
       CI).
   * - DR-18
     - An RB of 96 REs, then pairs of a 10-RE and a 1-RE RB, each ending an
       occasion. The factors leave the bank so that occasion ends come in
       pairs 4 cycles apart, one pair every 44 cycles, and the single
       waiting register of the EESM holds only if the conversion takes a
       new occasion at most every 22 cycles.
     - Medium
     - None needed. The conversion takes one every 17 cycles, at most half
       the 38-cycle span (section 4.3).
     - Bench run ``occasion_pairs``.
   * - DR-19
     - Closure stages in the smoothing and inversion unit within the old
       margin of 9 cycles. With a take spacing of 46 to 48 cycles, the
       first 12-RE RB after an overlong remainder is held, and at 48 a
       slot is lost.
     - Medium
     - Section 4.2 limits the take spacing to 45 and L to 50 cycles, so at
       most 7 cycles may be added.
     - The RTL's take spacing of 38 and L of 40. Bench run
       ``overlong_short``.
   * - DR-20
     - A 12-RE RB waits for its take behind an overlong remainder while a
       configuration beat changes its resource's k and loading. The plan
       did not say which values the RB uses.
     - Medium
     - The RB's count, slot, k and loading are taken when its closing RE
       is admitted (section 4.4), as the interface states.
     - Bench run ``config_behind``.

Four findings of low severity on the wording of sections 1, 4.1, 4.3 and
4.4 were fixed in the text.

The bench runs ``workload12`` under held backpressure, ``config``,
``tables`` and ``extremes`` cover no single finding. They check that
stalls of the whole pipeline leave every result unchanged, the
configuration rules of the interface document, every table entry that a
one-LSB change would show, and the saturation and clamp corners of the
arithmetic.
