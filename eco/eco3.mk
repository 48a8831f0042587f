# ECO 3 on the 900 MHz grade's routed top, in metal only

# The patch goes on top of ECO 2's, in a copy, and the copy's design file is
# then given the grade's clock periods, as the grade's own is.
ECO3_PATCH := eco/parity_ignore.patch
ECO3_DIR := $(BUILD)/eco3
ECO3_BASE_DESIGN := $(ECO3_DIR)/design.json
ECO3_DESIGN := $(ECO3_DIR)/grade/voqd/design.json

.PHONY: eco3-design eco3-bench eco3-patch

# Patched copy
$(ECO3_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO2_PATCH) $(ECO3_PATCH) eco/patched_design.py grade/grade_design.py \
	  designs/plane_slice.json $(ECO2_SOURCES),eco3 $(GRADE_PERIOD_NS))

$(ECO3_DESIGN): $(ECO3_DIR)/design.stamp
	$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --patch $(ECO3_PATCH) --out $(ECO3_DIR)
	$(PYTHON) grade/grade_design.py --top $(ECO3_BASE_DESIGN) --partition designs/plane_slice.json \
	  --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE) --out $(ECO3_DIR)/grade

# Patched copy at the grade's periods
eco3-design: $(ECO3_DESIGN)

RTL_eco3 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_DESIGN) 2>/dev/null)

# Lock, design and bench checks of the patched copy
eco3-bench: $(ECO3_DESIGN)
	signoff run signoff/voqd_900_eco3.toml -j $(TOOL_THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/voqd_900_eco3.bench

# The patch is written from a working copy: ECO3_WORK/frozen holds ECO 2's
# patched rtl/, tb/ and design.json, ECO3_WORK/tree the changed ones
ECO3_WORK ?= $(BUILD)/eco3_work
eco3-patch:
	@cd $(ECO3_WORK) && { diff -ruN frozen tree || [[ $$? -eq 1 ]]; } \
	  | sed -e 's|^--- frozen/\([^\t]*\).*|--- a/\1|' -e 's|^+++ tree/\([^\t]*\).*|+++ b/\1|' \
	    -e 's|^diff -ruN frozen/\([^ ]*\) tree/.*|diff -ruN a/\1 b/\1|' > $(CURDIR)/$(ECO3_PATCH).new
	@mv $(ECO3_PATCH).new $(ECO3_PATCH)
	@echo "$$(grep -c '^diff ' $(ECO3_PATCH)) files in $(ECO3_PATCH)"

# Gate plan
# The committed plan was written from release 1.3's routed top (run 65). The
# plan of the rebuilt top must equal it, or the ECO stops.
ECO3_PLAN := eco/parity_ignore_plan.csv
ECO3_SCRIPT := eco/parity_ignore.tcl
ECO3_START_RUN := run 65 (release 1.3)
GATE_PLAN = $(PYTHON) eco/gate_plan.py --netlist $(BUILD)/voqd_900/final.v --def $(BUILD)/voqd_900/final.def \
  --liberty-dir $(PLATFORM)/lib/NLDM --start-name "$(ECO3_START_RUN)"

.PHONY: eco3-plan eco3-plan-write eco3-estimate
# The plan from the grade's routed top, against the committed one
eco3-plan: $(BUILD)/voqd_900/final.odb
	@mkdir -p $(ECO3_DIR)
	$(GATE_PLAN) --out $(ECO3_DIR)/gate_plan.csv --report $(ECO3_DIR)/gate_plan.txt
	@cmp -s $(ECO3_DIR)/gate_plan.csv $(ECO3_PLAN) \
	  || { diff $(ECO3_PLAN) $(ECO3_DIR)/gate_plan.csv | head -n 20; \
	  echo "FAIL eco3_plan: the rebuilt top gives another gate plan than $(ECO3_PLAN)"; exit 1; }
	@echo "PASS eco3_plan: the rebuilt top gives the committed gate plan"

# Writes the committed plan, from run 65's database only
eco3-plan-write: $(BUILD)/voqd_900/final.odb
	$(GATE_PLAN) --out $(ECO3_PLAN) --report $(ECO3_DIR)/gate_plan.txt

# Timing of the plan from global routes, before the ECO is routed
eco3-estimate: $(BUILD)/voqd_900/final.odb
	@mkdir -p $(ECO3_DIR)
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
	  SDC=$(SYNTH_SDC_voqd_900) ECO_START_NAME=final ECO_NAME=eco3_estimate ECO_ESTIMATE=1 \
	  ECO_PLAN=$(ECO3_PLAN) ECO_REPORT=$(ECO3_DIR)/estimate.txt ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) \
	  $(PNR_RUN) $(ECO3_SCRIPT) > $(ECO3_DIR)/estimate.log 2>&1 || { tail -n 30 $(ECO3_DIR)/estimate.log; exit 1; }
	@cat $(ECO3_DIR)/estimate.txt

# Base check
# The rebuilt grade top must have release 1.3's cells in release 1.3's
# places, since the ECO's masks go with release 1.3's base masks and the
# sign-off's frozen check compares with the rebuild only.
ECO3_BASE := eco/parity_ignore_base.txt
.PHONY: eco3-base eco3-base-case
eco3-base: $(BUILD)/voqd_900/final.odb
	$(PYTHON) scripts/placement_hash.py --def $(BUILD)/voqd_900/final.def --record $(ECO3_BASE)

