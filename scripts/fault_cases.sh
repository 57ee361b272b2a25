# ------------------------------------------------------------------
# fault_cases.sh  Parallel runner for the fault case scripts
# ------------------------------------------------------------------

# Sourced by the test scripts, which set $out first. Each case runs in
# the background with its files in $out/NAME and prints one verdict
# line. FAULT_JOBS cases run at a time, and it is given as a fixed
# number so that a run repeats on any machine.
fault_jobs=${FAULT_JOBS:-1}
fault_cases=()
case_pid=

# Job limit
wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$fault_jobs" ]; do
        wait -n
    done
}

# Starts one case, as run_case NAME COMMAND [ARGUMENTS]
run_case() {
    local name=$1
    shift
    wait_for_slot
    fault_cases+=("$name")
    mkdir -p "$out/$name"
    "$@" > "$out/$name/verdict" 2>&1 &
    case_pid=$!
}

# Every case is waited for and its verdict printed in the order of the
# script. A verdict other than one PASS line counts as failed, so a
# case that dies before its judgement still fails the script.
finish_cases() {
    wait
    local name passed=0 failed=0
    for name in "${fault_cases[@]}"; do
        local verdict=$out/$name/verdict
        if [ "$(wc -l < "$verdict")" -eq 1 ] && grep -q "^PASS  $name: " "$verdict"; then
            passed=$((passed + 1))
            cat "$verdict"
        else
            failed=$((failed + 1))
            grep -q "^FAIL  $name: " "$verdict" || echo "FAIL  $name: no verdict (see $verdict)"
            cat "$verdict"
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
