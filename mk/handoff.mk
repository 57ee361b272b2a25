# ------------------------------------------------------------------
# handoff.mk  Hand-off views and the broadcast report
# ------------------------------------------------------------------

.PHONY: handoff handoff-checks power-report broadcast-report port-report clock-tree-report test-handoff-checks

HANDOFF        := build/handoff
VIEW_NAME      := rlm_sinr
VIEW_CORNERS   := ss tt ff
HANDOFF_SDC    := rlm_sinr_func.sdc rlm_sinr_shift.sdc rlm_sinr_common.sdc
HANDOFF_VIEWS  := $(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)) \
                  $(addprefix $(HANDOFF)/,$(HANDOFF_SDC))
HANDOFF_FAULTS := build/handoff_faults

# Final database of the run whose views are handed off. The netlist,
# GDS and parasitics are taken from beside it.
HANDOFF_DB     ?= $(FLOW)/final.odb
HANDOFF_RUN    := $(patsubst %/,%,$(dir $(HANDOFF_DB)))
HANDOFF_FILES  := $(addprefix $(HANDOFF_RUN)/final,.gds .v .spef)

# The views and the report take the final stage's files as they stand.
# Those files are never prerequisites here, since that would start the
# whole flow, so a missing one stops the target instead.
define require
	@for file in $(1); do \
	    test -s $$file || { echo "$@: $$file is missing, make $(2) writes it"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------

$(FLOW)/handoff_files.stamp: FORCE
	$(call require,$(HANDOFF_FILES),eco)
	$(call stamp,$(HANDOFF_FILES))

$(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v): $(HANDOFF)/$(VIEW_NAME).%: $(FLOW)/handoff_files.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_RUN)/final.$* $@.part
	mv $@.part $@

# The kit has one set of extraction rules, so the three corners share
# the same parasitics.
$(HANDOFF)/$(VIEW_NAME)_%.spef: $(FLOW)/handoff_files.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_RUN)/final.spef $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

$(FLOW)/handoff_lef.stamp: FORCE
	$(call require,$(HANDOFF_DB),eco)
	$(call stamp,$(CONFIG) flow/handoff_lef.tcl $(HANDOFF_DB))

$(HANDOFF)/$(VIEW_NAME).lef: $(FLOW)/handoff_lef.stamp
	@mkdir -p $(@D)
	INPUT_DB=$(HANDOFF_DB) OUTPUT=$@ \
	    $(OPENROAD) -log $(LOGS)/handoff_lef.log flow/handoff_lef.tcl

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

$(FLOW)/handoff_lib.stamp: FORCE
	$(call require,$(HANDOFF_DB) $(HANDOFF_RUN)/final.spef,eco)
	$(call stamp,$(CONFIG) flow/backend_common.tcl flow/handoff.tcl $(SDC_FILES) $(HANDOFF_DB) $(HANDOFF_RUN)/final.spef)

# One openroad session for each corner
$(HANDOFF)/$(VIEW_NAME)_%.lib: $(FLOW)/handoff_lib.stamp
	@mkdir -p $(@D)
	INPUT_DB=$(HANDOFF_DB) SPEF=$(HANDOFF_RUN)/final.spef VIEW_CORNER=$* OUTPUT=$@ \
	    $(OPENROAD) -log $(LOGS)/handoff_$*.log flow/handoff.tcl

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ------------------------------------------------------------------
# View checks
# ------------------------------------------------------------------

# Each view is compared with the database that it was written from.
# Every check runs, and the target fails if any of them failed.
HANDOFF_CHECK = DB=$(HANDOFF_DB) SPEF=$(HANDOFF_RUN)/final.spef \
                $(OPENROAD) scripts/check_handoff.tcl

handoff-checks: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	@failed=0; \
	VIEW=lef VIEW_FILE=$(HANDOFF)/$(VIEW_NAME).lef $(HANDOFF_CHECK) > $(LOGS)/check_handoff_lef.log 2>&1 || failed=1; \
	VIEW=netlist VIEW_FILE=$(HANDOFF)/$(VIEW_NAME).v $(HANDOFF_CHECK) > $(LOGS)/check_handoff_netlist.log 2>&1 || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	    VIEW=liberty VIEW_CORNER=$$corner VIEW_FILE=$(HANDOFF)/$(VIEW_NAME)_$$corner.lib $(HANDOFF_CHECK) \
	        > $(LOGS)/check_handoff_$$corner.log 2>&1 || failed=1; \
	done; \
	grep -h '^PASS\|^FAIL\|^check_handoff' $(LOGS)/check_handoff_lef.log $(LOGS)/check_handoff_netlist.log \
	    $(VIEW_CORNERS:%=$(LOGS)/check_handoff_%.log); \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Power by group and corner
