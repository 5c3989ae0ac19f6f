# Side-by-side comparison with release 2.0

SIDE_BY_SIDE_OUT ?= $(BUILD)/side_by_side
SIDE_BY_SIDE_RELEASE ?= 275d4ab
SIDE_BY_SIDE_TESTS ?=

# Two runs at a time, since each run takes about one and a half cores
SIDE_BY_SIDE_JOBS ?= 2

# The copy of release 2.0 takes this tree's ID, and each ERROR_POWER answer is set aside until the next answer,
# since release 2.0 has no error power monitor and reads 0 there. It also takes the RTL of the two mended faults of
# 47f536c, which change the function on purpose, so that pilot_turn and reset_epoch are compared too.
SIDE_BY_SIDE_ID ?= 5D15
SIDE_BY_SIDE_MENDS ?= 47f536c 5fc5466 77a06b3

SIDE_BY_SIDE_ARGS = --simulator "$(SIDE_BY_SIDE_SIM)" --models "$(KIT_MODELS)" --release $(SIDE_BY_SIDE_RELEASE) \
  --reference-id $(SIDE_BY_SIDE_ID) --set-aside-power --mends "$(SIDE_BY_SIDE_MENDS)" --jobs $(SIDE_BY_SIDE_JOBS)

.PHONY: side-by-side side-by-side-case side-by-side-cases

side-by-side:
	@scripts/side_by_side $(SIDE_BY_SIDE_ARGS) --out $(SIDE_BY_SIDE_OUT) $(SIDE_BY_SIDE_TESTS)

# Copies in which the FFT hold registers or the settings copies load one
# cycle late. Each copy must mismatch in one of the tests.
SIDE_BY_SIDE_GROUPS ?= hold settings
SIDE_BY_SIDE_BAD_TESTS ?= quadrant last_write disabled_write

side-by-side-case:
	@status=0; \
	for group in $(SIDE_BY_SIDE_GROUPS); do \
	  scripts/side_by_side $(SIDE_BY_SIDE_ARGS) --out $(SIDE_BY_SIDE_OUT)_$$group --bad $$group \
	    $(SIDE_BY_SIDE_BAD_TESTS) || status=1; \
	done; \
	exit $$status

# Write the directed cases again
side-by-side-cases:
	python3 -m model.compare_cases
