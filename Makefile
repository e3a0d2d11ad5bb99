# Gilia-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export PYTHON_EXE ?= python3

# Stages rerun when the content of their inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a flow script with its log
define run
	@mkdir -p $(LOGS)
	@echo "Running $(1)"
	$(2) 2>&1 | tee $(LOGS)/$(1).log
endef

FORCE:
.PHONY: FORCE synth floorplan pdn global-place place ci-place clean-flow

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/1_synth: FORCE
	$(call stamp,design.json $(RTL) flow/setup.tcl flow/synth.tcl)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run,1_synth,yosys -c flow/synth.tcl)

# Floorplan, pins and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/2_floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(BUILD)/1_synth_units.json constraints/$(TOP)_func.sdc \
	  flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/layout_image.py)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run,2_floorplan,openroad -no_init -exit flow/floorplan.tcl)

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(STAMPS)/3_pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/layout_image.py)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run,3_pdn,openroad -no_init -exit flow/pdn.tcl)

# Global placement and scan chains
global-place: $(BUILD)/4_1_global_place.odb

$(STAMPS)/4_1_global_place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb constraints/$(TOP)_func.sdc \
	  flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/global_place.tcl flow/layout_image.py)

$(BUILD)/4_1_global_place.odb: $(STAMPS)/4_1_global_place
	$(call run,4_1_global_place,openroad -no_init -exit flow/global_place.tcl)

# Repair and legal placement
place: $(BUILD)/4_place.odb

$(STAMPS)/4_place: $(BUILD)/4_1_global_place.odb FORCE
	$(call stamp,$(BUILD)/4_1_global_place.odb constraints/$(TOP)_func.sdc \
	  flow/setup.tcl flow/place.tcl flow/layout_image.py)

$(BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call run,4_place,openroad -no_init -exit flow/place.tcl)

# CI: the flow through global placement, which stops on an unconstrained endpoint, an SDC
# object that matches nothing, an illegal macro or an unconnected supply
ci-place: $(BUILD)/4_1_global_place.odb
	@cat $(BUILD)/reports/4_1_global_place.txt

clean-flow:
	rm -rf $(BUILD)

# Landing checks that CI runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Back end: clock tree, routing, GDS, views and ECO
include flow/backend.mk

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk

# Power breakdown by class, unit and phase
include scripts/power.mk

# Sign-off: the flow to GDS and views, then the command and the own checks
.PHONY: signoff
signoff: final views
	bash scripts/signoff_all.sh
