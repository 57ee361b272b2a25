# ------------------------------------------------------------------
# floorplan.tcl  Core, macros, pins and taps of rlm_sinr
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $flow_dir/synth.v
link_design $design_name

# Synthesis buffers go before the core is measured, because placement
# rebuilds every buffer tree from placed wires.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------

# Cell area is counted as it will be after the scan swap, so every
# DFFHQN flop is taken at the area of its SDFH twin.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The frozen core must hold whole rail pairs and whole sites.
if {abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6
        || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the row or site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set history {}
set buffer {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { lappend history [$inst getName] }
        fakeregfile_128x64 { lappend buffer [$inst getName] }
    }
}
set history [lsort $history]
set buffer [lsort $buffer]
if {[llength $history] != 4 || [llength $buffer] != 2} {
    error "expected 4 fakeram_256x128 and 2 fakeregfile_128x64, found $history and $buffer"
}

set history_master [$db findMaster fakeram_256x128]
set history_width [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]
set buffer_master [$db findMaster fakeregfile_128x64]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Macro pins are on M4 at 0.048 um from the macro's lower edge, so a
# lower edge on a multiple of the M4 pitch puts every pin on track.
proc on_track {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# History: two face-to-face pairs along the north edge from the west.
# Sorted names give pair 0 then pair 1, and within a pair the first
# macro is mirrored so that both face the channel between them.
set history_y [on_track [expr {$core_top - $history_height}] 0.048]
set pair_width [expr {2 * $history_width + $history_pair_gap}]
foreach {pair} {0 1} {
    set pair_x [expr {$core_left + $pair * ($pair_width + $history_unit_gap)}]
    set west_x [on_track $pair_x $site_width]
    set east_x [on_track [expr {$pair_x + $history_width + $history_pair_gap}] $site_width]
    place_macro -macro_name [lindex $history [expr {2 * $pair}]] -location [list $west_x $history_y] -orientation MY -exact
    place_macro -macro_name [lindex $history [expr {2 * $pair + 1}]] -location [list $east_x $history_y] -orientation R0 -exact
}

# RE buffer: stacked on the east edge, pins facing west
set buffer_x [on_track [expr {$core_right - $buffer_width}] $site_width]
set buffer_y [on_track [expr {$core_top - $buffer_height}] 0.048]
foreach name $buffer {
    place_macro -macro_name $name -location [list $buffer_x $buffer_y] -orientation R0 -exact
    set buffer_y [on_track [expr {$buffer_y - $buffer_height - $buffer_stack_gap}] 0.048]
}

foreach name [concat $history $buffer] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < $core_left * $dbu || [$box xMax] > $core_right * $dbu || [$box yMax] > $core_top * $dbu} {
        error "macro $name lies outside the core"
    }
}

# ------------------------------------------------------------------
# Rows, taps and pins
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# ------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------

set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "%-28s %10.2f x %.2f um" "die"  $die_width $die_height]
puts $channel [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $channel [format "%-28s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $channel [format "%-28s %10.1f um2" "cells after scan swap" $cell_area]
puts $channel [format "%-28s %10d" "flops to swap" $flop_count]
puts $channel [format "%-28s %10.1f um2" "macros" $macro_area]
puts $channel [format "%-28s %10.1f um2" "taps" $tap_area]
puts $channel [format "%-28s %10.1f %%" "utilization without taps" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $channel [format "%-28s %10.1f %%" "utilization with taps" [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
foreach name [concat $history $buffer] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel [format "%-28s %10.3f %8.3f %s" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $channel

write_db $flow_dir/floorplan.odb.part
file rename -force $flow_dir/floorplan.odb.part $flow_dir/floorplan.odb
