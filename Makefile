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

# function at every level: lock, design check, bench and mutants on the RTL
function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function; \
	done

# constraints and taps of each level on its placed layout or netlist
early: ci-place-slice synth-top
	$(SIGNOFF) run signoff/bfe_slice.toml --early build/bfe_slice/place/3_3_place_gp.def --out build/signoff/bfe_slice.early
	$(SIGNOFF) run signoff/bfe_top.toml --early build/bfe_top/synth/bfe_top.v --out build/signoff/bfe_top.early

test: function ci-place-slice ci-equivalence early check-floorplan

signoff: final-slice abstract-slice final-top
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml; \
	done
