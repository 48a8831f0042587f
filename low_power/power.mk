# Power breakdown of the 900 MHz grade, and the low-power build's baseline

PYTHON ?= python3
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py
LP_BASELINE_DIR := $(BUILD)/low_power/baseline

# Partition and top, each on the bench's steady window and on the whole run
LP_BASELINE_RUNS := plane_slice_900_steady plane_slice_900 voqd_900_eco3_steady voqd_900_eco3
LP_NETLIST_plane_slice_900_steady := $(BUILD)/plane_slice_900/final.v
LP_NETLIST_plane_slice_900 := $(BUILD)/plane_slice_900/final.v
LP_NETLIST_voqd_900_eco3_steady := $(BUILD)/voqd_900/eco3.v
LP_NETLIST_voqd_900_eco3 := $(BUILD)/voqd_900/eco3.v

LP_BASELINE_TABLES = mkdir -p $(LP_BASELINE_DIR) $(foreach run,$(LP_BASELINE_RUNS), \
  && $(POWER_BREAKDOWN) $(BUILD)/signoff/$(run) --config signoff/$(run).toml \
     --netlist $(LP_NETLIST_$(run)) --out $(LP_BASELINE_DIR)/$(run).rst)

.PHONY: lp-baseline lp-baseline-tables power-breakdown-cases

# The baseline's two power runs, then the tables of all four runs. The top's
# steady run counts each partition at the partition's steady run, so the
# partition goes first. Each step goes on past a failure, as the grade's
# sign-off does, and the target fails at the end if any of them did.
lp-baseline:
	@failed=""; \
	signoff run signoff/plane_slice_900_steady.toml -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/plane_slice_900_steady || failed="$$failed plane_slice_900_steady"; \
	signoff run signoff/voqd_900_eco3_steady.toml -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/voqd_900_eco3_steady || failed="$$failed voqd_900_eco3_steady"; \
	$(LP_BASELINE_TABLES) || failed="$$failed tables"; \
	if [[ -n "$$failed" ]]; then echo "lp-baseline: failed$$failed"; exit 1; fi; \
	echo "tables in $(LP_BASELINE_DIR)"

lp-baseline-tables:
	$(LP_BASELINE_TABLES)

# The script on release 1.3's grade partition, whole, then on copies of that
# run with one input spoiled: each must stop with its own message.
POWER_CASES := $(BUILD)/low_power/breakdown_cases
POWER_CASE_RUN := $(BUILD)/signoff/plane_slice_900
POWER_CASE_ARGS := --config signoff/plane_slice_900.toml --netlist $(BUILD)/plane_slice_900/final.v

# power_case name,pattern of the message
define power_case
	@if $(POWER_BREAKDOWN) $(POWER_CASES)/$(1) $(POWER_CASE_ARGS) > $(POWER_CASES)/$(1).rst 2> $(POWER_CASES)/$(1).log; then \
	  echo "FAIL breakdown_$(1): exit status 0"; echo fail >> $(POWER_CASES)/results; \
	elif ! grep -Eq '$(2)' $(POWER_CASES)/$(1).log; then \
	  echo "FAIL breakdown_$(1): '$$(cat $(POWER_CASES)/$(1).log)'"; echo fail >> $(POWER_CASES)/results; \
	else \
	  echo "PASS breakdown_$(1): $$(cat $(POWER_CASES)/$(1).log)"; echo pass >> $(POWER_CASES)/results; \
	fi
endef

# power_case_copy name: the run's inputs of the script
define power_case_copy
	@mkdir -p $(POWER_CASES)/$(1)/power $(POWER_CASES)/$(1)/activity
	@cp $(POWER_CASE_RUN)/report.json $(POWER_CASES)/$(1)/
	@cp $(POWER_CASE_RUN)/power/instances.tsv $(POWER_CASE_RUN)/power/power.tcl $(POWER_CASES)/$(1)/power/
	@cp $(POWER_CASE_RUN)/activity/activity.tcl $(POWER_CASES)/$(1)/activity/
endef

power-breakdown-cases:
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	@if $(POWER_BREAKDOWN) $(POWER_CASE_RUN) $(POWER_CASE_ARGS) > $(POWER_CASES)/whole.rst 2> $(POWER_CASES)/whole.log \
	    && grep -q '^Total .* 100.0 %' $(POWER_CASES)/whole.rst; then \
	  echo "PASS breakdown_whole: $$(grep -c '^Total' $(POWER_CASES)/whole.rst) tables add up to power_mw"; echo pass >> $(POWER_CASES)/results; \
	else \
	  echo "FAIL breakdown_whole: see $(POWER_CASES)/whole.log"; echo fail >> $(POWER_CASES)/results; \
	fi
	$(call power_case_copy,truncated)
	@head -c -100 $(POWER_CASE_RUN)/power/instances.tsv > $(POWER_CASES)/truncated/power/instances.tsv
	$(call power_case,truncated,instances.tsv:[0-9]+: unparsed line)
	$(call power_case_copy,no_figure)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[1], "w"))' \
	  $(POWER_CASES)/no_figure/report.json
	$(call power_case,no_figure,no figure clock_power_mw)
	$(call power_case_copy,no_activity)
	@rm $(POWER_CASES)/no_activity/activity/activity.tcl
	$(call power_case,no_activity,activity.tcl: missing)
	@echo "$$(grep -c pass $(POWER_CASES)/results || true) passed, $$(grep -c fail $(POWER_CASES)/results || true) failed"
	@! grep -q fail $(POWER_CASES)/results
