# ------------------------------------------------------------------
# cts.tcl  Clock tree, post-tree constraints and timing repair
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source flow/clock_balance.tcl
set_thread_count $thread_count
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/cts

read_db $::env(INPUT_DB)
load_corners
read_sdc $flow_sdc
set_backend_parasitics
set_backend_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the flops. Their clock pins are taken off the
# net here and hung on the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set clock_buffers [list BUFx4_ASAP7_75t_$clock_vt_suffix BUFx8_ASAP7_75t_$clock_vt_suffix BUFx12_ASAP7_75t_$clock_vt_suffix]
clock_tree_synthesis \
    -root_buf            BUFx12_ASAP7_75t_$clock_vt_suffix \
    -buf_list            $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

# The port budgets move to a reference pin once the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock nets across the SRAMs
# ------------------------------------------------------------------

# The builder leaves some branch buffers over an SRAM. The steps below
# read the positions that legalization gives them at the macro's edges.
detailed_placement

# The global router treats a net into register clock pins as a signal,
# so it keeps to M2 and M3 instead of the clock layers. A leaf cluster
# with flops on both sides of an SRAM was routed round the macro's end,
# at three to four times its length and 25 to 40 ps late. The flops on
# the far side get a buffer of their own, fed from the leaf's input net,
# which is routed over the macro on the clock layers.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc straddled_macro {net} {
    global macro_boxes
    foreach box $macro_boxes {
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {$y < [$box yMin] || $y > [$box yMax]} continue
            if {$x < [$box xMin]} { set west 1 }
            if {$x > [$box xMax]} { set east 1 }
        }
        if {$west && $east} {
            return $box
        }
    }
    return ""
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_nets $net
            break
        }
    }
}

set split_count 0
while {[llength $leaf_nets]} {
    set net [lindex $leaf_nets 0]
    set leaf_nets [lrange $leaf_nets 1 end]
    set box [straddled_macro $net]
    if {$box eq ""} continue
    set driver [net_driver $net]
    lassign [$driver getAvgXY] found driver_x driver_y
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_west [expr {$driver_x < $middle}]
    set far_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {($x < $middle) != $driver_west} {
            lappend far_pins $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set leaf [$driver getInst]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_split_$split_count"]
    set split_net [odb::dbNet_create $block "clknet_split_$split_count"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $far_pins {
        $iterm disconnect
        $iterm connect $split_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $far_pins])}] [expr {round($sum_y / [llength $far_pins])}]
    $buffer setPlacementStatus PLACED
    incr split_count
    lappend leaf_nets $net $split_net
}
puts "cts: $split_count leaf nets split at an SRAM"

# A leaf buffer that the builder put over an SRAM is legalized to the
# macro's edge, and all its flops can then lie across the macro. In
# signoff-6 such nets in the smoothing unit ran 40 to 60 um round the
# history SRAMs, with 36 fF and 4.7 kohm, and 104 clock pins there
# reached 64 to 231 ps of slew at TT against 60. The buffer is moved to
# the centroid of its flops.
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set sinks 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {!$sinks} continue
    set center_x [expr {round($sum_x / $sinks)}]
    set center_y [expr {round($sum_y / $sinks)}]
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach box $macro_boxes {
        set west [expr {min($driver_x, $center_x)}]
        set east [expr {max($driver_x, $center_x)}]
        if {$west > [$box xMin] || $east < [$box xMax]} continue
        if {$center_y < [$box yMin] || $center_y > [$box yMax]} continue
        [$driver getInst] setLocation $center_x $center_y
        incr moved_leaves
        break
    }
}
detailed_placement
puts "cts: $moved_leaves leaf buffers moved across an SRAM to their flops"

# A net above the leaves gets the clock layers, but an SRAM blocks M4.
# Of the 29 such nets that crossed an SRAM in signoff-9, 14 went round
# its south end on M4 and M5 instead of over it on M6, at 1.5 to 3.4
# times their bounding box. The longest detours fed pair 0's result
# registers east of SRAM u_pair1_high from a buffer that legalization
# had put on the macro's west edge, with all four of its loads across.
# A buffer whose loads all lie across an SRAM is moved to their
# centroid, which leaves one crossing on the net above, nearer the
# macro's end. A move changes the net above, so the passes repeat until
# no buffer moves.
proc crossed_macro {net} {
    global macro_boxes
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    foreach box $macro_boxes {
        if {$driver_y < [$box yMin] || $driver_y > [$box yMax]} continue
        set driver_west [expr {$driver_x < ([$box xMin] + [$box xMax]) / 2}]
        set across 0
        set beside 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {$y >= [$box yMin] && $y <= [$box yMax] && ($driver_west ? $x > [$box xMax] : $x < [$box xMin])} {
                incr across
            } else {
                incr beside
            }
        }
        if {$across} {
            return $beside
        }
    }
    return ""
}

set centred 0
for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    set crossings 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[lsearch -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] SDFH*] >= 0} continue
        set beside [crossed_macro $net]
        if {$beside eq ""} continue
        if {$beside || [string match ICG* $master]} {
            incr crossings
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$driver getInst] setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        incr centred
        incr moves
    }
    if {!$moves} break
}
detailed_placement
puts "cts: $centred clock buffers moved to their loads across an SRAM, $crossings nets above the leaves still cross one"

