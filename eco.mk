# ECO 1 (release 1.4): the drop counter, made on release 1.3's routed top. The RTL and testbench of release 1.3
# stay as they are; their patched copies live under the build, and every patch must apply exactly.
ECO1 = $(BUILD)/bfe_top_eco1
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/bfe_top_eco1.json"))["files"]))')
ECO1_RTL_SLICE = $(patsubst rtl/%,$(ECO1)/source/rtl/%,$(RTL_bfe_slice))

.PHONY: eco1-source eco1-synth eco1-slice-equivalence
eco1-source: $(ECO1)/source/applied
eco1-synth: $(ECO1)/synth/bfe_top.v

# patched sources
$(ECO1)/source.hash: FORCE
	$(call content_hash,$(RTL) tb/bfe_reference.sv tb/bfe_tb.sv $(ECO1_PATCHES),$(ECO1_PATCHES))
$(ECO1)/source/applied: $(ECO1)/source.hash
	rm -rf $(ECO1)/source && mkdir -p $(ECO1)/source
	cp -r rtl tb $(ECO1)/source/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/source -p1 --batch --forward -F0 --no-backup-if-mismatch < $$patch > /dev/null \
	    || { echo "$$patch no longer applies to the release 1.3 sources"; exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL, with the release's script and constraints
$(ECO1)/synth.hash: $(ECO1)/source/applied FORCE
	$(call content_hash,$(ECO1_RTL) constraints/bfe_top.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(DONT_USE) $(ECO1_RTL))
$(ECO1)/synth/bfe_top.v: $(ECO1)/synth.hash
	$(call synthesize,bfe_top,$(ECO1_RTL),$(BLACKBOXES_bfe_top),$(MEMORIES_bfe_top),bfe_top_eco1)

# The patch touches the ring node, which the slice shares, so the slice's routed netlist of release 1.3 is proved
# equal to the patched slice RTL.
ECO1_SLICE_PROOF = bfe_top_eco1/slice
eco1-slice-equivalence: $(BUILD)/bfe_slice/final/6_final.v $(ECO1)/source/applied
	$(call equivalence,bfe_slice,$(ECO1_RTL_SLICE),,$(MEMORIES_bfe_slice),$(BUILD)/bfe_slice/final/6_final.v,$(ECO1_SLICE_PROOF))

# the same proof on a patched copy whose slice range check is damaged, which must fail
.PHONY: eco1-slice-equivalence-damaged
eco1-slice-equivalence-damaged: $(BUILD)/bfe_slice/final/6_final.v $(ECO1)/source/applied
	rm -rf $(ECO1)/damaged && mkdir -p $(ECO1)/damaged && cp -r $(ECO1)/source/rtl $(ECO1)/damaged/
	patch -d $(ECO1)/damaged -p1 --batch --forward -F0 --no-backup-if-mismatch < tests/cases/eco/slice_range.patch > /dev/null
	@if $(MAKE) --no-print-directory eco1-slice-equivalence ECO1_RTL_SLICE="$(patsubst rtl/%,$(ECO1)/damaged/rtl/%,$(RTL_bfe_slice))" \
	    ECO1_SLICE_PROOF=bfe_top_eco1/damaged/proof \
	    > $(ECO1)/damaged/equivalence.log 2>&1; then \
	  echo "eco1-slice-equivalence passed on the damaged slice RTL"; exit 1; \
	elif grep -h "Verdict: NOT-EQUIVALENT" $(ECO1)/damaged/equivalence.log; then \
	  echo "eco1-slice-equivalence fails on the damaged slice RTL, as it must"; \
	else \
	  tail -3 $(ECO1)/damaged/equivalence.log; echo "eco1-slice-equivalence failed without a verdict"; exit 1; \
	fi

# what CI runs of the ECO: its lock, design and testbench on the patched sources
.PHONY: eco1-function
eco1-function: $(ECO1)/source/applied
	$(SIGNOFF) run signoff/bfe_top_eco1.toml --only lock,design,bench --out build/signoff/bfe_top_eco1.function

# the netlist patch: the changed registers' cones of the patched synthesis, carried into release 1.3's routed
# netlist
ECO1_LIBERTY = $(KIT_SLOW_LIBS) $(call MEMORY_LIBS,bfe_top) $(SLICE_LIBS)_SS.lib
.PHONY: eco1-netlist
eco1-netlist: $(ECO1)/netlist/patch.tcl
$(ECO1)/netlist.hash: $(ECO1)/synth/bfe_top.v $(BUILD)/bfe_top/final/6_final.gds $(SLICE_LIBS)_SS.lib FORCE
	$(call content_hash,$(ECO1)/synth/bfe_top.v $(BUILD)/bfe_top/final/6_final.v scripts/eco_netlist.py $(ECO1_LIBERTY),)
$(ECO1)/netlist/patch.tcl: $(ECO1)/netlist.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --old $(BUILD)/bfe_top/final/6_final.v --new $(ECO1)/synth/bfe_top.v \
	    --liberty $(ECO1_LIBERTY) --top bfe_top --prefix eco1 --patch $@.tmp --report $(@D)/report.txt \
	    --netlist $(@D)/bfe_top.v > $(@D)/eco_netlist.log 2>&1 || { tail -20 $(@D)/eco_netlist.log; exit 1; }
	@mv $@.tmp $@
	@sed -n '/^changed endpoints:/p; /^new registers:/p; /^cells added:/p; /^cells removed:/p' $(@D)/report.txt

# the layout: the patch placed, clocked, stitched, repaired and routed on release 1.3's routed top, then the
# final report and GDS of the stock flow as the variant eco1, with the slice's GDS as for the top
ECO1_RESULTS = $(ECO1)/results/asap7/bfe_top/eco1
ECO1_SCRIPTS = flow/bfe_top_eco1/eco_procedures.tcl flow/common/scan_procedures.tcl flow/common/clock_nets.tcl \
    flow/common/clock_layers.tcl flow/bfe_top/layer_rc.tcl constraints/bfe_top.sdc flow/bfe_top/config.mk \
    flow/bfe_top_eco1/config.mk $(STAGE_VIEWS_bfe_top)
top_setting = $(shell sed -n 's/^export $(1) = //p' flow/bfe_top/config.mk)
$(eval ECO1_SMALL_REPEATERS := $(call top_setting,BFE_SMALL_REPEATERS))
ECO1_FILL = $(foreach vt,$(KIT_VTS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
# the isolating buffer keeps a release driver's wire as it was where a new load joins its net
ECO1_SETTINGS = BFE_ROOT=$(CURDIR) SDC=constraints/bfe_top.sdc LAYER_RC=flow/bfe_top/layer_rc.tcl \
    SLOW_LIBS="$(KIT_SLOW_LIBS) $(call MEMORY_LIBS,bfe_top) $(SLICE_LIBS)_SS_aged.lib" \
    FAST_LIBS="$(KIT_FAST_LIBS) $(call MEMORY_LIBS,bfe_top) $(SLICE_LIBS)_FF.lib" \
    RCX_RULES=$(KIT_DIR)/rcx_patterns.rules DONT_USE_CELLS="$(DONT_USE)" \
    BFE_CLOCK_SLEW=$(call top_setting,BFE_CLOCK_SLEW) BFE_CLOCK_LAYERS=$(call top_setting,BFE_CLOCK_LAYERS) \
    BFE_TRUNK_BUFFER=$(call top_setting,BFE_TRUNK_BUFFER) BFE_SMALL_REPEATERS="$(ECO1_SMALL_REPEATERS)" \
    BFE_SETUP_MARGIN=$(call top_setting,SETUP_SLACK_MARGIN) BFE_HOLD_MARGIN=$(call top_setting,HOLD_SLACK_MARGIN) \
    BFE_HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" BFE_ISOLATION_BUFFER=BUFx4_ASAP7_75t_R

.PHONY: eco1-place eco1-route eco1-final
eco1-place: $(ECO1)/place/eco_place.odb
eco1-route: $(ECO1)/route/6_1_fill.odb
eco1-final: $(ECO1)/final/6_final.gds

$(ECO1)/place.hash: $(ECO1)/netlist/patch.tcl FORCE
	$(call content_hash,$(ECO1)/netlist/patch.tcl $(call RESULTS,bfe_top)/6_final.odb flow/bfe_top_eco1/eco_place.tcl \
	    $(ECO1_SCRIPTS),$(TOOL_VERSIONS) $(ECO1_SETTINGS))
$(ECO1)/place/eco_place.odb: $(ECO1)/place.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call pnr_script,flow/bfe_top_eco1/eco_place.tcl,$(@D)/eco_place.log,$(ECO1_SETTINGS) \
	    START_DATABASE=$(call RESULTS,bfe_top)/6_final.odb ECO_PATCH=$(ECO1)/netlist/patch.tcl ECO_DATABASE=$@)
	@sed -n '/^timing at/,$$p' $(@D)/eco_place.log | grep "^timing\|^  [a-z]" || true

$(ECO1)/route.hash: $(ECO1)/place/eco_place.odb FORCE
	$(call content_hash,$(ECO1)/place/eco_place.odb $(BUILD)/bfe_top/final/6_final.def flow/bfe_top_eco1/eco_route.tcl \
	    $(ECO1_SCRIPTS),$(TOOL_VERSIONS) $(ECO1_SETTINGS) $(ECO1_FILL))
$(ECO1)/route/6_1_fill.odb: $(ECO1)/route.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call pnr_script,flow/bfe_top_eco1/eco_route.tcl,$(@D)/eco_route.log,$(ECO1_SETTINGS) ECO_DATABASE=$(ECO1)/place/eco_place.odb \
	    ECO_REPORTS=$(@D) ROUTE_DATABASE=$@ ROUTE_SDC=$(@:.odb=.sdc) ROUTE_DEF=$(@D)/eco_route.def \
	    ROUTE_NETLIST=$(@D)/eco_route.v RELEASE_DEF=$(BUILD)/bfe_top/final/6_final.def FILL_CELLS="$(ECO1_FILL)")
	@grep "^DRC violations\|^nets rerouted\|^cells added\|^  [a-z]" $(@D)/eco_route.log || true

$(ECO1)/final.hash: $(ECO1)/route/6_1_fill.odb $(FINAL_INPUTS_bfe_top) FORCE
	$(call content_hash,$(ECO1)/route/6_1_fill.odb $(ECO1)/route/6_1_fill.sdc $(FINAL_INPUTS_bfe_top) flow/bfe_top_eco1/config.mk \
	    flow/bfe_top/config.mk,$(TOOL_VERSIONS) $(DONT_USE))
$(ECO1)/final/6_final.gds: $(ECO1)/final.hash
	rm -rf $(ECO1_RESULTS) $(@D) && mkdir -p $(ECO1_RESULTS) $(@D)
	cp $(ECO1)/route/6_1_fill.odb $(ECO1)/route/6_1_fill.sdc $(ECO1_RESULTS)/
	$(call pnr_stages,bfe_top_eco1,do-6_report do-gds)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(@D)/
	cp $(ECO1_RESULTS)/6_final.gds $@

# the patch tool's own checks: release 1.3's synthesis against its routed netlist changes nothing, and one
# damaged gate in a copy of the routed netlist must be found
.PHONY: eco1-netlist-self eco1-netlist-damaged
eco1-netlist-self: $(BUILD)/bfe_top/final/6_final.gds
	@mkdir -p $(ECO1)/netlist_self
	$(PYTHON) scripts/eco_netlist.py --old $(BUILD)/bfe_top/final/6_final.v --new $(BUILD)/bfe_top/synth/bfe_top.v \
	    --liberty $(ECO1_LIBERTY) --top bfe_top --expect-unchanged --report $(ECO1)/netlist_self/report.txt \
	    > $(ECO1)/netlist_self/eco_netlist.log 2>&1 || { tail -5 $(ECO1)/netlist_self/eco_netlist.log; exit 1; }
	@sed -n '/^changed endpoints:/p' $(ECO1)/netlist_self/report.txt
eco1-netlist-damaged: $(BUILD)/bfe_top/final/6_final.gds
	@mkdir -p $(ECO1)/netlist_damaged
	$(PYTHON) tests/cases/eco/damaged_gate.py $(BUILD)/bfe_top/final/6_final.v $(ECO1)/netlist_damaged/damaged.v
	@if $(PYTHON) scripts/eco_netlist.py --old $(ECO1)/netlist_damaged/damaged.v --new $(BUILD)/bfe_top/synth/bfe_top.v \
	    --liberty $(ECO1_LIBERTY) --top bfe_top --expect-unchanged --report $(ECO1)/netlist_damaged/report.txt \
	    > $(ECO1)/netlist_damaged/eco_netlist.log 2>&1; then \
	  echo "eco_netlist.py found no change in the damaged netlist"; exit 1; \
	else \
	  grep "endpoints compared" $(ECO1)/netlist_damaged/eco_netlist.log; \
	  grep "^FAIL the netlists differ" $(ECO1)/netlist_damaged/eco_netlist.log || exit 1; \
	  echo "eco_netlist.py finds the damaged gate, as it must"; \
	fi

# The sign-off configuration's [frozen] table, committed, is written from the patch; eco1-frozen-current fails
# when the committed table no longer matches the patch.
.PHONY: eco1-frozen eco1-frozen-current
ECO1_FROZEN = $(PYTHON) scripts/eco_frozen.py $(ECO1)/netlist/patch.tcl --start build/bfe_top/final/6_final.def \
    --generator "make eco1-frozen"
eco1-frozen: $(ECO1)/netlist/patch.tcl
	$(ECO1_FROZEN) > signoff/bfe_top_eco1.frozen.toml
eco1-frozen-current: $(ECO1)/netlist/patch.tcl
	@$(ECO1_FROZEN) | cmp -s - signoff/bfe_top_eco1.frozen.toml \
	    || { echo "signoff/bfe_top_eco1.frozen.toml does not match the patch: run make eco1-frozen"; exit 1; }
	@echo "signoff/bfe_top_eco1.frozen.toml matches the patch"

# sign-off of the ECO top, and the steps that make signoff runs after both levels' own: the committed frozen
# table against the patch, the slice against the patched RTL, the sign-off run and the project's own checks on
# the ECO top
.PHONY: signoff-bfe_top_eco1
signoff-bfe_top_eco1: $(ECO1)/final/6_final.gds $(ECO1)/source/applied $(SIGNOFF_INPUTS_bfe_top)
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/bfe_top_eco1.toml $(SIGNOFF_ARGS) | tee $(BUILD)/signoff/bfe_top_eco1.log
	@grep "^SIGNOFF " $(BUILD)/signoff/bfe_top_eco1.log | tail -1 | grep -q "^SIGNOFF PASS" \
	    || { echo "bfe_top_eco1: not signed off"; exit 1; }
ECO1_STEPS = eco1-frozen-current eco1-slice-equivalence signoff-bfe_top_eco1 $(ECO1_CHECKS)
include eco_checks.mk

# picture of the routed ECO top, committed under doc/
.PHONY: picture-routed-top-eco1
picture-routed-top-eco1: doc/bfe_top_eco1_routed.png
doc/bfe_top_eco1_routed.png: $(ECO1)/final/6_final.gds flow/common/picture.tcl
	LEFS="$(KIT_LEFS) $(foreach name,$(MEMORIES_bfe_top),$(KIT_DIR)/lef/$(name).lef) $(SLICE_VIEWS).lef" \
	    DEF=$(ECO1)/final/6_final.def IMAGE=$(ECO1)/final/picture.png WIDTH=$(PICTURE_WIDTH_bfe_top) \
	    QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit flow/common/picture.tcl > $(ECO1)/final/picture.log 2>&1
	convert $(ECO1)/final/picture.png -resize 50% -colors 64 \
	    -set comment "generated by make picture-routed-top-eco1 from eco.mk" $@

# make handoff writes the ECO top's views too, the current hand-off
handoff: eco1-handoff
