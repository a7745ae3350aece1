SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

SIGNOFF ?= signoff
LEVELS := bfe_slice bfe_top

.PHONY: all test signoff function early check-floorplan
all: signoff

include tools/tools.mk
include flow.mk
include murphi/model.mk
include tb/bench.mk
include tb/gate.mk
include handoff.mk
include breakdown.mk
include bank_reads.mk

# function at every level: lock, design check, bench and mutants on the RTL
function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function; \
	done

# constraints and taps of each level on its placed layout or netlist
early: ci-place-slice synth-top
	$(SIGNOFF) run signoff/bfe_slice.toml --early build/bfe_slice/place/3_3_place_gp.def --out build/signoff/bfe_slice.early
	$(SIGNOFF) run signoff/bfe_top.toml --early build/bfe_top/synth/bfe_top.v --out build/signoff/bfe_top.early

test: function bank-reads bank-reads-damaged ci-place-slice ci-equivalence early check-floorplan

# Sign-off: both levels rebuilt, the sign-off command at each level and the project's own checks. The slice
# goes first, since the top's levels check wants the slice's pass on the same GDS. Every step runs even after
# another has failed, the summary gives a line a step, and the target fails if any step did. A level passes
# only with SIGNOFF PASS, not OPEN.
OWN_CHECKS = check-slice check-top flat-timing clock-report cell-report scan-shift reset-x bank-reads
# hook for further own checks: ir.mk, where present, appends the top's static drop check as OWN_CHECKS += ir-top
-include ir.mk
SIGNOFF_STEPS = $(addprefix signoff-,$(LEVELS)) $(OWN_CHECKS)
SIGNOFF_STEP_LOGS = $(BUILD)/signoff/steps

# The top's flow reads two of the slice's hand-off views and its sign-off all five.
SIGNOFF_INPUTS_bfe_top = $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_LIBS)_$(corner).lib)

signoff: final-slice abstract-slice final-top $(SIGNOFF_INPUTS_bfe_top)
	@mkdir -p $(SIGNOFF_STEP_LOGS); failed=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(SIGNOFF_STEP_LOGS)/$$step.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  summary+="$$(printf '%-18s %s' $$step $$result)"$$'\n'; \
	done; \
	echo "sign-off summary (logs in $(SIGNOFF_STEP_LOGS))"; \
	printf '%s' "$$summary"; \
	if [ $$failed -gt 0 ]; then echo "make signoff: FAIL, $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi; \
	echo "make signoff: PASS"

# one level's sign-off run; SIGNOFF_ARGS adds options to it, such as -D or --out
.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS) | tee $(BUILD)/signoff/$*.log
	@grep "^SIGNOFF " $(BUILD)/signoff/$*.log | tail -1 | grep -q "^SIGNOFF PASS" || { echo "$*: not signed off"; exit 1; }

signoff-bfe_top: $(SIGNOFF_INPUTS_bfe_top)
