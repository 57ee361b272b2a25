# ------------------------------------------------------------------
# check_handoff.tcl  Hand-off views against the routed block
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl

set view    $::env(VIEW)
set file    $::env(VIEW_FILE)
set failed  0
set checked 0

# Liberty figures may differ from the block's own timing by this much
set timing_tolerance_ps 3.0
# External load on outputs, the first index of the view's delay tables
set timing_load_ff      1.44

proc pass {item text} {
    global checked
    incr checked
    puts [format "PASS  %-8s %-24s %s" $::view $item $text]
}

proc fail {item text} {
    global checked failed view
    incr checked
    incr failed
    puts [format "FAIL  %-8s %-24s %s" $::view $item $text]
}

proc finish {} {
    global checked failed view
    if {$checked == 0} {
        fail run "nothing was compared"
    }
    puts "check_handoff: $view, $checked items, $failed failed"
    exit [expr {$failed > 0}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if {![file readable $::env(DB)]} {
    fail database "$::env(DB) is not readable"
    finish
}
if {![file readable $file]} {
    fail view "$file is not readable"
    finish
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {layer box} {
    return "$layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

proc check_lef {} {
    global block die file

    # Pins in the database, in the order of the floorplan
    set expected {}
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set first [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$first yMin] == [$die yMin]} {
            lappend expected [list 0 [$first xMin] [$bterm getName]]
        } else {
            lappend expected [list 1 [expr {-[$first yMin]}] [$bterm getName]]
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [$bterm getName] [box_text [[$box getTechLayer] getName] $box]
            }
        }
    }
    set expected [lsort -integer -index 1 $expected]
    set expected [lmap entry [lsort -integer -index 0 $expected] {lindex $entry 2}]

    # Shapes and order are read from the text, and read_lef only shows
    # that the file parses.
    set text [read_text $file]
    if {[catch {read_lef -library $file} message]} {
        fail parse "read_lef: $message"
        return
    }
    set master [[ord::get_db] findMaster [$block getName]]
    if {$master eq "NULL"} {
        fail parse "no macro [$block getName] in the LEF"
        return
    }
    pass parse "macro [$master getName] with [llength [$master getMTerms]] pins"

    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        fail outline "no SIZE statement"
    } elseif {abs($width - [um [$die dx]]) > 0.0005 || abs($height - [um [$die dy]]) > 0.0005} {
        fail outline "LEF $width x $height um, database [um [$die dx]] x [um [$die dy]] um"
    } else {
        pass outline "$width x $height um"
    }

    set pins {}
    set lef_shapes [dict create]
    set obstructed {}
    set layer ""
    set pin ""
    set section ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN   { set pin [lindex $words 1]; set section pin; lappend pins $pin }
            OBS   { set section obs }
            END   { if {[lindex $words 1] eq $pin} { set section "" } }
            LAYER {
                set layer [lindex $words 1]
                if {$section eq "obs"} { lappend obstructed $layer }
            }
            RECT {
                if {$section eq "pin"} {
                    dict lappend lef_shapes $pin [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lrange $words 1 4]]
                }
            }
        }
    }

    set signal_pins [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
    if {$signal_pins eq $expected} {
        pass pin_order "[llength $expected] pins, south west to east, then west north to south"
    } else {
        set index 0
        while {[lindex $signal_pins $index] eq [lindex $expected $index]} {
            incr index
        }
        fail pin_order "position $index: LEF [lindex $signal_pins $index], database [lindex $expected $index]"
    }

    set wrong {}
    dict for {name boxes} $shapes {
        set lef_boxes [expr {[dict exists $lef_shapes $name] ? [dict get $lef_shapes $name] : {}}]
        if {[lsort $boxes] ne [lsort $lef_boxes]} {
            lappend wrong "$name (LEF {$lef_boxes}, database {$boxes})"
        }
    }
    if {[llength $wrong] == 0} {
        pass pin_shapes "layer and rectangle of every signal pin"
    } else {
        fail pin_shapes "[llength $wrong] pins differ, first [lindex $wrong 0]"
    }

    foreach net_name {VDD VSS} {
        set layers [lsort -unique [lmap shape [expr {[dict exists $lef_shapes $net_name] ? [dict get $lef_shapes $net_name] : {}}] {lindex $shape 0}]]
        if {$layers eq {M8 M9}} {
            pass supply_$net_name "straps on M8 and M9"
        } else {
            fail supply_$net_name "pin layers {$layers}, expected M8 and M9"
        }
    }

    if {[lsort $obstructed] eq [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
        pass obstruction "M1 to M7"
    } else {
        fail obstruction "layers {$obstructed}, expected M1 to M7"
    }
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Taps and fillers are left out of the netlist when it is written.
proc check_netlist {} {
    global block file
    set expected [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
            continue
        }
        dict incr expected $master
    }

    set found [dict create]
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s+\(} $line -> master name]
                && $master ni {input output inout wire module assign}} {
            dict incr found $master
        }
    }

    set total_expected [tcl::mathop::+ 0 {*}[dict values $expected]]
    set total_found [tcl::mathop::+ 0 {*}[dict values $found]]
    if {$total_found == $total_expected} {
        pass instances "$total_found instances"
    } else {
        fail instances "netlist $total_found, database $total_expected"
    }

    set wrong {}
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set count_expected [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set count_found [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$count_expected != $count_found} {
            lappend wrong "$master $count_found/$count_expected"
        }
    }
    if {[llength $wrong] == 0} {
        pass masters "[dict size $expected] cell types"
    } else {
        fail masters "[llength $wrong] cell types differ (netlist/database), first [lindex $wrong 0]"
    }
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# Tables of a pin's timing groups, keyed by timing type and table
# name (setup_rising rise_constraint), each as {index values}. A
# scalar table has an empty index.
proc liberty_arcs {text pin} {
    set body [liberty_pin $text $pin]
    set arcs [dict create]
    set type ""
    set index {}
    foreach line [split $body \n] {
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            continue
        }
        if {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
            set current $table
            set index {}
            continue
        }
        if {[regexp {index_1\("([^"]*)"} $line -> numbers]} {
            set index [regexp -all -inline {[-0-9.]+} $numbers]
            continue
        }
        if {$type ne "" && [regexp {values\("([^"]*)"} $line -> numbers]} {
            dict set arcs "$type $current" [list $index [regexp -all -inline {[-0-9.]+} $numbers]]
        }
    }
    return $arcs
}

proc liberty_pin {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return ""
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

# Table value at one load, linear between the two nearest indices and
# beyond the ends, as STA interpolates it
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc arc_value {arcs key {load 0}} {
    if {![dict exists $arcs $key]} {
        return ""
    }
    return [table_value [dict get $arcs $key] $load]
}

proc path_time {direction port edge min_max what} {
    if {$direction eq "from"} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max -sort_by_slack -group_path_count 1]
    } else {
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $min_max -sort_by_slack -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [expr {[$path $what] * 1e12}]
}

proc compare {port item liberty block} {
    global timing_tolerance_ps
    if {$liberty eq "" && $block eq ""} {
        # A port bit that the block never reads has neither
        pass "$port" "$item: no path in the block and no arc in the view"
    } elseif {$liberty eq "" || $block eq ""} {
        fail "$port" "$item: Liberty '$liberty', block '$block'"
    } elseif {abs($liberty - $block) > $timing_tolerance_ps} {
        fail "$port" [format "%s: Liberty %.1f ps, block %.1f ps" $item $liberty $block]
    } else {
        pass "$port" [format "%s: Liberty %.1f ps, block %.1f ps" $item $liberty $block]
    }
}

proc check_liberty {} {
    global file timing_load_ff clock_period_ps
    set corner [string toupper $::env(VIEW_CORNER)]
    set scene [string tolower $corner]
    set text [read_text $file]

    # The view must be the corner's own
    set voltages {SS 0.63 TT 0.70 FF 0.77}
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] && abs($voltage - [dict get $voltages $corner]) < 0.001} {
        pass corner "nominal $voltage V at $corner"
    } else {
        fail corner "nominal voltage [expr {[info exists voltage] ? $voltage : "missing"}], expected [dict get $voltages $corner] V at $corner"
    }

    # Block timing set up as in the session that wrote the view
    load_corners [list $scene $corner]
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_sdc
    proc set_driving_cell {args} {}
    read_sdc constraints/rlm_sinr_func.sdc
    rename set_driving_cell ""
    rename set_driving_cell_sdc set_driving_cell
    set_load $timing_load_ff [all_outputs]
    read_spef -corner $scene $::env(SPEF)

    # The view holds the block's arcs without derates and uncertainty,
    # which the top applies once to the whole path. Each port is timed
    # against an ideal edge at clk.
    unset_timing_derate
    set_clock_uncertainty 0 [get_clocks clk]
    # Every functional port bit is compared. The scan ports are held
    # or cut by the func SDC and have no arcs in the view.
    set inputs {s_axis_tvalid m_axis_tready rst_n}
    for {set bit 0} {$bit < 192} {incr bit} { lappend inputs "s_axis_tdata\[$bit\]" }
    for {set bit 0} {$bit < 8} {incr bit} { lappend inputs "s_axis_tuser\[$bit\]" }
    set outputs {s_axis_tready m_axis_tvalid}
    for {set bit 0} {$bit < 32} {incr bit} { lappend outputs "m_axis_tdata\[$bit\]" }
    set_input_delay 0 -clock clk [get_ports $inputs]
    set_output_delay 0 -clock clk [get_ports $outputs]

    set period [expr {$clock_period_ps}]
    foreach port $inputs {
        set arcs [liberty_arcs $text $port]
        foreach edge {rise fall} {
            set setup_slack [path_time from $port $edge max slack]
            set hold_slack [path_time from $port $edge min slack]
            set setup [expr {$setup_slack eq "" ? "" : $period - $setup_slack}]
            set hold [expr {$hold_slack eq "" ? "" : -$hold_slack}]
            compare $port "setup $edge" [arc_value $arcs "setup_rising ${edge}_constraint"] $setup
            compare $port "hold $edge" [arc_value $arcs "hold_rising ${edge}_constraint"] $hold
        }
    }

    # The output tables are indexed by the whole load on the port net.
    # The view gives the block's own wire to the pin as the output pin
    # capacitance, which STA at the top adds to the external load, so
    # the arc is read at that sum. The table index alone leaves out up
    # to 3 fF (8 ps at SS) on a pin with a long wire.
    foreach port $outputs {
        set arcs [liberty_arcs $text $port]
        if {![regexp -line {^\s*capacitance\s*:\s*([0-9.]+)} [liberty_pin $text $port] -> pin_load]} {
            fail $port "no pin capacitance in the view"
            continue
        }
        set load [expr {$timing_load_ff + $pin_load}]
        foreach edge {rise fall} {
            set arrival [path_time to $port $edge max data_arrival_time]
            compare $port [format "clock to %s at %.2f fF" $edge $load] [arc_value $arcs "rising_edge cell_$edge" $load] $arrival
        }
    }
}

switch -- $view {
    lef     { check_lef }
    netlist { check_netlist }
    liberty { check_liberty }
    default { fail view "unknown view $view" }
}
finish
