# ECO 2 on the routed top of release 1.1

# With the patch, a plane whose counter parity flag is set takes no new cells.
# It is applied to a copy under $(ECO2_DIR)/tree because the frozen RTL, model
# and bench must stay as they are.
ECO2_PATCH := eco/voqd_parity.patch
ECO2_SCRIPT := eco/voqd_parity.tcl
ECO2_START := eco
ECO2_START_RUN := run 42 (release 1.1)
ECO2_PINS := eco/voqd_parity_pins.csv
ECO2_DIR := $(BUILD)/eco2
# The copy's design file names the patched files and the frozen ones beside them
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SHORT_LIST := eco/voqd_parity_short.toml
ECO2_SCAN_RECORD := $(BUILD)/voqd/eco2_scan_chains.txt

# make signoff runs ECO 2 after ECO 1
SIGNOFF_AFTER += signoff-eco2

.PHONY: eco-parity-estimate eco2-design eco2-bench synth-eco2 equiv-eco2-inactive eco2-voqd
.PHONY: gds-eco2 images-eco2 signoff-eco2 own-checks-eco2 budget-table-eco2 eco2-chains

# Budget use if the flag gated health directly
eco-parity-estimate: $(BUILD)/voqd/eco.odb
	@mkdir -p $(ECO2_DIR)
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=$(ECO_SDC) ECO_START_NAME=$(ECO2_START) \
	  ECO_PINS=$(ECO2_PINS) ESTIMATE_OUT=$(ECO2_DIR)/parity_estimate.txt \
	  $(PNR_RUN) eco/voqd_parity_estimate.tcl > $(ECO2_DIR)/parity_estimate.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/parity_estimate.log; exit 1; }
	@cat $(ECO2_DIR)/parity_estimate.txt

# Patched copy
ECO2_SOURCES = $(shell git ls-files rtl tb design.json 2>/dev/null || find rtl tb design.json -type f)

$(ECO2_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO2_PATCH) eco/patched_design.py $(ECO2_SOURCES),eco2)

$(ECO2_DESIGN): $(ECO2_DIR)/design.stamp
	$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --out $(ECO2_DIR)

# Patched copy and its design file
eco2-design: $(ECO2_DESIGN)

RTL_eco2 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN) 2>/dev/null)

# The sign-off configuration names the copy's design file, so the bench,
# coverage and mutants run on the patched design.
# Lock, design and bench checks
eco2-bench: $(ECO2_DESIGN)
	signoff run signoff/voqd_eco2.toml -j $(TOOL_THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/voqd_eco2.bench

# Synthesis of the patched RTL, with the top's own settings
$(ECO2_DIR)/synth.stamp: $(ECO2_DESIGN) FORCE
	$(call stamp,$(RTL_eco2) $(SYNTH_SDC_voqd) $(FLOW_SDC_voqd) $(BLOCK_LIBS_voqd) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd))

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH_RUN) top=voqd out=$(@D)/synth_raw.v sdc=$(SYNTH_SDC_voqd) effort=$(SYNTH_EFFORT) \
	  "rtl=$(RTL_eco2)" "libraries=$(call slow_libs,$(SYNTH_VTS_voqd))" "macros=$(SRAM_LIBS)" \
	  "blackboxes=$(BLACKBOXES_voqd)" "block_libraries=$(BLOCK_LIBS_voqd)" \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(SYNTH_HOOK) $(@D)/synth_raw.v $@ --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) >> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# The ECO's reference netlist
synth-eco2: $(ECO2_DIR)/synth.v

# The patch must change nothing but the health that the core reads. With the
# mask that it adds held at all ones, the patched RTL must equal the frozen
# RTL. The checker compares a netlist with RTL, so the held copy is
# synthesized, and its netlist is proved equal both to its own RTL and to
# the frozen RTL. The second proof must fail on a copy that also inverts
# the PARITY_ERROR read. The top's clock gate and reset synchronizers have
# no partner in the reference, so the proofs leave out the checker's glitch
# rule on clocks and resets, which sign-off's crossing check covers.
ECO2_INACTIVE_DIR := $(BUILD)/eco2_inactive
ECO2_INACTIVE_MASK := eco/voqd_parity_mask_inactive.sv
ECO2_MASK_FILE := rtl/voqd/voqd_parity_mask.sv
ECO2_CASE_DIR := $(BUILD)/eco2_inactive_case
ECO2_CASE_FILE := rtl/voqd/voqd_register_block.sv
ECO2_CASE_EDIT := s/read_data\[3:0\] = backlog_parity;/read_data[3:0] = ~backlog_parity;/

