# ------------------------------------------------------------------
# report_power.tcl  Power of the final netlist by group and corner
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl

set report_path [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $report_dir}] power.txt]
set activity    [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
set scope       [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "rlm_sinr_tb/dut"}]
set corners     [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
set lines {}

# Budgets of the SRAMs in the specification (mW a macro)
set macro_budget_mw {fakeregfile_128x64 2.0 fakeram_256x128 3.5}

proc say {line} {
    global lines
    lappend lines $line
    puts $line
}

proc finish {verdict} {
    global report_path lines
    say $verdict
    file mkdir [file dirname $report_path]
    set channel [open $report_path.part w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $report_path.part $report_path
    exit [string match FAIL* $verdict]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach {name path} [list database $::env(DB) parasitics $::env(SPEF) activity $activity] {
    if {$path eq "" || ![file readable $path]} {
        finish "FAIL  power  $name '$path' is not readable"
    }
}

read_db $::env(DB)
set scenes {}
foreach corner $corners {
    lappend scenes [string tolower $corner] [string toupper $corner]
}
load_corners $scenes
set ::clock_tree_built 1
read_sdc constraints/rlm_sinr_func.sdc
foreach scene [dict keys $scenes] {
    read_spef -corner $scene $::env(SPEF)
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# A VCD or SAIF of the sustained workload on the final netlist, or the
# activity file of a sign-off power run. That file keeps its figures in
# the namespace ::so, which must exist before it is read.
switch -glob -- $activity {
    *.vcd  { read_vcd -scope $scope $activity }
    *.saif { read_saif -scope $scope $activity }
    *.tcl  {
        namespace eval ::so {}
        source $activity
    }
    default { finish "FAIL  power  activity $activity is neither VCD, SAIF nor Tcl" }
}

# Share of pins whose activity was set by the workload, not guessed
set annotated 0
set total 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr total
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
set coverage [expr {$total > 0 ? 100.0 * $annotated / $total : 0.0}]
say [format "activity   %s, %d of %d pins set (%.1f%%)" [file tail $activity] $annotated $total $coverage]
if {$coverage < 95.0} {
    finish [format "FAIL  power  only %.1f%% of the pins have the workload's activity" $coverage]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the
# whole design, then sequential, combinational, clock, macro and pad.
set groups {total registers logic clock_tree srams pads}
say [format "%-8s %-12s %10s %10s %10s %10s" corner group internal_mw switching_mw leakage_mw total_mw]
foreach scene [dict keys $scenes] {
    set figures [sta::design_power [sta::find_scene $scene]]
    foreach group $groups {
        set values [lrange $figures 0 3]
        set figures [lrange $figures 4 end]
        if {$group eq "pads"} {
            continue
        }
        set mark [expr {$group eq "srams" ? "  estimate" : ""}]
        say [format "%-8s %-12s %10.3f %10.3f %10.3f %10.3f%s" [string toupper $scene] $group \
            {*}[lmap value $values {expr {$value * 1e3}}] $mark]
    }
}

# The SRAM views are typical only, so every corner gives them the same
# figure. Their budget in the specification is listed beside it.
set budget 0.0
dict for {master value} $macro_budget_mw {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
    set budget [expr {$budget + $count * $value}]
}
say [format "SRAM budget of the specification %.1f mW, not included above" $budget]
finish "PASS  power"
