# Hand-off views of both levels, from their final databases: GDS, LEF abstract, Liberty and SPEF at every
# sign-off corner, the netlist with and without physical cells, stand-alone constraints of each mode and the
# clock report at SS_aged, each level's under $(HANDOFF_DIR)/LEVEL with a manifest. The databases are taken as
# they stand (make signoff builds them), and the hand-off never rebuilds them.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS SS_aged TT FF FF_aged
HANDOFF_MODES = func shift

# The hand-off files are timed twice against sign-off's worst slack, once with sign-off's own parasitics, where
# only the constraints differ, and once with the hand-off SPEF. The sign-off takes at each corner a register
# nearest the mean, and the one reference pin of the stand-alone constraints lies within 1.86 ps, early and late,
# of the register that the procedure gives at each corner at the top of commit f5bd93a (0.44 ps in the slice), so
# 2 ps holds them. The hand-off SPEF is extracted as sign-off extracts its own, so it is held to the same 2 ps.
HANDOFF_TOLERANCE_PS ?= 2
STA ?= sta
TCLSH ?= tclsh

OPENROAD ?= openroad

# $(call handoff_base,CORNER): the kit corner whose views an aged corner reads
handoff_base = $(firstword $(subst _, ,$(1)))

# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, which leaves the
# registers behind the gates untimed in shift mode. The run-time copies of the sequential views drop that
# condition from the gates' clock arcs, as sign-off times them.
# The other corners' names follow the slow ones, since the kit holds two equal files of one fast view.
HANDOFF_SLOW_LIBS = $(foreach vt,$(FLAT_VTS),$(foreach kind,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_*.lib*)))
HANDOFF_CORNER_LIBS = $(subst _SS_,_$(call handoff_base,$(1))_,$(HANDOFF_SLOW_LIBS))
HANDOFF_LIBS = $(filter-out $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(call HANDOFF_CORNER_LIBS,$(1))) \
    $(addprefix $(HANDOFF_WORK)/liberty/,$(notdir $(filter $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(call HANDOFF_CORNER_LIBS,$(1))))) \
    $(foreach name,$(MEMORIES_bfe_slice) $(MEMORIES_bfe_top),$(KIT_DIR)/lib/NLDM/$(name).lib)

$(HANDOFF_WORK)/liberty/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# The top reads the slice's hand-off view of each corner, as sign-off times the top with the slice's own view
# of each of its five corners.
HANDOFF_BLOCK_VIEW_bfe_top = $(HANDOFF_DIR)/bfe_slice/bfe_slice_$(1).lib
HANDOFF_BLOCK_RAW_VIEW_bfe_top = $(HANDOFF_WORK)/bfe_slice/bfe_slice_$(1)_raw.lib
HANDOFF_COMMIT := $(shell git describe --always --dirty)

# the layouts' LEFs, the slice's abstract as the top's block
HANDOFF_LEFS_bfe_slice = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLAT_VTS),$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
    $(foreach name,$(MEMORIES_bfe_slice),$(KIT_DIR)/lef/$(name).lef)
HANDOFF_LEFS_bfe_top = $(filter-out $(foreach name,$(MEMORIES_bfe_slice),%/$(name).lef),$(HANDOFF_LEFS_bfe_slice)) \
    $(foreach name,$(MEMORIES_bfe_top),$(KIT_DIR)/lef/$(name).lef) $(HANDOFF_DIR)/bfe_slice/bfe_slice.lef

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call RESULTS,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v $(HANDOFF_DIR)/$(1)/$(1).lef \
    $(HANDOFF_WORK)/$(1)/masters.txt &: \
    $(call RESULTS,$(1))/6_final.odb flow/common/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	$$(call pnr_script,flow/common/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/views.log,DATABASE=$(call RESULTS,$(1))/6_final.odb \
	    NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_physical.v LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	    MASTERS=$(HANDOFF_WORK)/$(1)/masters.txt)

