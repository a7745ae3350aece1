# Inserted buffers of both routed levels. Each hold buffer is given the path that needs it most over every sign-off
# mode and corner, and each repeater the net that it carries, its own wire and the span of that net. The final
# databases and the sign-off parasitics are read as they stand, and nothing is rebuilt.
BREAKDOWN_DIR = $(BUILD)/breakdown
BREAKDOWN_LEVELS = bfe_slice bfe_top
BREAKDOWN_MODES = func shift
BREAKDOWN_CORNERS = SS SS_aged TT FF FF_aged
# hold paths up to this slack in ps are searched, and a buffer is traced through this many combinational cells
BREAKDOWN_SLACK_PS = 150
BREAKDOWN_LOGIC_LEVELS = 3

# the slice's timing view that the top reads at each sign-off corner
BREAKDOWN_VIEWS_bfe_top = $(SLICE_LIBS)_$(1).lib

# $(call breakdown_libs,LEVEL,CORNER)
breakdown_libs = $(call FLAT_LIBS,$(firstword $(subst _, ,$(2)))) $(call BREAKDOWN_VIEWS_$(1),$(2))

# The slice's abstract is read but is no prerequisite, since its rule would recheck the slice's stages.
BREAKDOWN_LEFS_bfe_slice = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLAT_VTS),$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
    $(foreach name,$(MEMORIES_bfe_slice),$(KIT_DIR)/lef/$(name).lef)
BREAKDOWN_LEFS_bfe_top = $(filter-out $(foreach name,$(MEMORIES_bfe_slice),%/$(name).lef),$(BREAKDOWN_LEFS_bfe_slice)) \
    $(foreach name,$(MEMORIES_bfe_top),$(KIT_DIR)/lef/$(name).lef) $(SLICE_VIEWS).lef

BREAKDOWN_DATABASE = $(call RESULTS,$(1))/6_final.odb
BREAKDOWN_DEF = $(BUILD)/$(1)/final/6_final.def
BREAKDOWN_SPEF = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
BREAKDOWN_SESSIONS = $(foreach mode,$(BREAKDOWN_MODES),$(foreach corner,$(BREAKDOWN_CORNERS),$(mode):$(corner)))
BREAKDOWN_SCRIPTS = scripts/buffer_breakdown.py scripts/cell_growth.py scripts/check_floorplan.py \
    scripts/clock_layers.py

# Reach of each repeater buffer on the routing layer pairs within the data transition limit of the top's
# constraints, from the kit's slow cells and layer RC. The timer is OpenSTA, which the sign-off's slew check runs
# inside OpenROAD. The committed table in doc/ must equal the regenerated one.
STA ?= sta
REACH_TABLE = $(BREAKDOWN_DIR)/repeater_reach.txt
REACH_VTS = R L
REACH_CELLS = $(foreach vt,$(REACH_VTS),$(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_$(vt)))
REACH_REGISTER = SDFHx1_ASAP7_75t_R
REACH_LIBS = $(foreach vt,$(REACH_VTS),$(firstword $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_*.lib*))) \
    $(firstword $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*))
REACH_LIMIT_PS = $(shell awk '$$1 == "set_max_transition" && $$2 ~ /^[0-9.]+$$/ { print $$2 }' constraints/bfe_top.sdc)

.PHONY: repeater-reach
repeater-reach: $(REACH_TABLE)
	@cat $<
	@cmp -s $< doc/repeater_reach.txt || { echo "doc/repeater_reach.txt differs from $<"; exit 1; }

# A repeater at the end of a full reach hands the limit itself to the next one, so that is the input slew.
$(REACH_TABLE): scripts/repeater_reach.py $(REACH_LIBS) $(KIT_DIR)/setRC.tcl constraints/bfe_top.sdc
	@mkdir -p $(@D)
	$(PIN) $(PYTHON) scripts/repeater_reach.py --liberty $(REACH_LIBS) --layer-rc $(KIT_DIR)/setRC.tcl \
	    --cells $(REACH_CELLS) --register-pins $(foreach pin,D SI SE,$(REACH_REGISTER)/$(pin)) \
	    --limit $(REACH_LIMIT_PS) --input-slew $(REACH_LIMIT_PS) --timer "$(STA) -no_init -no_splash -exit" \
	    --output $@ > $(@:.txt=.log) || { cat $(@:.txt=.log); exit 1; }

.PHONY: buffer-breakdown buffer-breakdown-slice buffer-breakdown-top
buffer-breakdown: buffer-breakdown-slice buffer-breakdown-top
buffer-breakdown-slice: $(BREAKDOWN_DIR)/bfe_slice.txt
	@cat $<
