# ------------------------------------------------------------------
# rlm_sinr.limits.toml  Specification limits of the SINR estimator
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x128 = 3.5 }

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Both streams: inputs 356 ps, outputs 400 ps
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Tester side of scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# One RE every four cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_kre"
max    = 4000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Frozen at RTL freeze from 52% utilization at 1.6:1
# (die 254.07 x 160.38 um); the outline never grows
[[goal]]
figure = "die_area_um2"
max    = 40748
