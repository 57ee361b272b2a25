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
groups=${FAULT_GROUPS:-broadcast views power}
rm -rf "$out"
mkdir -p "$out"
openroad_run="openroad -no_init -exit -threads 2"
source "$(dirname "$0")/fault_cases.sh"

# The view and power cases need a routed database and its views, so
# CI, which stops at placement, names only the broadcast group.
for group in $groups; do
    case $group in
        broadcast|views|power) ;;
        *) echo "FAIL  unknown group $group (broadcast, views or power)"; exit 1 ;;
    esac
done

wanted() {
    [[ " $groups " == *" $1 "* ]]
}

for group in broadcast views power; do
    wanted $group || echo "not run  $group cases, as FAULT_GROUPS is '$groups'"
done

# Runs report_broadcast.tcl on the database after an edit in memory, so
# the database itself is never written.
run_report() {
    local name=$1 edit=$2
    shift 2
    cat > "$out/$name/case.tcl" <<TCL
set block [ord::get_db_block]
$edit
source scripts/report_broadcast.tcl
TCL
    env SPEF="$spef" REPORT_DIR="$out/$name" "$@" \
        $openroad_run -db "$database" "$out/$name/case.tcl" > "$out/$name/run.log" 2>&1
}

# The case passes when the report fails with the message expected.
expect_fail() {
    local name=$1 message=$2 edit=$3
    shift 3
    run_report "$name" "$edit" "$@"
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "^FAIL  broadcast .*$message" "$out/$name/run.log"; then
        echo "PASS  $name: $(grep -m1 '^FAIL  broadcast' "$out/$name/run.log" | cut -c1-140)"
    else
        echo "FAIL  $name: exit $status without a FAIL line on '$message' (see $out/$name/run.log)"
    fi
}

# ------------------------------------------------------------------
# Database as it is
# ------------------------------------------------------------------

# The seven advance copies and the broadcast must each hold a row with
# figures, and the exit status must follow the sign of the slack in them.
clean() {
    local name=$1 mode=$2
    run_report "$name" "" MODE="$mode"
    local status=$?
    local log=$out/$name/run.log
    local rows negative numeric
    rows=$(awk '$1 ~ /^(u_[a-z_]+\.)?advance$/ || $1 == "u_engine.broadcast"' "$out/$name/broadcast_$mode.txt" 2>/dev/null)
    negative=$(echo "$rows" | awk 'NF == 10 && ($9 < 0 || $10 < 0)' | wc -l)
    numeric=$(echo "$rows" | awk 'NF == 10 && $9 ~ /^-?[0-9]+\.[0-9]$/ && $10 ~ /^-?[0-9]+\.[0-9]$/' | wc -l)
    if [ "$numeric" -ne 8 ] || ! grep -q "^rlm_sinr .* $mode mode" "$log"; then
        echo "FAIL  $name: the $mode report lacks a row or a figure (see $log)"
    elif [ "$negative" -gt 0 ] && [ "$status" -ne 0 ] && grep -q "^FAIL  broadcast  $mode mode: .*negative slack" "$log"; then
        echo "PASS  $name: negative slack reported, exit $status: $(grep -m1 '^FAIL' "$log" | cut -c1-100)"
    elif [ "$negative" -eq 0 ] && [ "$status" -eq 0 ] && grep -q "^PASS  broadcast  $mode mode" "$log"; then
        echo "PASS  $name: every $mode slack non-negative, exit 0"
    else
        echo "FAIL  $name: $negative rows with negative slack but exit $status (see $log)"
    fi
}

# A clock of 5 ns leaves every path positive, so the report must pass
# on any database of the block.
loose_clock() {
    run_report loose_clock "" SDC="$out/loose_sdc/rlm_sinr_func.sdc"
    local status=$?
    if [ $status -eq 0 ] && grep -q '^PASS  broadcast' "$out/loose_clock/run.log"; then
        echo "PASS  loose_clock: report passes at a period of 5000 ps"
    else
        echo "FAIL  loose_clock: exit $status at a period of 5000 ps (see $out/loose_clock/run.log)"
    fi
}

