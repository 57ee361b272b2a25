# ------------------------------------------------------------------
# backend.mk  Scan stitch through GDS, ECO and sign-off
# ------------------------------------------------------------------

.PHONY: stitch cts groute grepair route finish eco signoff-run signoff backend-checks test-backend-checks

BACKEND_COMMON := $(CONFIG) flow/backend_common.tcl
SIGNOFF_CONFIG := signoff/rlm_sinr.toml
SIGNOFF_FLAGS  ?=

# Runs one stage script on the previous stage's database
define backend_stage
	INPUT_DB=$(1) OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/$(2).log flow/$(2).tcl
endef

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

$(FLOW)/stitch.stamp: $(FLOW)/placed.odb FORCE
	$(call stamp,$(CONFIG) flow/scan_stitch.tcl $(FLOW)/placed.odb)

$(FLOW)/stitch.odb: $(FLOW)/stitch.stamp
	$(call backend_stage,$(FLOW)/placed.odb,scan_stitch)

stitch: $(FLOW)/stitch.odb

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

$(FLOW)/cts.stamp: $(FLOW)/stitch.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/cts.tcl flow/clock_balance.tcl $(SDC_FILES) $(FLOW)/stitch.odb)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(call backend_stage,$(FLOW)/stitch.odb,cts)
	@cat $(REPORTS)/cts.timing.txt

cts: $(FLOW)/cts.odb

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

$(FLOW)/groute.stamp: $(FLOW)/cts.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/groute.tcl flow/groute_layers.tcl flow/clock_balance.tcl $(SDC_FILES) $(FLOW)/cts.odb)

$(FLOW)/groute.odb: $(FLOW)/groute.stamp
	$(call backend_stage,$(FLOW)/cts.odb,groute)
	@cat $(REPORTS)/groute.timing.txt

groute: $(FLOW)/groute.odb

$(FLOW)/grepair.stamp: $(FLOW)/groute.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/grepair.tcl flow/groute_layers.tcl $(SDC_FILES) $(FLOW)/groute.odb)

$(FLOW)/grepair.odb: $(FLOW)/grepair.stamp
	$(call backend_stage,$(FLOW)/groute.odb,grepair)
	@cat $(REPORTS)/grepair.timing.txt

grepair: $(FLOW)/grepair.odb

$(FLOW)/route.stamp: $(FLOW)/grepair.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/droute.tcl $(FLOW)/grepair.odb)

$(FLOW)/route.odb: $(FLOW)/route.stamp
	$(call backend_stage,$(FLOW)/grepair.odb,droute)

route: $(FLOW)/route.odb

# ------------------------------------------------------------------
# Fill, extraction, views and ECO
# ------------------------------------------------------------------

$(FLOW)/finish.stamp: $(FLOW)/route.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/finish.tcl $(SDC_FILES) $(FLOW)/route.odb)

$(FLOW)/finish.odb: $(FLOW)/finish.stamp
	$(call backend_stage,$(FLOW)/route.odb,finish)
	@cat $(REPORTS)/finish.timing.txt

finish: $(FLOW)/finish.odb

# The repair round's setup gain does not survive the route of its block,
# which moves every wire: signoff-10 went from the round's -46.9 ps to
# -86.7 ps extracted and ended at -35.5 ps with a hold miss, where
# signoff-9 without the round ended at -26.5 ps with hold met. The round
# therefore leaves setup to the final stage's Vt swaps. The default,
# ECO_REPAIR = hold, repairs hold (with slew and capacitance) and moves
# clock pins that are out of place on the extracted block: on
# signoff-14's block it took the head of chain 2 from 59.9 ps of port
# skew to within the limit and the history SRAM's inputs from -14.6 ps
# of hold at FF to met (run signoff-15). ECO_REPAIR = slew repairs slew
# and capacitance alone, as signoff-13 did (run eco-s1), ECO_REPAIR = 1
# setup too, and ECO_REPAIR = 0 leaves the round out.
ECO_REPAIR ?= hold

$(FLOW)/eco.stamp: $(FLOW)/finish.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl flow/vt_swap.tcl $(SDC_FILES) $(FLOW)/finish.odb,ECO_REPAIR=$(ECO_REPAIR))

