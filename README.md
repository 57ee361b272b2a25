# Secunda-RLM SINR estimator (`rlm_sinr`)

`rlm_sinr` is the interference-whitened radio-link-monitoring SINR estimator
of an NR handset modem, hardened as one flat ASAP7 block at 1.125 GHz
(889 ps) with six SRAM macros. It takes one resource element per beat from
the channel estimator on a 192-bit AXI4-Stream, accumulates the residual
covariance of each RB, smooths it with the RB's history, whitens every
channel estimate with the inverse Cholesky factor, and sends one effective
SINR in dB per resource occasion (EESM) to the measurement DSP.

![Placed layout](doc/images/placed.png)

The picture shows the placed block of run place-2 coloured by unit: smoothing and
inversion (red) between and below the four history SRAMs on the north
edge, the SINR slices (green) beside the two RE buffer SRAMs on the east
edge, covariance (orange) in the south-west, EESM (yellow) and output
(purple) in the south-east, and ingest (blue) next to the south pins.

## Status

The block is not signed off. The RTL is frozen at full size (commit
4f75c07, one change since, see below), passes its testbench, mutants and
coverage, and is placed within 4.2 ps of the period at SS. The first full
pass (run signoff-1) reached detailed routing, where it was stopped
after the first routing pass with 28,412 violations, so there is no GDS
and no full sign-off run yet. It is recorded in
[runs/signoff-1.rst](runs/signoff-1.rst). Its clock tree misses the skew
target, so its setup slack after the tree misses too.

The following table gives each target against its measured result. The
figures come from the run that each row names, and each run is listed in
[runs/runs.rst](runs/runs.rst) with its commit.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, equal RBs of 48 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload` | met |
| Throughput, RBs of 12 REs | at most 4000 cycles per 1000 REs | 4000 | bench `case=workload12` | met |
| Results under random backpressure | bit-identical to the unstalled run | identical, over about 500 stalls | bench `case=workload12,hold=8,twin=6000,seed=1` | met |
| Inverse factor latency | at most 57 cycles after the closing RE | 57 at most, over 1,940 loads in 12 runs | `make latency` | met, no margin |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` (CI) | met |
| Coverage | 90% of lines and branches | 100% of 1,077 lines, 100% of 260 branches | `signoff --only coverage` (CI) | met |
| Cells | about 50,000 (estimate) | 96,990 synthesized, 96,282 placed, at `NUM_SLICES` = 10 | place-3 | missed, see below |
| Starting utilization | 52% | 52.1% with taps | place-3 floorplan | met |
| Outline | 1.6:1, fixed at RTL freeze | core 249.75 x 156.06 um, die 254.07 x 160.38 um (40,748 um2) | place-3 floorplan | frozen |
| Placed setup slack at SS | within 45 ps of the period | -4.2 ps (TNS -17.6 ps) | place-3 | met |
| Clock skew | 80 ps or less | 127.3 ps register clock spread after the tree (placement estimate) | signoff-1 | missed |
| Setup at SS, functional mode | met | -117.3 ps after the tree (placement estimate) | signoff-1 | missed |
| Hold at SS and FF | met | +17.7 and +9.4 ps after the tree, +15.5 and +9.8 ps at global route, 8,059 hold buffers | signoff-1 | met before routing |
| Global route | no overflow | 0 on every layer | signoff-1 | met |
| Detailed route | no violation | 28,412 after the first pass, stopped there | signoff-1 | open |
| SLVT share | at most 32% of cells | 11.3% after placement | place-3 | met so far |
| Static IR drop per rail | 3% or less | not measured yet | none | open |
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
netlist. One RTL change followed, for a failing test: the admission limit
of the ingest was one cycle too high for RBs of fewer than 12 REs, which
loaded their factor 58 cycles after close (run record
[runs/latency-fix.rst](runs/latency-fix.rst)). The routed database of
signoff-1 predates that change.

Open items are listed with their figures in `signoff/pending`. The work
still to do is, in order:

- the clock tree: the gated branches must be balanced within 80 ps (the
  balance step stops after one round on the full run), and the clock
  gates sit far above their registers, which costs the enable and
  first-stage paths about 110 ps;
- the flow SDC, whose free `scan_en` gives the worst setup paths after
  the tree although both sign-off modes hold it constant;
- M2 congestion in detailed routing (most of the 28,412 violations after
  the first pass), to be eased in global route first;
- a second full run with these fixes, the ECO stage, and `make signoff`
  to a recorded verdict on every check. Detailed routing alone needs
  about two hours at 14 threads at this size.

Known weaknesses:

- Four mutants survive and are judged equivalent at the ports: the EESM
  reads `resources[4]` in place of `resources[6]`, which hold the same tag
  while REs are at least 4 cycles apart (`NUM_SLICES` = 10); a slice's
  `partial_valid` without its reset, which the 4-cycle minimum reset clears
  anyway; a slice's `operand_valid` stuck at 1 outside reset, which only
  lets an idle slice accumulate a sum that the next RE clears; and history
  reads in every cycle, whose data no output uses.
- The four-state reset simulation also passes with 1 or 2 reset cycles,
  so it does not show that the 4-cycle minimum is needed.
- The factor latency reaches the 57-cycle bound exactly in nine of the
  twelve runs, so there is no margin.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a fresh checkout.
It runs `signoff run signoff/rlm_sinr.toml --only
lock,design,bench,coverage,mutants`, the flow through placement and scan
stitching, a check of the flow's logs, `signoff run --early` on the
stitched database, the floorplan and scan check
`scripts/check_floorplan.tcl`, and the fault tests of the project's own
checks (`scripts/test_checks.sh`, `scripts/test_sim_checks.sh` and
`scripts/test_handoff_checks.sh`), each of which must see every check
fail on a broken input.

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs in `build/handoff/` |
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
