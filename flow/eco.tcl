# ------------------------------------------------------------------
# eco.tcl  Repair round on the routed block
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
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
if {$violations} {
    set before [eco_instance_signatures $block]
    set nets_before [eco_net_signatures $block]

    remove_fillers
    global_route -start_incremental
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
