BENCH_DIR := build/bench
BENCH_TOP := tb
BENCH_FILES := tb/bfe_reference.sv tb/bfe_tb.sv
BENCH_RTL ?= rtl/bfe_pkg.sv $(filter-out rtl/bfe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.v macros/*.sv))
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 1.0

# one word a run: test/seed, then any further plusargs after a colon, separated by commas
BENCH_RUNS ?= workload/1 conflicts/2 backpressure/3 config/4 drops/5 \
  resets/6:+verilator+rand+reset+2,+verilator+seed+6 reset_sweep/7 readback/8 review/9 pacing/12

# the four-state simulator's command comes from the tools include, as $(call BENCH_SIM_RUN,FILELIST,TOP,SEED,PLUSARGS)
BENCH_SIM_INCLUDE ?= tools/tools.mk
-include $(BENCH_SIM_INCLUDE)

# a run passes when it exits cleanly and its last line, the simulator's own report lines aside, is BENCH PASS
define bench_runs
	status=0; total=0; mkdir -p $(2); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; test=$${name%/*}; seed=$${name#*/}; extra=; \
	  case $$run in *:*) extra=$$(echo "$${run#*:}" | tr ',' ' ');; esac; \
	  plusargs="+test=$$test +seed=$$seed $$extra +period_ns=$(BENCH_PERIOD)"; \
	  log=$(2)/$$test-$$seed.log; \
	  start=$$(date +%s.%N); code=0; \
	  $(1) > $$log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-20s %7.2f s\n' $$test-$$seed $$seconds; \
	  else \
	    printf 'FAIL  %-20s %7.2f s  exit %s: %s\n' $$test-$$seed $$seconds $$code "$$last"; status=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /' || true; \
	done; \
	printf 'runs together: %.2f s\n' $$total; \
	exit $$status
endef

.PHONY: bench bench-verilator bench-4state

# both simulators run even when the first has a failing run
bench:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) bench-verilator bench-4state

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

$(BENCH_DIR)/verilator/Vtb: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/verilator -o Vtb -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator/build.log 2>&1 || \
	  { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/Vtb
	@$(call bench_runs,$(BENCH_DIR)/verilator/Vtb $$plusargs,$(BENCH_DIR)/verilator)

bench-4state: $(BENCH_DIR)/files.f
ifeq ($(strip $(BENCH_SIM_RUN)),)
	@echo "bench-4state: $(BENCH_SIM_INCLUDE) defines no BENCH_SIM_RUN"; exit 1
else
	@$(call bench_runs,$(call BENCH_SIM_RUN,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$seed,$$plusargs),$(BENCH_DIR)/sim)
endif
