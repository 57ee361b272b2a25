# Secunda-RLM SINR estimator (`rlm_sinr`)

`rlm_sinr` is the interference-whitened radio-link-monitoring SINR estimator
of an NR handset modem, hardened as one flat ASAP7 block at 1.125 GHz
(889 ps) with six SRAM macros. It takes one resource element per beat from
the channel estimator on a 192-bit AXI4-Stream, accumulates the residual
covariance of each RB, smooths it with the RB's history, whitens every
channel estimate with the inverse Cholesky factor, and sends one effective
SINR in dB per resource occasion (EESM) to the measurement DSP.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-15 (`make picture-routed`),
coloured by unit: smoothing and inversion (red) between and below the
four history SRAMs on the north edge, the SINR slices (green) beside the
two RE buffer SRAMs on the east edge, covariance (orange) in the
south-west, EESM (yellow) and output (purple) in the south-east, and
ingest (blue) next to the south pins.

## Status

**Not signed off.** The block misses the specification's factor
latency target (518 cycles at most against 57, `make latency`), and its
SIGNOFF PASS of `signoff run` was obtained on run signoff-15, which is
not a clean `make signoff`.

Run signoff-15 ([runs/signoff-15.rst](runs/signoff-15.rst)) took the
routed block of run signoff-14 ([runs/signoff-14.rst](runs/signoff-14.rst),
one clean `make signoff` of commit 6f8d4ef) through the ECO stage of
commit 8815bc5 in two rounds, each routed again from its guides, in a
copy of signoff-14's build folder:

- the first round moved four port registers and one SRAM clock pin that
  were out of place on the extracted block, and repaired hold (56 hold
  buffers, 5 delay cells);
- the second round took back three of the moved clock pins, whose new
  nets gave them 101 ps of clock pin slew, and repaired the hold misses
  that the first route left (22 hold buffers).

On that block `signoff run -j 12 signoff/rlm_sinr.toml` (signoff 1.6d)
passed 29 checks, none pending; frozen, antenna, rebuilt, levels and
faults were not applicable. Its figures were recorded in
`runs/signoff.csv` by a `--record` run of the same block just before.
Setup meets at +1.4 ps at SS, hold at +4.1 ps at SS and +4.0 ps at FF
in both modes, port skew is 24.6 ps against 44.45 ps, and DRC, LVS, IR
drop (1.56%), electrical rules, equivalence and the RTL comparison pass.
Of the project's own checks, `make latency` fails on the factor latency
target, which the design misses by construction (specification, section
4.1); the utilization, SLVT, clock skew (79.6 ps against 80 ps), scan
shift, broadcast and reset checks pass. No `signoff run --release` and
no hand-off views were made of this block. Commits after 8815bc5 change
only documents, run records, `signoff/pending`, `runs/signoff.csv` and
the layout picture.

Version 1.0 (run release-1.0, commit d8182f8) is the last release, and
it is not signed off either. Its RTL misses the same factor latency
target (516 cycles at most over its 12 bench runs, 443 for RBs of 12 REs
or more, 41 in the workload runs; run record
[runs/release-1.0-latency.rst](runs/release-1.0-latency.rst)), and has
two faults of flow control: a full RE buffer accepted one more RE,
which overwrote the oldest waiting one, and RBs of 97 to 107 REs ran at
about 4,110 cycles per 1,000 REs. The current RTL mends both faults, and
with them a hold-register fault that appeared at 24 slices, and its
bench passes every run at 10, 14 and 24 slices (run record
[runs/admission-fix.rst](runs/admission-fix.rst)).

## Targets

