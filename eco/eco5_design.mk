# ECO 5: the reach table is not written while the AXI reset holds it, both grades

# The patches go on each grade's copy of release 1.6, after ECO 4's.
ECO5_PATCH := eco/reach_sweep_reset.patch
ECO5_BENCH_PATCH := eco/reach_sweep_reset_bench.patch
ECO5_DIR := $(BUILD)/eco5
ECO5_900_DIR := $(BUILD)/eco5_900
ECO5_DESIGN := $(ECO5_DIR)/design.json
ECO5_900_DESIGN := $(ECO5_900_DIR)/lp/voqd/design.json
ECO5_800_PATCHES := $(ECO4_800_PATCHES) $(ECO5_PATCH) $(ECO5_BENCH_PATCH)
ECO5_900_PATCHES := $(ECO4_900_PATCHES) $(ECO5_PATCH) $(ECO5_BENCH_PATCH)

.PHONY: eco5-design eco5-900-design

$(ECO5_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO5_800_PATCHES) eco/patched_design.py $(ECO2_SOURCES),eco5)

$(ECO5_DESIGN): $(ECO5_DIR)/design.stamp
	$(PYTHON) eco/patched_design.py $(addprefix --patch ,$(ECO5_800_PATCHES)) --out $(ECO5_DIR)

$(ECO5_900_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO5_900_PATCHES) eco/patched_design.py grade/grade_design.py low_power/lp_design.py \
	  designs/plane_slice.json designs/plane_slice_lp.json $(ECO2_SOURCES),eco5_900 $(GRADE_PERIOD_NS))

$(ECO5_900_DESIGN): $(ECO5_900_DIR)/design.stamp
	$(call grade_copy,$(ECO5_900_DIR),$(ECO5_900_PATCHES))

# Patched copy of release 1.6's 800 MHz top
eco5-design: $(ECO5_DESIGN)
# Patched copy of release 1.6's 900 MHz top
eco5-900-design: $(ECO5_900_DESIGN)

RTL_eco5 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO5_DESIGN) 2>/dev/null)
RTL_eco5_900 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO5_900_DESIGN) 2>/dev/null)

# Reference netlists of the sign-off's equiv check, as ECO 4's
$(ECO5_DIR)/synth.stamp: $(ECO5_DESIGN) FORCE
	$(call stamp,$(RTL_eco5) $(SYNTH_SDC_voqd) $(FLOW_SDC_voqd) $(BLOCK_LIBS_voqd) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd))

$(ECO5_900_DIR)/synth.stamp: $(ECO5_900_DESIGN) FORCE
	$(call stamp,$(RTL_eco5_900) $(SYNTH_SDC_voqd_900) $(FLOW_SDC_voqd_900) $(BLOCK_LIBS_voqd_900) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd_900))

$(ECO5_DIR)/synth.v: $(ECO5_DIR)/synth.stamp
	$(call eco4_synth,voqd,$(RTL_eco5))

$(ECO5_900_DIR)/synth.v: $(ECO5_900_DIR)/synth.stamp
	$(call eco4_synth,voqd_900,$(RTL_eco5_900))

.PHONY: synth-eco5 synth-eco5-900
synth-eco5: $(ECO5_DIR)/synth.v
synth-eco5-900: $(ECO5_900_DIR)/synth.v

# Released copies: release 1.6 of each grade with ECO 5's bench patch alone
ECO5_RELEASED_DIR := $(BUILD)/eco5_bench/released
ECO5_RELEASED_800 := $(ECO5_RELEASED_DIR)/800/design.json
ECO5_RELEASED_900 := $(ECO5_RELEASED_DIR)/900/lp/voqd/design.json

$(ECO5_RELEASED_DIR)/stamp: FORCE
	$(call stamp,$(ECO5_900_PATCHES) eco/patched_design.py grade/grade_design.py low_power/lp_design.py \
	  designs/plane_slice.json designs/plane_slice_lp.json $(ECO2_SOURCES),eco5_released $(GRADE_PERIOD_NS))

$(ECO5_RELEASED_800) $(ECO5_RELEASED_900) &: $(ECO5_RELEASED_DIR)/stamp
	$(PYTHON) eco/patched_design.py $(addprefix --patch ,$(filter-out $(ECO5_PATCH),$(ECO5_800_PATCHES))) \
	  --out $(ECO5_RELEASED_DIR)/800
	$(call grade_copy,$(ECO5_RELEASED_DIR)/900,$(filter-out $(ECO5_PATCH),$(ECO5_900_PATCHES)))

.PHONY: eco5-released
eco5-released: $(ECO5_RELEASED_800) $(ECO5_RELEASED_900)

