# Secunda-RLM SINR estimator (`rlm_sinr`)

`rlm_sinr` is the interference-whitened radio-link-monitoring SINR estimator
of an NR handset modem, hardened as one flat ASAP7 block at 1.125 GHz
(889 ps) with six SRAM macros. It takes one resource element per beat from
the channel estimator on a 192-bit AXI4-Stream, accumulates the residual
covariance of each RB, smooths it with the RB's history, whitens every
channel estimate with the inverse Cholesky factor, and sends one effective
SINR in dB per resource occasion (EESM) to the measurement DSP.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-2 coloured
by unit: smoothing and inversion (red) between and below the four
history SRAMs on the north edge, the SINR slices (green) beside the two RE buffer SRAMs on the east edge,
covariance (orange) in the south-west, EESM (yellow) and output (purple)
in the south-east, and ingest (blue) next to the south pins.

## Status

The block is not signed off. The RTL is frozen at full size (commit
4f75c07) with four changes since, each for a failing test or report
(see below), and passes its testbench, mutants and coverage. The current
RTL is placed within 31.3 ps of the period at SS (run place-5). The
second full pass (run signoff-2, commit 72bb9d3) was made from a clean
checkout of the RTL before the factor bank, and is recorded in
[runs/signoff-2.rst](runs/signoff-2.rst).

It routed with no violation and wrote the first GDS. `signoff run` ended
in SIGNOFF FAIL: setup misses by 246 ps at SS, the clock spreads 162 ps,
and the static drop is 6.5% on VDD. The other real misses and every
verdict are listed in `signoff/pending` and `runs/signoff.csv`.

The following table gives each target against its measured result. The
figures come from the run that each row names, and each run is listed in
[runs/runs.rst](runs/runs.rst) with its commit.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, equal RBs of 48 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload` | met |
| Throughput, RBs of 12 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload12` | met |
| Throughput, mixed RB lengths (96/12 and 24/12 alternating) | at most 4000 cycles per 1000 REs | 4000 (6,081 with one broadcast register) | bench `case=falling,then=mixed` | met |
| Results under random backpressure | bit-identical to the unstalled run | identical, over about 500 stalls | bench `case=workload12,hold=8,twin=6000,seed=1` | met |
| Inverse factor latency | at most 57 cycles after the closing RE | 57 at most at the factor bank, over 2,051 writes in 12 runs; up to about 400 cycles to the register that drives the slices, for an RB behind a 96-RE RB | `make latency` | met at the bank, no margin |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` (CI at 4e3392c) | met |
| Coverage | 90% of lines and branches | 100% of 1,100 lines, 100% of 263 branches | `signoff --only coverage` (CI at 4e3392c) | met |
| Cells | about 50,000 (estimate) | 99,779 synthesized, 101,959 placed, at `NUM_SLICES` = 10 | place-5 | missed, see below |
| Starting utilization | 52% | 52.5% with taps at the floorplan, 54.0% placed (52.1% at freeze) | place-a1b | met within the 2.5 points of `check_floorplan.tcl` |
| Outline | 1.6:1, fixed at RTL freeze | core 249.75 x 156.06 um, die 254.07 x 160.38 um (40,748 um2) | place-5 floorplan | frozen |
| Placed setup slack at SS | within 45 ps of the period | -31.3 ps (TNS -164.8 ps) | place-5 | met |
| Clock skew | 80 ps or less | 162.2 ps register spread on the routed block | signoff-2 | missed |
| Setup at SS, functional mode | met | -246.0 ps, 921 endpoints | signoff-2 | missed |
| Hold at SS and FF | met | +8.9 ps SS, -4.0 ps FF on two scan inputs | signoff-2 | missed |
| Detailed route | no violation | 0 violations, 0 antenna nets | signoff-2 | met |
| DRC and LVS | clean | pass | signoff-2 | met |
| Static IR drop per rail | 3% or less | 6.50% VDD, 4.55% VSS | signoff-2 | missed |
| SLVT share | at most 32% of cells | 12.9% after placement | place-5 | met so far |
| Port budgets | 356 ps in, 400 ps out | in the SDCs, `signoff --early` passes sdc | CI | met in constraints |

The placed slack was limited by the saturation of the product pairs in
the smoothing and inversion unit and by the slice accumulators. The
saturation test now works on the addends beside the final adder, and a
subtracted product enters the accumulator inverted with a carry in, which
took the placed slack from -51.6 to -4.2 ps, see
[runs/place-1.rst](runs/place-1.rst).

The cell count is about twice the estimate at every slice count from 10 to
13, so `NUM_SLICES` is set to 10, the nearest. The reasons are given in
[runs/synth-slices.rst](runs/synth-slices.rst).

RTL freeze is declared at commit 4f75c07 with the outline above, derived
in section 8.1 of the specification from 52% utilization of the frozen
netlist. Four RTL changes followed, each with its reason:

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
  the table stage (place-4 to place-5).

The bank adds about 3,350 cells and filled the frozen core to 54.8%, above
the 52% target. The outline does not grow, so the area was recovered
instead: the units with slack are mapped for area, and synthesis buffers
are removed before the core is measured. The core is now filled to 52.5%
at the floorplan and 54.0% placed, with no loss of placed slack
(`runs/area-recovery.rst`).

Open items are listed with their figures in `signoff/pending`. The work
still to do is, in order:

- clock spread and setup: hold buffers driving far loads and a 162 ps
  spread set the 246 ps miss;
- the grid near the east RE buffer SRAMs (6.5% drop);
- a full pass with the factor bank RTL on the frozen outline.

Known weaknesses:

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
| `make eco` | scan stitching, clock tree, global and detailed route, fill, GDS and the ECO stage (`mk/backend.mk`) |
| `make signoff` | everything from synthesis to GDS, then `signoff run` and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs in `build/handoff/`, from `HANDOFF_DB` (default `build/flow/final.odb`) |
| `make handoff-checks` | LEF, netlist and each Liberty view compared with the database and its own timing (`scripts/check_handoff.tcl`) |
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
