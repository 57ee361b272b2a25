# ------------------------------------------------------------------
# report_broadcast.tcl  Loads and SS slack of advance and broadcast
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source scripts/shift_case.tcl

set clock_port      clk
set advance_pattern {^((u_[a-z_]+)\.)?advance\$}
set advance_copies  {advance u_ingest.advance u_cov.advance u_smooth_inv.advance u_engine.advance u_eesm.advance u_output.advance}
set factor_pattern  {^u_engine\.broadcast\\\[([0-9]+)\\\]\$}
set factor_bits     288

# One sign-off mode a session. The SDCs set input delays against a
# reference pin, which OpenSTA cannot replace safely, so the second
# mode is never read over the first.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rlm_sinr_$mode.sdc"}]

set report_path [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $report_dir}] broadcast_$mode.txt]
set lines {}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

proc say {line} {
    global lines
    lappend lines $line
    puts $line
}

# Writes the report with its verdict and ends the session, with exit
# status 1 on FAIL.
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
# Database and SS corner
# ------------------------------------------------------------------

if {$mode ni {func shift}} {
    finish "FAIL  broadcast  unknown mode $mode (func or shift)"
}

# A block loaded beforehand (openroad -db) is taken as it is.
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
        finish "FAIL  broadcast  no readable database (set DB)"
    }
    read_db $::env(DB)
}
set block [ord::get_db_block]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    finish "FAIL  broadcast  SPEF $spef is not readable"
}
load_corners {ss SS}

set kinds [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set kinds [get_property $cell ref_name] registers
}

# Kind of a load: buffers and inverters carry the tree on, the rest end
# it. Macro inputs are counted with the registers.
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind registers
        } elseif {[string match ICG* $name]} {
            set kind clock_gates
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set kind buffers
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            set kind inverters
        } else {
            set kind logic
        }
        dict set kinds $name $kind
    }
    return [dict get $kinds $name]
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Every unit and the top hold their own copy of advance. A copy that is
# missing or found twice was merged or split by a tool, and its loads
# would be counted under another name.
set advance [dict create]
set factor [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[cell_kind [$inst getMaster]] ne "registers"} continue
    if {[regexp $advance_pattern $name -> prefix]} {
        dict lappend advance ${prefix}advance $inst
    } elseif {[regexp $factor_pattern $name -> bit]} {
        dict lappend factor $bit $inst
    }
}
if {[dict size $advance] == 0} {
    finish "FAIL  broadcast  no advance register found"
}
foreach copy [lsort [dict keys $advance]] {
    if {$copy ni $advance_copies} {
        finish "FAIL  broadcast  register $copy is not a known copy of advance"
    }
}
foreach copy $advance_copies {
    if {![dict exists $advance $copy] || [llength [dict get $advance $copy]] != 1} {
        finish "FAIL  broadcast  copy $copy of advance not found exactly once"
    }
}
for {set bit 0} {$bit < $factor_bits} {incr bit} {
    if {![dict exists $factor $bit] || [llength [dict get $factor $bit]] != 1} {
        finish "FAIL  broadcast  bit $bit of u_engine.broadcast not found exactly once"
    }
}
if {[dict size $factor] != $factor_bits} {
    finish "FAIL  broadcast  u_engine.broadcast has [dict size $factor] bits, $factor_bits expected"
}

# Once the tree is built, the clock port drives buffers only.
set clock_term [$block findBTerm $clock_port]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    finish "FAIL  broadcast  no clock port $clock_port"
}
set tree_loads 0
set other_loads 0
foreach iterm [[$clock_term getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[cell_kind [[$iterm getInst] getMaster]] in {buffers inverters}} {
        incr tree_loads
    } else {
        incr other_loads
    }
}
set ::clock_tree_built [expr {$tree_loads > 0 && $other_loads == 0}]

# Each sign-off SDC holds scan_en at its mode's value. The flow SDC
# leaves it free, and its scan_en paths at the functional period would
# then be the worst into every register of both groups.
if {![file readable $sdc]} {
    finish "FAIL  broadcast  SDC $sdc is not readable"
}
read_sdc $sdc
if {$mode eq "shift"} {
    set shift_flops [set_shift_case_at_flops]
}
if {$spef ne ""} {
    read_spef -corner ss $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    set_backend_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
say [format "rlm_sinr advance and broadcast at SS, %s mode, period %.0f ps, %s clock, %s, %s" \
    $mode [expr {[[sta::find_clock clk] period] * 1e12}] \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}] $parasitics [file tail $sdc]]
if {$mode eq "shift"} {
    say "scan_en held at 1 on the SE pins of $shift_flops scan flops, the clock gates' SE left free"
}

# ------------------------------------------------------------------
# Fan-out trees
# ------------------------------------------------------------------

# Input pins reached from the register outputs through buffers and
# inverters, by the kind of cell they belong to. Scan inputs of the
# chain hops are counted apart, and output ports count as logic.
proc fanout {registers} {
    set counts [dict create registers 0 scan_in 0 clock_gates 0 logic 0 buffers 0 inverters 0]
    set nets {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict incr counts logic [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set kind [cell_kind [$load getMaster]]
            if {$kind eq "registers" && [[$iterm getMTerm] getName] eq "SI"} {
                set kind scan_in
            }
            dict incr counts $kind
            if {$kind ni {buffers inverters}} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $counts
}

# ------------------------------------------------------------------
# Setup slack
# ------------------------------------------------------------------

# Worst setup path from or to a group of registers, as {slack start
# end}, or empty when no constrained path is found.
proc worst_path {side registers} {
    set cells [lmap inst $registers {get_cells [$inst getName]}]
    set paths [find_timing_paths -$side $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set rows {}
foreach copy $advance_copies {
    lappend rows $copy [dict get $advance $copy]
}
lappend rows u_engine.broadcast [concat {*}[dict values $factor]]
set format "%-20s %5s %10s %8s %12s %7s %8s %10s %10s %10s"
say [format $format object bits registers scan_in clock_gates logic buffers inverters from_ps to_ps]

set details {}
set failures {}
foreach {object registers} $rows {
    set counts [fanout $registers]
    set figures {}
    foreach side {from to} {
        set worst [worst_path $side $registers]
        set slack [lindex $worst 0]
        if {![llength $worst] || ![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend failures "no setup slack can be read for the paths $side $object"
            lappend figures n/a
            continue
        }
        lappend figures [format %.1f $slack]
        lassign $worst slack start end
        lappend details [format "worst %-4s %-20s %8.1f ps  %s -> %s" $side $object $slack $start $end]
        if {$slack < 0} {
            lappend failures [format "negative slack on the paths %s %s, %.1f ps" $side $object $slack]
        }
    }
    say [format $format $object [llength $registers] {*}[dict values $counts] {*}$figures]
}
say ""
foreach line $details {
    say $line
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
    finish "FAIL  broadcast  $mode mode: [join $failures {; }]"
}
finish "PASS  broadcast  $mode mode: every setup slack from and to advance and broadcast is non-negative at SS"
