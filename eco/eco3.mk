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
	@sed -E 's/^( +- FILLER_0_101 [^ ]+ \+ SOURCE DIST \+ PLACED \( )6318 1080 /\16372 1080 /' \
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

# The patch must change nothing while the field is 0. In the held copy the
# field reads as its register's reset value gives it, from power-up on, and
# its netlist is proved equal to
# its own RTL and to the grade's RTL. The second proof must fail on a held
# copy that also inverts the PARITY_ERROR read. As for ECO 2, the proofs
# leave out the checker's glitch rule on clocks and resets, which sign-off's
# crossing check covers.
ECO3_HELD_DIR := $(BUILD)/eco3_held
ECO3_HELD_CASE_DIR := $(BUILD)/eco3_held_case
ECO3_HELD_FILE := rtl/voqd/voqd_register_block.sv
ECO3_HELD_EDIT := s/assign parity_ignore = ~parity_ignore_n;/assign parity_ignore = ~4'\''hF;/
ECO3_CASE_EDIT := s/read_data\[3:0\] = backlog_parity;/read_data[3:0] = ~backlog_parity;/

# held_copy folder,extra sed edit: the patched copy with the field held at 0
define held_copy
	@$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --patch $(ECO3_PATCH) --out $(1) > /dev/null
	@sed -i -e '$(ECO3_HELD_EDIT)' $(if $(2),-e '$(2)') $(1)/tree/$(ECO3_HELD_FILE)
	@grep -q "assign parity_ignore = ~4'hF;" $(1)/tree/$(ECO3_HELD_FILE) \
	  || { echo "FAIL eco3_held: the edit that holds the field did not apply"; exit 1; }
	@$(if $(2),grep -q '~backlog_parity' $(1)/tree/$(ECO3_HELD_FILE) \
	  || { echo "FAIL eco3_held_case: the case's edit did not apply"; exit 1; })
endef

# held_synth folder: synthesis of the folder's design with the grade top's settings
define held_synth
	rm -rf $(1)/stages $(1)/hints
	$(SYNTH_RUN) top=voqd out=$(1)/synth_raw.v sdc=$(SYNTH_SDC_voqd_900) effort=$(SYNTH_EFFORT) \
	  "rtl=$(call design_files,$(1)/design.json)" "libraries=$(call slow_libs,$(SYNTH_VTS_voqd_900))" \
	  "macros=$(SRAM_LIBS)" "blackboxes=$(BLACKBOXES_voqd_900)" "block_libraries=$(BLOCK_LIBS_voqd_900)" \
	  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	$(SYNTH_HOOK) $(1)/synth_raw.v $(1)/synth.v --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) >> $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# held_proof folder,name,rtl: the folder's netlist against that RTL
held_proof = $(EQUIV_RUN) top=voqd netlist=$(1)/synth.v folder=$(1)/$(2) "rtl=$(3)" \
  $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_voqd_900)" "clocks=$(CLOCK_PORTS)" \
  "hints=$(1)/stages $(1)/hints" constants=$(TEST_ENABLE):0 control_rule=off wall=900 > $(1)/$(2).log 2>&1

.PHONY: equiv-eco3-held
# Field held at 0 against the grade's RTL
equiv-eco3-held: $(ECO3_DESIGN) $(DESIGN_JSON_voqd_900)
	$(call held_copy,$(ECO3_HELD_DIR))
	$(call held_synth,$(ECO3_HELD_DIR))
	@$(call held_proof,$(ECO3_HELD_DIR),own,$(call design_files,$(ECO3_HELD_DIR)/design.json)) \
	  || { tail -n 5 $(ECO3_HELD_DIR)/own.log; \
	  echo "FAIL eco3_held: the held copy's netlist is not proved equal to its RTL"; exit 1; }
	@$(call held_proof,$(ECO3_HELD_DIR),grade,$(RTL_voqd_900)) \
	  || { tail -n 5 $(ECO3_HELD_DIR)/grade.log; \
	  echo "FAIL eco3_held: with the field held at 0 the patched RTL differs from the grade's RTL"; exit 1; }
	@echo "PASS eco3_held: with the field held at 0 the patched RTL equals the grade's RTL"
	$(call held_copy,$(ECO3_HELD_CASE_DIR),$(ECO3_CASE_EDIT))
	@$(call held_synth,$(ECO3_HELD_CASE_DIR))
	@if $(call held_proof,$(ECO3_HELD_CASE_DIR),grade,$(RTL_voqd_900)); then \
	  echo "FAIL eco3_held_case: the proof passed a copy that also inverts the PARITY_ERROR read"; exit 1; \
	elif grep -q 'voqd exit 1 ' $(ECO3_HELD_CASE_DIR)/grade.log; then \
	  echo "PASS eco3_held_case: the proof finds the inverted PARITY_ERROR read"; \
	else \
	  echo "FAIL eco3_held_case: the proof ended without an answer, see $(ECO3_HELD_CASE_DIR)/grade.log"; exit 1; \
	fi

# Pictures: the whole top, and the used spares with the new nets
$(BUILD)/voqd_900/eco3_layout.png: $(BUILD)/voqd_900/eco3.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd_900,$(BUILD)/voqd_900/eco3.def,$@,$(LAYOUT_RESOLUTION_voqd_900),false)

$(BUILD)/voqd_900/eco3_spares.png: $(BUILD)/voqd_900/eco3.odb eco/eco3_image.tcl
	@echo "flow: voqd_900 eco3_spares.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd_900 BLOCK_DIR=$(BUILD)/voqd_900 DESIGN_TOP=voqd \
	  IMAGE_DEF=$(abspath $(BUILD)/voqd_900/eco3.def) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.04 \
	  USED_SPARES=$(abspath $(ECO3_SPARES)) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) eco/eco3_image.tcl > $(BUILD)/voqd_900/logs/eco3_image.log 2>&1
	@test -s $@

