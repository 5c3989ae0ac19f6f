# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff

# Views of each level, from the layout flow and from the whole sign-off runs
HANDOFF_VIEWS := \
  $(BUILD)/demod/final.gds \
  $(BUILD)/demod/final.v \
  $(BUILD)/carrier/carrier.gds \
  $(BUILD)/carrier/carrier.lef \
  $(BUILD)/carrier/carrier_slow.lib \
  $(BUILD)/carrier/carrier_typ.lib \
  $(BUILD)/carrier/carrier_fast.lib \
  $(BUILD)/carrier/final.v
HANDOFF_PARASITICS := $(BUILD)/signoff/demod/parasitics $(BUILD)/signoff/carrier/parasitics
HANDOFF_SLACK := $(OWNCHECK)/flat-demod/slack.csv $(OWNCHECK)/flat-demod/slack.txt

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@scripts/handoff $(HANDOFF) "$(HANDOFF_VIEWS)" "$(HANDOFF_PARASITICS)" "$(HANDOFF_SLACK)" constraints/*.sdc
