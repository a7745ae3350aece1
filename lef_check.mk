# the LEF abstract of each level against its routed DEF
# The top's slices are read from the slice's hand-off abstract. The flow's own copy is made behind the stage hashes,
# which would have the check rebuild the slice.
LEF_CHECK_TECH = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CHECK_LIBRARY = $(filter-out $(LEF_CHECK_TECH),$(KIT_LEFS)) $(foreach name,$(MEMORIES_$(1)),$(KIT_DIR)/lef/$(name).lef) \
    $(foreach block,$(BLACKBOXES_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
LEF_CHECK_INPUTS = $(call RESULTS,$(1))/6_final.def $(LEF_CHECK_TECH) $(call LEF_CHECK_LIBRARY,$(1)) scripts/handoff_lef_check.py

# $(call lef_check_run,LEVEL,LEF,REPORT)
lef_check_run = $(PYTHON) scripts/handoff_lef_check.py --lef $(2) --def $(call RESULTS,$(1))/6_final.def \
    --tech-lef $(LEF_CHECK_TECH) --library-lef $(call LEF_CHECK_LIBRARY,$(1)) > $(3)

define lef_check
$(HANDOFF_DIR)/$(1)/$(1)_lef_check.txt: $(HANDOFF_DIR)/$(1)/$(1).lef $(call LEF_CHECK_INPUTS,$(1))
	$(call lef_check_run,$(1),$$<,$$@.tmp) || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call lef_check,$(level))))

handoff-slice: $(HANDOFF_DIR)/bfe_slice/bfe_slice_lef_check.txt
handoff-top: $(HANDOFF_DIR)/bfe_top/bfe_top_lef_check.txt

# The check on a copy of the slice's abstract whose acc_done pin is moved to the next M4 track: it must fail on
# that pin.
LEF_DAMAGED = $(HANDOFF_WORK)/lef_damaged
.PHONY: handoff-lef-damaged
handoff-lef-damaged: $(HANDOFF_DIR)/bfe_slice/bfe_slice.lef $(call LEF_CHECK_INPUTS,bfe_slice) tests/cases/handoff/moved_pin.py
	@mkdir -p $(LEF_DAMAGED)
	$(PYTHON) tests/cases/handoff/moved_pin.py $< $(LEF_DAMAGED)/bfe_slice.lef --tech-lef $(LEF_CHECK_TECH) --pin acc_done
	@if $(call lef_check_run,bfe_slice,$(LEF_DAMAGED)/bfe_slice.lef,$(LEF_DAMAGED)/bfe_slice_lef_check.txt); then \
	  cat $(LEF_DAMAGED)/bfe_slice_lef_check.txt; echo "handoff-lef-damaged: the check passed a LEF with a moved pin"; exit 1; \
	fi
	@cat $(LEF_DAMAGED)/bfe_slice_lef_check.txt
	@grep -q "^FAIL pin acc_done " $(LEF_DAMAGED)/bfe_slice_lef_check.txt \
	    || { echo "handoff-lef-damaged: the check failed, but not on the moved pin"; exit 1; }
	@echo "handoff-lef-damaged: the check failed on the moved pin, as it must"

# Each level's abstract against release 1.4's, by its SHA-256, since integration holds that abstract and the pins
# are placed from it (flow/LEVEL/pin_places.tcl). A pin added since then must be present, and is left out of the
# comparison (in_lost of the slice, placed in flow/bfe_slice/pins.tcl).
LEF_RELEASE_bfe_slice = 235350c79505d2889e63af96acc2e16f2a2e21ccaabacbb58f2927e2703fd944
LEF_RELEASE_bfe_top = 607245b1719c15eb1d362905d633b227b88b2e8ae9ed83b8e02437595fba10d3
LEF_ADDED_bfe_slice = in_lost
LEF_ADDED_bfe_top =

# $(call lef_release_run,LEVEL,LEF,REPORT)
lef_release_run = added="$(LEF_ADDED_$(1))"; missing=; \
    for pin in $$added; do grep -q "^ *PIN $$pin$$" $(2) || missing="$$missing $$pin"; done; \
    sum=$$(awk -v added=" $$added " '$$1 == "PIN" && index(added, " " $$2 " ") { skip = $$2 } !skip { print } \
        skip != "" && $$1 == "END" && $$2 == skip { skip = "" }' $(2) | sha256sum | cut -d' ' -f1); \
    if [ -n "$$missing" ]; then echo "$(1): LEF lacks the added pins$$missing: FAIL" > $(3); false; \
    elif [ "$$sum" = "$(LEF_RELEASE_$(1))" ]; then \
      echo "$(1): LEF equal to release 1.4's$${added:+ apart from the added pins $$added} (SHA-256 $$sum): PASS" > $(3); \
    else echo "$(1): LEF differs from release 1.4's$${added:+ apart from the added pins $$added} (SHA-256 $$sum, release 1.4 $(LEF_RELEASE_$(1))): FAIL" > $(3); false; fi

LEF_RELEASE_REPORTS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_lef_release.txt)
$(LEF_RELEASE_REPORTS): $(HANDOFF_DIR)/%_lef_release.txt: $(HANDOFF_DIR)/%.lef lef_check.mk
	@$(call lef_release_run,$(notdir $*),$<,$@.tmp) || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@
$(foreach level,$(LEVELS),$(eval HANDOFF_FILES_$(level) += $(level)_lef_release.txt))
$(foreach level,$(LEVELS),$(eval $(HANDOFF_DIR)/$(level)/MANIFEST.tsv: $(HANDOFF_DIR)/$(level)/$(level)_lef_release.txt))

# the same comparison on the damaged abstract of handoff-lef-damaged: it must fail
.PHONY: handoff-lef-release-damaged
handoff-lef-release-damaged: handoff-lef-damaged
	@if $(call lef_release_run,bfe_slice,$(LEF_DAMAGED)/bfe_slice.lef,$(LEF_DAMAGED)/bfe_slice_lef_release.txt); then \
	  cat $(LEF_DAMAGED)/bfe_slice_lef_release.txt; echo "handoff-lef-release-damaged: the comparison passed a LEF with a moved pin"; exit 1; \
	fi
	@cat $(LEF_DAMAGED)/bfe_slice_lef_release.txt
	@echo "handoff-lef-release-damaged: the comparison failed on the damaged abstract, as it must"
