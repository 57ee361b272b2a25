# ------------------------------------------------------------------
# synth.tcl  Stand-alone synthesis of the smoothing unit, SS LVT
# ------------------------------------------------------------------

yosys -import

set root   ../../..
set work   [expr {[info exists ::env(UNIT_WORK)] ? $::env(UNIT_WORK) : "$root/build/smooth_fix/synth"}]
set kit    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner SS

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

file mkdir $work
set libs {}
foreach name {SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122} {
    exec gzip -dc $kit/asap7sc7p5t_$name.lib.gz > $work/$name.lib
    lappend libs $work/$name.lib
}
set seq_lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib

set liberty_args {}
foreach lib $libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
    lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set sources {}
foreach name {rlm_smooth_inv rlm_inv_pair rlm_inv_multiply rlm_inv_rsqrt rlm_recip_rom rlm_rsqrt_rom rlm_clock_gate rlm_sram_1rw_256x128} {
    lappend sources $root/rtl/$name.sv
}
set channel [open $work/fakeram_256x128.v w]
puts $channel "(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input \[7:0\] addr_in, input \[127:0\] wd_in, output \[127:0\] rd_out); endmodule"
close $channel

read_slang -D SYNTHESIS --top rlm_smooth_inv --ignore-assertions \
    --blackboxed-module fakeram_256x128 {*}$sources $work/fakeram_256x128.v
hierarchy -check -top rlm_smooth_inv

# ------------------------------------------------------------------
# Synthesis and mapping
# ------------------------------------------------------------------

synth -top rlm_smooth_inv -flatten -booth -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top rlm_smooth_inv -flatten -booth -run fine: -noabc
yosys rename -wire
opt -purge
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set channel [open $work/abc.constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -D 889 -constr $work/abc.constr {*}$liberty_args {*}$dont_use_args \
    -script $::env(FLOW_HOME)/scripts/abc_speed.script
splitnets
opt_clean -purge

tee -o $work/stat.txt stat {*}$liberty_args
write_verilog -noattr $work/netlist.v
