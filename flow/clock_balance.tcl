# ------------------------------------------------------------------
# clock_balance.tcl  Delay buffers in front of early clock groups
# ------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_driver_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    if {[string match BUF* $master]} {
        return [$inst findITerm A]
    }
    return ""
}

# Group label of a register clock pin: the nearest clock gate, else the
# free tree
proc clock_group_label {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [[$iterm getInst] getName]
    }
    set pin [clock_driver_input $iterm]
    while {$pin ne ""} {
        if {[[$pin getMTerm] getName] eq "CLK"} {
            return [[$pin getInst] getName]
        }
        set pin [clock_driver_input $pin]
    }
    return free
}

proc clock_groups {} {
    set labels [dict create]
    set paths [dict create]
    set member_paths [dict create]
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set label [clock_group_label $iterm]
        dict lappend arrivals $label [get_property $pin arrival_max_rise]
        if {![dict exists $paths $label]} {
            set path {}
            for {set up [clock_driver_input $iterm]} {$up ne ""} {set up [clock_driver_input $up]} {
                lappend path $up
            }
            dict set paths $label $path
        }
        set members [list]
        for {set up $iterm} {$up ne ""} {set up [clock_driver_input $up]} {
            lappend members $up
            set net [[$up getNet] getName]
            if {![dict exists $labels $net] || [lsearch -exact [dict get $labels $net] $label] < 0} {
                dict lappend labels $net $label
            }
        }
        dict lappend member_paths $label $members
    }
    set groups [dict create]
    dict for {label path} $paths {
        set top ""
        foreach up $path {
            if {[llength [dict get $labels [[$up getNet] getName]]] > 1} {
                set top $up
                break
            }
        }
        if {$top eq ""} {
            error "clock balance: no pin of its own above clock group $label"
        }
        foreach members [dict get $member_paths $label] {
            if {[lsearch -exact $members $top] < 0} {
                error "clock balance: top pin of clock group $label is not above all its registers"
            }
        }
        dict set groups $label [list $top [dict get $arrivals $label]]
    }
    return $groups
}

# ------------------------------------------------------------------
# Balance rounds
# ------------------------------------------------------------------

# Delay buffers are taken out with the resizer, which keeps the
# parasitics and timing graph in step. Each name is checked first,
# since remove_buffers with no name or an unknown one strips every
# buffer of the block, the clock tree too.
proc remove_clock_buffers {names} {
    set block [ord::get_db_block]
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            error "clock balance: buffer $name not found"
        }
    }
    if {![llength $names]} return
    remove_buffers {*}$names
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            error "clock balance: buffer $name was not removed"
        }
    }
}

# Each round measures the mean clock arrival of every group with the
# parasitics that the estimate command gives. The target is the latest
# group mean of the first round, and it stays there. A target that
# followed the latest group rose by 48 ps at the tree and by 32 ps at
# global route in signoff-4, since each overshoot made a new latest
# group. A group more than 0.6 of a buffer early gets delay buffers in
# front of its top pin, and a group more than 0.6 of a buffer late loses
# delay buffers of this flow from there. A group that has lost buffers
# gets none back, so that no group swings round the target. The first
# round puts one buffer in front of each early group and measures what
# it adds. The rounds stop when no group changes.
proc balance_clock_groups {estimate prefix {rounds 8}} {
    global clock_vt_suffix
    set delay_buffer BUFx4_ASAP7_75t_$clock_vt_suffix
    set delay_step 20.0
    set inserted 0
    set removed 0
    set target ""
    set settled [dict create]
    set previous [dict create]
    set previous_means [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$estimate
        set means [dict create]
        set tops [dict create]
        dict for {label group} [clock_groups] {
            lassign $group top arrivals
            dict set means $label [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            dict set tops $label $top
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        if {$target eq ""} {
            set target $latest
        }
        if {$round == 1} {
            set gains {}
            dict for {label count} $previous {
                if {[dict exists $means $label]} {
                    lappend gains [expr {([dict get $means $label] - [dict get $previous_means $label]) / $count}]
                }
            }
            if {[llength $gains]} {
                set delay_step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            }
        }
        set early [dict filter $means script {label mean} {
            expr {$target - $mean > 0.6 * $delay_step && ![dict exists $settled $label]}
        }]
        set late [dict filter $means script {label mean} {expr {$mean - $target > 0.6 * $delay_step}}]
        puts [format "%s: balance round %d, %d groups, means %.1f to %.1f ps, target %.1f ps, %d early, %d late, %.1f ps a buffer" \
            $prefix $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $target \
            [dict size $early] [dict size $late] $delay_step]

        # Late groups: the delay buffers of this flow at the top of the
        # group's path go, nearest the root first.
        set changes 0
        dict for {label mean} $late {
            set top [dict get $tops $label]
            set count [expr {max(1, int(($mean - $target) / $delay_step + 0.4))}]
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                set inst [$top getInst]
                if {![regexp {^(cts|groute)_clkdelay_} [$inst getName]]} break
                set loads {}
                foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] != 1} break
                remove_clock_buffers [list [$inst getName]]
                set top [lindex $loads 0]
                dict set settled $label 1
                incr removed
                incr changes
            }
        }

        set previous [dict create]
        set previous_means $means
        dict for {label mean} $early {
            set count [expr {$round == 0 ? 1 : max(1, int(($target - $mean) / $delay_step + 0.4))}]
            dict set previous $label $count
            set top [dict get $tops $label]
            set top_pin [get_pins [[$top getInst] getName]/[[$top getMTerm] getName]]
            if {[llength $top_pin] != 1} {
                error "$prefix: top pin of clock group $label not found"
            }
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                insert_buffer -buffer_cell $delay_buffer -load_pins $top_pin \
                    -buffer_name ${prefix}_clkdelay_$inserted -net_name ${prefix}_clkdelay_net_$inserted
                incr inserted
                incr changes
            }
        }
        if {!$changes} break
    }
    puts "$prefix: $inserted delay buffers inserted, $removed removed"
    return [expr {$inserted - $removed}]
}
