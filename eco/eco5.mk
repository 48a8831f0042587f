# ECO 5 on both grades' routed tops of release 1.6: the reach table's write
# enable held low while axi_reset is high

# The design copies and the bench are in eco5_design.mk. Each grade runs
# the plan-driven script of its ECO 4 on ECO 4's database.
ECO5_PLAN_SCRIPT := eco/reach_sweep_reset_plan.py
ECO5_GATE_PLAN = $(PYTHON) $(ECO5_PLAN_SCRIPT) --liberty-dir $(PLATFORM)/lib/NLDM

# 800 MHz: one AND2 on filler sites
ECO5_800_START := eco4
ECO5_800_START_RUN := release 1.6 (ECO 4, run 114)
ECO5_800_SCRIPT := eco/axi_reset_write.tcl
ECO5_800_PLAN := eco/reach_sweep_reset_plan.csv
ECO5_800_BASE := eco/reach_sweep_reset_base.txt
ECO5_800_WORK := $(BUILD)/eco5_layout
# The first route tapped net4006, whose new wire then ran at M3's own
# spacing beside the clk leaf clknet_5_4__f_clk, inside the clocks'
# non-default rule, so the plan leaves that net out.
ECO5_800_LEAVE_OUT := net4006
ECO5_800_PLAN_RUN = $(ECO5_GATE_PLAN) --grade 800 --netlist $(BUILD)/voqd/$(ECO5_800_START).v \
  --def $(BUILD)/voqd/$(ECO5_800_START).def --lef-dir $(PLATFORM)/lef $(addprefix --leave-out ,$(ECO5_800_LEAVE_OUT))

# 900 MHz: one spare in metal only
ECO5_900_START := $(BUILD)/voqd_900/eco4
ECO5_900_START_RUN := release 1.6 (ECO 4, run 113)
ECO5_900_SCRIPT := eco/axi_reset_write_900.tcl
ECO5_900_PLAN := eco/reach_sweep_reset_900_plan.csv
ECO5_900_BASE := eco/reach_sweep_reset_900_base.txt
ECO5_900_WORK := $(BUILD)/eco5_900_layout
ECO5_900_VIEWS := $(BUILD)/plane_slice_900_lp
ECO5_900_USED_BEFORE := $(BUILD)/voqd_900/eco4_spares.txt
ECO5_900_SPARES := $(BUILD)/voqd_900/eco5_spares.txt
ECO5_900_PARTITION_INPUTS := $(ECO5_900_VIEWS)/plane_slice.lef \
  $(foreach corner,SS FF,$(ECO5_900_VIEWS)/plane_slice_$(corner).lib)
ECO5_900_PLAN_RUN = $(ECO5_GATE_PLAN) --grade 900 --netlist $(ECO5_900_START).v --def $(ECO5_900_START).def \
  --used-spares $(ECO5_900_USED_BEFORE)

.PHONY: eco5-plan eco5-plan-write eco5-plan-case eco5-900-plan eco5-900-plan-write
.PHONY: eco5-base eco5-base-write eco5-900-base eco5-900-base-write eco5-result eco5-result-case eco5-900-result

# Gate plans
# The plan of the rebuilt start must equal the committed one, or the ECO stops.
eco5-plan: $(BUILD)/voqd/$(ECO5_800_START).odb
	@mkdir -p $(ECO5_800_WORK)
	$(ECO5_800_PLAN_RUN) --start-name "$(ECO5_800_START_RUN)" --out $(ECO5_800_WORK)/gate_plan.csv \
	  --report $(ECO5_800_WORK)/gate_plan.txt
	@cmp -s $(ECO5_800_WORK)/gate_plan.csv $(ECO5_800_PLAN) \
	  || { diff $(ECO5_800_PLAN) $(ECO5_800_WORK)/gate_plan.csv | head -n 20; \
	  echo "FAIL eco5_plan: the start gives another gate plan than $(ECO5_800_PLAN)"; exit 1; }
	@echo "PASS eco5_plan: the start gives the committed gate plan"

eco5-plan-write: $(BUILD)/voqd/$(ECO5_800_START).odb
	@mkdir -p $(ECO5_800_WORK)
	$(ECO5_800_PLAN_RUN) --start-name "$(ECO5_800_START_RUN)" --out $(ECO5_800_PLAN) \
	  --report $(ECO5_800_WORK)/gate_plan.txt

