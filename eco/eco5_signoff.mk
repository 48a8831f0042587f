# ECO 5's sign-off runs and the project's own checks on both tops

ECO5_CHECK_SOURCE := $(BUILD)/signoff/voqd_eco5
ECO5_900_CHECK_SOURCE := $(BUILD)/signoff/voqd_900_eco5

# The reach table's write enable, besides what ECO 4 watches
ECO5_WATCH := $(ECO4_WATCH) u_reach_table.write_enable

.PHONY: own-checks-eco5 own-checks-eco5-900 signoff-eco5 signoff-eco5-900 images-eco5-tops

# ECO 5 adds no flop, so the 800 MHz top keeps ECO 2's chain record and
# short list
own-checks-eco5: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(BUILD)/checks_eco5 \
	  CHECK_SOURCE=$(ECO5_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  SCAN_RECORD=$(ECO2_SCAN_RECORD) CHECK_DESIGN=$(ECO5_DESIGN) "FOUR_STATE_WATCH=$(ECO5_WATCH)" \
	  "FLAT_OPTIONS=--hold-budgets --short-list $(ECO2_SHORT_LIST)"

# The 900 MHz top holds the low-power partition, and its floorplan check
# reads the spares of ECO 3, ECO 4 and ECO 5
own-checks-eco5-900: $(ECO5_900_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECK_GRADE=900 CHECKS_BUILD=$(BUILD)/checks_eco5_900 \
	  CHECK_SOURCE=$(ECO5_900_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  CHECK_PARTITION_FOLDER=$(LOW_POWER_PARTITION) CHECK_DESIGN=$(ECO5_900_DESIGN) \
	  "FOUR_STATE_WATCH=$(LP_WATCH) $(ECO5_WATCH)" USED_SPARES=$(ECO5_900_SPARES)

# Stages, checks, sign-off and own checks of each top, going on past a
# failure. Both run after release 1.6's ECO 4.
signoff-eco5:
	@failed=""; \
	$(MAKE) --no-print-directory eco5-design synth-eco5 || failed="$$failed design"; \
	$(MAKE) --no-print-directory eco5-fwd6 eco5-fwd6-released eco5-edge-table-same || failed="$$failed bench"; \
	$(MAKE) --no-print-directory eco5-800 || failed="$$failed layout"; \
	signoff run signoff/voqd_eco5.toml -j $(TOOL_THREADS) --out $(ECO5_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco5 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco5: failed$$failed"; exit 1; fi

signoff-eco5-900:
	@failed=""; \
	$(MAKE) --no-print-directory eco5-900-design synth-eco5-900 || failed="$$failed design"; \
	$(MAKE) --no-print-directory eco5-900 || failed="$$failed layout"; \
	signoff run signoff/voqd_900_eco5.toml -j $(TOOL_THREADS) --out $(ECO5_900_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco5-900 || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco5-900: failed$$failed"; exit 1; fi

SIGNOFF_AFTER += signoff-eco5 signoff-eco5-900

# Pictures of both whole tops after ECO 5
images-eco5-tops: $(BUILD)/voqd/eco5_layout.png $(BUILD)/voqd_900/eco5_layout.png
