# Layout flow

ifeq ($(PNR_RUN),)
$(error PNR_RUN, the command that runs a layout script, is not set)
endif

CARRIER_FLOW := flow/carrier/setup.tcl $(wildcard flow/lib/*.tcl)
DEMOD_FLOW   := flow/demod/setup.tcl $(wildcard flow/lib/*.tcl)
SRAMS        := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS    := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
SRAM_GDS     := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
PYTHON_EXE   ?= /opt/eda/bin/python3

# Placed layouts that signoff run --early reads
CARRIER_EARLY_INPUT := $(BUILD)/carrier/placed.def
DEMOD_EARLY_INPUT   := $(BUILD)/demod/placed.def

.PHONY: place-carrier clock-carrier route-carrier final-carrier place-demod clock-demod route-demod eco-demod final-demod \
  abstract-carrier check-floorplan check-floorplan-carrier check-floorplan-demod pictures pictures-carrier pictures-demod

place-carrier: $(BUILD)/carrier/placed.def
clock-carrier: $(BUILD)/carrier/clock.odb
route-carrier: $(BUILD)/carrier/route.odb
final-carrier: $(BUILD)/carrier/final.def $(BUILD)/carrier/final.gds $(BUILD)/carrier/carrier.gds
place-demod: $(BUILD)/demod/placed.def
clock-demod: $(BUILD)/demod/clock.odb
route-demod: $(BUILD)/demod/route.odb
eco-demod: $(BUILD)/demod/eco.odb
final-demod: $(BUILD)/demod/final.def $(BUILD)/demod/final.gds
abstract-carrier: $(BUILD)/carrier/carrier.lef

# Run one layout script with its log; a failed step shows the end of the log
# Arguments: level, stage, script, environment.
define layout_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(4) $(PNR_RUN) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(floorplan|pins|scan|guide|constraints|supplies|macros|utilization|tns|wns|worst slack|timing|eco|abstract|limits)\b' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Stream a level's final DEF to GDS with the layouts of the cells and macros that it places
# The GDS writer finds relative LEF paths from the DEF's folder, so every LEF and GDS is given by its absolute path.
# Arguments: level, macro LEFs, macro GDS files.
define stream_gds
	@echo "gds: $(1), log in $(BUILD)/$(1)/logs/gds.log"
	@$(PYTHON_EXE) flow/lib/gds.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(PLATFORM)/sg13g2.map \
	  $(PLATFORM)/lef/sg13g2_tech.lef "$(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(2))" \
	  "$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(abspath $(3))" \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/logs/gds.log
endef

# Partition
$(BUILD)/carrier/scan.odb: $(BUILD)/carrier/synth.v constraints/carrier_func.sdc flow/carrier/floorplan.tcl $(CARRIER_FLOW)
	$(call layout_step,carrier,floorplan,flow/carrier/floorplan.tcl)

$(BUILD)/carrier/placed.def: $(BUILD)/carrier/scan.odb flow/carrier/place.tcl
	$(call layout_step,carrier,place,flow/carrier/place.tcl)

$(BUILD)/carrier/clock.odb: $(BUILD)/carrier/placed.def flow/carrier/clock.tcl
	$(call layout_step,carrier,clock,flow/carrier/clock.tcl)

$(BUILD)/carrier/route.odb: $(BUILD)/carrier/clock.odb flow/carrier/route.tcl
	$(call layout_step,carrier,route,flow/carrier/route.tcl)

# The ECO stage writes the final database, its DEF and netlist, unchanged where the routed design meets its margins
$(BUILD)/carrier/final.def: $(BUILD)/carrier/route.odb flow/carrier/eco.tcl
	$(call layout_step,carrier,eco,flow/carrier/eco.tcl)

$(BUILD)/carrier/final.odb $(BUILD)/carrier/final.v: $(BUILD)/carrier/final.def

# Stream the final DEF with the kit's cell layouts. The top places the same GDS as its macro.
$(BUILD)/carrier/final.gds: $(BUILD)/carrier/final.def flow/lib/gds.py
	$(call stream_gds,carrier,,)

$(BUILD)/carrier/carrier.gds: $(BUILD)/carrier/final.gds
	cp $< $@

# Sign-off reads the partition's GDS beside its DEF
signoff: $(BUILD)/carrier/final.gds $(BUILD)/carrier/carrier.gds

# Each corner's timing view is written in a session of its own, so that no corner's delays leak into another's.
# The LEF must keep the outline and pin shapes of release 3.0's first abstract, so that a rebuild drops into the same top.
LEF_REFERENCE := tests/cases/lef_release_3.0/carrier_shapes.txt

$(BUILD)/carrier/carrier.lef: $(BUILD)/carrier/final.def flow/carrier/abstract.tcl
	$(call layout_step,carrier,abstract_fast,flow/carrier/abstract.tcl,FLOW_CORNER=fast)
	$(call layout_step,carrier,abstract_typ,flow/carrier/abstract.tcl,FLOW_CORNER=typ)
	$(call layout_step,carrier,abstract_slow,flow/carrier/abstract.tcl,FLOW_CORNER=slow)
	@scripts/lef_shapes $@ $(LEF_REFERENCE) || { rm -f $@; exit 1; }

# Top
$(BUILD)/demod/scan.odb: $(BUILD)/demod/synth.v constraints/demod_func.sdc $(BUILD)/carrier/carrier.lef flow/demod/floorplan.tcl $(DEMOD_FLOW)
	$(call layout_step,demod,floorplan,flow/demod/floorplan.tcl)

# The top's die and pins must be those of release 3.0's first placement
PINS_REFERENCE := tests/cases/lef_release_3.0/demod_pins.txt

$(BUILD)/demod/placed.def: $(BUILD)/demod/scan.odb flow/demod/place.tcl
	$(call layout_step,demod,place,flow/demod/place.tcl)
	@scripts/lef_shapes --def $@ $(PINS_REFERENCE) || { rm -f $@; exit 1; }

$(BUILD)/demod/clock.odb: $(BUILD)/demod/placed.def flow/demod/clock.tcl
	$(call layout_step,demod,clock,flow/demod/clock.tcl)

$(BUILD)/demod/route.odb: $(BUILD)/demod/clock.odb flow/demod/route.tcl
	$(call layout_step,demod,route,flow/demod/route.tcl)

# The ECO stage repairs slew and timing on the extracted routes, and leaves a routed top that meets its margins unchanged
$(BUILD)/demod/eco.odb: $(BUILD)/demod/route.odb flow/demod/eco.tcl
	$(call layout_step,demod,eco,flow/demod/eco.tcl)

# The final stage fills the metals, extracts the wires and writes the final database, its DEF and netlist
$(BUILD)/demod/final.def: $(BUILD)/demod/eco.odb flow/demod/final.tcl
	$(call layout_step,demod,final,flow/demod/final.tcl)

$(BUILD)/demod/final.odb $(BUILD)/demod/final.v: $(BUILD)/demod/final.def

# Stream the top with the SRAMs' and the partition's layouts
$(BUILD)/demod/final.gds: $(BUILD)/demod/final.def $(BUILD)/carrier/carrier.gds $(BUILD)/carrier/carrier.lef flow/lib/gds.py
	$(call stream_gds,demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef,$(SRAM_GDS) $(BUILD)/carrier/carrier.gds)

# Sign-off reads the top's GDS beside its DEF
signoff: $(BUILD)/demod/final.gds

# A copy of the partition's LEF with one pin moved, which the comparison must fail
.PHONY: lef-case
lef-case: $(BUILD)/carrier/carrier.lef
	@mkdir -p $(BUILD)/owncheck/lef-case
	@sed -E '0,/^ +RECT +([0-9.]+) /s//        RECT  9\1 /' $< > $(BUILD)/owncheck/lef-case/carrier.lef
	@if scripts/lef_shapes $(BUILD)/owncheck/lef-case/carrier.lef $(LEF_REFERENCE); then \
	  echo "lef-case: FAIL, a moved pin passed the comparison"; exit 1; fi
	@echo "lef-case: PASS, the moved pin was found"

# A copy of the top's pins with cfg_ack moved north, which the comparison must fail
.PHONY: pins-case
pins-case:
	@mkdir -p $(BUILD)/owncheck/pins-case
	@{ grep '^die ' $(PINS_REFERENCE) | sed -E 's/^die /DIEAREA /; s/$$/ ;/'; echo "PINS $$(grep -c '^pin ' $(PINS_REFERENCE)) ;"; \
	  grep '^pin ' $(PINS_REFERENCE) | sed -E 's/^pin /- /; s/$$/ ;/; /^- cfg_ack /s/FIXED \( ([0-9]+) ([0-9]+) \)/FIXED ( \1 9\2 )/'; \
	  echo "END PINS"; } > $(BUILD)/owncheck/pins-case/demod.def
	@if scripts/lef_shapes --def $(BUILD)/owncheck/pins-case/demod.def $(PINS_REFERENCE); then \
	  echo "pins-case: FAIL, a moved pin passed the comparison"; exit 1; fi
	@echo "pins-case: PASS, the moved pin was found"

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

# Pictures of the placed layouts, and of the routed partition
pictures: pictures-carrier pictures-demod

pictures-carrier: $(BUILD)/carrier/placed.def $(BUILD)/carrier/final.def
	$(call picture,carrier,,placed)
	$(call picture,carrier,,final)

# The routed top is drawn as placement density, since its grid and wires hide the cells
pictures-demod: $(BUILD)/demod/placed.def $(BUILD)/demod/final.def
	$(call picture,demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef,placed)
	$(call picture,demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef,final,PICTURE_DENSITY=1)
	$(call picture,demod,$(SRAM_LEFS) $(BUILD)/carrier/carrier.lef,final,PICTURE_OVERVIEW=1,overview)

# Draw one level's DEF of one stage; arguments: level, macro views, stage, environment, picture name if not the stage
define picture
	@mkdir -p $(BUILD)/$(1)/pictures $(BUILD)/$(1)/logs
	@$(4) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(3).def PICTURE_PNG=$(BUILD)/$(1)/pictures/$(or $(5),$(3)).png \
	  PICTURE_LEFS="$(2)" openroad -no_init -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture_$(or $(5),$(3)).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/picture_$(or $(5),$(3)).log; exit 1; }
	@echo "picture: $(BUILD)/$(1)/pictures/$(or $(5),$(3)).png"
endef

# Strict antenna check of both levels' GDS, and of two bad cases that it must fail
.PHONY: antenna-strict antenna-case

antenna-strict: $(BUILD)/carrier/final.gds $(BUILD)/demod/final.gds
	@ANTENNA_OUT=$(BUILD)/owncheck/antenna $(PYTHON_EXE) scripts/antenna_strict

antenna-case:
	@ANTENNA_CASE=1 ANTENNA_OUT=$(BUILD)/owncheck/antenna-case $(PYTHON_EXE) scripts/antenna_strict
