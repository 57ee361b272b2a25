# ------------------------------------------------------------------
# vt_swap.tcl  Vt swaps on extracted parasitics
# ------------------------------------------------------------------

# The LVT and SLVT twins of a cell share their layout except for the
# implant, so a swap moves no pin and changes no wire: the extracted
# parasitics stay valid, and the timing after a swap is the timing of
# the routed block. A repair round of the resizer also sizes, clones and
# swaps pins, which would need new wires, so the swaps are made here.

proc vt_twin {master_name from to} {
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master_name -> base]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$to]
    if {[llength $twin] == 0} {
        return ""
    }
    return [get_name [lindex $twin 0]]
}

# Instances on the data path of a path end, from its startpoint on, as
# a dict of name and STA instance. Macros are left out.
proc vt_path_instances {path_end} {
    set found [dict create]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        # A top port has no instance.
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] != 1} continue
        set cell [lindex $cells 0]
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        dict set found $name $cell
    }
    return $found
}

proc vt_replace {cell master_name} {
    replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}

proc vt_worst {scene min_max} {
    return [sta::worst_slack -scene $scene [expr {$min_max eq "max" ? "-max" : "-min"}]]
}

# Takes back the swaps, a dict of instance name and {master cell} in the
# caller's variable, on every hold path of the scene that ends below the
# floor, and returns how many were taken back.
proc vt_take_back {swapped_var hold_scene hold_floor endpoints} {
    upvar $swapped_var swapped
    set back 0
    set holds [find_timing_paths -path_delay min -scenes $hold_scene -slack_max $hold_floor \
                   -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $holds {
        if {[get_property $path_end slack] >= $hold_floor} continue
        dict for {name cell} [vt_path_instances $path_end] {
            if {![dict exists $swapped $name]} continue
            vt_replace $cell [lindex [dict get $swapped $name] 0]
            dict unset swapped $name
            incr back
        }
    }
    return $back
}

# Rounds: swap every LVT cell on the violating setup paths of the slow
# scene to SLVT, then take back the swaps on any hold path of the fast
# scene that ends below the hold floor. A hold path that missed before
# the round loses its swaps too, so no hold slack below the floor gets
# worse. The rounds stop when the worst
# setup slack gains less than 0.5 ps or nothing is left to swap.
proc vt_swap_setup {setup_scene hold_scene hold_floor_ps {rounds 16} {endpoints 2000}} {
    set block [ord::get_db_block]
    set total 0
    set reverted 0
    set hold_floor $hold_floor_ps
    for {set round 0} {$round < $rounds} {incr round} {
        set wns [vt_worst $setup_scene max]
        if {$wns >= 0} break
        set paths [find_timing_paths -path_delay max -scenes $setup_scene -slack_max 0 \
                       -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
        set swapped [dict create]
        foreach path_end $paths {
            dict for {name cell} [vt_path_instances $path_end] {
                if {[dict exists $swapped $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set from [[$inst getMaster] getName]
                set to [vt_twin $from L SL]
                if {$to eq ""} continue
                vt_replace $cell $to
                dict set swapped $name [list $from $cell]
            }
        }
        if {![dict size $swapped]} break

        # Hold paths that the swaps made too fast lose their swaps.
        set back [vt_take_back swapped $hold_scene $hold_floor $endpoints]
        incr total [dict size $swapped]
        incr reverted $back
        set new_wns [vt_worst $setup_scene max]
        puts [format "vt_swap: round %d, %d cells to SLVT, %d taken back for hold, setup %.1f to %.1f ps, hold %.1f ps" \
            $round [dict size $swapped] $back $wns $new_wns [vt_worst $hold_scene min]]
        if {$new_wns < $wns + 0.5} break
    }
    return $total
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

proc vt_pin_pattern {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Pins over their slew limit, read from the violator report
proc vt_slew_pins {} {
    set path [file join $::env(REPORT_DIR) vt_slew.[pid].txt]
    report_check_types -max_slew -violators > $path
    set channel [open $path]
    set pins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    file delete $path
    return [lsort -unique $pins]
}

# The driver of every net with a pin over its slew limit is swapped to
# SLVT, whose output transition is shorter. A swap on a hold path at
# the hold scene that ends below the floor is taken back.
proc vt_swap_slew {hold_scene hold_floor} {
    set block [ord::get_db_block]
    set swapped [dict create]
    foreach pin_name [vt_slew_pins] {
        set pin [get_pins -quiet [vt_pin_pattern $pin_name]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $swapped $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            set from [[$inst getMaster] getName]
            set to [vt_twin $from L SL]
            if {$to eq ""} continue
            vt_replace $cell $to
            dict set swapped $name [list $from $cell]
        }
    }
    set back 0
    if {[dict size $swapped]} {
        set back [vt_take_back swapped $hold_scene $hold_floor 2000]
    }
    puts [format "vt_swap: %d slew drivers to SLVT, %d taken back for hold, %d slew pins left" \
        [dict size $swapped] $back [sta::max_slew_violation_count]]
    return [dict size $swapped]
}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Each SLVT cell on a hold path at the hold scene that misses is swapped
# back to LVT, which is slower, and kept only if setup at the setup
# scene through that cell stays at or above 0 ps.
proc vt_swap_hold {setup_scene hold_scene} {
    set kept 0
    set tried 0
    set paths [find_timing_paths -path_delay min -scenes $hold_scene -slack_max 0 \
                   -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set block [ord::get_db_block]
    foreach path_end $paths {
        dict for {name cell} [vt_path_instances $path_end] {
            set inst [$block findInst $name]
            set from [[$inst getMaster] getName]
            set to [vt_twin $from SL L]
            if {$to eq "" || [$inst isDoNotTouch]} continue
            incr tried
            vt_replace $cell $to
            set worst 0.0
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                foreach setup_path [find_timing_paths -through $pin -path_delay max -scenes $setup_scene -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $setup_path slack])}]
                }
            }
            if {$worst < 0} {
                vt_replace $cell $from
            } else {
                incr kept
            }
        }
    }
    puts [format "vt_swap: %d of %d SLVT cells on missed hold paths back to LVT, hold %.1f ps" \
        $kept $tried [vt_worst $hold_scene min]]
    return $kept
}

# ------------------------------------------------------------------
# Clock trim
# ------------------------------------------------------------------

# Clock buffers and gates from a register's clock pin up to the port,
# nearest first, as STA instances
proc vt_clock_chain {pin} {
    set chain {}
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {[string match ICG* $master]} {
            set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        } else {
            break
        }
        lappend chain $cell
    }
    return $chain
}

# Clock pin of the register of a path's start or end pin
proc vt_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
}

