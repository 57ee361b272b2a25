# ------------------------------------------------------------------
# synth.tcl  Yosys synthesis of rlm_sinr at the SS corner
# ------------------------------------------------------------------

yosys -import
source flow/config.tcl
file mkdir $flow_dir $report_dir

# ------------------------------------------------------------------
# Libraries and sources
# ------------------------------------------------------------------

set libs [corner_libs SS]
set liberty_args {}
foreach lib $libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $dont_use_cells $macro_masters] {
    lappend dont_use_args -dont_use $cell
}

set blackbox_args {}
foreach master $macro_masters {
    lappend blackbox_args --blackboxed-module $master
}
read_slang -D SYNTHESIS --top $design_name --keep-hierarchy --ignore-assertions \
    {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# ------------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------------

# Arrays with write ports become flip-flops here, one word each. Left
# to the memory passes, their ports are merged and the array widened,
# so four words would share one name (u_cov.upper[0][100] instead of
# u_cov.upper[3][16]) and no longer match the RTL register by register.
# Tables without write ports stay for the ROM mapping in synth.
yosys proc

# The smoothing unit registers each operand select apart from the step
# bit that it copies, so that the step register does not drive every
# select (83 loads on step[12] in signoff-3). Synthesis merges equal
# registers unless they are kept.
set schedule_registers {step pick_* split_* conj_* product_* mean_phase mean_group swap_x negate_*}
set schedule_selection {}
foreach name $schedule_registers {
    lappend schedule_selection rlm_smooth_inv*/w:$name
    if {[llength $schedule_selection] > 1} {
        lappend schedule_selection %u
    }
}
select -set schedule {*}$schedule_selection %ci1 t:\$dff %i
setattr -set keep 1 @schedule
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
opt_clean

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# Each unit stays a module until mapping, so that its cells can be
# counted and keep its instance name as a prefix after flattening.
foreach unit $unit_instances {
    setattr -set keep_hierarchy 1 $design_name/$unit
}

# The adder map is used by the fine pass, so the second call carries it.
synth -top $design_name -flatten -booth -run :fine

# Units with slack keep the stock Brent-Kung carry tree, which needs
# about 40% of the prefix cells of Kogge-Stone at 40 bits.
foreach unit $relaxed_units {
    techmap -map +/techmap.v *.$unit/t:\$alu *.$unit/t:\$lcu *.$unit/t:\$macc *.$unit/t:\$macc_v2
}

synth -top $design_name -flatten -booth -run fine: -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

set seq_lib [lsearch -inline -glob $libs *SEQ_[lindex $vt_flavours 0]_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $flow_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

# Units with slack are mapped in one pass. The five restructuring
# rounds of the speed script cost them area for depth they do not need.
set script_file $flow_dir/abc_area.script
set channel [open $script_file w]
puts $channel "&get -n"
puts $channel "&st"
puts $channel "&dch"
puts $channel "&nf"
puts $channel "&put"
puts $channel "buffer -c"
puts $channel "topo"
puts $channel "stime -c"
puts $channel "upsize -c"
puts $channel "dnsize -c"
close $channel

set relaxed_modules {}
foreach unit $relaxed_units {
    lappend relaxed_modules *.$unit
}
abc -constr $constraint_file {*}$liberty_args {*}$dont_use_args -script $script_file {*}$relaxed_modules

# The smoothing unit stops after the first restructuring round. Each
# later round starts again from the area-recovered map of the round
# before, and the delay of the &nf map grew from 17 units after the
# first round to 22 after the fifth. The pair's final adders came out
# of the last round as carry chains 28 cells deep, which set the placed
# WNS.
set script_file $flow_dir/abc_one_round.script
set channel [open $script_file w]
puts $channel "&get -n"
puts $channel "&st"
puts $channel "&dch"
puts $channel "&nf"
puts $channel "&st"
puts $channel "&syn2"
puts $channel "&if -g -K 6"
puts $channel "&synch2"
puts $channel "&nf"
puts $channel "&put"
puts $channel "buffer -c"
puts $channel "topo"
puts $channel "stime -c"
puts $channel "upsize -c"
puts $channel "dnsize -c"
close $channel

set one_round_modules {}
foreach unit $one_round_units {
    lappend one_round_modules *.$unit
}
abc -constr $constraint_file {*}$liberty_args {*}$dont_use_args -script $script_file {*}$one_round_modules
abc -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
    -script $::env(FLOW_HOME)/scripts/abc_speed.script
splitnets
opt_clean -purge

# ------------------------------------------------------------------
# Cells per unit
# ------------------------------------------------------------------

tee -q -o $report_dir/synth_stat_hier.txt stat -top $design_name {*}$liberty_args

set channel [open $report_dir/synth_stat_hier.txt]
set stat_text [read $channel]
close $channel
set cells [dict create]
set area [dict create]
set slvt [dict create]
foreach line [split $stat_text "\n"] {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        dict set cells $module 0
        dict set area $module 0.0
        dict set slvt $module 0
    } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell_area cell vt]} {
        dict incr cells $module $count
        dict set area $module [expr {[dict get $area $module] + $cell_area}]
        if {$vt eq "SL"} {
            dict incr slvt $module $count
        }
    }
}

set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-14s %8s %10s %6s" instance cells area_um2 slvt]
set total_cells 0
set total_area 0.0
set total_slvt 0
foreach unit [concat $unit_instances $design_name] {
    set module [lsearch -inline -regexp [dict keys $cells] "(^|\\.)$unit\$"]
    set label [expr {$unit eq $design_name ? "top" : $unit}]
    puts $channel [format "%-14s %8d %10.1f %5.1f%%" $label [dict get $cells $module] \
        [dict get $area $module] [expr {100.0 * [dict get $slvt $module] / max(1, [dict get $cells $module])}]]
    incr total_cells [dict get $cells $module]
    set total_area [expr {$total_area + [dict get $area $module]}]
    incr total_slvt [dict get $slvt $module]
}
puts $channel [format "%-14s %8d %10.1f %5.1f%%" total $total_cells $total_area [expr {100.0 * $total_slvt / $total_cells}]]
close $channel

# Public names inside the units survive flattening with the unit's
# instance name in front, which the placement reports group by.
yosys sort
yosys rename -enumerate -pattern n%
foreach unit $unit_instances {
    setattr -unset keep_hierarchy $design_name/$unit
}
flatten
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
splitnets
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v.part
file rename -force $flow_dir/synth.v.part $flow_dir/synth.v
