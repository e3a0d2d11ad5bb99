# Gilia-ACQ own checks

TOP ?= gilia_acq
BUILD ?= build/$(TOP)
CHECK_PLACED_DB ?= $(BUILD)/4_place.odb
CHECK_ROUTED_DB ?= $(BUILD)/final.odb
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_VIEWS ?= $(BUILD)/views
CHECK_SPEF_SLOW ?= $(BUILD)/final_slow.spef
CHECK_SPEF_TYP ?= $(BUILD)/final_typ.spef
CHECK_SPEF_FAST ?= $(BUILD)/final_fast.spef
CHECK_FAULTS ?= $(BUILD)/checks/faults
CHECK_DEF ?= $(BUILD)/final.def
CHECK_GDS ?= $(BUILD)/final.gds
CHECK_EDGE_DRC ?= $(BUILD)/checks/macro_edges
SRAM_LEFS := $(foreach name,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)

# Abstract pins against the RTL, the clock constraint and the database
CHECK_LEF_PINS = openroad -python scripts/check_lef_pins.py
CHECK_LEF_PINS_ARGUMENTS = $(CHECK_ROUTED_DB) rtl/$(TOP).sv constraints/$(TOP)_func.sdc $(BUILD)/checks/lef_pins

# The scan shift runs on the final netlist, or on the placed database until there is one
CHECK_SCAN_INPUT ?= $(if $(wildcard $(CHECK_NETLIST)),$(CHECK_NETLIST),$(CHECK_PLACED_DB))

.PHONY: checks check-floorplan check-clock check-hold check-scan check-abutted check-models check-lef check-macro-edges check-faults
.PHONY: check-spares check-spares-placed spare-map

checks: check-floorplan check-clock check-hold check-scan check-abutted check-models check-lef check-spares

check-floorplan:
	scripts/check_floorplan.tcl $(CHECK_PLACED_DB)

check-clock:
	scripts/clock_report.tcl $(CHECK_ROUTED_DB) $(CHECK_SPEF_SLOW)

check-hold:
	scripts/hold_buffers.tcl $(CHECK_ROUTED_DB)

check-scan:
	scripts/scan_shift_sim.sh $(CHECK_SCAN_INPUT)

check-abutted:
	scripts/abutted_sta.tcl $(CHECK_NETLIST) $(CHECK_SPEF_FAST) $(CHECK_SPEF_SLOW)

# Spare distances on the final database, and its spares against those placed
check-spares:
	scripts/check_spares.tcl $(CHECK_ROUTED_DB) $(CHECK_PLACED_DB)

check-spares-placed:
	scripts/check_spares.tcl $(CHECK_PLACED_DB)

# Write the committed spare map from the final database, naming the run when SPARE_MAP_RUN is set
SPARE_MAP ?= views/$(TOP)_spares.csv
SPARE_MAP_RUN ?=
spare-map:
	scripts/spare_map.tcl $(CHECK_ROUTED_DB) $(SPARE_MAP) $(SPARE_MAP_RUN)

check-lef:
	scripts/check_lef.tcl $(CHECK_VIEWS)/$(TOP).lef $(CHECK_ROUTED_DB)
	$(CHECK_LEF_PINS) $(CHECK_VIEWS)/$(TOP).lef $(CHECK_LEF_PINS_ARGUMENTS)

# Run the kit's deck along the SRAM edges and on each SRAM alone, which sign-off's DRC leaves out
check-macro-edges:
	$(PYTHON_EXE) scripts/macro_edge_drc.py $(CHECK_GDS) $(CHECK_DEF) --lef $(SRAM_LEFS) --out $(CHECK_EDGE_DRC)
	$(PYTHON_EXE) scripts/macro_edge_markers.py $(CHECK_DEF) $(CHECK_EDGE_DRC)/edges/*.lyrdb \
	  --lef $(SRAM_LEFS) --alone $(CHECK_EDGE_DRC)/RM_*/*.lyrdb

