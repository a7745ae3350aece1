# Synthesis, floorplan and placement of both levels. A stage is redone only when the content of its inputs
# changes: its hash file is rewritten only when the hash differs, and its outputs depend on that file alone. A
# stage therefore removes only its own results, since a later stage whose inputs came out the same is kept.
BUILD ?= build
# Every run takes four threads, since the router's result depends on their number.
override NUM_CORES := 4
PYTHON ?= python3
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

# CPUS pins every run to a list of processors, as taskset takes it
PIN = $(if $(CPUS),taskset -c $(CPUS))

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# the kit's slow and fast cells in LVT and RVT, LVT first, and their LEF
KIT_VTS = L R
KIT_SLOW_LIBS = $(foreach vt,$(KIT_VTS),$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_*.lib*)))
KIT_FAST_LIBS = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))
KIT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

RTL = rtl/bfe_pkg.sv $(filter-out rtl/bfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the slice's own sources, as its design file lists them, so that a change to the top's logic leaves the slice
RTL_bfe_slice := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/bfe_slice.json"))["files"]))')
RTL_bfe_top = $(RTL)
MEMORIES_bfe_slice = fakeram7_256x34 fakeregfile_64x64
MEMORIES_bfe_top = fakeram7_64x256 fakeram_256x64
BLACKBOXES_bfe_top = bfe_slice
MEMORY_LIBS = $(foreach name,$(MEMORIES_$(1)),$(KIT_DIR)/lib/NLDM/$(name).lib)
SLICE_VIEWS = $(BUILD)/bfe_slice/abstract/bfe_slice
# the slice's hand-off views, whose clock insertion carries the derates, as integration receives them
SLICE_LIBS = $(BUILD)/handoff/bfe_slice/bfe_slice
VIEWS_bfe_top = $(SLICE_LIBS)_SS_aged.lib
RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base

# $(call content_hash,FILES,SETTINGS)
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.files
	@{ cut -d' ' -f1 $@.files; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call write_def,LEVEL,DATABASE,DEF)
define write_def
	@mkdir -p $(dir $(3))
	$(call pnr_script,flow/common/write_def.tcl,$(3:.def=.log),DATABASE=$(2) DEF=$(3))
endef

.PHONY: synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top
.PHONY: ci-place-slice ci-equivalence equivalence-slice check-floorplan check-slice check-top picture-slice picture-top
.PHONY: picture-routed-slice picture-routed-top
.PHONY: FORCE
FORCE:

synth-slice: $(BUILD)/bfe_slice/synth/bfe_slice.v
floorplan-slice: $(BUILD)/bfe_slice/floorplan/2_floorplan.def
place-slice: $(BUILD)/bfe_slice/place/3_place.def
abstract-slice: $(BUILD)/bfe_slice/abstract/bfe_slice.lef
synth-top: $(BUILD)/bfe_top/synth/bfe_top.v
floorplan-top: $(BUILD)/bfe_top/floorplan/2_floorplan.def
place-top: $(BUILD)/bfe_top/place/3_place.def

# CI: the slice through placement, its equivalence with the RTL, and its floorplan and scan targets
ci-place-slice: placement-checks-slice
ci-equivalence: equivalence-slice
check-floorplan: check-slice

# synthesis
$(BUILD)/%/synth.hash: FORCE
	$(call content_hash,$(RTL_$*) constraints/$*.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(DONT_USE) $(RTL_$*))

$(BUILD)/bfe_slice/synth/bfe_slice.v: $(BUILD)/bfe_slice/synth.hash
	$(call synthesize,bfe_slice,$(RTL_bfe_slice),,$(MEMORIES_bfe_slice))
$(BUILD)/bfe_top/synth/bfe_top.v: $(BUILD)/bfe_top/synth.hash
	$(call synthesize,bfe_top,$(RTL),$(BLACKBOXES_bfe_top),$(MEMORIES_bfe_top))

# floorplan: the netlist into a database, the die, scan flops, memories, pins, taps and the power grid
# every timed stage of the top reads the slice's views of SS_aged and FF, the flow's two corners
STAGE_VIEWS_bfe_top = $(SLICE_LIBS)_SS_aged.lib $(SLICE_LIBS)_FF.lib
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc flow/$(1)/config.mk flow/common/scan_swap.tcl \
    $(wildcard flow/$(1)/*.tcl)
$(BUILD)/bfe_slice/floorplan.hash: $(BUILD)/bfe_slice/synth/bfe_slice.v FORCE
	$(call content_hash,$(call FLOORPLAN_INPUTS,bfe_slice),$(TOOL_VERSIONS) $(DONT_USE))
$(BUILD)/bfe_top/floorplan.hash: $(BUILD)/bfe_top/synth/bfe_top.v $(BUILD)/bfe_slice/abstract/bfe_slice.lef $(STAGE_VIEWS_bfe_top) FORCE
	$(call content_hash,$(call FLOORPLAN_INPUTS,bfe_top) $(SLICE_VIEWS).lef $(STAGE_VIEWS_bfe_top),$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/floorplan/2_floorplan.def: $(BUILD)/%/floorplan.hash
	rm -rf $(call RESULTS,$*)/1_* $(call RESULTS,$*)/2_*
	$(call pnr_stages,$*,do-yosys do-1_synth do-floorplan)
	$(call write_def,$*,$(call RESULTS,$*)/2_floorplan.odb,$@)

# the top's clock trunk and balance read the derated view with these procedures
CLOCK_VIEW_SCRIPTS_bfe_top = flow/common/view_clock_insertion.tcl

# placement: global placement, scan stitching, repair and detailed placement, then the worst paths at SS_aged
$(BUILD)/%/place.hash: $(BUILD)/%/floorplan/2_floorplan.def FORCE
	$(call content_hash,$(call RESULTS,$*)/2_floorplan.odb constraints/$*.sdc flow/$*/config.mk flow/common/scan_stitch.tcl \
	    flow/common/scan_procedures.tcl flow/common/timing.tcl $(wildcard flow/$*/*.tcl) $(STAGE_VIEWS_$*),$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/place/3_place.def: $(BUILD)/%/place.hash
	rm -rf $(call RESULTS,$*)/3_*
	$(call pnr_stages,$*,do-place)
	$(call write_def,$*,$(call RESULTS,$*)/3_3_place_gp.odb,$(@D)/3_3_place_gp.def)
	$(call write_def,$*,$(call RESULTS,$*)/3_place.odb,$@)
	$(call pnr_script,flow/common/timing.tcl,$(@D)/timing_SS_aged.log,DATABASE=$(call RESULTS,$*)/3_place.odb \
	    SDC=constraints/$*.sdc LIBS="$(KIT_SLOW_LIBS) $(call MEMORY_LIBS,$*) $(VIEWS_$*)" SIGNOFF_MODE=func SIGNOFF_CORNER=SS_aged)
	@grep -A4 "^worst setup" $(@D)/timing_SS_aged.log

# clock trees: the tree, a buffer at each slow memory clock pin, and repair with propagated clocks
CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/scan_reorder.tcl flow/common/scan_procedures.tcl \
    $(wildcard flow/$*/clock_trunk.tcl flow/$*/post_cts.tcl flow/$*/port_hold.tcl) $(CLOCK_VIEW_SCRIPTS_$*)
ROUTE_HOOKS = flow/common/pre_grt.tcl flow/common/clock_layers.tcl flow/common/clock_nets.tcl
# $(call level_timing,LEVEL,DATABASE,LOG,EXTRA): worst paths at SS_aged with the level's views
define level_timing
	$(call pnr_script,flow/common/timing.tcl,$(3),DATABASE=$(2) SDC=constraints/$(1).sdc \
	    LIBS="$(KIT_SLOW_LIBS) $(call MEMORY_LIBS,$(1)) $(VIEWS_$(1))" SIGNOFF_MODE=func SIGNOFF_CORNER=SS_aged \
	    CLOCKS=propagated $(if $(LAYER_RC_$(1)),LAYER_RC=$(LAYER_RC_$(1))) $(4))
	@grep -A4 "^worst setup" $(3)
endef
LAYER_RC_bfe_top = flow/bfe_top/layer_rc.tcl

$(BUILD)/%/cts.hash: $(BUILD)/%/place/3_place.def FORCE
	$(call content_hash,$(call RESULTS,$*)/3_place.odb constraints/$*.sdc flow/$*/config.mk $(CTS_HOOKS) $(STAGE_VIEWS_$*),$(TOOL_VERSIONS) $(DONT_USE) $(HOLD_REPAIR_ARGS))
$(BUILD)/%/cts/4_cts.def: $(BUILD)/%/cts.hash
	rm -rf $(call RESULTS,$*)/4_*
	$(call pnr_stages,$*,do-cts)
	$(call write_def,$*,$(call RESULTS,$*)/4_cts.odb,$@)
	$(call level_timing,$*,$(call RESULTS,$*)/4_cts.odb,$(@D)/timing_SS_aged.log)

# routing: global route with its repairs, then detailed route
$(BUILD)/%/route.hash: $(BUILD)/%/cts/4_cts.def FORCE
	$(call content_hash,$(call RESULTS,$*)/4_cts.odb $(call RESULTS,$*)/4_cts.sdc flow/$*/config.mk $(ROUTE_HOOKS) $(STAGE_VIEWS_$*),$(TOOL_VERSIONS) $(DONT_USE) $(HOLD_REPAIR_ARGS))
$(BUILD)/%/route/5_2_route.def: $(BUILD)/%/route.hash
	rm -rf $(call RESULTS,$*)/5_1_* $(call RESULTS,$*)/5_2_*
	$(call pnr_stages,$*,do-5_1_grt do-5_2_route)
	$(call write_def,$*,$(call RESULTS,$*)/5_2_route.odb,$@)

# the routed repair of the last violations (ECO), then the fill cells
$(BUILD)/%/eco.hash: $(BUILD)/%/route/5_2_route.def FORCE
	$(call content_hash,$(call RESULTS,$*)/5_2_route.odb $(call RESULTS,$*)/5_1_grt.sdc flow/$*/config.mk flow/common/eco.tcl \
	    flow/common/clock_layers.tcl $(wildcard flow/$*/clock_balance.tcl flow/$*/slice_view.tcl) $(CLOCK_VIEW_SCRIPTS_$*) $(STAGE_VIEWS_$*),$(TOOL_VERSIONS) $(DONT_USE) $(HOLD_REPAIR_ARGS))
$(BUILD)/%/eco/5_route.def: $(BUILD)/%/eco.hash
	rm -rf $(call RESULTS,$*)/5_3_* $(call RESULTS,$*)/5_route.*
	$(call pnr_stages,$*,do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,$*,$(call RESULTS,$*)/5_route.odb,$@)

# the final database, its netlist and the GDS, and the worst paths on extracted wires
# the top's GDS takes in the slice's
FINAL_INPUTS_bfe_top = $(BUILD)/bfe_slice/final/6_final.gds
$(BUILD)/bfe_top/final.hash: $(BUILD)/bfe_slice/final/6_final.gds
$(BUILD)/%/final.hash: $(BUILD)/%/eco/5_route.def FORCE
	$(call content_hash,$(call RESULTS,$*)/5_route.odb $(call RESULTS,$*)/5_route.sdc flow/$*/config.mk flow/common/timing.tcl \
	    $(FINAL_INPUTS_$*),$(TOOL_VERSIONS) $(DONT_USE))
$(BUILD)/%/final/6_final.gds: $(BUILD)/%/final.hash
	rm -rf $(call RESULTS,$*)/6_* $(@D)
	$(call pnr_stages,$*,do-finish do-gds)
	@mkdir -p $(@D)
	cp $(call RESULTS,$*)/6_final.def $(call RESULTS,$*)/6_final.v $(@D)/
	cp $(call RESULTS,$*)/6_final.gds $@
	$(call level_timing,$*,$(call RESULTS,$*)/6_final.odb,$(@D)/timing_SS_aged.log,RCX_RULES=$(KIT_DIR)/rcx_patterns.rules)

.PHONY: cts-slice route-slice final-slice cts-top route-top final-top
cts-slice: $(BUILD)/bfe_slice/cts/4_cts.def
route-slice: $(BUILD)/bfe_slice/route/5_2_route.def
final-slice: $(BUILD)/bfe_slice/final/6_final.gds
cts-top: $(BUILD)/bfe_top/cts/4_cts.def
route-top: $(BUILD)/bfe_top/route/5_2_route.def
final-top: $(BUILD)/bfe_top/final/6_final.gds

# The slice's abstract for the top. Its timing views are the hand-off's (make handoff), which the top's flow and
# sign-off read as integration receives them.
$(BUILD)/bfe_slice/abstract.hash: $(BUILD)/bfe_slice/final/6_final.gds FORCE
	$(call content_hash,$(call RESULTS,bfe_slice)/6_final.odb flow/common/abstract.tcl,$(TOOL_VERSIONS))

$(BUILD)/bfe_slice/abstract/bfe_slice.lef: $(BUILD)/bfe_slice/abstract.hash
	@mkdir -p $(@D)
	$(call pnr_script,flow/common/abstract.tcl,$(@D)/abstract.log,DATABASE=$(call RESULTS,bfe_slice)/6_final.odb LEF=$@)

# Pictures of the placed levels, committed under doc/. The picture is drawn at a scale at which the cells
# show, and then shrunk.
picture-slice: doc/bfe_slice_placed.png
picture-top: doc/bfe_top_placed.png
PICTURE_WIDTH_bfe_slice = 960
PICTURE_WIDTH_bfe_top = 1800
doc/%_placed.png: $(BUILD)/%/place/3_place.def flow/common/picture.tcl
	LEFS="$(KIT_LEFS) $(foreach name,$(MEMORIES_$*),$(KIT_DIR)/lef/$(name).lef) \
	    $(if $(BLACKBOXES_$*),$(SLICE_VIEWS).lef)" DEF=$< IMAGE=$(BUILD)/$*/place/picture.png \
	    WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/place/picture.log 2>&1
	convert $(BUILD)/$*/place/picture.png -resize 50% -colors 64 \
	    -set comment "generated by make picture-$(subst bfe_,,$*) from flow.mk" $@

# pictures of the routed levels
picture-routed-slice: doc/bfe_slice_routed.png
picture-routed-top: doc/bfe_top_routed.png
doc/%_routed.png: $(BUILD)/%/final/6_final.gds flow/common/picture.tcl
	LEFS="$(KIT_LEFS) $(foreach name,$(MEMORIES_$*),$(KIT_DIR)/lef/$(name).lef) \
	    $(if $(BLACKBOXES_$*),$(SLICE_VIEWS).lef)" DEF=$(BUILD)/$*/final/6_final.def IMAGE=$(BUILD)/$*/final/picture.png \
	    WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/final/picture.log 2>&1
	convert $(BUILD)/$*/final/picture.png -resize 50% -colors 64 \
	    -set comment "generated by make picture-routed-$(subst bfe_,,$*) from flow.mk" $@

# the placed levels against their floorplan and scan targets
check-slice: $(BUILD)/bfe_slice/place/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level bfe_slice --def $< --config flow/bfe_slice/config.mk --kit $(KIT_DIR) \
	    --netlist $(BUILD)/bfe_slice/synth/bfe_slice.v
check-top: $(BUILD)/bfe_top/place/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level bfe_top --def $< --config flow/bfe_top/config.mk --kit $(KIT_DIR) \
	    --block-lef $(SLICE_VIEWS).lef

# the placed slice against its RTL
equivalence-slice: $(BUILD)/bfe_slice/place/3_place.def
	$(call pnr_script,flow/common/write_netlist.tcl,$(BUILD)/bfe_slice/place/3_place_netlist.log, \
	    DATABASE=$(call RESULTS,bfe_slice)/3_place.odb NETLIST=$(BUILD)/bfe_slice/place/3_place.v)
	$(call equivalence,bfe_slice,$(RTL_bfe_slice),,$(MEMORIES_bfe_slice),$(BUILD)/bfe_slice/place/3_place.v)

# The placed slice fails CI on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply. The script prints each fault as FAULT, and the timer's own warnings are read from its log.
.PHONY: placement-checks-slice placement-checks-top
placement-checks-slice: $(BUILD)/bfe_slice/place/3_place.def
	$(call placement_checks,bfe_slice,3_place)
placement-checks-top: $(BUILD)/bfe_top/place/3_place.def
	$(call placement_checks,bfe_top,3_place)

# $(call placement_checks,LEVEL,STAGE)
define placement_checks
	$(call pnr_script,flow/common/placement_checks.tcl,$(BUILD)/$(1)/place/checks.log,DATABASE=$(call RESULTS,$(1))/$(2).odb \
	    SDC=constraints/$(1).sdc LIBS="$(KIT_SLOW_LIBS) $(call MEMORY_LIBS,$(1)) $(VIEWS_$(1))" SIGNOFF_MODE=func SIGNOFF_CORNER=SS)
	@log=$(BUILD)/$(1)/place/checks.log; \
	if grep -E "^FAULT|not found|matched no|unconstrained endpoint|[1-9][0-9]* (placement|site|overlap|instance).*(violation|fault)" $$log; then \
	  echo "placement checks of $(1) failed; see $$log"; exit 1; \
	fi; \
	grep -E "^macros checked|^unconnected supply" $$log
endef

# Flat timing of the top with its slices at every corner and mode, and the clock report at SS_aged: insertion
# and skew over the flat design, and the layers of every non-leaf clock net at both levels. The clock report
# reads the routed netlists and the flow's extraction.
FLAT_CORNERS = SS SS_aged TT FF FF_aged
FLAT_SDC ?= constraints/bfe_top.sdc
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES = func shift
FLAT_VTS = L R SL
# The kit has two views of the fast RVT simple cells, and the sign-off reads the older, so the first is taken.
FLAT_LIBS = $(foreach vt,$(FLAT_VTS),$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
    $(firstword $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_$(1)_nldm_*.lib*)))) \
    $(foreach name,$(MEMORIES_bfe_slice) $(MEMORIES_bfe_top),$(KIT_DIR)/lib/NLDM/$(name).lib)
