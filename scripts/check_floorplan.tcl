# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on the placed database
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set aspect_target          1.6
set aspect_tolerance       0.02
set utilization_target     52.0
set utilization_tolerance  2.5
set channel_minimum        14.0
set halo_minimum           2.0
set top_signal_layer       M7
set chain_count            8
set chain_spread           0.01

set west_ports  {clk rst_n scan_en}
for {set bit 0} {$bit < 8} {incr bit} { lappend west_ports "scan_in\[$bit\]" "scan_out\[$bit\]" }
set south_ports {s_axis_tvalid s_axis_tready}
for {set bit 0} {$bit < 8} {incr bit} { lappend south_ports "s_axis_tuser\[$bit\]" }
for {set bit 0} {$bit < 192} {incr bit} { lappend south_ports "s_axis_tdata\[$bit\]" }
lappend south_ports m_axis_tvalid m_axis_tready
for {set bit 0} {$bit < 32} {incr bit} { lappend south_ports "m_axis_tdata\[$bit\]" }

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

set failures 0
set opens 0

# ------------------------------------------------------------------
# Open items
# ------------------------------------------------------------------

# A known miss stands in signoff/pending as check_floorplan_ITEM. It is
# still measured and printed as OPEN, and a row whose item passes must
# be removed, so it fails. PENDING_FILE names another list for tests.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
    set pending_file $::env(PENDING_FILE)
}
if {![file readable $pending_file]} {
    puts "FAIL  pending        cannot read $pending_file"
    exit 1
}
set pending_rows [dict create]
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(check_floorplan_\S+)\s+(.*)$} $line -> key reason]} {
        dict set pending_rows $key $reason
    }
}
close $channel

proc verdict {name ok detail} {
    global failures opens pending_rows
    set key check_floorplan_$name
    if {[dict exists $pending_rows $key]} {
        if {$ok} {
            puts "FAIL  [format %-14s $name] passes, so its row $key must leave the pending list: $detail"
            incr failures
        } else {
            puts "OPEN  [format %-14s $name] $detail (pending: [dict get $pending_rows $key])"
            incr opens
        }
    } elseif {$ok} {
        puts "PASS  [format %-14s $name] $detail"
    } else {
        puts "FAIL  [format %-14s $name] $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Rows that reach into a region, less those under a placement blockage.
proc rows_inside {region} {
    global block
    set found 0
    foreach row [$block getRows] {
        set box [box_list [$row getBBox]]
        if {![overlaps $box $region]} continue
        set covered 0
        foreach blockage [$block getBlockages] {
            lassign [box_list [$blockage getBBox]] bx0 by0 bx1 by1
            lassign $region rx0 ry0 rx1 ry1
            if {$bx0 <= $rx0 && $by0 <= $ry0 && $bx1 >= $rx1 && $by1 >= $ry1} { set covered 1 }
        }
        if {!$covered} { incr found }
    }
    return $found
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walks back through buffers and inverters to the driving port.
# Returns {port inversions}, or {"" description} at any other driver.
proc driving_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return [list "" "no net"] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list "" "undriven net [$net getName]"] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list "" "[$inst getName] ([[$inst getMaster] getName])"] }
        if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
        set net [[input_iterm $inst] getNet]
    }
    return [list "" "repeater chain too deep"]
}

# Loads of a net, seen through buffers and inverters: {iterm or bterm}.
proc far_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set next [[output_iterm $inst] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  database       no block loaded (run with -db PLACED.odb)"
    exit 1
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]

set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend standard_cells $inst
    }
}

# ------------------------------------------------------------------
# Core outline and utilization
# ------------------------------------------------------------------

lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1 within %.0f%%)" $core_width $core_height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

set cell_area 0.0
foreach inst [concat $standard_cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.0f%% within %.1f points)" $utilization $utilization_target $utilization_tolerance]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set misplaced {}
set south_x {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    lassign [box_list [$bterm getBBox]] x0 y0 x1 y1
    set side ""
    if {$y0 <= $die_y0} { append side S }
    if {$x0 <= $die_x0} { append side W }
    if {$y1 >= $die_y1} { append side N }
    if {$x1 >= $die_x1} { append side E }
    set wanted ""
    if {$name in $south_ports} {
        set wanted S
        dict set south_x $name [expr {($x0 + $x1) / 2}]
    }
    if {$name in $west_ports} { set wanted W }
    if {$wanted eq ""} {
        lappend misplaced "$name (not in the pin plan)"
    } elseif {$side ne $wanted} {
        lappend misplaced "$name (edge '$side', wanted $wanted)"
    }
}
verdict pin_sides [expr {![llength $misplaced] && $pin_count == [llength $south_ports] + [llength $west_ports]}] \
    "$pin_count signal pins, misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

set disorder {}
set previous ""
foreach name $south_ports {
    if {![dict exists $south_x $name]} continue
    set x [dict get $south_x $name]
    if {$previous ne "" && $x <= [dict get $south_x $previous]} { lappend disorder "$previous/$name" }
    set previous $name
}
verdict pin_order [expr {![llength $disorder] && [dict size $south_x] == [llength $south_ports]}] \
    "[dict size $south_x] south pins west to east, out of order: [llength $disorder] [lrange $disorder 0 4]"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend illegal "[$inst getName] outside the core" }
    if {$x0 % $grid || $y0 % $grid} { lappend illegal "[$inst getName] off the manufacturing grid" }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} { lappend illegal "[$inst getName] overlaps [$other getName]" }
    }
}
set history {}
set buffers {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { lappend history $inst }
        fakeregfile_128x64 { lappend buffers $inst }
        default            { lappend illegal "[$inst getName] is not a planned macro" }
    }
}
verdict macros [expr {![llength $illegal] && [llength $history] == 4 && [llength $buffers] == 2}] \
    "[llength $history] history and [llength $buffers] buffer macros, faults: [lrange $illegal 0 4]"

