# ECO 4: AXI4-Lite writes on offer at an AXI reset never act, both grades

# The RTL patch goes on each grade's released copy, with the bench patch. The
# 900 MHz grade's bench patch goes on top of the 800 MHz one and adds the
# parity_ignore field's cases. The 900 MHz copy is then given the grade's
# clock periods, as ECO 3's is, and the low-power partition's RTL, as
# release 1.5's design file is.
ECO4_PATCH := eco/axi_reset_write.patch
ECO4_BENCH_PATCH := eco/axi_reset_write_bench.patch
ECO4_BENCH_PATCH_900 := eco/axi_reset_write_bench_900.patch
ECO4_DIR := $(BUILD)/eco4
ECO4_900_DIR := $(BUILD)/eco4_900
ECO4_DESIGN := $(ECO4_DIR)/design.json
ECO4_900_DESIGN := $(ECO4_900_DIR)/lp/voqd/design.json
ECO4_800_PATCHES := $(ECO2_PATCH) $(ECO4_PATCH) $(ECO4_BENCH_PATCH)
ECO4_900_PATCHES := $(ECO2_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) $(ECO4_BENCH_PATCH) $(ECO4_BENCH_PATCH_900)

.PHONY: eco4-design eco4-900-design

# grade_copy folder,patches: a patched copy at the grade's periods with the
# low-power partition's RTL, in folder/lp/voqd/design.json
grade_copy = $(PYTHON) eco/patched_design.py $(addprefix --patch ,$(2)) --out $(1) \
  && $(PYTHON) grade/grade_design.py --top $(1)/design.json --partition designs/plane_slice.json \
    --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE) --out $(1)/grade \
  && $(PYTHON) low_power/lp_design.py --top $(1)/grade/voqd/design.json --released designs/plane_slice.json \
    --partition designs/plane_slice_lp.json --period-ns $(GRADE_PERIOD_NS) --out $(1)/lp

$(ECO4_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO4_800_PATCHES) eco/patched_design.py $(ECO2_SOURCES),eco4)

$(ECO4_DESIGN): $(ECO4_DIR)/design.stamp
	$(PYTHON) eco/patched_design.py $(addprefix --patch ,$(ECO4_800_PATCHES)) --out $(ECO4_DIR)

$(ECO4_900_DIR)/design.stamp: FORCE
	$(call stamp,$(ECO4_900_PATCHES) eco/patched_design.py grade/grade_design.py low_power/lp_design.py \
	  designs/plane_slice.json designs/plane_slice_lp.json $(ECO2_SOURCES),eco4_900 $(GRADE_PERIOD_NS))

$(ECO4_900_DESIGN): $(ECO4_900_DIR)/design.stamp
	$(call grade_copy,$(ECO4_900_DIR),$(ECO4_900_PATCHES))

# Patched copy of release 1.2's top
eco4-design: $(ECO4_DESIGN)
# Patched copy of release 1.5's top
eco4-900-design: $(ECO4_900_DESIGN)

RTL_eco4 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO4_DESIGN) 2>/dev/null)
RTL_eco4_900 = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO4_900_DESIGN) 2>/dev/null)

# Reference netlists of the sign-off's equiv check, each with its top's own
# settings. The 900 MHz top keeps the partition as a black box, as ECO 3's does.
$(ECO4_DIR)/synth.stamp: $(ECO4_DESIGN) FORCE
	$(call stamp,$(RTL_eco4) $(SYNTH_SDC_voqd) $(FLOW_SDC_voqd) $(BLOCK_LIBS_voqd) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd))

$(ECO4_900_DIR)/synth.stamp: $(ECO4_900_DESIGN) FORCE
	$(call stamp,$(RTL_eco4_900) $(SYNTH_SDC_voqd_900) $(FLOW_SDC_voqd_900) $(BLOCK_LIBS_voqd_900) tools/synth.tcl \
	  tools/synth_hook.py,$(call synth_words,voqd_900))