# The SPEF comes from the routed DEF, which is what sign-off extracts. The router's own extraction put about 14%
# more capacitance on the median net of commit f5bd93a, and a third less coupling, so the open extractor is used.
$(HANDOFF_WORK)/$(1)/$(1).spef: $(BUILD)/$(1)/final/6_final.gds $(HANDOFF_LEFS_$(1)) flow/common/handoff_spef.tcl
	@mkdir -p $$(@D)
	LEFS="$(HANDOFF_LEFS_$(1))" DEF=$(BUILD)/$(1)/final/6_final.def KIT_RC=$(KIT_DIR)/setRC.tcl \
	    RCX_RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$$@.tmp \
	    $(PIN) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/handoff_spef.tcl \
	    > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/spef.log; exit 1; }
	@mv $$@.tmp $$@

$(HANDOFF_WORK)/$(1)/reference.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/latency_$(corner).tsv) \
    scripts/handoff_reference.py
	$(PYTHON) scripts/handoff_reference.py --output $$@ --report $(HANDOFF_WORK)/$(1)/reference.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/latency_$(corner).tsv)

$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc: constraints/$(1).sdc $(HANDOFF_WORK)/$(1)/reference.tsv $(HANDOFF_WORK)/$(1)/masters.txt \
    flow/common/handoff_sdc.tcl
	SDC=constraints/$(1).sdc REFERENCES=$(HANDOFF_WORK)/$(1)/reference.tsv MASTERS=$(HANDOFF_WORK)/$(1)/masters.txt OUTPUT=$$@ SIGNOFF_MODE=func \
	    SIGNOFF_CORNER=SS_aged KEEP=set_timing_derate \
	    HEADER="Aging derates of $(1), read after the mode's constraints at SS_aged and FF_aged; generated by make handoff from constraints/$(1).sdc at $$(HANDOFF_COMMIT)" \
	    $(TCLSH) flow/common/handoff_sdc.tcl

$(HANDOFF_WORK)/$(1)/view.sdc: constraints/$(1).sdc $(HANDOFF_WORK)/$(1)/reference.tsv $(HANDOFF_WORK)/$(1)/masters.txt \
    flow/common/handoff_sdc.tcl
	SDC=constraints/$(1).sdc REFERENCES=$(HANDOFF_WORK)/$(1)/reference.tsv MASTERS=$(HANDOFF_WORK)/$(1)/masters.txt OUTPUT=$$@ SIGNOFF_MODE=func \
	    SIGNOFF_CORNER=SS DROP=set_driving_cell $(TCLSH) flow/common/handoff_sdc.tcl

$(HANDOFF_DIR)/$(1)/$(1)_clock_SS_aged.txt: $(HANDOFF_WORK)/clock_report.log scripts/handoff_clock_report.py
	$(PYTHON) scripts/handoff_clock_report.py --level $(1) --clocks $(FLAT_DIR)/clock_SS_aged.log \
	    --layers $(FLAT_DIR)/clock_layers_$(1).log --commit $$(HANDOFF_COMMIT) --output $$@

$(HANDOFF_DIR)/$(1)/$(1)_timing.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner)_signoff.log $(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner)_handoff.log)) \
    $(BUILD)/signoff/$(1)/report.json scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py --report $(BUILD)/signoff/$(1)/report.json --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    --constraints $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner)_signoff.log)) \
	    --parasitics $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner)_handoff.log)) \
	    > $$@.tmp || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@

# whether the hand-off SPEF equals sign-off's parasitics of each corner, the date line aside; a record only, since
# the timing comparison judges the SPEF
$(HANDOFF_DIR)/$(1)/$(1)_spef.txt: $(HANDOFF_WORK)/$(1)/$(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(corner).spef)
	@for corner in $(HANDOFF_CORNERS); do \
	  if cmp -s <(grep -v '^\*DATE' $$<) <(grep -v '^\*DATE' $(BUILD)/signoff/$(1)/parasitics/$$$$corner.spef); then \
	    echo "$$$$corner: equal to sign-off's parasitics, the date line aside"; \
	  else \
	    echo "$$$$corner: differs from sign-off's parasitics"; \
	  fi; \
	done > $$@.tmp
	@mv $$@.tmp $$@
	@cat $$@

