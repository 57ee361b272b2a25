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

# Rounds: swap every LVT cell on the violating setup paths of the slow
# scene to SLVT, then take back the swaps on any hold path of the fast
# scene that ends below the hold floor. A hold path that missed before
# the round loses its swaps too, so no hold slack below the floor gets
# worse. The rounds stop when the worst
# setup slack gains less than 0.5 ps or nothing is left to swap.
proc vt_swap_setup {setup_scene hold_scene hold_floor_ps {rounds 8} {endpoints 2000}} {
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
        set holds [find_timing_paths -path_delay min -scenes $hold_scene -slack_max $hold_floor \
                       -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
        foreach path_end $holds {
            if {[get_property $path_end slack] >= $hold_floor} continue
            dict for {name cell} [vt_path_instances $path_end] {
                if {![dict exists $swapped $name]} continue
                vt_replace $cell [lindex [dict get $swapped $name] 0]
                dict unset swapped $name
                incr back
            }
        }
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
