# ------------------------------------------------------------------
# eco.tcl  Repair round on the routed block
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source flow/clock_balance.tcl
source flow/vt_swap.tcl
set report [open_stage eco]
set input  [file rootname $::env(INPUT_DB)]
set_backend_parasitics
set_backend_dont_use

read_block_spef $input.spef

# Nets that the round changes are estimated from their placement. With
# no source set they had no wire at all (EST-0027, wire load models), so
# the round's timing was optimistic and its rebuffering failed
# (RSZ-0075). A full estimate_parasitics here stops the repair with
# EST-0104.
est::set_parasitics_src placement
report_backend_timing $report.before

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Connectivity signatures
# ------------------------------------------------------------------

proc eco_instance_signatures {block} {
    set signatures [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $signatures
}

proc eco_net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# ------------------------------------------------------------------
# Violations left after routing
# ------------------------------------------------------------------

set violations 0
foreach corner [dict keys $backend_corners] {
    if {[sta::worst_slack -scene $corner -max] < 0 || [sta::worst_slack -scene $corner -min] < 0} {
        incr violations
    }
}
foreach kind {max_slew max_capacitance max_fanout} {
    incr violations [sta::${kind}_violation_count]
}
puts "eco: $violations corner and electrical misses on the routed block"

# ------------------------------------------------------------------
# Clock pins out of place on the extracted block
# ------------------------------------------------------------------

# The tree is balanced on the placement and global-route estimates, and
# two kinds of clock pin came out of place on signoff-14's extracted
# block at SS:
# - u_smooth_inv.mean_total[14], the head of scan chain 2 and so a port
#   register, 65.2 ps after the mean flop arrival, since its leaf
#   buffer hangs 42 um from the root of its gated tree, where the input
#   of that buffer arrives 24.3 ps after the mean (sign-off: port skew
#   59.9 ps against 44.45 ps);
# - the history SRAM u_pair0_high, 33.7 ps after the mean behind a delay
#   buffer that global route had put in front of it, so that hold at
#   its inputs missed by 14.6 ps at FF.
# A port register more than 60% of the port-skew limit after the mean
# moves from its leaf net to the net of its leaf buffer's input: the
# same gated clock, one buffer earlier. An SRAM more than one delay step
# after the mean loses delay buffers in front of its own buffer, as the
# global-route balance does, one a step. Early pins are only reported:
# moving them later takes new buffers, which the tree stage places.
# Moving the whole late group of mean_total instead would cost setup:
# its worst path into the group met by only 19.4 ps there.
set eco_clock_step 20.0
proc eco_clock_plan {} {
    global clock_period_ps eco_clock_step
    set limit [expr {0.05 * $clock_period_ps}]
    vt_measure_flop_mean
    set mean $::vt_flop_mean
    set plan {}
    # A register clock pin on a net that also feeds clock buffers, with a
    # slew over the clock pin limit (60 ps, here at SS), moves down to
    # the output net of the nearest of those buffers. In signoff-15 the
    # moves below put three port registers on such nets, whose routed
    # slew there came out at 77 to 103 ps at SS (101 ps at TT), and the
    # second round takes them back.
    set moved {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= 60.0} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set nearest ""
        foreach load [[$iterm getNet] getITerms] {
            set buffer [$load getInst]
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "A"
                || ![string match BUF* [[$buffer getMaster] getName]]} continue
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $buffer $distance]
            }
        }
        set name [get_full_name $pin]
        if {$nearest eq ""} {
            puts [format "eco: clock pin %s at %.1f ps of slew on a leaf net, left" $name $slew]
            continue
        }
        set buffer [lindex $nearest 0]
        lappend plan [list down $iterm [[$buffer findITerm Y] getNet] $name $slew [$buffer getName]]
        lappend moved $name
    }
    foreach pin [vt_port_clock_pins] {
        if {[get_full_name $pin] in $moved} continue
        set late [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($late) <= 0.6 * $limit} continue
        set name [get_full_name $pin]
        set up [clock_driver_input [sta::sta_to_db_pin $pin]]
        if {$late < 0 || $up eq "" || [[$up getMTerm] getName] ne "A"} {
            puts [format "eco: port register clock %s %+.1f ps from the mean, left" $name $late]
            continue
        }
        set up_pin [get_pins [[$up getInst] getName]/A]
        set up_late [expr {[get_property $up_pin arrival_max_rise] - $mean}]
        if {abs($up_late) >= abs($late) - 5.0} {
            puts [format "eco: port register clock %s %+.1f ps from the mean, %+.1f ps one buffer up, left" \
                $name $late $up_late]
            continue
        }
        lappend plan [list move [sta::sta_to_db_pin $pin] [$up getNet] $name $late $up_late]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_sram_* $name] || [string match clkbuf_sram_tap_* $name]} continue
        set clock_pin ""
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                set clock_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {$clock_pin eq ""} {
            error "eco: $name drives no SRAM clock pin"
        }
        set late [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
        set buffers [sram_delay_buffers $inst]
        if {$late <= $eco_clock_step || ![llength $buffers]} continue
        set count [expr {min([llength $buffers], int($late / $eco_clock_step + 0.5))}]
        lappend plan [list unbuffer $name [lmap buffer [lrange $buffers 0 [expr {$count - 1}]] {$buffer getName}] $late]
    }
    return $plan
}

