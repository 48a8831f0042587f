# ECO 4 on the 900 MHz grade's routed top, in metal only

# The start is release 1.5's top: ECO 3's routed database, whose DEF holds
# the low-power partition (the partition's abstract is the grade
# partition's, line for line), timed with the low-power partition's views.
ECO4_900_START := $(BUILD)/voqd_900/eco3
ECO4_900_VIEWS := $(BUILD)/plane_slice_900_lp
ECO4_900_WORK := $(BUILD)/eco4_900_layout
ECO4_900_SCRIPT := eco/axi_reset_write_900.tcl
ECO4_900_PLAN := eco/axi_reset_write_900_plan.csv
ECO4_900_START_NAME := release 1.5 (ECO 3's routed top)
ECO4_900_USED_BEFORE := $(BUILD)/voqd_900/eco3_spares.txt
ECO4_900_SPARES := $(BUILD)/voqd_900/eco4_spares.txt
ECO4_900_PARTITION_INPUTS := $(ECO4_900_VIEWS)/plane_slice.lef \
  $(foreach corner,SS FF,$(ECO4_900_VIEWS)/plane_slice_$(corner).lib)

# Gate plan
ECO4_900_GATE_PLAN = $(PYTHON) eco/reset_gate_plan.py --netlist $(ECO4_900_START).v --def $(ECO4_900_START).def \
  --liberty-dir $(PLATFORM)/lib/NLDM --used-spares $(ECO4_900_USED_BEFORE) --start-name "$(ECO4_900_START_NAME)"

.PHONY: eco4-900-plan eco4-900-plan-write eco4-900-estimate
# The plan from the start, against the committed one
eco4-900-plan: $(ECO4_900_START).odb
	@mkdir -p $(ECO4_900_WORK)
	$(ECO4_900_GATE_PLAN) --out $(ECO4_900_WORK)/gate_plan.csv --report $(ECO4_900_WORK)/gate_plan.txt
	@cmp -s $(ECO4_900_WORK)/gate_plan.csv $(ECO4_900_PLAN) \
	  || { diff $(ECO4_900_PLAN) $(ECO4_900_WORK)/gate_plan.csv | head -n 20; \
	  echo "FAIL eco4_900_plan: the start gives another gate plan than $(ECO4_900_PLAN)"; exit 1; }
	@echo "PASS eco4_900_plan: the start gives the committed gate plan"

# Writes the committed plan
eco4-900-plan-write: $(ECO4_900_START).odb
	@mkdir -p $(ECO4_900_WORK)
	$(ECO4_900_GATE_PLAN) --out $(ECO4_900_PLAN) --report $(ECO4_900_WORK)/gate_plan.txt

# eco4_900_run name,plan,report,sdc[,more variables]: the script on the start
eco4_900_run = FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
  SDC=$(strip $(4)) ECO_START_NAME=$(notdir $(ECO4_900_START)) ECO_NAME=$(1) ECO_PLAN=$(2) ECO_REPORT=$(3) \
  ECO_PARTITION_VIEWS=$(ECO4_900_VIEWS) ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) $(5) \
  $(PNR_RUN) $(ECO4_900_SCRIPT)

# Timing of the plan from global routes, in each mode
eco4-900-estimate: $(ECO4_900_START).odb $(ECO4_900_PARTITION_INPUTS)
	@mkdir -p $(ECO4_900_WORK)
	@for mode in func shift; do \
	  $(call eco4_900_run,eco4_estimate_$$mode,$(ECO4_900_PLAN),$(ECO4_900_WORK)/estimate_$$mode.txt,\
	    constraints/voqd_900.$$mode.sdc,ECO_ESTIMATE=1) > $(ECO4_900_WORK)/estimate_$$mode.log 2>&1 \
	    || { tail -n 30 $(ECO4_900_WORK)/estimate_$$mode.log; exit 1; }; \
	  echo "== $$mode"; cat $(ECO4_900_WORK)/estimate_$$mode.txt; \
	done

# The routed netlist against the patched RTL's two functions, cone by cone;
# the start's own netlist must fail it
ECO4_900_RESULT = $(PYTHON) eco/reset_gate_plan.py --netlist $(ECO4_900_START).v --def $(ECO4_900_START).def \
  --liberty-dir $(PLATFORM)/lib/NLDM --used-spares $(ECO4_900_USED_BEFORE) --result
.PHONY: eco4-900-result eco4-900-result-case
eco4-900-result: $(BUILD)/voqd_900/eco4.odb
	$(ECO4_900_RESULT) $(BUILD)/voqd_900/eco4.v