# eco4_synth,top level,RTL: synthesis of the folder's stamp with that level's settings
define eco4_synth
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH_RUN) top=voqd out=$(@D)/synth_raw.v sdc=$(SYNTH_SDC_$(1)) effort=$(SYNTH_EFFORT) \
	  "rtl=$(2)" "libraries=$(call slow_libs,$(SYNTH_VTS_$(1)))" "macros=$(SRAM_LIBS)" \
	  "blackboxes=$(BLACKBOXES_$(1))" "block_libraries=$(BLOCK_LIBS_$(1))" \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(SYNTH_HOOK) $(@D)/synth_raw.v $@ --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) >> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
endef

$(ECO4_DIR)/synth.v: $(ECO4_DIR)/synth.stamp
	$(call eco4_synth,voqd,$(RTL_eco4))

$(ECO4_900_DIR)/synth.v: $(ECO4_900_DIR)/synth.stamp
	$(call eco4_synth,voqd_900,$(RTL_eco4_900))

.PHONY: synth-eco4 synth-eco4-900
synth-eco4: $(ECO4_DIR)/synth.v
synth-eco4-900: $(ECO4_900_DIR)/synth.v

# Cases of the bench's axi_reset_write test. Each copy below is built from
# the same bench patches, with or without the RTL patch. The cases peek at
# the counters, which only the RTL has, so these runs define VOQD_RTL_PEEKS
# and sign-off's runs do not.
ECO4_BENCH_DIR := $(BUILD)/eco4_bench
ECO4_RUNNERS := simulator verilator
ECO4_RELEASED_DIR := $(ECO4_BENCH_DIR)/released
ECO4_RELEASED_800 := $(ECO4_RELEASED_DIR)/800/design.json
ECO4_RELEASED_900 := $(ECO4_RELEASED_DIR)/900/lp/voqd/design.json
ECO4_CASES = SIM_RUN="$(SIM_RUN)" $(PYTHON) eco/eco4_cases.py

# Released copies: the bench patches without the RTL patch
$(ECO4_RELEASED_DIR)/stamp: FORCE
	$(call stamp,$(ECO4_900_PATCHES) eco/patched_design.py grade/grade_design.py low_power/lp_design.py \
	  designs/plane_slice.json designs/plane_slice_lp.json $(ECO2_SOURCES),eco4_released $(GRADE_PERIOD_NS))

$(ECO4_RELEASED_800) $(ECO4_RELEASED_900) &: $(ECO4_RELEASED_DIR)/stamp
	$(PYTHON) eco/patched_design.py $(addprefix --patch ,$(filter-out $(ECO4_PATCH),$(ECO4_800_PATCHES))) \
	  --out $(ECO4_RELEASED_DIR)/800
	$(call grade_copy,$(ECO4_RELEASED_DIR)/900,$(filter-out $(ECO4_PATCH),$(ECO4_900_PATCHES)))

# eco4_each,design,folder,words,label: the case runner on one copy with each runner
eco4_each = failed=0; for runner in $(ECO4_RUNNERS); do \
	  $(ECO4_CASES) --design $(1) --out $(2) --runner $$runner $(3) --label $(4) || failed=1; \
	done; exit $$failed

.PHONY: eco4-cases eco4-cases-released eco4-cases-released-case eco4-runs eco4-mutants
# The cases on the fix, both grades: every case as the fix gives
eco4-cases: $(ECO4_DESIGN) $(ECO4_900_DESIGN)
	@$(call eco4_each,$(ECO4_DESIGN),$(ECO4_BENCH_DIR)/cases_800,--expect fix,eco4_cases_800)
	@$(call eco4_each,$(ECO4_900_DESIGN),$(ECO4_BENCH_DIR)/cases_900,--expect fix,eco4_cases_900)

# The cases on releases 1.2 and 1.5 (V-1, and an idle reach read taken
# with a write): the run fails, and exactly the cases whose released result
# differs from the fix fail, each by name
eco4-cases-released: $(ECO4_RELEASED_800) $(ECO4_RELEASED_900)
	@$(call eco4_each,$(ECO4_RELEASED_800),$(ECO4_BENCH_DIR)/released_800,--expect released,eco4_released_800)
	@$(call eco4_each,$(ECO4_RELEASED_900),$(ECO4_BENCH_DIR)/released_900,--expect released,eco4_released_900)

