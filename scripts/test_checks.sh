#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_checks.sh  Each own check must fail on a broken input
# ------------------------------------------------------------------

set -uo pipefail

placed=${1:?placed database}
out=${2:-build/ci/faults}
rm -rf "$out"
mkdir -p "$out"
openroad_run="openroad -no_init -exit -threads 2"
tested=0
failed=0

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# Runs check_floorplan.tcl after an edit of the database in memory, so
# the placed database itself is never written. The check named must
# pass without the edit and fail with it. These runs read an empty
# pending list, so that no known miss is printed as OPEN.
export PENDING_FILE=/dev/null
$openroad_run -db "$placed" scripts/check_floorplan.tcl > "$out/clean.log" 2>&1

floorplan_fault() {
    local name=$1 check=$2 edit=$3
    tested=$((tested + 1))
    cat > "$out/$name.tcl" <<TCL
set block [ord::get_db_block]
set db [ord::get_db]
proc first_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match \$pattern [[\$inst getMaster] getName]]} { return \$inst }
    }
    error "no instance of \$pattern"
}
$edit
source scripts/check_floorplan.tcl
TCL
    $openroad_run -db "$placed" "$out/$name.tcl" > "$out/$name.log" 2>&1
    local status=$?
    if ! grep -q "^PASS  $check " "$out/clean.log"; then
        echo "FAIL  $name: $check does not pass on the clean database, so the fault shows nothing"
        failed=$((failed + 1))
    elif [ $status -eq 0 ] || ! grep -q "^FAIL  $check " "$out/$name.log"; then
        echo "FAIL  $name: check_floorplan did not report $check (exit $status, see $out/$name.log)"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep "^FAIL  $check " "$out/$name.log" | cut -c1-120)"
    fi
}

floorplan_fault square_core aspect '
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] yMax]] x0 y0 y1
set square [odb::Rect]
$square init $x0 $y0 [expr {$x0 + $y1 - $y0}] $y1
$block setCoreArea $square'

floorplan_fault unplaced_history utilization '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst setPlacementStatus NONE }
}'

# A listed miss is printed as OPEN and the check exits cleanly. The
# miss is made by unplacing the logic gates, which no other item reads,
# so that utilization alone fails.
tested=$((tested + 1))
echo "check_floorplan_utilization  logic gates unplaced for the test" > "$out/open_pending"
cat > "$out/utilization_open.tcl" <<'TCL'
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(AO|OA|AND|NAND|OR|NOR|XOR|XNOR|MAJ)[0-9]} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}
source scripts/check_floorplan.tcl
TCL
PENDING_FILE="$out/open_pending" $openroad_run -db "$placed" "$out/utilization_open.tcl" > "$out/utilization_open.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^OPEN  utilization " "$out/utilization_open.log"; then
    echo "PASS  utilization_open: $(grep "^OPEN  utilization " "$out/utilization_open.log" | cut -c1-120)"
else
    echo "FAIL  utilization_open: the listed miss was not printed as OPEN with a clean exit (exit $status, see $out/utilization_open.log)"
    failed=$((failed + 1))
fi

tested=$((tested + 1))
echo "check_floorplan_aspect  a row under which nothing fails" > "$out/stale_pending"
PENDING_FILE="$out/stale_pending" $openroad_run -db "$placed" scripts/check_floorplan.tcl > "$out/stale_row.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^FAIL  aspect .*must leave the pending list" "$out/stale_row.log"; then
    echo "PASS  stale_row: $(grep "^FAIL  aspect " "$out/stale_row.log" | cut -c1-120)"
else
    echo "FAIL  stale_row: a pending row over a passing item did not fail (exit $status, see $out/stale_row.log)"
    failed=$((failed + 1))
fi

