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
eco1-slice-equivalence: $(BUILD)/bfe_slice/final/6_final.v $(ECO1)/source/applied
	$(call equivalence,bfe_slice,$(ECO1_RTL_SLICE),,$(MEMORIES_bfe_slice),$(BUILD)/bfe_slice/final/6_final.v,bfe_top_eco1/slice)

# the same proof on a patched copy whose slice range check is damaged, which must fail
.PHONY: eco1-slice-equivalence-damaged
eco1-slice-equivalence-damaged: $(BUILD)/bfe_slice/final/6_final.v $(ECO1)/source/applied
	rm -rf $(ECO1)/damaged && mkdir -p $(ECO1)/damaged && cp -r $(ECO1)/source/rtl $(ECO1)/damaged/
	patch -d $(ECO1)/damaged -p1 --batch --forward -F0 --no-backup-if-mismatch < tests/cases/eco/slice_range.patch > /dev/null
	@if $(MAKE) --no-print-directory eco1-slice-equivalence ECO1_RTL_SLICE="$(patsubst rtl/%,$(ECO1)/damaged/rtl/%,$(RTL_bfe_slice))" \
	    > $(ECO1)/damaged/equivalence.log 2>&1; then \
	  echo "eco1-slice-equivalence passed on the damaged slice RTL"; exit 1; \
	else \
	  grep -h "Verdict" $(ECO1)/damaged/equivalence.log || tail -3 $(ECO1)/damaged/equivalence.log; \
	  echo "eco1-slice-equivalence fails on the damaged slice RTL, as it must"; \
	fi

# what CI runs of the ECO: its lock, design and testbench on the patched sources
.PHONY: eco1-function
eco1-function: $(ECO1)/source/applied
	$(SIGNOFF) run signoff/bfe_top_eco1.toml --only lock,design,bench --out build/signoff/bfe_top_eco1.function