# Bench at depth 6
# Each grade's patched copy runs the depth-6 runs with the whole
# reach_reset_hold test, and every run must pass. Release 1.6's copies with
# the same bench run each case of reach_reset_hold alone. The cases whose
# held request reads reach word 0 (1, 3 and 4) must fail, naming the request
# that the sweep's early writes dropped. The depth-6 runs and case 2, whose
# request reads word 1, must pass.
ECO5_FWD6_RUNS := $(FWD6_RUNS) test=reach_reset_hold
ECO5_RELEASED_RUNS := $(FWD6_RUNS) test=reach_reset_hold,reach_case=2
ECO5_RELEASED_DROPS := 1 3 4
ECO5_FWD6_MESSAGE := reach_reset_hold: held request
ECO5_FWD6_DIR := $(BUILD)/eco5_bench/fwd6
$(eval $(call fwd6_bench,$(ECO5_FWD6_DIR)/800,$(ECO5_DESIGN),))
$(eval $(call fwd6_bench,$(ECO5_FWD6_DIR)/900,$(ECO5_900_DESIGN),))
$(eval $(call fwd6_bench,$(ECO5_FWD6_DIR)/released_800,$(ECO5_RELEASED_800),))
$(eval $(call fwd6_bench,$(ECO5_FWD6_DIR)/released_900,$(ECO5_RELEASED_900),))

.PHONY: eco5-fwd6 eco5-fwd6-released
eco5-fwd6: $(ECO5_FWD6_DIR)/800/voqd_tb $(ECO5_FWD6_DIR)/900/voqd_tb
	$(call fwd6_runs,$(ECO5_FWD6_DIR)/800,$(ECO5_FWD6_RUNS),eco5-fwd6 800)
	$(call fwd6_runs,$(ECO5_FWD6_DIR)/900,$(ECO5_FWD6_RUNS),eco5-fwd6 900)

# fwd6_released folder,label: each case in ECO5_RELEASED_DROPS alone on a
# released copy, which must fail in that case by naming the held request
define fwd6_released
	@failed=0; \
	for number in $(ECO5_RELEASED_DROPS); do \
	  log=$(1)/run_reach_case-$$number.log; \
	  $(1)/voqd_tb +test=reach_reset_hold +reach_case=$$number +period_ns=$$(cat $(1)/period_ns) > $$log 2>&1 || true; \
	  message=$$(grep -m 1 'BENCH FAIL' $$log || true); \
	  if [[ "$$(grep '^reach_reset_hold: case ' $$log)" != "reach_reset_hold: case $$number" ]]; then \
	    echo "FAIL $(2): the run of case $$number did not run that case alone ($$log)"; failed=1; \
	  elif [[ -z "$$message" ]]; then \
	    echo "FAIL $(2): reach_reset_hold case $$number passed on release 1.6 ($$log)"; failed=1; \
	  elif [[ "$$message" != *'$(ECO5_FWD6_MESSAGE)'* ]]; then \
	    echo "$$message"; echo "FAIL $(2): reach_reset_hold case $$number failed without naming the held request"; failed=1; \
	  else \
	    echo "PASS $(2): reach_reset_hold case $$number fails on release 1.6: $$(echo "$$message" | cut -c1-170)"; \
	  fi; \
	done; \
	exit $$failed
endef

eco5-fwd6-released: $(ECO5_FWD6_DIR)/released_800/voqd_tb $(ECO5_FWD6_DIR)/released_900/voqd_tb
	$(call fwd6_runs,$(ECO5_FWD6_DIR)/released_800,$(ECO5_RELEASED_RUNS),eco5_fwd6_released_800)
	$(call fwd6_released,$(ECO5_FWD6_DIR)/released_800,eco5_fwd6_released_800)
	$(call fwd6_runs,$(ECO5_FWD6_DIR)/released_900,$(ECO5_RELEASED_RUNS),eco5_fwd6_released_900)
	$(call fwd6_released,$(ECO5_FWD6_DIR)/released_900,eco5_fwd6_released_900)

# ECO 4's edge table must come out the same with ECO 5's patch on the fixed
# copies, since ECO 5 changes no edge of a write at an AXI reset
.PHONY: eco5-edge-table-same
eco5-edge-table-same:
	@$(MAKE) --no-print-directory eco4-edge-table-same "EDGE_TABLE_FIX=$(EDGE_TABLE_FIX) $(ECO5_PATCH)" \
	  EDGE_TABLE_DIR=$(BUILD)/eco5_edges
	@grep -q 'write_enable = !axi_reset;' $(BUILD)/eco5_edges/fix_800/tree/rtl/voqd/voqd_reach_table.sv \
	  && grep -q 'write_enable = !axi_reset;' $(BUILD)/eco5_edges/fix_900/tree/rtl/voqd/voqd_reach_table.sv \
	  || { echo "FAIL eco5_edge_table_same: the fixed copies lack ECO 5's patch"; exit 1; }
	@echo "PASS eco5_edge_table_same: ECO 4's table holds on ECO 5's RTL of both grades"
