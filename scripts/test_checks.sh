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
source "$(dirname "$0")/fault_cases.sh"

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

floorplan_fault() {
    local name=$1 check=$2 edit=$3
    local dir=$out/$name
    cat > "$dir/case.tcl" <<TCL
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
    $openroad_run -db "$placed" "$dir/case.tcl" > "$dir/run.log" 2>&1
    local status=$?
    if ! grep -q "^PASS  $check " "$out/clean/run.log"; then
        echo "FAIL  $name: $check does not pass on the clean database, so the fault shows nothing"
    elif [ $status -eq 0 ] || ! grep -q "^FAIL  $check " "$dir/run.log"; then
        echo "FAIL  $name: check_floorplan did not report $check (exit $status, see $dir/run.log)"
    else
        echo "PASS  $name: $(grep "^FAIL  $check " "$dir/run.log" | cut -c1-120)"
    fi
}

# ------------------------------------------------------------------
# Flow log check
# ------------------------------------------------------------------

# Each log comes from a real tool run on the placed database, with one
# fault planted in a scratch copy of the constraints or in memory.
log_fault() {
    local name=$1 class=$2 commands=$3
    local dir=$out/$name
    printf '%s\n' "$commands" > "$dir/case.tcl"
    $openroad_run -db "$placed" "$dir/case.tcl" > "$dir/run.log" 2>&1
    tclsh scripts/check_flow_log.tcl "$dir/run.log" > "$dir/check" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q "^FAIL  $class " "$dir/check"; then
        echo "FAIL  $name: check_flow_log did not report $class (exit $status, see $dir/check)"
    else
        echo "PASS  $name: $(grep -m1 "^FAIL  $class " "$dir/check" | cut -c1-120)"
    fi
}

# The clean constraints must pass, or the two faults below show nothing
clean_log() {
    local dir=$out/clean_log
    printf '%s\n' "$libraries" "read_sdc constraints/rlm_sinr_flow.sdc" "check_setup -verbose" "$marker" > "$dir/case.tcl"
    $openroad_run -db "$placed" "$dir/case.tcl" > "$dir/run.log" 2>&1
    if tclsh scripts/check_flow_log.tcl "$dir/run.log" > "$dir/check" 2>&1; then
        echo "PASS  clean_log: the flow constraints alone pass check_flow_log"
    else
        echo "FAIL  clean_log: the flow constraints alone fail check_flow_log (see $dir/check)"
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

# ------------------------------------------------------------------
# Clean floorplan run
# ------------------------------------------------------------------

# Runs check_floorplan.tcl after an edit of the database in memory, so
# the placed database itself is never written. The check named must
# pass without the edit and fail with it. These runs read an empty
# pending list, so that no known miss is printed as OPEN.
export PENDING_FILE=/dev/null

# Every floorplan fault is judged against this run, so it must end
# before they start. The flow log cases take the other slots meanwhile.
mkdir -p "$out/clean"
$openroad_run -db "$placed" scripts/check_floorplan.tcl > "$out/clean/run.log" 2>&1 &
clean_pid=$!

# ------------------------------------------------------------------
# Flow log cases
# ------------------------------------------------------------------

run_case clean_log clean_log

run_case sdc_typo log_fault sdc_typo unmatched "$libraries
read_sdc $out/typo/rlm_sinr_flow.sdc
$marker"

run_case reset_without_delay log_fault reset_without_delay unconstrained "$libraries
read_sdc $out/reset/rlm_sinr_flow.sdc
check_setup -verbose
$marker"

run_case macro_outside log_fault macro_outside macro "$marker"'
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { place_macro -macro_name [$inst getName] -location {-50 -50} -orientation R0 }
}'

run_case cell_off_grid log_fault cell_off_grid supply "$marker"'
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} { $inst setLocation 0 0; break }
}
check_power_grid -net VDD'

# ------------------------------------------------------------------
# Floorplan cases
# ------------------------------------------------------------------

wait "$clean_pid"

