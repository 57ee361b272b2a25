# ------------------------------------------------------------------
# report_clock_tree.tcl  Structure and arrivals of the clock tree
# ------------------------------------------------------------------

# Reads the routed block (-db) with its SPEF at one corner (CORNER: SS,
# TT or FF) and the flow SDC, and prints the figures of the
# specification's clocking section: clock gates and their registers,
# clock cells by type, levels from the port to the flops, the flops'
# clock arrival (midway between early and late, as the sign-off run
# takes it) and the SRAMs' clock arrival against the flop mean. It
# stops with an error where a figure cannot be read.

source flow/config.tcl
source flow/backend_common.tcl
source flow/clock_balance.tcl

if {[ord::get_db_block] eq "NULL"} {
    error "report_clock_tree: no block loaded (run with -db FINAL.odb)"
}
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    error "report_clock_tree: no readable SPEF (set SPEF)"
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
    error "report_clock_tree: set CORNER to SS, TT or FF"
}
set corner $::env(CORNER)
set scene [string tolower $corner]
load_corners [list $scene $corner]
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

set gate_registers [dict create]
set ungated 0
set levels {}
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "report_clock_tree: [get_full_name $pin] has no clock net"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $pin
        continue
    }
    lappend flop_pins $pin
    set label [clock_group_label $iterm]
    if {$label eq "free"} {
        incr ungated
    } else {
        dict incr gate_registers $label
    }
    set buffers 0
    for {set up [clock_driver_input $iterm]} {$up ne ""} {set up [clock_driver_input $up]} {
        if {[string match BUF* [[[$up getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    lappend levels $buffers
}
if {![llength $flop_pins] || ![dict size $gate_registers]} {
    error "report_clock_tree: no gated flop found"
}

set cells [dict create]
set delay_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    dict incr cells $master
    if {[string match *clkdelay_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
        incr delay_buffers
    }
}

set sizes [dict values $gate_registers]
puts [format "clock_gates %d, registers each %d to %d (median %d), %d gated registers, %d ungated" \
    [dict size $gate_registers] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [median $sizes] [tcl::mathop::+ {*}$sizes] $ungated]
set total 0
set listing {}
foreach master [lsort [dict keys $cells]] {
    incr total [dict get $cells $master]
    lappend listing "[dict get $cells $master] $master"
}
puts "clock_buffers $total ([join $listing {, }]), $delay_buffers of them delay buffers"
puts [format "levels %d to %d buffers from the port to a flop, median %d" \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [median $levels]]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
        error "report_clock_tree: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set arrivals [lmap pin $flop_pins {midway $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts [format "flop_arrival %s mean %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d flops" \
    $corner $mean $first $last [expr {$last - $first}] [llength $arrivals]]
foreach pin $sram_pins {
    puts [format "sram_arrival %s %s %.1f ps, %+.1f ps from the flop mean" \
        $corner [get_full_name $pin] [midway $pin] [expr {[midway $pin] - $mean}]]
}
