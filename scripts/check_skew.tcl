# ------------------------------------------------------------------
# check_skew.tcl  Clock skew over every register at SS
# ------------------------------------------------------------------

set skew_limit_ps 80.0

source flow/config.tcl
source flow/backend_common.tcl

if {[ord::get_db_block] eq "NULL"} {
    puts "FAIL  skew  no block loaded (run with -db FINAL.odb)"
    exit 1
}
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    puts "FAIL  skew  no readable SPEF (set SPEF)"
    exit 1
}

load_corners {ss SS}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $::env(SPEF)

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Flops and the SRAM clock pins that launch or capture data all count.
set earliest ""
set latest ""
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        puts "FAIL  skew  no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    incr count
}
if {!$count} {
    puts "FAIL  skew  no register clock pins"
    exit 1
}
if {[lindex $latest 0] <= 0} {
    puts "FAIL  skew  the clock has no insertion delay, so there is no tree"
    exit 1
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set line [format "clock_skew_ps %.1f over %d register clock pins at SS, %.1f ps at %s to %.1f ps at %s (limit %.0f ps)" \
    $skew $count [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew_limit_ps]
if {$skew > $skew_limit_ps} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
