# Release 3.1, an all-layer ECO on the routed top of release 3.0

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

# Frozen files that the patched copy starts from
ECO_FROZEN := $(PACKAGE) $(LIB_RTL) $(CARRIER_RTL) $(DEMOD_RTL) $(sort $(wildcard tb/*.sv model/*.py)) \
  $(sort $(shell find tests/cases -type f))

# Patched copy of the RTL, testbench, model and cases, made again when a patch or a frozen file changes
$(ECO)/source.stamp: FORCE
	@scripts/stamp $@ "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_source

$(ECO)/source.done: $(ECO)/source.stamp
	@scripts/eco_source $(ECO_SOURCE) $(ECO_PATCHES)
	@touch $@

.PHONY: eco-source
eco-source: $(ECO)/source.done

# Resynthesis of the patched top, which the ECO netlist is proved against
ECO_NEW_RTL := rtl/demod/site_error_power.sv
ECO_DEMOD_SOURCES := $(addprefix $(ECO_SOURCE)/,$(DEMOD_SOURCES) $(ECO_NEW_RTL))

$(eval $(call synthesis,demod,carrier,rst_n,$(ECO_DEMOD_SOURCES),eco/demod))

$(ECO)/demod/synth.stamp: $(ECO)/source.done

.PHONY: eco-synth
eco-synth: $(ECO)/demod/synth.v

# Testbench, coverage and mutants of the patched RTL through sign-off
.PHONY: bench-eco31

bench-eco31: $(ECO)/source.done
	$(SIGNOFF) run signoff/demod_eco31.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco31-bench

# Error power monitor with a window of 255 words, which the unit bench and the
# top-level bench must both fail
ECO_BENCH_SOURCES := $(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))
ERROR_POWER_CASE_OUT ?= $(VERIFICATION)/error_power_case
ERROR_POWER_CASE_TEST ?= workload

.PHONY: error-power-case

error-power-case: $(ECO)/source.done
	@scripts/error_power_case $(ERROR_POWER_CASE_OUT) "$(LATENCY_SIM)" $(ERROR_POWER_CASE_TEST) \
	  $(ECO_SOURCE)/$(ECO_NEW_RTL) tests/cases/error_power_255/site_error_power.sv \
	  $(ECO_SOURCE)/tb/unit/site_error_power_tb.sv $(ECO_SOURCE)/tests/cases $(ECO_DEMOD_SOURCES) $(KIT_MODELS) \
	  $(ECO_BENCH_SOURCES)
