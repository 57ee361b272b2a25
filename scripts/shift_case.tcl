# ------------------------------------------------------------------
# shift_case.tcl  Scan shift case analysis at the scan flops
# ------------------------------------------------------------------

# The shift SDC holds scan_en at 1, which reaches the SE pin of every
# ICGx1 as well, and STA then disables the gate's rising CLK to GCLK
# arc. No register behind a gate would be timed in shift. The constant
# is moved to the SE pins of the scan flops, which keeps them on SI,
# and the gates are timed as if their test input were free.
proc set_shift_case_at_flops {} {
    global scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $pins
    return [llength $pins]
}
