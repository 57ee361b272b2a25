# ------------------------------------------------------------------
# sta.tcl  Register-to-register timing of the stand-alone unit
# ------------------------------------------------------------------

set work [expr {[info exists ::env(UNIT_WORK)] ? $::env(UNIT_WORK) : "../../../build/smooth_fix/synth"}]
set kit  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122} {
    read_liberty $work/$name.lib
}
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/fakeram_256x128.lib
read_verilog $work/netlist.v
link_design rlm_smooth_inv

# ------------------------------------------------------------------
# Clock and ports
# ------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 3.898 [all_outputs]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

group_path -name reg2reg -from [all_registers] -to [all_registers]
report_checks -path_group reg2reg -format full -fields {fanout} -digits 1
report_checks -path_group reg2reg -group_path_count 400 -format end -digits 1
report_wns
report_tns
