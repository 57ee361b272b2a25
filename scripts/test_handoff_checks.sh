#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_handoff_checks.sh  Broadcast report must fail on broken inputs
# ------------------------------------------------------------------

set -uo pipefail

database=${1:?placed or final database}
out=${2:-build/handoff_faults}
spef=${3:-}
rm -rf "$out"
mkdir -p "$out"
openroad_run="openroad -no_init -exit -threads 2"
tested=0
failed=0

# Runs report_broadcast.tcl on the database after an edit in memory, so
# the database itself is never written.
run_report() {
    local name=$1 edit=$2
    shift 2
    mkdir -p "$out/$name"
    cat > "$out/$name.tcl" <<TCL
set block [ord::get_db_block]
$edit
source scripts/report_broadcast.tcl
TCL
    env SPEF="$spef" REPORT_DIR="$out/$name" "$@" \
        $openroad_run -db "$database" "$out/$name.tcl" > "$out/$name.log" 2>&1
}

# The case passes when the report fails with the message expected.
expect_fail() {
    local name=$1 status=$2 message=$3
    tested=$((tested + 1))
    if [ "$status" -ne 0 ] && grep -q "^FAIL  broadcast .*$message" "$out/$name.log"; then
        echo "PASS  $name: $(grep -m1 '^FAIL  broadcast' "$out/$name.log" | cut -c1-140)"
    else
        echo "FAIL  $name: exit $status without a FAIL line on '$message' (see $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------
# Database as it is
# ------------------------------------------------------------------

# The seven advance copies and the broadcast must each hold a row with
# figures, and the exit status must follow the sign of the slack in them.
run_report clean ""
status=$?
tested=$((tested + 1))
rows=$(awk '$1 ~ /^(u_[a-z_]+\.)?advance$/ || $1 == "u_engine.broadcast"' "$out/clean/broadcast.txt" 2>/dev/null)
negative=$(echo "$rows" | awk 'NF == 10 && ($9 < 0 || $10 < 0)' | wc -l)
numeric=$(echo "$rows" | awk 'NF == 10 && $9 ~ /^-?[0-9]+\.[0-9]$/ && $10 ~ /^-?[0-9]+\.[0-9]$/' | wc -l)
if [ "$numeric" -ne 8 ]; then
    echo "FAIL  clean: the report lacks a row or a figure (see $out/clean.log)"
    failed=$((failed + 1))
elif [ "$negative" -gt 0 ] && [ "$status" -ne 0 ] && grep -q '^FAIL  broadcast .*negative slack' "$out/clean.log"; then
    echo "PASS  clean: negative slack reported, exit $status: $(grep -m1 '^FAIL' "$out/clean.log" | cut -c1-100)"
elif [ "$negative" -eq 0 ] && [ "$status" -eq 0 ] && grep -q '^PASS  broadcast' "$out/clean.log"; then
    echo "PASS  clean: every slack non-negative, exit 0"
else
    echo "FAIL  clean: $negative rows with negative slack but exit $status (see $out/clean.log)"
    failed=$((failed + 1))
fi

# A clock of 5 ns leaves every path positive, so the report must pass
# on any database of the block.
mkdir -p "$out/loose_sdc"
cp constraints/*.sdc "$out/loose_sdc/"
sed -i 's/-period 889/-period 5000/' "$out/loose_sdc/rlm_sinr_func.sdc"
run_report loose_clock "" SDC="$out/loose_sdc/rlm_sinr_func.sdc"
status=$?
tested=$((tested + 1))
if [ $status -eq 0 ] && grep -q '^PASS  broadcast' "$out/loose_clock.log"; then
    echo "PASS  loose_clock: report passes at a period of 5000 ps"
else
    echo "FAIL  loose_clock: exit $status at a period of 5000 ps (see $out/loose_clock.log)"
    failed=$((failed + 1))
fi

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

mkdir -p "$out/tight_sdc"
cp constraints/*.sdc "$out/tight_sdc/"
sed -i 's/-period 889/-period 150/' "$out/tight_sdc/rlm_sinr_func.sdc"
run_report tight_clock "" SDC="$out/tight_sdc/rlm_sinr_func.sdc"
expect_fail tight_clock $? "negative slack"

run_report advance_renamed '
foreach inst [$block getInsts] {
    if {[string match {u_output.advance$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename u_output.advance_moved
    }
}'
expect_fail advance_renamed $? "copy u_output.advance of advance not found exactly once"

run_report advance_all_renamed '
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+\.)?advance\$} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename [string map {advance advance_moved} [$inst getName]]
    }
}'
expect_fail advance_all_renamed $? "no advance register found"

run_report factor_bit_renamed '
foreach inst [$block getInsts] {
    if {[string match {u_engine.broadcast\\\[100\\\]$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename u_engine.broadcast_moved
    }
}'
expect_fail factor_bit_renamed $? "bit 100 of u_engine.broadcast"

run_report advance_unloaded '
foreach inst [$block getInsts] {
    if {[string match {u_smooth_inv.advance$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
    }
}'
expect_fail advance_unloaded $? "no setup slack can be read for the paths from u_smooth_inv.advance"

run_report spef_missing "" SPEF="$out/missing.spef"
expect_fail spef_missing $? "not readable"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

echo "$((tested - failed)) passed, $failed failed"
[ $failed -eq 0 ]
