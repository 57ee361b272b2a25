# ------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the routed block
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set output $::env(OUTPUT)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
    return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# Pins are listed south edge west to east, then west edge north to
# south, which is the order in which the floorplan placed them.
set ordered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} {
        lappend ordered [list 0 [$box xMin] $bterm]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend ordered [list 1 [expr {-[$box yMin]}] $bterm]
    } else {
        error "handoff_lef: pin [$bterm getName] lies on neither the south nor the west edge"
    }
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# ------------------------------------------------------------------
# Header and outline
# ------------------------------------------------------------------

set name [$block getName]
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
    "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
    "MACRO $name" \
    "  CLASS BLOCK ;" \
    "  ORIGIN 0 0 ;" \
    "  FOREIGN $name 0 0 ;" \
    "  SIZE [um [$die dx]] BY [um [$die dy]] ;"]

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

foreach entry $ordered {
    set bterm [lindex $entry 2]
    set direction [$bterm getIoType]
    set use [expr {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk" ? "CLOCK" : "SIGNAL"}]
    lappend lines "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        lappend lines "    PORT"
        foreach box [$bpin getBoxes] {
            lappend lines "      LAYER [[$box getTechLayer] getName] ;" "        [rect $box]"
        }
        lappend lines "    END"
    }
    lappend lines "  END [$bterm getName]"
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# The M8 and M9 straps of the grid are the supply pins. Vias and the
# lower layers stay inside the obstruction.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "handoff_lef: supply net $net_name not found"
    }
    set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    lappend lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    set count 0
    foreach layer_name $supply_layers {
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                lappend shapes "        [rect $box]"
            }
        }
        if {[llength $shapes] == 0} {
            error "handoff_lef: $net_name has no strap on $layer_name"
        }
        lappend lines "      LAYER $layer_name ;" {*}[lsort -unique -dictionary $shapes]
        incr count [llength $shapes]
    }
    lappend lines "    END" "  END $net_name"
    puts "handoff_lef: $net_name has $count straps on [join $supply_layers { and }]"
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

# The signal layers are closed over the whole outline, so the top
# routes no wire through the block.
lappend lines "  OBS"
foreach layer_name $signal_layers {
    lappend lines "    LAYER $layer_name ;" "      [rect $die]"
}
lappend lines "  END" "END $name" "" "END LIBRARY"

set channel [open $output.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.part $output
puts "handoff_lef: [llength $ordered] signal pins, outline [um [$die dx]] x [um [$die dy]] um"
