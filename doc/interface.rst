.. ------------------------------------------------------------------
.. interface.rst  Ports, beats and ordering rules of rlm_sinr
.. ------------------------------------------------------------------

###############################
RLM SINR Estimator Interface
###############################

============
1  Overview
============

``rlm_sinr`` takes RE and configuration beats on one 192-bit AXI4-Stream
from the channel estimator and sends one 32-bit result per resource
occasion on a second AXI4-Stream to the measurement DSP. A transfer takes
place at a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are
both high. Everything in this document is synchronous to ``clk``.

The block accepts at most one beat every C cycles, with C =
ceil(40 / ``NUM_SLICES``), which is 4 for the default of 10 slices. The
formats, rounding and saturation of every internal width are defined in
the specification (section 10, Arithmetic), and the reference model
computes the expected result of any accepted beat sequence from them.

=========
2  Ports
=========

The ports are listed in the following table. The south-edge pins lie in
table order from west to east, with bits LSB first.

==================  ====  =====  ====  ==========================================
Port                Dir   Width  Edge  Description
==================  ====  =====  ====  ==========================================
``s_axis_tvalid``   in    1      S     RE or configuration beat valid
``s_axis_tready``   out   1      S     Beat accepted when both are high
``s_axis_tuser``    in    8      S     Beat type, flags and resource
``s_axis_tdata``    in    192    S     RB index, then antennas 0 to 3
``m_axis_tvalid``   out   1      S     Result valid
``m_axis_tready``   in    1      S     DSP ready
``m_axis_tdata``    out   32     S     Result
``clk``             in    1      W     Clock, 889 ps in ``func``, 10 ns in ``shift``
``rst_n``           in    1      W     Synchronous reset, active low
``scan_en``         in    1      W     Scan shift enable, 0 in functional use
``scan_in``         in    8      W     Scan chain inputs
``scan_out``        out   8      W     Scan chain outputs
==================  ====  =====  ====  ==========================================

===============
3  Input beats
===============

Bit ``s_axis_tuser[0]`` selects the beat type. All samples are two's
complement integers.

3.1  RE beat
------------

An RE beat (``tuser[0]`` = 0) has the fields in the following table, for
antenna a = 0 to 3.

=======================  =====  ============================================
Field                    Bits   Meaning
=======================  =====  ============================================
``tuser[1]``             1      Last RE of the RB
``tuser[2]``             1      Last RB of the occasion, read only with
                                ``tuser[1]`` = 1
``tuser[5:3]``           3      Resource, 0 to 7
``tuser[7:6]``           2      Ignored
``tdata[5:0]``           6      RB index, 0 to 63
``tdata[15:6]``          10     Ignored
``tdata[16+44a +: 12]``  12     Channel estimate I, signed
``tdata[28+44a +: 12]``  12     Channel estimate Q, signed
``tdata[40+44a +: 10]``  10     Residual I, signed
``tdata[50+44a +: 10]``  10     Residual Q, signed
=======================  =====  ============================================

3.2  Configuration beat
-----------------------

A configuration beat (``tuser[0]`` = 1) writes one entry of the
configuration table with the fields in the following table. Every other
bit is ignored.

==================  =====  =================================================
Field               Bits   Meaning
==================  =====  =================================================
``tuser[5:3]``      3      Resource whose entry is written
``tdata[3:0]``      4      Smoothing shift k, 0 to 15
``tdata[31:16]``    16     Diagonal loading, unsigned, in covariance units
                           (one residual LSB squared)
``tdata[47:32]``    16     1/beta, unsigned Q4.12 (0x1000 is beta = 1)
==================  =====  =================================================

A configuration beat takes one beat slot of the cadence like an RE beat.
It neither closes nor counts in the open RB.

===========================
4  Configuration table
===========================

The configuration table has one entry per resource. It is written only by
configuration beats and cannot be read back. Its fields are listed in the
following table.

===========  =====  ===========  ============================================
Field        Bits   Reset value  Used
===========  =====  ===========  ============================================
k            4      0            By an RB, as in force when its closing RE
                                 is accepted
loading      16     1            By an RB, as in force when its closing RE
                                 is accepted
1/beta       16     0x1000       By each RE, as in force when that RE is
                                 accepted
===========  =====  ===========  ============================================

A resource that was never configured uses the reset values. With k = 0
the history of an RB's slot is replaced by the RB's own mean. With k
above 0 the history follows the means only to within about 2^(k-1)
units, and it saturates at 32,767 units (a residual RMS of about 128 LSB
per component on one antenna).

