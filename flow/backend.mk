# Gilia-ACQ back end: clock tree, routing, fill, GDS and hand-off views
# Included by the Makefile, whose BUILD, STAMPS, LOGS, stamp and run it uses.

# A trial run may start from a copy of the placement: make cts PLACE_DB=path BUILD=folder
PLACE_DB ?= $(BUILD)/4_place.odb
BACKEND_ENV := BUILD_DIR=$(BUILD) PLACE_DB=$(PLACE_DB)
BACKEND_TCL := flow/setup.tcl flow/backend.tcl
VIEWS := $(BUILD)/views
CORNERS := slow typ fast

.PHONY: cts cts-repair global-route detail-route finish final views
.PRECIOUS: $(STAMPS)/9_timing_model_% $(STAMPS)/9_timing_model_%_shift $(BUILD)/timing_model_%_shift.lib

# Clock tree with the scripted spine
cts: $(BUILD)/5_1_cts.odb

$(STAMPS)/5_1_cts: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) constraints/$(TOP)_func.sdc $(BACKEND_TCL) flow/cts.tcl flow/clock_image.py)

$(BUILD)/5_1_cts.odb: $(STAMPS)/5_1_cts
	$(call run,5_1_cts,$(BACKEND_ENV) openroad -no_init -exit flow/cts.tcl)

# Setup and hold repair on the tree
cts-repair: $(BUILD)/5_2_cts_repaired.odb

$(STAMPS)/5_2_cts_repaired: $(BUILD)/5_1_cts.odb FORCE
	$(call stamp,$(BUILD)/5_1_cts.odb constraints/$(TOP)_func.sdc $(BACKEND_TCL) flow/cts_repair.tcl)

$(BUILD)/5_2_cts_repaired.odb: $(STAMPS)/5_2_cts_repaired
	$(call run,5_2_cts_repaired,$(BACKEND_ENV) openroad -no_init -exit flow/cts_repair.tcl)

# Global routing and antenna repair
global-route: $(BUILD)/6_1_global_route.odb

$(STAMPS)/6_1_global_route: $(BUILD)/5_2_cts_repaired.odb FORCE
	$(call stamp,$(BUILD)/5_2_cts_repaired.odb constraints/$(TOP)_func.sdc $(BACKEND_TCL) \
	  flow/route.tcl flow/congestion_image.py)

$(BUILD)/6_1_global_route.odb: $(STAMPS)/6_1_global_route
	$(call run,6_1_global_route,$(BACKEND_ENV) openroad -no_init -exit flow/route.tcl)

# Detailed routing, the longest stage
detail-route: $(BUILD)/6_2_detail_route.odb

$(STAMPS)/6_2_detail_route: $(BUILD)/6_1_global_route.odb FORCE
	$(call stamp,$(BUILD)/6_1_global_route.odb constraints/$(TOP)_func.sdc $(BACKEND_TCL) flow/detail_route.tcl)

$(BUILD)/6_2_detail_route.odb: $(STAMPS)/6_2_detail_route
	$(call run,6_2_detail_route,$(BACKEND_ENV) openroad -no_init -exit flow/detail_route.tcl)

# Fill, extraction and GDS of the routed database
finish: $(BUILD)/7_final.gds

$(STAMPS)/7_final: $(BUILD)/6_2_detail_route.odb FORCE
	$(call stamp,$(BUILD)/6_2_detail_route.odb constraints/$(TOP)_func.sdc $(BACKEND_TCL) \
	  flow/finish.tcl flow/stream_gds.py)

$(BUILD)/7_final.gds: $(STAMPS)/7_final
	$(call run,7_final,$(BACKEND_ENV) openroad -no_init -exit flow/finish.tcl)

# Scripted ECO on the routed database, then a last repair
# The repair stage routes again every net that the ECO left open, upsizes the drivers that
# the ECO's rerouting pushed over their capacitance limit, buffers SRAM outputs near their
# limit, and writes the final database, netlist, SPEFs and GDS.
ECO_TCL := $(BACKEND_TCL) flow/eco.tcl flow/late_leaves.tcl flow/stream_gds.py flow/layout_image.py
final: $(BUILD)/final.gds

$(STAMPS)/8_1_eco: $(BUILD)/7_final.gds FORCE
	$(call stamp,$(BUILD)/7_final.odb $(foreach corner,$(CORNERS),$(BUILD)/7_final_$(corner).spef) \
	  constraints/$(TOP)_func.sdc $(ECO_TCL))

