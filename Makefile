# ------------------------------------------------------------------
# Makefile  Build and flow targets of rlm_sinr
# ------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := place_report
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pdn bumps scan gpl place place_report picture picture-routed flow-clean

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp

FLOW      := build/flow
LOGS      := $(FLOW)/logs
REPORTS   := $(FLOW)/reports
export THREADS ?= 4
YOSYS     := yosys -q
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
CONFIG    := flow/config.tcl

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the hash of a stage's scripts, settings and input
# files. It is rewritten only when that hash changes, so the stage
# reruns on a change of content and never on a bare change of date.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(RTL_FILES)$(if $(2), $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(CONFIG) flow/synth.tcl $(RTL_FILES))

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl
	@cat $(REPORTS)/synth_cells.txt

synth: $(FLOW)/synth.v

# ------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ------------------------------------------------------------------

$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	$(call stamp,$(CONFIG) flow/floorplan.tcl flow/pins.tcl $(FLOW)/synth.v)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl
	@cat $(REPORTS)/floorplan.txt

floorplan: $(FLOW)/floorplan.odb

$(FLOW)/pdn.stamp: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(CONFIG) flow/pdn.tcl $(FLOW)/floorplan.odb)

$(FLOW)/pdn.odb: $(FLOW)/pdn.stamp
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

pdn: $(FLOW)/pdn.odb

# The feed points follow the M9 straps, so they are written again after
# a change of the grid and committed with it.
bumps: $(FLOW)/pdn.odb
	$(OPENROAD) -log $(LOGS)/bumps.log -db $(FLOW)/pdn.odb scripts/bump_sources.tcl

$(FLOW)/scan.stamp: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(CONFIG) flow/scan_swap.tcl $(FLOW)/pdn.odb)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(OPENROAD) -log $(LOGS)/scan_swap.log flow/scan_swap.tcl

scan: $(FLOW)/scan.odb

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(FLOW)/place_global.stamp: $(FLOW)/scan.odb FORCE
	$(call stamp,$(CONFIG) flow/load_sta.tcl flow/global_place.tcl $(SDC_FILES) $(FLOW)/scan.odb)

$(FLOW)/place_global.odb: $(FLOW)/place_global.stamp
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

gpl: $(FLOW)/place_global.odb

$(FLOW)/placed.stamp: $(FLOW)/place_global.odb FORCE
	$(call stamp,$(CONFIG) flow/load_sta.tcl flow/place.tcl $(SDC_FILES) $(FLOW)/place_global.odb)

$(FLOW)/placed.odb: $(FLOW)/placed.stamp
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

place: $(FLOW)/placed.odb

$(FLOW)/place_report.stamp: $(FLOW)/placed.odb FORCE
	$(call stamp,$(CONFIG) flow/load_sta.tcl flow/place_report.tcl $(SDC_FILES) $(FLOW)/placed.odb)

$(REPORTS)/place_timing.txt: $(FLOW)/place_report.stamp
	$(OPENROAD) -log $(LOGS)/place_report.log flow/place_report.tcl
	@cat $@

place_report: $(REPORTS)/place_timing.txt

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

$(FLOW)/picture.stamp: $(FLOW)/placed.odb FORCE
	$(call stamp,$(CONFIG) flow/picture.tcl flow/picture.py $(FLOW)/placed.odb)

doc/images/placed.png: $(FLOW)/picture.stamp
	@mkdir -p $(@D)
	$(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl
	klayout -zz -r flow/picture.py

picture: doc/images/placed.png

# The routed block, drawn the same way from the final database
doc/images/routed.png: $(FLOW)/final.odb flow/picture.tcl flow/picture.py
	@mkdir -p $(@D)
	PICTURE_DB=$(FLOW)/final.odb $(OPENROAD) -log $(LOGS)/picture_routed.log flow/picture.tcl
	PICTURE_FILE=$@ klayout -zz -r flow/picture.py

picture-routed: doc/images/routed.png

flow-clean:
	rm -rf $(FLOW)

-include mk/*.mk
