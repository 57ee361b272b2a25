# ------------------------------------------------------------------
# ci.mk  Landing checks through placement and scan stitching
# ------------------------------------------------------------------

CI_DIR     := build/ci
CI_PLACED  ?= build/flow/stitch.odb
CI_CONFIG  := signoff/rlm_sinr.toml
CI_LOGS    := $(addprefix build/flow/logs/,floorplan.log pdn.log scan_swap.log global_place.log place.log scan_stitch.log)
CI_STAGES  := synth floorplan pdn scan gpl place stitch

# ------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------

# Counts for the 15 cores of the CI machine. They are fixed numbers,
# never taken from the machine, so that a landing repeats anywhere.
# The sign-off front end shares the cores with synthesis, which runs on
# one, and the checks on the placed database share them at the end.
CI_JOBS          := 8
CI_SIGNOFF_JOBS  := 6
CI_FLOW_THREADS  := 8
CI_EARLY_JOBS    := 6
CI_FAULT_JOBS    := 4
CI_HANDOFF_JOBS  := 3
CI_SIM_JOBS      := 3
CI_CHECK_THREADS := 2

# Prefix of a recipe line that prints the wall time of its command
CI_TIMED = TIMEFORMAT='time  $@  %0R s'; time

.PHONY: ci ci-signoff ci-place ci-log ci-early ci-floorplan ci-faults ci-sim-faults ci-handoff-faults ci-sim-slices

# Every check runs even after another one fails, so that one landing
# shows all its faults. The target still fails if any of them did.
ci:
	$(CI_TIMED) $(MAKE) -k -j $(CI_JOBS) ci-signoff ci-sim-faults ci-sim-slices ci-log ci-early ci-floorplan ci-faults ci-handoff-faults

# ------------------------------------------------------------------
# Sign-off front end
# ------------------------------------------------------------------

ci-signoff:
	$(CI_TIMED) signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/signoff

# The bench at 14 and 24 slices, in its own folder
ci-sim-slices:
	$(CI_TIMED) $(MAKE) --no-print-directory sim-slices SIM_DIR=$(CI_DIR)/slices

# ------------------------------------------------------------------
# Flow through placement and scan stitching
# ------------------------------------------------------------------

# The chains are stitched by location after legal placement, so the
# flow runs one stage past global placement to give a database with
# chains. Each stage is made on its own to time it.
ci-place:
	mkdir -p $(CI_DIR)
	bash -o pipefail -c 'for stage in $(CI_STAGES); do \
	    TIMEFORMAT="time  $$stage  %0R s"; \
	    time $(MAKE) --no-print-directory $$stage THREADS=$(CI_FLOW_THREADS) || exit 1; \
	done 2>&1 | tee $(CI_DIR)/flow.log'

# The stage logs are read as well, because a stage that is up to date
# prints nothing in this run.
ci-log: ci-place
	tclsh scripts/check_flow_log.tcl $(CI_DIR)/flow.log $(CI_LOGS)

ci-early: ci-place
	$(CI_TIMED) signoff run $(CI_CONFIG) --early $(CI_PLACED) -j $(CI_EARLY_JOBS) --out $(CI_DIR)/early

# ------------------------------------------------------------------
# Own checks on the placed database
# ------------------------------------------------------------------

ci-floorplan: ci-place
	bash -o pipefail -c 'openroad -no_init -exit -threads $(CI_CHECK_THREADS) -db $(CI_PLACED) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/floorplan.log'

ci-faults: ci-place
	$(CI_TIMED) env FAULT_JOBS=$(CI_FAULT_JOBS) bash scripts/test_checks.sh $(CI_PLACED) $(CI_DIR)/faults

# The view and power cases need the routed database and its views, so
# make test-handoff-checks runs them outside CI.
ci-handoff-faults: ci-place
	$(CI_TIMED) env FAULT_JOBS=$(CI_HANDOFF_JOBS) FAULT_GROUPS=broadcast \
	    bash scripts/test_handoff_checks.sh $(CI_PLACED) $(CI_DIR)/handoff_faults

# ------------------------------------------------------------------
# Own checks on simulation
# ------------------------------------------------------------------

# These need no placement, so they run beside synthesis.
ci-sim-faults:
	$(CI_TIMED) env FAULT_JOBS=$(CI_SIM_JOBS) bash scripts/test_sim_checks.sh $(CI_DIR)/sim_faults $(CI_DIR)/sim