$(BUILD)/8_1_eco.gds: $(STAMPS)/8_1_eco
	$(call run,8_1_eco,$(BACKEND_ENV) ECO_ROUND=1 openroad -no_init -exit flow/eco.tcl)

$(STAMPS)/8_2_repair: $(BUILD)/8_1_eco.gds FORCE
	$(call stamp,$(BUILD)/8_1_eco.odb $(foreach corner,$(CORNERS),$(BUILD)/8_1_eco_$(corner).spef) \
	  constraints/$(TOP)_func.sdc $(BACKEND_TCL) flow/repair.tcl flow/open_nets.tcl flow/stream_gds.py \
	  flow/layout_image.py)

$(BUILD)/final.gds: $(STAMPS)/8_2_repair
	$(call run,8_2_repair,$(BACKEND_ENV) openroad -no_init -exit flow/repair.tcl)

# Hand-off views, with each corner's timing model in a session of its own
views: $(VIEWS)/$(TOP).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner)_early.lib)

$(STAMPS)/9_views: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) \
	  constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(BACKEND_TCL) flow/views.tcl flow/handoff_sdc.tcl \
	  flow/lef_antenna.py)

$(VIEWS)/$(TOP).lef: $(STAMPS)/9_views
	$(call run,9_views,$(BACKEND_ENV) openroad -no_init -exit flow/views.tcl)

# Shift mode model of a corner, whose scan port arcs the corner's views take
$(STAMPS)/9_timing_model_%_shift: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final_$*.spef constraints/$(TOP)_shift.sdc $(BACKEND_TCL) \
	  flow/timing_model.tcl)

$(BUILD)/timing_model_%_shift.lib: $(STAMPS)/9_timing_model_%_shift
	$(call run,9_timing_model_$*_shift,$(BACKEND_ENV) VIEW_CORNER=$* VIEW_MODE=shift openroad -no_init -exit flow/timing_model.tcl)

# Late and early views of a corner, from the functional model and the shift model's scan port arcs
$(STAMPS)/9_timing_model_%: $(BUILD)/final.gds $(BUILD)/timing_model_%_shift.lib FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final_$*.spef $(BUILD)/timing_model_$*_shift.lib \
	  $(BUILD)/timing_model_$*_shift_early.lib constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc \
	  $(BACKEND_TCL) flow/timing_model.tcl)

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/9_timing_model_%
	$(call run,9_timing_model_$*,$(BACKEND_ENV) VIEW_CORNER=$* VIEW_MODE=func openroad -no_init -exit flow/timing_model.tcl)

$(VIEWS)/$(TOP)_%_early.lib: $(VIEWS)/$(TOP)_%.lib
	@test -f $@ || { echo "$@ is missing, remove $< to write both views again"; exit 1; }

# Metal-only ECO of the released database, from eco/NAME/connections.txt
# make metal-eco ECO=NAME [ECO_DB=path] writes build/gilia_acq/eco/NAME/.
ECO_DB ?= $(BUILD)/final.odb
ECO_DIR := $(BUILD)/eco/$(ECO)
.PHONY: metal-eco metal-eco-synth

metal-eco:
	@test -n "$(ECO)" -a -f eco/$(ECO)/connections.txt || { echo "name an ECO with eco/NAME/connections.txt: make metal-eco ECO=NAME"; exit 1; }
	$(call run,metal_eco_$(ECO),$(BACKEND_ENV) ECO=$(ECO) ECO_DB=$(ECO_DB) openroad -no_init -exit flow/metal_eco.tcl)

# Synthesis of the ECO's patched RTL, in a copy of the sources with its own build folder
# Sign-off's equivalence check takes its netlist as the synthesised design.
metal-eco-synth:
	@test -n "$(ECO)" -a -f eco/$(ECO)/rtl.patch || { echo "name an ECO with eco/NAME/rtl.patch: make metal-eco-synth ECO=NAME"; exit 1; }
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth/flow $(LOGS)
	cp -r design.json rtl $(ECO_DIR)/synth/
	cp flow/setup.tcl flow/synth.tcl $(ECO_DIR)/synth/flow/
	patch -d $(ECO_DIR)/synth -p1 < eco/$(ECO)/rtl.patch
	cd $(ECO_DIR)/synth && yosys -c flow/synth.tcl 2>&1 | tee $(CURDIR)/$(LOGS)/metal_eco_synth_$(ECO).log
	@echo "Netlist: $(ECO_DIR)/synth/build/$(TOP)/1_synth.v"
