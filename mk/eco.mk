# Release 1.1, a metal-only ECO on the routed databases of release 1.0

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

# Frozen files that the patched copy starts from
ECO_FROZEN := $(PACKAGE) $(LIB_RTL) $(CARRIER_RTL) $(DEMOD_RTL) $(sort $(wildcard tb/*.sv model/*.py)) \
  $(sort $(shell find tests/cases -type f))

# Patched copy of the RTL, testbench, model and cases, made again when a patch or a frozen file changes
$(ECO)/source.stamp: FORCE
	@scripts/stamp $@ "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_source

$(ECO)/source.done: $(ECO)/source.stamp
	@scripts/eco_source $(ECO_SOURCE) $(ECO_PATCHES)
	@touch $@

.PHONY: eco-source
eco-source: $(ECO)/source.done

# Resynthesis of the patched RTL, which the ECO netlists are proved against
ECO_CARRIER_SOURCES := $(addprefix $(ECO_SOURCE)/,$(CARRIER_SOURCES))
ECO_DEMOD_SOURCES   := $(addprefix $(ECO_SOURCE)/,$(DEMOD_SOURCES))

$(eval $(call synthesis,carrier,,rst_smp rst_sym,$(ECO_CARRIER_SOURCES),eco/carrier))
$(eval $(call synthesis,demod,carrier,rst_n,$(ECO_DEMOD_SOURCES),eco/demod))

$(ECO)/carrier/synth.stamp $(ECO)/demod/synth.stamp: $(ECO)/source.done

# Partition ECO on its released database
ECO_FLOW := flow/eco/metal_eco.tcl

$(ECO)/carrier/final.def: $(BUILD)/carrier/final.def flow/eco/carrier.tcl $(ECO_FLOW)
	$(call layout_step,eco/carrier,eco,flow/eco/carrier.tcl)

$(ECO)/carrier/final.odb $(ECO)/carrier/final.v: $(ECO)/carrier/final.def

$(ECO)/carrier/final.gds: $(ECO)/carrier/final.def flow/lib/gds.py
	$(call stream_gds,eco/carrier,,)

$(ECO)/carrier/carrier.gds: $(ECO)/carrier/final.gds
	cp $< $@

# Partition views, each corner in a session of its own
# The ECO leaves the outline, pins and blocked layers as released, so the new LEF must equal release 1.0's.
$(ECO)/carrier/carrier.lef: $(ECO)/carrier/final.def $(BUILD)/carrier/carrier.lef flow/eco/carrier_views.tcl
	$(call layout_step,eco/carrier,abstract_fast,flow/eco/carrier_views.tcl,FLOW_CORNER=fast)
	$(call layout_step,eco/carrier,abstract_typ,flow/eco/carrier_views.tcl,FLOW_CORNER=typ)
	$(call layout_step,eco/carrier,abstract_slow,flow/eco/carrier_views.tcl,FLOW_CORNER=slow)
	@cmp -s $@ $(BUILD)/carrier/carrier.lef || { echo "eco: FAIL, $@ differs from release 1.0's LEF"; rm -f $@; exit 1; }
	@echo "eco: $@ equals release 1.0's LEF"

# Top ECO on its released database, with the partition's new views
$(ECO)/demod/final.def: $(BUILD)/demod/final.def $(ECO)/carrier/carrier.lef flow/eco/demod.tcl $(ECO_FLOW)
	$(call layout_step,eco/demod,eco,flow/eco/demod.tcl)

$(ECO)/demod/final.odb $(ECO)/demod/final.v: $(ECO)/demod/final.def

$(ECO)/demod/final.gds: $(ECO)/demod/final.def $(ECO)/carrier/carrier.gds $(ECO)/carrier/carrier.lef flow/lib/gds.py
	$(call stream_gds,eco/demod,$(SRAM_LEFS) $(ECO)/carrier/carrier.lef,$(SRAM_GDS) $(ECO)/carrier/carrier.gds)

.PHONY: eco-carrier eco-demod eco-layouts
eco-carrier: $(ECO)/carrier/final.gds $(ECO)/carrier/carrier.gds $(ECO)/carrier/carrier.lef $(ECO)/carrier/synth.v
eco-demod: $(ECO)/demod/final.gds $(ECO)/demod/synth.v
eco-layouts: eco-carrier eco-demod

# Pictures of the ECO's new wires over the cells they join
.PHONY: eco-pictures
eco-pictures: $(ECO)/carrier/final.def $(ECO)/demod/final.def
	$(call eco_picture,carrier,)
	$(call eco_picture,demod,$(SRAM_LEFS) $(ECO)/carrier/carrier.lef)

# Draw one level's ECO area; arguments: level, macro views
define eco_picture
	@mkdir -p $(ECO)/$(1)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/$(1)/final.def PICTURE_PNG=$(ECO)/$(1)/pictures/eco.png PICTURE_NETS='eco_*' \
	  PICTURE_LEFS="$(2)" openroad -no_init -exit flow/eco/picture.tcl > $(ECO)/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO)/$(1)/logs/picture.log; exit 1; }
	@grep '^picture:' $(ECO)/$(1)/logs/picture.log
endef
