# Spikenard-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build

# Sources
PACKAGE     := rtl/demod_pkg.sv
LIB_RTL     := $(sort $(wildcard rtl/lib/*.sv))
CARRIER_RTL := $(sort $(wildcard rtl/carrier/*.sv))
DEMOD_RTL   := $(sort $(wildcard rtl/demod/*.sv))
CARRIER_SOURCES := $(PACKAGE) $(LIB_RTL) $(CARRIER_RTL)
DEMOD_SOURCES   := $(PACKAGE) $(LIB_RTL) $(CARRIER_RTL) $(DEMOD_RTL)

# Kit views: SRAMs from the kit, standard cells from the flow platform, as sign-off reads them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Sign-off of the eight-tap derivative at 150 MHz, one configuration a level
SIGNOFF       := signoff
SIGNOFF_CORES ?= 4
LEVELS        := carrier demod
GRADE         := _taps8

# Release 3.3, both levels built from the sources
RELEASE        := 3.3
CONFIG_demod   := demod$(GRADE)
LAYOUT_demod   := $(BUILD)/demod
CONFIG_carrier := carrier$(GRADE)
LAYOUT_carrier := $(BUILD)/carrier
SOURCE_ROOT    :=
RELEASE_OUT    := $(BUILD)

# The timing scripts find each level's runs and layouts through its configuration
export SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),$(level)=$(CONFIG_$(level)))

include tools/tools.mk
-include flow/flow.mk
-include mk/verification.mk
-include mk/timing.mk
-include mk/handoff.mk
-include mk/side_by_side.mk
-include mk/power.mk

# Netlists and layouts that CI judges: the placed partition, the top's netlist
CARRIER_EARLY_INPUT ?= $(BUILD)/carrier/synth.v
DEMOD_EARLY_INPUT   ?= $(BUILD)/demod/synth.v
EQ_NETLIST          ?= $(BUILD)/carrier/placed.v

# The placement step writes the placed netlist beside its DEF
$(BUILD)/carrier/placed.v: $(BUILD)/carrier/placed.def

.PHONY: help synth cells equivalence tools-check lock validate bench early early-carrier early-demod signoff signoff-runs \
  layout-checks own-checks ci clean FORCE

help:
	@echo "make synth        synthesize the partition and the top"
	@echo "make cells        print the cell counts of each level"
	@echo "make equivalence  prove the partition's last CI netlist equal to its RTL"
	@echo "make bench        run the testbench at both levels through sign-off"
	@echo "make early        check constraints and taps of both levels before routing"
	@echo "make ci           the checks that CI runs on every landing"
	@echo "make signoff      build both levels, sign them off and run the own checks"
	@echo "make handoff      collect the hand-off views and their MANIFEST after make signoff"
	@echo "make handoff-case run the hand-off on two bad cases, which it must refuse"
	@echo "make antenna-case run the strict antenna check on two bad cases, which it must fail"
	@echo "make multicycle-case  run the symbol handover's multicycle checks on the unit and on an early copy"
	@echo "make settings-copy-case  run the settings copy check on the RTL and on a copy whose copies load late"
	@echo "make side-by-side compare every output port with release 2.0 on every test"
	@echo "make side-by-side-case  run the comparison on copies with a group loading late, which it must catch"
	@echo "make error-power-case  run the error power unit bench and workload on a 255-word window, which must fail"
	@echo "make mend-cases   run the cases of the mended faults on this tree and on the RTL before each mend, which must fail them"
	@echo "make flat-timing, clock-figures, ir-drop  the own timing checks on the signed-off layouts"
	@echo "make release-floorplan, release-pins, release-antenna, scan-shift  the own layout checks of the release"
	@echo "make floorplan-case, scan-shift-case  run those checks on a turned SRAM and a cut chain, which they must catch"
	@echo "make power-carrier STAGE=placed  workload power of a layout stage, by unit (also power-demod)"
	@echo "make power-case   run the power estimate on another netlist's activity, which it must refuse"

# Synthesis
synth: $(BUILD)/carrier/synth.v $(BUILD)/demod/synth.v

cells: synth
	@for level in $(LEVELS); do cat $(BUILD)/$$level/cells.txt; echo; done

# Sign-off configuration
lock:
	$(SIGNOFF) lock

validate:
	@for file in signoff/*.toml; do echo "validate: $$file"; $(SIGNOFF) validate $$file; done

# Testbench at both levels
bench: bench-demod bench-carrier

bench-%:
	$(SIGNOFF) run signoff/$*$(GRADE).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$*-bench

# Constraints before routing, on each level's placed DEF or synthesized netlist
early: early-carrier early-demod

early-carrier: $(CARRIER_EARLY_INPUT)
	$(SIGNOFF) run signoff/carrier$(GRADE).toml -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/ci/carrier-early

early-demod: $(DEMOD_EARLY_INPUT) $(BUILD)/carrier/carrier.lef
	$(SIGNOFF) run signoff/demod$(GRADE).toml -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/ci/demod-early

# Sign-off of the release, partition first
# The whole runs record their figures in runs/signoff.csv. The checks of the layouts alone run beside them, and the
# timing checks, which read sign-off's extraction, after them.
CARRIER_FINAL ?= $(BUILD)/carrier/final.def
DEMOD_FINAL   ?= $(BUILD)/demod/final.def
TOP_FINAL     := $(LAYOUT_demod)/final.def

signoff: $(CARRIER_FINAL) $(DEMOD_FINAL) $(BUILD)/carrier/final.gds $(BUILD)/carrier/carrier.gds $(BUILD)/demod/final.gds
	@$(MAKE) --no-print-directory -j2 signoff-runs layout-checks
	@$(MAKE) --no-print-directory timing-checks

signoff-runs: $(CARRIER_FINAL) $(TOP_FINAL)
	$(SIGNOFF) run signoff/$(CONFIG_carrier).toml -j $(SIGNOFF_CORES) --record
	$(SIGNOFF) run signoff/$(CONFIG_demod).toml -j $(SIGNOFF_CORES) --record

layout-checks: $(CARRIER_FINAL) $(TOP_FINAL)
	@status=0; \
	for check in release-floorplan floorplan-case release-pins four-state latency multicycle-case settings-copy-case \
	  scan-shift scan-shift-case release-antenna side-by-side side-by-side-case error-power-case; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The project's own checks of what sign-off does not measure
own-checks: layout-checks timing-checks

# Checks of every landing
ci:
	@scripts/ci_steps

clean:
	rm -rf $(BUILD)/carrier $(BUILD)/demod $(BUILD)/equivalence $(BUILD)/ci

FORCE:
