# Secunda-RLM SINR estimator (`rlm_sinr`)

`rlm_sinr` is the interference-whitened radio-link-monitoring SINR estimator
of an NR handset modem, hardened as one flat ASAP7 block at 1.125 GHz
(889 ps) with six SRAM macros. It takes one resource element per beat from
the channel estimator on a 192-bit AXI4-Stream, accumulates the residual
covariance of each RB, smooths it with the RB's history, whitens every
channel estimate with the inverse Cholesky factor, and sends one effective
SINR in dB per resource occasion (EESM) to the measurement DSP.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-14 (`make picture-routed`),
coloured by unit: smoothing and inversion (red) between and below the
four history SRAMs on the north edge, the SINR slices (green) beside the
two RE buffer SRAMs on the east edge, covariance (orange) in the
south-west, EESM (yellow) and output (purple) in the south-east, and
ingest (blue) next to the south pins.

## Status

**Not signed off.** Version 1.0 (run release-1.0, commit d8182f8) is the
last block that passed `signoff run --release`, but its RTL has two
faults: a full RE buffer accepted one more RE, which overwrote the oldest
waiting one, and RBs of 97 to 107 REs ran at about 4,110 cycles per
1,000 REs. The current RTL mends both, and with them a hold-register
fault that appeared at 24 slices, and its bench passes every run at 10,
14 and 24 slices (run record
[runs/admission-fix.rst](runs/admission-fix.rst)).

The current RTL was laid out once, as run signoff-14
([runs/signoff-14.rst](runs/signoff-14.rst)): one `make signoff` of commit
6f8d4ef from a clean checkout and an empty build folder (3 h 15 min to
the final stage at 12 threads). Commits after 6f8d4ef change comments,
tests, the ECO stage's options and documents, not the netlist.
`signoff run` ended in **SIGNOFF FAIL**, with 25 checks passed and four
failed:

- `slack`: hold at FF misses by 14.6 ps on 31 inputs of the history SRAM
  `u_smooth_inv.u_history.u_pair0_high`, in both modes. Its clock pin is
  late on the extracted block, where global route had it early and padded
  it;
- `clocks`: one port register, `u_smooth_inv.mean_total[14]`, the head of
  scan chain 2, is 59.9 ps from the port registers' mean at SS against
  44.45 ps;
- `design`: the run list of that commit had 15 runs, over the 12 that
  sign-off allows. It is back to 12 runs with the same cases (commit
  3d9c00a);
- `record`: the wire length moved 3.5% from the record of signoff-13, and
  the new overlong-rate figure is not in `runs/signoff.csv`.

Setup passes (+0.2 ps at SS by `signoff run`), and so do DRC, LVS,
IR drop, electrical rules, equivalence and the RTL comparison. Of the
project's own checks, `check_skew` fails at 109.5 ps and `make latency`
fails on the specification's factor latency target, which the design
misses by construction (specification, section 4.1). The utilization,
SLVT, scan shift, broadcast and reset checks pass. Every miss is listed
in `signoff/pending`.

## Targets