proc eco_clock_apply {plan} {
    foreach step $plan {
        switch [lindex $step 0] {
            move {
                lassign $step - iterm net name late up_late
                $iterm disconnect
                $iterm connect $net
                puts [format "eco: port register clock %s %+.1f ps from the mean, moved to %s (%+.1f ps)" \
                    $name $late [$net getName] $up_late]
            }
            down {
                lassign $step - iterm net name slew buffer
                $iterm disconnect
                $iterm connect $net
                puts [format "eco: clock pin %s at %.1f ps of slew moved down to %s, the output of %s" \
                    $name $slew [$net getName] $buffer]
            }
            unbuffer {
                lassign $step - name buffers late
                # remove_buffers stops here with GRT-0703 on the merged
                # net, so each buffer's loads go to its input net by hand.
                set block [ord::get_db_block]
                foreach buffer_name $buffers {
                    set buffer [$block findInst $buffer_name]
                    set input_net [[$buffer findITerm A] getNet]
                    set output_net [[$buffer findITerm Y] getNet]
                    foreach load [$output_net getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $input_net
                        }
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output_net
                }
                puts [format "eco: %s %+.1f ps from the mean, %d delay buffers removed: %s" \
                    $name $late [llength $buffers] $buffers]
            }
        }
    }
}

# The resizer's hold repair can leave endpoints below the margin
# (RSZ-0064). With the head of chain 2 moved, it left the scan input of
# the next register of the chain, u_smooth_inv.mean_total[13]/SI, at
# -19.5 ps at FF after 280 passes. Each endpoint that it leaves gets a
# delay cell in front of its own pin, pass by pass, where setup at that
# pin keeps 50 ps at SS.
proc eco_hold_leftovers {margin {passes 4} {endpoints 50}} {
    global hold_buffers
    set cell [lindex [get_lib_cells */[lindex $hold_buffers end]] 0]
    set count 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        # Path ends outlive neither the next search nor a netlist
        # change, so endpoints and slacks are read out first.
        set holds {}
        foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $margin \
                              -group_path_count $endpoints -endpoint_path_count 1] {
            lappend holds [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
        }
        set found {}
        foreach {name hold} $holds {
            set setup [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $name]] 0]
            lappend found $name $hold [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
        }
        set inserted 0
        foreach {name hold setup} $found {
            if {$setup < 50.0} {
                puts [format "eco: hold %.1f ps at %s left, setup %.1f ps" $hold $name $setup]
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
            puts [format "eco: hold %.1f ps at %s, delay cell eco_hold_%d" $hold $name $count]
            incr count
            incr inserted
        }
        if {!$inserted} break
    }
    puts "eco: $count delay cells on hold endpoints that the repair left"
    return $count
}