# ------------------------------------------------------------------

# The activity is that of the sustained workload on the final netlist.
# A sign-off power run writes it as Tcl, and a VCD or SAIF of the same
# run serves too.
POWER_ACTIVITY ?= build/signoff/rlm_sinr/activity/activity.tcl

# Structure and arrivals of the clock tree at each corner, for the
# specification's clocking section
clock-tree-report:
	$(call require,$(HANDOFF_DB) $(HANDOFF_RUN)/final.spef,signoff)
	@mkdir -p $(LOGS)
	for corner in SS TT FF; do \
	    CORNER=$$corner SPEF=$(HANDOFF_RUN)/final.spef $(OPENROAD) -log $(LOGS)/clock_tree_$$corner.log \
	        -db $(HANDOFF_DB) scripts/report_clock_tree.tcl || exit 1; \
	done

power-report:
	$(call require,$(HANDOFF_DB) $(HANDOFF_RUN)/final.spef $(POWER_ACTIVITY),signoff)
	@mkdir -p $(LOGS)
	DB=$(HANDOFF_DB) SPEF=$(HANDOFF_RUN)/final.spef ACTIVITY=$(POWER_ACTIVITY) REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/report_power.log scripts/report_power.tcl

# ------------------------------------------------------------------
# Advance and broadcast report
# ------------------------------------------------------------------

# Both sign-off modes are reported, each in its own session, and the
# target fails if either of them failed.
BROADCAST_MODES := func shift

broadcast-report:
	$(call require,$(HANDOFF_DB) $(HANDOFF_RUN)/final.spef,eco)
	@mkdir -p $(LOGS)
	@rm -f $(BROADCAST_MODES:%=$(REPORTS)/broadcast_%.txt); \
	failed=0; \
	for mode in $(BROADCAST_MODES); do \
	    DB=$(HANDOFF_DB) SPEF=$(HANDOFF_RUN)/final.spef MODE=$$mode REPORT_DIR=$(REPORTS) \
	        $(OPENROAD) -log $(LOGS)/report_broadcast_$$mode.log scripts/report_broadcast.tcl > /dev/null || failed=1; \
	done; \
	cat $(BROADCAST_MODES:%=$(REPORTS)/broadcast_%.txt); \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Port timing at the clock pin
# ------------------------------------------------------------------

# The figures of the integration notes, in both modes at each corner,
# one session each
PORT_MODES   := func shift
PORT_REPORTS := $(foreach mode,$(PORT_MODES),$(VIEW_CORNERS:%=$(REPORTS)/ports_$(mode)_%.txt))

port-report:
	$(call require,$(HANDOFF_DB) $(HANDOFF_RUN)/final.spef,eco)
	@mkdir -p $(LOGS)
	@rm -f $(PORT_REPORTS); \
	failed=0; \
	for mode in $(PORT_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        DB=$(HANDOFF_DB) SPEF=$(HANDOFF_RUN)/final.spef MODE=$$mode CORNER=$$corner REPORT_DIR=$(REPORTS) \
	            $(OPENROAD) -log $(LOGS)/report_ports_$${mode}_$$corner.log scripts/report_ports.tcl > /dev/null || failed=1; \
	    done; \
	done; \
	cat $(PORT_REPORTS); \
	test $$failed -eq 0

test-handoff-checks: $(HANDOFF_VIEWS)
	$(call require,$(HANDOFF_RUN)/placed.odb,place)
	FINAL_DB=$(HANDOFF_DB) FINAL_SPEF=$(HANDOFF_RUN)/final.spef VIEWS=$(HANDOFF) \
	    bash scripts/test_handoff_checks.sh $(HANDOFF_RUN)/placed.odb $(HANDOFF_FAULTS)
