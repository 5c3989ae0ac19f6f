# Workload power estimate

include tools/simulation.mk
include tools/power.mk

# Stage of the layout flow to estimate: placed for register changes, route or final for the clock tree
STAGE ?= final

# The analysis runs in OpenSTA, the timer of sign-off's power check, on the layout's own netlist and wires.
# The router's timer sums the internal power tables of a register's clock pin differently (tools/README.rst).
POWER_RUN ?= sta -no_splash -exit -threads $(POWER_THREADS)

POWER_MODELS   := $(BUILD)/power/cells.v
STDCELL_TYP    := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP       := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_SIM       := $(KIT_REF)/sg13g2_sram/verilog
POWER_SRAMS    := $(foreach sram,$(SRAMS),$(SRAM_SIM)/$(sram).v) \
  $(SRAM_SIM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_SIM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH    := tb/bench_util_pkg.sv tb/llr_checker_pkg.sv tb/register_program_pkg.sv tb/case_checks_pkg.sv \
  tb/demod_tb.sv scripts/power_bench.sv
POWER_WORKLOAD := +test=workload +period_ns=6.666 +cases=tests/cases

# Levels
# The partition runs inside the top's RTL, and its first copy is annotated. The top runs with the partition's RTL in
# place of the four hardened copies, whose power sign-off takes from the partition's own run.
POWER_AROUND_carrier  := $(PACKAGE) $(LIB_RTL) $(DEMOD_RTL)
POWER_AROUND_demod    := $(PACKAGE) $(LIB_RTL) $(CARRIER_RTL)
POWER_SCOPE_carrier   := power_bench/bench/dut/u_carrier0
POWER_SCOPE_demod     := power_bench/bench/dut
POWER_LIBERTY_carrier := $(STDCELL_TYP)
POWER_LIBERTY_demod   := $(STDCELL_TYP) $(SRAM_TYP) $(BUILD)/carrier/carrier_typ.lib

# Write the cell models from the typical Liberty file
$(POWER_MODELS): $(STDCELL_TYP)
	@mkdir -p $(@D)
	@$(CELL_MODELS) $< -o $@ > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }
	@echo "power: cell models in $@"

# A placed stage's database is written beside its DEF
$(BUILD)/%/placed.odb: $(BUILD)/%/placed.def ;

# Estimate one level at $(STAGE); arguments: level, its extra inputs
define power_level
POWER_DIR_$(1) := $(BUILD)/$(1)/power_$(STAGE)

# Write the stage's netlist and wires
$$(POWER_DIR_$(1))/netlist.v $$(POWER_DIR_$(1))/wires.spef &: $(BUILD)/$(1)/$(STAGE).odb flow/power/views.tcl $(2)
	@mkdir -p $$(POWER_DIR_$(1)) $(BUILD)/$(1)/logs
	@echo "power: $(1) $(STAGE) views, log in $(BUILD)/$(1)/logs/power_views_$(STAGE).log"
	@POWER_LEVEL=$(1) POWER_STAGE=$(STAGE) POWER_DIR=$$(POWER_DIR_$(1)) $(POWER_VIEWS_RUN) flow/power/views.tcl \
	  > $(BUILD)/$(1)/logs/power_views_$(STAGE).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/power_views_$(STAGE).log; exit 1; }
	@grep -E '^power:' $(BUILD)/$(1)/logs/power_views_$(STAGE).log

# Build the workload on the netlist
$$(POWER_DIR_$(1))/sim.done: $$(POWER_DIR_$(1))/netlist.v $(POWER_MODELS) scripts/power_cells.v $(POWER_SRAMS) \
  $(POWER_AROUND_$(1)) $(POWER_BENCH) tools/power_trace.vlt
	@echo "power: $(1) $(STAGE) workload build, log in $$(POWER_DIR_$(1))/sim_build.log"
	@printf '%s\n' $(POWER_AROUND_$(1)) $(POWER_SRAMS) $$(POWER_DIR_$(1))/netlist.v $(POWER_MODELS) \
	  scripts/power_cells.v $(POWER_BENCH) > $$(POWER_DIR_$(1))/sim.f
	@rm -rf $$(POWER_DIR_$(1))/sim
	@$$(call POWER_SIM_BUILD,$$(POWER_DIR_$(1))/sim.f,$$(POWER_DIR_$(1))/sim) > $$(POWER_DIR_$(1))/sim_build.log 2>&1 \
	  || { grep -v -e PINMISSING -e '^ *>' $$(POWER_DIR_$(1))/sim_build.log | tail -n 30; exit 1; }
	@touch $$@

