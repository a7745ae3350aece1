# ECO 1's top beside release 1.3's slice, in a build tree of links
ECO1_TREE = $(ECO1)/tree
ECO1_HANDOFF = $(BUILD)/handoff/bfe_top_eco1
ECO1_CHECKS = eco1-check-top eco1-flat-timing eco1-clock-report eco1-cell-report eco1-scan-shift eco1-reset-x eco1-ir-top

# The tree's make has the top's rules alone, and ECO1_RELEASE tells it where the release build lies.
ECO1_MAKE_ARGS = --no-print-directory BUILD=$(ECO1_TREE) ECO1_RELEASE=$(BUILD) LEVELS=bfe_top FLAT_DIR=$(ECO1)/flat

.PHONY: eco1-tree eco1-checks $(ECO1_CHECKS) eco1-handoff eco1-handoff-lef-damaged
eco1-checks: $(ECO1_CHECKS)

# build tree
# The tree's results folder is the top's base variant, and holds the ECO's database and parasitics with the GDS and
# DEF of its final folder.
ECO1_TREE_RESULTS = ../../../../../../$(patsubst $(ECO1)/%,%,$(ECO1_RESULTS))
eco1-tree:
	@mkdir -p $(ECO1_TREE)/bfe_top/results/asap7/bfe_top/base $(ECO1_TREE)/signoff $(ECO1_TREE)/handoff/work \
	    $(ECO1)/ir $(ECO1_HANDOFF)
	@ln -sfn ../../bfe_slice $(ECO1_TREE)/bfe_slice
	@ln -sfn ../../final $(ECO1_TREE)/bfe_top/final
	@ln -sfn ../../ir $(ECO1_TREE)/bfe_top/ir
	@cd $(ECO1_TREE)/bfe_top/results/asap7/bfe_top/base && \
	  for name in 6_final.odb 6_final.spef; do ln -sfn $(ECO1_TREE_RESULTS)/$$name $$name; done && \
	  for name in 6_final.gds 6_final.def; do ln -sfn ../../../../final/$$name $$name; done
	@ln -sfn ../../../signoff/bfe_slice $(ECO1_TREE)/signoff/bfe_slice
	@ln -sfn ../../../signoff/bfe_top_eco1 $(ECO1_TREE)/signoff/bfe_top
	@ln -sfn ../../../handoff/bfe_slice $(ECO1_TREE)/handoff/bfe_slice
	@ln -sfn ../../../handoff/bfe_top_eco1 $(ECO1_TREE)/handoff/bfe_top
	@ln -sfn ../../../../handoff/work/bfe_slice $(ECO1_TREE)/handoff/work/bfe_slice

# in the tree's make alone
ifdef ECO1_RELEASE
# The routed levels are taken as they stand. Without these rules the stage rules would be searched behind them,
# and would rebuild release 1.3 through the links: the -o option does not hold them back under .SECONDARY.
$(BUILD)/bfe_slice/final/6_final.gds $(BUILD)/bfe_top/final/6_final.gds:
	@echo "$@ is missing; the tree takes it from the routed levels"; exit 1

# the abstract against release 1.3's, recorded with the views
$(HANDOFF_DIR)/bfe_top/MANIFEST.tsv: $(HANDOFF_DIR)/bfe_top/bfe_top_lef_release.txt
HANDOFF_FILES_bfe_top += bfe_top_lef_release.txt

$(HANDOFF_DIR)/bfe_top/bfe_top_lef_release.txt: $(HANDOFF_DIR)/bfe_top/bfe_top.lef $(ECO1_RELEASE)/handoff/bfe_top/bfe_top.lef
	@$(call eco1_lef_compare,$(ECO1_RELEASE)/handoff/bfe_top/bfe_top.lef,$<,$@.tmp) || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@
endif

# floorplan and scan targets
# The ECO leaves no placed DEF, so the routed one is checked.
eco1-check-top:
	$(PYTHON) scripts/check_floorplan.py --level bfe_top --def $(ECO1)/final/6_final.def --config flow/bfe_top/config.mk \
	    --kit $(KIT_DIR) --block-lef $(SLICE_VIEWS).lef

