# ------------------------------------------------------------------
# pins.tcl  Stream pins south, clock and scan pins west
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------
# South edge, west to east in stream order
# ------------------------------------------------------------------

# tdata bit order is already the channel estimator's field order:
# RB index, then per antenna estimate I, Q and residual I, Q.
set south_pins [concat \
    s_axis_tvalid s_axis_tready \
    [bus_bits s_axis_tuser 8] \
    [bus_bits s_axis_tdata 192] \
    m_axis_tvalid m_axis_tready \
    [bus_bits m_axis_tdata 32]]

set south_first [expr {$die_left + $pin_edge_margin}]
set south_step [expr {($die_right - $pin_edge_margin - $south_first) / ([llength $south_pins] - 1)}]
set index 0
foreach pin $south_pins {
    set x [expr {0.012 + round(($south_first + $index * $south_step - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer $pin_layer_south -location [list $x $die_bottom] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------
# West edge, north to south below the history macros
# ------------------------------------------------------------------

set west_pins [concat clk rst_n scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
set index 0
foreach pin $west_pins {
    set y [expr {0.012 + round(($west_pin_top - $index * $west_pin_pitch - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer $pin_layer_west -location [list $die_left $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
}

# Every port must have been placed by the two lists above
set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no place in the pin order"
    }
}