# Run the workload over its whole length; the bench must pass on the netlist
$$(POWER_DIR_$(1))/activity.saif: $$(POWER_DIR_$(1))/sim.done
	@echo "power: $(1) $(STAGE) workload run, log in $$(POWER_DIR_$(1))/workload.log"
	@$$(call POWER_SIM_RUN,$$(POWER_DIR_$(1))/sim) $(POWER_WORKLOAD) +saif=$$@ > $$(POWER_DIR_$(1))/workload.log 2>&1 \
	  || { tail -n 30 $$(POWER_DIR_$(1))/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $$(POWER_DIR_$(1))/workload.log \
	  || { tail -n 30 $$(POWER_DIR_$(1))/workload.log; echo "power: FAIL, the workload fails on the $(1) netlist"; rm -f $$@; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $$(POWER_DIR_$(1))/workload.log

# Analyse power at the typical corner
$$(POWER_DIR_$(1))/instances.tsv $$(POWER_DIR_$(1))/activity.tcl &: $$(POWER_DIR_$(1))/activity.saif \
  $$(POWER_DIR_$(1))/wires.spef flow/power/power.tcl constraints/$(1)_func.sdc
	@echo "power: $(1) $(STAGE) analysis, log in $$(POWER_DIR_$(1))/power.log"
	@$$(call power_analysis,$(1),$$(POWER_DIR_$(1)),$$(POWER_DIR_$(1))/activity.saif,$$(POWER_DIR_$(1))/power.log) \
	  || { tail -n 20 $$(POWER_DIR_$(1))/power.log; exit 1; }
	@grep -E '^power:' $$(POWER_DIR_$(1))/power.log

# Tabulate by unit and register group
$$(POWER_DIR_$(1))/table.rst: $$(POWER_DIR_$(1))/instances.tsv $$(POWER_DIR_$(1))/activity.tcl scripts/power_table
	@scripts/power_table $$(POWER_DIR_$(1))/instances.tsv $$(POWER_DIR_$(1))/activity.tcl $$(POWER_DIR_$(1))/netlist.v \
	  --top $(1) --title "Workload power of $(1) at $(STAGE)" > $$@

.PHONY: power-$(1)
power-$(1): $$(POWER_DIR_$(1))/table.rst
	@sed -n '/^Total/,/^Register groups/p' $$< | grep -v '^Register groups'
	@echo "power: $(1) $(STAGE) table in $$<"
endef

# The analysis command; arguments: level, folder of the views and results, activity file, log
power_analysis = POWER_LEVEL=$(1) POWER_STAGE=$(STAGE) POWER_DIR=$(2) POWER_SAIF=$(3) POWER_SCOPE=$(POWER_SCOPE_$(1)) \
  POWER_LIBERTY="$(POWER_LIBERTY_$(1))" POWER_SDC=constraints/$(1)_func.sdc $(POWER_RUN) flow/power/power.tcl > $(4) 2>&1

$(eval $(call power_level,carrier,))
$(eval $(call power_level,demod,$(BUILD)/carrier/carrier.lef))

# An activity file of another netlist on the partition, which must annotate too few pins
POWER_CASE := $(BUILD)/owncheck/power-case

.PHONY: power-case
power-case: $(POWER_DIR_carrier)/netlist.v $(POWER_DIR_carrier)/wires.spef
	@rm -rf $(POWER_CASE)
	@mkdir -p $(POWER_CASE)
	@ln -s $(abspath $(POWER_DIR_carrier))/netlist.v $(abspath $(POWER_DIR_carrier))/wires.spef $(POWER_CASE)/
	@if $(call power_analysis,carrier,$(POWER_CASE),tests/cases/power_other/activity.saif,$(POWER_CASE)/power.log); then \
	  echo "power-case: FAIL, another netlist's activity passed the annotation check"; exit 1; fi
	@grep -E '^(power:|Error)' $(POWER_CASE)/power.log
	@echo "power-case: PASS, the annotation check refused another netlist's activity"
