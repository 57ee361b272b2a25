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
source "$(dirname "$0")/fault_cases.sh"

# Both checks must pass on the good inputs, or the faults show nothing
clean() {
    local name=$1 summary=$2
    shift 2
    local log=$out/$name/run.log
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL  $name: fails on the good input (exit $status, see $log)"
    else
        echo "PASS  $name: $(grep -m1 "$summary" "$log" | cut -c1-120)"
    fi
}

# ------------------------------------------------------------------
# Latency check
# ------------------------------------------------------------------

# The bound is missed in the runs with falling RB lengths, so the check
# fails on the good runs too. Those runs must still all pass the bench
# and give their figures, and the workload runs must stay in bound, so
# that the planted faults below are seen against them.
good_latency() {
    local name=$1
    local log=$out/$name/run.log
    make --no-print-directory latency SIM_DIR="$sim_dir" > "$log" 2>&1
    if grep -q '^latency: factor_max [0-9]' "$log" \
        && grep -q '^PASS  case=workload,then=workload12  ' "$log" \
        && ! grep -q 'did not pass\|no log\|no LATENCY line\|unreadable line\|LATENCY lines' "$log"; then
        echo "PASS  $name: $(grep -m1 '^latency:' "$log" | cut -c1-120)"
    else
        echo "FAIL  $name: the runs did not all give a figure, or workload left the bound (see $log)"
    fi
}

# The reset cases below need nothing from the latency runs, so they
# take the other slots while the bench builds.
run_case good_latency good_latency good_latency
latency_pid=$case_pid

# Each fault edits a copy of the logs of the runs just made.
latency_fault() {
    local name=$1 expect=$2 edit=$3
    local dir=$out/$name/logs
    mkdir -p "$dir"
    cp "$logs"/run.*.log "$dir/"
    if ! (cd "$dir" && eval "$edit"); then
        echo "FAIL  $name: the fault could not be planted (see $dir)"
        return
    fi
    python3 scripts/check_latency "$dir" > "$out/$name/check" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q "$expect" "$out/$name/check"; then
        echo "FAIL  $name: check_latency did not report it (exit $status, see $out/$name/check)"
    else
        echo "PASS  $name: $(grep -m1 "$expect" "$out/$name/check" | cut -c1-120 | tr -s ' ')"
    fi
}

# ------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------

run_case clean_reset clean clean_reset '^reset_sim PASS' bash scripts/reset_sim --out "$out/clean_reset/sim"

reset_never() {
    local dir=$out/reset_never
    bash scripts/reset_sim --out "$dir/sim" +reset_cycles=0 > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q '^reset_sim FAIL' "$dir/run.log"; then
        echo "FAIL  reset_never: reset_sim passed with rst_n never low (exit $status, see $dir/run.log)"
    else
        echo "PASS  reset_never: $(grep -m1 '^fault:' "$dir/run.log" | cut -c1-120)"
    fi
}

run_case reset_never reset_never

# ------------------------------------------------------------------
# Latency faults
# ------------------------------------------------------------------

wait "$latency_pid"

run_case latency_58 latency_fault latency_58 '^FAIL  case=workload,then=workload12  .* max 58 ' \
    "sed -i 's/^LATENCY factor_max [0-9]*/LATENCY factor_max 58/' 'run.case=workload,then=workload12.log'"

run_case line_deleted latency_fault line_deleted '^FAIL  case=bank,then=buffer_fill .*no LATENCY line' \
    "sed -i '/^LATENCY /d' 'run.case=bank,then=buffer_fill.log'"

run_case line_garbled latency_fault line_garbled '^FAIL  case=config,then=config_behind .*unreadable line' \
    "sed -i 's/^LATENCY factor_max \\([0-9]*\\).*/LATENCY factor_max \\1/' 'run.case=config,then=config_behind.log'"

run_case log_missing latency_fault log_missing '^FAIL  case=extremes,then=occasion_pairs .*no log' \
    "rm 'run.case=extremes,then=occasion_pairs.log'"

run_case no_loads latency_fault no_loads '^FAIL  no run loaded a factor' \
    "sed -i 's/^LATENCY factor_max [0-9]* loads [0-9]*/LATENCY factor_max 0 loads 0/' run.*.log"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

finish_cases
