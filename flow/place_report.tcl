# ------------------------------------------------------------------
# place_report.tcl  Placed timing, size and worst paths per unit
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $flow_dir/placed.odb
source flow/load_sta.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Size
# ------------------------------------------------------------------

set cells 0
set slvt 0
set buffers 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match {BUF*} [$master getName]]} {
            incr buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $report_dir/place_timing.txt w]
puts $report [format "%-30s %10d" "standard cells" $cells]
puts $report [format "%-30s %10d" "buffers" $buffers]
puts $report [format "%-30s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-30s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-30s %10.1f %%" "utilization with taps" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------

# The flow SDC cuts setup from scan_en, so every setup path here is
# functional.
puts $report [format "%-30s %10.1f ps" "setup WNS" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "%-30s %10.1f ps" "setup TNS" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "%-30s %10.1f ps" "hold WNS (ideal clock)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $report

check_setup -verbose >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full \
    -fields {fanout cap slew} -digits 1 >> $report_dir/place_timing.txt

# ------------------------------------------------------------------
# Worst paths per unit
# ------------------------------------------------------------------

# Endpoints are grouped by the unit prefix of their instance name.
# Ports and registers of the top level form the group "top". Paths
# from scan_en are left out here.
set groups [concat $unit_instances top]
set endpoints [dict create]
foreach group $groups {
    dict set endpoints $group {}
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set group top
    regexp {^([^.]+)\.} [get_full_name $pin] -> group
    if {[lsearch -exact $groups $group] < 0} {
        set group top
    }
    dict lappend endpoints $group $pin
}

set summary [open $report_dir/place_paths.txt w]
puts $summary [format "%-14s %10s %12s %12s %10s" unit endpoints "WNS (ps)" "TNS (ps)" failing]
foreach group $groups {
    set pins [dict get $endpoints $group]
    set failing [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts $summary [format "%-14s %10d %12s %12.1f %10d" $group [llength $pins] \
        [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns [llength $failing]]
}
close $summary

foreach group $groups {
    set channel [open $report_dir/place_paths.txt a]
    puts $channel "\n# ------------------------------------------------------------------"
    puts $channel "# Worst path into $group"
    puts $channel "# ------------------------------------------------------------------"
    close $channel
    report_checks -path_delay max -to [dict get $endpoints $group] -format full -fields {fanout cap} -digits 1 \
        >> $report_dir/place_paths.txt
}
