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

# Delay buffers at the top of a clock group that can come out without
# touching another group: from the top pin down, each buffer of the
# tree builder's or of an earlier round whose output feeds the next
# cell of the chain alone
proc removable_delay_buffers {top} {
    set found {}
    set iterm $top
    while 1 {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {![string match *clkdelay_* $name] && ![string match delaybuf_* $name]} break
        set loads {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} break
        lappend found $inst
        set iterm [lindex $loads 0]
    }
    return $found
}

# Each round measures the mean clock arrival of every group with the
# parasitics that the estimate command gives. The target is the lowest
# level that every group can reach by giving up its removable delay
# buffers; a group more than half a buffer before it gets delay buffers
# in front of its top pin, and one more than half a buffer after it
# loses some of its own. With delay buffers only, the target was the
# latest group, and that group came out later each round, since the
# buffers of the round before overshot: in gr-n2 the group means rose
# from 485.8 to 615.0 ps over four rounds. The first round puts one
# buffer in front of each early group and measures what it adds. The
# rounds stop once the spread of the group means stops shrinking.
proc balance_clock_groups {estimate prefix {rounds 6}} {
    global clock_vt_suffix
    set delay_buffer BUFx4_ASAP7_75t_$clock_vt_suffix
    set delay_step 20.0
    set inserted 0
    set removed 0
    set last_spread ""
    set previous [dict create]
    set previous_means [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$estimate
        set means [dict create]
        set tops [dict create]
        set removable [dict create]
        dict for {label group} [clock_groups] {
            lassign $group top arrivals
            dict set means $label [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            dict set tops $label $top
            dict set removable $label [removable_delay_buffers $top]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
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
        set target ""
        dict for {label mean} $means {
            set floor [expr {$mean - [llength [dict get $removable $label]] * $delay_step}]
            if {$target eq "" || $floor > $target} {
                set target $floor
            }
        }
        set early [dict filter $means script {label mean} {expr {$target - $mean > $delay_step / 2}}]
        set late [dict filter $means script {label mean} {
            expr {$mean - $target > $delay_step / 2 && [llength [dict get $removable $label]]}
        }]
        puts [format "%s: balance round %d, %d groups, means %.1f to %.1f ps, target %.1f ps, %d early, %d late, %.1f ps a buffer" \
            $prefix $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $target \
            [dict size $early] [dict size $late] $delay_step]
        if {(![dict size $early] && ![dict size $late]) || ($round > 1 && $spread > $last_spread - 2.0)} break
        set last_spread $spread
        set previous [dict create]
        set previous_means $means
        dict for {label mean} $early {
            set count [expr {$round == 0 ? 1 : max(1, min(6, int(($target - $mean) / $delay_step + 0.5)))}]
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
            }
        }
        # remove_buffers with an empty or unmatched list strips every
        # buffer of the block, so each call names instances found here.
        dict for {label mean} $late {
            set buffers [dict get $removable $label]
            set count [expr {min([llength $buffers], max(1, int(($mean - $target) / $delay_step + 0.5)))}]
            set names [lmap inst [lrange $buffers 0 [expr {$count - 1}]] {$inst getName}]
            if {![llength $names]} {
                error "$prefix: no delay buffer to remove from clock group $label"
            }
            remove_buffers {*}$names
            incr removed [llength $names]
        }
    }
    puts "$prefix: $inserted delay buffers inserted, $removed removed"
    return [expr {$inserted - $removed}]
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The clock tree stage hangs each SRAM on the register tree through a
# tap buffer and a buffer of its own (clkbuf_sram_NAME) beside its clock
# pins, at the mean flop arrival of the placement estimate. That
# estimate is pessimistic for the long tap wire: in the clean pass of
# commit c0b98d3 the tree stage put u_buffer.u_macro_high 5.5 ps before
# the mean, and the routed block had it 52.4 ps before the mean (339.1
# ps against 391.5 ps at SS, midway), so that its clock pin set the
# early end of a register spread of 89.7 ps against the 80 ps limit.
# The SRAMs form no clock group, so the balance rounds above leave them.
# Here each SRAM clock pin is measured against the mean flop arrival
# with the parasitics that the estimate command gives. An SRAM more
# than half a delay buffer early gets delay buffers in front of its own
# buffer; one more than half a buffer late loses delay buffers that an
# earlier step put there, if it has any.

# Delay buffers between an SRAM's tap and its own buffer that can come
# out, nearest the SRAM first
proc sram_delay_buffers {sram_buffer} {
    set found {}
    set iterm [$sram_buffer findITerm A]
    while 1 {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match *sram_clkdelay_* [$inst getName]]} break
        set loads 0
        foreach load [[$driver getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        lappend found $inst
        set iterm [$inst findITerm A]
    }
    return $found
}

proc balance_sram_clocks {estimate prefix delay_step} {
    global clock_vt_suffix
    set delay_buffer BUFx4_ASAP7_75t_$clock_vt_suffix
    set block [ord::get_db_block]
    {*}$estimate
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "$prefix: no flop clock pins to balance the SRAMs against"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set srams [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_sram_* $name] || [string match clkbuf_sram_tap_* $name]} continue
        set clock_pin ""
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                set clock_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                break
            }
        }
        if {$clock_pin eq ""} {
            error "$prefix: $name drives no SRAM clock pin"
        }
        dict set srams [string range $name 12 end] [list $inst $clock_pin]
    }
    if {![dict size $srams]} {
        error "$prefix: no SRAM clock buffer (clkbuf_sram_*) found"
    }
    set inserted 0
    set removed 0
    dict for {name entry} $srams {
        lassign $entry inst clock_pin
        set lateness [expr {[get_property $clock_pin arrival_max_rise] - $target}]
        if {-$lateness > $delay_step / 2} {
            set count [expr {min(6, int(-$lateness / $delay_step + 0.5))}]
            for {set step 0} {$step < $count} {incr step} {
                insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/A] \
                    -buffer_name ${prefix}_sram_clkdelay_$inserted -net_name ${prefix}_sram_clkdelay_net_$inserted
                incr inserted
            }
        } elseif {$lateness > $delay_step / 2} {
            set buffers [sram_delay_buffers $inst]
            set count [expr {min([llength $buffers], int($lateness / $delay_step + 0.5))}]
            set names [lmap buffer [lrange $buffers 0 [expr {$count - 1}]] {$buffer getName}]
            # remove_buffers with an empty list strips every buffer
            if {[llength $names]} {
                remove_buffers {*}$names
                incr removed [llength $names]
            }
        }
        puts [format "%s: SRAM %s %+.1f ps from the mean flop arrival %.1f ps" $prefix $name $lateness $target]
    }
    {*}$estimate
    dict for {name entry} $srams {
        lassign $entry inst clock_pin
        puts [format "%s: SRAM %s now %+.1f ps from the mean flop arrival" $prefix $name \
            [expr {[get_property $clock_pin arrival_max_rise] - $target}]]
    }
    puts "$prefix: $inserted SRAM delay buffers inserted, $removed removed"
    return [expr {$inserted - $removed}]
}
