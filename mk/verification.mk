# Verification scripts

include tools/simulation.mk

VERIFICATION := $(RELEASE_OUT)/verification
VERIFICATION_CHECKS := four_state

# Kit models of the cells and SRAMs that the RTL instantiates
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_SOURCES := tb/bench_util_pkg.sv tb/llr_checker_pkg.sv tb/register_program_pkg.sv tb/case_checks_pkg.sv tb/sym_cdc_checker.sv \
  tb/settings_copy_checker.sv tb/demod_tb.sv

# Sources of the release
RELEASE_SOURCES = $(DEMOD_SOURCES) $(KIT_MODELS) $(BENCH_SOURCES)

# Four-state runs of the top from reset, with idle inputs unknown
FOUR_STATE_TESTS ?= regs gaps reset_smp reset_sym disable
FOUR_STATE_SOURCES ?= $(RELEASE_SOURCES)
FOUR_STATE_OUT ?= $(VERIFICATION)/four_state

.PHONY: four-state verification-report

four-state:
	@SOURCE_ROOT=$(SOURCE_ROOT) scripts/four_state $(FOUR_STATE_OUT) "$(FOUR_STATE_SIM)" "$(FOUR_STATE_TESTS)" \
	  $(FOUR_STATE_SOURCES)

verification-report:
	@scripts/verification_report $(VERIFICATION) $(VERIFICATION_CHECKS)

# Symbol handover multicycle check, on the real unit and on a copy whose offer
# window opens one cycle early. The copy's run must fail. The gaps case moves
# the pairs against clk_sym, so they load on both of its phases. In steady
# traffic every pair loads on one phase, on a clk_sym edge at eight taps, where
# the early copy's capture also comes two cycles after the load.
MULTICYCLE_OUT ?= $(VERIFICATION)/multicycle_case
MULTICYCLE_TEST ?= gaps
MULTICYCLE_UNIT ?= $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)rtl/carrier/sym_cdc.sv
MULTICYCLE_EARLY ?= tests/cases/sym_cdc_early/sym_cdc.sv

.PHONY: multicycle-case

multicycle-case:
	@SOURCE_ROOT=$(SOURCE_ROOT) scripts/multicycle_case $(MULTICYCLE_OUT) "$(FOUR_STATE_SIM)" $(MULTICYCLE_TEST) \
	  $(MULTICYCLE_UNIT) $(MULTICYCLE_EARLY) $(FOUR_STATE_SOURCES)

# Settings copy check, on the real RTL and on a copy whose settings copies
# load one clk_sym cycle late. The copy's runs must fail. regs writes every
# register, and last_write and pilot_stop write settings in mid-traffic and
# while a carrier is disabled.
SETTINGS_COPY_OUT ?= $(VERIFICATION)/settings_copy_case
SETTINGS_COPY_TESTS ?= regs last_write pilot_stop

.PHONY: settings-copy-case

settings-copy-case:
	@SOURCE_ROOT=$(SOURCE_ROOT) scripts/settings_copy_case $(SETTINGS_COPY_OUT) "$(FOUR_STATE_SIM)" "$(SETTINGS_COPY_TESTS)" $(FOUR_STATE_SOURCES)

# The cases of the mended faults, each on this tree's RTL and on the RTL of the release before its mend,
# where it must fail. Every run reads this tree's own bench and cases whatever the release.
MEND_CASES_OUT ?= $(BUILD)/verification/mend_cases
MEND_CASES ?= pilot_turn:537dee9 reset_epoch:537dee9 reset_reads:5db98f4
MEND_CASES_SOURCES := $(DEMOD_SOURCES) $(KIT_MODELS) $(BENCH_SOURCES)

.PHONY: mend-cases

mend-cases:
	@scripts/mend_cases $(MEND_CASES_OUT) "$(FOUR_STATE_SIM)" "$(MEND_CASES)" $(MEND_CASES_SOURCES)

# Carrier loop and coefficient update latency benches
LATENCY_OUT ?= $(VERIFICATION)/latency

.PHONY: latency

latency:
	@SOURCE_ROOT=$(SOURCE_ROOT) KIT_CELLS="$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v" \
	  scripts/latency_benches $(LATENCY_OUT) "$(LATENCY_SIM)" $(FOUR_STATE_SOURCES)

# Scan shift through every chain of the release's final netlists
SCAN_SHIFT_OUT ?= $(VERIFICATION)/scan_shift
SCAN_SHIFT_CARRIER ?= $(LAYOUT_carrier)/final.v
SCAN_SHIFT_DEMOD ?= $(LAYOUT_demod)/final.v
VERIFICATION_CHECKS += scan_shift

.PHONY: scan-shift

scan-shift:
	@scripts/scan_shift $(SCAN_SHIFT_OUT) "$(SCAN_SHIFT_SIM)" $(SCAN_SHIFT_CARRIER) $(SCAN_SHIFT_DEMOD) $(KIT_MODELS)