# Candidates of the clock trim on the violating paths of a scene, one
# list a path of STA instance, name, and Vt from and to. A setup path
# gains from a later capture clock or an earlier launch clock, a hold
# path from the opposite, and a cell that both clocks pass changes
# nothing. The list is collected before any swap, since a path end is
# freed once the timing is updated.
proc vt_clock_candidates {scene min_max endpoints} {
    if {$min_max eq "max"} {
        set capture_vt {SL L}
        set launch_vt {L SL}
    } else {
        set capture_vt {L SL}
        set launch_vt {SL L}
    }
    set path_candidates {}
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -slack_max 0 \
                          -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
        set launch_clock [vt_clock_pin [get_property $path_end startpoint]]
        set capture_clock [vt_clock_pin [get_property $path_end endpoint]]
        if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} continue
        set launch_cells [vt_clock_chain $launch_clock]
        set launch_names [lmap cell $launch_cells {get_full_name $cell}]
        set capture_cells [vt_clock_chain $capture_clock]
        set capture_names [lmap cell $capture_cells {get_full_name $cell}]
        set candidates {}
        foreach cell $capture_cells name $capture_names {
            if {[lsearch -exact $launch_names $name] < 0} {
                lappend candidates $cell $name {*}$capture_vt
            }
        }
        foreach cell $launch_cells name $launch_names {
            if {[lsearch -exact $capture_names $name] < 0} {
                lappend candidates $cell $name {*}$launch_vt
            }
        }
        lappend path_candidates $candidates
    }
    return $path_candidates
}

# Slacks that a clock trim weighs: worst and total setup slack of the
# slow scene, worst hold slack of the fast and of the slow scene, and
# total hold slack of the fast scene
proc vt_trim_state {setup_scene hold_scene} {
    return [list [vt_worst $setup_scene max] [sta::total_negative_slack -scene $setup_scene -max] \
                [vt_worst $hold_scene min] [vt_worst $setup_scene min] \
                [sta::total_negative_slack -scene $hold_scene -min] [vt_port_skew]]
}

# Clock pins of the port registers: the flops that an input reaches or
# that reach an output, as the sign-off check 'clocks' counts them. It
# counts the heads of the scan chains in the functional mode too, where
# scan_en is 0 (signoff-14: u_smooth_inv.mean_total[14], fed from
# scan_in[2], failed it), so only scan_en is left out.
proc vt_port_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set pins [dict create]
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
        if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Port skew as the trim weighs it: the largest distance of a port
# register's late clock arrival from the mean late arrival of all flops,
# which is measured at the start of each pass. The late arrival carries
# the 5% derate, so the figure reads about 5% above the sign-off check's,
# which takes the midpoint of early and late.
set vt_port_pins {}
set vt_flop_mean 0.0
proc vt_measure_flop_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set ::vt_flop_mean [expr {$count ? $sum / $count : 0.0}]
}
proc vt_port_skew {} {
    set worst 0.0
    foreach pin $::vt_port_pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $::vt_flop_mean))}]
    }
    return $worst
}