=========================
5  RBs and occasions
=========================

An RB is a run of RE beats. It closes at an RE with ``tuser[1]`` = 1 or at
its 96th RE, whichever comes first. The RB takes its resource and RB
index from its first RE. The resource and index fields of its later REs
are ignored, and each of its REs counts for the RB's resource with that
resource's 1/beta. The RB's history slot is {resource, RB index}, 9 bits.

After a forced close at the 96th RE, the following REs form a new RB,
which takes its resource and index from its own first RE. In a
well-formed stream these are those of the RB that was cut, so the
remainder updates the same slot.

An occasion of a resource ends at the closing RE of an RB when that
closing beat has ``tuser[1]`` = 1 and ``tuser[2]`` = 1. A forced close
never ends an occasion, and ``tuser[2]`` is ignored on every other RE.
Each resource has its own sum of exp terms and its own RE count, so
occasions of different resources can interleave at RB boundaries. An
occasion counts at most 8,191 REs. Its later REs are still whitened and
update the covariance, but add neither term nor count. The dB conversion
uses the 1/beta of the occasion's last RE, also when that RE was beyond
the limit.

==================
6  Result stream
==================

One result beat leaves per occasion, with the fields in the following
table.

=========================  =====  ============================================
Field                      Bits   Meaning
=========================  =====  ============================================
``m_axis_tdata[15:0]``     16     Effective SINR in dB, signed Q11.4
``m_axis_tdata[18:16]``    3      Resource
``m_axis_tdata[31:19]``    13     RE count of the occasion, 1 to 8,191
=========================  =====  ============================================

Results leave in the order in which the occasions' last REs were
accepted. Once ``m_axis_tvalid`` is high it stays high, with
``m_axis_tdata`` unchanged, until the result is transferred or a reset
starts. The SINR field holds 0x7FFF when every exp term of the occasion
was 0. It holds 0x8000 in the other special cases of the specification
(section 10.11), among them a last RE with a 1/beta of 0 and an occasion
whose mean exp term is 1.0. The number of cycles from an occasion's last
RE to its result is not part of the interface.

=============================
7  Flow control
=============================

7.1  Input acceptance
---------------------

``s_axis_tready`` is driven from registers only, with no path from
``s_axis_tuser`` or ``s_axis_tdata``. It is low in every cycle in which
one of the conditions in the following table holds. In every other cycle
``s_axis_tready`` is high. An advancing cycle is one in which the
internal ``advance`` is high.

================================  ===============================================
Condition                         Duration
================================  ===============================================
Cadence                           The C - 1 advancing cycles after an accepted
                                  beat, so at most one beat is accepted every
                                  C cycles
Admission                         From the cycle after a closing RE is accepted
                                  to the cycle in which it is admitted (section
                                  7.3). The RE waits in the input register
                                  meanwhile.
RE buffer full                    While 128 REs are in the buffer
Reset                             While the registered reset is asserted
History sweep                     From the edge at which ``rst_n`` is first
                                  sampled high to the 257th edge after it
                                  (section 9)
Output stall                      While the internal ``advance`` is low, which
                                  follows ``m_axis_tready`` low once the output
                                  FIFO is nearly full
================================  ===============================================

7.2  Throughput
---------------

At C of 4 and 5, a sustained stream of RBs of 12 or more REs, overlong
RBs included, in any order of lengths and with no output backpressure, is
accepted at one beat every C cycles. At C of 3 and 2 the next RB's first RE is dispatched no
earlier than 4 cycles after the last RE of the RB before, and the
smoothing and inversion unit takes at most one RB every 38 cycles. In a
sustained stream an RB of N REs then takes C N + 4 - C cycles, and at
least 38. At C = 2 an RB of 48 REs takes 98 cycles, which still meets the
specification's rate of one RE every four cycles. A shorter stream is
taken faster while the RE buffer and the factor bank fill. The workload
run must show 4,000 cycles or fewer per 1,000 REs at C = 4. Output backpressure stalls the whole
pipeline, and the results of a stalled run are bit-identical to those of
an unstalled run of the same beats.

7.3  Admission of closing REs
-----------------------------

The closing RE of an RB can be held in the input register, and no further
beat is accepted while it waits. The hold keeps the covariance hold
register and a factor bank entry free for every RB in flight. At C = 4 no
RB is held in a stream in which every RB has 12 or more REs, overlong RBs
included. An RB of fewer than 12 REs can be held, because the smoothing
and inversion unit takes at most one RB every 38 cycles, and an RB of 12
or more REs can be held behind such RBs. The rule and the holds seen in
the bench runs are given in the specification (sections 4.4 and 4.6). A
hold never changes a result.

