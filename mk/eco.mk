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