The following table gives each target against its measured result. The
figures come from the run that each row names, and each run is listed in
[runs/runs.rst](runs/runs.rst) with its commit. CI last passed on a fresh clone of commit 3d9c00a in 15 min 43 s
(`env -i`, empty HOME); the commits after it change only documents, run
records, `signoff/pending` and the layout picture.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, equal RBs of 48 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload,then=workload12` | met |
| Throughput, RBs of 12 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload,then=workload12` | met |
| Throughput, mixed RB lengths (96/12 and 24/12 alternating) | at most 4000 cycles per 1000 REs | 4000 | bench `case=falling,then=mixed` | met |
| Throughput, RBs of 97 to 107 REs | at most 4000 cycles per 1000 REs | 4000 (4,114 on release 1.0's RTL) | bench `case=overlong_short,then=overlong_rate` | met |
| Results with a full RE buffer | equal to the model | equal (release 1.0's RTL lost an RE) | bench `case=bank,then=buffer_fill` | met |
| Results under random backpressure | bit-identical to the unstalled run | identical | bench `case=workload12,hold=8,twin=6000,seed=1` | met |
| Inverse factor at the broadcast register | at most 57 cycles after an RB's last RE | 518 at most over 2,562 loads in the 12 bench runs, 41 in the workload runs | `make latency` | missed |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | signoff-14 | met |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff-14 | met |
| Cells | about 50,000 (estimate) | 96,870 synthesized at `NUM_SLICES` = 10 | signoff-14 | missed, plan corrected in section 2.2 of the specification |
| Starting utilization | 52% | 52.9% with taps at the floorplan | signoff-14 | met within the 2.5 points of `check_floorplan.tcl` |
| Outline | 1.6:1, fixed at RTL freeze | core 249.75 x 156.06 um, die 254.07 x 160.38 um (40,748 um2) | signoff-14 | frozen |
| Placed setup slack at SS | within 45 ps of the period | +2.2 ps with an ideal clock | signoff-14 | met |
| Clock skew | 80 ps or less | 109.5 ps register spread at SS (`check_skew`), from `u_buffer.u_macro_high` at 383.8 ps to `u_smooth_inv.mean_total[13]` at 493.3 ps | signoff-14 | missed |
| Port register skew | 44.45 ps from the mean | 59.9 ps at SS, one register (head of chain 2) | signoff-14 | missed |
| Setup at SS, both modes | met | +0.2 ps (`signoff run`), +0.6 ps by the flow | signoff-14 | met, no margin |
| Hold at SS and FF | met | +4.0 ps at SS; -14.6 ps at FF on 31 endpoints, in both modes | signoff-14 | missed |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner; clock slew 34.5 ps | signoff-14 | met |
| Detailed route | no violation | 0 violations, 1 h 27 min at 12 threads (peak 41.7 GB), 636,794 um of wire | signoff-14 | met |
| DRC and LVS | clean | pass | signoff-14 | met |
| Static IR drop per rail | 3% or less | 1.56% at most | signoff-14 | met |
| SLVT share | at most 32% of cells | 16.3% routed | signoff-14 | met |
| Port budgets | 356 ps in, 400 ps out | in the SDCs; `sdc` and `constrained` pass on the routed block | signoff-14 | met |
| Advance and broadcast slack at SS | non-negative | all non-negative, least +49.2 ps in func (`u_engine.advance` to a slice's copy gate) and +6,505.1 ps in shift | signoff-14, `make broadcast-report` | met |
| Power | reported | 79.2 mW by `signoff run` (SRAMs 43.0 mW, an estimate) | signoff-14 | reported |
| Final utilization | reported | 58.8% of the core | signoff-14 | reported |

The cell count is about twice the planning estimate at every slice count
from 10 to 13, so `NUM_SLICES` is set to 10, the nearest. The plan per
unit is corrected from the measured counts in section 2.2 of the
specification, with the reasons per unit.

## Open items

Each open item is in `signoff/pending` with its figure. In order:

- hold at FF on the inputs of `u_pair0_high`: `ECO_REPAIR = hold`
  (commit 3c20246) repairs hold alone in the ECO stage. On signoff-14's
  filled block its round inserted 58 hold buffers for 335 endpoints
  below the 10 ps margin (run eco-h1), and the route of its block and the
  final stage have not been run. The cause is the SRAM clock balance at
  global route, which misreads the SRAM's clock tap wire by tens of
  picoseconds in either direction (`u_buffer.u_macro_high` 52.4 ps early
  in clean-1, `u_pair0_high` late here); the balance should be checked
  against extracted parasitics;
- port skew and clock skew: the gated group of `u_smooth_inv.mean_total`
  is the late end of the spread (493.3 ps at SS), and its flop
  `mean_total[14]` heads chain 2. The final stage's port-skew guard leaves
  out the `scan_in` ports and counts 316 registers where `signoff run`
  counts 324, so the chain heads are not weighed;
- the record: `signoff run --record` on a block that passes;
- the factor latency at the broadcast register, missed by construction
  (specification, section 4.1);
- the size estimate (96,870 cells against 50,000).

## Known weaknesses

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
- The ingest's limit of two RBs between admission and take cannot be
  reached at 4 cycles per RE, so its unit bench shows that check failing
  only together with the idle condition.
- The four-state reset simulation also passes with 1 or 2 reset cycles,
  so it does not show that the 4-cycle minimum is needed.
- The rates at other slice counts rest on `make sim-slices` at 14 and 24
  slices and on one manual run at 9 slices (5,000 cycles per 1,000 REs,
  run record admission-fix); the statements for C = 5 in the specification
  are otherwise derived.
- The buffer and hold figures of specification section 4.6 come from a
  monitor in a scratch copy of the tree, which is not committed (run
  record admission-fix).
- The model's own check `test_local_sinr` fails on one RE of a 6-RE RB in
  the `falling` case, 0.60 dB from the float result against a tolerance
  of 0.4 dB. The RTL matches the model on it bit for bit (see
  `model/README.rst`). The check stops at that miss, so it never reaches
  the cases listed after `falling`, and the self-test of the model is not
  part of CI.
- The unit benches in `tests/unit/` are not part of CI.


## Building and testing

The test command is `make ci`, which `.ci/run` calls on a fresh checkout.
It runs `signoff run signoff/rlm_sinr.toml --only
lock,design,bench,coverage,mutants`, the bench at 14 and 24 slices
(`make sim-slices`), the flow through placement and scan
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
| `make sim` | builds the testbench with Verilator and runs the runs of `design.json` |
| `make sim-slices` | the same runs at `NUM_SLICES` = 14 and 24, on a copy of the RTL |
| `make synth` | Yosys synthesis at the SS corner (`flow/synth.tcl`) |
| `make place_report` | floorplan, power grid, scan swap, placement and the SS timing report |
| `make picture` | the placed layout picture in `doc/images/placed.png` |
| `make latency` | the bench runs again with the latency monitor, and `scripts/check_latency` over all of them: the factor latency at the broadcast register against 57 cycles |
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
| `tests/unit/` | unit testbenches, run with `make -C tests/unit/NAME test` outside CI |
| `constraints/` | SDCs of the modes `func` and `shift` and of the flow |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