if wanted broadcast; then
    mkdir -p "$out/loose_sdc" "$out/tight_sdc"
    cp constraints/*.sdc "$out/loose_sdc/"
    cp constraints/*.sdc "$out/tight_sdc/"
    sed -i 's/-period 889/-period 5000/' "$out/loose_sdc/rlm_sinr_func.sdc"
    sed -i 's/-period 889/-period 150/' "$out/tight_sdc/rlm_sinr_func.sdc"
    sed -i 's/-period 10000/-period 150/' "$out/tight_sdc/rlm_sinr_shift.sdc"

    run_case clean clean clean func
    run_case clean_shift clean clean_shift shift
    run_case loose_clock loose_clock

    # Broken inputs
    run_case tight_clock expect_fail tight_clock "func mode: .*negative slack" "" SDC="$out/tight_sdc/rlm_sinr_func.sdc"
    run_case tight_shift_clock expect_fail tight_shift_clock "shift mode: .*negative slack" "" \
        MODE=shift SDC="$out/tight_sdc/rlm_sinr_shift.sdc"

    run_case advance_renamed expect_fail advance_renamed "copy u_output.advance of advance not found exactly once" '
foreach inst [$block getInsts] {
    if {[string match {u_output.advance$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename u_output.advance_moved
    }
}'

    run_case advance_all_renamed expect_fail advance_all_renamed "no advance register found" '
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+\.)?advance\$} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename [string map {advance advance_moved} [$inst getName]]
    }
}'

    run_case factor_bit_renamed expect_fail factor_bit_renamed "bit 100 of u_engine.broadcast" '
foreach inst [$block getInsts] {
    if {[string match {u_engine.broadcast\\\[100\\\]$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst rename u_engine.broadcast_moved
    }
}'

    run_case advance_unloaded expect_fail advance_unloaded "no setup slack can be read for the paths from u_smooth_inv.advance" '
foreach inst [$block getInsts] {
    if {[string match {u_smooth_inv.advance$*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
    }
}'

    run_case spef_missing expect_fail spef_missing "not readable" "" SPEF="$out/missing.spef"
fi

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Runs check_handoff.tcl on one view file against the final database
# and judges it.
view_case() {
    local name=$1 verdict=$2 item=$3 view=$4 file=$5 corner=${6:-ss}
    local log=$out/$name/run.log
    env DB="$final_db" SPEF="$final_spef" VIEW=$view VIEW_FILE="$file" VIEW_CORNER=$corner \
        $openroad_run scripts/check_handoff.tcl > "$log" 2>&1
    local status=$?
    if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && grep -q '^check_handoff: .* 0 failed' "$log"; then
        echo "PASS  $name: $(grep -m1 '^check_handoff' "$log")"
    elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && grep -q "^FAIL  [a-z]* *$item " "$log"; then
        echo "PASS  $name: $(grep -m1 "^FAIL  [a-z]* *$item " "$log" | tr -s ' ' | cut -c1-140)"
    else
        echo "FAIL  $name: exit $status, expected $verdict on '$item' (see $log)"
    fi
}

lef=$views/rlm_sinr.lef
netlist=$views/rlm_sinr.v
liberty=$views/rlm_sinr_ss.lib
files=$out/view_files

views_built() {
    [ -n "$final_db" ] && [ -n "$views" ] && [ -s "$lef" ] && [ -s "$netlist" ] && [ -s "$liberty" ]
}

if wanted views && ! views_built; then
    run_case views echo "FAIL  views: FINAL_DB, FINAL_SPEF and VIEWS must name the final database and the built views"
elif wanted views; then
    mkdir -p "$files"
    run_case lef_clean view_case lef_clean PASS "" lef "$lef"

    sed 's/^\(  SIZE \)[0-9.]*/\1250.000/' "$lef" > "$files/outline.lef"
    run_case lef_outline view_case lef_outline FAIL outline lef "$files/outline.lef"

    awk '/^  PIN s_axis_tdata\[5\]$/ {moved = 1} moved && /^ *RECT / {$2 += 0.048; $4 += 0.048; moved = 0; print "        " $0; next} {print}' \
        "$lef" > "$files/pin_moved.lef"
    run_case lef_pin_moved view_case lef_pin_moved FAIL pin_shapes lef "$files/pin_moved.lef"

    awk '/^  PIN m_axis_tdata\[3\]$/ {layer = 1} layer && /LAYER M5/ {sub(/M5/, "M6"); layer = 0} {print}' \
        "$lef" > "$files/pin_layer.lef"
    run_case lef_pin_layer view_case lef_pin_layer FAIL pin_shapes lef "$files/pin_layer.lef"

    # The blocks of scan_in[1] and scan_in[2] change places
    awk '/^  PIN scan_in\[1\]$/ {held = 1} held {block = block $0 "\n"; if ($0 ~ /^  END scan_in\[1\]$/) held = 0; next}
         {print} /^  END scan_in\[2\]$/ {printf "%s", block}' "$lef" > "$files/pin_order.lef"
    run_case lef_pin_order view_case lef_pin_order FAIL pin_order lef "$files/pin_order.lef"

    awk '/^  PIN VDD$/ {supply = 1} supply && /LAYER M8/ {skip = 1; next} skip && /LAYER/ {skip = 0}
         skip {next} {print}' "$lef" > "$files/supply.lef"
    run_case lef_supply view_case lef_supply FAIL supply_VDD lef "$files/supply.lef"

    awk '{print} /^  OBS$/ {getline; print; getline; print; print "    LAYER M9 ;"; print $0}' "$lef" > "$files/obstruction.lef"
    run_case lef_obstruction view_case lef_obstruction FAIL obstruction lef "$files/obstruction.lef"

    run_case netlist_clean view_case netlist_clean PASS "" netlist "$netlist"

    # One instance statement is dropped, from its cell name to the ');'
    awk '!done && /^ [A-Za-z0-9_]+ [^ ]+ +\(/ && /_DFF|DFFHQN|SDFH/ {skip = 1} skip {if (/\);$/) {skip = 0; done = 1}; next} {print}' \
        "$netlist" > "$files/instance.v"
    run_case netlist_instance view_case netlist_instance FAIL instances netlist "$files/instance.v"

    # The setup of s_axis_tvalid moves by 10 ps, past the tolerance
    awk '/pin\("s_axis_tvalid"\)/ {port = 1} port && /setup_rising/ {setup = 1}
         setup && /values\(/ {match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH);
                             sub(value, sprintf("%.5f", value + 10)); setup = 0; port = 0} {print}' \
        "$liberty" > "$files/setup.lib"
    run_case liberty_setup view_case liberty_setup FAIL s_axis_tvalid liberty "$files/setup.lib" ss

    # m_axis_tdata[31] loses its wire load, which moves its arc by 8 ps
    awk '/pin\("m_axis_tdata\[31\]"\)/ {port = 1} port && /capacitance :/ {sub(/[0-9.]+;/, "0.0000;"); port = 0} {print}' \
        "$liberty" > "$files/pin_load.lib"
    run_case liberty_pin_load view_case liberty_pin_load FAIL 'm_axis_tdata\[31\]' liberty "$files/pin_load.lib" ss

    # The slow view handed off as the fast one
    run_case liberty_corner view_case liberty_corner FAIL corner liberty "$liberty" ff
fi

# ------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------

# Both cases must stop the report before any figure is printed.
power_case() {
    local name=$1 activity=$2 message=$3
    local log=$out/$name/run.log
    env DB="$final_db" SPEF="$final_spef" ACTIVITY="$activity" CORNERS=tt REPORT_DIR="$out/$name" \
        $openroad_run scripts/report_power.tcl > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "^FAIL  power .*$message" "$log" && ! grep -q '^TT ' "$log"; then
        echo "PASS  $name: $(grep -m1 '^FAIL  power' "$log" | cut -c1-120)"
    else
        echo "FAIL  $name: exit $status without a FAIL line on '$message' (see $log)"
    fi
}

if wanted power; then
    run_case power_activity_missing power_case power_activity_missing "$out/missing_activity.tcl" "activity .* is not readable"

    # An activity file that sets nothing leaves every pin at a guess
    echo 'namespace eval ::so {}' > "$out/empty_activity.tcl"
    run_case power_activity_empty power_case power_activity_empty "$out/empty_activity.tcl" "have the workload's activity"
fi

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

finish_cases
