.. ------------------------------------------------------------------
.. admission-fix.rst  RE buffer overrun and the overlong rate
.. ------------------------------------------------------------------

#################################################
Change admission-fix: RE buffer and overlong RBs
#################################################

Two RTL faults of release 1.0 (commit d8182f8), with the bench cases that
show them and the change that mends them (commit 19adccd). The cases were
written against commit 113c8c9, before the change, and committed as
24a2278.

====================
1  RE buffer overrun
====================

``s_axis_tready`` was registered from ``~used[7]``, and ``used`` counted
an RE only in the cycle after it left the input register. In the cycle in
which the 128th RE left the input register, the next cycle's ready came
from a count of 127, so one more beat was accepted and written over the
oldest waiting RE. The bench run ``buffer_fill`` (RBs of 5, 8, 51 and 56
REs at full rate, each ending an occasion) shows it on 113c8c9::

    FAIL  case=buffer_fill  161 ms  BENCH FAIL mismatch on result 57:
          expected 00410008, got 00390009 (dB 0009, resource 1, count 7)

The ready flag is now registered from the next count (``used_next``),
which includes the RE that leaves the input register and the dispatch of
the same cycle.

===================
2  Overlong RB rate
===================

An RB of 97 to 107 REs is cut at its 96th RE, and its remainder of 1 to
11 REs is a short RB of its own. Two rules cost it cycles:

* the admission rule held the remainder's closing RE until ``take_wait``
  fell to 23, 7 to 19 cycles, while no beat was accepted,
* every copy into the broadcast register waited 38 cycles after the one
  before, so after a remainder of r REs the engine idled 38 - 4r cycles.

The bench run ``overlong_rate`` (90 RBs of 97 to 107 REs) gave 4,114
cycles per 1,000 REs on 113c8c9 and failed against the 4,000 limit.

The wait limit is gone. A close is admitted behind at most one RB that
the unit has not taken, and only while the unit is idle, which is what
the covariance hold register needs (specification, section 4.4). The
38-cycle spacing now applies only to RBs shorter than ``LONG_COUNT`` REs
(10 at C = 4), which is what the EESM's waiting register needs
(specification, section 4.3).

Without the hold, the remainder keeps a bank entry while up to eight
12-RE RBs after it close, so the bank grew from 8 to 9 entries
(specification, section 4.5). The bench run ``overlong_short`` (one RB of
97 REs, then twelve RBs of 12 REs, ten times) passes on 113c8c9 and after
the change, because it checks results only. Its rate was measured by
running its vectors under the case name ``mixed``, for which the bench
prints ``cycles_per_kre_mixed``, in a scratch copy of the tree:

==========================================  ===========================
RTL                                         Cycles per 1,000 REs
==========================================  ===========================
Commit 19adccd with ``FACTOR_DEPTH`` = 8    4,149
Commit 19adccd, ``FACTOR_DEPTH`` = 9        4,000
==========================================  ===========================

===================
3  Before and after
===================

The bench figures on 113c8c9 and on the change are given in the following
table (``make sim``, ``NUM_SLICES`` = 10).

============================  =========================  =========================
Run                           113c8c9                    19adccd
============================  =========================  =========================
``workload``                  4,000                      4,000
``workload12``                4,000                      4,000
``falling`` then ``mixed``    4,000                      4,000
``buffer_fill``               fails, result 57           passes
``overlong_rate``             fails, 4,114               passes, 4,000
``overlong_short``            passes                     passes
============================  =========================  =========================

The most entries of the RE buffer and the longest holds of a closing RE
in the input register were read with a monitor bound into ``rlm_ingest``
in a scratch copy of the tree (not committed). On the change, with the
two bench runs added after it (``occasion_pairs`` and ``config_behind``),
they are:

=====================================  ==========  ==============  ==============
Run                                    RE buffer   Hold, 12+ REs   Hold, < 12 REs
=====================================  ==========  ==============  ==============
``workload``                           58          0               none
``falling`` then ``mixed``             106         0               34
``extremes``                           106         2 (3 RBs)       68
``overlong_rate``                      106         0               0
``overlong_short``                     106         0               0
``buffer_fill``                        128         0               0
``occasion_pairs``                     106         0               110
``config_behind``                      106         0               0
=====================================  ==========  ==============  ==============

On 113c8c9 the same monitor counted 129 entries in ``buffer_fill`` and 128
in ``overlong_rate``, full for 7,295 cycles of that run.

=======================
4  Factor latency check
=======================

The latency stamps in ``rlm_sinr`` now run from the port transfer of a
closing RE to the load of its factor into the broadcast register, the
specification's event, and the RTL assertion of 57 cycles at the bank
write is removed. ``make latency`` on the change::

    PASS  case=workload                   max 41  loads    48
    FAIL  case=falling,then=mixed         max 401  loads   114
    FAIL  case=extremes                   max 455  loads   158
    FAIL  case=buffer_fill                max 518  loads    80
    FAIL  case=overlong_rate              max 421  loads   180
    latency: factor_max 518 over 15 runs and 2449 loads, bound 57, 12 failed

The target is missed and listed in ``signoff/pending``.

==========================
5  Hold fields at 24 slices
==========================

At ``NUM_SLICES`` = 24 (C = 2) the 1-RE remainder of a 97-RE RB is now
admitted two cycles after the first part. The covariance engine copied
the RB fields (count, slot, k, loading) into the hold register with the
upper half of the sums, one cycle after the remainder had overwritten
them, so the first part was taken with a count of 1. A monitor in a
scratch copy showed it::

    463 re_close count 96
    465 re_close count 1
    467 take count 1

The 95 other REs of the part stayed in the RE buffer, which then held
128 REs with no RB to dispatch, and the bench stopped on its watchdog.
The fields now enter the hold register with its lower half (commit
6f8d4ef). ``make sim-slices`` runs every bench run at 14 and 24 slices.
On 19adccd's covariance engine it gives at 24 slices::

    FAIL  case=overlong,then=overlong_gap   BENCH FAIL watchdog: nothing
          accepted or delivered for 4000 cycles, at beat 146 of 844
    FAIL  case=overlong_short               BENCH FAIL mismatch on result 0
    sim: 5 failed

and on 6f8d4ef every run passes at 14 and 24 slices. At C = 4 a close
leaves the input register two cycles after the one before only after a
hold, and no bench run reached that case.

===============
6  Slice counts
===============

The bench runs of 6f8d4ef at other slice counts, each on a scratch copy
of the RTL with its default changed, gave the following results.

==============  =====  ==========================================================
``NUM_SLICES``  C      Result
==============  =====  ==========================================================
9               5      Throughput runs at 5,000 cycles per 1,000 REs, over the
                       bench's 4,000 limit as C = 5 implies. Every other run
                       passes.
12              4      Every run passes
14              3      Every run passes
20, 24          2      Every run passes
==============  =====  ==========================================================

============
7  Unchecked
============

The holds and buffer figures above are measured at ``NUM_SLICES`` = 10
only. The statements for C = 5 and for C of 2 and 3 in the
specification are derived, apart from the results of section 6.
