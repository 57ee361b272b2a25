# ------------------------------------------------------------------
# report_ports.tcl  Port timing at the clock pin by mode
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source scripts/shift_case.tcl
set_thread_count $thread_count

set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
set scene  [string tolower $corner]
set report_path [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $report_dir}] ports_${mode}_$scene.txt]

foreach file [list $::env(DB) $::env(SPEF) constraints/rlm_sinr_$mode.sdc] {
    if {![file readable $file]} {
        puts "FAIL  ports  $file is not readable"
        exit 1
    }
}

# ------------------------------------------------------------------
# Block timing as the Liberty views see it
# ------------------------------------------------------------------

# Same setup as flow/handoff.tcl, so that the func figures equal the
# views: no port drivers, derates or uncertainty, 1.44 fF on outputs
# and every port against an ideal edge at clk.
read_db $::env(DB)
load_corners [list $scene $corner]
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
read_sdc constraints/rlm_sinr_$mode.sdc
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell
if {$mode eq "shift"} {
    set_shift_case_at_flops
}

unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]
set inputs  [get_ports -quiet {s_axis_* m_axis_tready rst_n scan_en scan_in*} -filter "direction == input"]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 1.44 $outputs
read_spef -corner $scene $::env(SPEF)

set period [expr {[[sta::find_clock clk] period] * 1e12}]

# ------------------------------------------------------------------
# Worst bit of each port group
# ------------------------------------------------------------------

proc worst {side ports min_max} {
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $min_max -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set port [expr {$side eq "from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    return [list [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] [get_full_name $port]]
}

set lines {}
lappend lines [format "rlm_sinr ports at %s, %s mode, period %.0f ps, SPEF %s" $corner $mode $period [file tail $::env(SPEF)]]
lappend lines [format "%-16s %-6s %10s %10s  %-20s %s" group dir max_ps min_ps worst_max worst_min]

# Inputs give setup and hold at the pin, outputs the latest and
# earliest clock to output.
foreach {group ports} {
    s_axis_tvalid  s_axis_tvalid
    s_axis_tuser   s_axis_tuser*
    s_axis_tdata   s_axis_tdata*
    m_axis_tready  m_axis_tready
    rst_n          rst_n
    scan_en        scan_en
    scan_in        scan_in*
    s_axis_tready  s_axis_tready
    m_axis_tvalid  m_axis_tvalid
    m_axis_tdata   m_axis_tdata*
    scan_out       scan_out*
} {
    set direction [get_property [lindex [get_ports $ports] 0] direction]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set late  [worst $side $ports max]
    set early [worst $side $ports min]
    if {![llength $late] || ![llength $early]} {
        lappend lines [format "%-16s %-6s %10s %10s  %s" $group $direction none none "no timed path in $mode"]
        continue
    }
    if {$direction eq "input"} {
        set max [expr {$period - [lindex $late 0]}]
        set min [expr {-[lindex $early 0]}]
    } else {
        set max [lindex $late 1]
        set min [lindex $early 1]
    }
    lappend lines [format "%-16s %-6s %10.1f %10.1f  %-20s %s" $group $direction $max $min [lindex $late 2] [lindex $early 2]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

file mkdir [file dirname $report_path]
set channel [open $report_path.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_path.part $report_path
puts [join $lines \n]
