# Floorplan check of ECO 3's routed top, with the spares the ECO connected

ECO3_ROUTED_DEF := $(BUILD)/voqd_900/eco3.def
ECO3_RELEASE_DEF := $(BUILD)/voqd_900/final.def

# eco3_spare_check def,list: the grade top's check in routed mode
eco3_spare_check = $(PYTHON) scripts/check_floorplan.py --block $(call design_top,voqd_900) \
  --flow $(FLOW_DIR) --settings voqd_900 --block-dir $(BUILD)/voqd_900 --routed $(1) \
  --used-spares $(2)

.PHONY: eco3-floorplan eco3-spare-cases
# The spares listed by the ECO off their ties, every other spare still tied
eco3-floorplan: $(BUILD)/voqd_900/eco3.odb
	$(call eco3_spare_check,$(ECO3_ROUTED_DEF),$(ECO3_SPARES))

# The check must fail on release 1.3's top with the ECO's list, whose spares
# are still tied there, on the ECO's top with one used spare left off the
# list, and with a tie cell added to the list. The tie cell is chosen
# because its name follows the spares' own pattern.
ECO3_SPARE_CASES := $(BUILD)/eco3_spare_check
ECO3_DROPPED_SPARE := spare_dispatch_1_3
ECO3_NOT_SPARE := spare_dispatch_0_tie

eco3-spare-cases: CASES_DIR := $(ECO3_SPARE_CASES)
eco3-spare-cases: $(BUILD)/voqd_900/final.odb $(BUILD)/voqd_900/eco3.odb
	@rm -f $(CASES_DIR)/results
	$(call expect_failure,eco3_release_tied,FAIL spare use.*still on the tie net,\
	  $(call eco3_spare_check,$(ECO3_RELEASE_DEF),$(ECO3_SPARES)))

	@mkdir -p $(CASES_DIR)/eco3_spare_dropped
	@grep -q -E '^$(ECO3_DROPPED_SPARE) ' $(ECO3_SPARES) \
	  || { echo "FAIL eco3_spare_dropped: $(ECO3_DROPPED_SPARE) is not in $(ECO3_SPARES)"; exit 1; }
	@grep -v -E '^$(ECO3_DROPPED_SPARE) ' $(ECO3_SPARES) > $(CASES_DIR)/eco3_spare_dropped/spares.txt
	$(call expect_failure,eco3_spare_dropped,FAIL spare ties.*$(ECO3_DROPPED_SPARE),\
	  $(call eco3_spare_check,$(ECO3_ROUTED_DEF),$(CASES_DIR)/eco3_spare_dropped/spares.txt))

	@mkdir -p $(CASES_DIR)/eco3_not_spare
	@{ cat $(ECO3_SPARES); echo "$(ECO3_NOT_SPARE) extra"; } > $(CASES_DIR)/eco3_not_spare/spares.txt
	$(call expect_failure,eco3_not_spare,FAIL spare use.*$(ECO3_NOT_SPARE) is not a spare,\
	  $(call eco3_spare_check,$(ECO3_ROUTED_DEF),$(CASES_DIR)/eco3_not_spare/spares.txt))

	@echo "$$(grep -c pass $(CASES_DIR)/results) passed, $$(grep -c fail $(CASES_DIR)/results) failed"
	@! grep -q fail $(CASES_DIR)/results
