# Release 1.1 testbench checks

# Read after mk/verification.mk, whose simulator command and sources these use

# Tests pilot_stop and revision on the 1.0 RTL, where each must fail on its own check
ECO_RELEASE_BENCH ?= $(BUILD)/eco/release-bench
ECO_RELEASE_PATCHES ?= eco/model.patch eco/bench.patch

# The same tests on the patched RTL, where both must pass
ECO_NEW_BENCH ?= $(BUILD)/eco/new-bench
ECO_NEW_PATCHES ?= eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-bench-on-1.0 eco-bench-new

eco-bench-on-1.0:
	@scripts/eco_bench_on_release $(ECO_RELEASE_BENCH) "$(FOUR_STATE_SIM)" fail "$(ECO_RELEASE_PATCHES)" $(FOUR_STATE_SOURCES)

eco-bench-new:
	@scripts/eco_bench_on_release $(ECO_NEW_BENCH) "$(FOUR_STATE_SIM)" pass "$(ECO_NEW_PATCHES)" $(FOUR_STATE_SOURCES)