FLAT_INPUTS = $(BUILD)/bfe_slice/final/6_final.gds $(BUILD)/bfe_top/final/6_final.gds
FLAT = TOP_NETLIST=$(BUILD)/bfe_top/final/6_final.v SLICE_NETLIST=$(BUILD)/bfe_slice/final/6_final.v \
    TOP_SPEF=$(call RESULTS,bfe_top)/6_final.spef SLICE_SPEF=$(call RESULTS,bfe_slice)/6_final.spef SDC=$(FLAT_SDC)
FLAT_LOGS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).log))

.PHONY: flat-timing clock-report

# Flat timing reads each level's netlist and parasitics as its last sign-off run wrote them, so it follows the
# sign-off of both levels. Every corner is a session of its own, and a missing file fails the run.
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_LEVELS = bfe_slice bfe_top
FLAT_SIGNOFF_FILES = $(foreach level,$(FLAT_LEVELS),$(FLAT_SIGNOFF)/$(level)/layout/final.v \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_SIGNOFF)/$(level)/parasitics/$(corner).spef))
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(patsubst $(call flat_mode,$(1))_%,%,$(1))

flat-timing: $(FLAT_LOGS)
	@printf '%-6s %-8s %10s %12s %10s\n' mode corner "setup ps" "tns ps" "hold ps"
	@fail=0; for log in $^; do \
	  name=$$(basename $$log .log); \
	  awk -v mode=$${name%%_*} -v corner=$${name#*_} '/^worst slack max/ { setup = $$4 } /^worst slack min/ { hold = $$4 } \
	    /^tns max/ { tns = $$3 } END { printf "%-6s %-8s %10s %12s %10s\n", mode, corner, setup, tns, hold; \
	    if (setup == "" || hold == "" || tns == "") exit 2; exit (setup + 0 < 0 || hold + 0 < 0) }' $$log || fail=$$?; \
	  if [ $$fail = 2 ]; then echo "flat timing: no slack in $$log"; exit 1; fi; \
	done; if [ $$fail != 0 ]; then echo "flat timing: FAIL (negative slack)"; exit 1; else echo "flat timing: PASS"; fi

$(FLAT_DIR)/%.log: $(FLAT_SIGNOFF_FILES) flow/common/flat_timing.tcl $(FLAT_SDC)
	@mkdir -p $(@D)
	$(call pnr_script,flow/common/flat_timing.tcl,$@.tmp,SDC=$(FLAT_SDC) \
	    SLICE_NETLIST=$(FLAT_SIGNOFF)/bfe_slice/layout/final.v TOP_NETLIST=$(FLAT_SIGNOFF)/bfe_top/layout/final.v \
	    SLICE_SPEF=$(FLAT_SIGNOFF)/bfe_slice/parasitics/$(call flat_corner,$*).spef \
	    TOP_SPEF=$(FLAT_SIGNOFF)/bfe_top/parasitics/$(call flat_corner,$*).spef \
	    SIGNOFF_MODE=$(call flat_mode,$*) SIGNOFF_CORNER=$(call flat_corner,$*) \
	    LIBS="$(call FLAT_LIBS,$(firstword $(subst _, ,$(call flat_corner,$*))))")
	@mv $@.tmp $@

$(FLAT_SIGNOFF_FILES):
	@echo "$@ is missing; it comes from the sign-off run of its level"; exit 1

clock-report: $(FLAT_INPUTS) flow/common/flat_timing.tcl scripts/clock_layers.py
	@mkdir -p $(FLAT_DIR)
	$(call pnr_script,flow/common/flat_timing.tcl,$(FLAT_DIR)/clock_SS_aged.log,$(FLAT) SIGNOFF_MODE=func \
	    SIGNOFF_CORNER=SS_aged CLOCK_REPORT=1 LIBS="$(call FLAT_LIBS,SS)")
	@grep "^clock \|^FAULT" $(FLAT_DIR)/clock_SS_aged.log
	@awk '/^FAULT/ { bad = 1 } /^clock .* insertion/ { for (i = 1; i <= NF; i++) { if ($$i == "insertion") ins = $$(i + 1); \
	    if ($$i == "skew") skew = $$(i + 1) } found++; if (ins > 590 || skew > 100) bad = 1; \
	    if ($$2 == "core_clk:") { core++; if (ins > 560 || skew > 70) missed = 1 } } \
	    END { if (found != 2) bad = 1; if (core != 1) missed = 1; \
	    print "insertion and skew: " (bad ? "FAIL" : "PASS") " (at most 590 and 100 ps)"; \
	    print "core_clk against the targets of release 1.5: " (missed ? "FAIL" : "PASS") " (at most 560 and 70 ps)"; \
	    exit bad || missed }' $(FLAT_DIR)/clock_SS_aged.log
	$(PYTHON) scripts/clock_layers.py --def $(BUILD)/bfe_slice/final/6_final.def --clock core_clk --clock ring_clk \
	    --layers M5 M6 > $(FLAT_DIR)/clock_layers_bfe_slice.log || { tail -3 $(FLAT_DIR)/clock_layers_bfe_slice.log; exit 1; }
	@tail -1 $(FLAT_DIR)/clock_layers_bfe_slice.log
	$(PYTHON) scripts/clock_layers.py --def $(BUILD)/bfe_top/final/6_final.def --clock core_clk --clock ring_clk \
	    --layers M6 M7 > $(FLAT_DIR)/clock_layers_bfe_top.log || { tail -3 $(FLAT_DIR)/clock_layers_bfe_top.log; exit 1; }
	@tail -1 $(FLAT_DIR)/clock_layers_bfe_top.log

# cells by threshold voltage, the SLVT share and the utilization of each routed level
.PHONY: cell-report
cell-report: $(FLAT_INPUTS) scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py --def $(BUILD)/bfe_slice/final/6_final.def --lef '$(KIT_DIR)/lef/*.lef'
	$(PYTHON) scripts/cell_report.py --def $(BUILD)/bfe_top/final/6_final.def --lef '$(KIT_DIR)/lef/*.lef' $(SLICE_VIEWS).lef

# cells of each level after every stage by kind, from the stage DEFs as they stand, so nothing is rebuilt
.PHONY: cell-growth
cell-growth:
	$(PYTHON) scripts/cell_growth.py --level bfe_slice --build $(BUILD) --lef '$(KIT_DIR)/lef/*.lef'
	$(PYTHON) scripts/cell_growth.py --level bfe_top --build $(BUILD) --lef '$(KIT_DIR)/lef/*.lef' $(SLICE_VIEWS).lef
