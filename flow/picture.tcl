# ------------------------------------------------------------------
# picture.tcl  Instance boxes of a layout by unit
# ------------------------------------------------------------------

source flow/config.tcl
set picture_db $flow_dir/placed.odb
if {[info exists ::env(PICTURE_DB)]} {
    set picture_db $::env(PICTURE_DB)
}
read_db $picture_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
    }
    return $values
}

# OpenROAD's headless image shows no standard cells at block scale,
# so KLayout draws the boxes written here.
set channel [open $flow_dir/picture_boxes.txt w]
puts $channel "die [microns [$block getDieArea]]"
puts $channel "core [microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        set group top
        regexp {^([^.]+)\.} [$inst getName] -> group
        if {[lsearch -exact $unit_instances $group] < 0} {
            set group top
        }
    }
    puts $channel "$group [microns [$inst getBBox]]"
}
close $channel
