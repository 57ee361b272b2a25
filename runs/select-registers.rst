.. ------------------------------------------------------------------
.. select-registers.rst  Separate select registers in the smoothing unit
.. ------------------------------------------------------------------

######################################################
Runs place-s0 to place-s2b: separate select registers
######################################################

The operand selects of the two product-tree pairs in the smoothing unit
(``pick_*``, ``split_*``, ``conj_*``, ``product_*``, ``mean_phase`` and
``mean_group``) are registered from ``step_next``, one register each.
Yosys merged every select that equals a step bit into the step register
(``pick_x0_l20`` into ``step[12]``, for example), which left
``step[12]`` with 83 loads behind three buffers at global route. Commit
e84c35a sets ``keep`` on these registers after ``proc``, so 54 more
flip-flops stay in the netlist (17,213 instead of 17,159). The netlist
of each commit was built with ``make synth`` and ``make place``, and
the placed database was timed again at SS with placement parasitics.
The netlist of f0813a0 was placed twice, at two and at four threads
(place-s2 and place-s2b).

1  Cause
========

With the kept registers the smoothing unit was mapped worse. ABC's own
timing of the unit before its sizing (``stime -c`` of the speed script)
and after it (``stime -p`` added at the end) gave::

    merged  Gates =  21377   Area = 2522.62   Delay = 837.06 ps
            Gates =  21377   Area = 2423.25   Delay = 608.83 ps
            End-point = po2605 (\g_pair[0].u_pair.g_tree[0].u_multiply.sum [24])
    kept    Gates =  21668   Area = 2551.32   Delay = 882.91 ps
            Gates =  21668   Area = 2433.42   Delay = 676.06 ps
            End-point = po457 ($pivot$808 [12])

The stock speed script maps with ``&nf`` and then runs five rounds of
``&st``, ``&syn2``, ``&if -g``, ``&synch2`` and ``&nf``. Each round
starts from the previous map, which ``&nf`` has already recovered for
area up to the critical delay of the whole unit, so a structure off the
critical path is not kept from one round to the next. The delay that
``&nf -v`` printed after the first map and after each round is given
in the following table.

=========================  =====  ====  ====  ====  ====  ====
Netlist                    Map    1     2     3     4     5
=========================  =====  ====  ====  ====  ====  ====
Merged registers           18     17    20    21    20    21
Kept registers             18     17    18    23    23    22
=========================  =====  ====  ====  ====  ====  ====

Both netlists are best after the first round. With the 54 new inputs of
the kept registers (4,767 instead of 4,713), rounds 3 to 5 ended deeper
than for the merged registers, and the final adders of the pairs, which
rlm_inv_pair.sv writes as a Kogge-Stone prefix, came out as chains of
OA31, AO221 and OR4 gates. The worst placed path of place-s1 ran
through 28 cells::

    Startpoint: u_smooth_inv.g_pair[0].u_pair.held_carry[52]$_DFF_P_
    Endpoint:   u_smooth_inv.g_pair[0].u_pair.forward[23]$_DFF_P_
                             859.8   data arrival time
                             -21.1   slack (VIOLATED)

The SLVT share of the unit fell from 22.9% to 12.6%.

2  Fix
======

The smoothing unit is mapped with one round (``one_round_units`` in
flow/config.tcl), followed by the same buffering and unbounded sizing.
The other units keep their scripts, so their netlists are unchanged.
On the kept registers ABC then reported 769.23 ps before sizing and
576.6 ps after it. Register-to-register timing of the synthesized
netlists in OpenSTA (SS libraries of flow/config.tcl, flow SDC, no
wires) is given in the following table. Stage 1 ends in the pair
registers ``held_*`` and ``joined_*``, stage 2 in ``rounded``,
``forward``, ``exact``, ``pivot`` and ``mean_total``.

==========================  ===============  ===============  ===========
Netlist                     Stage 1 (ps)     Stage 2 (ps)     Stage 2 cells
==========================  ===============  ===============  ===========
Merged, speed script        +141.8           +152.6           22
Kept, speed script          +88.2            +71.2            23
Kept, one round             +184.6           +195.4           18
==========================  ===============  ===============  ===========

Two other ways to keep the best round were tried on the unit alone and
dropped. ``&save`` after each ``&nf`` stopped with ``Error: GIA has no
mapping``. ``&nf -D 600`` printed the same delay and area as ``&nf``,
so a delay target does not bound the area recovery either. The first
map alone, as in the area script of the units with slack, has a delay
of 18 against 17 after one round, so the round is kept.

The rounds deepen the engine's map as well (17 after the first round,
21 after the fifth), while the EESM gains from them (22 to 20). The
engine has placed slack, so it stays on the speed script here.

3  Results
==========

The synthesis and floorplan figures are given in the following table.
Cells, area and SLVT of the unit are those of ``synth_cells.txt``.

==========  ========  ======================  ========  ===========  ======  ========  ===========
Run         Commit    Netlist                 Cells     Area (um2)   SLVT    Total     Floorplan
==========  ========  ======================  ========  ===========  ======  ========  ===========
place-s0    00ff75b   Merged, speed script    25,120    3,525.9      22.9%   96,394    52.5%
place-s1    e84c35a   Kept, speed script      25,465    3,546.0      12.6%   96,739    n/a
place-s2    f0813a0   Kept, one round         25,083    3,537.5      18.4%   96,357    52.6%
==========  ========  ======================  ========  ===========  ======  ========  ===========

The setup repair of ``flow/place.tcl`` printed the following first and
last rows (WNS, end-point TNS and violating endpoints)::

    place-s0   start   -69.999   -9368.4   315    final   -0.020     -0.0    1
    place-s1   start  -121.696  -28816.6   515    final  -22.129   -408.0   56
    place-s2   start    -4.780     -19.1     5    final   +1.889      0.0    0
    place-s2b  start   -28.453    -567.1    61    final   +0.144      0.0    0

The placed figures after detailed placement are given in the following
table. Place-s0 ran at eight threads, place-s1 and place-s2b at four
and place-s2 at two. Earlier placements of one netlist spread by about
3 ps with the thread count.

==========  ========  ========  ========  =======================================================
Run         Cells     WNS (ps)  TNS (ps)  Worst path
==========  ========  ========  ========  =======================================================
place-s0    96,314    -0.8      -1.2      ``step[31]`` to ``g_pair[0].u_pair.joined_sum[30]``
place-s1    98,482    -21.1     -409.1    ``held_carry[52]`` to ``g_pair[0].u_pair.forward[23]``
place-s2    95,937    -1.6      -2.2      ``pick_y0_quarter1`` to ``g_pair[0].u_pair.held_sum[18]``
place-s2b   95,685    -2.1      -4.2      ``pick_y0_root`` to ``g_pair[0].u_pair.held_carry[30]``
==========  ========  ========  ========  =======================================================

With the select registers apart, place-s2 and place-s2b enter the
repair 65 and 42 ps better than place-s0 and 93 ps better than place-s1
at the same thread count, and the repair ends with no violation. The
detailed placement leaves 3 endpoints at about -2 ps in both, against
-0.8 ps for place-s0, which is inside the spread. The worst paths are
back in stage 1. The multiplier operand select of pair 0 (an OR5 gate)
drives the Booth encoders of its tree through a BUFx24 that placement
inserted (83.4 ps in place-s2b), and 12 of the path's 21 cells are LVT.

4  Not checked
==============

Only the ABC script changed, so no simulation or equivalence check was
run on the new netlist. The clock tree, routing and sign-off were not
run. The stand-alone synthesis of tests/unit/smooth_inv still merges
the select registers and uses the speed script.