# The ECO stage writes its views whether or not it had a violation to
# mend, and the final stage always writes the sign-off views from them.
# The round writes eco_round.odb, and the route of its block runs in a
# session of its own.
$(FLOW)/eco.odb: $(FLOW)/eco.stamp
	ECO_REPAIR=$(ECO_REPAIR) INPUT_DB=$(FLOW)/finish.odb OUTPUT_DB=$(FLOW)/eco_round.odb REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl
	INPUT_DB=$(FLOW)/eco_round.odb ROUTED_DB=$(FLOW)/finish.odb OUTPUT_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/eco_route.log flow/eco_route.tcl
	@cat $(REPORTS)/eco.timing.txt

# A second round runs on the routed block of the first. The first
# round's clock moves and its route change the clock nets it touched,
# which it can only estimate: in signoff-15 its block came out of the
# route with hold at FF at -7.1 ps on scan inputs whose capture clock
# passes such a net, and -2.6 ps after the final stage's swaps. The
# second round repairs them on the extracted block, and its route keeps
# the guides of every net it leaves. With nothing to mend it copies the
# first round's block and routes nothing. Its reports and views carry
# the name eco2.
$(FLOW)/eco2.stamp: $(FLOW)/eco.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl flow/vt_swap.tcl $(SDC_FILES) $(FLOW)/eco.odb,ECO_REPAIR=$(ECO_REPAIR))

$(FLOW)/eco2.odb: $(FLOW)/eco2.stamp
	@mkdir -p $(REPORTS)/eco2
	ECO_REPAIR=$(ECO_REPAIR) INPUT_DB=$(FLOW)/eco.odb OUTPUT_DB=$(FLOW)/eco2_round.odb REPORT_DIR=$(REPORTS)/eco2 \
	    $(OPENROAD) -log $(LOGS)/eco2.log flow/eco.tcl
	INPUT_DB=$(FLOW)/eco2_round.odb ROUTED_DB=$(FLOW)/eco.odb OUTPUT_DB=$@ REPORT_DIR=$(REPORTS)/eco2 \
	    $(OPENROAD) -log $(LOGS)/eco2_route.log flow/eco_route.tcl
	@cat $(REPORTS)/eco2/eco.timing.txt

$(FLOW)/final.stamp: $(FLOW)/eco2.odb FORCE
	$(call stamp,$(BACKEND_COMMON) flow/final.tcl flow/vt_swap.tcl $(SDC_FILES) $(FLOW)/eco2.odb)

$(FLOW)/final.odb: $(FLOW)/final.stamp
	$(call backend_stage,$(FLOW)/eco2.odb,final)
	@cat $(REPORTS)/final.timing.txt

$(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/final.spef: $(FLOW)/final.odb
	@test -s $@

eco: $(FLOW)/final.odb

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-run: $(FLOW)/final.odb $(FLOW)/final.gds $(FLOW)/synth.v
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG)

# The project's own checks on the final database, each run even when
# another one fails
BACKEND_CHECKS := check-utilization check-slvt check-skew scan-shift-sim broadcast-report latency reset-sim

.PHONY: $(filter check-%,$(BACKEND_CHECKS)) scan-shift-sim

backend-checks: $(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/final.spef
	$(MAKE) -k $(BACKEND_CHECKS)

check-utilization:
	FLOORPLAN_DB=$(FLOW)/scan.odb FINAL_DB=$(FLOW)/final.odb \
	    $(OPENROAD) -log $(LOGS)/check_utilization.log scripts/check_utilization.tcl

check-slvt:
	$(OPENROAD) -log $(LOGS)/check_slvt.log -db $(FLOW)/final.odb scripts/check_slvt.tcl

check-skew:
	SPEF=$(FLOW)/final.spef $(OPENROAD) -log $(LOGS)/check_skew.log -db $(FLOW)/final.odb scripts/check_skew.tcl

scan-shift-sim:
	set -o pipefail; scripts/scan_shift_sim $(FLOW)/final.v --out build/scan_sim 2>&1 | tee $(LOGS)/scan_shift_sim.log

# Both halves run even when the first fails, and either failure fails.
signoff:
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) backend-checks || status=1; \
	exit $$status

test-backend-checks: $(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/final.spef
	bash scripts/test_backend_checks.sh