# Layout checks of the release
.PHONY: release-floorplan release-pins release-antenna

# Check the floorplan and scan targets of both levels
release-floorplan: check-floorplan $(LAYOUT_demod)/final.def

# Compare the partition's abstract and the top's pins and die with release 3.0's first layouts
release-pins: $(LAYOUT_carrier)/carrier.lef $(LAYOUT_demod)/final.def
	@status=0; \
	scripts/lef_shapes $(LAYOUT_carrier)/carrier.lef $(LEF_REFERENCE) || status=1; \
	scripts/lef_shapes --def $(LAYOUT_demod)/final.def $(PINS_REFERENCE) || status=1; \
	exit $$status

# Run the strict antenna check on the release's GDS of both levels
ANTENNA_THREADS ?= 4

release-antenna: $(LAYOUT_carrier)/final.gds $(LAYOUT_demod)/final.gds
	@ANTENNA_OUT=$(OWNCHECK)/antenna ANTENNA_THREADS=$(ANTENNA_THREADS) \
	  ANTENNA_GDS="carrier=$(LAYOUT_carrier)/final.gds demod=$(LAYOUT_demod)/final.gds" $(PYTHON_EXE) scripts/antenna_strict

# A start whose second seed table is turned, against which the top's macros must fail
FLOORPLAN_CASE = $(OWNCHECK)/floorplan-case

.PHONY: floorplan-case
floorplan-case: $(LAYOUT_demod)/final.def $(BUILD)/demod/placed.def
	@mkdir -p $(FLOORPLAN_CASE)
	@sed -E '/^ +- u_seed1\.u_macro RM_/s/\) FS ;$$/) N ;/' $(BUILD)/demod/placed.def > $(FLOORPLAN_CASE)/placed.def
	@if CHECK_LEVEL=demod CHECK_DEF=$(LAYOUT_demod)/final.def CHECK_START=$(FLOORPLAN_CASE)/placed.def $(PNR_RUN) \
	    scripts/check_floorplan.tcl > $(FLOORPLAN_CASE)/check.log 2>&1; then \
	  echo "floorplan-case: FAIL, a turned seed table passed the check"; exit 1; fi
	@grep -E '^FAIL' $(FLOORPLAN_CASE)/check.log
	@grep -qE '^FAIL: macro placement: .* 1 moved .*u_seed1\.u_macro' $(FLOORPLAN_CASE)/check.log || \
	  { echo "floorplan-case: FAIL, the check did not name the turned seed table"; exit 1; }
	@echo "floorplan-case: PASS, the turned seed table was found"

# A copy of the top's final netlist with the first scan flop's scan input tied low, on which scan-shift must fail
SCAN_SHIFT_CASE = $(VERIFICATION)/scan_shift_case

.PHONY: scan-shift-case
scan-shift-case: $(SCAN_SHIFT_DEMOD)
	@mkdir -p $(SCAN_SHIFT_CASE)/demod
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_SHIFT_DEMOD) > $(SCAN_SHIFT_CASE)/demod/final.v
	@echo "scan-shift-case: $$(diff $(SCAN_SHIFT_DEMOD) $(SCAN_SHIFT_CASE)/demod/final.v | grep -c '^>') line changed in $(SCAN_SHIFT_CASE)/demod/final.v"
	@if scripts/scan_shift $(SCAN_SHIFT_CASE)/run "$(SCAN_SHIFT_SIM)" $(SCAN_SHIFT_CARRIER) $(SCAN_SHIFT_CASE)/demod/final.v \
	    $(KIT_MODELS) > $(SCAN_SHIFT_CASE)/run.log 2>&1; then \
	  echo "scan-shift-case: FAIL, the cut chain passed the shift"; exit 1; fi
	@grep -q '^scan-shift: demod failed' $(SCAN_SHIFT_CASE)/run.log || \
	  { tail -n 5 $(SCAN_SHIFT_CASE)/run.log; echo "scan-shift-case: FAIL, the top was not the level that failed"; exit 1; }
	@echo "scan-shift-case: PASS, $$(grep -m 1 '^scan-shift: demod failed' $(SCAN_SHIFT_CASE)/run.log)"

# Error power monitor with a window of 255 words, which the unit bench and the top-level bench must both fail
ERROR_POWER_CASE_OUT ?= $(VERIFICATION)/error_power_case
ERROR_POWER_CASE_TEST ?= workload

.PHONY: error-power-case

error-power-case:
	@scripts/error_power_case $(ERROR_POWER_CASE_OUT) "$(LATENCY_SIM)" $(ERROR_POWER_CASE_TEST) \
	  rtl/demod/site_error_power.sv tests/cases/error_power_255/site_error_power.sv \
	  tb/unit/site_error_power_tb.sv tests/cases $(DEMOD_SOURCES) $(KIT_MODELS) $(BENCH_SOURCES)