eco5-900-plan: $(ECO5_900_START).odb
	@mkdir -p $(ECO5_900_WORK)
	$(ECO5_900_PLAN_RUN) --start-name "$(ECO5_900_START_RUN)" --out $(ECO5_900_WORK)/gate_plan.csv \
	  --report $(ECO5_900_WORK)/gate_plan.txt
	@cmp -s $(ECO5_900_WORK)/gate_plan.csv $(ECO5_900_PLAN) \
	  || { diff $(ECO5_900_PLAN) $(ECO5_900_WORK)/gate_plan.csv | head -n 20; \
	  echo "FAIL eco5_900_plan: the start gives another gate plan than $(ECO5_900_PLAN)"; exit 1; }
	@echo "PASS eco5_900_plan: the start gives the committed gate plan"

eco5-900-plan-write: $(ECO5_900_START).odb
	@mkdir -p $(ECO5_900_WORK)
	$(ECO5_900_PLAN_RUN) --start-name "$(ECO5_900_START_RUN)" --out $(ECO5_900_PLAN) \
	  --report $(ECO5_900_WORK)/gate_plan.txt

# An OR2 in place of the AND2 must fail the plan's proof
eco5-plan-case: $(BUILD)/voqd/$(ECO5_800_START).odb
	@mkdir -p $(ECO5_800_WORK)/plan_case
	@if $(ECO5_800_PLAN_RUN) --gate-master OR2x2_ASAP7_75t_L --out $(ECO5_800_WORK)/plan_case/gate_plan.csv \
	    --report $(ECO5_800_WORK)/plan_case/gate_plan.txt > $(ECO5_800_WORK)/plan_case/run.log 2>&1; then \
	  echo "FAIL eco5_plan_case: the plan passed an OR2"; exit 1; \
	elif grep -q "is not the start's with !axi_reset" $(ECO5_800_WORK)/plan_case/run.log; then \
	  echo "PASS eco5_plan_case: the proof finds the OR2"; \
	else \
	  tail -n 5 $(ECO5_800_WORK)/plan_case/run.log; \
	  echo "FAIL eco5_plan_case: failed without naming the write enable"; exit 1; \
	fi

