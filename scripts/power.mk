# Gilia-ACQ power breakdown

POWER_RUNS ?= workload capture_rate idle
POWER_NETLIST ?= $(BUILD)/final.v
POWER_SPEF ?= $(BUILD)/final_typ.spef
POWER_ODB ?= $(BUILD)/final.odb
POWER_OUT ?= build/power
POWER_SIMULATOR := $(POWER_OUT)/simulator/obj/power_bench

.PHONY: power check-power-counter check-power-spares

# Rebuild the simulator when the netlist, the bench or the models change
# The stamp holds the checksums of its inputs and is rewritten only when they differ.
$(POWER_OUT)/simulator.stamp: FORCE
	@mkdir -p $(POWER_OUT)
	@sha256sum $(POWER_NETLIST) tb/gilia_acq_tb.sv tests/power_models.sv scripts/power_activity.cpp > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the power simulator changed"; fi

$(POWER_SIMULATOR): $(POWER_OUT)/simulator.stamp
	scripts/power.sh build $(POWER_NETLIST) $(POWER_OUT)

# Measure every run, then fail if any run was absent or failed
power: $(POWER_SIMULATOR)
	@status=0; \
	for run in $(POWER_RUNS); do \
	  echo "power: ---- run $$run"; \
	  scripts/power.sh run $$run $(POWER_NETLIST) $(POWER_SPEF) $(POWER_ODB) $(POWER_OUT) || status=1; \
	done; \
	python3 scripts/power_report.py summary $(POWER_OUT) $(POWER_RUNS) || status=1; \
	exit $$status

# Check the activity counter on a hand-made trace, then on an expectation with one wrong toggle count
check-power-counter:
	scripts/power_counter_check.sh
	@mkdir -p $(POWER_OUT)/faults
	sed 's/^net data 1 1 10.000 2 1 /net data 1 1 10.000 3 1 /' tests/cases/power_counter.expect \
	  > $(POWER_OUT)/faults/power_counter.expect
	@cmp -s tests/cases/power_counter.expect $(POWER_OUT)/faults/power_counter.expect \
	  && { echo "COUNTER FAIL: the bad expectation equals the good one"; exit 1; } || true
	@if scripts/power_counter_check.sh tests/cases/power_counter.vcd tests/cases/power_counter.watch \
	  $(POWER_OUT)/faults/power_counter.expect > $(POWER_OUT)/faults/power_counter.log 2>&1; then \
	  echo "COUNTER FAIL: the check passed on a wrong toggle count"; exit 1; \
	fi
	@grep -E "^counter: (expected|     got)|^COUNTER FAIL" $(POWER_OUT)/faults/power_counter.log
	@echo "counter: the wrong toggle count was caught"

# Check the spare flops' clocks on the netlist, then on a copy with one spare flop on an ungated leaf
check-power-spares: $(POWER_SIMULATOR)
	scripts/power_spares_check.sh $(POWER_NETLIST) $(POWER_OUT)
