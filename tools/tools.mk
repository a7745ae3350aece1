# gatesyn synthesizes, laypnr places and routes through the stock flow, eqcheck proves netlists equal to the RTL.
# flow.mk includes this file and names none of them.
ifndef TOOLS_MK
TOOLS_MK := 1

PNR_EXE := $(shell command -v laypnr)
SYNTHESIS_EXE := $(shell command -v gatesyn)
EQUIVALENCE_EXE := $(shell command -v eqcheck)

# what each tool is, for the stage hashes
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | tail -1; eqcheck --version 2>&1 | head -1)

# $(call synthesize,LEVEL,SOURCES,BLACKBOXES,MEMORIES)
# gatesyn sources its SDC's clock-arrival procedures from signoff's folder, and writes the netlist, reports and the stages
# that guide eqcheck.
define synthesize
	@rm -rf $(BUILD)/$(1)/synth.tmp && mkdir -p $(BUILD)/$(1)/synth.tmp
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth.tmp SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_SOURCES="$(2)" SYNTH_BLACKBOXES="$(3)" \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(foreach name,$(4),$(KIT_DIR)/lib/NLDM/$(name).lib)" \
	SYNTH_LEFS="$(KIT_LEFS)" SYNTH_MACRO_LEFS="$(foreach name,$(4),$(KIT_DIR)/lef/$(name).lef)" \
	SYNTH_LAYER_RC=$(KIT_DIR)/setRC.tcl SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(PIN) $(SYNTHESIS_EXE) --run-record $(BUILD)/$(1)/synth.tmp/record.json tools/synth.tcl \
	    > $(BUILD)/$(1)/synth.tmp/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.tmp/synth.log; exit 1; }
	@rm -rf $(BUILD)/$(1)/synth && mv $(BUILD)/$(1)/synth.tmp $(BUILD)/$(1)/synth
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log
endef

# Arguments of every hold repair. laypnr's hold repair also pads ends that already meet the margin, and on the
# routed top of release 1.0 most hold buffers sat on paths 20 to 40 ps above it. With -hold_missed_only it buffers
# only the ends that miss the margin.
HOLD_REPAIR_ARGS := -hold_missed_only

# $(call pnr_stages,LEVEL,STEPS): steps of the stock flow, run by laypnr
define pnr_stages
	$(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/$(1) BFE_BUILD=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" BFE_HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(2)
endef

# $(call pnr_script,SCRIPT,LOG,VARIABLES): one of the project's own scripts in laypnr
define pnr_script
	$(3) $(PIN) $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence of the last placed netlist of a level with its RTL. eqcheck refuses paths through a link and
# inputs in its working folder, so it runs in the real folder with its inputs one below. The scan outputs
# leave both sides, scan_en is held low, and with two clocks the pulse guards are off.
# $(call equivalence,LEVEL,SOURCES,BLACKBOXES,MEMORIES,NETLIST)
define equivalence
	@rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/in
	@echo "equivalence of $(1) with its RTL"
	@$(SYNTHESIS_EXE) ref --top $(1) $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out \
	    $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) $(foreach name,$(4),--lib $(KIT_DIR)/lib/NLDM/$(name).lib) \
	    -o $(BUILD)/$(1)/equivalence/in/ref.v --findings $(BUILD)/$(1)/equivalence/in/ref.found $(2) \
	    > $(BUILD)/$(1)/equivalence/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/equivalence/ref.log; exit 1; }
	@$(PYTHON) scripts/drop_port.py scan_out $(5) $(BUILD)/$(1)/equivalence/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS) $(foreach name,$(4),$(KIT_DIR)/lib/NLDM/$(name).lib),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/equivalence/job.yaml
	cd $(realpath $(BUILD))/$(1)/equivalence && $(PIN) $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(BUILD)/$(1)/equivalence/run.log
endef

# the four-state simulator for the testbench: $(call BENCH_SIM_RUN,FILELIST,TOP,SEED,PLUSARGS)
BENCH_SIM_RUN = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4 -f $(1) --top $(2) --seed $(3) $(4)

# the four-state simulator on the routed netlists, cells without their timing: $(call GATE_SIM_RUN,FILELIST,TOP,ARGUMENTS)
GATE_SIM_RUN = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2) $(3)

endif
