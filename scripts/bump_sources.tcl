# ------------------------------------------------------------------
# bump_sources.tcl  Writes the power feed points under the bump pads
# ------------------------------------------------------------------

# Bump plan (um)
set bump_pitch   50.0
set pad_size     16.0
set feed_layer   M9
set first_bump   {VDD {25.0 25.0} VSS {50.0 50.0}}

set output [expr {[info exists ::env(BUMPS_TOML)] ? $::env(BUMPS_TOML) : "signoff/rlm_sinr.bumps.toml"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half [expr {$pad_size / 2}]

# ------------------------------------------------------------------
# Strap segments under each pad
# ------------------------------------------------------------------

set lines {}
set empty {}
foreach {net_name origin} $first_bump {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no supply net $net_name" }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $straps]} { error "$net_name has no $feed_layer straps" }

    set points {}
    lassign $origin x_start y_start
    for {set y $y_start} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $x_start} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            set pad [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
                          [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
            lassign $pad px0 py0 px1 py1
            set found 0
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                set x0 [expr {max($px0, $sx0)}]
                set y0 [expr {max($py0, $sy0)}]
                set x1 [expr {min($px1, $sx1)}]
                set y1 [expr {min($py1, $sy1)}]
                if {$x0 >= $x1 || $y0 >= $y1} continue
                incr found

                # Three points along the segment that the pad covers
                set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
                foreach along [list $y0 [expr {($y0 + $y1) / 2}] $y1] {
                    lappend points [format {["%s", %.3f, %.3f]} $feed_layer $centre [expr {double($along) / $dbu}]]
                }
            }
            if {!$found} { lappend empty [format "%s pad at (%.1f, %.1f)" $net_name $x $y] }
        }
    }
    lappend lines "sources.$net_name = \["
    foreach point $points { lappend lines "    $point," }
    lappend lines "\]"
}

if {[llength $empty]} {
    puts "bump_sources: no $feed_layer strap of the pad's net under: [join $empty {; }]"
    exit 1
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

set channel [open $output w]
puts $channel "# ------------------------------------------------------------------"
puts $channel "# [file tail $output]  Bump feed points, written by bump_sources.tcl"
puts $channel "# ------------------------------------------------------------------"
puts $channel ""
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
puts "bump_sources: wrote $output"