buffer-breakdown-top: $(BREAKDOWN_DIR)/bfe_top.txt
	@cat $<

# $(call breakdown_level,LEVEL)
define breakdown_level
$(BREAKDOWN_DIR)/$(1)_buffers.tsv: $(call BREAKDOWN_DEF,$(1)) $(BREAKDOWN_SCRIPTS)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/buffer_breakdown.py buffers --def $(call BREAKDOWN_DEF,$(1)) --lef $(BREAKDOWN_LEFS_$(1)) \
	    --output $$@

$(BREAKDOWN_DIR)/$(1).txt $(BREAKDOWN_DIR)/$(1)_hold.tsv $(BREAKDOWN_DIR)/$(1)_repeaters.tsv &: \
    $(foreach session,$(BREAKDOWN_SESSIONS),$(BREAKDOWN_DIR)/sessions/$(1)_$(subst :,_,$(session)).tsv) \
    $(BREAKDOWN_DIR)/$(1)_buffers.tsv $(call BREAKDOWN_DEF,$(1)) $(BREAKDOWN_SCRIPTS) $(REACH_TABLE)
	@rm -f $(BREAKDOWN_DIR)/$(1).txt $(BREAKDOWN_DIR)/$(1)_hold.tsv $(BREAKDOWN_DIR)/$(1)_repeaters.tsv
	$(PYTHON) scripts/buffer_breakdown.py report --level $(1) --def $(call BREAKDOWN_DEF,$(1)) \
	    --lef $(BREAKDOWN_LEFS_$(1)) --buffers $(BREAKDOWN_DIR)/$(1)_buffers.tsv \
	    $(foreach session,$(BREAKDOWN_SESSIONS),--session $(subst :, ,$(session)) \
	        $(BREAKDOWN_DIR)/sessions/$(1)_$(subst :,_,$(session)).tsv) \
	    --hold $(BREAKDOWN_DIR)/$(1)_hold.tsv --repeaters $(BREAKDOWN_DIR)/$(1)_repeaters.tsv --reach $(REACH_TABLE) \
	    --text $(BREAKDOWN_DIR)/$(1).txt > $(BREAKDOWN_DIR)/$(1).log \
	    || { cat $(BREAKDOWN_DIR)/$(1).log; exit 1; }
endef

# $(call breakdown_session,LEVEL,MODE,CORNER)
define breakdown_session
$(BREAKDOWN_DIR)/sessions/$(1)_$(2)_$(3).tsv: $(call BREAKDOWN_DATABASE,$(1)) $(call BREAKDOWN_SPEF,$(1),$(3)) \
    $(BREAKDOWN_DIR)/$(1)_buffers.tsv constraints/$(1).sdc $(call breakdown_libs,$(1),$(3)) \
    flow/common/buffer_breakdown.tcl
	@mkdir -p $$(@D)
	$$(call pnr_script,flow/common/buffer_breakdown.tcl,$$(@:.tsv=.log),LIBS="$(call breakdown_libs,$(1),$(3))" \
	    DATABASE=$(call BREAKDOWN_DATABASE,$(1)) SPEF=$(call BREAKDOWN_SPEF,$(1),$(3)) SDC=constraints/$(1).sdc \
	    SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) BUFFERS=$(BREAKDOWN_DIR)/$(1)_buffers.tsv \
	    SLACK_BOUND=$(BREAKDOWN_SLACK_PS) LOGIC_LEVELS=$(BREAKDOWN_LOGIC_LEVELS) OUTPUT=$$@)
	@grep "^buffer breakdown" $$(@:.tsv=.log)
endef

$(foreach level,$(BREAKDOWN_LEVELS),$(eval $(call breakdown_level,$(level))))
$(foreach level,$(BREAKDOWN_LEVELS),$(foreach mode,$(BREAKDOWN_MODES),$(foreach corner,$(BREAKDOWN_CORNERS), \
    $(eval $(call breakdown_session,$(level),$(mode),$(corner))))))

# The layouts come from the flow, and the parasitics from each level's sign-off run. A missing one fails the
# target rather than being built.
BREAKDOWN_LAYOUTS = $(foreach level,$(BREAKDOWN_LEVELS),$(call BREAKDOWN_DATABASE,$(level)) $(call BREAKDOWN_DEF,$(level)))
$(BREAKDOWN_LAYOUTS):
	@echo "$@ is missing; it comes from make final-slice, abstract-slice or final-top"; exit 1
