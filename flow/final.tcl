# ------------------------------------------------------------------
# final.tcl  Vt swaps on the extracted ECO block and the final views
# ------------------------------------------------------------------

source flow/config.tcl
source flow/backend_common.tcl
source flow/vt_swap.tcl
set report [open_stage final]
set input  [file rootname $::env(INPUT_DB)]
set output [file rootname $::env(OUTPUT_DB)]
set_backend_parasitics
set_backend_dont_use
read_block_spef $input.spef
report_backend_timing $report.before

# ------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------

# The ECO's repair round times every net of a changed cell with the
# placement estimate, and the block is routed again after it, so setup
# on the extracted block differs from what the round reached. Swaps
# here are timed on the extracted parasitics themselves, and no hold
# path at FF that ends below 0 ps keeps a swap.
#
# The clock is trimmed first: clock buffers and gates that only the
# capture clock or only the launch clock of a violating path passes are
# swapped where that gains setup without costing hold (vt_trim_clock).
# On signoff-7's routed block, 197 such trials took setup from -97.8
# to -67.8 ps before any data swap, and the stage ended at -35.4 ps,
# against -78.1 ps without the trim (run trim-2). Hold misses that no
# data swap mends get the same trim with the goal of hold.
#
# Slew works the same way on the drivers of nets with a pin over the
# limit, and hold takes SLVT cells on missed hold paths back to LVT
# where setup through them stays met.
set swaps 0
set setup_missed [expr {[sta::worst_slack -scene ss -max] < 0}]
set slew_missed [expr {[sta::max_slew_violation_count] > 0}]
set hold_missed [expr {[sta::worst_slack -scene ff -min] < 0}]
if {$setup_missed || $slew_missed || $hold_missed} {
    # The global router's callbacks on a cell swap need its state.
    global_route -start_incremental
}
# Clock trim and data swaps alternate, since each changes which paths
# bind: on trim-2's result, 15 more trials took -35.4 to -29.8 ps (run
# trim-3).
for {set round 0} {$round < 3 && [sta::worst_slack -scene ss -max] < 0} {incr round} {
    set before [sta::worst_slack -scene ss -max]
    incr swaps [vt_trim_clock max ss ff]
    incr swaps [vt_swap_setup ss ff 0.0]
    if {[sta::worst_slack -scene ss -max] < $before + 1.0} break
}
if {$slew_missed} {
    incr swaps [vt_swap_slew ff 0.0]
}
if {$hold_missed} {
    incr swaps [vt_swap_hold ss ff]
}
if {[sta::worst_slack -scene ff -min] < 0} {
    incr swaps [vt_trim_clock min ss ff]
}
puts "final: $swaps cells swapped"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_block_views $::env(OUTPUT_DB)
if {$swaps} {
    stream_gds $output.def $output.gds
} else {
    file copy -force $input.gds $output.gds
}
file copy -force $input.spef $output.spef

# The swaps move no wire, so the block's parasitics are read again and
# give its final timing.
read_block_spef $output.spef
report_backend_timing $report
