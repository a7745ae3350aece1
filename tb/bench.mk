BENCH_DIR := build/bench
BENCH_TOP := tb
BENCH_FILES := tb/bfe_reference.sv tb/bfe_tb.sv
BENCH_RTL ?= rtl/bfe_pkg.sv $(filter-out rtl/bfe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.v macros/*.sv))
BENCH_JOBS ?= 4

# one word a run: test/seed, with any further plusargs after a colon, commas for spaces
BENCH_RUNS ?= workload/1 conflicts/2 backpressure/3 config/4 drops/5 \
  resets/6:+verilator+rand+reset+2,+verilator+seed+6 reset_sweep/7 readback/8 review/9
BENCH_PERIOD ?= 1.0

# the four-state simulator's command lines come from the tools include
BENCH_SIM_INCLUDE ?= tools/simulator.mk
-include $(BENCH_SIM_INCLUDE)

bench_plusargs = +test=$(word 1,$(subst /, ,$(word 1,$(subst :, ,$(1))))) \
  +seed=$(word 2,$(subst /, ,$(word 1,$(subst :, ,$(1))))) \
  $(subst $(comma),$(space),$(word 2,$(subst :, ,$(1)))) +period_ns=$(BENCH_PERIOD)
bench_name = $(subst /,-,$(word 1,$(subst :, ,$(1))))
comma := ,
space := $(empty) $(empty)

.PHONY: bench bench-verilator bench-4state

bench: bench-verilator bench-4state

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

$(BENCH_DIR)/verilator/Vtb: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/verilator -o Vtb -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator/build.log 2>&1 || \
	  { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# a run passes when its last line, Verilator's own report lines aside, is BENCH PASS
bench-verilator: $(BENCH_DIR)/verilator/Vtb
	@status=0; total=0; \
	$(foreach run,$(BENCH_RUNS), \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vtb $(call bench_plusargs,$(run)) > $(BENCH_DIR)/verilator/$(call bench_name,$(run)).log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/verilator/$(call bench_name,$(run)).log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(BENCH_DIR)/verilator/$(call bench_name,$(run)).log; then \
	    printf 'pass  %-28s %6.2f s\n' $(call bench_name,$(run)) $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.2f s  %s\n' $(call bench_name,$(run)) $$seconds "$$last"; status=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/verilator/$(call bench_name,$(run)).log | sed 's/^/      /'; \
	) \
	printf 'verilator runs together: %.2f s\n' $$total; \
	exit $$status

bench-4state: $(BENCH_DIR)/files.f
	@if [ -z "$(BENCH_SIM_RUN)" ]; then echo "bench-4state: no simulator command, $(BENCH_SIM_INCLUDE) is missing"; exit 1; fi
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; \
	$(foreach run,$(BENCH_RUNS), \
	  start=$$(date +%s.%N); \
	  $(call BENCH_SIM_RUN,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(word 2,$(subst /, ,$(word 1,$(subst :, ,$(run))))),$(call bench_plusargs,$(run))) \
	    > $(BENCH_DIR)/sim/$(call bench_name,$(run)).log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/sim/$(call bench_name,$(run)).log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim/$(call bench_name,$(run)).log; then \
	    printf 'pass  %-28s %6.2f s\n' $(call bench_name,$(run)) $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.2f s  %s\n' $(call bench_name,$(run)) $$seconds "$$last"; status=1; \
	  fi; \
	) \
	exit $$status