The following table gives each target against its measured result. The
figures come from the run that each row names, and each run is listed in
[runs/runs.rst](runs/runs.rst) with its commit. CI last passed on a fresh clone of commit 961c66f in 18 min 48 s
(`env -i`, empty HOME); the commits after it change only this README.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, equal RBs of 48 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload,then=workload12` | met |
| Throughput, RBs of 12 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload,then=workload12` | met |
| Throughput, mixed RB lengths (96/12 and 24/12 alternating) | at most 4000 cycles per 1000 REs | 4000 | bench `case=falling,then=mixed` | met |
| Throughput, RBs of 97 to 107 REs | at most 4000 cycles per 1000 REs | 4000 (4,114 on release 1.0's RTL) | bench `case=overlong_short,then=overlong_rate` | met |
| Results with a full RE buffer | equal to the model | equal (release 1.0's RTL lost an RE) | bench `case=bank,then=buffer_fill` | met |
| Results under random backpressure | bit-identical to the unstalled run | identical | bench `case=workload12,hold=8,twin=6000,seed=1` | met |
| Inverse factor at the broadcast register | at most 57 cycles after an RB's last RE | 518 at most over 2,562 loads in the 12 bench runs, 41 in the workload runs | `make latency` | missed |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff-15 | met |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff-15 | met |
| Cells | about 50,000 (estimate) | 96,870 synthesized at `NUM_SLICES` = 10 | signoff-14 | missed, plan corrected in section 2.2 of the specification |
| Starting utilization | 52% | 52.9% with taps at the floorplan | signoff-14 | met within the 2.5 points of `check_floorplan.tcl` |
| Outline | 1.6:1, fixed at RTL freeze | core 249.75 x 156.06 um, die 254.07 x 160.38 um (40,748 um2) | signoff-14 | frozen |
| Placed setup slack at SS | within 45 ps of the period | +2.2 ps with an ideal clock | signoff-14 | met |
| Clock skew | 80 ps or less | 79.6 ps register spread at SS (`check_skew`), from `u_buffer.u_macro_high` at 382.8 ps to `u_smooth_inv.mean_total[89]` at 462.4 ps | signoff-15 | met, 0.4 ps margin |
| Port register skew | 44.45 ps from the mean | 24.6 ps at SS (59.9 ps in signoff-14, at the head of chain 2) | signoff-15 | met |
| Setup at SS, both modes | met | +1.4 ps (`signoff run` and the flow) | signoff-15 | met, no margin |
| Hold at SS and FF | met | +4.1 ps at SS, +4.0 ps at FF, in both modes (-14.6 ps at FF in signoff-14) | signoff-15 | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner; clock pin slew 50.1 ps at TT | signoff-15 | met |
| Detailed route | no violation | 0 violations after the second ECO round's route from its guides, 1 h 28 min at 12 threads (peak 41.6 GB), 636,708 um of wire | signoff-15 | met |
| DRC and LVS | clean | pass | signoff-15 | met |
| Static IR drop per rail | 3% or less | 1.56% at most | signoff-15 | met |
| SLVT share | at most 32% of cells | 16.3% routed | signoff-15 | met |
| Port budgets | 356 ps in, 400 ps out | in the SDCs; `sdc` and `constrained` pass on the routed block | signoff-15 | met |
| Advance and broadcast slack at SS | non-negative | all non-negative, least +52.0 ps in func (`m_axis_tready` to `u_ingest.advance`) and +6,501.2 ps in shift | signoff-15, `make broadcast-report` | met |
| Power | reported | 81.3 mW by `signoff run` (SRAMs 43.0 mW, an estimate) | signoff-15 | reported |
| Final utilization | reported | 58.8% of the core | signoff-15 | reported |

The cell count is about twice the planning estimate at every slice count
from 10 to 13, so `NUM_SLICES` is set to 10, the nearest. The plan per
unit is corrected from the measured counts in section 2.2 of the
specification, with the reasons per unit.

## Open items

Each open item is in `signoff/pending` with its figure:

- the factor latency at the broadcast register, missed by construction
  (specification, section 4.1);
- the size estimate (96,870 cells against 50,000).

Also open, outside `signoff/pending`:

- no clean `make signoff` of the current flow has been run (see
  Status);
- no hand-off views of the current RTL have been built or checked
  (`make handoff handoff-checks`), and no `signoff run --release` has
  been run on it, so release 1.0 stays the delivered release
  (integration notes, section 10).

## Known weaknesses

- In signoff-14 four mutants survived, and in signoff-15 three (the first
  three below, in the draw of that run); they are judged equivalent at
  the ports: the EESM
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
- The ECO stage's clock moves are timed on placement estimates for the
  nets that they change, and the block is routed again from its guides
  after each round. In signoff-15 the first round's moves put three
  registers on upper clock nets with 101 ps of clock pin slew at TT and
  left hold misses behind a changed clock net; only the second round,
  after a second route, mended them. The first round does not weigh the
  slew of the net it moves a pin to.
- The register clock spread meets its 80 ps target by 0.4 ps, and the
  late end is still the gated group of `u_smooth_inv.mean_total`, whose
  far cluster hangs on a long wire from the root of its tree.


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
| `make eco` | scan stitching, clock tree, global and detailed route, fill, GDS, the ECO stage's two rounds and the final stage's Vt swaps (`mk/backend.mk`); by default (`ECO_REPAIR=hold`) each round moves clock pins that are out of place on the extracted block and repairs hold, slew and capacitance, and leaves setup to the final stage; `ECO_REPAIR=slew` repairs slew and capacitance alone, `ECO_REPAIR=1` setup too, `ECO_REPAIR=0` nothing; a round's block is routed again only when the round changed a cell |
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
