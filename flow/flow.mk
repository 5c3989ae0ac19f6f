# Layout flow through placement

ifeq ($(PNR_RUN),)
$(error PNR_RUN, the command that runs a layout script, is not set)
endif

CARRIER_FLOW := flow/carrier/setup.tcl $(wildcard flow/lib/*.tcl)
DEMOD_FLOW   := flow/demod/setup.tcl $(wildcard flow/lib/*.tcl)
SRAM_LEFS    := $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)

# Placed layouts that signoff run --early reads
CARRIER_EARLY_INPUT := $(BUILD)/carrier/placed.def
DEMOD_EARLY_INPUT   := $(BUILD)/demod/placed.def

.PHONY: place-carrier place-demod abstract-carrier check-floorplan check-floorplan-carrier check-floorplan-demod pictures pictures-carrier pictures-demod

place-carrier: $(BUILD)/carrier/placed.def
place-demod: $(BUILD)/demod/placed.def
abstract-carrier: $(BUILD)/carrier/carrier.lef

# Run one layout script with its log; a failed step shows the end of the log
# Arguments: level, stage, script, environment.
define layout_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(4) $(PNR_RUN) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(floorplan|pins|scan|guide|constraints|supplies|macros|utilization|tns|wns|worst slack|abstract)\b' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Partition
$(BUILD)/carrier/scan.odb: $(BUILD)/carrier/synth.v constraints/carrier_func.sdc flow/carrier/floorplan.tcl $(CARRIER_FLOW)
	$(call layout_step,carrier,floorplan,flow/carrier/floorplan.tcl)

$(BUILD)/carrier/placed.def: $(BUILD)/carrier/scan.odb flow/carrier/place.tcl
	$(call layout_step,carrier,place,flow/carrier/place.tcl)

# Each corner's timing view is written in a session of its own, so that no corner's delays leak into another's.
$(BUILD)/carrier/carrier.lef: $(BUILD)/carrier/placed.def flow/carrier/abstract.tcl
	$(call layout_step,carrier,abstract_fast,flow/carrier/abstract.tcl,FLOW_CORNER=fast)
	$(call layout_step,carrier,abstract_typ,flow/carrier/abstract.tcl,FLOW_CORNER=typ)
	$(call layout_step,carrier,abstract_slow,flow/carrier/abstract.tcl,FLOW_CORNER=slow)

# Top
$(BUILD)/demod/scan.odb: $(BUILD)/demod/synth.v constraints/demod_func.sdc $(BUILD)/carrier/carrier.lef flow/demod/floorplan.tcl $(DEMOD_FLOW)
	$(call layout_step,demod,floorplan,flow/demod/floorplan.tcl)

$(BUILD)/demod/placed.def: $(BUILD)/demod/scan.odb flow/demod/place.tcl
	$(call layout_step,demod,place,flow/demod/place.tcl)

# Floorplan and scan targets on the placed layouts
check-floorplan: check-floorplan-carrier check-floorplan-demod

check-floorplan-carrier: $(BUILD)/carrier/placed.def
	$(call check_floorplan,carrier)

check-floorplan-demod: $(BUILD)/demod/placed.def $(BUILD)/carrier/carrier.lef
	$(call check_floorplan,demod)

# Check one level's placed DEF and print each result; argument: level
define check_floorplan
	@mkdir -p $(BUILD)/$(1)/logs
	@CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/placed.def $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check|pass|FAIL|not checked|Error)|passed' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

# Pictures of the placed layouts
pictures: pictures-carrier pictures-demod

pictures-carrier: $(BUILD)/carrier/placed.def
	$(call picture,carrier,)

pictures-demod: $(BUILD)/demod/placed.def
	$(call picture,demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef)

# Draw one level's placed DEF; arguments: level, macro views
define picture
	@mkdir -p $(BUILD)/$(1)/pictures $(BUILD)/$(1)/logs
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/placed.def PICTURE_PNG=$(BUILD)/$(1)/pictures/placed.png \
	  PICTURE_LEFS="$(2)" openroad -no_init -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@echo "picture: $(BUILD)/$(1)/pictures/placed.png"
endef
