#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_sim_checks.sh  Latency and reset checks must fail on faults
# ------------------------------------------------------------------

set -uo pipefail

out=${1:-build/sim_faults}
sim_dir=${2:-build/sim}
logs=$sim_dir/latency
rm -rf "$out"
mkdir -p "$out"
tested=0
failed=0

# Both checks must pass on the good inputs, or the faults show nothing
clean() {
    local name=$1 log=$2 summary=$3
    shift 3
    tested=$((tested + 1))
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL  $name: fails on the good input (exit $status, see $log)"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep -m1 "$summary" "$log" | cut -c1-120)"
    fi
}

# ------------------------------------------------------------------
# Latency check
# ------------------------------------------------------------------

clean clean_latency "$out/latency_runs.log" '^latency:' make --no-print-directory latency SIM_DIR="$sim_dir"

# Each fault edits a copy of the logs of the runs just made.
latency_fault() {
    local name=$1 expect=$2 edit=$3
    tested=$((tested + 1))
    mkdir -p "$out/$name"
    cp "$logs"/run.*.log "$out/$name/"
    if ! (cd "$out/$name" && eval "$edit"); then
        echo "FAIL  $name: the fault could not be planted (see $out/$name)"
        failed=$((failed + 1))
        return
    fi
    python3 scripts/check_latency "$out/$name" > "$out/$name.check" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q "$expect" "$out/$name.check"; then
        echo "FAIL  $name: check_latency did not report it (exit $status, see $out/$name.check)"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep -m1 "$expect" "$out/$name.check" | cut -c1-120 | tr -s ' ')"
    fi
}

latency_fault latency_58 '^FAIL  case=falling,then=mixed .* max 58 ' \
    "sed -i 's/^LATENCY factor_max [0-9]*/LATENCY factor_max 58/' 'run.case=falling,then=mixed.log'"

latency_fault line_deleted '^FAIL  case=bank .*no LATENCY line' \
    "sed -i '/^LATENCY /d' 'run.case=bank.log'"

latency_fault line_garbled '^FAIL  case=config .*unreadable line' \
    "sed -i 's/^LATENCY factor_max \\([0-9]*\\).*/LATENCY factor_max \\1/' 'run.case=config.log'"

latency_fault log_missing '^FAIL  case=extremes .*no log' \
    "rm 'run.case=extremes.log'"

latency_fault no_loads '^FAIL  no run loaded a factor' \
    "sed -i 's/^LATENCY factor_max [0-9]* loads [0-9]*/LATENCY factor_max 0 loads 0/' run.*.log"

# ------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------

clean clean_reset "$out/reset_sim.log" '^reset_sim PASS' bash scripts/reset_sim --out "$out/reset_sim"

tested=$((tested + 1))
bash scripts/reset_sim --out "$out/reset_never" +reset_cycles=0 > "$out/reset_never.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q '^reset_sim FAIL' "$out/reset_never.log"; then
    echo "FAIL  reset_never: reset_sim passed with rst_n never low (exit $status, see $out/reset_never.log)"
    failed=$((failed + 1))
else
    echo "PASS  reset_never: $(grep -m1 '^fault:' "$out/reset_never.log" | cut -c1-120)"
fi

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

echo "$((tested - failed)) passed, $failed failed"
[ $failed -eq 0 ]
