# Each Liberty view is timed in a wrapper with one instance of it and compared port by port with the netlist and
# the hand-off SPEF. It may be up to 2 ps optimistic and 5 ps pessimistic at any port.
LIBERTY_CHECK_OPTIMISTIC_PS ?= 2
LIBERTY_CHECK_PESSIMISTIC_PS ?= 5

# $(call liberty_check_dir,LEVEL)
liberty_check_dir = $(HANDOFF_WORK)/$(1)/liberty_check

# $(call liberty_check_timing,LEVEL,MODE,CORNER,SIDE,LIBS,DESIGN,NETLIST,SDC,LOG,MORE): one session of the timer
define liberty_check_timing
	@mkdir -p $(dir $(strip $(9)))
	@echo "timing $(4) of $(1) in $(2) at $(3)"
	@LIBS="$(strip $(5))" LEVEL=$(1) DESIGN=$(strip $(6)) NETLIST=$(strip $(7)) SDC="$(strip $(8))" SIGNOFF_MODE=$(2) \
	    SIGNOFF_CORNER=$(3) SIDE=$(4) $(strip $(10)) $(PIN) $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit \
	    flow/common/handoff_liberty_ports.tcl > $(strip $(9)).tmp 2>&1 || { tail -20 $(strip $(9)).tmp; exit 1; }
	@mv $(strip $(9)).tmp $(strip $(9))
endef

# $(call liberty_check_case,LEVEL,MODE,CORNER)
define liberty_check_case
LIBERTY_CHECK_AGED_$(1)_$(3) = $(if $(filter %_aged,$(3)),$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc)

# the reference pins' arrivals come with the netlist's log
$(call liberty_check_dir,$(1))/netlist_$(2)_$(3).log: \
    $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $$(LIBERTY_CHECK_AGED_$(1)_$(3)) \
    $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(call HANDOFF_LIBS,$(3)) $(if $(HANDOFF_BLOCK_VIEW_$(1)),$(call HANDOFF_BLOCK_VIEW_$(1),$(3))) \
    flow/common/handoff_liberty_ports.tcl
	$(call liberty_check_timing,$(1),$(2),$(3),netlist, \
	    $(call HANDOFF_LIBS,$(3)) $(if $(HANDOFF_BLOCK_VIEW_$(1)),$(call HANDOFF_BLOCK_VIEW_$(1),$(3))),$(1), \
	    $(HANDOFF_DIR)/$(1)/$(1).v,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $$(LIBERTY_CHECK_AGED_$(1)_$(3)), \
	    $(call liberty_check_dir,$(1))/netlist_$(2)_$(3).log, \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef ARRIVALS=$(call liberty_check_dir,$(1))/arrivals_$(2)_$(3).tsv)

$(call liberty_check_dir,$(1))/wrapper_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
    $(call liberty_check_dir,$(1))/netlist_$(2)_$(3).log flow/common/handoff_liberty_sdc.tcl
	SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc ARRIVALS=$(call liberty_check_dir,$(1))/arrivals_$(2)_$(3).tsv OUTPUT=$$@.tmp \
	    $(TCLSH) flow/common/handoff_liberty_sdc.tcl
	@mv $$@.tmp $$@

$(call liberty_check_dir,$(1))/view_$(2)_$(3).log: $(call liberty_check_dir,$(1))/wrapper.v \
    $(call liberty_check_dir,$(1))/wrapper_$(2)_$(3).sdc $$(LIBERTY_CHECK_AGED_$(1)_$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(3).lib \
    $(call HANDOFF_LIBS,$(3)) flow/common/handoff_liberty_ports.tcl
	$(call liberty_check_timing,$(1),$(2),$(3),view,$(call HANDOFF_LIBS,$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(3).lib, \
	    $(1)_wrapper,$(call liberty_check_dir,$(1))/wrapper.v, \
	    $(call liberty_check_dir,$(1))/wrapper_$(2)_$(3).sdc $$(LIBERTY_CHECK_AGED_$(1)_$(3)), \
	    $(call liberty_check_dir,$(1))/view_$(2)_$(3).log)
endef

# $(call liberty_check_level,LEVEL)
define liberty_check_level
$(call liberty_check_dir,$(1))/wrapper.v: $(HANDOFF_DIR)/$(1)/$(1).v flow/common/handoff_liberty_wrapper.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v WRAPPER=$(1)_wrapper OUTPUT=$$@.tmp $(TCLSH) flow/common/handoff_liberty_wrapper.tcl
	@mv $$@.tmp $$@

LIBERTY_CHECK_PAIRS_$(1) = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call liberty_check_dir,$(1))/netlist_$(mode)_$(corner).log $(call liberty_check_dir,$(1))/view_$(mode)_$(corner).log))