# Side of the macro that its signal pins face.
proc pin_side {inst} {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
        lappend pins [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $pins {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $pins] / 2}]
    set offset_x [expr {($sum_x / $count - ($x0 + $x1) / 2.0) / ($x1 - $x0)}]
    set offset_y [expr {($sum_y / $count - ($y0 + $y1) / 2.0) / ($y1 - $y0)}]
    if {abs($offset_x) >= abs($offset_y)} {
        return [expr {$offset_x < 0 ? "W" : "E"}]
    }
    return [expr {$offset_y < 0 ? "S" : "N"}]
}

set faults {}
set ordered {}
foreach inst $history { lappend ordered [list [lindex [box_list [$inst getBBox]] 0] $inst] }
set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
foreach {west east} $ordered {
    if {$east eq ""} break
    set label "[$west getName]/[$east getName]"
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { lappend faults "$label [$west getOrient]/[$east getOrient], wanted MY/R0" }
    if {[pin_side $west] ne "E" || [pin_side $east] ne "W"} { lappend faults "$label pins face [pin_side $west]/[pin_side $east]" }
    if {[lindex [box_list [$west getBBox]] 1] != [lindex [box_list [$east getBBox]] 1]} { lappend faults "$label not level" }
}
foreach inst $buffers {
    if {[pin_side $inst] ne "W"} { lappend faults "[$inst getName] ([$inst getOrient]) pins face [pin_side $inst]" }
}
verdict orientation [expr {![llength $faults] && [llength $history] == 4}] \
    "history pairs MY then R0 with pins facing in, buffers facing west: [lrange $faults 0 4]"

# ------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------

set halo [expr {round($halo_minimum * $dbu)}]
set faults {}
foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set rows [rows_inside [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    if {$rows} { lappend faults "[$inst getName]: $rows rows" }
}
verdict halo [expr {![llength $faults]}] \
    [format "no row within %.1f um of a macro: %s" $halo_minimum [lrange $faults 0 4]]

# A channel narrower than the minimum gets no tap, so it must hold no
# row. Global placement is not legal yet, so rows are judged, not cells.
set minimum [expr {round($channel_minimum * $dbu)}]
set faults {}
set narrow 0
set walls {}
foreach inst $macros { lappend walls [list [$inst getName] [box_list [$inst getBBox]]] }
lappend walls [list "core west"  [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1]]
lappend walls [list "core east"  [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1]]
lappend walls [list "core south" [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0]]
lappend walls [list "core north" [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]]
foreach first $walls {
    lassign $first first_name first_box
    lassign $first_box ax0 ay0 ax1 ay1
    foreach second $walls {
        lassign $second second_name second_box
        if {$first_name eq $second_name} continue
        if {![string match u* $first_name] && ![string match u* $second_name]} continue
        lassign $second_box bx0 by0 bx1 by1
        set region {}
        if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            set gap [expr {$bx0 - $ax1}]
            set region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
            set gap [expr {$by0 - $ay1}]
            set region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
        if {![llength $region] || $gap == 0 || $gap >= $minimum} continue
        incr narrow
        set rows [rows_inside $region]
        if {$rows} {
            lappend faults [format "%s to %s: %.2f um with %d rows" $first_name $second_name [microns $gap] $rows]
        }
    }
}
verdict channels [expr {![llength $faults]}] \
    [format "%d channels under %.0f um, blocked unless listed: %s" $narrow $channel_minimum [lrange $faults 0 4]]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set loose {}
foreach inst [concat $standard_cells $macros] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict supplies [expr {![llength $loose]}] \
    "unconnected supply pins: [llength $loose] [lrange $loose 0 4]"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set gates 0
set faults {}
foreach inst $standard_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    lassign [driving_port [[$inst findITerm SE] getNet]] port detail
    if {$port ne "scan_en" || $detail % 2} { lappend faults "[$inst getName] SE from $port $detail" }
}
verdict clock_gates [expr {$gates > 0 && ![llength $faults]}] \
    "$gates clock gates, SE not on scan_en: [llength $faults] [lrange $faults 0 2]"

set scan_flops {}
set plain {}
foreach inst $standard_cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
verdict scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
    "[llength $scan_flops] SDFH flops, other flops: [llength $plain] [lrange $plain 0 2]"

set visited [dict create]
set lengths {}
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$length <= [llength $scan_flops]} {
        set next ""
        foreach load [far_loads $net] {
            if {[string match *dbBTerm $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set end $load }
                continue
            }
            if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} {
            lappend faults "[$inst getName] twice"
            break
        }
        dict set visited [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq "" || [llength $next] > 1} { lappend faults "chain $chain broken after $length flops" }
    lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set allowed [expr {1 + int($chain_spread * [llength $scan_flops] / $chain_count)}]
verdict chains [expr {![llength $faults] && [dict size $visited] == [llength $scan_flops] && $spread <= $allowed}] \
    "lengths $lengths, [dict size $visited] of [llength $scan_flops] flops on chains, faults: [lrange $faults 0 2]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set maximum [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
verdict layers [expr {$maximum == $top_level && [$block getMinRoutingLayer] >= 1 && ![llength $high]}] \
    "signal routing levels [$block getMinRoutingLayer] to $maximum (top $top_signal_layer = $top_level), pins above: [lrange $high 0 4]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
if {$opens} {
    puts "check_floorplan: passed but for $opens open items of the pending list"
} else {
    puts "check_floorplan: all passed"
}