# A setup trim keeps a swap that gains at least half a picosecond of
# total negative setup slack; a hold trim one that gains a tenth of a
# picosecond of total hold slack at the fast scene and costs at most
# half a picosecond of total setup slack. (Worst hold slack alone kept
# none of 63 trials in run trim-3, where three endpoints missed alike.)
# Port skew may not rise above the specification's 5% of the period, or
# above its value before the swap where it was over already: in
# signoff-8 the trim left five port registers of pair 0 up to 56.6 ps
# from the mean at SS. Neither lets the worst setup
# slack get worse, nor a worst hold slack fall below its value before
# the swap or 0 ps, whichever is lower.
proc vt_trim_better {goal before after} {
    global vt_port_skew_limit
    lassign $before wns tns hold setup_hold hold_tns port_skew
    lassign $after new_wns new_tns new_hold new_setup_hold new_hold_tns new_port_skew
    if {$new_wns < $wns - 0.05 || $new_hold < min($hold, 0.0) || $new_setup_hold < min($setup_hold, 0.0)
        || $new_port_skew > max($port_skew, $vt_port_skew_limit)} {
        return 0
    }
    if {$goal eq "max"} {
        return [expr {$new_tns > $tns + 0.5}]
    }
    return [expr {$new_hold_tns > $hold_tns + 0.1 && $new_tns > $tns - 0.5}]
}

# The clock arrivals of the routed block differ from those that the
# tree was balanced on, and a path between two clock groups can see
# most of that spread as skew. For goal max, each clock buffer or gate
# that only the capture clock of a violating setup path passes is tried
# at LVT, which delays that clock, and each that only the launch clock
# passes at SLVT, which speeds it; for goal min, the same on violating
# hold paths the other way round. vt_trim_better decides what is kept.
# The swaps move no pin, so the timing is that of the extracted block.
# Passes over the violating paths repeat while a pass gains a
# picosecond of worst slack or 1 ns of total (hold: a tenth of a
# picosecond), within the trial budget.
proc vt_trim_clock {goal setup_scene hold_scene {endpoints 400} {trials 400}} {
    global vt_port_pins vt_port_skew_limit clock_period_ps
    set scene [expr {$goal eq "max" ? $setup_scene : $hold_scene}]
    set vt_port_skew_limit [expr {0.05 * $clock_period_ps}]
    set vt_port_pins [vt_port_clock_pins]
    vt_measure_flop_mean
    set state [vt_trim_state $setup_scene $hold_scene]
    set start $state
    set tried [dict create]
    set kept 0
    set count 0
    for {set pass 0} {$count < $trials && [vt_worst $scene $goal] < 0} {incr pass} {
        vt_measure_flop_mean
        set state [vt_trim_state $setup_scene $hold_scene]
        set pass_state $state
        foreach candidates [vt_clock_candidates $scene $goal $endpoints] {
            if {$count >= $trials} break
            foreach {cell name from_vt to_vt} $candidates {
                if {$count >= $trials} break
                if {[dict exists $tried $name]} continue
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set from [[$inst getMaster] getName]
                set to [vt_twin $from $from_vt $to_vt]
                if {$to eq ""} continue
                dict set tried $name 1
                incr count
                vt_replace $cell $to
                set new_state [vt_trim_state $setup_scene $hold_scene]
                if {[vt_trim_better $goal $state $new_state]} {
                    set state $new_state
                    incr kept
                } else {
                    vt_replace $cell $from
                }
            }
        }
        lassign $state wns tns hold
        puts [format "vt_swap: %s clock trim pass %d, %d trials, setup %.1f ps, TNS %.1f ns, hold %.1f ps" \
            $goal $pass $count $wns [expr {$tns / 1000.0}] $hold]
        lassign $pass_state pass_wns pass_tns pass_hold
        if {$goal eq "max" && $wns < $pass_wns + 1.0 && $tns < $pass_tns + 1000.0} break
        if {$goal eq "min" && [lindex $state 4] < [lindex $pass_state 4] + 0.1} break
    }
    lassign $start start_wns start_tns start_hold - - start_port
    puts [format "vt_swap: %s clock trim kept %d of %d swaps, setup %.1f to %.1f ps, TNS %.1f to %.1f ns, hold %.1f to %.1f ps, port skew %.1f to %.1f ps on %d port registers" \
        $goal $kept $count $start_wns $wns [expr {$start_tns / 1000.0}] [expr {$tns / 1000.0}] $start_hold $hold \
        $start_port [lindex $state 5] [llength $vt_port_pins]]
    return $kept
}
