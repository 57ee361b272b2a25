# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after placement
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
set port_buffer [$db findMaster BUFx2_ASAP7_75t_$vt_suffix]

# ------------------------------------------------------------------
# Scan flops and ports
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    error "scan_stitch: only [llength $flops] scan flops in the database"
}

proc port_height {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: port $name missing"
    }
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains are numbered by their ports and given the row bands of flops
# from south to north in the order in which their ports stand.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set height [expr {[port_height "scan_in\[$chain\]"] + [port_height "scan_out\[$chain\]"]}]
    lappend ports [list $chain $height]
}
set chain_by_band [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Each band runs east along its southern half and back west along its
# northern half, so that a chain starts and ends on the west edge.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set order [dict create]
for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $total / $chain_count}]
    set last  [expr {($band + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -index 1 -decreasing [lrange $members $half end]]
    dict set order [lindex $chain_by_band $band] [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc place_near_port {inst bterm} {
    global block
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A scan input keeps the buffer that the placement put on it, or gets
# one, and the chain starts on that buffer's output.
proc chain_head {chain} {
    global block port_buffer
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    foreach load $loads {
        $load disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    set head [odb::dbNet_create $block "scan_in_head_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head
    place_near_port $buffer $bterm
    return $head
}

# A scan output is driven through a buffer from the last flop's QN.
proc chain_tail {chain tail} {
    global block port_buffer
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [$net getBTerms]] == 1} {
            set input [[$driver getInst] findITerm A]
            set old [$input getNet]
            $input connect $tail
            return $old
        }
        $bterm disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]] || [llength [$port_net getBTerms]]} {
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    }
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    place_near_port $buffer $bterm
    return $net
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# QN feeds the next SI directly, so every hop inverts the shifted data.
set released {}
set lengths {}
set hop_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [chain_head $chain]
    set previous_inst ""
    foreach inst [dict get $order $chain] {
        set scan_input [$inst findITerm SI]
        set tie [$scan_input getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            lappend released $tie
            $scan_input disconnect
        }
        $scan_input connect $previous
        if {$previous_inst ne ""} {
            lassign [$previous_inst getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            incr hop_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
            $output connect $previous
        }
        set previous_inst $inst
    }
    lappend released [chain_tail $chain $previous]
    lappend lengths [llength [dict get $order $chain]]
}

# Tie cells that held SI or a scan output and drive nothing else now
set removed 0
foreach net [lsort -unique $released] {
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Clock gate test inputs
# ------------------------------------------------------------------

# SE of every clock gate must still come from scan_en, or shift clocks
# stop at any gate whose enable is low.
set scan_enable [$block findNet $scan_enable_port]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
        error "scan_stitch: [$inst getName]/SE is not driven from $scan_enable_port"
    }
}

# ------------------------------------------------------------------
# Legalization and reports
# ------------------------------------------------------------------

detailed_placement
check_placement

set dbu [$block getDbUnitsPerMicron]
puts [format "scan_stitch: %d flops in %d chains, lengths %s" $total $chain_count $lengths]
puts [format "scan_stitch: %.0f um of flop to flop hops, %d tie cells removed" \
    [expr {double($hop_length) / $dbu}] $removed]

global_connect
write_db $::env(OUTPUT_DB).part
file rename -force $::env(OUTPUT_DB).part $::env(OUTPUT_DB)
