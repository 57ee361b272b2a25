# ------------------------------------------------------------------
# rlm_sinr_func.sdc  Functional mode sign-off constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is off in functional operation. The clock gates then
# follow their enables and every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

set input_budget  356
set output_budget 400
source [file join [file dirname [info script]] rlm_sinr_common.sdc]
