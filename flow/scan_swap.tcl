# ------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its SDFH scan twin
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port"
}

# ------------------------------------------------------------------
# Scan input tie
# ------------------------------------------------------------------

# Every SI waits on one tie-low net until the chains are stitched
# after placement. The net is dont_touch, so repair leaves it alone
# instead of buffering a fanout of several thousand.
set tie_net [odb::dbNet_create $block scan_in_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_in_tie]
[$tie findITerm L] connect $tie_net

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------

# The masters differ in their pins, so swapMaster refuses them. Each
# flop is rebuilt under its own name on the same nets instead. Both
# cells store D and drive QN, so D, CLK and QN keep their nets.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
$tie_net setDoNotTouch 1
global_connect

set channel [open $report_dir/scan_swap.txt w]
puts $channel [format "%-28s %8d" "flops swapped to SDFH" $swapped]
puts $channel [format "%-28s %8d" "SE loads on $scan_enable_port" [llength [$scan_enable getITerms]]]
close $channel
puts "scan_swap: $swapped flops"

write_db $flow_dir/scan.odb.part
file rename -force $flow_dir/scan.odb.part $flow_dir/scan.odb