# each view's clock insertion against the level's own arrivals in the session that wrote it
$(HANDOFF_DIR)/$(1)/$(1)_clock_insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
    scripts/handoff_clock_insertion.py
	$(PYTHON) scripts/handoff_clock_insertion.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_WORK)/$(1)/liberty_$(corner).log) \
	    > $$@.tmp || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@

HANDOFF_FILES_$(1) = $(1).gds $(1).lef $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_aged.sdc $(1)_clock_SS_aged.txt $(1)_timing.txt \
    $(1)_clock_insertion.txt $(1)_lef_check.txt $(1)_liberty.txt $(1)_spef.txt

$(HANDOFF_DIR)/$(1)/MANIFEST.tsv: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_FILES_$(1))) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/$(1) --commit $$(HANDOFF_COMMIT) --output $$@ $$(HANDOFF_FILES_$(1))
endef

# $(call handoff_corner,LEVEL,CORNER)
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/$(1).spef
	cp $$< $$@

# The reference pins are chosen on sign-off's parasitics, since the stand-alone constraints stand in for the
# sign-off's reference; the hand-off SPEF is extracted as sign-off extracts them ($(1)_spef.txt records that they
# are equal), so the slice's views, which the top's flow reads, do not wait for the slice's sign-off run. Chosen
# on the router's extraction by midway latency alone, the top's pin of commit f5bd93a arrived 2.7 ps later than
# the sign-off's at TT.
$(HANDOFF_WORK)/$(1)/latency_$(2).tsv: $(call RESULTS,$(1))/6_final.odb $(HANDOFF_WORK)/$(1)/$(1).spef \
    constraints/$(1).sdc $(call HANDOFF_LIBS,$(2)) $(call HANDOFF_BLOCK_VIEW_$(1),$(2)) flow/common/handoff_latency.tcl
	$$(call pnr_script,flow/common/handoff_latency.tcl,$(HANDOFF_WORK)/$(1)/latency_$(2).log, \
	    LIBS="$(call HANDOFF_LIBS,$(2)) $(call HANDOFF_BLOCK_VIEW_$(1),$(2))" DATABASE=$(call RESULTS,$(1))/6_final.odb \
	    SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef SDC=constraints/$(1).sdc SIGNOFF_MODE=func SIGNOFF_CORNER=$(2) LATENCIES=$$@.tmp)
	@mv $$@.tmp $$@

# The view as the model writer gives it, before its clock insertion takes the derates, is kept for a parent's
# own view: written with the derated one, the parent's view would derate the block's insertion twice.
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/$(1)_$(2)_raw.lib &: $(call RESULTS,$(1))/6_final.odb \
    $(HANDOFF_WORK)/$(1)/$(1).spef $(HANDOFF_WORK)/$(1)/view.sdc $(if $(filter %_aged,$(2)),$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc) \
    $(call HANDOFF_LIBS,$(2)) $(call HANDOFF_BLOCK_VIEW_$(1),$(2)) $(call HANDOFF_BLOCK_RAW_VIEW_$(1),$(2)) \
    flow/common/handoff_liberty.tcl flow/common/view_clock_insertion.tcl flow/common/view_async_inputs.tcl
	$$(call pnr_script,flow/common/handoff_liberty.tcl,$(HANDOFF_WORK)/$(1)/liberty_$(2).log, \
	    LIBS="$(call HANDOFF_LIBS,$(2)) $(call HANDOFF_BLOCK_RAW_VIEW_$(1),$(2))" BLOCK_VIEWS="$(call HANDOFF_BLOCK_VIEW_$(1),$(2))" \
	    BLOCK_RAW_VIEWS="$(call HANDOFF_BLOCK_RAW_VIEW_$(1),$(2))" \
	    DATABASE=$(call RESULTS,$(1))/6_final.odb SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef \
	    SDC="$(HANDOFF_WORK)/$(1)/view.sdc $(if $(filter %_aged,$(2)),$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc)" \
	    LIBRARY=$(1)_$(2) VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib RAW_VIEW=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_raw.lib)
