# Hand-off views for chip integration

HANDOFF ?= $(BUILD)/handoff

# Set to 1 for a trial hand-off that records an open verdict instead of stopping on it
HANDOFF_ALLOW_OPEN ?= 0

# Release that the views belong to, with its whole sign-off runs and layouts
# Release 3.1 hands off the ECO's top beside release 3.0's partition.
HANDOFF_RELEASE ?= $(RELEASE)
HANDOFF_GRADE   ?= 150 MHz
HANDOFF_REPORTS := $(foreach level,$(LEVELS),$(level)=$(BUILD)/signoff/$(CONFIG_$(level))/report.json)
HANDOFF_TIMING  := $(OWNCHECK)/flat-demod

# Corners that sign-off extracts, in the names of its parasitics files
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Views as hand-off file and source
# The partition's LEF keeps the outline and pin shapes of release 3.0's first abstract, as its view step checks.
HANDOFF_VIEWS := \
  gds/demod.gds=$(LAYOUT_demod)/final.gds \
  gds/carrier.gds=$(LAYOUT_carrier)/carrier.gds \
  lef/carrier.lef=$(LAYOUT_carrier)/carrier.lef \
  $(foreach corner,slow typ fast,lib/carrier_$(corner).lib=$(LAYOUT_carrier)/carrier_$(corner).lib) \
  netlist/demod.v=$(LAYOUT_demod)/final.v \
  netlist/carrier.v=$(LAYOUT_carrier)/final.v \
  $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    spef/$(level)_$(corner).spef=$(BUILD)/signoff/$(CONFIG_$(level))/parasitics/$(corner).spef)) \
  $(foreach level,$(LEVELS),$(foreach mode,func shift,sdc/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
  timing/slack.csv=$(HANDOFF_TIMING)/slack.csv \
  timing/slack.txt=$(HANDOFF_TIMING)/slack.txt

.PHONY: handoff handoff-case

# The views are no prerequisites, because a hand-off must take what sign-off judged and never rebuild it
handoff:
	@HANDOFF_ALLOW_OPEN=$(HANDOFF_ALLOW_OPEN) HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_GRADE="$(HANDOFF_GRADE)" scripts/handoff $(HANDOFF) "$(HANDOFF_REPORTS)" "$(HANDOFF_VIEWS)"

# Bad inputs that the hand-off must refuse
HANDOFF_CASE := tests/cases/handoff_bad
HANDOFF_CASE_OUT ?= $(BUILD)/owncheck/handoff-case

handoff-case:
	@mkdir -p $(HANDOFF_CASE_OUT)
	@echo "handoff-case: an empty LEF beside a passing report"
	@if HANDOFF_ALLOW_OPEN=0 scripts/handoff $(HANDOFF_CASE_OUT)/empty "carrier=$(HANDOFF_CASE)/report_pass.json" \
	    "lef/carrier.lef=$(HANDOFF_CASE)/carrier.lef sdc/carrier_func.sdc=constraints/carrier_func.sdc" \
	    > $(HANDOFF_CASE_OUT)/empty.log 2>&1; then \
	  cat $(HANDOFF_CASE_OUT)/empty.log; echo "handoff-case: FAIL, the empty view was handed off"; exit 1; fi
	@grep -q "handoff: $(HANDOFF_CASE)/carrier.lef is empty" $(HANDOFF_CASE_OUT)/empty.log || \
	  { cat $(HANDOFF_CASE_OUT)/empty.log; echo "handoff-case: FAIL, the hand-off stopped without naming the empty view"; exit 1; }
	@echo "handoff-case: refused as it must be: $$(grep -m 1 'is empty' $(HANDOFF_CASE_OUT)/empty.log)"
	@echo "handoff-case: a report whose verdict is FAIL"
	@if HANDOFF_ALLOW_OPEN=0 scripts/handoff $(HANDOFF_CASE_OUT)/failed "carrier=$(HANDOFF_CASE)/report_fail.json" \
	    "sdc/carrier_func.sdc=constraints/carrier_func.sdc" > $(HANDOFF_CASE_OUT)/failed.log 2>&1; then \
	  cat $(HANDOFF_CASE_OUT)/failed.log; echo "handoff-case: FAIL, a failed sign-off was handed off"; exit 1; fi
	@grep -q "handoff: carrier sign-off gives SIGNOFF FAIL" $(HANDOFF_CASE_OUT)/failed.log || \
	  { cat $(HANDOFF_CASE_OUT)/failed.log; echo "handoff-case: FAIL, the hand-off stopped without naming the verdict"; exit 1; }
	@echo "handoff-case: refused as it must be: $$(grep -m 1 'gives SIGNOFF FAIL' $(HANDOFF_CASE_OUT)/failed.log)"
	@echo "handoff-case: PASS, both bad inputs were refused"