# A copy with one cell moved by one site must fail it
ECO3_BASE_CASE := $(BUILD)/eco3/base_case
eco3-base-case: $(BUILD)/voqd_900/final.odb
	@mkdir -p $(ECO3_BASE_CASE)
	@sed -E '0,/^( +- FILLER_0_101 [^ ]+ \+ SOURCE DIST \+ PLACED \( )([0-9]+)/s//\1\2 /; s/^( +- FILLER_0_101 [^ ]+ \+ SOURCE DIST \+ PLACED \( )6318 /\16372 /' \
	  $(BUILD)/voqd_900/final.def > $(ECO3_BASE_CASE)/final.def
	@grep -q 'FILLER_0_101 .* ( 6372 1080 )' $(ECO3_BASE_CASE)/final.def \
	  || { echo "FAIL eco3_base_case: the case's move did not apply"; exit 1; }
	@if $(PYTHON) scripts/placement_hash.py --def $(ECO3_BASE_CASE)/final.def --record $(ECO3_BASE); then \
	  echo "FAIL eco3_base_case: the base check passed a copy with a cell moved"; exit 1; \
	else \
	  echo "PASS eco3_base_case: the base check finds the moved cell"; \
	fi

# The ECO on the grade's routed top
ECO3_SPARES := $(BUILD)/voqd_900/eco3_spares.txt
$(BUILD)/voqd_900/hash/eco3: $(BUILD)/voqd_900/final.odb $(ECO3_SCRIPT) $(ECO3_PLAN) $(ECO3_BASE) $(PNR_ROUTE_LAYERS_HOOK) \
    $(SYNTH_SDC_voqd_900) $(FLOW_SDC_voqd_900) $(FLOW_COMMON) $(BLOCK_INPUTS_voqd_900) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd_900/eco3.odb: $(BUILD)/voqd_900/hash/eco3
	@$(MAKE) --no-print-directory eco3-base eco3-plan
	@mkdir -p $(BUILD)/voqd_900/logs
	@echo "flow: voqd_900 eco3"
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
	  SDC=$(SYNTH_SDC_voqd_900) ECO_START_NAME=final ECO_NAME=eco3 ECO_PLAN=$(ECO3_PLAN) \
	  ECO_REPORT=$(BUILD)/voqd_900/reports/eco3.txt SPARE_RECORD_OUT=$(ECO3_SPARES) \
	  ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) \
	  $(PNR_RUN) $(ECO3_SCRIPT) > $(BUILD)/voqd_900/logs/eco3.log 2>&1 \
	  || { tail -n 30 $(BUILD)/voqd_900/logs/eco3.log; rm -f $@; exit 1; }
	@grep -h -E '^(Routing|worst slack|tns)' $(BUILD)/voqd_900/logs/eco3.log | cut -c1-160

$(BUILD)/voqd_900/eco3.def $(BUILD)/voqd_900/eco3.v $(BUILD)/voqd_900/eco3.spef $(ECO3_SPARES): $(BUILD)/voqd_900/eco3.odb

$(BUILD)/voqd_900/eco3.gds: $(BUILD)/voqd_900/eco3.odb $(FLOW_DIR)/common/stream.py $(BLOCK_GDS_voqd_900)
	@echo "flow: voqd_900 eco3.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd_900/eco3.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_voqd_900)) \
	  $(addprefix --gds ,$(BLOCK_GDS_voqd_900) $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd_900/logs/eco3_stream.log 2>&1 || { cat $(BUILD)/voqd_900/logs/eco3_stream.log; rm -f $@; exit 1; }

.PHONY: eco3-voqd gds-eco3
# ECO 3's database and views
eco3-voqd: $(BUILD)/voqd_900/eco3.odb
# ECO 3's GDS
gds-eco3: $(BUILD)/voqd_900/eco3.gds

# Synthesis of the patched RTL with the grade top's settings, the
# reference netlist of the sign-off's equiv check
$(ECO3_DIR)/synth.stamp: $(ECO3_DESIGN) FORCE
	$(call stamp,$(RTL_eco3) $(SYNTH_SDC_voqd_900) $(FLOW_SDC_voqd_900) $(BLOCK_LIBS_voqd_900) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd_900))

$(ECO3_DIR)/synth.v: $(ECO3_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH_RUN) top=voqd out=$(@D)/synth_raw.v sdc=$(SYNTH_SDC_voqd_900) effort=$(SYNTH_EFFORT) \
	  "rtl=$(RTL_eco3)" "libraries=$(call slow_libs,$(SYNTH_VTS_voqd_900))" "macros=$(SRAM_LIBS)" \
	  "blackboxes=$(BLACKBOXES_voqd_900)" "block_libraries=$(BLOCK_LIBS_voqd_900)" \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(SYNTH_HOOK) $(@D)/synth_raw.v $@ --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) >> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

.PHONY: synth-eco3
# ECO 3's reference netlist
synth-eco3: $(ECO3_DIR)/synth.v
