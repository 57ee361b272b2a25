.. ------------------------------------------------------------------
.. setup-gap.rst  Setup lost between placement and routing
.. ------------------------------------------------------------------

####################################################
Run setup-gap: setup lost after placement
####################################################

The databases of run signoff-2 were read again in OpenROAD, one session
per stage on 2 threads, at SS with the flow SDC. The placed and
stitched databases were timed with an ideal clock and the placement
estimate, ``cts.odb`` with the placement estimate, ``groute.odb`` with
the global-route estimate and ``final.odb`` with ``final.spef``. The
flow's final figure (-246.0 ps) equals the one that sign-off extracted
and timed, so the loss lies in the flow between placement and routing.
The same 906 endpoints, all those that fail at the end, were followed
through every stage. The placed database reads -10.0 ps here with SS
and FF loaded, where the place log gave -5.5 ps.

1  Stages
=========

Each path was split into the parts in the following table, given as the
mean over the 906 endpoints. Skew is the nominal difference of launch
and capture insertion, OCV the 5% derate on the part of the tree that
the two do not share, after CRPR. Hold buffers are the HB cells on the
data path, and cells include the repair buffers.

==========  ========  ========  ======  ======  ===========  ======  ======  ======
Stage       WNS (ps)  Mean      Skew    OCV     Hold bufs    Wire    Cells   Setup
==========  ========  ========  ======  ======  ===========  ======  ======  ======
Placed      -10.0     +41.7     0.0     0.0     0.0          38.1    753.2   29.0
Stitched    -118.4    +11.6     0.0     0.0     0.0          38.9    782.5   29.0
CTS         -105.7    -38.1     27.1    36.3    16.6         37.4    758.3   24.5
Groute      -258.6    -100.4    28.9    36.4    47.7         53.5    771.0   24.9
Final       -246.0    -93.4     35.2    34.1    45.2         58.0    757.5   25.3
==========  ========  ========  ======  ======  ===========  ======  ======  ======

2  Path classes
===============

The failing endpoints fall into two classes, and the worst path belongs
to the first. The change from placement to the final database is given
in the following table, where a negative figure is slack lost.

========================  =====  =======  ======  ======  =========  ======  ======  =====
Class                     Ends   Slack    Skew    OCV     Hold bufs  Wire    Cells   Setup
========================  =====  =======  ======  ======  =========  ======  ======  =====
Worst, forward[34]        1      -299.3   +32.7   -31.2   -338.6     -39.4   +75.5   +1.2
With hold buffers         259    -140.8   +37.6   -32.7   -158.2     -8.3    +18.4   +2.5
Without hold buffers      647    -132.8   -64.3   -34.7   0.0        -24.5   -13.4   +4.1
All                       906    -135.1   -35.2   -34.1   -45.2      -19.9   -4.3    +3.7
========================  =====  =======  ======  ======  =========  ======  ======  =====

The class with hold buffers holds ``exact``, ``forward`` and ``rounded``
of both ``g_pair`` units, ``mean_total`` and ``pivot``. These registers
are clocked late, so setup gains from skew, but the short paths into
them miss hold and get delay cells. The class without holds the
``held_*`` and ``joined_*`` accumulators of both ``g_pair`` units and a
few ``u_cov`` and ``u_eesm`` registers. Their launching registers
(``g_stored`` and ``forward`` of ``g_pair[0]``) are clocked about 75 ps
after them at extraction, and the whole loss there is clock and wire.

3  Clock skew
=============

The balance rounds in ``cts.tcl`` measure group means with
``estimate_parasitics -placement``. The clock arrival of every register
was read on the final netlist with each of the three models, so only
the parasitics differ. The results are given in the following table.

===============================  ===========  ============  ==========
Figure (ps)                      Placement    Global route  Extracted
===============================  ===========  ============  ==========
Mean arrival                     539.4        562.2         509.1
Register spread                  79.9         157.9         162.2
Spread, 2% to 98%                41.9         77.5          86.5
Extracted minus model, mean      -30.3        -53.2
Extracted minus model, sd        16.0         5.5
Extracted minus model, low       -50.8        -70.6
Extracted minus model, high      +62.1        -38.0
===============================  ===========  ============  ==========

