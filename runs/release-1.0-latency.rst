.. ------------------------------------------------------------------
.. release-1.0-latency.rst  Factor latency of release 1.0's RTL
.. ------------------------------------------------------------------

###############################################
Run release-1.0-latency: factor latency, 1.0
###############################################

Release 1.0's latency check measured the factor's write into the bank,
not its load into the broadcast register, which is the specification's
event (specification, section 4.1). This run measures the specification's
event on release 1.0's RTL.

1  Method
=========

Commit d8182f8 was exported with ``git archive`` into a scratch folder
outside the repository, with an empty build folder. In that copy only the
latency block at the end of ``rtl/rlm_sinr.sv`` was replaced by the
current one (16 stamps, pushed at the port transfer of a closing RE,
popped at ``broadcast_load``, no bound assertion). Release 1.0's
``rb_close_accept`` marks the close leaving the input register, so the
stamp is pushed from the ingest's ``accept_close`` instead::

    assign stamp_push = advance & u_ingest.accept_close;
    assign stamp_pop = advance & broadcast_load;
    assign latency = advancing_cycles - stamp[stamp_read];

``make -j12 latency`` then ran the 12 bench runs of that commit's
``design.json`` at ``NUM_SLICES`` = 10; every run gave BENCH PASS. A
second copy also stored each RB's length with its stamp (the ingest's
``count`` plus 1 at the close) and printed the largest latency of RBs of
12 REs or more. Neither change is committed.

2  Results
==========

The figures are advancing cycles from the port transfer of the closing
RE to the load into the broadcast register, against a target of 57.

====================================================================================  =====  ====  ============
Run                                                                                   Loads  Most  Most, RBs of
                                                                                                   12 REs or more
====================================================================================  =====  ====  ============
``case=workload``                                                                     48     41    41
``case=workload12``                                                                   160    41    41
``case=workload12,hold=8,twin=6000,seed=1``                                           1,156  41    41
``case=falling,then=mixed``                                                           114    422   377
``case=overlong,then=overlong_gap``                                                   34     516   443
``case=bank``                                                                         45     377   377
``case=config``                                                                       21     133   133
``case=unconfigured,then=tables``                                                     206    318   249
``case=extremes``                                                                     158    446   399
``case=reset_post,before=workload,reset_after=600,sweep_reset=100``                   34     137   137
``case=reset_post,before=reset_pre,reset_after=138,open_resource=3,stall=60,seed=3``  30     137   137
``case=reset_post,before=random,resets=4,stall=25,seed=7``                            43     340   340
====================================================================================  =====  ====  ============

Over the 12 runs and 2,049 loads the most is 516 cycles, and 443 for
RBs of 12 REs or more; the workload runs give 41.
``scripts/check_latency`` fails 9 of the 12 runs.

3  Outcome
==========

Release 1.0 misses the factor latency target as the current RTL does
(518 cycles at most over 2,562 loads in the current run list, ``make
latency``). Both dispatch RBs in order and have one broadcast register.
