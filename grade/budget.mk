# Budget models of the grade partition, which the grade top's layout stages read

# Views and budgets. For a trial on another set, point these elsewhere, such
# as the 800 MHz views with signoff/plane_slice.toml and a period of 1250 ps.
BUDGET_VIEWS ?= $(BUILD)/$(GRADE_PARTITION)
BUDGET_CONFIG ?= signoff/$(GRADE_PARTITION).toml
BUDGET_DIR ?= $(BUILD)/$(GRADE_TOP)/budget
BUDGET_PERIOD_PS ?= $(shell $(PYTHON) -c 'print(round($(GRADE_PERIOD_NS) * 1000))')
BUDGET_CORNERS := SS FF

# Clock uncertainty of the grade's constraints and the margins that the top
# keeps under each budget
BUDGET_SETUP_UNCERTAINTY_PS ?= 40
BUDGET_HOLD_UNCERTAINTY_PS ?= 8
BUDGET_SETUP_MARGIN_PS ?= 50
BUDGET_HOLD_MARGIN_PS ?= 30

# Late output transitions are read at this load, not at the sign-off 20 fF.
# The top's repair puts a buffer beside each partition output, so the
# 800 MHz top loads them with 0.9 to 7.5 fF, and one transition at 20 fF
# (155 ps at SS) cost every path out of the partition 13 to 25 ps more.
BUDGET_TRANSITION_LOAD_FF ?= 8

# The top's constraints derate every cell by 5%, the models too, so the
# script divides the output arcs by these to keep them on the budget.
BUDGET_LATE_DERATE ?= 1.05
BUDGET_EARLY_DERATE ?= 0.95

BUDGET_MODELS := $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_DIR)/plane_slice_$(corner).lib)

# budget_model view,config,arrival file,corner,output,further options
budget_model = $(PYTHON) scripts/budget_model.py --view $(1) --budgets $(2) --arrival $(3) \
  --corner $(4) --period $(BUDGET_PERIOD_PS) \
  --setup-uncertainty $(BUDGET_SETUP_UNCERTAINTY_PS) --hold-uncertainty $(BUDGET_HOLD_UNCERTAINTY_PS) \
  --setup-margin $(BUDGET_SETUP_MARGIN_PS) --hold-margin $(BUDGET_HOLD_MARGIN_PS) \
  --output $(5) $(6)

# Late arcs of both corners take the slow corner's transitions
$(BUDGET_DIR)/plane_slice_%.lib: $(BUDGET_VIEWS)/plane_slice_%.lib $(BUDGET_VIEWS)/plane_slice_SS.lib \
    $(BUDGET_VIEWS)/clock_arrival.txt $(BUDGET_CONFIG) scripts/budget_model.py
	$(call budget_model,$<,$(BUDGET_CONFIG),$(BUDGET_VIEWS)/clock_arrival.txt,$*,$@,\
	  --transition-view $(BUDGET_VIEWS)/plane_slice_SS.lib --transition-load $(BUDGET_TRANSITION_LOAD_FF) \
	  --late-derate $(BUDGET_LATE_DERATE) --early-derate $(BUDGET_EARLY_DERATE))

.PHONY: budget-models budget-model-cases
budget-models: $(BUDGET_MODELS)

# Cases on a small partition view: the slack through its model in OpenSTA,
# with and without the derates, must be the budget less the top's use and
# the margin, and the script must refuse each bad input.
BUDGET_CASES := $(BUILD)/budget_models/cases
STA_RUN ?= sta -no_init -no_splash -exit -threads $(or $(TOOL_THREADS),4)

