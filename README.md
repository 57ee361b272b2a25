# Secunda-RLM SINR estimator (`rlm_sinr`)

`rlm_sinr` is the interference-whitened radio-link-monitoring SINR estimator
of an NR handset modem, hardened as one flat ASAP7 block at 1.125 GHz
(889 ps) with six SRAM macros. It takes one resource element per beat from
the channel estimator on a 192-bit AXI4-Stream, accumulates the residual
covariance of each RB, smooths it with the RB's history, whitens every
channel estimate with the inverse Cholesky factor, and sends one effective
SINR in dB per resource occasion (EESM) to the measurement DSP.

![Routed layout](doc/images/routed.png)

The picture shows the released block, run release-1.0 (`make
picture-routed`), coloured
by unit: smoothing and inversion (red) between and below the four
history SRAMs on the north edge, the SINR slices (green) beside the two RE buffer SRAMs on the east edge,
covariance (orange) in the south-west, EESM (yellow) and output (purple)
in the south-east, and ingest (blue) next to the south pins.

## Status

**Version 1.0, signed off.** Release 1.0 is run release-1.0
([runs/release-1.0.rst](runs/release-1.0.rst)): one `make signoff` of
commit d8182f8 from a clean checkout and an empty build folder (2 h 13
min at 12 threads), then `signoff run --release`, which ended in
**SIGNOFF PASS** with 29 checks passed and the other five not
applicable. Every project check passes on its final database (register
clock spread 72.1 ps, SLVT share 16.2%, utilization 52.4% at the
floorplan, scan shift simulation, advance and broadcast report with
least slack +44.1 ps, latency 57 cycles, reset simulation), and so do
the hand-off view checks and their 24 fault cases. The margins are
thin: setup +0.3 ps at SS, hold +6.6 ps at SS and +0.16 ps at FF, all
won in the final stage's clock trim. The one open row of
`signoff/pending` is the project's size target (95,127 synthesized
cells against the 50,000-cell estimate), which is not a check of
`signoff run`.

`make signoff` was given `SIGNOFF_FLAGS="--release --record"`, and its
sign-off step stopped at once because `signoff run` takes the two flags
only in separate runs; the release verdict is from `signoff run
--release` run alone on the same build. `runs/signoff.csv` holds the
record of signoff-13, which the release matched.

The first clean pass (run clean-1, commit c0b98d3,
[runs/clean-1.rst](runs/clean-1.rst)) also ended in SIGNOFF PASS, but
the project's `check_skew` failed there: 89.7 ps against 80 ps, with
the clock pin of the RE buffer SRAM `u_buffer.u_macro_high` 52.4 ps
before the mean flop arrival, since the tree stage hangs the SRAMs on
the placement estimate and nothing corrected them later. Commit d8182f8
balances the SRAM clock pins again at global route.