design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# inactive_synth folder: synthesis of the folder's design, with the top's settings
define inactive_synth
	rm -rf $(1)/stages $(1)/hints
	$(SYNTH_RUN) top=voqd out=$(1)/synth_raw.v sdc=$(SYNTH_SDC_voqd) effort=$(SYNTH_EFFORT) \
	  "rtl=$(call design_files,$(1)/design.json)" "libraries=$(call slow_libs,$(SYNTH_VTS_voqd))" \
	  "macros=$(SRAM_LIBS)" "blackboxes=$(BLACKBOXES_voqd)" "block_libraries=$(BLOCK_LIBS_voqd)" \
	  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	$(SYNTH_HOOK) $(1)/synth_raw.v $(1)/synth.v --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) >> $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# inactive_proof folder,name,rtl: the folder's netlist against that RTL
inactive_proof = $(EQUIV_RUN) top=voqd netlist=$(1)/synth.v folder=$(1)/$(2) "rtl=$(3)" \
  $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_voqd)" "clocks=$(CLOCK_PORTS)" \
  "hints=$(1)/stages $(1)/hints" constants=$(TEST_ENABLE):0 control_rule=off wall=900 > $(1)/$(2).log 2>&1

# Held mask against the frozen RTL
equiv-eco2-inactive: $(ECO2_DESIGN)
	$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --out $(ECO2_INACTIVE_DIR) \
	  --replace $(ECO2_MASK_FILE)=$(ECO2_INACTIVE_MASK) > /dev/null
	$(call inactive_synth,$(ECO2_INACTIVE_DIR))
	@$(call inactive_proof,$(ECO2_INACTIVE_DIR),own,$(call design_files,$(ECO2_INACTIVE_DIR)/design.json)) \
	  || { tail -n 5 $(ECO2_INACTIVE_DIR)/own.log; \
	  echo "FAIL eco2_inactive: the held copy's netlist is not proved equal to its RTL"; exit 1; }
	@$(call inactive_proof,$(ECO2_INACTIVE_DIR),frozen,$(RTL_voqd)) \
	  || { tail -n 5 $(ECO2_INACTIVE_DIR)/frozen.log; \
	  echo "FAIL eco2_inactive: with the mask held at ones the patched RTL differs from the frozen RTL"; exit 1; }
	@echo "PASS eco2_inactive: with the mask held at ones the patched RTL equals the frozen RTL"
	@$(PYTHON) eco/patched_design.py --patch $(ECO2_PATCH) --out $(ECO2_CASE_DIR) \
	  --replace $(ECO2_MASK_FILE)=$(ECO2_INACTIVE_MASK) > /dev/null
	@sed -i '$(ECO2_CASE_EDIT)' $(ECO2_CASE_DIR)/tree/$(ECO2_CASE_FILE)
	@grep -q '~backlog_parity' $(ECO2_CASE_DIR)/tree/$(ECO2_CASE_FILE) \
	  || { echo "FAIL eco2_inactive_case: the case's edit did not apply"; exit 1; }
	@sed -i 's|"$(ECO2_CASE_FILE)"|"$(ECO2_CASE_DIR)/tree/$(ECO2_CASE_FILE)"|' $(ECO2_CASE_DIR)/design.json
	@$(call inactive_synth,$(ECO2_CASE_DIR))
	@if $(call inactive_proof,$(ECO2_CASE_DIR),frozen,$(RTL_voqd)); then \
	  echo "FAIL eco2_inactive_case: the proof passed a copy that also inverts the PARITY_ERROR read"; exit 1; \
	elif grep -q 'voqd exit 1 ' $(ECO2_CASE_DIR)/frozen.log; then \
	  echo "PASS eco2_inactive_case: the proof finds the inverted PARITY_ERROR read"; \
	else \
	  echo "FAIL eco2_inactive_case: the proof ended without an answer, see $(ECO2_CASE_DIR)/frozen.log"; exit 1; \
	fi