# The report is kept whatever its verdict, so that the hand-off carries it; make handoff fails at its end on a
# report without a pass.
$(HANDOFF_DIR)/$(1)/$(1)_liberty.txt: $$(LIBERTY_CHECK_PAIRS_$(1)) scripts/handoff_liberty_check.py
	$(PYTHON) scripts/handoff_liberty_check.py --level $(1) --optimistic-ps $(LIBERTY_CHECK_OPTIMISTIC_PS) \
	    --pessimistic-ps $(LIBERTY_CHECK_PESSIMISTIC_PS) --pairs $$(LIBERTY_CHECK_PAIRS_$(1)) > $$@.tmp \
	    || echo "the check exited with $$$$?" >> $$@.tmp
	@mv $$@.tmp $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call liberty_check_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call liberty_check_case,$(level),$(mode),$(corner))))))

.PHONY: handoff-liberty handoff-liberty-damaged
handoff-slice: $(HANDOFF_DIR)/bfe_slice/bfe_slice_liberty.txt
handoff-top: $(HANDOFF_DIR)/bfe_top/bfe_top_liberty.txt
handoff-liberty: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_liberty.txt)

# The check on a copy of the slice's SS_aged view whose clock-to-output arc of acc_done is 20% slower: it must
# fail.
LIBERTY_CHECK_DAMAGED = $(call liberty_check_dir,bfe_slice)/damaged
handoff-liberty-damaged: $(call liberty_check_dir,bfe_slice)/netlist_func_SS_aged.log \
    $(call liberty_check_dir,bfe_slice)/wrapper.v $(call liberty_check_dir,bfe_slice)/wrapper_func_SS_aged.sdc \
    $(HANDOFF_DIR)/bfe_slice/bfe_slice_SS_aged.lib tests/cases/handoff/slow_output_arc.py scripts/handoff_liberty_check.py
	@mkdir -p $(LIBERTY_CHECK_DAMAGED)
	$(PYTHON) tests/cases/handoff/slow_output_arc.py $(HANDOFF_DIR)/bfe_slice/bfe_slice_SS_aged.lib \
	    $(LIBERTY_CHECK_DAMAGED)/bfe_slice_SS_aged.lib acc_done 1.2
	$(call liberty_check_timing,bfe_slice,func,SS_aged,view, \
	    $(call HANDOFF_LIBS,SS_aged) $(LIBERTY_CHECK_DAMAGED)/bfe_slice_SS_aged.lib,bfe_slice_wrapper, \
	    $(call liberty_check_dir,bfe_slice)/wrapper.v, \
	    $(call liberty_check_dir,bfe_slice)/wrapper_func_SS_aged.sdc $(HANDOFF_DIR)/bfe_slice/bfe_slice_aged.sdc, \
	    $(LIBERTY_CHECK_DAMAGED)/view_func_SS_aged.log)
	@if $(PYTHON) scripts/handoff_liberty_check.py --level bfe_slice --optimistic-ps $(LIBERTY_CHECK_OPTIMISTIC_PS) \
	    --pessimistic-ps $(LIBERTY_CHECK_PESSIMISTIC_PS) --pairs $(call liberty_check_dir,bfe_slice)/netlist_func_SS_aged.log \
	    $(LIBERTY_CHECK_DAMAGED)/view_func_SS_aged.log > $(LIBERTY_CHECK_DAMAGED)/comparison.txt; then \
	  cat $(LIBERTY_CHECK_DAMAGED)/comparison.txt; echo "handoff-liberty-damaged: the check passed a damaged view"; exit 1; \
	fi
	@cat $(LIBERTY_CHECK_DAMAGED)/comparison.txt
	@echo "handoff-liberty-damaged: the check failed on the damaged view, as it must"