Before the clean passes, run signoff-13
([runs/signoff-13.rst](runs/signoff-13.rst)) was the first to sign off,
from saved databases: setup +0.1 ps, hold +2.8 ps. Signoff-13 is signoff-12's routed block (the flow of commit 408c63d)
after the ECO stage's slew-only repair round (`ECO_REPAIR = slew`, the
default since c0b98d3, run eco-s1): 11 buffers on 9 nets took the 32
pins of slew over 320 ps at FF (worst 334.9 ps, all loads of the
history's `read_pending`, `net18180`) to none. Its block was routed
again from guides (0 violations, 58 min at 12 threads), which moved
setup from -21.9 to -23.7 ps before the final stage.

Two changes made the difference against signoff-9 (setup -26.5 ps, a
spread of 132.6 ps). The tree stage hangs the SRAM clock pins on the
tree after its balance (commit 0cb1795). And global route no longer
cuts 15% of M6's capacity (commit 408c63d): M6 is the only east-west
layer over the SRAMs, and with the cut it was full over the history
SRAM `u_pair1_high`, so clock and signal nets crossing it went round
its south end. Without the cut the clock group means at global route
span 60 ps instead of 106 ps before the balance, and setup is -7.9 ps
at the end of global route (-56.8 ps in signoff-9), -21.9 ps extracted
(-71.5 ps) and +1.2 ps after the final stage's clock trim and Vt swaps
([runs/clock-spread.rst](runs/clock-spread.rst), section 5). The same
detours had set signoff-9's worst slew pins.

Earlier passes, each with its record: signoff-9 (-26.5 ps, slew on 21
pins at SS), signoff-10 and signoff-11 (the ECO's repair round and a
route of its block from guides: -35.5 and -31.1 ps, slew down to one
pin, a hold miss in signoff-10 and one DRC marker in signoff-11),
signoff-12 (+1.2 ps, slew at FF on one net) and signoff-2 to signoff-8
before them ([runs/runs.rst](runs/runs.rst)).

The integration notes give release-1.0's figures, from its views (`make
handoff handoff-checks`, every item passes, Liberty within 0.4 ps of the
block; all 24 cases of `make test-handoff-checks` fail as they should) and from `make port-report`, `make clock-tree-report` and `make
power-report` on its final database; the grid and pad plan of section 7
are the current ones.

The passes before it: signoff-2 (commit 72bb9d3, the RTL before the
factor bank) routed the block and failed at -246.0 ps
([runs/signoff-2.rst](runs/signoff-2.rst)); signoff-3 and signoff-4
took the current RTL to global route ([runs/signoff-3.rst](runs/signoff-3.rst),
[runs/signoff-4.rst](runs/signoff-4.rst)), and signoff-5 continued from
signoff-4's global route. The changes since signoff-2, each with its
record:

- the RE buffer SRAMs drew their current through one M5 strap each. The
  grid now has dense M5 to M7 straps over every SRAM and M8/M9 straps of
  1.8 um at an 8 um pitch, and the drop with the SRAMs alone fell from
  5.64% to 1.77% ([runs/grid-ir.rst](runs/grid-ir.rst)). Signoff-5
  measured it at 1.87% on VDD and 3.18% on VSS;
- after signoff-5 the VSS pads gained a fifth column 27 um west of the
  RE buffer SRAMs, the M8/M9 pitch went from 8 to 6 um and only straps
  wholly under a pad give feed points. The estimate on signoff-5's
  routed block was 1.59% on VSS and 1.09% on VDD (run grid-j in
  [runs/grid-ir.rst](runs/grid-ir.rst)), and the `ir` check of
  signoff-7 read 1.58% and 1.37%;
- `advance` is registered in each unit from the stall condition, instead
  of one register driving about 700 loads (-75.5 ps to a clock gate in
  signoff-2, DR-13 in `doc/design_review.rst`);
- register arrays keep one name per word through synthesis, and the RTL
  comparison proves or passes every register of the synthesized netlist
  ([runs/synth-names.rst](runs/synth-names.rst));
- the units with slack are mapped for area, which brings the starting
  utilization from 54.8% to 52.5% with no loss of placed slack
  ([runs/area-recovery.rst](runs/area-recovery.rst));
- the operand selects of the smoothing unit keep their own registers
  instead of being merged into `step` (83 loads), and that unit is mapped
  with one restructuring round of the speed script
  ([runs/select-registers.rst](runs/select-registers.rst));
- the clock tree uses SLVT buffers, and a leaf net with flops on both
  sides of an SRAM is split, since the global router routes leaf nets as
  signals on M2 and M3 round the macro. The register spread at the tree
  stage fell from 71.6 to 56.2 ps and the hold buffers there from 4,356
  to 384 ([runs/clock-leaves.rst](runs/clock-leaves.rst));
- hold repair at global route and in the ECO is bounded to 200 passes;
- the scan shift simulation passes through all 8 chains of signoff-2's
  netlist and of signoff-5's (17,213 flops), and fails on a chain with
  one gate's enable held low
  ([runs/scan-shift.rst](runs/scan-shift.rst));
- the ECO stage repairs the routed block whenever it misses, and slew is
  repaired again after hold repair, at global route and in the ECO;
- clock groups are balanced again on global-route parasitics, and the
  layer RC of global route is fitted to extraction
  ([runs/setup-gap.rst](runs/setup-gap.rst));
- the ECO's repair round times the nets that it changes by the
  placement estimate, and its block is routed from the guides in a
  session of its own; the round is left out unless `ECO_REPAIR=1`
  ([runs/signoff-10.rst](runs/signoff-10.rst));
- a final stage swaps LVT cells to their SLVT twins on the extracted
  block, for setup and slew, and SLVT cells back to LVT for hold. A swap
  moves no pin, so the extracted parasitics stay exact. On signoff-6's
  block it took setup from -67.2 to -35.1 ps and the slew pins from 13
  to 3 (runs vt-2 and vt-3 in [runs/vt-swap.rst](runs/vt-swap.rst));
- after the clock balance rounds global route runs again in full, since
  the incremental route stopped with GRT-0116 in gr-n1;
- a second repair round (`flow/grepair.tcl`) routes the block again and
  repairs on global-route parasitics only, since the first round's
  repairs are timed with the placement estimate: -100.3 ps and hold
  -15.7 ps became -65.0 ps with hold met in signoff-7;
- leaf clock buffers legalized across an SRAM from their flops are moved
  to the flops' centroid, which passed clock-pin slew in signoff-7;
- the final stage trims the clock on the extracted block: a clock buffer
  or gate that only the capture clock of a violating path passes is
  swapped to LVT, one that only the launch clock passes to SLVT, where
  setup gains and hold and port skew hold. With the same wires as
  signoff-7 it took the final setup from -78.1 to -35.4 ps (signoff-8,
  [runs/clock-trim.rst](runs/clock-trim.rst));
- the clock balance rounds take delay buffers out of late groups too,
  which lowered the group means at global route by about 95 ps (run
  gr-t1, [runs/clock-balance.rst](runs/clock-balance.rst));
- the SRAM clock pins are hung on the tree after the balance, and a
  branch buffer whose loads all lie across an SRAM is moved to them.
  The register spread at the tree stage fell from 52.8 to 38.2 ps, but
  on global-route parasitics before the balance only from 116.1 to
  113.8 ps, because clock nets that cross the history SRAM `u_pair1_high`
  still detour round it (runs cts-s0 to gr-p2,
  [runs/clock-spread.rst](runs/clock-spread.rst));
- global route keeps the whole capacity of M6, the only east-west layer
  over the SRAMs, which took that spread from 113.8 to 70.0 ps before
  the balance (runs gr-b0 and gr-m6) and the routed spread of
  signoff-12 to 72.7 ps;
- the ECO stage runs its repair round on slew and capacitance alone by
  default (`ECO_REPAIR = slew`, commit c0b98d3), which took signoff-12's
  32 slew pins at FF to none in signoff-13;
- global route measures each SRAM clock pin against the mean flop
  arrival after its balance rounds and pads or unpads the SRAM's own
  buffer (commit d8182f8), since clean-1's routed block had
  `u_buffer.u_macro_high` 52.4 ps early.

The following table gives each target against its measured result. The
figures come from the run that each row names, and each run is listed in
[runs/runs.rst](runs/runs.rst) with its commit. CI last passed on a fresh
clone of commit ef8c3e4 in 9 min 48 s (`env -i`, empty HOME); the
commits after it change only documents.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, equal RBs of 48 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload` (release-1.0) | met |
| Throughput, RBs of 12 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload12` (release-1.0) | met |
| Throughput, mixed RB lengths (96/12 and 24/12 alternating) | at most 4000 cycles per 1000 REs | 4000 (6,081 with one broadcast register) | bench `case=falling,then=mixed` (release-1.0) | met |
| Results under random backpressure | bit-identical to the unstalled run | identical, over about 500 stalls | bench `case=workload12,hold=8,twin=6000,seed=1` | met |
| Inverse factor latency | at most 57 cycles after the closing RE | 57 at most at the factor bank, over 2,051 writes in 12 runs | `make latency` | met at the bank, no margin |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` (release-1.0) | met |
| Coverage | 90% of lines and branches | 100% of 1,130 lines, 100% of 275 branches | `signoff --only coverage` (release-1.0) | met |
| Cells | about 50,000 (estimate) | 95,127 synthesized at `NUM_SLICES` = 10 (96,357 in place-s2, 100,558 before area mapping) | release-1.0, place-s2, signoff-3 | missed, plan corrected in section 2.2 of the specification |
| Starting utilization | 52% | 52.6% with taps at the floorplan, 54.0% placed (54.8% before area mapping) | place-s2 | met within the 2.5 points of `check_floorplan.tcl` |
| Outline | 1.6:1, fixed at RTL freeze | core 249.75 x 156.06 um, die 254.07 x 160.38 um (40,748 um2) | signoff-3 floorplan | frozen |
| Placed setup slack at SS | within 45 ps of the period | -1.6 ps (+0.8 ps with the select registers merged) | place-s2, place-a1b | met |
| Clock skew | 80 ps or less | 72.1 ps register spread at SS on the routed block (89.7 ps in clean-1, 132.6 ps in signoff-9) | release-1.0 | met |
| Port register skew and clock-pin slew | 44.45 ps from the mean; 60 ps at TT | 30.9 ps at SS; 38.2 ps | release-1.0 | met |
| Setup at SS, functional mode | met | +0.3 ps after the final stage (-22.7 ps extracted before it); +0.1 ps in signoff-13, -26.5 ps in signoff-9 | release-1.0 | met, no margin |
| Hold at SS and FF | met | +6.6 ps at SS, +0.16 ps at FF, in both modes | release-1.0 | met, no margin |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner: worst slew 299.9 ps at SS; capacitance 16.03 fF against 23.04 fF | release-1.0 | met |
| Detailed route | no violation | 0 violations, 1 h 11 min at 12 threads (peak 42.9 GB), 613,976 um of wire | release-1.0 | met |
| DRC and LVS | clean | pass | release-1.0 | met |
| Static IR drop per rail | 3% or less | VSS 1.58%, VDD 1.14% | release-1.0 | met |
| SLVT share | at most 32% of cells | 16.2% routed | release-1.0 | met |
| Port budgets | 356 ps in, 400 ps out | in the SDCs; `sdc` and `constrained` pass on the routed block | release-1.0 | met |
| Advance and broadcast slack at SS | non-negative | all non-negative, least +44.1 ps in func (`m_axis_tready` to `u_smooth_inv.advance`) and +6,518.1 ps in shift | release-1.0, `make broadcast-report` | met |
| Power at SS, TT and FF | reported by group | 58.4 / 61.4 / 73.7 mW (SRAMs 25.0 mW, an estimate); 79.4 mW by `signoff run` | release-1.0, `make power-report` | reported |
| Final utilization | reported | 58.3% of the core | release-1.0 | reported |

The cell count is about twice the planning estimate at every slice count
from 10 to 13, so `NUM_SLICES` is set to 10, the nearest. The plan per
unit is corrected from the measured counts in section 2.2 of the
specification, with the reasons per unit. The corrected plan and the
measured count are given in the following table (cells after synthesis
in run signoff-3, before the area mapping of place-a1b).

| Unit | Estimate | Corrected plan | Measured (signoff-3) |
|---|---|---|---|
| Ingest and configuration (`u_ingest`) | 3,000 | 2,400 | 2,428 |
| Covariance (`u_cov`) | 10,000 | 13,500 | 13,502 |
| Smoothing and inversion (`u_smooth_inv`) | 9,000 | 25,200 | 25,238 |
| SINR engine (`u_engine`, 10 slices) | 21,000 | 47,200 | 47,188 |
| EESM (`u_eesm`) | 4,000 | 11,200 | 11,192 |
| Stall and output (`u_output`) | 2,000 | 500 | 460 |
| Top level (reset, `advance`, RE buffer wrapper) | none | 600 | 550 |
| Total | 49,000 | 100,600 | 100,558 |

The placed slack was limited by the saturation of the product pairs in
the smoothing and inversion unit and by the slice accumulators. The
saturation test now works on the addends beside the final adder, and a
subtracted product enters the accumulator inverted with a carry in, which
took the placed slack from -51.6 to -4.2 ps, see
[runs/place-1.rst](runs/place-1.rst).

RTL freeze is declared at commit 4f75c07 with the outline above, derived
in section 8.1 of the specification from 52% utilization of the frozen
netlist. Five RTL changes followed, each with its reason:

- the admission limit of the ingest was one cycle too high for RBs of
  fewer than 12 REs, which loaded their factor 58 cycles after close
  ([runs/latency-fix.rst](runs/latency-fix.rst));
- RBs of 96 and 12 REs alternating ran at 6,081 cycles per 1000 REs,
  because one broadcast register held the long RB's factor while the
  short RB was held at the input. A bank of 8 factor entries now takes
  every factor within the 57 cycles, and the ingest reserves an entry per
  RB ([runs/factor-bank.rst](runs/factor-bank.rst));
- a review of the bank showed factors that waited in it starting RBs of
  a few REs every 4 cycles, so that three occasion ends overran the
  EESM's single waiting register. Copies into the broadcast register are
  now at least 38 cycles apart, as before the bank;
- the bank netlist placed at -116.6 ps, all of it on the decode of the
  reciprocal square root's rounding constant, which is now registered in
  the table stage (place-4 to place-5);
- one `advance` register drove about 700 loads and missed a clock gate's
  enable by 75.5 ps in signoff-2, so each unit now registers its own copy
  from the stall condition.

The bank adds about 3,350 cells and filled the frozen core to 54.8%, above
the 52% target. The outline does not grow, so the area was recovered
instead: the units with slack are mapped for area, and synthesis buffers
are removed before the core is measured. The core is now filled to 52.5%
at the floorplan and 54.0% placed, with no loss of placed slack
(`runs/area-recovery.rst`).

The one open item in `signoff/pending` is the project's size target
(cells). The work still to do is, in order:

- margins: release-1.0 passes setup by 0.3 ps and hold at FF by
  0.16 ps. The final stage's clock trim wins the last 20 to 40 ps in
  each run (23.0 ps in release-1.0, 36.6 ps in clean-1), so a change
  upstream, or another draw of synthesis, moves the result by about the
  margin. The worst paths before the final stage are in the smoothing
  unit's `pick` to pair registers;
- the ECO's route from guides destroys every wire (58 min at 12
  threads in eco-s1) for a round of 11 buffers; a route that keeps the
  wires of unchanged nets (run keep-1) was stopped in its second pass
  with 1,203 violations;
