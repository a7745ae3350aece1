# The top's static drop with each slice's power spread over its supply pins, on the routed top and the power of
# the last sign-off runs of both levels. It stands in for the sign-off command's drop check at the top, which takes
# a slice's power at one node in its middle.
IR_CONFIG ?= signoff/bfe_top.toml
IR_TOP_POWER ?= $(BUILD)/signoff/bfe_top/power/instances.tsv
IR_SLICE_REPORT ?= $(BUILD)/signoff/bfe_slice/report.json
# supply of the typical corner, at which sign-off takes the power
IR_SUPPLY_VOLTS = 0.7
IR_DIR = $(BUILD)/bfe_top/ir

.PHONY: ir-top
OWN_CHECKS += ir-top
ir-top:
	@mkdir -p $(IR_DIR)
	$(PYTHON) scripts/ir_inputs.py --config $(IR_CONFIG) --power $(IR_TOP_POWER) \
	    --block-report bfe_slice=$(IR_SLICE_REPORT) --volts $(IR_SUPPLY_VOLTS) --out $(IR_DIR)/inputs.tcl
	$(call pnr_script,flow/common/ir_top.tcl,$(IR_DIR)/ir_top.log,DATABASE=$(call RESULTS,bfe_top)/6_final.odb \
	    IR_INPUTS=$(IR_DIR)/inputs.tcl IR_OUTPUT=$(IR_DIR) KIT_RC=$(KIT_DIR)/setRC.tcl)
	@grep -h "^ir-top" $(IR_DIR)/ir_top.log
