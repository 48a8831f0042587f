# ECO 4 on the 800 MHz grade's routed top of release 1.2, with new cells on filler sites

# The design copy and the patched RTL's netlist come from eco4_design.mk
# (build/eco4). This file builds the layout from ECO 2's routed top.
ECO4_800_START := eco2
ECO4_800_START_RUN := release 1.2 (ECO 2, run 45)
ECO4_800_SCRIPT := eco/axi_reset_write.tcl
ECO4_800_PLAN := eco/axi_reset_write_plan.csv
ECO4_800_BASE := eco/axi_reset_write_base.txt
ECO4_800_WORK := $(BUILD)/eco4_layout
ECO4_800_REPORT := $(BUILD)/voqd/reports/eco4.txt
ECO4_800_TOML := signoff/voqd_eco4.toml

.PHONY: eco4-plan eco4-plan-write eco4-plan-case eco4-estimate eco4-base eco4-base-case
.PHONY: eco4-voqd gds-eco4 images-eco4 eco4-timing eco4-clocks eco4-clocks-case eco4-spacing eco4-masks eco4-partial

# Gate plan
# The committed plan was written from release 1.2's routed top. The plan of
# the rebuilt top must equal it, or the ECO stops.
ECO4_800_PLAN_RUN = $(PYTHON) eco/axi_reset_write_plan.py --netlist $(BUILD)/voqd/$(ECO4_800_START).v \
  --def $(BUILD)/voqd/$(ECO4_800_START).def --liberty-dir $(PLATFORM)/lib/NLDM --lef-dir $(PLATFORM)/lef \
  --start-name "$(ECO4_800_START_RUN)"

eco4-plan: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_WORK)
	$(ECO4_800_PLAN_RUN) --out $(ECO4_800_WORK)/gate_plan.csv --report $(ECO4_800_WORK)/gate_plan.txt
	@cmp -s $(ECO4_800_WORK)/gate_plan.csv $(ECO4_800_PLAN) \
	  || { diff $(ECO4_800_PLAN) $(ECO4_800_WORK)/gate_plan.csv | head -n 20; \
	  echo "FAIL eco4_plan: the rebuilt top gives another gate plan than $(ECO4_800_PLAN)"; exit 1; }
	@echo "PASS eco4_plan: the rebuilt top gives the committed gate plan"

# Writes the committed plan, from release 1.2's database only
eco4-plan-write: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_WORK)
	$(ECO4_800_PLAN_RUN) --out $(ECO4_800_PLAN) --report $(ECO4_800_WORK)/gate_plan.txt

# An OR2 for the commit gate must fail the plan's proof
eco4-plan-case: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_WORK)/plan_case
	@if $(ECO4_800_PLAN_RUN) --gate-master OR2x2_ASAP7_75t_L --out $(ECO4_800_WORK)/plan_case/gate_plan.csv \
	    --report $(ECO4_800_WORK)/plan_case/gate_plan.txt > $(ECO4_800_WORK)/plan_case/run.log 2>&1; then \
	  echo "FAIL eco4_plan_case: the plan passed an OR2 for the commit gate"; exit 1; \
	elif grep -q 'differs from write_execute && axi_run' $(ECO4_800_WORK)/plan_case/run.log; then \
	  echo "PASS eco4_plan_case: the proof finds the OR2"; \
	else \
	  tail -n 5 $(ECO4_800_WORK)/plan_case/run.log; \
	  echo "FAIL eco4_plan_case: failed without naming the commit registers"; exit 1; \
	fi

# eco4_run name,start,mode,report,further variables: the ECO script on a stage of the top
eco4_run = FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=constraints/voqd.$(3).sdc \
  ECO_START_NAME=$(2) ECO_NAME=$(1) ECO_MODE=$(3) ECO_PLAN=$(ECO4_800_PLAN) ECO_REPORT=$(4) \
  ROUTE_LAYERS_HOOK=$(PNR_ROUTE_LAYERS_HOOK) $(5) $(PNR_RUN) $(ECO4_800_SCRIPT)

# Timing of the plan from global routes, in both modes, before the ECO is routed
eco4-estimate: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_WORK)
	@for mode in func shift; do \
	  $(call eco4_run,eco4_estimate,$(ECO4_800_START),$$mode,$(ECO4_800_WORK)/estimate_$$mode.txt,ECO_ESTIMATE=1) \
	    > $(ECO4_800_WORK)/estimate_$$mode.log 2>&1 || { tail -n 30 $(ECO4_800_WORK)/estimate_$$mode.log; exit 1; }; \
	  cat $(ECO4_800_WORK)/estimate_$$mode.txt; \
	done

