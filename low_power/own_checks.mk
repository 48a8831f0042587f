# The project's own checks on the low-power top (release 1.5)

# Registers and enables that the low-power RTL adds, in each plane: the
# enqueue update's pass valid bits and read-data slot counter, the ring's
# valid bits and age tags, and the read enables in front of the three
# read-clock gates. The carried slot index has no reset, like the carry
# stages, so it stays off the list.
LP_WATCH_NAMES := u_enqueue.pass_valid u_enqueue.write_slot u_enqueue.u_window.valid \
  u_enqueue.u_window.age_valid u_enqueue.u_window.age_slot \
  u_enqueue_array.read_enable u_departure_array.read_enable u_mirror_array.read_enable
LP_WATCH := $(foreach plane,0 1 2 3,$(addprefix u_plane$(plane).,$(LP_WATCH_NAMES)))

# Release 1.4's top from the low-power top's sign-off run, with the
# low-power partition's sign-off run, chain record and floorplan settings.
# The top is ECO 3's, so its chains are the grade's and its floorplan check
# takes ECO 3's used spares.
LP_CHECKS_BUILD := $(BUILD)/checks_lp
LP_CHECK_SOURCE := $(BUILD)/signoff/$(LOW_POWER_TOP)

.PHONY: own-checks-lp lp-four-state-case lp-four-state-slot-case
own-checks-lp: $(DESIGN_JSON_voqd_900_lp)
	$(MAKE) --no-print-directory own-checks CHECK_GRADE=900 CHECKS_BUILD=$(LP_CHECKS_BUILD) \
	  CHECK_SOURCE=$(LP_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  CHECK_PARTITION_FOLDER=$(LOW_POWER_PARTITION) CHECK_DESIGN=$(DESIGN_JSON_voqd_900_lp) \
	  "FOUR_STATE_WATCH=$(LP_WATCH)" USED_SPARES=$(ECO3_SPARES)

# The four-state check must find the age tags unknown in a copy of the ring
# whose slot indices have no reset
LP_FOUR_STATE_CASE := $(BUILD)/lp_four_state_case
LP_RING := rtl/plane_slice_lp/slice_enqueue_ring.sv
lp-four-state-case: $(DESIGN_JSON_voqd_900_lp)
	@mkdir -p $(LP_FOUR_STATE_CASE)
	@sed 's/age_slot\[k\] <= INDEX'\''(k - 2);/age_slot[k] <= age_slot[k];/' $(LP_RING) \
	  > $(LP_FOUR_STATE_CASE)/slice_enqueue_ring.sv
	@grep -q 'age_slot\[k\] <= age_slot\[k\];' $(LP_FOUR_STATE_CASE)/slice_enqueue_ring.sv \
	  || { echo "FAIL lp_four_state_case: the case's edit did not apply"; exit 1; }
	@sed 's#"$(LP_RING)"#"$(LP_FOUR_STATE_CASE)/slice_enqueue_ring.sv"#' $(DESIGN_JSON_voqd_900_lp) \
	  > $(LP_FOUR_STATE_CASE)/design.json
	@grep -q '"$(LP_FOUR_STATE_CASE)/slice_enqueue_ring.sv"' $(LP_FOUR_STATE_CASE)/design.json \
	  || { echo "FAIL lp_four_state_case: the design file does not list the ring's copy"; exit 1; }
	@if $(call check_python,four_state) --sim tools/simulate.sh --design $(LP_FOUR_STATE_CASE)/design.json \
	    $(addprefix --watch ,$(LP_WATCH)) --out $(LP_FOUR_STATE_CASE)/run > $(LP_FOUR_STATE_CASE)/run.log 2>&1; then \
	  echo "FAIL lp_four_state_case: the check passed slot indices with no reset"; exit 1; \
	elif grep -q 'u_plane0.u_enqueue.u_window.age_slot unknown until cycle' $(LP_FOUR_STATE_CASE)/run.log; then \
	  echo "PASS lp_four_state_case: the check finds the ring's age_slot unknown"; \
	else \
	  echo "FAIL lp_four_state_case: failed without naming age_slot, see $(LP_FOUR_STATE_CASE)/run.log"; exit 1; \
	fi

# The same on a copy of the enqueue update whose slot counter has no reset.
# The counter's range assertion goes too, since it would stop the run on the
# unknown value before the check names the register.
LP_SLOT_CASE := $(BUILD)/lp_four_state_slot_case
LP_GATED := rtl/plane_slice_lp/slice_enqueue_gated.sv
lp-four-state-slot-case: $(DESIGN_JSON_voqd_900_lp)
	@mkdir -p $(LP_SLOT_CASE)
	@sed -e 's/^      write_slot <= '"'"'0;$$/      write_slot <= write_slot;/' \
	  -e '/write_slot < 3'"'"'(SLOTS));$$/d' $(LP_GATED) > $(LP_SLOT_CASE)/slice_enqueue_gated.sv
	@grep -q 'write_slot <= write_slot;' $(LP_SLOT_CASE)/slice_enqueue_gated.sv \
	  && ! grep -q 'write_slot < 3' $(LP_SLOT_CASE)/slice_enqueue_gated.sv \
	  || { echo "FAIL lp_four_state_slot_case: the case's edits did not apply"; exit 1; }
	@sed 's#"$(LP_GATED)"#"$(LP_SLOT_CASE)/slice_enqueue_gated.sv"#' $(DESIGN_JSON_voqd_900_lp) \
	  > $(LP_SLOT_CASE)/design.json
	@grep -q '"$(LP_SLOT_CASE)/slice_enqueue_gated.sv"' $(LP_SLOT_CASE)/design.json \
	  || { echo "FAIL lp_four_state_slot_case: the design file does not list the copy"; exit 1; }
	@if $(call check_python,four_state) --sim tools/simulate.sh --design $(LP_SLOT_CASE)/design.json \
	    $(addprefix --watch ,$(LP_WATCH)) --out $(LP_SLOT_CASE)/run > $(LP_SLOT_CASE)/run.log 2>&1; then \
	  echo "FAIL lp_four_state_slot_case: the check passed a slot counter with no reset"; exit 1; \
	elif grep -q 'u_plane0.u_enqueue.write_slot unknown until cycle' $(LP_SLOT_CASE)/run.log; then \
	  echo "PASS lp_four_state_slot_case: the check finds the slot counter unknown"; \
	else \
	  echo "FAIL lp_four_state_slot_case: failed without naming write_slot, see $(LP_SLOT_CASE)/run.log"; exit 1; \
	fi

# The budget table's page for the low-power partition: flat slack through
# each port with the grade partition (runs 64 and 65) and with the new one
LP_BUDGET_RUNS ?= runs 87 and 89
.PHONY: budget-table-lp
budget-table-lp: $(DESIGN_JSON_voqd_900_lp)
	$(call check_python,flat_timing) --source $(LP_CHECK_SOURCE) --partition-source signoff --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --grade 900 --partition-folder $(LOW_POWER_PARTITION) --out $(LP_CHECKS_BUILD)/budget_table \
	  --rst doc/budget_table_900_lp.rst --grade-figures $(GRADE_RELEASE_FIGURES) --run-label "$(LP_BUDGET_RUNS)" \
	  --title "Partition budget table, 900 MHz grade, low-power partition" --make-target budget-table-lp
