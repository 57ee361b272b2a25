# ------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the standard cells
# ------------------------------------------------------------------

set slvt_limit_pct 32.0

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  slvt  no block loaded (run with -db FINAL.odb)"
    exit 1
}

# Fill, taps and decaps carry no logic, so they are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    puts "FAIL  slvt  no standard cells in the database"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set line [format "slvt_pct %.1f (%d of %d cells, limit %.0f%%)" $share $slvt $cells $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