endef

# $(call handoff_mode,LEVEL,MODE)
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_WORK)/$(1)/reference.tsv $(HANDOFF_WORK)/$(1)/masters.txt \
    flow/common/handoff_sdc.tcl
	SDC=constraints/$(1).sdc REFERENCES=$(HANDOFF_WORK)/$(1)/reference.tsv MASTERS=$(HANDOFF_WORK)/$(1)/masters.txt OUTPUT=$$@ SIGNOFF_MODE=$(2) SIGNOFF_CORNER=SS \
	    HEADER="Constraints of $(1) in mode $(2), times in ps and loads in fF; at SS_aged and FF_aged read $(1)_aged.sdc after them. Generated by make handoff from constraints/$(1).sdc at $$(HANDOFF_COMMIT)" \
	    $(TCLSH) flow/common/handoff_sdc.tcl
endef

# $(call handoff_timing,LEVEL,MODE,CORNER,PARASITICS,SDC,LOG): the plain timer on the hand-off files
define handoff_timing
	LIBS="$(call HANDOFF_LIBS,$(3)) $(if $(HANDOFF_BLOCK_VIEW_$(1)),$(call HANDOFF_BLOCK_VIEW_$(1),$(3)))" \
	    LEVEL=$(1) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(4) SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) \
	    SDC="$(5) $(if $(filter %_aged,$(3)),$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc)" \
	    $(PIN) $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/handoff_check.tcl > $(6).tmp 2>&1 \
	    || { tail -20 $(6).tmp; exit 1; }
	@mv $(6).tmp $(6)
endef

# $(call handoff_check,LEVEL,MODE,CORNER): timed once with the sign-off's own parasitics, which holds the
# constraints to sign-off alone, and once with the hand-off's
define handoff_check
HANDOFF_TIMING_INPUTS_$(1)_$(2)_$(3) = $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
    $(if $(filter %_aged,$(3)),$(HANDOFF_DIR)/$(1)/$(1)_aged.sdc) $(call HANDOFF_LIBS,$(3)) \
    $(if $(HANDOFF_BLOCK_VIEW_$(1)),$(call HANDOFF_BLOCK_VIEW_$(1),$(3))) flow/common/handoff_check.tcl

$(HANDOFF_WORK)/$(1)/timing_$(2)_$(3)_signoff.log: $$(HANDOFF_TIMING_INPUTS_$(1)_$(2)_$(3)) $(BUILD)/signoff/$(1)/parasitics/$(3).spef
	$(call handoff_timing,$(1),$(2),$(3),$(BUILD)/signoff/$(1)/parasitics/$(3).spef,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,$$@)