# flat timing, clock report and cells
eco1-flat-timing eco1-clock-report eco1-cell-report: eco1-%: eco1-tree
	$(MAKE) $(ECO1_MAKE_ARGS) $*

# gate-level simulation of the ECO top with release 1.3's slice
ECO1_GATE = GATE_LEVELS=bfe_top GATE_DIR=$(ECO1)/gate GATE_SLICE_NETLIST=$(BUILD)/bfe_slice/final/6_final.v \
    GATE_TOP_NETLIST=$(ECO1)/final/6_final.v
eco1-scan-shift eco1-reset-x: eco1-%:
	$(MAKE) --no-print-directory $(ECO1_GATE) $*

# static drop
eco1-ir-top: eco1-tree
	$(MAKE) $(ECO1_MAKE_ARGS) IR_CONFIG=signoff/bfe_top_eco1.toml ir-top

# $(call eco1_lef_compare,REFERENCE,LEF,REPORT): the abstract against release 1.3's, the writer's comment line
# aside; each difference is named by the pin or statement that it falls in
define eco1_lef_compare
	status=0; \
	diff -U0 -F '^  [A-Z]' <(grep -v '^#' $(1)) <(grep -v '^#' $(2)) > $(3).diff || status=$$?; \
	{ sed -n 's/^@@ [^@]* @@ *//p' $(3).diff | awk '{ print "FAIL at " ($$0 == "" ? "the header" : $$0) }' | uniq; \
	  case $$status in \
	    0) echo "$(notdir $(2)) against release 1.3: PASS (equal)";; \
	    1) echo "$(notdir $(2)) against release 1.3: FAIL ($$(grep -c '^@@' $(3).diff) differences)";; \
	    *) echo "$(notdir $(2)) against release 1.3: FAIL (not compared)";; \
	  esac; } > $(3); \
	rm -f $(3).diff; \
	[ $$status -eq 0 ]
endef

# hand-off, with the Liberty verdict that make handoff gives at its end
eco1-handoff: eco1-tree
	$(MAKE) $(ECO1_MAKE_ARGS) handoff-top
	@tail -1 $(ECO1_HANDOFF)/bfe_top_liberty.txt | grep -q ": PASS$$" \
	    || { echo "eco1-handoff: the Liberty check fails, see $(ECO1_HANDOFF)/bfe_top_liberty.txt"; exit 1; }

# The comparison on a copy of the ECO top's abstract whose rp_valid pin is moved to the next M4 track: it must
# fail on that pin.
ECO1_LEF_DAMAGED = $(ECO1)/lef_damaged
eco1-handoff-lef-damaged: eco1-tree tests/cases/handoff/moved_pin.py
	$(MAKE) $(ECO1_MAKE_ARGS) $(ECO1_TREE)/handoff/bfe_top/bfe_top.lef
	@mkdir -p $(ECO1_LEF_DAMAGED)
	$(PYTHON) tests/cases/handoff/moved_pin.py $(ECO1_HANDOFF)/bfe_top.lef $(ECO1_LEF_DAMAGED)/bfe_top.lef \
	    --tech-lef $(LEF_CHECK_TECH) --pin rp_valid
	@if $(call eco1_lef_compare,$(HANDOFF_DIR)/bfe_top/bfe_top.lef,$(ECO1_LEF_DAMAGED)/bfe_top.lef,$(ECO1_LEF_DAMAGED)/comparison.txt); then \
	  cat $(ECO1_LEF_DAMAGED)/comparison.txt; echo "eco1-handoff-lef-damaged: the comparison passed a LEF with a moved pin"; exit 1; \
	fi
	@cat $(ECO1_LEF_DAMAGED)/comparison.txt
	@grep -q "^FAIL at PIN rp_valid$$" $(ECO1_LEF_DAMAGED)/comparison.txt \
	    || { echo "eco1-handoff-lef-damaged: the comparison failed, but not on the moved pin"; exit 1; }
	@echo "eco1-handoff-lef-damaged: the comparison failed on the moved pin, as it must"