# Base checks
# Each start must hold release 1.6's cells in release 1.6's places, since
# the ECO's masks go with release 1.6's.
eco5-base: $(BUILD)/voqd/$(ECO5_800_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(BUILD)/voqd/$(ECO5_800_START).def --record $(ECO5_800_BASE)

eco5-base-write: $(BUILD)/voqd/$(ECO5_800_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(BUILD)/voqd/$(ECO5_800_START).def --write $(ECO5_800_BASE) \
	  --source "the 800 MHz top of release 1.6 (ECO 4's routed top)"

eco5-900-base: $(ECO5_900_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(ECO5_900_START).def --record $(ECO5_900_BASE)

eco5-900-base-write: $(ECO5_900_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(ECO5_900_START).def --write $(ECO5_900_BASE) \
	  --source "the 900 MHz top of release 1.6 (ECO 4's routed top)"

# The routed netlists against their starts: the write enable must be the
# start's with !axi_reset. The start's own netlist must fail it.
eco5-result: $(BUILD)/voqd/eco5.odb
	$(ECO5_800_PLAN_RUN) --result $(BUILD)/voqd/eco5.v

eco5-900-result: $(BUILD)/voqd_900/eco5.odb
	$(ECO5_900_PLAN_RUN) --result $(BUILD)/voqd_900/eco5.v

eco5-result-case: $(BUILD)/voqd/$(ECO5_800_START).odb
	@mkdir -p $(ECO5_800_WORK)/result_case
	@if $(ECO5_800_PLAN_RUN) --result $(BUILD)/voqd/$(ECO5_800_START).v > $(ECO5_800_WORK)/result_case/run.log 2>&1; then \
	  echo "FAIL eco5_result_case: the check passed the start's netlist"; exit 1; \
	elif grep -q "is not the start's with !axi_reset" $(ECO5_800_WORK)/result_case/run.log; then \
	  echo "PASS eco5_result_case: the check finds the start's write enable"; \
	else \
	  tail -n 5 $(ECO5_800_WORK)/result_case/run.log; \
	  echo "FAIL eco5_result_case: failed without naming the write enable"; exit 1; \
	fi

# eco5_run name,start,mode,report,further variables: the 800 MHz script on a stage
eco5_run = FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=constraints/voqd.$(3).sdc \
  ECO_START_NAME=$(2) ECO_NAME=$(1) ECO_MODE=$(3) ECO_PLAN=$(ECO5_800_PLAN) ECO_REPORT=$(4) \
  ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) $(5) $(PNR_RUN) $(ECO5_800_SCRIPT)

# eco5_900_run name,report,sdc[,more variables]: the 900 MHz script on the start
eco5_900_run = FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
  SDC=$(strip $(3)) ECO_START_NAME=$(notdir $(ECO5_900_START)) ECO_NAME=$(1) ECO_PLAN=$(ECO5_900_PLAN) \
  ECO_REPORT=$(2) ECO_PARTITION_VIEWS=$(ECO5_900_VIEWS) ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) $(4) \
  $(PNR_RUN) $(ECO5_900_SCRIPT)

# Timing of each plan from global routes, in both modes
.PHONY: eco5-estimate eco5-900-estimate
eco5-estimate: $(BUILD)/voqd/$(ECO5_800_START).odb
	@mkdir -p $(ECO5_800_WORK)
	@for mode in func shift; do \
	  $(call eco5_run,eco5_estimate,$(ECO5_800_START),$$mode,$(ECO5_800_WORK)/estimate_$$mode.txt,ECO_ESTIMATE=1) \
	    > $(ECO5_800_WORK)/estimate_$$mode.log 2>&1 || { tail -n 30 $(ECO5_800_WORK)/estimate_$$mode.log; exit 1; }; \
	  cat $(ECO5_800_WORK)/estimate_$$mode.txt; \
	done

eco5-900-estimate: $(ECO5_900_START).odb $(ECO5_900_PARTITION_INPUTS)
	@mkdir -p $(ECO5_900_WORK)
	@for mode in func shift; do \
	  $(call eco5_900_run,eco5_estimate_$$mode,$(ECO5_900_WORK)/estimate_$$mode.txt,\
	    constraints/voqd_900.$$mode.sdc,ECO_ESTIMATE=1) > $(ECO5_900_WORK)/estimate_$$mode.log 2>&1 \
	    || { tail -n 30 $(ECO5_900_WORK)/estimate_$$mode.log; exit 1; }; \
	  echo "== $$mode"; cat $(ECO5_900_WORK)/estimate_$$mode.txt; \
	done

# The ECOs, beside the released views
$(BUILD)/voqd/hash/eco5: $(BUILD)/voqd/$(ECO5_800_START).odb $(ECO5_800_SCRIPT) eco/placement.tcl $(ECO5_800_PLAN) \
    $(ECO5_800_BASE) $(PNR_ROUTE_LAYERS_HOOK) constraints/voqd.func.sdc $(FLOW_SDC_voqd) $(FLOW_COMMON) \
    $(FLOW_DIR)/voqd/setup.tcl $(BLOCK_INPUTS_voqd) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd/eco5.odb: $(BUILD)/voqd/hash/eco5
	@$(MAKE) --no-print-directory eco5-base eco5-plan
	@mkdir -p $(BUILD)/voqd/logs $(BUILD)/voqd/reports
	@echo "flow: voqd eco5"
	@$(call eco5_run,eco5,$(ECO5_800_START),func,$(BUILD)/voqd/reports/eco5.txt) > $(BUILD)/voqd/logs/eco5.log 2>&1 \
	  || { tail -n 30 $(BUILD)/voqd/logs/eco5.log; rm -f $@; exit 1; }
	@grep -h -E '^(Cells added|Fillers taken|Routing|route_layers|worst slack)' $(BUILD)/voqd/logs/eco5.log | cut -c1-160

$(BUILD)/voqd/eco5.def $(BUILD)/voqd/eco5.v $(BUILD)/voqd/eco5.spef: $(BUILD)/voqd/eco5.odb

$(BUILD)/voqd_900/hash/eco5: $(ECO5_900_START).odb $(ECO5_900_START).spef $(ECO5_900_USED_BEFORE) \
    $(ECO5_900_SCRIPT) $(ECO5_900_PLAN) $(ECO5_900_BASE) $(PNR_ROUTE_LAYERS_HOOK) $(ECO5_900_PARTITION_INPUTS) \
    $(SYNTH_SDC_voqd_900) $(FLOW_COMMON) $(BLOCK_INPUTS_voqd_900) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd_900/eco5.odb: $(BUILD)/voqd_900/hash/eco5
	@$(MAKE) --no-print-directory eco5-900-base eco5-900-plan
	@mkdir -p $(BUILD)/voqd_900/logs $(BUILD)/voqd_900/reports
	@echo "flow: voqd_900 eco5"
	@$(call eco5_900_run,eco5,$(BUILD)/voqd_900/reports/eco5.txt,$(SYNTH_SDC_voqd_900),\
	  SPARE_RECORD_IN=$(ECO5_900_USED_BEFORE) SPARE_RECORD_OUT=$(ECO5_900_SPARES)) \
	  > $(BUILD)/voqd_900/logs/eco5.log 2>&1 || { tail -n 30 $(BUILD)/voqd_900/logs/eco5.log; rm -f $@; exit 1; }
	@grep -h -E '^(Routing|route_layers|worst slack|tns)' $(BUILD)/voqd_900/logs/eco5.log | cut -c1-160

$(BUILD)/voqd_900/eco5.def $(BUILD)/voqd_900/eco5.v $(BUILD)/voqd_900/eco5.spef $(ECO5_900_SPARES): \
  $(BUILD)/voqd_900/eco5.odb

# GDS, each as its ECO 4's was streamed
$(BUILD)/voqd/eco5.gds: $(BUILD)/voqd/eco5.odb $(FLOW_DIR)/common/stream.py $(BLOCK_GDS_voqd)
	@echo "flow: voqd eco5.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd/eco5.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_voqd)) \
	  $(addprefix --gds ,$(BLOCK_GDS_voqd) $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd/logs/eco5_stream.log 2>&1 || { cat $(BUILD)/voqd/logs/eco5_stream.log; rm -f $@; exit 1; }

$(BUILD)/voqd_900/eco5.gds: $(BUILD)/voqd_900/eco5.odb $(FLOW_DIR)/common/stream.py $(ECO5_900_VIEWS)/final.gds
	@echo "flow: voqd_900 eco5.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd_900/eco5.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(LOW_POWER_TOP_LEFS)) \
	  $(addprefix --gds ,$(ECO5_900_VIEWS)/final.gds $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd_900/logs/eco5_stream.log 2>&1 || { cat $(BUILD)/voqd_900/logs/eco5_stream.log; rm -f $@; exit 1; }

.PHONY: eco5-voqd eco5-900-voqd gds-eco5 gds-eco5-900
eco5-voqd: $(BUILD)/voqd/eco5.odb
eco5-900-voqd: $(BUILD)/voqd_900/eco5.odb
gds-eco5: $(BUILD)/voqd/eco5.gds
gds-eco5-900: $(BUILD)/voqd_900/eco5.gds

# Routed paths through the 800 MHz change, in both modes
.PHONY: eco5-timing
eco5-timing: $(BUILD)/voqd/eco5.odb
	@for mode in func shift; do \
	  $(call eco5_run,eco5_timing,eco5,$$mode,$(ECO5_800_WORK)/routed_$$mode.txt,ECO_REPORT_ONLY=1) \
	    > $(ECO5_800_WORK)/routed_$$mode.log 2>&1 || { tail -n 30 $(ECO5_800_WORK)/routed_$$mode.log; exit 1; }; \
	  cat $(ECO5_800_WORK)/routed_$$mode.txt; \
	done

# Clock wires: every clock net keeps its wiring, and new wires beside a
# clock wire keep the clocks' non-default spacing
.PHONY: eco5-clocks eco5-900-clocks eco5-spacing eco5-900-spacing
eco5-clocks: $(BUILD)/voqd/eco5.odb
	$(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 800 \
	  --before-def $(BUILD)/voqd/$(ECO5_800_START).def --before-label "$(ECO5_800_START_RUN)" --expect-clocks-held \
	  --after-def $(BUILD)/voqd/eco5.def --after-label "ECO 5" --out $(ECO5_800_WORK)/clocks

eco5-900-clocks: $(BUILD)/voqd_900/eco5.odb
	$(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 900 \
	  --before-def $(ECO5_900_START).def --before-label "$(ECO5_900_START_RUN)" --expect-clocks-held \
	  --after-def $(BUILD)/voqd_900/eco5.def --after-label "ECO 5" --out $(ECO5_900_WORK)/clocks

eco5-spacing: $(BUILD)/voqd/eco5.odb
	$(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --before $(BUILD)/voqd/$(ECO5_800_START).def \
	  --after $(BUILD)/voqd/eco5.def --report $(ECO5_800_WORK)/spacing.txt

eco5-900-spacing: $(BUILD)/voqd_900/eco5.odb
	$(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --before $(ECO5_900_START).def \
	  --after $(BUILD)/voqd_900/eco5.def --report $(ECO5_900_WORK)/spacing.txt

# Mask layers that each ECO changed, against release 1.6's GDS
ECO5_800_MASKS := $(BUILD)/voqd/eco5_mask_layers.txt
ECO5_900_MASKS := $(BUILD)/voqd_900/eco5_mask_layers.txt
$(ECO5_800_MASKS): $(BUILD)/voqd/eco5.gds $(BUILD)/voqd/$(ECO5_800_START).gds scripts/mask_layers.py
	$(MASK_LAYERS) --base $(BUILD)/voqd/$(ECO5_800_START).gds --eco $(BUILD)/voqd/eco5.gds --out $@

$(ECO5_900_MASKS): $(BUILD)/voqd_900/eco5.gds $(ECO5_900_START).gds scripts/mask_layers.py
	$(MASK_LAYERS) --base $(ECO5_900_START).gds --eco $(BUILD)/voqd_900/eco5.gds --out $@

.PHONY: eco5-masks eco5-900-masks
eco5-masks: $(ECO5_800_MASKS)
eco5-900-masks: $(ECO5_900_MASKS)

# Pictures: the new cell at 800 MHz with 5 um around it, the used spare
# and its nets at 900 MHz
$(BUILD)/voqd/eco5_detail.png: $(BUILD)/voqd/eco5.odb eco/eco_detail.tcl
	@echo "flow: voqd eco5_detail.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd IMAGE_DEF=$(abspath $(BUILD)/voqd/eco5.def) \
	  IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.012 IMAGE_MARGIN=5 IMAGE_CELLS="eco5_*" \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) eco/eco_detail.tcl > $(BUILD)/voqd/logs/eco5_detail.log 2>&1
	@test -s $@

$(BUILD)/voqd_900/eco5_spares.png: $(BUILD)/voqd_900/eco5.odb eco/eco4_900_image.tcl $(ECO5_900_PLAN)
	@echo "flow: voqd_900 eco5_spares.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
	  IMAGE_DEF=$(abspath $(BUILD)/voqd_900/eco5.def) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.02 \
	  ECO_PLAN=$(abspath $(ECO5_900_PLAN)) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) eco/eco4_900_image.tcl > $(BUILD)/voqd_900/logs/eco5_image.log 2>&1
	@test -s $@

$(BUILD)/voqd/eco5_layout.png: $(BUILD)/voqd/eco5.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd,$(BUILD)/voqd/eco5.def,$@,$(LAYOUT_RESOLUTION_voqd),false)

$(BUILD)/voqd_900/eco5_layout.png: $(BUILD)/voqd_900/eco5.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd_900,$(BUILD)/voqd_900/eco5.def,$@,$(LAYOUT_RESOLUTION_voqd_900),false)

.PHONY: images-eco5 images-eco5-900
images-eco5: $(BUILD)/voqd/eco5_detail.png $(BUILD)/voqd/eco5_layout.png
images-eco5-900: $(BUILD)/voqd_900/eco5_spares.png $(BUILD)/voqd_900/eco5_layout.png

# The spares of ECO 3, ECO 4 and ECO 5 off their ties, every other spare still tied
.PHONY: eco5-900-floorplan
eco5-900-floorplan: $(BUILD)/voqd_900/eco5.odb
	$(call eco3_spare_check,$(BUILD)/voqd_900/eco5.def,$(ECO5_900_SPARES))

# Every layout stage and check of each grade, going on past a failure
.PHONY: eco5-800 eco5-900
eco5-800:
	@failed=""; \
	$(MAKE) --no-print-directory eco5-base eco5-plan eco5-plan-case || failed="$$failed base"; \
	$(MAKE) --no-print-directory gds-eco5 images-eco5 eco5-masks || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco5-result eco5-result-case || failed="$$failed result"; \
	$(MAKE) --no-print-directory eco5-clocks eco5-spacing || failed="$$failed clocks"; \
	if [[ -n "$$failed" ]]; then echo "eco5-800: failed$$failed"; exit 1; fi

eco5-900:
	@failed=""; \
	$(MAKE) --no-print-directory eco5-900-base eco5-900-plan || failed="$$failed base"; \
	$(MAKE) --no-print-directory gds-eco5-900 images-eco5-900 eco5-900-masks || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco5-900-result || failed="$$failed result"; \
	$(MAKE) --no-print-directory eco5-900-clocks eco5-900-spacing || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory eco5-900-floorplan || failed="$$failed floorplan"; \
	if [[ -n "$$failed" ]]; then echo "eco5-900: failed$$failed"; exit 1; fi