# budget_expect_failure name,message,command
define budget_expect_failure
	@if $(3) > $(BUDGET_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the script passed"; echo fail >> $(BUDGET_CASES)/results; \
	elif grep -q -- "$(2)" $(BUDGET_CASES)/$(1).log; then \
	  echo "PASS $(1): failed as it should"; echo pass >> $(BUDGET_CASES)/results; \
	else \
	  echo "FAIL $(1): failed without '$(2)'"; tail -n 5 $(BUDGET_CASES)/$(1).log; \
	  echo fail >> $(BUDGET_CASES)/results; \
	fi
endef

budget_case = $(call budget_model,tests/cases/budget_model_view.lib,$(1),tests/cases/budget_model_arrival.txt,\
  $(2),$(BUDGET_CASES)/$(3).lib,$(4))

budget-model-cases: BUDGET_PERIOD_PS := 1250
budget-model-cases:
	@mkdir -p $(BUDGET_CASES)
	@rm -f $(BUDGET_CASES)/results
	@for derate in 0 1; do \
	  options=""; [[ $$derate == 1 ]] && options="--late-derate 1.05 --early-derate 0.95"; \
	  log=$(BUDGET_CASES)/slack_$$derate.log; \
	  if $(call budget_case,tests/cases/budget_model.toml,SS,slice_$$derate,$$options) > $$log 2>&1 && \
	    MODEL=$(BUDGET_CASES)/slice_$$derate.lib DERATE=$$derate CASE_DIR=tests/cases \
	    $(STA_RUN) tests/cases/budget_model_check.tcl >> $$log 2>&1 && \
	    grep -q '^PASS budget model' $$log; then \
	    echo "PASS budget_slack_$$derate: slack on the budget"; echo pass >> $(BUDGET_CASES)/results; \
	  else \
	    echo "FAIL budget_slack_$$derate: see $$log"; echo fail >> $(BUDGET_CASES)/results; \
	  fi; \
	done
	$(call budget_expect_failure,budget_unnamed,names no pin of slice with its output budget 'desc_\*',\
	  $(call budget_case,tests/cases/budget_model_unnamed.toml,SS,unnamed))
	$(call budget_expect_failure,budget_unbudgeted,no func budget in .* for: output dout,\
	  $(call budget_case,tests/cases/budget_model_unbudgeted.toml,SS,unbudgeted))
	$(call budget_expect_failure,budget_no_arrival,has no mean register arrival of clk at TT,\
	  $(call budget_case,tests/cases/budget_model.toml,TT,no_arrival))
	@echo "$$(grep -c pass $(BUDGET_CASES)/results) passed, $$(grep -c fail $(BUDGET_CASES)/results) failed"
	@! grep -q fail $(BUDGET_CASES)/results

# The 800 MHz partition's models in the 800 MHz top's sign-off run, beside
# the flat check's use of each budget on the same run. The views are read,
# not made, to avoid remaking the 800 MHz layouts. The flat check exits 1
# where timing fails and writes the pins all the same, so only a run that
# leaves no pins file stops the comparison.
BUDGET_COMPARE := $(BUILD)/budget_models/compare
BUDGET_COMPARE_VIEWS ?= $(BUILD)/plane_slice
BUDGET_COMPARE_RUN ?= $(BUILD)/signoff/voqd

.PHONY: budget-model-compare
budget-model-compare: BUDGET_PERIOD_PS := 1250
budget-model-compare:
	@mkdir -p $(BUDGET_COMPARE)/models $(BUDGET_COMPARE)/flat
	@rm -f $(BUDGET_COMPARE)/flat/pins.csv $(BUDGET_COMPARE)/slack_*.log
	@for corner in $(BUDGET_CORNERS); do \
	  $(call budget_model,$(BUDGET_COMPARE_VIEWS)/plane_slice_$$corner.lib,signoff/plane_slice.toml,\
	    $(BUDGET_COMPARE_VIEWS)/clock_arrival.txt,$$corner,$(BUDGET_COMPARE)/models/plane_slice_$$corner.lib,\
	    --transition-view $(BUDGET_COMPARE_VIEWS)/plane_slice_SS.lib --transition-load $(BUDGET_TRANSITION_LOAD_FF) \
	    --late-derate $(BUDGET_LATE_DERATE) --early-derate $(BUDGET_EARLY_DERATE)) \
	    > $(BUDGET_COMPARE)/models/plane_slice_$$corner.log; \
	done
	$(PYTHON) checks/flat_timing.py --source signoff --build $(BUILD) --pnr "$(PNR_RUN)" \
	  --out $(BUDGET_COMPARE)/flat --pins $(BUDGET_COMPARE)/flat/pins.csv > $(BUDGET_COMPARE)/flat.log 2>&1 || true
	@for corner in $(BUDGET_CORNERS); do \
	  BUDGET_CORNER=$$corner BUDGET_MODEL_DIR=$(BUDGET_COMPARE)/models \
	  BUDGET_TOP_NETLIST=$(BUDGET_COMPARE_RUN)/layout/final.v \
	  BUDGET_TOP_SPEF=$(BUDGET_COMPARE_RUN)/parasitics/$$corner.spef BUDGET_TOP_SDC=constraints/voqd.func.sdc \
	  $(STA_RUN) grade/budget_compare.tcl > $(BUDGET_COMPARE)/slack_$$corner.log 2>&1 \
	  || { tail -n 5 $(BUDGET_COMPARE)/slack_$$corner.log; exit 1; }; \
	done
	$(PYTHON) grade/budget_compare.py --budgets signoff/plane_slice.toml --uses $(BUDGET_COMPARE)/flat/pins.csv \
	  --slacks $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_COMPARE)/slack_$(corner).log) \
	  --setup-margin $(BUDGET_SETUP_MARGIN_PS) --hold-margin $(BUDGET_HOLD_MARGIN_PS) \
	  --rst $(BUDGET_COMPARE)/table.rst