# Base check
# The rebuilt start must have release 1.2's cells in release 1.2's places,
# since the ECO's masks go with release 1.2's and the frozen check compares
# with the rebuild only.
eco4-base: $(BUILD)/voqd/$(ECO4_800_START).odb
	$(PYTHON) scripts/placement_hash.py --def $(BUILD)/voqd/$(ECO4_800_START).def --record $(ECO4_800_BASE)

# A copy with one filler moved by one site must fail it
ECO4_800_BASE_CASE := $(ECO4_800_WORK)/base_case
eco4-base-case: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_BASE_CASE)
	@sed -E 's/^( +- FILLER_0_102 [^ ]+ \+ SOURCE DIST \+ PLACED \( )6372 1080 /\16426 1080 /' \
	  $(BUILD)/voqd/$(ECO4_800_START).def > $(ECO4_800_BASE_CASE)/start.def
	@grep -q 'FILLER_0_102 .* ( 6426 1080 )' $(ECO4_800_BASE_CASE)/start.def \
	  || { echo "FAIL eco4_base_case: the case's move did not apply"; exit 1; }
	@if $(PYTHON) scripts/placement_hash.py --def $(ECO4_800_BASE_CASE)/start.def --record $(ECO4_800_BASE); then \
	  echo "FAIL eco4_base_case: the base check passed a copy with a filler moved"; exit 1; \
	else \
	  echo "PASS eco4_base_case: the base check finds the moved filler"; \
	fi

# The ECO on ECO 2's routed top
$(BUILD)/voqd/hash/eco4: $(BUILD)/voqd/$(ECO4_800_START).odb $(ECO4_800_SCRIPT) eco/placement.tcl $(ECO4_800_PLAN) \
    $(ECO4_800_BASE) $(PNR_ROUTE_LAYERS_HOOK) constraints/voqd.func.sdc $(FLOW_SDC_voqd) $(FLOW_COMMON) \
    $(FLOW_DIR)/voqd/setup.tcl $(BLOCK_INPUTS_voqd) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd/eco4.odb: $(BUILD)/voqd/hash/eco4
	@$(MAKE) --no-print-directory eco4-base eco4-plan
	@mkdir -p $(BUILD)/voqd/logs $(BUILD)/voqd/reports
	@echo "flow: voqd eco4"
	@$(call eco4_run,eco4,$(ECO4_800_START),func,$(ECO4_800_REPORT)) > $(BUILD)/voqd/logs/eco4.log 2>&1 \
	  || { tail -n 30 $(BUILD)/voqd/logs/eco4.log; rm -f $@; exit 1; }
	@grep -h -E '^(Cells added|Fillers taken|Routing|route_layers|worst slack)' $(BUILD)/voqd/logs/eco4.log | cut -c1-160

$(BUILD)/voqd/eco4.def $(BUILD)/voqd/eco4.v $(BUILD)/voqd/eco4.spef: $(BUILD)/voqd/eco4.odb

$(BUILD)/voqd/eco4.gds: $(BUILD)/voqd/eco4.odb $(FLOW_DIR)/common/stream.py $(BLOCK_GDS_voqd)
	@echo "flow: voqd eco4.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd/eco4.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_voqd)) \
	  $(addprefix --gds ,$(BLOCK_GDS_voqd) $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd/logs/eco4_stream.log 2>&1 || { cat $(BUILD)/voqd/logs/eco4_stream.log; rm -f $@; exit 1; }

# The new cell, highlighted, with 5 um around it
$(BUILD)/voqd/eco4_detail.png: $(BUILD)/voqd/eco4.odb eco/eco_detail.tcl
	@echo "flow: voqd eco4_detail.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd IMAGE_DEF=$(abspath $(BUILD)/voqd/eco4.def) \
	  IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.012 IMAGE_MARGIN=5 IMAGE_CELLS="eco4_*" \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) eco/eco_detail.tcl > $(BUILD)/voqd/logs/eco4_detail.log 2>&1
	@test -s $@

# ECO 4's database and views
eco4-voqd: $(BUILD)/voqd/eco4.odb
# ECO 4's GDS
gds-eco4: $(BUILD)/voqd/eco4.gds
# Picture of the new cell
images-eco4: $(BUILD)/voqd/eco4_detail.png

# Routed paths through the change, in both modes
eco4-timing: $(BUILD)/voqd/eco4.odb
	@for mode in func shift; do \
	  $(call eco4_run,eco4_timing,eco4,$$mode,$(ECO4_800_WORK)/routed_$$mode.txt,ECO_REPORT_ONLY=1) \
	    > $(ECO4_800_WORK)/routed_$$mode.log 2>&1 || { tail -n 30 $(ECO4_800_WORK)/routed_$$mode.log; exit 1; }; \
	  cat $(ECO4_800_WORK)/routed_$$mode.txt; \
	done