The placement estimate ranks the registers wrongly by up to 113 ps.
Most groups arrive 30 to 47 ps before its figure, but the
``u_smooth_inv`` groups between the history SRAMs arrive up to 39 ps
after it (``g_pair[1].exact`` +38.6, ``g_pair[0].forward`` +29.9,
``mean_total`` +14.9, ``g_stored`` +14.4). Their clock nets go around
the SRAM rows on M4 to M7 at two to three and a half times the Steiner
length, as the following nets show.

==========================================================  ======  ======  ======  ======
Clock net                                                   Est fF  GR fF   Ext fF  Len um
==========================================================  ======  ======  ======  ======
clknet_2_1__leaf_clk                                        18.2    33.9    34.3    187
delaynet_39_clk                                             10.0    22.4    24.4    131
clknet_2_1__leaf_u_smooth_inv.g_pair[0].u_pair.forward_clk  7.8     23.5    24.2    135
clknet_2_1__leaf_u_smooth_inv.capture_clk                   7.2     16.6    19.9    95
==========================================================  ======  ======  ======  ======

The global-route estimate is pessimistic by a common 53 ps, but it
places every register within 5.5 ps (sd) of its extracted arrival. The
register spread of 162.2 ps (``check_skew``) is therefore set at the
tree stage by the model that the balance used, and not by routing.

The OCV part, 34 ps on every path, comes from 509 ps of mean insertion,
most of it below the first split. The balance rounds raised the mean
flop arrival from 439.7 ps to about 550 ps by stacking BUFx4 cells
under early groups (five in series on the worst launch path), and that
delay is never common to launch and capture. Every 100 ps of such delay
on both sides costs 10 ps of setup.

4  Hold buffers
===============

Only 27 HB4xp67 cells lie on failing paths, but they add 158 ps to
their class. The worst path carries two, and the second reads as
follows in the global-route report and in sign-off's own timing (ns)::

    2   17.64  331.48  250.99 1562.82 ^ hold29666/Y (HB4xp67_ASAP7_75t_L)
    2   18.5710    0.3492    0.2634    1.5048 ^ hold29666/Y (HB4xp67_ASAP7_75t_L)

Global-route repair put ``hold29666`` on net ``g_pair[1].u_pair.total[83]``
at (71.8, 83.4). It serves ``exact[80]/D`` at (57.3, 96.1), which
misses hold, and ``n28280/A1`` at (97.9, 84.8), which leads to
``forward[34]`` and ``rounded[34]``. The buffer thus drives 96 um of
wire. Ten of the 27 drive 12 to 22 fF at 233 to 422 ps of slew, and six
hold-buffer outputs are among the slew misses at sign-off. Setup repair
at global route ended at -189.1 ps, and the stage ended at -258.6 ps
after 421 hold buffers. That setup repair works on one endpoint only
(``Repairing 1 out of 1004``), because ``-repair_tns`` is 0.

5  Data wires
=============

Estimate and extraction were compared net by net on ``final.odb`` (OpenROAD
``estimate_parasitics`` against ``final.spef``). The extraction fits a
per-layer model closely (R² 0.9999 for resistance, 0.98 for
capacitance). The fitted values and the platform's ``setRC.tcl`` are
given in the following table, with the routed share of each layer.

=====  ============  ============  =============  =============  =======
Layer  R set ohm/um  R ext ohm/um  C set fF/um    C ext fF/um    Routed
=====  ============  ============  =============  =============  =======
M2     46.2          30.6          0.1845         0.1595         16.8%
M3     36.3          31.2          0.1540         0.1514         30.4%
M4     20.3          17.8          0.1894         0.1726         26.1%
M5     19.3          18.2          0.1716         0.1737         13.3%
M6     11.9          11.1          0.1761         0.1825         11.3%
M7     12.5          11.0          0.1470         0.2088         2.0%
Via    17.2          17.5
=====  ============  ============  =============  =============  =======

Wire capacitance by net length is compared in the following table.

