# ECO 2 on the routed top of release 1.1: a plane whose counter parity flag
# is set takes no new cells
#
#   make eco-parity-estimate  the top's use of each backlog_parity budget if
#                             the flag gated health directly, on ECO 1's
#                             database

ECO2_START := eco
ECO2_START_RUN := run 42 (release 1.1)
ECO2_PINS := eco/voqd_parity_pins.csv
ECO2_DIR := $(BUILD)/eco2

.PHONY: eco-parity-estimate
eco-parity-estimate: $(BUILD)/voqd/eco.odb
	@mkdir -p $(ECO2_DIR)
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=$(ECO_SDC) ECO_START_NAME=$(ECO2_START) \
	  ECO_PINS=$(ECO2_PINS) ESTIMATE_OUT=$(ECO2_DIR)/parity_estimate.txt \
	  $(PNR_RUN) eco/voqd_parity_estimate.tcl > $(ECO2_DIR)/parity_estimate.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/parity_estimate.log; exit 1; }
	@cat $(ECO2_DIR)/parity_estimate.txt