# The released verdict must fail on the fix
eco4-cases-released-case: $(ECO4_DESIGN)
	@if $(ECO4_CASES) --design $(ECO4_DESIGN) --out $(ECO4_BENCH_DIR)/released_case --runner simulator \
	    --expect released --label eco4_released_case > $(ECO4_BENCH_DIR)/released_case.log 2>&1; then \
	  echo "FAIL eco4_released_case: the released verdict passed the fix"; exit 1; \
	elif grep -q 'passed, where the released RTL should differ' $(ECO4_BENCH_DIR)/released_case.log; then \
	  echo "PASS eco4_released_case: the released verdict finds the fix, $$(grep -c 'should differ' $(ECO4_BENCH_DIR)/released_case.log) cases"; \
	else \
	  echo "FAIL eco4_released_case: failed without naming a case, see $(ECO4_BENCH_DIR)/released_case.log"; exit 1; \
	fi

# Every run of each patched design file, without the peeks, as sign-off runs them
eco4-runs: $(ECO4_DESIGN) $(ECO4_900_DESIGN)
	@$(call eco4_each,$(ECO4_DESIGN),$(ECO4_BENCH_DIR)/runs_800,--all-runs,eco4_runs_800)
	@$(call eco4_each,$(ECO4_900_DESIGN),$(ECO4_BENCH_DIR)/runs_900,--all-runs,eco4_runs_900)

# Mutants of the two qualified functions, and of the axi_reset priority that
# holds a register against a write still pending after the release, each in
# a copy of both grades (the field's only at 900 MHz), run in the simulator.
# Every one must make a named case fail, the cases listed for it among them.
# Sed patterns match a quote with a dot, since the edits are quoted.
ECO4_MUTANTS := commit_without_run reach_without_run reach_low_phase commit_without_phase \
  health_over_reset ignore_over_reset
ECO4_MUTANT_FILE_commit_without_run := rtl/voqd/voqd_register_block.sv
ECO4_MUTANT_EDIT_commit_without_run := s/write_commit = write_execute \&\& axi_phase \&\& axi_run;/write_commit = write_execute \&\& axi_phase;/
ECO4_MUTANT_KILLERS_commit_without_run := plane_health.phase1.after
ECO4_MUTANT_FILE_commit_without_phase := rtl/voqd/voqd_register_block.sv
ECO4_MUTANT_EDIT_commit_without_phase := s/write_commit = write_execute \&\& axi_phase \&\& axi_run;/write_commit = write_execute \&\& axi_run;/
ECO4_MUTANT_KILLERS_commit_without_phase := plane_health.phase1.after
ECO4_MUTANT_FILE_reach_without_run := rtl/voqd/voqd_reach_table.sv
ECO4_MUTANT_EDIT_reach_without_run := s/axi_write_now = axi_write_request \&\& axi_phase \&\& axi_run;/axi_write_now = axi_write_request \&\& axi_phase;/
ECO4_MUTANT_KILLERS_reach_without_run := reach.phase1.after
ECO4_MUTANT_FILE_reach_low_phase := rtl/voqd/voqd_reach_table.sv
ECO4_MUTANT_EDIT_reach_low_phase := s/axi_write_now = axi_write_request \&\& axi_phase \&\& axi_run;/axi_write_now = axi_write_request \&\& !axi_phase \&\& axi_run;/
ECO4_MUTANT_KILLERS_reach_low_phase := reach.phase1.after
ECO4_MUTANT_FILE_health_over_reset := rtl/voqd/voqd_register_block.sv
ECO4_MUTANT_EDIT_health_over_reset := s/plane_health <= 4.hF;/plane_health <= write_commit \&\& write_address == ADDRESS_PLANE_HEALTH \&\& health_strobe ? health_data : 15;/
ECO4_MUTANT_KILLERS_health_over_reset := plane_health.phase0.after,plane_health.phase1.a3
ECO4_MUTANT_FILE_ignore_over_reset := rtl/voqd/voqd_register_block.sv
ECO4_MUTANT_EDIT_ignore_over_reset := s/parity_ignore_n <= 4.hF;/parity_ignore_n <= ignore_write ? ~ignore_data : 15;/
ECO4_MUTANT_KILLERS_ignore_over_reset := parity_ignore.phase0.after,parity_ignore.phase1.a3
ECO4_MUTANT_GRADES_ignore_over_reset := 900

