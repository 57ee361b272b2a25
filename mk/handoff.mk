# ------------------------------------------------------------------
# handoff.mk  Hand-off views and the broadcast report
# ------------------------------------------------------------------

.PHONY: handoff broadcast-report test-handoff-checks

HANDOFF        := build/handoff
VIEW_NAME      := rlm_sinr
VIEW_CORNERS   := ss tt ff
HANDOFF_SDC    := rlm_sinr_func.sdc rlm_sinr_shift.sdc rlm_sinr_common.sdc
HANDOFF_VIEWS  := $(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v .spef .lef $(VIEW_CORNERS:%=_%.lib)) \
                  $(addprefix $(HANDOFF)/,$(HANDOFF_SDC))
HANDOFF_FAULTS := build/handoff_faults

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
	$(call require,$(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/final.spef,eco)
	$(call stamp,$(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/final.spef)

$(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v .spef): $(HANDOFF)/$(VIEW_NAME).%: $(FLOW)/handoff_files.stamp
	@mkdir -p $(@D)
	cp $(FLOW)/final.$* $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

$(FLOW)/handoff_lef.stamp: FORCE
	$(call require,$(FLOW)/final.odb,eco)
	$(call stamp,$(CONFIG) flow/handoff_lef.tcl $(FLOW)/final.odb)

$(HANDOFF)/$(VIEW_NAME).lef: $(FLOW)/handoff_lef.stamp
	@mkdir -p $(@D)
	INPUT_DB=$(FLOW)/final.odb OUTPUT=$@ \
	    $(OPENROAD) -log $(LOGS)/handoff_lef.log flow/handoff_lef.tcl

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

$(FLOW)/handoff_lib.stamp: FORCE
	$(call require,$(FLOW)/final.odb $(FLOW)/final.spef,eco)
	$(call stamp,$(CONFIG) flow/backend_common.tcl flow/handoff.tcl $(SDC_FILES) $(FLOW)/final.odb $(FLOW)/final.spef)

# One openroad session for each corner
$(HANDOFF)/$(VIEW_NAME)_%.lib: $(FLOW)/handoff_lib.stamp
	@mkdir -p $(@D)
	INPUT_DB=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef VIEW_CORNER=$* OUTPUT=$@ \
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
# Advance and broadcast report
# ------------------------------------------------------------------

broadcast-report:
	$(call require,$(FLOW)/final.odb $(FLOW)/final.spef,eco)
	@mkdir -p $(LOGS)
	DB=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) -log $(LOGS)/report_broadcast.log scripts/report_broadcast.tcl

test-handoff-checks:
	$(call require,$(FLOW)/placed.odb,place)
	bash scripts/test_handoff_checks.sh $(FLOW)/placed.odb $(HANDOFF_FAULTS)
