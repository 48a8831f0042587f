# The 900 MHz grade of release 1.2: design files, synthesis and layout settings

GRADE := 900
GRADE_PERIOD_NS := 1.111
GRADE_DIR := $(BUILD)/grade
GRADE_PARTITION := plane_slice_$(GRADE)
GRADE_TOP := voqd_$(GRADE)

# Design files: release 1.2's patched design with clk at the grade's period
DESIGN_JSON_plane_slice_900 := $(GRADE_DIR)/plane_slice/design.json
DESIGN_JSON_voqd_900 := $(GRADE_DIR)/voqd/design.json
GRADE_DESIGNS := $(DESIGN_JSON_voqd_900) $(DESIGN_JSON_plane_slice_900)

$(GRADE_DIR)/design.stamp: $(ECO2_DESIGN) designs/plane_slice.json grade/grade_design.py FORCE
	$(call stamp,$(ECO2_DESIGN) designs/plane_slice.json grade/grade_design.py $(ECO2_DIR)/rtl.txt,$(GRADE_PERIOD_NS))

$(GRADE_DESIGNS) &: $(GRADE_DIR)/design.stamp
	$(PYTHON) grade/grade_design.py --top $(ECO2_DESIGN) --partition designs/plane_slice.json \
	  --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE) --out $(GRADE_DIR)

.PHONY: grade-design
grade-design: $(GRADE_DESIGNS)

# The grade's RTL holds the patched copy's files beside the frozen ones
grade_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)) 2>/dev/null)
RTL_plane_slice_900 = $(call grade_rtl,plane_slice_900)
RTL_voqd_900 = $(call grade_rtl,voqd_900)

# Synthesis at the grade's period, with the 800 MHz grade's cell choice
SYNTH_VTS_plane_slice_900 := $(SYNTH_VTS_plane_slice)
SYNTH_VTS_voqd_900 := $(SYNTH_VTS_voqd)
SYNTH_SDC_plane_slice_900 := constraints/plane_slice_900.func.sdc
SYNTH_SDC_voqd_900 := constraints/voqd_900.func.sdc
FLOW_SDC_plane_slice_900 := constraints/plane_slice_900.sdc
FLOW_SDC_voqd_900 := constraints/voqd_900.sdc
BLACKBOXES_voqd_900 := plane_slice
BLOCK_LIBS_voqd_900 = $(BUILD)/plane_slice_900/plane_slice_$(SLOW_CORNER).lib
$(BUILD)/voqd_900/synth.stamp: $(BLOCK_LIBS_voqd_900)

$(BUILD)/plane_slice_900/synth.stamp $(BUILD)/equiv/plane_slice_900/synth.stamp \
  $(BUILD)/equiv/plane_slice_900/placed.stamp: $(DESIGN_JSON_plane_slice_900)
$(BUILD)/voqd_900/synth.stamp $(BUILD)/equiv/voqd_900/synth.stamp \
  $(BUILD)/equiv/voqd_900/placed.stamp: $(DESIGN_JSON_voqd_900)

# Early sign-off: the partition on its placed DEF, the top on its netlist
EARLY_DATABASE_plane_slice_900 := $(BUILD)/plane_slice_900/$(EARLY_STAGE).def
EARLY_DATABASE_voqd_900 := $(BUILD)/voqd_900/synth.v
EARLY_NEEDS_voqd_900 := $(foreach corner,SS TT FF,$(BUILD)/plane_slice_900/plane_slice_$(corner).lib)
EARLY_OPTIONS_voqd_900 :=
$(BUILD)/plane_slice_900/$(EARLY_STAGE).def: $(BUILD)/plane_slice_900/$(EARLY_STAGE).odb

$(eval $(call partition_views,plane_slice_900))

-include grade/estimate.mk
-include grade/budget.mk

# Whole sign-off of the grade, after the 800 MHz grade's: the partition, then
# the top on the partition's grade views and budget models, then the
# project's own checks with the grade's targets. Each step goes on past a
# failure, and the target fails at the end if any of them did.
SIGNOFF_AFTER += signoff-900

.PHONY: signoff-900
signoff-900:
	@failed=""; \
	$(MAKE) --no-print-directory grade-design || failed="$$failed design"; \
	$(MAKE) --no-print-directory gds-plane_slice_900 images-plane_slice_900 images-spares-plane_slice_900 \
	  abstract-plane_slice_900 || failed="$$failed plane_slice_900:layout"; \
	$(MAKE) --no-print-directory check-final-plane_slice_900 || failed="$$failed plane_slice_900:floorplan"; \
	signoff run signoff/plane_slice_900.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/plane_slice_900 \
	  || failed="$$failed plane_slice_900:signoff"; \
	$(MAKE) --no-print-directory budget-models gds-voqd_900 images-voqd_900 images-spares-voqd_900 \
	  || failed="$$failed voqd_900:layout"; \
	$(MAKE) --no-print-directory check-final-voqd_900 || failed="$$failed voqd_900:floorplan"; \
	signoff run signoff/voqd_900.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/voqd_900 \
	  || failed="$$failed voqd_900:signoff"; \
	$(MAKE) --no-print-directory own-checks-900 || failed="$$failed own-checks-900"; \
	if [[ -n "$$failed" ]]; then echo "signoff-900: failed$$failed"; exit 1; fi

# The grade's budget table: each port's budget and worst flat slack in each
# instance, in the first assembly and on the grade's frozen set
GRADE_BUDGET_RUNS ?= the grade's last sign-off runs
.PHONY: budget-table-900
budget-table-900:
	$(call check_python,flat_timing) $(source_words) --grade 900 --out $(BUILD)/checks_900/budget_table \
	  --rst doc/budget_table_900.rst --before doc/budget_table_900_first_assembly.csv \
	  --run-label "$(GRADE_BUDGET_RUNS)" --title "Partition budget table, 900 MHz grade" \
	  --make-target budget-table-900
