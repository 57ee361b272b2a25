#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_backend_checks.sh  Back-end checks must fail on broken inputs
# ------------------------------------------------------------------

set -uo pipefail

flow=${1:-build/flow}
out=${2:-build/backend_faults}
rm -rf "$out"
mkdir -p "$out"
openroad_run="openroad -no_init -exit -threads 2"
tested=0
failed=0

# Each case runs the check twice, as is and on the broken input. The
# first run must pass and the second must fail.
expect() {
    local name=$1 clean_status=$2 fault_status=$3
    tested=$((tested + 1))
    if [ "$clean_status" -eq 0 ] && [ "$fault_status" -ne 0 ]; then
        echo "PASS  $name fails only on the broken input"
    else
        echo "FAIL  $name: clean run exit $clean_status, broken run exit $fault_status"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

$openroad_run -db "$flow/final.odb" scripts/check_slvt.tcl > "$out/slvt_clean.log" 2>&1
clean=$?
cat > "$out/slvt_fault.tcl" <<'TCL'
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem] && ![regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
source scripts/check_slvt.tcl
TCL
$openroad_run -db "$flow/final.odb" "$out/slvt_fault.tcl" > "$out/slvt_fault.log" 2>&1
expect "check_slvt (every LVT cell swapped for SLVT)" $clean $?

# ------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------

SPEF="$flow/final.spef" $openroad_run -db "$flow/final.odb" scripts/check_skew.tcl > "$out/skew_clean.log" 2>&1
clean=$?
cat > "$out/skew_fault.tcl" <<'TCL'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [$block findNet clk]
        break
    }
}
source scripts/check_skew.tcl
TCL
SPEF="$flow/final.spef" $openroad_run -db "$flow/final.odb" "$out/skew_fault.tcl" > "$out/skew_fault.log" 2>&1
expect "check_skew (one flop clocked from the root net)" $clean $?

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

FLOORPLAN_DB="$flow/scan.odb" FINAL_DB="$flow/final.odb" \
    $openroad_run scripts/check_utilization.tcl > "$out/utilization_clean.log" 2>&1
clean=$?
cat > "$out/utilization_cut.tcl" <<TCL
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {![[\$inst getMaster] isBlock]} { odb::dbInst_destroy \$inst }
}
write_db $out/cut.odb
TCL
$openroad_run -db "$flow/final.odb" "$out/utilization_cut.tcl" > "$out/utilization_cut.log" 2>&1
FLOORPLAN_DB="$flow/scan.odb" FINAL_DB="$out/cut.odb" \
    $openroad_run scripts/check_utilization.tcl > "$out/utilization_fault.log" 2>&1
expect "check_utilization (final database without its standard cells)" $clean $?

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# A clock gate whose SE is held low stops the shift clock of its
# registers whenever the functional enable is low.
scripts/scan_shift_sim "$flow/final.v" --out "$out/scan_clean" > "$out/scan_clean.log" 2>&1
clean=$?
gate=$(grep -o '^ *ICGx[0-9a-zA-Z_]* [^ (]*' "$flow/final.v" | head -1 | awk '{print $2}' | sed 's/^\\//')
scripts/scan_shift_sim "$flow/final.v" --out "$out/scan_fault" --tie-gate-se "$gate" > "$out/scan_fault.log" 2>&1
expect "scan_shift_sim (SE of $gate held low)" $clean $?

echo "test_backend_checks: $tested cases, $failed failed"
[ "$failed" -eq 0 ]
