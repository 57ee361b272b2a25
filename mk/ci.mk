# ------------------------------------------------------------------
# ci.mk  Landing checks through global placement
# ------------------------------------------------------------------

CI_DIR     := build/ci
CI_PLACED  ?= build/flow/place_global.odb
CI_THREADS := 2
CI_CONFIG  := signoff/rlm_sinr.toml

.PHONY: ci ci-signoff ci-place ci-log ci-early ci-floorplan ci-faults

ci: ci-signoff ci-log ci-early ci-floorplan ci-faults

# ------------------------------------------------------------------
# Sign-off front end
# ------------------------------------------------------------------

ci-signoff:
	signoff run $(CI_CONFIG) --only lock,design,bench -j $(CI_THREADS) --out $(CI_DIR)/signoff

# ------------------------------------------------------------------
# Flow through global placement
# ------------------------------------------------------------------

ci-place:
	mkdir -p $(CI_DIR)
	bash -o pipefail -c '$(MAKE) gpl 2>&1 | tee $(CI_DIR)/gpl.log'

ci-log: ci-place
	tclsh scripts/check_flow_log.tcl $(CI_DIR)/gpl.log

ci-early: ci-place
	signoff run $(CI_CONFIG) --early $(CI_PLACED) -j $(CI_THREADS) --out $(CI_DIR)/early

# ------------------------------------------------------------------
# Own checks on the placed database
# ------------------------------------------------------------------

ci-floorplan: ci-place
	bash -o pipefail -c 'openroad -no_init -exit -threads $(CI_THREADS) -db $(CI_PLACED) scripts/check_floorplan.tcl 2>&1 | tee $(CI_DIR)/floorplan.log'

ci-faults: ci-place
	bash scripts/test_checks.sh $(CI_PLACED) $(CI_DIR)/faults