# No clock net may have other wires than in the start
ECO4_800_CLOCKS = $(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 800 \
  --before-def $(BUILD)/voqd/$(ECO4_800_START).def --before-label "$(ECO4_800_START_RUN)" --expect-clocks-held
eco4-clocks: $(BUILD)/voqd/eco4.odb
	$(ECO4_800_CLOCKS) --after-def $(BUILD)/voqd/eco4.def --after-label "ECO 4" --out $(ECO4_800_WORK)/clocks

# ECO 2's top against release 1.1's, where ECO 2 hung four registers on a
# clk leaf, must fail it
eco4-clocks-case: $(BUILD)/voqd/$(ECO4_800_START).odb
	@mkdir -p $(ECO4_800_WORK)/clocks_case
	@if $(PYTHON) scripts/clock_net_compare.py --build $(BUILD) --grade 800 --before-def $(BUILD)/voqd/eco.def \
	    --after-def $(BUILD)/voqd/$(ECO4_800_START).def --expect-clocks-held --out $(ECO4_800_WORK)/clocks_case \
	    > $(ECO4_800_WORK)/clocks_case/run.log 2>&1; then \
	  echo "FAIL eco4_clocks_case: the comparison passed ECO 2's changed clock leaf"; exit 1; \
	elif grep -q 'with other wires, first' $(ECO4_800_WORK)/clocks_case/run.log; then \
	  echo "PASS eco4_clocks_case: the comparison finds ECO 2's changed clock leaf"; \
	else \
	  tail -n 5 $(ECO4_800_WORK)/clocks_case/run.log; \
	  echo "FAIL eco4_clocks_case: failed without naming a clock net"; exit 1; \
	fi

# New wires beside a held clock wire must keep the clocks' non-default
# spacing (the failing case is the 900 MHz ECO's, on ECO 3's route)
eco4-spacing: $(BUILD)/voqd/eco4.odb
	$(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --before $(BUILD)/voqd/$(ECO4_800_START).def \
	  --after $(BUILD)/voqd/eco4.def --report $(ECO4_800_WORK)/spacing.txt

# Mask layers that the ECO changed
ECO4_800_MASKS := $(BUILD)/voqd/eco4_mask_layers.txt
$(ECO4_800_MASKS): $(BUILD)/voqd/eco4.gds $(BUILD)/voqd/$(ECO4_800_START).gds scripts/mask_layers.py
	$(MASK_LAYERS) --base $(BUILD)/voqd/$(ECO4_800_START).gds --eco $(BUILD)/voqd/eco4.gds --out $@

eco4-masks: $(ECO4_800_MASKS)

# Partition views for the sign-off. The layout stages make the SS and FF
# views only, and the typical one comes with make signoff. Until then the
# partial run reads a folder of its own, with the released views and a
# typical view written from the partition's final database as the flow's
# rule writes it.
ECO4_800_VIEWS := $(ECO4_800_WORK)/plane_slice
$(ECO4_800_VIEWS)/plane_slice_TT.lib: $(BUILD)/plane_slice/final.odb $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)/logs
	@for file in final.odb final.spef final.gds plane_slice.lef plane_slice_SS.lib plane_slice_FF.lib; do \
	  ln -sf $(abspath $(BUILD)/plane_slice)/$$file $(@D)/$$file; \
	done
	@FLOW_DIR=$(FLOW_DIR) BLOCK=plane_slice BLOCK_DIR=$(@D) DESIGN_TOP=plane_slice NETLIST=$(NETLIST_plane_slice) \
	  SDC=$(SDC_plane_slice) CORNER=TT $(PNR_RUN) $(FLOW_DIR)/common/abstract.tcl > $(@D)/logs/abstract_TT.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/abstract_TT.log; rm -f $@; exit 1; }

ECO4_800_VIEWS_VAR = $(if $(wildcard $(BUILD)/plane_slice/plane_slice_TT.lib),,-D plane_slice_views=$(ECO4_800_VIEWS))

# Layout groups of the sign-off, while the rest of ECO 4 is built
eco4-partial: $(BUILD)/voqd/eco4.gds $(if $(wildcard $(BUILD)/plane_slice/plane_slice_TT.lib),,$(ECO4_800_VIEWS)/plane_slice_TT.lib)
	signoff run $(ECO4_800_TOML) -j $(TOOL_THREADS) --only frozen,slack,electrical,routing \
	  --out $(BUILD)/signoff/voqd_eco4.partial $(ECO4_800_VIEWS_VAR)
