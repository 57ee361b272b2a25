#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_handoff_checks.sh  Broadcast report and view checks on faults
# ------------------------------------------------------------------

set -uo pipefail

database=${1:?placed or final database}
out=${2:-build/handoff_faults}
spef=${3:-}
final_db=${FINAL_DB:-}
final_spef=${FINAL_SPEF:-}
views=${VIEWS:-}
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
# Hand-off views
# ------------------------------------------------------------------

# Runs check_handoff.tcl on one view file against the final database.
run_view() {
    local name=$1 view=$2 file=$3 corner=${4:-ss}
    env DB="$final_db" SPEF="$final_spef" VIEW=$view VIEW_FILE="$file" VIEW_CORNER=$corner \
        $openroad_run scripts/check_handoff.tcl > "$out/$name.log" 2>&1
}

expect_view() {
    local name=$1 status=$2 verdict=$3 item=$4
    tested=$((tested + 1))
    if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && grep -q '^check_handoff: .* 0 failed' "$out/$name.log"; then
        echo "PASS  $name: $(grep -m1 '^check_handoff' "$out/$name.log")"
    elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && grep -q "^FAIL  [a-z]* *$item " "$out/$name.log"; then
        echo "PASS  $name: $(grep -m1 "^FAIL  [a-z]* *$item " "$out/$name.log" | tr -s ' ' | cut -c1-140)"
    else
        echo "FAIL  $name: exit $status, expected $verdict on '$item' (see $out/$name.log)"
        failed=$((failed + 1))
    fi
}

lef=$views/rlm_sinr.lef
netlist=$views/rlm_sinr.v
liberty=$views/rlm_sinr_ss.lib
if [ -z "$final_db" ] || [ -z "$views" ] || [ ! -s "$lef" ] || [ ! -s "$netlist" ] || [ ! -s "$liberty" ]; then
    tested=$((tested + 1))
    failed=$((failed + 1))
    echo "FAIL  views: FINAL_DB, FINAL_SPEF and VIEWS must name the final database and the built views"
else
    run_view lef_clean lef "$lef"
    expect_view lef_clean $? PASS ""

    sed 's/^\(  SIZE \)[0-9.]*/\1250.000/' "$lef" > "$out/outline.lef"
    run_view lef_outline lef "$out/outline.lef"
    expect_view lef_outline $? FAIL outline

    awk '/^  PIN s_axis_tdata\[5\]$/ {moved = 1} moved && /^ *RECT / {$2 += 0.048; $4 += 0.048; moved = 0; print "        " $0; next} {print}' \
        "$lef" > "$out/pin_moved.lef"
    run_view lef_pin_moved lef "$out/pin_moved.lef"
    expect_view lef_pin_moved $? FAIL pin_shapes

    awk '/^  PIN m_axis_tdata\[3\]$/ {layer = 1} layer && /LAYER M5/ {sub(/M5/, "M6"); layer = 0} {print}' \
        "$lef" > "$out/pin_layer.lef"
    run_view lef_pin_layer lef "$out/pin_layer.lef"
    expect_view lef_pin_layer $? FAIL pin_shapes

    # The blocks of scan_in[1] and scan_in[2] change places
    awk '/^  PIN scan_in\[1\]$/ {held = 1} held {block = block $0 "\n"; if ($0 ~ /^  END scan_in\[1\]$/) held = 0; next}
         {print} /^  END scan_in\[2\]$/ {printf "%s", block}' "$lef" > "$out/pin_order.lef"
    run_view lef_pin_order lef "$out/pin_order.lef"
    expect_view lef_pin_order $? FAIL pin_order

    awk '/^  PIN VDD$/ {supply = 1} supply && /LAYER M8/ {skip = 1; next} skip && /LAYER/ {skip = 0}
         skip {next} {print}' "$lef" > "$out/supply.lef"
    run_view lef_supply lef "$out/supply.lef"
    expect_view lef_supply $? FAIL supply_VDD

    awk '{print} /^  OBS$/ {getline; print; getline; print; print "    LAYER M9 ;"; print $0}' "$lef" > "$out/obstruction.lef"
    run_view lef_obstruction lef "$out/obstruction.lef"
    expect_view lef_obstruction $? FAIL obstruction

    run_view netlist_clean netlist "$netlist"
    expect_view netlist_clean $? PASS ""

    # One instance statement is dropped, from its cell name to the ');'
    awk '!done && /^ [A-Za-z0-9_]+ [^ ]+ +\(/ && /_DFF|DFFHQN|SDFH/ {skip = 1} skip {if (/\);$/) {skip = 0; done = 1}; next} {print}' \
        "$netlist" > "$out/instance.v"
    run_view netlist_instance netlist "$out/instance.v"
    expect_view netlist_instance $? FAIL instances

    # The setup of s_axis_tvalid moves by 10 ps, past the tolerance
    awk '/pin\("s_axis_tvalid"\)/ {port = 1} port && /setup_rising/ {setup = 1}
         setup && /values\(/ {match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH);
                             sub(value, sprintf("%.5f", value + 10)); setup = 0; port = 0} {print}' \
        "$liberty" > "$out/setup.lib"
    run_view liberty_setup liberty "$out/setup.lib" ss
    expect_view liberty_setup $? FAIL s_axis_tvalid

    # The slow view handed off as the fast one
    run_view liberty_corner liberty "$liberty" ff
    expect_view liberty_corner $? FAIL corner
fi

# ------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------

# Both cases must stop the report before any figure is printed.
run_power() {
    local name=$1 activity=$2
    env DB="$final_db" SPEF="$final_spef" ACTIVITY="$activity" CORNERS=tt REPORT_DIR="$out/$name" \
        $openroad_run scripts/report_power.tcl > "$out/$name.log" 2>&1
}

expect_power_fail() {
    local name=$1 status=$2 message=$3
    tested=$((tested + 1))
    if [ "$status" -ne 0 ] && grep -q "^FAIL  power .*$message" "$out/$name.log" && ! grep -q '^TT ' "$out/$name.log"; then
        echo "PASS  $name: $(grep -m1 '^FAIL  power' "$out/$name.log" | cut -c1-120)"
    else
        echo "FAIL  $name: exit $status without a FAIL line on '$message' (see $out/$name.log)"
        failed=$((failed + 1))
    fi
}

run_power power_activity_missing "$out/missing_activity.tcl"
expect_power_fail power_activity_missing $? "activity .* is not readable"

# An activity file that sets nothing leaves every pin at a guess
echo 'namespace eval ::so {}' > "$out/empty_activity.tcl"
run_power power_activity_empty "$out/empty_activity.tcl"
expect_power_fail power_activity_empty $? "have the workload's activity"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

echo "$((tested - failed)) passed, $failed failed"
[ $failed -eq 0 ]