The inverse factor of an RB reaches the broadcast register 41 cycles
after the port transfer of its closing RE when the block is idle. Behind
a longer RB it comes later, up to 518 cycles in the bench runs, and the
specification's 57-cycle target is missed there (specification, section
4.1). The result stream is not affected, other than in its timing.

==================================
8  Requests that meet
==================================

The outcome of every case in which requests meet on one slot, resource or
queue is given in the following table. In each case the result equals
that of the reference model for the accepted beat sequence, whatever the
idle cycles between beats and the output stalls.

==================================  ============================================
Case                                Outcome
==================================  ============================================
Same slot in consecutive RBs        Each RB smooths the history written by the
                                    RB before it on that slot. The history read
                                    always follows the previous write-back.
Remainder of an overlong RB         The remainder smooths the history written
                                    by the first 96 REs. The result is the same
                                    with or without a gap before it.
RBs of different resources          Each RB reads and writes only its own slot,
waiting on one bank pair            also when it waits behind a longer RB.
Configuration beat for the RB's     The RB uses the k and loading in force at
resource inside an RB               its closing RE. Each RE uses the 1/beta in
                                    force when it is accepted.
Configuration beat between a        The first part keeps the values it closed
forced close and its remainder      with, the remainder uses the new ones.
Configuration beat right after      It applies to the following RBs only.
a closing RE
Configuration beat for another      It has no effect on the open RB.
resource inside an RB
Configuration inside an occasion    Each exp term uses its RE's 1/beta, and
                                    the dB conversion uses the 1/beta of the
                                    occasion's last RE.
Two configuration beats for one     The later one wins.
resource
Interleaved occasions of            Each resource keeps its own sum and count.
different resources                 Results leave in the order of the
                                    occasions' last REs.
Occasion end, then the same         The next RE of the resource starts a new
resource                            occasion from a sum and count of 0.
RE with another resource or index   Both fields are ignored. The RE counts for
inside an RB                        the RB's resource.
``tuser[2]`` without ``tuser[1]``   Ignored, also on a 96th RE.
More than 8,191 REs in an           Later REs add nothing, the count field is
occasion                            8,191, and the occasion still ends at its
                                    last RE.
Results while ``m_axis_tready``     Results wait in order. Once the output
is low                              FIFO is full the whole pipeline stalls.
Slots on different addresses or     They do not interact, so their order inside
different bank pairs                the block is free.
==================================  ============================================

==================================
9  Reset and history sweep
==================================

``rst_n`` is sampled at every rising edge of ``clk`` and registered once
inside the block. It must be low at 4 or more consecutive edges. A reset
clears the configuration table to its reset values, the EESM sums and
counts of all resources, the output FIFO and all control state. RBs and
occasions in flight are dropped, and results still in the block are
lost. A result that is transferred at the edge at which ``rst_n`` is
first sampled low is delivered.

``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle after the
first edge at which ``rst_n`` is sampled low. A beat that is accepted at
that first edge has no effect.

When ``rst_n`` is sampled high again, the block writes zero to every
history slot, 256 writes of two slots each, so that every slot then reads
0. ``s_axis_tready`` is low at the 257 edges that follow the edge at
which ``rst_n`` is first sampled high, and high at the 258th unless
another condition of section 7.1 holds. A reset during the sweep starts
the sweep again. A beat offered in the first cycle after reset sees
``s_axis_tready`` low and must stay valid, as the AXI4-Stream rules
require, until it is accepted after the sweep. It is then processed like
any other first beat.

========
10  Scan
========

The scan ports are used in the modes listed in the following table.

=========  ===========  ==========  =============================================
Mode       ``scan_en``  Period      Behaviour
=========  ===========  ==========  =============================================
``func``   0            889 ps      Functional, ``scan_in`` ignored
``shift``  1            10 ns       Chain i shifts from ``scan_in[i]`` to
                                    ``scan_out[i]``, and every clock gate passes
                                    the clock
=========  ===========  ==========  =============================================

There are 8 chains, stitched after placement. Every scan flop has only
an inverting output, so a chain inverts its data once per flop. The
length and inversion parity of each chain are given in the integration
notes (section 6). In the RTL ``scan_out`` is tied to 0.
The reset is synchronous, so ``rst_n`` has no effect on a shift.