# The ECO's routed netlist, with its scan chains, proved equal to the
# patched RTL in functional mode. It must fail on a copy with the first
# flag gate made an OR.
ECO2_EQUIV_DIR := $(BUILD)/equiv/voqd/eco2
ECO2_EQUIV_CASE := $(BUILD)/equiv/voqd/eco2_case
eco2_proof = $(EQUIV_RUN) top=voqd netlist=$(1) folder=$(2) "rtl=$(call design_files,$(ECO2_DESIGN))" \
  $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_voqd)" "clocks=$(CLOCK_PORTS)" \
  "hints=$(ECO2_DIR)/stages $(ECO2_DIR)/hints" constants=$(TEST_ENABLE):0 remove_ports=$(SCAN_OUTPUTS) \
  control_rule=off wall=900 > $(2).log 2>&1

.PHONY: equiv-eco2
# ECO netlist against the patched RTL
equiv-eco2: $(BUILD)/voqd/eco2.odb $(ECO2_DIR)/synth.v
	@mkdir -p $(dir $(ECO2_EQUIV_DIR))
	@$(call eco2_proof,$(BUILD)/voqd/eco2.v,$(ECO2_EQUIV_DIR)) || { tail -n 5 $(ECO2_EQUIV_DIR).log; \
	  echo "FAIL eco2_equiv: ECO 2's netlist is not proved equal to the patched RTL"; exit 1; }
	@echo "PASS eco2_equiv: ECO 2's netlist equals the patched RTL"
	@mkdir -p $(ECO2_EQUIV_CASE)
	@sed 's/^ AND2x2_ASAP7_75t_L eco2_health_gate_0 / OR2x2_ASAP7_75t_L eco2_health_gate_0 /' \
	  $(BUILD)/voqd/eco2.v > $(ECO2_EQUIV_CASE)/eco2_or.v
	@grep -q '^ OR2x2_ASAP7_75t_L eco2_health_gate_0 ' $(ECO2_EQUIV_CASE)/eco2_or.v \
	  || { echo "FAIL eco2_equiv_case: the case's edit did not apply"; exit 1; }
	@if $(call eco2_proof,$(ECO2_EQUIV_CASE)/eco2_or.v,$(ECO2_EQUIV_CASE)/run); then \
	  echo "FAIL eco2_equiv_case: the proof passed a netlist with an OR for the flag gate"; exit 1; \
	elif grep -q 'voqd exit 1 ' $(ECO2_EQUIV_CASE)/run.log; then \
	  echo "PASS eco2_equiv_case: the proof finds the OR for the flag gate"; \
	else \
	  echo "FAIL eco2_equiv_case: the proof ended without an answer, see $(ECO2_EQUIV_CASE)/run.log"; exit 1; \
	fi

# The ECO on ECO 1's database
$(BUILD)/voqd/hash/eco2: $(BUILD)/voqd/eco.odb $(ECO2_SCRIPT) eco/placement.tcl $(ECO_SDC) $(FLOW_COMMON) \
    $(FLOW_DIR)/voqd/setup.tcl $(BUILD)/voqd/scan_chains.txt $(BLOCK_INPUTS_voqd) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd/eco2.odb: $(BUILD)/voqd/hash/eco2
	@mkdir -p $(BUILD)/voqd/logs
	@echo "flow: voqd eco2"
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=$(ECO_SDC) ECO_START_NAME=$(ECO2_START) \
	  ECO_NAME=eco2 SCAN_RECORD=$(BUILD)/voqd/scan_chains.txt SCAN_RECORD_OUT=$(ECO2_SCAN_RECORD) \
	  $(PNR_RUN) $(ECO2_SCRIPT) > $(BUILD)/voqd/logs/eco2.log 2>&1 \
	  || { tail -n 30 $(BUILD)/voqd/logs/eco2.log; rm -f $@; exit 1; }
	@grep -h -E '^(plane [0-3]:|Cells added|Cells removed|Routing:|worst slack)' \
	  $(BUILD)/voqd/logs/eco2.log | cut -c1-160

$(BUILD)/voqd/eco2.def $(BUILD)/voqd/eco2.v $(BUILD)/voqd/eco2.spef $(ECO2_SCAN_RECORD): $(BUILD)/voqd/eco2.odb

$(BUILD)/voqd/eco2.gds: $(BUILD)/voqd/eco2.odb $(FLOW_DIR)/common/stream.py $(BLOCK_GDS_voqd)
	@echo "flow: voqd eco2.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd/eco2.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_voqd)) \
	  $(addprefix --gds ,$(BLOCK_GDS_voqd) $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd/logs/eco2_stream.log 2>&1 || { cat $(BUILD)/voqd/logs/eco2_stream.log; rm -f $@; exit 1; }