==============  ======  ==============  ==============  ==============
Routed length   Nets    Ext / GR est    Ext / Pl est    M2 + M3 share
==============  ======  ==============  ==============  ==============
under 10 um     95,231  0.62            0.91            85%
10 to 50 um     8,713   0.85            0.99            41%
50 to 100 um    1,941   0.92            1.09            29%
over 100 um     601     1.00            1.39            13%
==============  ======  ==============  ==============  ==============

Long nets do not stay on M2 and M3. Their error at placement is length,
since routes over 100 um are 37% longer than the Steiner tree, while
the signal RC per micron (32.3 ohm/um, 0.173 fF/um) lies within the
extracted 25 to 35 ohm/um and 0.171 to 0.176 fF/um of nets over 50 um.
The global-route estimate carries 2.2 times the routed M2 length and
the high M2 resistance, so it reads short nets 62% heavy. Wire explains
20 ps of the mean loss.

6  Scan hops
============

Scan stitching took the placed WNS from -10.0 to -118.4 ps. The chain
end ``g_stored[1].group[30]`` at (55.5, 137.4) drives
``scan_out_buffer_0`` at (2.3, 21.1) from the same QN that starts its
functional paths (32.7 fF, 208 ps clock to QN). The tree stage resized
that flop to SDFHx3, which covers it, but hops of this kind still appear
in the final slew report (``g_stored[1].group[32]/QN`` and
``g_pair[0].u_pair.exact[18]/SI`` at 344 ps).

7  Fixes
========

The changes below follow from the figures above, in order of gain.

* Balance the clock groups on global-route parasitics. Route the clock
  nets before the balance rounds in ``cts.tcl``, or repeat the rounds in
  ``groute.tcl`` after ``global_route`` and before any repair, with
  ``estimate_parasitics -global_routing``. That model tracks extraction
  within 5.5 ps (sd), where the placement model is off by 16 ps (sd)
  and 113 ps at the extremes. This removes the 64 ps of mean skew of
  the class without hold buffers and the late capture that made hold
  buffers necessary in the other class.
* Balance late groups by feeding them from a higher tap, as ``cts.tcl``
  does for the SRAMs, rather than stacking BUFx4 cells under early
  groups. Each 100 ps less of insertion gives back 10 ps of OCV.
* Run ``repair_design`` after hold repair at global route, so that a
  hold buffer left driving a long wire is buffered again.
* Give hold repair at global route a ``-setup_margin`` that covers the
  error of its delay guess on an unrouted net (HB4xp67 reads about 100
  ps at 2 fF and 240 ps on the routed 18.6 fF), and run setup repair on
  every violating endpoint there (``-repair_tns 100``) once the skew is
  fixed.
* Correct ``set_layer_rc`` for M2 to M7 to the fitted values of section
  5 in ``set_backend_parasitics``. The global-route estimate then loses
  its M2 resistance excess. ``set_wire_rc -signal`` needs no change.
* Buffer a scan hop beside its flop when it leaves the flop's
  neighbourhood, in ``scan_stitch.tcl``.

Only the third change is made here, in ``flow/groute.tcl``. The same
``repair_design`` and incremental route were run on ``groute.odb``, with
the global-route estimate, and gave the figures in the following table.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
SS setup WNS (ps)      -258.6      -189.7
SS setup TNS (ps)      -93,524     -92,679
FF hold WNS (ps)       +9.8        +9.8
Slew violations        11          1
=====================  ==========  ==========

It inserted 8 buffers in 5 nets and resized 4 cells. The worst path is
then ``g_stored[2].group[56]`` to ``g_pair[0].u_pair.joined_sum[25]``, a
skew path of the class without hold buffers. The next two paths, into
``mean_total[91]`` (-187.3 ps) and ``g_pair[1].u_pair.forward[29]``
(-185.4 ps), still carry two HB4xp67 each, and ``hold30059`` drives
14.9 fF (213 ps) below the slew limit, so the hold margin and the skew
fix are still needed there.

8  Not checked
==============

The balance on global-route parasitics, the hold setup margin, the
corrected layer RC and the scan hop buffers were not run. The
``repair_design`` step was not taken through detailed routing and
extraction, so its gain is a global-route figure. The reason
why hold repair accepted a buffer between a hold load and a setup load
was not traced in the resizer. The shift mode and the FF corner were
not split by class.