# eco4_mutant_copy,folder,grade: a fresh patched copy of the grade in folder
define eco4_mutant_copy
	if [[ $(2) == 800 ]]; then \
	  $(PYTHON) eco/patched_design.py $(addprefix --patch ,$(ECO4_800_PATCHES)) --out $(1) > /dev/null; \
	  design=$(1)/design.json; \
	else \
	  { $(call grade_copy,$(1),$(ECO4_900_PATCHES)); } > /dev/null; \
	  design=$(1)/lp/voqd/design.json; \
	fi
endef

# eco4_edit,folder,file,edit,label: the edit in the copy's file, which must change it
define eco4_edit
	before=$$(sha256sum < $(1)/tree/$(2)); \
	sed -i '$(3)' $(1)/tree/$(2); \
	if [[ "$$(sha256sum < $(1)/tree/$(2))" == "$$before" ]]; then \
	  echo "FAIL $(4): the edit did not apply"; exit 1; \
	fi
endef

# eco4_mutant,name,grade: the mutant in a fresh copy, run and judged
define eco4_mutant
	@folder=$(ECO4_BENCH_DIR)/mutants/$(1)_$(2); rm -rf $$folder; \
	$(call eco4_mutant_copy,$$folder,$(2)); \
	$(call eco4_edit,$$folder,$(ECO4_MUTANT_FILE_$(1)),$(ECO4_MUTANT_EDIT_$(1)),eco4_mutant_$(1)_$(2)); \
	$(ECO4_CASES) --design $$design --out $$folder/run --runner simulator --expect killed \
	  --killed-by '$(ECO4_MUTANT_KILLERS_$(1))' --label eco4_mutant_$(1)_$(2)
endef

ECO4_MUTANT_RUNS := $(foreach mutant,$(ECO4_MUTANTS),$(foreach grade,$(or $(ECO4_MUTANT_GRADES_$(mutant)),800 900),$(mutant)-$(grade)))

.PHONY: $(addprefix eco4-mutant-,$(ECO4_MUTANT_RUNS))
$(addprefix eco4-mutant-,$(ECO4_MUTANT_RUNS)): eco4-mutant-%: $(ECO4_DESIGN) $(ECO4_900_DESIGN)
	$(call eco4_mutant,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# The reach table's assertion write_held_in_reset, on a copy whose sweep
# gives the write port to a write still pending after the release: the run
# of the cases must stop at that assertion before any case fails. It stops
# in the first case that leaves such a write, reach.phase0.after.
ECO4_ASSERTION_EDIT := s/sweep_active <= 1.b1;/sweep_active <= !(axi_run \&\& axi_write_request);/

.PHONY: eco4-assertion-case
eco4-assertion-case: $(ECO4_DESIGN)
	@folder=$(ECO4_BENCH_DIR)/assertion_case; rm -rf $$folder; \
	$(call eco4_mutant_copy,$$folder,800); \
	$(call eco4_edit,$$folder,rtl/voqd/voqd_reach_table.sv,$(ECO4_ASSERTION_EDIT),eco4_assertion_case); \
	$(ECO4_CASES) --design $$design --out $$folder/run --runner simulator --expect stopped \
	  --assertion write_held_in_reset --sim-options "$(SIM_VERILATOR_MESSAGES) $(SIM_STOP_AT_ERROR)" \
	  --label eco4_assertion_case

# Every mutant, each killed by a named case, and the assertion's case
eco4-mutants:
	@$(MAKE) --no-print-directory -k $(addprefix eco4-mutant-,$(ECO4_MUTANT_RUNS)) eco4-assertion-case
