# Gilia-ACQ back end: clock tree, routing, fill, GDS and hand-off views
# Included by the Makefile, whose BUILD, STAMPS, LOGS, stamp and run it uses.

# A trial run may start from a copy of the placement: make cts PLACE_DB=path BUILD=folder
PLACE_DB ?= $(BUILD)/4_place.odb
BACKEND_ENV := BUILD_DIR=$(BUILD) PLACE_DB=$(PLACE_DB)
BACKEND_TCL := flow/setup.tcl flow/backend.tcl
VIEWS := $(BUILD)/views
CORNERS := slow typ fast

.PHONY: cts cts-repair global-route detail-route final views
.PRECIOUS: $(STAMPS)/8_timing_model_%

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

# Fill, final database, netlist, parasitics and GDS
final: $(BUILD)/final.gds

$(STAMPS)/7_final: $(BUILD)/6_2_detail_route.odb FORCE
	$(call stamp,$(BUILD)/6_2_detail_route.odb constraints/$(TOP)_func.sdc $(BACKEND_TCL) \
	  flow/finish.tcl flow/stream_gds.py)

$(BUILD)/final.gds: $(STAMPS)/7_final
	$(call run,7_final,$(BACKEND_ENV) openroad -no_init -exit flow/finish.tcl)

# Hand-off views, with each corner's timing model in a session of its own
views: $(VIEWS)/$(TOP).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

$(STAMPS)/8_views: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) \
	  constraints/$(TOP)_func.sdc $(BACKEND_TCL) flow/views.tcl)

$(VIEWS)/$(TOP).lef: $(STAMPS)/8_views
	$(call run,8_views,$(BACKEND_ENV) openroad -no_init -exit flow/views.tcl)

$(STAMPS)/8_timing_model_%: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final_$*.spef constraints/$(TOP)_func.sdc $(BACKEND_TCL) \
	  flow/timing_model.tcl)

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/8_timing_model_%
	$(call run,8_timing_model_$*,$(BACKEND_ENV) VIEW_CORNER=$* openroad -no_init -exit flow/timing_model.tcl)

# Scripted ECO on the routed database: make eco FINAL_DB=path FINAL_SPEF=prefix
# The parasitics of each corner are read from PREFIX_CORNER.spef.
FINAL_DB ?= $(BUILD)/final.odb
FINAL_SPEF ?= $(VIEWS)/$(TOP)
.PHONY: eco

eco: $(BUILD)/eco.gds

$(STAMPS)/9_eco: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(foreach corner,$(CORNERS),$(FINAL_SPEF)_$(corner).spef) constraints/$(TOP)_func.sdc \
	  $(BACKEND_TCL) flow/eco.tcl flow/stream_gds.py)

$(BUILD)/eco.gds: $(STAMPS)/9_eco
	$(call run,9_eco,$(BACKEND_ENV) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) openroad -no_init -exit flow/eco.tcl)
