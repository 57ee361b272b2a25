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