$(HANDOFF_WORK)/$(1)/timing_$(2)_$(3)_handoff.log: $$(HANDOFF_TIMING_INPUTS_$(1)_$(2)_$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef
	$(call handoff_timing,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,$$@)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

include lef_check.mk liberty_check.mk

# The clock report is make clock-report's, on the databases as they stand.
$(HANDOFF_WORK)/clock_report.log: $(call RESULTS,bfe_slice)/6_final.odb $(call RESULTS,bfe_top)/6_final.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -o $(BUILD)/bfe_slice/final/6_final.gds -o $(BUILD)/bfe_top/final/6_final.gds \
	    FLAT_DIR=$(FLAT_DIR) clock-report > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

.PHONY: handoff handoff-slice handoff-top handoff-damaged handoff-clock-damaged
handoff: handoff-slice handoff-top
	@failed=0; \
	for level in $(LEVELS); do \
	  if ! tail -1 $(HANDOFF_DIR)/$$level/$${level}_liberty.txt | grep -q ": PASS$$"; then \
	    echo "make handoff: the Liberty check of $$level fails, see $(HANDOFF_DIR)/$$level/$${level}_liberty.txt"; failed=1; \
	  fi; \
	done; \
	exit $$failed
handoff-slice: $(HANDOFF_DIR)/bfe_slice/MANIFEST.tsv
handoff-top: $(HANDOFF_DIR)/bfe_top/MANIFEST.tsv

# The comparison with sign-off, on a copy of the slice's functional constraints whose issue inputs arrive
# 400 ps later: it must fail.
HANDOFF_DAMAGED = $(HANDOFF_WORK)/damaged
handoff-damaged: $(HANDOFF_TIMING_INPUTS_bfe_slice_func_SS_aged) tests/cases/handoff/late_issue.py
	@mkdir -p $(HANDOFF_DAMAGED)
	$(PYTHON) tests/cases/handoff/late_issue.py $(HANDOFF_DIR)/bfe_slice/bfe_slice_func.sdc $(HANDOFF_DAMAGED)/bfe_slice_func.sdc
	$(call handoff_timing,bfe_slice,func,SS_aged,$(BUILD)/signoff/bfe_slice/parasitics/SS_aged.spef, \
	    $(HANDOFF_DAMAGED)/bfe_slice_func.sdc,$(HANDOFF_DAMAGED)/timing_func_SS_aged_signoff.log)
	@if $(PYTHON) scripts/handoff_compare.py --report $(BUILD)/signoff/bfe_slice/report.json \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --constraints $(HANDOFF_DAMAGED)/timing_func_SS_aged_signoff.log \
	    > $(HANDOFF_DAMAGED)/comparison.txt; then \
	  cat $(HANDOFF_DAMAGED)/comparison.txt; echo "handoff-damaged: the comparison passed a damaged SDC"; exit 1; \
	fi
	@cat $(HANDOFF_DAMAGED)/comparison.txt
	@echo "handoff-damaged: the comparison failed on the damaged SDC, as it must"

# The clock insertion check on two copies of the slice's SS_aged view: one whose latest register is taken without
# the late derate, as in the views of release 1.1, and one with that fault at the largest clock slew alone, which a
# check of the first slew passes. Each must fail on core_clk's max table rather than on a missing input.
HANDOFF_CLOCK_DAMAGED_CASES = underated_insertion underated_last_slew
handoff-clock-damaged: $(HANDOFF_DIR)/bfe_slice/bfe_slice_SS_aged.lib scripts/handoff_clock_insertion.py \
    $(foreach case,$(HANDOFF_CLOCK_DAMAGED_CASES),tests/cases/handoff/$(case).py)
	@mkdir -p $(HANDOFF_DAMAGED)
	@for case in $(HANDOFF_CLOCK_DAMAGED_CASES); do \
	  $(PYTHON) tests/cases/handoff/$$case.py $< $(HANDOFF_DAMAGED)/bfe_slice_SS_aged_$$case.lib 1.113 || exit 1; \
	  if $(PYTHON) scripts/handoff_clock_insertion.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	      --pair SS_aged $(HANDOFF_DAMAGED)/bfe_slice_SS_aged_$$case.lib $(HANDOFF_WORK)/bfe_slice/liberty_SS_aged.log \
	      > $(HANDOFF_DAMAGED)/clock_insertion_$$case.txt; then \
	    cat $(HANDOFF_DAMAGED)/clock_insertion_$$case.txt; echo "handoff-clock-damaged: the check passed the damaged view $$case"; exit 1; \
	  fi; \
	  cat $(HANDOFF_DAMAGED)/clock_insertion_$$case.txt; \
	  if grep -q "^FAULT" $(HANDOFF_DAMAGED)/clock_insertion_$$case.txt \
	      || ! grep -Eq "^SS_aged +core_clk +max .*FAIL$$" $(HANDOFF_DAMAGED)/clock_insertion_$$case.txt; then \
	    echo "handoff-clock-damaged: the check failed on the damaged view $$case for another reason"; exit 1; \
	  fi; \
	  echo "handoff-clock-damaged: the clock insertion check failed on the damaged view $$case, as it must"; \
	done
