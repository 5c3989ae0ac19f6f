# Release 1.1 own checks

# Read after mk/eco.mk, mk/verification.mk and mk/timing.mk, whose targets these run again on the ECO's inputs.
# The ECO layouts are no prerequisites, so that a check never rebuilds what sign-off judges.
ECO_OWNCHECK := $(BUILD)/owncheck/eco
ECO_SIGNOFF_SUFFIX := _eco
ECO_FOUR_STATE_SOURCES = $(ECO_DEMOD_SOURCES) $(KIT_MODELS) $(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))

# Clock figures of release 1.0, from make clock-figures on its sign-off extraction
ECO_CLOCKS_RELEASE ?= $(BUILD)/owncheck/clocks-$(TIMING_LEVEL)
ECO_CLOCK_TOLERANCE_PS ?= 5

# Threads of the antenna deck, every core when empty
ANTENNA_THREADS ?=

.PHONY: release-clock-figures eco-layout-checks eco-base-layers eco-base-layers-case eco-four-state eco-latency eco-multicycle-case eco-scan-shift eco-antenna-strict \
  eco-timing-checks eco-flat-timing eco-clock-figures eco-ir-drop eco-clock-compare eco-clock-compare-case

# Checks at RTL on the patched copy, with its testbench and cases
eco-four-state: $(ECO)/source.done
	@SOURCE_ROOT=$(ECO_SOURCE) $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(ECO_OWNCHECK)/four_state \
	  FOUR_STATE_SOURCES="$(ECO_FOUR_STATE_SOURCES)"

eco-latency: $(ECO)/source.done
	@SOURCE_ROOT=$(ECO_SOURCE) $(MAKE) --no-print-directory latency LATENCY_OUT=$(ECO_OWNCHECK)/latency \
	  FOUR_STATE_SOURCES="$(ECO_FOUR_STATE_SOURCES)"

eco-multicycle-case: $(ECO)/source.done
	@SOURCE_ROOT=$(ECO_SOURCE) $(MAKE) --no-print-directory multicycle-case \
	  MULTICYCLE_OUT=$(ECO_OWNCHECK)/multicycle_case MULTICYCLE_UNIT=$(ECO_SOURCE)/rtl/carrier/sym_cdc.sv \
	  MULTICYCLE_EARLY=$(ECO_SOURCE)/tests/cases/sym_cdc_early/sym_cdc.sv FOUR_STATE_SOURCES="$(ECO_FOUR_STATE_SOURCES)"

# Checks of the ECO layouts
eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_OUT=$(ECO_OWNCHECK)/scan_shift \
	  SCAN_SHIFT_CARRIER=$(ECO)/carrier/final.v SCAN_SHIFT_DEMOD=$(ECO)/demod/final.v

eco-antenna-strict:
	@ANTENNA_BUILD=$(ECO) ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_OUT=$(ECO_OWNCHECK)/antenna \
	  $(PYTHON_EXE) scripts/antenna_strict

# Compare each level's GDS with release 1.0's outside the metal and via layers
# Sign-off's frozen check compares the databases, and this the streamed layouts.
eco-base-layers:
	@for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/base_layers $(BUILD)/$$level/final.gds $(ECO)/$$level/final.gds || exit 1; \
	done

# Altered copies of the partition's ECO layout, on which the comparison must fail
eco-base-layers-case:
	@$(PYTHON_EXE) scripts/base_layers --case $(ECO)/carrier/final.gds $(ECO_OWNCHECK)/base-layers-case

# Run every layout check, and fail if one fails
eco-layout-checks:
	@status=0; \
	for check in four-state latency multicycle-case scan-shift antenna-strict base-layers; do \
	  $(MAKE) --no-print-directory eco-$$check || status=1; \
	done; \
	exit $$status

# Timing checks on the ECO's sign-off runs, build/signoff/carrier_eco and build/signoff/demod_eco
eco-flat-timing:
	@SIGNOFF_SUFFIX=$(ECO_SIGNOFF_SUFFIX) $(MAKE) --no-print-directory flat-timing OWNCHECK=$(ECO_OWNCHECK)

eco-clock-figures:
	@SIGNOFF_SUFFIX=$(ECO_SIGNOFF_SUFFIX) $(MAKE) --no-print-directory clock-figures OWNCHECK=$(ECO_OWNCHECK)

eco-ir-drop:
	@mkdir -p $(ECO_OWNCHECK)
	@SIGNOFF_SUFFIX=$(ECO_SIGNOFF_SUFFIX) $(MAKE) --no-print-directory ir-drop | tee $(ECO_OWNCHECK)/ir.txt

# Extract the rebuilt release 1.0 layouts as sign-off does, and measure their clocks
# Only the extraction runs, since the comparison below needs the release's parasitics and nothing else of its sign-off.
release-clock-figures: $(CARRIER_FINAL) $(DEMOD_FINAL)
	$(SIGNOFF) run signoff/carrier.toml -j $(SIGNOFF_CORES) --only parasitics --out $(BUILD)/signoff/carrier-extraction
	$(SIGNOFF) run signoff/demod.toml -j $(SIGNOFF_CORES) --only parasitics --out $(BUILD)/signoff/demod-extraction
	@$(MAKE) --no-print-directory clock-figures

# The ECO keeps the clock tree, so every clock figure must stay within a few ps of release 1.0's.
# Coupling to rerouted neighbours can move a figure slightly, but the tree's own wires are unchanged.
eco-clock-compare:
	@CLOCK_TOLERANCE_PS=$(ECO_CLOCK_TOLERANCE_PS) scripts/clock_compare $(ECO_CLOCKS_RELEASE) \
	  $(ECO_OWNCHECK)/clocks-$(TIMING_LEVEL) $(ECO_OWNCHECK)/clock-compare

# Altered copies of release 1.0's figures, on which the comparison must fail
eco-clock-compare-case:
	@CLOCK_COMPARE_CASE=1 CLOCK_TOLERANCE_PS=$(ECO_CLOCK_TOLERANCE_PS) scripts/clock_compare $(ECO_CLOCKS_RELEASE) \
	  - $(ECO_OWNCHECK)/clock-compare-case

# Run every timing check, and fail if one fails
eco-timing-checks:
	@status=0; \
	for check in flat-timing clock-figures ir-drop clock-compare; do \
	  $(MAKE) --no-print-directory eco-$$check || status=1; \
	done; \
	exit $$status
