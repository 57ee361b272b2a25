# ------------------------------------------------------------------
# rlm_sinr_shift.sdc  Scan shift mode sign-off constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# In scan shift every clock gate passes the clock and every scan flop
# takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# The tester drives and strobes every port 3 ns from the clock.
set input_budget  3000
set output_budget 3000
source [file join [file dirname [info script]] rlm_sinr_common.sdc]
