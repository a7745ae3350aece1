GATE_DIR := build/gate
GATE_SLICE_NETLIST ?= build/bfe_slice/final/6_final.v
GATE_TOP_NETLIST ?= build/bfe_top/final/6_final.v
GATE_SEED ?= 1
GATE_LEVELS ?= bfe_slice bfe_top
GATE_MEMORIES := macros/fakeram7_256x34.v macros/fakeregfile_64x64.v macros/fakeram7_64x256.v macros/fakeram_256x64.v
PYTHON ?= python3

# the simulator's command comes from the tools include, as $(call GATE_SIM_RUN,FILELIST,TOP,ARGUMENTS)
GATE_SIM_INCLUDE ?= tools/tools.mk
-include $(GATE_SIM_INCLUDE)

GATE_NETLISTS_bfe_slice = $(GATE_SLICE_NETLIST)
GATE_NETLISTS_bfe_top = $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST)
GATE_LOWER_bfe_top = --lower bfe_slice
GATE_DEFINES_bfe_top = +define+GATE_TOP

# The kit has models of its RVT cells only. The netlists also use LVT cells, whose function is the same, so the
# RVT models are copied under build/ with the LVT names. dff.v is left out, since it repeats the kit's flops.
GATE_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
GATE_CELLS = $(sort $(foreach model,$(notdir $(GATE_KIT_MODELS)),$(GATE_DIR)/cells/$(model) \
  $(GATE_DIR)/cells/$(model:.v=_L.v)))

$(GATE_DIR)/cells/models.list: $(GATE_KIT_MODELS)
	@test -n "$(GATE_KIT_MODELS)" || { echo "no cell models under \$$FLOW_HOME/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $^; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$${name}_L.v; \
	done
	@printf '%s\n' $(GATE_CELLS) > $@

# $(call gate_verdict,CHECK,LOG,EXIT,PASS LINE): the log's last line says PASS only when the run exited cleanly
# and printed its own PASS line and no FAIL line
define gate_verdict
	if [ $(3) -eq 0 ] && grep -qx '$(4)' $(2) && ! grep -q 'FAIL' $(2); then \
	  echo "$(1) $$level: PASS" >> $(2); \
	else \
	  echo "$(1) $$level: FAIL (exit $(3))" >> $(2); status=1; \
	fi
endef

# Scan shift through every chain. The chains are traced in the netlist, and a pattern is then flushed through
# them. The simulation runs even after a fault in the trace, as long as the netlist was read, so that its
# mismatches show too.
.PHONY: scan-shift reset-x
scan-shift: $(GATE_DIR)/cells/models.list
	@test -n "$(strip $(GATE_SIM_RUN))" || { echo "$(GATE_SIM_INCLUDE) defines no GATE_SIM_RUN"; echo "scan-shift: FAIL"; exit 1; }
	@status=0; \
	for level in $(GATE_LEVELS); do \
	  case $$level in \
	    bfe_slice) netlists="$(GATE_NETLISTS_bfe_slice)"; lower=""; defines="";; \
	    bfe_top) netlists="$(GATE_NETLISTS_bfe_top)"; lower="$(GATE_LOWER_bfe_top)"; defines="$(GATE_DEFINES_bfe_top)";; \
	    *) echo "scan-shift $$level: FAIL (no such level)"; status=1; continue;; \
	  esac; \
	  folder=$(GATE_DIR)/scan_shift/$$level; log=$$folder/scan_shift.log; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  code=0; \
	  for netlist in $$netlists; do \
	    test -f $$netlist || { echo "missing netlist $$netlist" >> $$log; code=1; }; \
	  done; \
	  if [ $$code -eq 0 ]; then \
	    $(PYTHON) scripts/scan_chains.py --top $$level $$lower --plusargs $$folder/chains.f \
	      $(foreach model,$(GATE_CELLS) $(GATE_MEMORIES),--library $(model)) $$netlists >> $$log 2>&1 || code=$$?; \
	  fi; \
	  if [ -f $$folder/chains.f ]; then \
	    printf '%s\n' $(GATE_CELLS) $(GATE_MEMORIES) $$netlists tb/gate/scan_shift_tb.sv > $$folder/files.f; \
	    $(call GATE_SIM_RUN,$$folder/files.f,scan_shift_tb,-f $$folder/chains.f +seed=$(GATE_SEED) $$defines) \
	      >> $$log 2>&1 || code=$$?; \
	  fi; \
	  $(call gate_verdict,scan-shift,$$log,$$code,SCAN SHIFT PASS); \
	  cat $$log; echo; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; fi; \
	exit $$status

# four-state reset: every flop and memory starts unknown, the resets are applied, and the control outputs must
# stay known after their release
reset-x: $(GATE_DIR)/cells/models.list
	@test -n "$(strip $(GATE_SIM_RUN))" || { echo "$(GATE_SIM_INCLUDE) defines no GATE_SIM_RUN"; echo "reset-x: FAIL"; exit 1; }
	@status=0; \
	for level in $(GATE_LEVELS); do \
	  case $$level in \
	    bfe_slice) netlists="$(GATE_NETLISTS_bfe_slice)"; defines="";; \
	    bfe_top) netlists="$(GATE_NETLISTS_bfe_top)"; defines="$(GATE_DEFINES_bfe_top)";; \
	    *) echo "reset-x $$level: FAIL (no such level)"; status=1; continue;; \
	  esac; \
	  folder=$(GATE_DIR)/reset_x/$$level; log=$$folder/reset_x.log; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  code=0; \
	  for netlist in $$netlists; do \
	    test -f $$netlist || { echo "missing netlist $$netlist" >> $$log; code=1; }; \
	  done; \
	  if [ $$code -eq 0 ]; then \
	    printf '%s\n' $(GATE_CELLS) $(GATE_MEMORIES) $$netlists tb/gate/reset_x_tb.sv > $$folder/files.f; \
	    $(call GATE_SIM_RUN,$$folder/files.f,reset_x_tb,$$defines) >> $$log 2>&1 || code=$$?; \
	  fi; \
	  $(call gate_verdict,reset-x,$$log,$$code,RESET X PASS); \
	  cat $$log; echo; \
	done; \
	if [ $$status -eq 0 ]; then echo "reset-x: PASS"; else echo "reset-x: FAIL"; fi; \
	exit $$status