run_case square_core floorplan_fault square_core aspect '
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] yMax]] x0 y0 y1
set square [odb::Rect]
$square init $x0 $y0 [expr {$x0 + $y1 - $y0}] $y1
$block setCoreArea $square'

run_case unplaced_history floorplan_fault unplaced_history utilization '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst setPlacementStatus NONE }
}'

# A listed miss is printed as OPEN and the check exits cleanly. The
# miss is made by unplacing the logic gates, which no other item reads,
# so that utilization alone fails.
utilization_open() {
    local dir=$out/utilization_open
    echo "check_floorplan_utilization  logic gates unplaced for the test" > "$dir/pending"
    cat > "$dir/case.tcl" <<'TCL'
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(AO|OA|AND|NAND|OR|NOR|XOR|XNOR|MAJ)[0-9]} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}
source scripts/check_floorplan.tcl
TCL
    PENDING_FILE="$dir/pending" $openroad_run -db "$placed" "$dir/case.tcl" > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^OPEN  utilization " "$dir/run.log"; then
        echo "PASS  utilization_open: $(grep "^OPEN  utilization " "$dir/run.log" | cut -c1-120)"
    else
        echo "FAIL  utilization_open: the listed miss was not printed as OPEN with a clean exit (exit $status, see $dir/run.log)"
    fi
}

stale_row() {
    local dir=$out/stale_row
    echo "check_floorplan_aspect  a row under which nothing fails" > "$dir/pending"
    PENDING_FILE="$dir/pending" $openroad_run -db "$placed" scripts/check_floorplan.tcl > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL  aspect .*must leave the pending list" "$dir/run.log"; then
        echo "PASS  stale_row: $(grep "^FAIL  aspect " "$dir/run.log" | cut -c1-120)"
    else
        echo "FAIL  stale_row: a pending row over a passing item did not fail (exit $status, see $dir/run.log)"
    fi
}

run_case utilization_open utilization_open
run_case stale_row stale_row

run_case pin_on_north floorplan_fault pin_on_north pin_sides '
set die [$block getDieArea]
place_pin -pin_name {s_axis_tdata[5]} -layer M5 -location [list [expr {([$die xMin] + [$die xMax]) / 2000.0}] [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.2} -force_to_die_boundary'

run_case valid_pin_east floorplan_fault valid_pin_east pin_order '
set die [$block getDieArea]
place_pin -pin_name s_axis_tvalid -layer M5 -location [list [expr {[$die xMax] / 1000.0 - 1.0}] 0] -pin_size {0.024 0.2} -force_to_die_boundary'

run_case macro_overlap floorplan_fault macro_overlap macros '
set history [first_instance fakeram_256x128]
set buffer [first_instance fakeregfile_128x64]
$buffer setPlacementStatus PLACED
$buffer setLocation {*}[$history getLocation]'

run_case macro_rotated floorplan_fault macro_rotated orientation '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}'

run_case macro_nudged floorplan_fault macro_nudged halo '
set history [first_instance fakeram_256x128]
lassign [$history getLocation] x y
$history setPlacementStatus PLACED
$history setLocation $x [expr {$y - 1000}]'

run_case narrow_channel floorplan_fault narrow_channel channels '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 6000}] $y
        break
    }
}'

run_case loose_supply floorplan_fault loose_supply supplies '
[[first_instance INV*] findITerm VDD] disconnect'

run_case gate_tied_low floorplan_fault gate_tied_low clock_gates '
set gate [first_instance ICG*]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low'

run_case plain_flop floorplan_fault plain_flop scan_flops '
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_flop]
$flop setLocation {*}[[first_instance SDFH*] getLocation]
$flop setPlacementStatus PLACED'

run_case broken_chain floorplan_fault broken_chain chains '
[[first_instance SDFH*] findITerm SI] disconnect'

run_case layer_m9 floorplan_fault layer_m9 layers '
$block setMaxRoutingLayer 9'

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

finish_cases