floorplan_fault pin_on_north pin_sides '
set die [$block getDieArea]
place_pin -pin_name {s_axis_tdata[5]} -layer M5 -location [list [expr {([$die xMin] + [$die xMax]) / 2000.0}] [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.2} -force_to_die_boundary'

floorplan_fault valid_pin_east pin_order '
set die [$block getDieArea]
place_pin -pin_name s_axis_tvalid -layer M5 -location [list [expr {[$die xMax] / 1000.0 - 1.0}] 0] -pin_size {0.024 0.2} -force_to_die_boundary'

floorplan_fault macro_overlap macros '
set history [first_instance fakeram_256x128]
set buffer [first_instance fakeregfile_128x64]
$buffer setPlacementStatus PLACED
$buffer setLocation {*}[$history getLocation]'

floorplan_fault macro_rotated orientation '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}'

floorplan_fault macro_nudged halo '
set history [first_instance fakeram_256x128]
lassign [$history getLocation] x y
$history setPlacementStatus PLACED
$history setLocation $x [expr {$y - 1000}]'

floorplan_fault narrow_channel channels '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 6000}] $y
        break
    }
}'

floorplan_fault loose_supply supplies '
[[first_instance INV*] findITerm VDD] disconnect'

floorplan_fault gate_tied_low clock_gates '
set gate [first_instance ICG*]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low'

floorplan_fault plain_flop scan_flops '
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_flop]
$flop setLocation {*}[[first_instance SDFH*] getLocation]
$flop setPlacementStatus PLACED'

floorplan_fault broken_chain chains '
[[first_instance SDFH*] findITerm SI] disconnect'

floorplan_fault layer_m9 layers '
$block setMaxRoutingLayer 9'

# ------------------------------------------------------------------
# Flow log check
# ------------------------------------------------------------------

# Each log comes from a real tool run on the placed database, with one
# fault planted in a scratch copy of the constraints or in memory.
log_fault() {
    local name=$1 class=$2 commands=$3
    tested=$((tested + 1))
    printf '%s\n' "$commands" > "$out/$name.tcl"
    $openroad_run -db "$placed" "$out/$name.tcl" > "$out/$name.log" 2>&1
    tclsh scripts/check_flow_log.tcl "$out/$name.log" > "$out/$name.check" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q "^FAIL  $class " "$out/$name.check"; then
        echo "FAIL  $name: check_flow_log did not report $class (exit $status, see $out/$name.check)"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep -m1 "^FAIL  $class " "$out/$name.check" | cut -c1-120)"
    fi
}

libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
    "$FLOW_HOME"/platforms/asap7/lib/NLDM/fake{ram_256x128,regfile_128x64}.lib | sed 's/^/read_liberty /')
marker='puts {GPL-0000 marker of a placed run}'

mkdir -p "$out/typo" "$out/reset"
cp constraints/*.sdc "$out/typo/"
cp constraints/*.sdc "$out/reset/"
echo 'set_load 10 [get_ports s_axis_tdata_typo*]' >> "$out/typo/rlm_sinr_flow.sdc"
sed -i 's/{rst_n scan_en scan_in\*}/{scan_en scan_in*}/' "$out/reset/rlm_sinr_common.sdc"

# The clean constraints must pass, or the two faults below show nothing
printf '%s\n' "$libraries" "read_sdc constraints/rlm_sinr_flow.sdc" "check_setup -verbose" "$marker" > "$out/clean_log.tcl"
$openroad_run -db "$placed" "$out/clean_log.tcl" > "$out/clean_log.log" 2>&1
if ! tclsh scripts/check_flow_log.tcl "$out/clean_log.log" > "$out/clean_log.check" 2>&1; then
    echo "FAIL  clean_log: the flow constraints alone fail check_flow_log (see $out/clean_log.check)"
    failed=$((failed + 1))
fi

log_fault sdc_typo unmatched "$libraries
read_sdc $out/typo/rlm_sinr_flow.sdc
$marker"

log_fault reset_without_delay unconstrained "$libraries
read_sdc $out/reset/rlm_sinr_flow.sdc
check_setup -verbose
$marker"

log_fault macro_outside macro "$marker"'
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { place_macro -macro_name [$inst getName] -location {-50 -50} -orientation R0 }
}'

log_fault cell_off_grid supply "$marker"'
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} { $inst setLocation 0 0; break }
}
check_power_grid -net VDD'

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

echo "$((tested - failed)) passed, $failed failed"
[ $failed -eq 0 ]