# Run every corner, then fail if any of them failed
check-models:
	status=0; \
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(CHECK_SPEF_SLOW);; typ) spef=$(CHECK_SPEF_TYP);; fast) spef=$(CHECK_SPEF_FAST);; esac; \
	  scripts/check_models.tcl $$corner $(CHECK_VIEWS)/$(TOP)_$$corner.lib $(CHECK_VIEWS)/$(TOP)_$${corner}_early.lib \
	    $(CHECK_NETLIST) $$spef || status=1; \
	done; \
	exit $$status

# Run a check on a bad input: $(1) name, $(2) line that the failure must print, $(3) command
# It passes only when the command exits non-zero with its FAIL verdict and the expected line.
define expect_failure
	@echo "faults: $(1) on its bad input"
	@if $(3) > $(CHECK_FAULTS)/$(1).log 2>&1; then \
	  echo "faults: $(1) passed on its bad input"; exit 1; \
	fi; \
	grep -E '^[A-Z][A-Z ]* FAIL:' $(CHECK_FAULTS)/$(1).log | tail -n 1; \
	grep -q -E '$(2)' $(CHECK_FAULTS)/$(1).log || { echo "faults: $(1) failed without '$(2)'"; exit 1; }
endef

check-faults:
	@rm -rf $(CHECK_FAULTS) && mkdir -p $(CHECK_FAULTS)
	tests/faults/floorplan_damage.tcl $(CHECK_PLACED_DB) $(CHECK_FAULTS)/floorplan.odb
	$(call expect_failure,floorplan,FAIL .*are not mirrored,scripts/check_floorplan.tcl $(CHECK_FAULTS)/floorplan.odb)
	tests/faults/clock_late_sink.tcl $(CHECK_ROUTED_DB) $(CHECK_FAULTS)/clock.odb
	$(call expect_failure,clock,CLOCK FAIL: insertion delay,scripts/clock_report.tcl $(CHECK_FAULTS)/clock.odb $(CHECK_SPEF_SLOW))
	tests/faults/hold_overbudget.tcl $(CHECK_ROUTED_DB) $(CHECK_FAULTS)/hold.odb
	$(call expect_failure,hold,HOLD FAIL: hold buffers and clock tree delay cells take,scripts/hold_buffers.tcl $(CHECK_FAULTS)/hold.odb)
	tests/faults/scan_cut_chain.py $(CHECK_SCAN_INPUT) $(CHECK_FAULTS)/scan.v
	$(call expect_failure,scan,never shows the pattern,scripts/scan_shift_sim.sh $(CHECK_FAULTS)/scan.v)
	tests/faults/abutted_late_capture.py $(CHECK_NETLIST) $(CHECK_FAULTS)/abutted.v
	$(call expect_failure,abutted,ABUTTED FAIL: [0-9]+ hold paths,scripts/abutted_sta.tcl $(CHECK_FAULTS)/abutted.v $(CHECK_SPEF_FAST) $(CHECK_SPEF_SLOW))
	tests/faults/models_skewed_arc.py $(CHECK_VIEWS)/$(TOP)_slow.lib $(CHECK_FAULTS)/models_slow.lib
	$(call expect_failure,models,FAIL late delay report_out_valid,scripts/check_models.tcl slow $(CHECK_FAULTS)/models_slow.lib $(CHECK_VIEWS)/$(TOP)_slow_early.lib $(CHECK_NETLIST) $(CHECK_SPEF_SLOW))
	tests/faults/models_early_arc.py $(CHECK_VIEWS)/$(TOP)_fast_early.lib $(CHECK_FAULTS)/models_fast_early.lib
	$(call expect_failure,models_early,FAIL early delay sample_out_valid,scripts/check_models.tcl fast $(CHECK_VIEWS)/$(TOP)_fast.lib $(CHECK_FAULTS)/models_fast_early.lib $(CHECK_NETLIST) $(CHECK_SPEF_FAST))
	tests/faults/models_dropped_scan_en.py $(CHECK_VIEWS)/$(TOP)_typ.lib $(CHECK_FAULTS)/models_typ.lib
	$(call expect_failure,models_shift,FAIL late setup scan_en .*shift mode,scripts/check_models.tcl typ $(CHECK_FAULTS)/models_typ.lib $(CHECK_VIEWS)/$(TOP)_typ_early.lib $(CHECK_NETLIST) $(CHECK_SPEF_TYP))
	tests/faults/lef_damage.py moved $(CHECK_VIEWS)/$(TOP).lef $(CHECK_FAULTS)/lef_moved.lef
	$(call expect_failure,lef_moved,FAIL .*are not mirrored,scripts/check_lef.tcl $(CHECK_FAULTS)/lef_moved.lef $(CHECK_ROUTED_DB))
	tests/faults/lef_damage.py top_metal $(CHECK_VIEWS)/$(TOP).lef $(CHECK_FAULTS)/lef_top_metal.lef
	$(call expect_failure,lef_top_metal,LEF FAIL: .*left to the chip: TopMetal2,scripts/check_lef.tcl $(CHECK_FAULTS)/lef_top_metal.lef $(CHECK_ROUTED_DB))
	tests/faults/lef_damage.py no_gate $(CHECK_VIEWS)/$(TOP).lef $(CHECK_FAULTS)/lef_no_gate.lef
	$(call expect_failure,lef_no_gate,LEF PINS FAIL: .* has no gate area figures,$(CHECK_LEF_PINS) $(CHECK_FAULTS)/lef_no_gate.lef $(CHECK_LEF_PINS_ARGUMENTS))
	tests/faults/lef_damage.py no_diff $(CHECK_VIEWS)/$(TOP).lef $(CHECK_FAULTS)/lef_no_diff.lef
	$(call expect_failure,lef_no_diff,LEF PINS FAIL: .* has no diffusion area figures,$(CHECK_LEF_PINS) $(CHECK_FAULTS)/lef_no_diff.lef $(CHECK_LEF_PINS_ARGUMENTS))
	tests/faults/lef_damage.py metal $(CHECK_VIEWS)/$(TOP).lef $(CHECK_FAULTS)/lef_metal.lef
	$(call expect_failure,lef_metal,LEF PINS FAIL: .* metal area on Metal3 is .* in the abstract,$(CHECK_LEF_PINS) $(CHECK_FAULTS)/lef_metal.lef $(CHECK_LEF_PINS_ARGUMENTS))
	tests/faults/macro_edge_marker.py $(CHECK_DEF) $$(ls $(CHECK_EDGE_DRC)/edges/*.lyrdb | head -n 1) $(CHECK_FAULTS)/macro_edges.lyrdb
	$(call expect_failure,macro_edges,MARKERS FAIL: [0-9]+ markers,$(PYTHON_EXE) scripts/macro_edge_markers.py $(CHECK_DEF) $(CHECK_FAULTS)/macro_edges.lyrdb --lef $(SRAM_LEFS))
	tests/faults/spare_damage.tcl channel $(CHECK_PLACED_DB) $(CHECK_FAULTS)/spares_channel.odb
	$(call expect_failure,spares_channel,FAIL control registers: [0-9]+ of [0-9]+ over 100 um,scripts/check_spares.tcl $(CHECK_FAULTS)/spares_channel.odb)
	tests/faults/spare_damage.tcl broken $(CHECK_PLACED_DB) $(CHECK_FAULTS)/spares_broken.odb
	$(call expect_failure,spares_broken,FAIL module spare_[0-9]+ is not whole: it has a supply pin on no supply net. has spare_[0-9]+_xor/B off its tie low. lacks spare_[0-9]+_nor_1. has spare_[0-9]+_inv_2 as sg13g2_inv_1,scripts/check_spares.tcl $(CHECK_FAULTS)/spares_broken.odb)
	tests/faults/spare_damage.tcl moved $(CHECK_PLACED_DB) $(CHECK_FAULTS)/spares_moved.odb
	$(call expect_failure,spares_moved,FAIL spares changed since placement: [0-9]+ changes,scripts/check_spares.tcl $(CHECK_FAULTS)/spares_moved.odb $(CHECK_PLACED_DB))
	@echo "faults: every check failed on its bad input"
