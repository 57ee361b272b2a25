# ------------------------------------------------------------------
# check_utilization.tcl  Core utilization at the floorplan and the end
# ------------------------------------------------------------------

set start_target_pct    52.0
set start_tolerance_pct 2.5

# Standard cells, taps and macros over the core, as sign-off counts
# it. Fill and decap cells are left out.
proc utilization {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set outline [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    odb::dbDatabase_destroy $db
    if {!$cells || $core_area <= 0} {
        error "no cells or no core in $path"
    }
    return [list [expr {100.0 * $area / $core_area}] $core_area $outline $cells]
}

set failures 0
foreach {label variable} {floorplan FLOORPLAN_DB final FINAL_DB} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  utilization  $variable is not set"
        exit 1
    }
    if {[catch {utilization $::env($variable)} result]} {
        puts "FAIL  utilization  $label: $result"
        exit 1
    }
    dict set figures $label $result
}

lassign [dict get $figures floorplan] start_pct start_core start_outline start_cells
lassign [dict get $figures final] final_pct final_core final_outline final_cells
puts [format "utilization_floorplan_pct %.1f (%d cells, core %.1f um2)" $start_pct $start_cells $start_core]
puts [format "utilization_final_pct %.1f (%d cells, core %.1f um2)" $final_pct $final_cells $final_core]

if {abs($start_pct - $start_target_pct) > $start_tolerance_pct} {
    puts [format "FAIL  starting utilization %.1f%%, target %.0f%% within %.1f points" $start_pct $start_target_pct $start_tolerance_pct]
    incr failures
}
if {$start_outline ne $final_outline} {
    puts "FAIL  the core changed from $start_outline to $final_outline"
    incr failures
}
if {$final_pct < $start_pct} {
    puts "FAIL  the final utilization is below the starting one, so cells were lost"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS  utilization"
