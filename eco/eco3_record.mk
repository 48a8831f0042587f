# ECO 3's record: the axi_clk leaf that the ECO's route moved, and axi_phase

# Run 65 is release 1.3's grade top, run 73 ECO 3's sign-off. Both sides are
# read from their sign-off runs and released DEFs, and nothing is rebuilt.
ECO3_LEAF := clknet_leaf_4__01519_
ECO3_RECORD_DIR := $(BUILD)/eco3_record
clock_net_compare = $(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 900 \
  --before-def $(BUILD)/voqd_900/final.def --before-label "run 65"
clock_net_timing = --pnr "$(PNR_RUN)" --before-source $(BUILD)/signoff/voqd_900 \
  --after-source $(BUILD)/signoff/voqd_900_eco3

.PHONY: eco3-clock-leaf eco3-clock-leaf-case
# Wiring and arrival of the leaf before and after, and axi_phase's slack
eco3-clock-leaf:
	$(clock_net_compare) $(clock_net_timing) --after-def $(BUILD)/voqd_900/eco3.def --after-label "run 73" \
	  --net $(ECO3_LEAF) --port axi_phase --out $(ECO3_RECORD_DIR)/clock_leaf

# A net that is in neither layout must fail it
ECO3_LEAF_CASE := clknet_leaf_4__no_such_net
eco3-clock-leaf-case:
	@mkdir -p $(ECO3_RECORD_DIR)/clock_leaf_case
	@if $(clock_net_compare) $(clock_net_timing) --after-def $(BUILD)/voqd_900/eco3.def \
	    --net $(ECO3_LEAF_CASE) --out $(ECO3_RECORD_DIR)/clock_leaf_case \
	    > $(ECO3_RECORD_DIR)/clock_leaf_case/run.log 2>&1; then \
	  echo "FAIL eco3_clock_leaf_case: the comparison passed a net that does not exist"; exit 1; \
	elif grep -q 'no net $(ECO3_LEAF_CASE) in' $(ECO3_RECORD_DIR)/clock_leaf_case/run.log; then \
	  echo "PASS eco3_clock_leaf_case: the comparison fails on the missing net"; \
	else \
	  tail -n 5 $(ECO3_RECORD_DIR)/clock_leaf_case/run.log; \
	  echo "FAIL eco3_clock_leaf_case: failed without naming the net"; exit 1; \
	fi

# Clock nets held
# ECO 3's script runs twice on copies of run 65's database: as released, where
# its output must be release 1.4's bit for bit, and with the router hook's
# ::route_hold_clocks set, where no clock net may have other wires. The
# copies lie directly under the build folder, since the top's settings find
# the partition's views beside the block's folder.
ECO3_HOLD_RUNS := $(BUILD)/eco3_hold_off $(BUILD)/eco3_hold_on
eco3_hold_run = FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(1) DESIGN_TOP=voqd \
  SDC=$(SYNTH_SDC_voqd_900) ECO_START_NAME=final ECO_NAME=eco3 ECO_PLAN=$(ECO3_PLAN) \
  ECO_REPORT=$(1)/reports/eco3.txt SPARE_RECORD_OUT=$(1)/eco3_spares.txt \
  ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) $(PNR_RUN) $(2) > $(1)/eco3.log 2>&1 \
  || { tail -n 20 $(1)/eco3.log; exit 1; }

.PHONY: eco3-hold-clocks eco3-hold-clocks-case
eco3-hold-clocks:
	@for folder in $(ECO3_HOLD_RUNS); do \
	  rm -rf $$folder && mkdir -p $$folder/reports \
	    && cp $(BUILD)/voqd_900/final.odb $(BUILD)/voqd_900/final.spef $$folder/ || exit 1; \
	done
	@printf 'set ::route_hold_clocks 1\nsource %s\n' $(ECO3_SCRIPT) > $(BUILD)/eco3_hold_on/hold_clocks.tcl
	@$(call eco3_hold_run,$(BUILD)/eco3_hold_off,$(ECO3_SCRIPT))
	@for file in eco3.odb eco3.def eco3.v eco3.spef eco3_spares.txt; do \
	  cmp -s $(BUILD)/eco3_hold_off/$$file $(BUILD)/voqd_900/$$file \
	    || { echo "FAIL eco3_hold_clocks: without ::route_hold_clocks $$file is not release 1.4's"; \
	    exit 1; }; \
	done
	@echo "PASS eco3_hold_clocks: without ::route_hold_clocks ECO 3 gives release 1.4's files bit for bit"
	@$(call eco3_hold_run,$(BUILD)/eco3_hold_on,$(BUILD)/eco3_hold_on/hold_clocks.tcl)
	@grep -h '^route_layers:' $(BUILD)/eco3_hold_on/eco3.log
	$(clock_net_compare) --after-def $(BUILD)/eco3_hold_on/eco3.def --after-label "held" \
	  --net $(ECO3_LEAF) --expect-clocks-held --out $(ECO3_RECORD_DIR)/hold_clocks

# Release 1.4's own route, which moved the leaf, must fail the comparison
eco3-hold-clocks-case:
	@mkdir -p $(ECO3_RECORD_DIR)/hold_clocks_case
	@if $(clock_net_compare) --after-def $(BUILD)/voqd_900/eco3.def --expect-clocks-held \
	    --out $(ECO3_RECORD_DIR)/hold_clocks_case > $(ECO3_RECORD_DIR)/hold_clocks_case/run.log 2>&1; then \
	  echo "FAIL eco3_hold_clocks_case: the comparison passed ECO 3's moved leaf"; exit 1; \
	elif grep -q 'with other wires, first $(ECO3_LEAF)' $(ECO3_RECORD_DIR)/hold_clocks_case/run.log; then \
	  echo "PASS eco3_hold_clocks_case: the comparison finds ECO 3's moved leaf"; \
	else \
	  tail -n 5 $(ECO3_RECORD_DIR)/hold_clocks_case/run.log; \
	  echo "FAIL eco3_hold_clocks_case: failed without naming the leaf"; exit 1; \
	fi
