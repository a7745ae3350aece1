# Murphi models of the buffer protocol and the slice pipeline, checked by rumur

MODEL_DIR := $(or $(BUILD),build)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --pack-state off --set-capacity 4000000000
MODEL_THREADS := 4
MODEL_SECONDS := 300

# the checker comes from the distribution's package on a machine that lacks it
$(MODEL_DIR)/checker.found:
	mkdir -p $(MODEL_DIR)
	command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(RUMUR) --version > $@

# A run copies its model, sets the constants listed as NAME=VALUE, generates and compiles the verifier and runs it.
# A run with an expected error must stop on that error, and any other run must end with no error and every cover
# reached. A run that times out, or a constant that is not found, fails.
# $(1) run, $(2) model, $(3) constants, $(4) expected error or empty
define model_run
$(MODEL_DIR)/$(1).done: murphi/$(2).m murphi/model.mk | $(MODEL_DIR)/checker.found
	mkdir -p $(MODEL_DIR)
	cp murphi/$(2).m $(MODEL_DIR)/$(1).m
	for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_DIR)/$(1).m || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//' || true); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log \
	     || grep -q 'not hit' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$$$summary"; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF "$(4)" $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): FAIL, the expected error was not found: $(4)"; exit 1; \
	  fi; \
	  echo "model $(1): fails as expected ($(4)), $$$$summary"; \
	fi
	touch $$@
endef

# buffer protocol, and two faulty drops
MODEL_RUNS := buffer_protocol
$(eval $(call model_run,buffer_protocol,buffer_protocol,,))

MODEL_RUNS += buffer_protocol_drop_without_release
$(eval $(call model_run,buffer_protocol_drop_without_release,buffer_protocol,DROP_RELEASE=false,deadlock))

MODEL_RUNS += buffer_protocol_drop_past_reads
OUT_OF_ORDER := transfer out of packet order
$(eval $(call model_run,buffer_protocol_drop_past_reads,buffer_protocol,DROP_IN_READ_PIPELINE=false,$(OUT_OF_ORDER)))

# slice pipeline at T = 5 and D = 6: the control checks with two neighbors in one bank and gaps inside packets,
# again with three neighbors in two banks and no gaps, then the data check with two neighbors in one bank and
# packets back to back, following each bit of a packet (step, lane) in a run of its own
SLICE_CONTROL := DATA=false GAPS_IN_PACKET=true NEIGHBORS=2 NEIGHBOR_STRIDE=2
SLICE_BANKS := DATA=false
SLICE_DATA := NEIGHBORS=2 NEIGHBOR_STRIDE=2 GAPS_BETWEEN_PACKETS=false
SLICE_BITS := 0_0 0_1 1_0 1_1 2_0 2_1
SLICE_LAST_BIT := FOLLOWED_STEP=2 FOLLOWED_LANE=1

MODEL_RUNS += slice_pipeline_control
$(eval $(call model_run,slice_pipeline_control,slice_pipeline,$(SLICE_CONTROL),))

MODEL_RUNS += slice_pipeline_banks
$(eval $(call model_run,slice_pipeline_banks,slice_pipeline,$(SLICE_BANKS),))

# the completion taken as the RTL takes it, when the last grant leaves the grant register
MODEL_RUNS += slice_pipeline_control_late_completion
$(eval $(call model_run,slice_pipeline_control_late_completion,slice_pipeline,\
  $(SLICE_CONTROL) DONE_WHEN_GRANT_LEAVES=true,))

MODEL_RUNS += $(SLICE_BITS:%=slice_pipeline_data_bit_%)
$(foreach bit,$(SLICE_BITS),$(eval $(call model_run,slice_pipeline_data_bit_$(bit),slice_pipeline,\
  $(SLICE_DATA) FOLLOWED_STEP=$(word 1,$(subst _, ,$(bit))) FOLLOWED_LANE=$(word 2,$(subst _, ,$(bit))),)))

# faulty slices: acc_done one edge after the release, no completion hold, packets of two steps, whose grant
# cycles two packets together are fewer than the delay line's registers, and a readout without forcing
LATE_WRITE := write lands at or after its packet's first read
LOST_COMPLETION := last grant leaves while the completion register holds a pending packet
STALE_READ := read returns a stale bit or misses a bit

MODEL_RUNS += slice_pipeline_release_plus_one
$(eval $(call model_run,slice_pipeline_release_plus_one,slice_pipeline,\
  $(SLICE_CONTROL) RELEASE_TO_DONE=1,$(LATE_WRITE)))

MODEL_RUNS += slice_pipeline_no_completion_hold
$(eval $(call model_run,slice_pipeline_no_completion_hold,slice_pipeline,\
  $(SLICE_CONTROL) COMPLETION_HOLD=false,$(LOST_COMPLETION)))

MODEL_RUNS += slice_pipeline_short_packets
$(eval $(call model_run,slice_pipeline_short_packets,slice_pipeline,$(SLICE_CONTROL) STEPS=2,$(LATE_WRITE)))

MODEL_RUNS += slice_pipeline_no_read_forcing
$(eval $(call model_run,slice_pipeline_no_read_forcing,slice_pipeline,\
  $(SLICE_DATA) $(SLICE_LAST_BIT) READ_FORCING=false,$(STALE_READ)))

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.done)
