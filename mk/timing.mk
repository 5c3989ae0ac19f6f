# Timing and clock checks across the hierarchy

OWNCHECK := $(RELEASE_OUT)/owncheck

# Level to judge: demod with its four partitions, or carrier alone
TIMING_LEVEL ?= demod

# Sign-off output folders to read in place of the newest one on each level's current DEF
CARRIER_RUN ?=
DEMOD_RUN   ?=

# Limits to tighten for a trial, such as CLOCK_LIMITS="clock_skew=0.1"
CLOCK_LIMITS ?=
IR_LIMITS    ?=
IR_LEVELS    ?= carrier demod

# Four sessions at once, one thread each
TIMING_JOBS ?= 4

TIMING_ENV = TIMING_LEVEL=$(TIMING_LEVEL) TIMING_CARRIER_RUN=$(CARRIER_RUN) TIMING_DEMOD_RUN=$(DEMOD_RUN) \
  TIMING_RUN="$(PNR_RUN)"

.PHONY: flat-timing flat-timing-case clock-figures unit-slack ir-drop timing-checks

flat-timing: PNR_THREADS = 1
flat-timing:
	@$(TIMING_ENV) TIMING_JOBS=$(TIMING_JOBS) scripts/flat_timing $(OWNCHECK)/flat-$(TIMING_LEVEL)

# Slack table of a bad case, which flat-timing must fail
flat-timing-case:
	@TIMING_LEVEL=demod FLAT_CASE=tests/cases/flat_slack_bad scripts/flat_timing $(OWNCHECK)/flat-case

# One session a corner, one thread each
clock-figures: PNR_THREADS = 1
clock-figures:
	@$(TIMING_ENV) TIMING_JOBS=$(TIMING_JOBS) CLOCK_LIMITS="$(CLOCK_LIMITS)" scripts/clock_figures \
	  $(OWNCHECK)/clocks-$(TIMING_LEVEL)

# Worst setup and hold slack by unit, on the sessions of the last flat-timing
unit-slack: PNR_THREADS = 1
unit-slack:
	@TIMING_RUN="$(PNR_RUN)" scripts/unit_slack $(OWNCHECK)/flat-$(TIMING_LEVEL) $(OWNCHECK)/units-$(TIMING_LEVEL)

ir-drop:
	@IR_LEVELS="$(IR_LEVELS)" IR_LIMITS="$(IR_LIMITS)" scripts/ir_drop

# Run all three, and fail if one fails
timing-checks:
	@status=0; \
	for check in flat-timing clock-figures ir-drop; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
