# ------------------------------------------------------------------
# ci.mk  Landing checks through placement and scan stitching
# ------------------------------------------------------------------

CI_DIR     := build/ci
CI_PLACED  ?= build/flow/stitch.odb
CI_THREADS := 2
CI_CONFIG  := signoff/rlm_sinr.toml
CI_LOGS    := $(addprefix build/flow/logs/,floorplan.log pdn.log scan_swap.log global_place.log place.log scan_stitch.log)

.PHONY: ci ci-signoff ci-place ci-log ci-early ci-floorplan ci-faults

# Every check runs even after another one fails, so that one landing
# shows all its faults. The target still fails if any of them did.
ci:
	$(MAKE) -k -j 2 ci-signoff ci-log ci-early ci-floorplan ci-faults

# ------------------------------------------------------------------
# Sign-off front end
# ------------------------------------------------------------------

ci-signoff:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/signoff

# ------------------------------------------------------------------
# Flow through placement and scan stitching
# ------------------------------------------------------------------

# The chains are stitched by location after legal placement, so the
# flow runs one stage past global placement to give a database with
# chains. Both stages take about a minute.
ci-place:
	mkdir -p $(CI_DIR)
	bash -o pipefail -c '$(MAKE) stitch 2>&1 | tee $(CI_DIR)/flow.log'

# The stage logs are read as well, because a stage that is up to date
# prints nothing in this run.
ci-log: ci-place
	tclsh scripts/check_flow_log.tcl $(CI_DIR)/flow.log $(CI_LOGS)

ci-early: ci-place
	signoff run $(CI_CONFIG) --early $(CI_PLACED) -j $(CI_THREADS) --out $(CI_DIR)/early

# ------------------------------------------------------------------
# Own checks on the placed database
# ------------------------------------------------------------------

ci-floorplan: ci-place
	bash -o pipefail -c 'openroad -no_init -exit -threads $(CI_THREADS) -db $(CI_PLACED) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/floorplan.log'

ci-faults: ci-place
	bash scripts/test_checks.sh $(CI_PLACED) $(CI_DIR)/faults
	bash scripts/test_sim_checks.sh $(CI_DIR)/sim_faults $(CI_DIR)/sim
	bash scripts/test_handoff_checks.sh $(CI_PLACED) $(CI_DIR)/handoff_faults
