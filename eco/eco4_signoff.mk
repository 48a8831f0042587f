# ECO 4's sign-off runs and the project's own checks on both tops

ECO4_CHECK_SOURCE := $(BUILD)/signoff/voqd_eco4
ECO4_900_CHECK_SOURCE := $(BUILD)/signoff/voqd_900_eco4

# The commit's new qualifier and both qualified enables, besides what each
# top's check already watches
ECO4_WATCH := u_clock_reset.axi_run u_register_block.write_commit u_reach_table.axi_write_now

.PHONY: own-checks-eco4 own-checks-eco4-900 eco4-four-state-case signoff-eco4 signoff-eco4-900

# ECO 4 adds no flop, so the 800 MHz top keeps ECO 2's chain record and
# short list
own-checks-eco4: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(BUILD)/checks_eco4 \
	  CHECK_SOURCE=$(ECO4_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  SCAN_RECORD=$(ECO2_SCAN_RECORD) CHECK_DESIGN=$(ECO4_DESIGN) "FOUR_STATE_WATCH=$(ECO4_WATCH)" \
	  "FLAT_OPTIONS=--hold-budgets --short-list $(ECO2_SHORT_LIST)"

# The 900 MHz top holds the low-power partition, and its floorplan check
# reads the spares of ECO 3 and ECO 4
own-checks-eco4-900: $(ECO4_900_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECK_GRADE=900 CHECKS_BUILD=$(BUILD)/checks_eco4_900 \
	  CHECK_SOURCE=$(ECO4_900_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  CHECK_PARTITION_FOLDER=$(LOW_POWER_PARTITION) CHECK_DESIGN=$(ECO4_900_DESIGN) \
	  "FOUR_STATE_WATCH=$(LP_WATCH) $(ECO4_WATCH)" USED_SPARES=$(ECO4_900_SPARES)

# The four-state check must find axi_run unknown in a copy whose run
# synchronizer's last stage only holds its value
ECO4_FOUR_STATE_CASE := $(BUILD)/eco4_four_state_case
ECO4_CLOCK_RESET := rtl/voqd/voqd_clock_reset.sv
eco4-four-state-case: $(ECO4_DESIGN)
	@$(PYTHON) eco/patched_design.py $(addprefix --patch ,$(ECO4_800_PATCHES)) --out $(ECO4_FOUR_STATE_CASE) > /dev/null
	@sed -i -e 's/    \.data_out (axi_run)/    .data_out (axi_run_synchronized)/' \
	  -e 's|^  // Divider$$|  logic axi_run_synchronized;\n  always_ff @(posedge clk) axi_run <= axi_run;\n\n  // Divider|' \
	  $(ECO4_FOUR_STATE_CASE)/tree/$(ECO4_CLOCK_RESET)
	@grep -q 'axi_run <= axi_run;' $(ECO4_FOUR_STATE_CASE)/tree/$(ECO4_CLOCK_RESET) \
	  && grep -q '\.data_out (axi_run_synchronized)' $(ECO4_FOUR_STATE_CASE)/tree/$(ECO4_CLOCK_RESET) \
	  || { echo "FAIL eco4_four_state_case: the case's edits did not apply"; exit 1; }
	@if $(call check_python,four_state) --sim tools/simulate.sh --design $(ECO4_FOUR_STATE_CASE)/design.json \
	    $(addprefix --watch ,$(ECO4_WATCH)) --out $(ECO4_FOUR_STATE_CASE)/run > $(ECO4_FOUR_STATE_CASE)/run.log 2>&1; then \
	  echo "FAIL eco4_four_state_case: the check passed an axi_run that never leaves its power-up value"; exit 1; \
	elif grep -q 'u_clock_reset.axi_run unknown until cycle' $(ECO4_FOUR_STATE_CASE)/run.log; then \
	  echo "PASS eco4_four_state_case: the check finds axi_run unknown"; \
	else \
	  echo "FAIL eco4_four_state_case: failed without naming axi_run, see $(ECO4_FOUR_STATE_CASE)/run.log"; exit 1; \
	fi

# Stages, checks, sign-off and own checks of each top, going on past a
# failure. The 900 MHz top's sign-off reads the low-power partition's whole
# run, so make signoff runs both after release 1.5's.
signoff-eco4:
	@failed=""; \
	$(MAKE) --no-print-directory eco4-design synth-eco4 || failed="$$failed design"; \
	$(MAKE) --no-print-directory eco4-cases eco4-cases-released eco4-cases-released-case || failed="$$failed cases"; \
	$(MAKE) --no-print-directory eco4-base eco4-base-case eco4-plan eco4-plan-case || failed="$$failed base"; \
	$(MAKE) --no-print-directory gds-eco4 images-eco4 eco4-masks || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco4-clocks eco4-clocks-case eco4-spacing || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory eco4-four-state-case || failed="$$failed four-state-case"; \
	signoff run signoff/voqd_eco4.toml -j $(TOOL_THREADS) --out $(ECO4_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco4 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco4: failed$$failed"; exit 1; fi

signoff-eco4-900:
	@failed=""; \
	$(MAKE) --no-print-directory eco4-900-design synth-eco4-900 || failed="$$failed design"; \
	$(MAKE) --no-print-directory eco4-900 || failed="$$failed layout"; \
	signoff run signoff/voqd_900_eco4.toml -j $(TOOL_THREADS) --out $(ECO4_900_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco4-900 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco4-900: failed$$failed"; exit 1; fi

SIGNOFF_AFTER += signoff-eco4 signoff-eco4-900

# Pictures of both whole tops after ECO 4
$(BUILD)/voqd/eco4_layout.png: $(BUILD)/voqd/eco4.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd,$(BUILD)/voqd/eco4.def,$@,$(LAYOUT_RESOLUTION_voqd),false)

$(BUILD)/voqd_900/eco4_layout.png: $(BUILD)/voqd_900/eco4.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd_900,$(BUILD)/voqd_900/eco4.def,$@,$(LAYOUT_RESOLUTION_voqd_900),false)

.PHONY: images-eco4-tops
images-eco4-tops: $(BUILD)/voqd/eco4_layout.png $(BUILD)/voqd_900/eco4_layout.png

# Release 1.5's flat figures on the low-power top, which the ECO 4 table
# below sets beside ECO 4's
LP_RELEASE_FIGURES := doc/budget_table_900_lp_release.csv
.PHONY: budget-figures-lp budget-table-eco4-900
budget-figures-lp:
	$(call check_python,flat_timing) --source $(LP_CHECK_SOURCE) --partition-source signoff --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --grade 900 --partition-folder $(LOW_POWER_PARTITION) --out $(LP_CHECKS_BUILD)/release_figures \
	  --figures $(LP_RELEASE_FIGURES) --run-label "$(LP_BUDGET_RUNS)"

# The low-power budget table with ECO 4's section. The ports that reach a
# top port move by 0.35 ps or more with the top budgets' reference register,
# and every other port by 0.17 ps at most, so 0.3 ps picks the first.
ECO4_900_RUN_LABEL ?= ECO 4's last sign-off run
ECO4_900_MOVE_PS := 0.3
ECO4_900_TABLE_BUILD ?= $(BUILD)/checks_eco4_900/budget_table
budget-table-eco4-900:
	$(call check_python,flat_timing) --source $(ECO4_900_CHECK_SOURCE) --partition-source signoff --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --grade 900 --partition-folder $(LOW_POWER_PARTITION) --out $(ECO4_900_TABLE_BUILD) \
	  --rst doc/budget_table_900_lp.rst --grade-figures $(GRADE_RELEASE_FIGURES) --release $(LP_RELEASE_FIGURES) \
	  --eco-number 4 --eco-threshold $(ECO4_900_MOVE_PS) --run-label "$(ECO4_900_RUN_LABEL)" \
	  --title "Partition budget table, 900 MHz grade, low-power partition" --make-target budget-table-eco4-900
