# Tool commands

# Synthesis
GATESYN       := gatesyn
SYNTH_THREADS ?= 4
SYNTH_RUN      = $(GATESYN) tools/synth.tcl

# Place and route, on OpenROAD's commands and variables
LAYPNR      := laypnr
PNR_THREADS ?= 8
PNR_RUN      = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulation
POPPY   := poppy
SIM_RUN  = $(POPPY) sim

# Equivalence
EQCHECK    := eqcheck
EQ_THREADS ?= 4
EQ_WALL_S  ?= 900

# Versions that CI expects
TOOL_CHECK = $(GATESYN) --version && $(LAYPNR) -version && $(POPPY) --version && $(EQCHECK) --version

# Synthesize one level: level, black boxes, resets, sources, and its folder in the build.
# The stamp holds a hash of every input, so a level is built again only when
# one changes. The build goes to a fresh folder, and each result replaces the
# old one only when it differs, so the layout behind it reruns on content too.
SYNTH_RESULTS := synth.v synth.sdc cells.txt cell_usage.txt stages

# Each make process builds in a folder of its own, so two at once do not collide
SYNTH_NEW := synth.new.$(shell echo $$PPID)

define synthesis
$(BUILD)/$(5)/synth.stamp: FORCE
	@scripts/stamp $$@ "$(2) $(3)" tools/synth.tcl tools/tools.mk constraints/$(1)_func.sdc $(4)

$(BUILD)/$(5)/synth.done: $(BUILD)/$(5)/synth.stamp
	@echo "synth: $(5), log in $(BUILD)/$(5)/synth.log"
	@rm -rf $(BUILD)/$(5)/$(SYNTH_NEW)
	@mkdir -p $(BUILD)/$(5)/$(SYNTH_NEW)
	@$(SYNTH_RUN) $(1) $(BUILD)/$(5)/$(SYNTH_NEW) constraints/$(1)_func.sdc $(SYNTH_THREADS) "$(2)" "$(3)" $(4) \
	  > $(BUILD)/$(5)/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(5)/synth.log; rm -rf $(BUILD)/$(5)/$(SYNTH_NEW); exit 1; }
	@cp constraints/$(1)_func.sdc $(BUILD)/$(5)/$(SYNTH_NEW)/synth.sdc
	@for result in $(SYNTH_RESULTS); do \
	  diff -rq $(BUILD)/$(5)/$(SYNTH_NEW)/$$$$result $(BUILD)/$(5)/$$$$result > /dev/null 2>&1 \
	    || { rm -rf $(BUILD)/$(5)/$$$$result; mv $(BUILD)/$(5)/$(SYNTH_NEW)/$$$$result $(BUILD)/$(5)/$$$$result; echo "synth: new $$$$result"; }; \
	done
	@rm -rf $(BUILD)/$(5)/$(SYNTH_NEW)
	@grep -E '^(synth:|Warning|Note: \[FLOW-04[02]\])' $(BUILD)/$(5)/synth.log
	@touch $$@

$(BUILD)/$(5)/synth.v: $(BUILD)/$(5)/synth.done ;
endef

$(eval $(call synthesis,carrier,,rst_smp rst_sym,$(CARRIER_SOURCES),carrier))
$(eval $(call synthesis,demod,carrier,rst_n,$(DEMOD_SOURCES),demod))

# Prove the partition's last CI netlist equal to its RTL.
# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
EQ_WORK = $(realpath $(BUILD))/equivalence/carrier

equivalence: $(EQ_NETLIST) $(BUILD)/carrier/synth.v
	@rm -rf $(EQ_WORK)
	@mkdir -p $(EQ_WORK)/in
	@$(GATESYN) ref --top carrier --lib $(SLOW_LIB) --remove-port scan_out -o $(EQ_WORK)/in/ref.v $(CARRIER_SOURCES) \
	  > $(EQ_WORK)/ref.log 2>&1 || { tail -n 30 $(EQ_WORK)/ref.log; exit 1; }
	@cp -r $(BUILD)/carrier/stages $(EQ_WORK)/in/stages
	@tclsh tools/equivalence.tcl $(EQ_WORK) carrier $(EQ_NETLIST) $(SLOW_LIB) \
	  "clk_smp clk_sym" "scan_en 0 test_mode 0" "scan_out" $(EQ_WALL_S) $(EQ_THREADS)
	@cd $(EQ_WORK) && $(EQCHECK) --config job.yaml

# Fail unless every design tool is installed; none can be installed by CI
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(SIGNOFF); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@$(TOOL_CHECK)
