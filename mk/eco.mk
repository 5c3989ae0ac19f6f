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

# Change netlist: the patched top's new registers and their fan-in, against release 3.0's synthesis
ECO_UNITS := ^site_[0-3]\.u_power\.

$(ECO)/demod/change.tcl: $(ECO)/demod/synth.v $(BUILD)/demod/synth.v scripts/eco_change
	@mkdir -p $(ECO)/demod/logs
	@echo "eco: change netlist, log in $(ECO)/demod/logs/change.log"
	@scripts/eco_change $(ECO)/demod/synth.v $(BUILD)/demod/synth.v $(SLOW_LIB) $@ --units '$(ECO_UNITS)' \
	  > $(ECO)/demod/logs/change.log 2>&1 || { tail -n 20 $(ECO)/demod/logs/change.log; exit 1; }
	@grep -E '^eco-change: (site|change)' $(ECO)/demod/logs/change.log

# ECO stages on the routed top of release 3.0, each saving its database
ECO_FLOW := flow/eco/steps.tcl $(DEMOD_FLOW)

$(ECO)/demod/placed.odb: $(BUILD)/demod/final.odb $(ECO)/demod/change.tcl flow/eco/place.tcl $(ECO_FLOW)
	$(call layout_step,eco/demod,place,flow/eco/place.tcl)

$(ECO)/demod/route.odb: $(ECO)/demod/placed.odb flow/eco/route.tcl $(ECO_FLOW)
	$(call layout_step,eco/demod,route,flow/eco/route.tcl)

.PHONY: eco-change eco-place eco-route
eco-change: $(ECO)/demod/change.tcl
eco-place: $(ECO)/demod/placed.odb
eco-route: $(ECO)/demod/route.odb

$(ECO)/demod/repair.odb: $(ECO)/demod/route.odb flow/eco/repair.tcl $(ECO_FLOW)
	$(call layout_step,eco/demod,repair,flow/eco/repair.tcl)

# The final stage fills the metals, extracts the wires and writes the final database, its DEF and netlist
$(ECO)/demod/final.def: $(ECO)/demod/repair.odb flow/eco/final.tcl $(ECO_FLOW)
	$(call layout_step,eco/demod,final,flow/eco/final.tcl)

$(ECO)/demod/final.odb $(ECO)/demod/final.v: $(ECO)/demod/final.def

# Stream the ECO top with the SRAMs' and the released partition's layouts
$(ECO)/demod/final.gds: $(ECO)/demod/final.def $(BUILD)/carrier/carrier.gds $(BUILD)/carrier/carrier.lef flow/lib/gds.py
	$(call stream_gds,eco/demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef,$(SRAM_GDS) $(BUILD)/carrier/carrier.gds)

.PHONY: eco-repair eco-final eco-top
eco-repair: $(ECO)/demod/repair.odb
eco-final: $(ECO)/demod/final.def
eco-top: $(ECO)/demod/final.gds $(ECO)/demod/final.v $(ECO)/demod/synth.v

# Picture of the cells that the ECO added, over the macros of the top
.PHONY: eco-pictures
eco-pictures: $(ECO)/demod/final.def
	@mkdir -p $(ECO)/demod/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/demod/final.def PICTURE_START=$(ECO)/demod/start_cells.txt \
	  PICTURE_LEFS="$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef" PICTURE_AREA="0 700 5750.88 1202.04" \
	  PICTURE_PNG=$(ECO)/demod/pictures/eco_cells.png openroad -no_init -exit flow/eco/cells_picture.tcl \
	  > $(ECO)/demod/logs/picture.log 2>&1 || { tail -n 20 $(ECO)/demod/logs/picture.log; exit 1; }
	@grep '^picture:' $(ECO)/demod/logs/picture.log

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

# Release 3.1 against this tree's release 3.0, on the patched copy's bench and cases
# The 3.0 copy takes the ID of 3.1, and each ERROR_POWER answer is set aside until the next answer, since 3.0
# reads 0 there.
SIDE_BY_SIDE_ECO31_OUT ?= $(BUILD)/side_by_side_eco31
SIDE_BY_SIDE_ECO31_ID ?= 5D13
SIDE_BY_SIDE_ECO31_DIRECTED ?= regs disable last_write disabled_write reset_update error_power

SIDE_BY_SIDE_ECO31_ARGS = --simulator "$(SIDE_BY_SIDE_SIM)" --models "$(KIT_MODELS)" --reference-tree . \
  --reference-id $(SIDE_BY_SIDE_ECO31_ID) --design-file designs/demod_eco31.json --design-root $(ECO_SOURCE) \
  --cases $(ECO_SOURCE)/tests/cases --directed "$(SIDE_BY_SIDE_ECO31_DIRECTED)" --set-aside-power \
  --jobs $(SIDE_BY_SIDE_JOBS)

.PHONY: side-by-side-eco31 side-by-side-eco31-case

side-by-side-eco31: $(BUILD)/eco/source.done
	@scripts/side_by_side $(SIDE_BY_SIDE_ECO31_ARGS) --out $(SIDE_BY_SIDE_ECO31_OUT) $(SIDE_BY_SIDE_TESTS)

side-by-side-eco31-case: $(BUILD)/eco/source.done
	@status=0; \
	for group in $(SIDE_BY_SIDE_GROUPS); do \
	  scripts/side_by_side $(SIDE_BY_SIDE_ECO31_ARGS) --out $(SIDE_BY_SIDE_ECO31_OUT)_$$group --bad $$group \
	    $(SIDE_BY_SIDE_BAD_TESTS) || status=1; \
	done; \
	exit $$status