.PHONY: images-eco3
images-eco3: $(BUILD)/voqd_900/eco3_layout.png $(BUILD)/voqd_900/eco3_spares.png

# Mask layers that the ECO changed, for the hand-off
ECO3_MASKS := $(BUILD)/voqd_900/eco3_mask_layers.txt
$(ECO3_MASKS): $(BUILD)/voqd_900/eco3.gds $(BUILD)/voqd_900/final.gds scripts/mask_layers.py
	$(MASK_LAYERS) --base $(BUILD)/voqd_900/final.gds --eco $(BUILD)/voqd_900/eco3.gds --out $@

.PHONY: eco3-masks
eco3-masks: $(ECO3_MASKS)

# The project's own checks on ECO 3's sign-off run, with the grade's targets
# and the patched design. The chains are the grade's.
ECO3_CHECK_SOURCE := $(BUILD)/signoff/voqd_900_eco3
ECO3_WATCH := u_register_block.parity_ignore_n u_parity_mask.health_mask

# The four-state check must find the field's register unknown in a copy
# whose register has no reset
ECO3_FOUR_STATE_CASE := $(BUILD)/eco3_four_state_case
.PHONY: eco3-four-state-case
eco3-four-state-case: $(ECO3_DESIGN)
	@$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --patch $(ECO3_PATCH) --out $(ECO3_FOUR_STATE_CASE) > /dev/null
	@sed -i 's/parity_ignore_n <= 4'\''hF;/parity_ignore_n <= parity_ignore_n;/' \
	  $(ECO3_FOUR_STATE_CASE)/tree/rtl/voqd/voqd_register_block.sv
	@grep -q 'parity_ignore_n <= parity_ignore_n;' $(ECO3_FOUR_STATE_CASE)/tree/rtl/voqd/voqd_register_block.sv \
	  || { echo "FAIL eco3_four_state_case: the case's edit did not apply"; exit 1; }
	@if $(call check_python,four_state) --sim tools/simulate.sh --design $(ECO3_FOUR_STATE_CASE)/design.json \
	    $(addprefix --watch ,$(ECO3_WATCH)) --out $(ECO3_FOUR_STATE_CASE)/run > $(ECO3_FOUR_STATE_CASE)/run.log 2>&1; then \
	  echo "FAIL eco3_four_state_case: the check passed a field register with no reset"; exit 1; \
	elif grep -q 'u_register_block.parity_ignore_n unknown until cycle' $(ECO3_FOUR_STATE_CASE)/run.log; then \
	  echo "PASS eco3_four_state_case: the check finds the field's register unknown"; \
	else \
	  echo "FAIL eco3_four_state_case: failed without naming the register, see $(ECO3_FOUR_STATE_CASE)/run.log"; exit 1; \
	fi
.PHONY: own-checks-eco3 signoff-eco3
own-checks-eco3: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECK_GRADE=900 CHECKS_BUILD=$(BUILD)/checks_eco3 \
	  CHECK_SOURCE=$(ECO3_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff CHECK_DESIGN=$(ECO3_DESIGN) \
	  "FOUR_STATE_WATCH=$(ECO3_WATCH)" USED_SPARES=$(ECO3_SPARES)

# ECO 3 stages, sign-off and project checks
signoff-eco3:
	@failed=""; \
	$(MAKE) --no-print-directory eco3-design synth-eco3 || failed="$$failed design"; \
	$(MAKE) --no-print-directory eco3-base eco3-base-case eco3-plan || failed="$$failed base"; \
	$(MAKE) --no-print-directory gds-eco3 images-eco3 eco3-masks || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco3-floorplan eco3-spare-cases || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory eco3-four-state-case || failed="$$failed four-state-case"; \
	$(MAKE) --no-print-directory equiv-eco3-held || failed="$$failed held-proof"; \
	signoff run signoff/voqd_900_eco3.toml -j $(TOOL_THREADS) --out $(ECO3_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco3 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco3: failed$$failed"; exit 1; fi

# make signoff runs ECO 3 after the grade
SIGNOFF_AFTER += signoff-eco3

# The grade's frozen-set figures, once, from its own sign-off runs, and the
# budget table with ECO 3's section, from ECO 3's sign-off run
GRADE_RELEASE_FIGURES := doc/budget_table_900_release.csv
GRADE_RELEASE_RUNS ?= runs 64 and 65
ECO3_RUN_LABEL ?= ECO 3's last sign-off run
ECO3_MOVE_PS := 1
.PHONY: budget-figures-900 budget-table-eco3
budget-figures-900:
	$(call check_python,flat_timing) --source signoff --partition-source signoff --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --grade 900 --out $(BUILD)/checks_900/release_figures \
	  --figures $(GRADE_RELEASE_FIGURES) --run-label "$(GRADE_RELEASE_RUNS)"

budget-table-eco3:
	$(call check_python,flat_timing) --source $(ECO3_CHECK_SOURCE) --partition-source signoff --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --grade 900 --out $(BUILD)/checks_eco3/budget_table \
	  --rst doc/budget_table_900.rst --before doc/budget_table_900_first_assembly.csv \
	  --release $(GRADE_RELEASE_FIGURES) --eco-number 3 --eco-threshold $(ECO3_MOVE_PS) \
	  --run-label "$(ECO3_RUN_LABEL)" --title "Partition budget table, 900 MHz grade" \
	  --make-target budget-table-eco3
