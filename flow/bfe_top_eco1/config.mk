# the final report and GDS of the ECO run in the stock flow with the top's settings, as a variant of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../bfe_top/config.mk
export FLOW_VARIANT = eco1