set clock_plan [eco_clock_plan]
puts "eco: [llength $clock_plan] clock moves planned"

# The round and its reroute take about two and a half hours on this
# block. With ECO_REPAIR = 0 they are left out, and the routed block
# goes to the final stage as it is.
set eco_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$eco_mode ni {0 1 slew hold}} {
    error "eco: ECO_REPAIR must be 0, 1, slew or hold, not $eco_mode"
}
if {$violations && $eco_mode eq "0"} {
    puts "eco: repair round left out (ECO_REPAIR = 0)"
    set violations 0
}
if {$eco_mode eq "0"} {
    set clock_plan {}
}

# With ECO_REPAIR = slew the round mends slew and capacitance alone and
# leaves setup and hold to the final stage's swaps. On signoff-12's
# routed block the final stage took setup from -21.9 to +1.2 ps and
# left 32 pins over the slew limit, all on one net of 102 loads
# (88.8 fF) whose wire alone takes the slew from 106 ps at its driver to
# 335 ps, which only new buffers mend.
if {$eco_mode eq "slew"} {
    set violations 0
    foreach kind {max_slew max_capacitance max_fanout} {
        incr violations [sta::${kind}_violation_count]
    }
    puts "eco: $violations electrical misses for the slew round"
}

# ------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------

set eco_slew_margin 15

# The round times every net of a changed cell with the placement
# estimate (EST-0027), and the block is routed again after it. In
# signoff-6 the round reached +0.03 ps and the rerouted block -67.2 ps,
# so setup is repaired to a margin, and the final stage swaps Vt on the
# extracted block for what is left. Hold at FF fell there from the
# round's 10 ps margin to -14.2 ps on five endpoints, but a margin of
# 20 ps found 7,722 endpoints below it on signoff-6's routed block and
# inserted 5,324 hold buffers (run patch-1), so hold keeps 10 ps.
set eco_setup_margin 20
set eco_hold_margin  $hold_margin_ps
if {$violations || [llength $clock_plan]} {
    set before [eco_instance_signatures $block]
    set nets_before [eco_net_signatures $block]

    remove_fillers
    global_route -start_incremental
    eco_clock_apply $clock_plan
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

    # Every violating endpoint is worked. With -repair_tns 0 the round
    # sized the worst path alone and ended at -71.5 ps on signoff-5's
    # routed block, against -31.1 ps with all 597 endpoints. The changes
    # are sizes and Vt swaps almost only, so the routed parasitics of the
    # other nets stay valid for the round.
    if {$eco_mode eq "1"} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -verbose
    }

    # With ECO_REPAIR = hold the round mends hold alone and leaves setup to
    # the final stage's swaps, as the slew round does.
    if {$eco_mode in {1 hold}} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_passes 200 -verbose
        eco_hold_leftovers $eco_hold_margin
    }

    # Hold buffers can land on long wires, so slew is repaired once more.
    # The block is routed again after the round, and 14 pins of
    # signoff-5 came out of that route between 320 and 360 ps, so the
    # repair keeps a margin below the limit.
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

    # Only new and resized cells may move in legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # Every net whose pins changed or moved loses its wires. Pin swaps,
    # clones and split loads change nets without resizing a cell, and a
    # stale wire on such a net left the router of an earlier attempt
    # with a pin that had no access point (DRT-1231).
    set after [eco_instance_signatures $block]
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name signature} [eco_net_signatures $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
            dict set rerouted $name [$block findNet $name]
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report.congestion.rpt
    puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets with new guides"
}

# The block is routed by flow/eco_route.tcl in a session of its own, so
# that the round's memory is free for the router.
write_stage_db $::env(OUTPUT_DB)