eco4-900-result-case: $(BUILD)/voqd_900/eco4.odb
	@mkdir -p $(ECO4_900_WORK)/result_case
	@if $(ECO4_900_RESULT) $(ECO4_900_START).v > $(ECO4_900_WORK)/result_case/run.log 2>&1; then \
	  echo "FAIL eco4_900_result_case: the check passed the start's netlist"; exit 1; \
	elif grep -q 'is not axi_write_request && axi_phase && axi_run' $(ECO4_900_WORK)/result_case/run.log; then \
	  echo "PASS eco4_900_result_case: the check finds the released reach write enable"; \
	else \
	  tail -n 5 $(ECO4_900_WORK)/result_case/run.log; \
	  echo "FAIL eco4_900_result_case: failed without naming the enable"; exit 1; \
	fi

# Base check
# The start must hold release 1.5's cells in release 1.5's places, since the
# ECO's masks go with release 1.5's base masks.
ECO4_900_BASE := eco/axi_reset_write_900_base.txt
.PHONY: eco4-900-base eco4-900-base-case eco4-900-base-write
eco4-900-base: $(ECO4_900_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(ECO4_900_START).def --record $(ECO4_900_BASE)

eco4-900-base-write: $(ECO4_900_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(ECO4_900_START).def --write $(ECO4_900_BASE) \
	  --source "the 900 MHz top of release 1.5 (ECO 3's routed top)"

# A copy with one used spare turned must fail it
ECO4_900_BASE_CASE := $(ECO4_900_WORK)/base_case
eco4-900-base-case: $(ECO4_900_START).odb
	@mkdir -p $(ECO4_900_BASE_CASE)
	@sed -E 's/^( +- spare_dispatch_1_3 INVx2_ASAP7_75t_L \+ PLACED \( [0-9]+ [0-9]+ \)) FS ;/\1 FN ;/' \
	  $(ECO4_900_START).def > $(ECO4_900_BASE_CASE)/eco3.def
	@grep -q -E '^ +- spare_dispatch_1_3 .* FN ;' $(ECO4_900_BASE_CASE)/eco3.def \
	  || { echo "FAIL eco4_900_base_case: the case's turn did not apply"; exit 1; }
	@if $(PYTHON) scripts/placement_hash.py --def $(ECO4_900_BASE_CASE)/eco3.def --record $(ECO4_900_BASE); then \
	  echo "FAIL eco4_900_base_case: the base check passed a copy with a cell turned"; exit 1; \
	else \
	  echo "PASS eco4_900_base_case: the base check finds the turned cell"; \
	fi

# The ECO on the start, beside the released views
$(BUILD)/voqd_900/hash/eco4: $(ECO4_900_START).odb $(ECO4_900_START).spef $(ECO4_900_USED_BEFORE) \
    $(ECO4_900_SCRIPT) $(ECO4_900_PLAN) $(ECO4_900_BASE) $(PNR_ROUTE_LAYERS_HOOK) $(ECO4_900_PARTITION_INPUTS) \
    $(SYNTH_SDC_voqd_900) $(FLOW_COMMON) $(BLOCK_INPUTS_voqd_900) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd_900/eco4.odb: $(BUILD)/voqd_900/hash/eco4
	@$(MAKE) --no-print-directory eco4-900-base eco4-900-plan
	@mkdir -p $(BUILD)/voqd_900/logs
	@echo "flow: voqd_900 eco4"
	@$(call eco4_900_run,eco4,$(ECO4_900_PLAN),$(BUILD)/voqd_900/reports/eco4.txt,$(SYNTH_SDC_voqd_900),\
	  SPARE_RECORD_IN=$(ECO4_900_USED_BEFORE) SPARE_RECORD_OUT=$(ECO4_900_SPARES)) \
	  > $(BUILD)/voqd_900/logs/eco4.log 2>&1 || { tail -n 30 $(BUILD)/voqd_900/logs/eco4.log; rm -f $@; exit 1; }
	@grep -h -E '^(Routing|route_layers|worst slack|tns)' $(BUILD)/voqd_900/logs/eco4.log | cut -c1-160

$(BUILD)/voqd_900/eco4.def $(BUILD)/voqd_900/eco4.v $(BUILD)/voqd_900/eco4.spef $(ECO4_900_SPARES): \
  $(BUILD)/voqd_900/eco4.odb

# GDS with the low-power partition's layout, as release 1.5's was streamed
$(BUILD)/voqd_900/eco4.gds: $(BUILD)/voqd_900/eco4.odb $(FLOW_DIR)/common/stream.py $(ECO4_900_VIEWS)/final.gds
	@echo "flow: voqd_900 eco4.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd_900/eco4.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(LOW_POWER_TOP_LEFS)) \
	  $(addprefix --gds ,$(ECO4_900_VIEWS)/final.gds $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd_900/logs/eco4_stream.log 2>&1 || { cat $(BUILD)/voqd_900/logs/eco4_stream.log; rm -f $@; exit 1; }

.PHONY: eco4-900-voqd gds-eco4-900
# ECO 4's database and views on the 900 MHz top
eco4-900-voqd: $(BUILD)/voqd_900/eco4.odb
gds-eco4-900: $(BUILD)/voqd_900/eco4.gds

# Clock wires after the route
# Every clock net must keep its wiring, and new wires beside a clock wire
# must keep the clocks' non-default spacing.
.PHONY: eco4-900-clocks eco4-900-spacing eco4-900-spacing-case
eco4-900-clocks: $(BUILD)/voqd_900/eco4.odb
	$(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 900 \
	  --before-def $(ECO4_900_START).def --before-label "release 1.5" \
	  --after-def $(BUILD)/voqd_900/eco4.def --after-label "ECO 4" --expect-clocks-held \
	  --out $(ECO4_900_WORK)/clocks_held

ECO4_900_SPACING = $(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --before $(ECO4_900_START).def
eco4-900-spacing: $(BUILD)/voqd_900/eco4.odb
	$(ECO4_900_SPACING) --after $(BUILD)/voqd_900/eco4.def --report $(ECO4_900_WORK)/spacing.txt

# ECO 3's own route, whose router log names seven such places, must fail it
eco4-900-spacing-case: $(BUILD)/voqd_900/eco4.odb
	@mkdir -p $(ECO4_900_WORK)/spacing_case
	@if $(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --before $(BUILD)/voqd_900/final.def \
	    --after $(ECO4_900_START).def --report $(ECO4_900_WORK)/spacing_case/spacing.txt \
	    > $(ECO4_900_WORK)/spacing_case/run.log 2>&1; then \
	  echo "FAIL eco4_900_spacing_case: the check passed ECO 3's route"; exit 1; \
	elif grep -q '^FAIL clock_spacing: [1-9][0-9]* places' $(ECO4_900_WORK)/spacing_case/run.log; then \
	  echo "PASS eco4_900_spacing_case: $$(grep '^FAIL clock_spacing' $(ECO4_900_WORK)/spacing_case/run.log)"; \
	else \
	  tail -n 5 $(ECO4_900_WORK)/spacing_case/run.log; \
	  echo "FAIL eco4_900_spacing_case: failed without counting places"; exit 1; \
	fi

# Mask layers that the ECO changed, against release 1.5's GDS
ECO4_900_RELEASE_GDS := $(BUILD)/voqd_900_lp/final.gds
ECO4_900_MASKS := $(BUILD)/voqd_900/eco4_mask_layers.txt
$(ECO4_900_MASKS): $(BUILD)/voqd_900/eco4.gds $(ECO4_900_RELEASE_GDS) scripts/mask_layers.py
	$(MASK_LAYERS) --base $(ECO4_900_RELEASE_GDS) --eco $(BUILD)/voqd_900/eco4.gds --out $@

# Picture of the spares the ECO used and its new nets
$(BUILD)/voqd_900/eco4_spares.png: $(BUILD)/voqd_900/eco4.odb eco/eco4_900_image.tcl $(ECO4_900_PLAN)
	@echo "flow: voqd_900 eco4_spares.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
	  IMAGE_DEF=$(abspath $(BUILD)/voqd_900/eco4.def) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.02 \
	  ECO_PLAN=$(abspath $(ECO4_900_PLAN)) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) eco/eco4_900_image.tcl > $(BUILD)/voqd_900/logs/eco4_image.log 2>&1
	@test -s $@

.PHONY: eco4-900-masks images-eco4-900 eco4-900-floorplan signoff-eco4-900-partial eco4-900
eco4-900-masks: $(ECO4_900_MASKS)
images-eco4-900: $(BUILD)/voqd_900/eco4_spares.png

# The spares of both ECOs off their ties, every other spare still tied
eco4-900-floorplan: $(BUILD)/voqd_900/eco4.odb
	$(call eco3_spare_check,$(BUILD)/voqd_900/eco4.def,$(ECO4_900_SPARES))

# The layout's own checks of the sign-off: frozen figures, slack, electrical, routing
signoff-eco4-900-partial: $(BUILD)/voqd_900/eco4.gds
	signoff run signoff/voqd_900_eco4.toml -j $(TOOL_THREADS) --only frozen,slack,electrical,routing \
	  --out $(BUILD)/signoff/voqd_900_eco4.partial

# Every stage and check of the layout, going on past a failure
eco4-900:
	@failed=""; \
	$(MAKE) --no-print-directory eco4-900-base eco4-900-base-case eco4-900-plan || failed="$$failed base"; \
	$(MAKE) --no-print-directory gds-eco4-900 images-eco4-900 eco4-900-masks || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco4-900-result eco4-900-result-case || failed="$$failed result"; \
	$(MAKE) --no-print-directory eco4-900-clocks || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory eco4-900-spacing eco4-900-spacing-case || failed="$$failed spacing"; \
	$(MAKE) --no-print-directory eco4-900-floorplan || failed="$$failed floorplan"; \
	if [[ -n "$$failed" ]]; then echo "eco4-900: failed$$failed"; exit 1; fi