# ------------------------------------------------------------------
# Balance of the gated branches
# ------------------------------------------------------------------

# The tree builder balances the branches behind clock gates only
# coarsely: their mean arrivals spread over about 100 ps, while each
# branch holds within 20. The flops behind each gate, the free flops and
# delay buffers go in front of the group's top pin until each group
# arrives within half a buffer of the latest one. A group's top is the
# highest pin on its path from the clock port whose net feeds that group
# alone, so a buffer there delays no other group. The SRAMs form no
# group and are hung on the balanced tree below.

set inserted [balance_clock_groups {estimate_parasitics -placement} cts]
detailed_placement
estimate_parasitics -placement
puts "cts: $inserted delay buffers in front of early groups"

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Net at the top of the buffer chain above a net: the clock port's net
# or the output of a clock gate.
proc tree_source {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

# Leaf buffers of the register tree with the top of their chain
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list [$driver getInst] [tree_source $net]]
            break
        }
    }
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: flop clock arrival %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# Each SRAM gets a buffer of its own beside its clock pins, fed first
# from the net above the nearest leaf buffer through a tap buffer next
# to that net's driver. The tap keeps the long wire to the SRAM off the
# tree net, which otherwise slowed the whole register tree by 60 to 90
# ps. The two stages are slow, so the tap moves up the tree while the
# SRAM is clocked more than half a stage after the mean flop arrival.
# This follows the balance, which lifted the flop mean of cts-t1 from
# 406.0 to 453.0 ps. Hung before it, the SRAMs there ended 10 to 38 ps
# before the balanced mean and were the early end of the spread, as in
# signoff-9.
set sram_pins [dict create]
foreach entry $sram_clocks {
    lassign $entry iterm source
    dict lappend sram_pins [[$iterm getInst] getName] $iterm $source
}
set tap_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt_suffix]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt_suffix]
set offset [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
set buffers [dict create]
dict for {name pins} $sram_pins {
    lassign $pins first_pin source
    lassign [$first_pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
        lassign $leaf inst leaf_source
        if {$leaf_source ne $source} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of $source near $name"
    }

    set tap [odb::dbInst_create $block $tap_buffer "clkbuf_sram_tap_$name"]
    set tap_net [odb::dbNet_create $block "clk_sram_tap_$name"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [[$nearest findITerm A] getNet]
    [$tap findITerm Y] connect $tap_net
    lassign [$nearest getLocation] tap_x tap_y
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$name"]
    set net [odb::dbNet_create $block "clk_sram_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    foreach {iterm source} $pins {
        $iterm connect $net
    }
    set macro_box [[$first_pin getInst] getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $offset}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set buffers $name [list $tap $source [get_pins $name/[[$first_pin getMTerm] getName]]]
}

set stage_delay 30.0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name entry} $buffers {
        lassign $entry buffer source clock_pin
        set lateness [expr {[get_property $clock_pin arrival_max_rise] - $target}]
        set feed [[$buffer findITerm A] getNet]
        set driver [net_driver $feed]
        if {$lateness > $stage_delay / 2 && [$feed getName] ne $source && $driver ne ""} {
            [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
            lassign [[$driver getInst] getLocation] tap_x tap_y
            $buffer setLocation $tap_x $tap_y
            incr moved
        }
    }
    if {!$moved} break
}

# One step up the tree moves an SRAM by a whole stage, so it can end
# early. It then gets delay buffers in front of its own buffer.
set delay_buffer BUFx4_ASAP7_75t_$clock_vt_suffix
set delay_step 20.0
set padded 0
estimate_parasitics -placement
dict for {name entry} $buffers {
    lassign $entry buffer source clock_pin
    set count [expr {int(($target - [get_property $clock_pin arrival_max_rise]) / $delay_step + 0.5)}]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins clkbuf_sram_$name/A] \
            -buffer_name sram_clkdelay_$padded -net_name sram_clkdelay_net_$padded
        incr padded
    }
}
puts "cts: $padded delay buffers in front of early SRAMs"
detailed_placement
estimate_parasitics -placement
dict for {name entry} $buffers {
    lassign $entry buffer source clock_pin
    puts [format "cts: %s clocked from %s, %+.1f ps from the mean flop arrival" $name \
        [[[$buffer findITerm A] getNet] getName] [expr {[get_property $clock_pin arrival_max_rise] - $target}]]
}

report_backend_timing $report.pre_repair

# ------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------

repair_timing -setup -repair_tns 0 -max_passes 2 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

detailed_placement
check_placement
estimate_parasitics -placement

report_backend_timing $report

# ------------------------------------------------------------------
# Register clock spread
# ------------------------------------------------------------------

# Same pins and arrivals as scripts/check_skew.tcl (flops and SRAM clock
# pins, late arrival, SS), here on the placement estimate.
set earliest ""
set latest ""
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    incr count
}
puts [format "cts: register clock spread %.1f ps over %d clock pins, %.1f ps at %s to %.1f ps at %s" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] $count \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

global_connect
write_stage_db $::env(OUTPUT_DB)