- the trim's port-skew guard counts 316 port registers where `signoff
  run` counts 324, and reads SS only; `signoff run` passes port skew at
  30.9 ps against 44.45 ps in release-1.0, so the gap has not cost a
  miss;
- the SRAM balance at global route left `u_buffer.u_macro_high` the
  early end of the spread in release-1.0 (29.9 ps before the flop mean
  at SS on the extracted block, 1.8 ps after it on global-route
  parasitics), so global-route parasitics still misread that SRAM's
  long tap wire by about 30 ps;
- nine clock nets still run over twice their box round a history SRAM
  in global route (`delaynet_40_clk` among them). The M6 straps of the
  macro grid, a pair every 2.16 um, are what leave little room there;
  a sparser grid over the history SRAMs needs its own IR run first;
- the run without the cut on M5 and M7 (gr-m567) spread the clock
  groups less at global route but ended the second repair round at
  -21.3 ps, at another thread count; it is not adopted;
- hold buffers: signoff-12's final database holds 10,675 (signoff-13 adds
  none), and 9,796 of
  them (92%) end at a scan input, so the chains, stitched by location,
  are what they pay for; stitching in the order of the clock groups is
  the lever (runs/signoff-12.rst, section 3).

Known weaknesses:

- Synthesis is not repeatable at the release commit: two runs of
  `flow/synth.tcl` on the same inputs give the same cells per unit and
  type but different net numbering (14,240 and 24,317 lines of the
  netlist differ in two probes, also with address-space randomization
  off), so each clean `make signoff` places, routes and times a slightly
  different block; clean-1 and release-1.0 differ from synthesis on.
  The cause is `rename -enumerate`, which numbers wires in an order that
  changes from run to run after abc: with a `sort` before it, two runs
  gave the same netlist. That change is on branch `synth-sort` (commit
  e25b3f9) and is not in release 1.0, since it changes the netlist that
  the release was built from.
- Four mutants survive and are judged equivalent at the ports: the EESM
  reads `resources[4]` in place of `resources[6]`, which hold the same tag
  while REs are at least 4 cycles apart (`NUM_SLICES` = 10); a slice's
  `partial_valid` without its reset, which the 4-cycle minimum reset clears
  anyway; a slice's `operand_valid` stuck at 1 outside reset, which only
  lets an idle slice accumulate a sum that the next RE clears; and history
  reads in every cycle, whose data no output uses.
- The full-bank guard of the SINR engine cannot be reached at the top
  level, because the ingest's reservation keeps the bank from filling.
  Only the unit bench of the engine exercises it, so a mutant on it would
  survive the top-level bench.
- The four-state reset simulation also passes with 1 or 2 reset cycles,
  so it does not show that the 4-cycle minimum is needed.
- The factor latency reaches the 57-cycle bound exactly in the runs with
  RBs of fewer than 12 REs, which wait for the smoothing and inversion
  unit, so there is no margin. RBs of 12 REs or more reach the bank in 40
  cycles.
- The model's own check `test_local_sinr` fails on one RE of a 6-RE RB in
  the `falling` case, 0.60 dB from the float result against a tolerance
  of 0.4 dB. The RTL matches the model on it bit for bit (see
  `model/README.rst`). The self-test of the model is not part of CI.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a fresh checkout.
It runs `signoff run signoff/rlm_sinr.toml --only
lock,design,bench,coverage,mutants`, the flow through placement and scan
stitching, a check of the flow's logs, `signoff run --early` on the
stitched database, the floorplan and scan check
`scripts/check_floorplan.tcl`, and the fault tests of the project's own
checks (`scripts/test_checks.sh`, `scripts/test_sim_checks.sh` and
`scripts/test_handoff_checks.sh`), each of which must see every check
fail on a broken input. In CI the last one runs only its broadcast
report cases, because its view and power cases need the routed
database and run in `make test-handoff-checks`.

The checks run side by side, with thread counts fixed in `mk/ci.mk` for
a machine of 15 cores, and the fault cases of each script run several
at a time (`FAULT_JOBS`), each in its own folder. The log gives the
wall time of every check and flow stage on its `time` lines.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs the twelve runs of `design.json` |
| `make synth` | Yosys synthesis at the SS corner (`flow/synth.tcl`) |
| `make place_report` | floorplan, power grid, scan swap, placement and the SS timing report |
| `make picture` | the placed layout picture in `doc/images/placed.png` |
| `make latency` | the bench runs again with the latency monitor, and `scripts/check_latency` over all of them |
| `make reset-sim` | the four-state reset simulation in Icarus (`scripts/reset_sim`) |
| `make eco` | scan stitching, clock tree, global and detailed route, fill, GDS, the ECO stage and the final stage's Vt swaps (`mk/backend.mk`); the ECO's repair round runs on slew and capacitance alone by default (`ECO_REPAIR=slew`), on setup and hold too with `ECO_REPAIR=1`, not at all with `ECO_REPAIR=0`, and its block is routed again only when the round changed a cell |
| `make signoff` | everything from synthesis to GDS, then `signoff run` and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs in `build/handoff/`, from `HANDOFF_DB` (default `build/flow/final.odb`) |
| `make handoff-checks` | LEF, netlist and each Liberty view compared with the database and its own timing (`scripts/check_handoff.tcl`) |
| `make broadcast-report` | loads and worst SS setup slack of `advance` and the factor broadcast, in `func` and `shift` (`scripts/report_broadcast.tcl`) |
| `make port-report` | port timing at the `clk` pin in both modes at SS, TT and FF (`scripts/report_ports.tcl`), the figures of `doc/integration.rst` |
| `make power-report` | power of the final netlist by group at SS, TT and FF on the workload's activity (`scripts/report_power.tcl`) |
| `make ci` | the landing checks |

Each stage saves its database under `build/flow/` and reruns only when
the content of its scripts, settings or inputs changes.

Tools needed on the machine: the `signoff` command (the project's sign-off,
which nothing here replaces), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, KLayout with its Python module, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the generated table ROMs |
| `tb/` | top-level testbench and the behavioural models of the SRAM macros |
| `model/` | bit-exact reference model, table and test-case generators |
| `tests/cases/` | generated test vectors |
| `tests/unit/` | unit testbenches |
| `constraints/` | SDCs of the modes `func` and `shift` and of the flow |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
