# ------------------------------------------------------------------
# rlm_sinr_flow.sdc  Implementation constraints with scan_en free
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# After the tree is built the flow sources this file again with
# ::clock_tree_built set to 1, so the budgets move to a reference pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# scan_en has no case analysis here. Placement, the tree and repair
# then see the functional and the shift paths at once, and the scan
# hops between flops under different clock gates get their hold fixed.

# Setup from scan_en is cut, because the port is a constant in both
# sign-off modes (0 in func, 1 in shift) and never switches inside a
# functional cycle. Timed at 889 ps its paths to the clock-gate and
# scan-flop enables led the setup repair after the tree. Hold from the
# port stays timed. The sign-off constraints carry no such exception.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

set input_budget  356
set output_budget 400
source [file join [file dirname [info script]] rlm_sinr_common.sdc]
