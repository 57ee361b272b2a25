.. ------------------------------------------------------------------
.. latency-fix.rst  Factor latency of RBs shorter than 12 REs
.. ------------------------------------------------------------------

#######################################
Change latency-fix: admission limit
#######################################

The first RTL change after freeze. Its reason is a failing test.

A stream of RBs of 10 and 6 REs back to back made the RTL assertion of
the 57-cycle bound fire at the frozen RTL (commit 4f75c07)::

    %Error: rlm_sinr.sv:267: Assertion failed in rlm_sinr_tb.dut:
        factor load 58 advancing cycles after its RB close

The interface allows RBs of fewer than 12 REs, and the bench had none.
The closing RE was admitted while the predicted free cycle of the SINR
engine (``engine_free`` in ``rlm_ingest``) stood at 58. The admission
flag is taken one cycle before the close leaves the input register, so a
limit of 57 + 1 let the factor load one cycle late. The limit is now 57
(``ENGINE_LIMIT`` in ``rtl/rlm_ingest.sv``).

The bench run ``falling`` gained six pairs of RBs of 10 and 6 REs
(``model/gen_cases.py``, vectors regenerated). It fails on the frozen RTL
with the message above and passes after the change, as do the other
eleven runs. ``make latency`` gives a largest latency of 57 over 1,940
factor loads in the 12 runs.

The routed database of run signoff-1 was built from the frozen RTL,
before this change.
