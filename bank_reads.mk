BANK_READS_DIR ?= build/bank_reads
BANK_READS_RTL ?= rtl
BANK_READS_MONITOR := tests/bank_reads/bfe_bank_reads.sv
BANK_READS_PATCH := tests/cases/bank_reads/read_every_step.patch
BANK_READS_PLUSARGS := +test=workload +seed=1 +period_ns=1.0
BANK_READS_SLICES := 0 1 2 3
BANK_READS_JOBS ?= 4

BANK_READS_FILES = $(BANK_READS_RTL)/bfe_pkg.sv \
  $(filter-out $(BANK_READS_RTL)/bfe_pkg.sv,$(sort $(wildcard $(BANK_READS_RTL)/*.sv))) \
  $(sort $(wildcard macros/*.v macros/*.sv)) $(BANK_READS_MONITOR) $(sort $(wildcard tb/*.sv))

.PHONY: bank-reads bank-reads-damaged

$(BANK_READS_DIR)/files.f: $(BANK_READS_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

$(BANK_READS_DIR)/verilator/Vtb: $(BANK_READS_DIR)/files.f
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tb -j $(BANK_READS_JOBS) \
	  --Mdir $(@D) -o Vtb -f $< > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; echo "bank-reads: FAIL, the testbench with the monitor does not build"; exit 1; }

# The monitor prints its counts after BENCH PASS, at the end of the simulation, so its lines are left out when
# the run's last line is taken.
bank-reads: $(BANK_READS_DIR)/verilator/Vtb
	@log=$(BANK_READS_DIR)/workload-1.log; code=0; start=$$(date +%s.%N); \
	$< $(BANK_READS_PLUSARGS) > $$log 2>&1 || code=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v rtl=$(BANK_READS_RTL) 'BEGIN { printf "workload-1 with %s: %.2f s\n", rtl, end - start }'; \
	grep '^bank-reads slice [0-9]*:' $$log || true; \
	last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' -e '^bank-reads ' $$log | tail -1 || true); \
	missing=; \
	for slice in $(BANK_READS_SLICES); do \
	  grep -q "^bank-reads slice $$slice:" $$log || missing="$$missing $$slice"; \
	done; \
	mismatch=$$(grep -m1 '^bank-reads mismatch: ' $$log | sed 's/^bank-reads mismatch: //' || true); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	  echo "bank-reads: FAIL, the workload run did not pass (exit $$code: $$last)"; exit 1; \
	elif [ -n "$$missing" ]; then \
	  echo "bank-reads: FAIL, no counts from slice$$missing"; exit 1; \
	elif [ -n "$$mismatch" ]; then \
	  echo "bank-reads: FAIL, count mismatch in $$mismatch"; exit 1; \
	fi; \
	echo "bank-reads: PASS"

# damaged copy, every bank read in every step
bank-reads-damaged:
	@rm -rf $(BANK_READS_DIR)/damaged
	@mkdir -p $(BANK_READS_DIR)/damaged
	@cp -r $(BANK_READS_RTL) $(BANK_READS_DIR)/damaged/rtl
	@patch -s -p1 -d $(BANK_READS_DIR)/damaged < $(BANK_READS_PATCH)
	@log=$(BANK_READS_DIR)/damaged/check.log; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-reads \
	  BANK_READS_DIR=$(BANK_READS_DIR)/damaged BANK_READS_RTL=$(BANK_READS_DIR)/damaged/rtl > $$log 2>&1 || true; \
	cat $$log; \
	if grep -q '^bank-reads: FAIL, count mismatch' $$log; then \
	  echo "bank-reads-damaged: PASS, the damaged copy fails on its counts"; \
	else \
	  echo "bank-reads-damaged: FAIL, the damaged copy did not fail on its counts"; exit 1; \
	fi