$(BUILD)/voqd/eco2_layout.png: $(BUILD)/voqd/eco2.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd,$(BUILD)/voqd/eco2.def,$@,$(LAYOUT_RESOLUTION_voqd),false)

# The new cells, highlighted, with 5 um around them
$(BUILD)/voqd/eco2_detail.png: $(BUILD)/voqd/eco2.odb eco/eco_detail.tcl
	@echo "flow: voqd eco2_detail.png"
	@rm -f $@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd IMAGE_DEF=$(abspath $(BUILD)/voqd/eco2.def) \
	  IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.012 IMAGE_MARGIN=5 \
	  IMAGE_CELLS="*parity_seen* eco2_health_gate_*" QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) eco/eco_detail.tcl > $(BUILD)/voqd/logs/eco2_detail.log 2>&1
	@test -s $@

# ECO 2's database and views
eco2-voqd: $(BUILD)/voqd/eco2.odb
# ECO 2's GDS
gds-eco2: $(BUILD)/voqd/eco2.gds
# ECO 2's layout pictures
images-eco2: $(BUILD)/voqd/eco2_layout.png $(BUILD)/voqd/eco2_detail.png

# The project's chain check on the ECO's layout: every chain ends on its own
# output, and the four of the top differ by at most one flop
eco2-chains: $(BUILD)/voqd/eco2.odb
	$(PYTHON) scripts/check_floorplan.py --block voqd --flow $(FLOW_DIR) --routed $(BUILD)/voqd/eco2.def

# The project's own checks on the ECO's sign-off run, with its chain record
# and the patched design
ECO2_CHECK_SOURCE := $(BUILD)/signoff/voqd_eco2
own-checks-eco2: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(BUILD)/checks_eco2 \
	  CHECK_SOURCE=$(ECO2_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  SCAN_RECORD=$(ECO2_SCAN_RECORD) CHECK_DESIGN=$(ECO2_DESIGN) \
	  "FLAT_OPTIONS=--hold-budgets --short-list $(ECO2_SHORT_LIST)"

# ECO 2 stages, sign-off and project checks
signoff-eco2:
	@failed=""; \
	$(MAKE) --no-print-directory eco2-design synth-eco2 || failed="$$failed design"; \
	$(MAKE) --no-print-directory gds-eco2 images-eco2 || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco2-chains || failed="$$failed chains"; \
	$(MAKE) --no-print-directory equiv-eco2-inactive || failed="$$failed inactive-proof"; \
	$(MAKE) --no-print-directory equiv-eco2 || failed="$$failed equivalence"; \
	signoff run signoff/voqd_eco2.toml -j $(TOOL_THREADS) --out $(ECO2_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco2 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco2: failed$$failed"; exit 1; fi

# The frozen set's figures come from their file and ECO 2's from its
# sign-off run.
ECO2_RUN_LABEL ?= ECO 2's last sign-off run
# ECO 2's table in doc/budget_table.rst
budget-table-eco2:
	$(MAKE) --no-print-directory budget-table CHECK_SOURCE=$(ECO2_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  BUDGET_RELEASE=doc/budget_table_release.csv BUDGET_ECO1=doc/budget_table_eco1.csv \
	  BUDGET_ECO2_PORTS=backlog_parity "BUDGET_RUNS=$(ECO2_RUN_LABEL)"

# The patch is written from a working copy: ECO2_WORK/frozen holds the
# frozen rtl/, tb/ and design.json, ECO2_WORK/tree the changed ones
ECO2_WORK ?= $(BUILD)/eco2_work
.PHONY: eco2-patch
eco2-patch:
	@cd $(ECO2_WORK) && { diff -ruN frozen tree || [[ $$? -eq 1 ]]; } \
	  | sed -e 's|^--- frozen/\([^\t]*\).*|--- a/\1|' -e 's|^+++ tree/\([^\t]*\).*|+++ b/\1|' \
	    -e 's|^diff -ruN frozen/\([^ ]*\) tree/.*|diff -ruN a/\1 b/\1|' > $(CURDIR)/$(ECO2_PATCH).new
	@mv $(ECO2_PATCH).new $(ECO2_PATCH)
	@echo "$$(grep -c '^diff ' $(ECO2_PATCH)) files in $(ECO2_PATCH)"
