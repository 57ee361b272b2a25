# ------------------------------------------------------------------
# rlm_sinr_common.sdc  Derates, port drivers, loads and budgets
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their arcs carry
# 10% instead of 5% to cover the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Before
# the tree this is the ideal clock, after it a reference pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Channel-estimator stream
set_input_delay  {*}$outside -max $input_budget  [get_ports {s_axis_tvalid s_axis_tuser* s_axis_tdata*}]
set_input_delay  {*}$outside -min 0              [get_ports {s_axis_tvalid s_axis_tuser* s_axis_tdata*}]
set_output_delay {*}$outside -max $output_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0              [get_ports s_axis_tready]

# Result stream
set_input_delay  {*}$outside -max $input_budget  [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0              [get_ports m_axis_tready]
set_output_delay {*}$outside -max $output_budget [get_ports {m_axis_tvalid m_axis_tdata*}]
set_output_delay {*}$outside -min 0              [get_ports {m_axis_tvalid m_axis_tdata*}]

# Reset and scan
set_input_delay  {*}$outside -max $input_budget  [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0              [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]
