# Sign-off checks beyond the sign-off command

# CHECK_SOURCE=signoff reads the final netlists and extracted parasitics of
# each level's last whole sign-off run. A folder path reads another sign-off
# run instead, and a stage name such as 5_cts reads that stage of the layout
# with parasitics estimated from the placement.
CHECK_SOURCE ?= signoff
# The partition can be given a source of its own
CHECK_PARTITION_SOURCE ?= $(CHECK_SOURCE)
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_CASES := $(CHECKS_BUILD)/cases
PYTHON ?= python3

# Speed grade. Any grade but 800 reads its own levels (voqd_900 and
# plane_slice_900), constraints, settings and targets.
CHECK_GRADE ?= 800
grade_suffix = $(if $(filter-out 800,$(CHECK_GRADE)),_$(CHECK_GRADE))
grade_words = $(if $(filter-out 800,$(CHECK_GRADE)), --grade $(CHECK_GRADE))

check_python = SIM_RUN="$(SIM_RUN)" $(PYTHON) checks/$(1).py
source_words = --source $(CHECK_SOURCE) --partition-source $(CHECK_PARTITION_SOURCE) \
  --build $(BUILD) --pnr "$(PNR_RUN)"$(grade_words)$(partition_folder_words)

# CHECK_PARTITION_FOLDER takes the partition from another build of it, such
# as plane_slice_900_lp: its netlist, parasitics, DEF and sign-off report
# under build/signoff/ for a sign-off source and build/ for a layout stage,
# its chain record, floorplan settings and budgets.
CHECK_PARTITION_FOLDER ?=
partition_folder_words = $(if $(CHECK_PARTITION_FOLDER), --partition-folder $(CHECK_PARTITION_FOLDER))

.PHONY: check-scan check-four-state check-clock-tree check-flat-timing check-targets
.PHONY: budget-table own-checks own-checks-900 check-cases

# An ECO that stitches new flops gives its own chain record and design
SCAN_RECORD ?=
CHECK_DESIGN ?= $(DESIGN_JSON_voqd$(grade_suffix))
check-scan:
	$(call check_python,scan_shift) $(source_words) --sim tools/simulate.sh \
	  --out $(CHECKS_BUILD)/scan $(if $(SCAN_RECORD),--top-record $(SCAN_RECORD))

# Registers that a change adds can be watched besides the outputs
FOUR_STATE_WATCH ?=
check-four-state:
	$(call check_python,four_state) --sim tools/simulate.sh --design $(CHECK_DESIGN) \
	  $(addprefix --watch ,$(FOUR_STATE_WATCH)) --out $(CHECKS_BUILD)/four_state

check-clock-tree:
	$(call check_python,clock_tree) $(source_words) --out $(CHECKS_BUILD)/clock_tree

# FLAT_OPTIONS adds options, such as --hold-budgets for an ECO
FLAT_OPTIONS ?=
check-flat-timing:
	$(call check_python,flat_timing) $(source_words) --out $(CHECKS_BUILD)/flat_timing $(FLAT_OPTIONS)

# The table is written even when timing fails, since its figures are the
# record of the budgets against the flat slack. It sets the first assembly's
# figures beside those of the runs named in BUDGET_RUNS. With BUDGET_RELEASE,
# the frozen set's figures come from that file and the runs' figures go into
# a table of their own, as an ECO's. With BUDGET_ECO1 as well, ECO 1's
# figures come from that file too, and the runs' figures are ECO 2's, for
# the ports in BUDGET_ECO2_PORTS.
BUDGET_RUNS ?= the last sign-off runs
budget-table:
	$(call check_python,flat_timing) $(source_words) --out $(CHECKS_BUILD)/flat_timing \
	  --rst doc/budget_table.rst --before doc/budget_table_first_assembly.csv \
	  --run-label "$(BUDGET_RUNS)" $(if $(BUDGET_RELEASE),--release $(BUDGET_RELEASE)) \
	  $(if $(BUDGET_ECO1),--eco1 $(BUDGET_ECO1) --eco2-ports $(BUDGET_ECO2_PORTS))

# An ECO on spare cells lists those it used
USED_SPARES ?=
check-targets:
	$(call check_python,targets) --source $(CHECK_SOURCE) \
	  --partition-source $(CHECK_PARTITION_SOURCE) --build $(BUILD) --flow $(FLOW_DIR)$(grade_words)$(partition_folder_words) \
	  $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# All checks in turn, one line each. A check that ends without its verdict
# line, or exits with an error after a PASS line, counts as failed.
OWN_CHECKS := scan four-state clock-tree flat-timing targets

own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/own-checks.txt
	@for check in $(OWN_CHECKS); do \
	  log=$(CHECKS_BUILD)/$$check.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check \
	    CHECK_SOURCE=$(CHECK_SOURCE) CHECK_PARTITION_SOURCE=$(CHECK_PARTITION_SOURCE) > $$log 2>&1; then \
	    status=0; else status=$$?; fi; \
	  line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1 || true); \
	  if [[ -z "$$line" ]]; then line="FAIL $$check: no verdict, see $$log"; \
	  elif [[ $$status -ne 0 && $$line == PASS* ]]; then line="FAIL $$check: exit status $$status, see $$log"; fi; \
	  echo "$$line" | tee -a $(CHECKS_BUILD)/own-checks.txt; \
	done
	@echo "$$(grep -c '^PASS' $(CHECKS_BUILD)/own-checks.txt || true) passed, $$(grep -c '^FAIL' $(CHECKS_BUILD)/own-checks.txt || true) failed"
	@! grep -q '^FAIL' $(CHECKS_BUILD)/own-checks.txt

# The same checks on the 900 MHz grade, with their logs and verdicts in a
# folder of their own. The four-state run reads the grade's design file,
# which make grade-design writes.
CHECKS_BUILD_900 ?= $(BUILD)/checks_900
own-checks-900:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks \
	  CHECK_GRADE=900 CHECKS_BUILD=$(CHECKS_BUILD_900)

# Every check must fail on its bad input in tests/cases, with its own message
# expect_check_failure name,message,command
define expect_check_failure
	@mkdir -p $(CHECK_CASES)/$(1)
	@if $(3) > $(CHECK_CASES)/$(1)/run.log 2>&1; then \
	  echo "FAIL $(1): the check passed"; echo fail >> $(CHECK_CASES)/results; \
	elif grep -q -- "$(2)" $(CHECK_CASES)/$(1)/run.log; then \
	  echo "PASS $(1): failed as it should"; echo pass >> $(CHECK_CASES)/results; \
	else \
	  echo "FAIL $(1): failed without '$(2)'"; tail -n 5 $(CHECK_CASES)/$(1)/run.log; \
	  echo fail >> $(CHECK_CASES)/results; \
	fi
endef

HIERARCHY_CASE := --top-netlist tests/cases/check_hierarchy_top.v \
  --partition-netlist tests/cases/check_hierarchy_partition.v \
  --top-spef tests/cases/check_hierarchy_top.spef \
  --partition-spef tests/cases/check_hierarchy_partition.spef \
  --sdc tests/cases/check_hierarchy.sdc --pnr "$(PNR_RUN)"

# The hierarchy case's top with a clock gate whose test enable is tied low,
# so that two registers lose their clock in shift
FLAT_GATED_CASE := --top-netlist tests/cases/check_flat_gated_top.v \
  --partition-netlist tests/cases/check_flat_gated_partition.v \
  --top-spef tests/cases/check_hierarchy_top.spef \
  --partition-spef tests/cases/check_hierarchy_partition.spef \
  --sdc "tests/cases/check_flat_gated.{mode}.sdc" --pnr "$(PNR_RUN)"

# The same top outside shift with test_mode held high, so that the clock
# tree check finds those two registers without a clock
CLOCK_GATED_CASE := --top-netlist tests/cases/check_flat_gated_top.v \
  --partition-netlist tests/cases/check_flat_gated_partition.v \
  --top-spef tests/cases/check_hierarchy_top.spef \
  --partition-spef tests/cases/check_hierarchy_partition.spef \
  --sdc tests/cases/check_clock_tree_gated.sdc --pnr "$(PNR_RUN)"

# A top drop within the 800 MHz share and over the 900 MHz one
TARGETS_IR_900_MESSAGE := FAIL voqd IR drop: 1.95% (share 1.93%

check-cases:
	@mkdir -p $(CHECK_CASES)
	@rm -f $(CHECK_CASES)/results
	$(call expect_check_failure,check_scan_chains,chain 1: does not invert against the prediction,\
	  $(call check_python,scan_shift) --sim tools/simulate.sh \
	    --partition-netlist tests/cases/check_scan_chains.v --out $(CHECK_CASES)/check_scan_chains)
	$(call expect_check_failure,check_scan_open,chain 2: no chain,\
	  $(call check_python,scan_shift) --sim tools/simulate.sh \
	    --partition-netlist tests/cases/check_scan_chains.v --out $(CHECK_CASES)/check_scan_open)
	$(call expect_check_failure,check_four_state_unknown,axi_phase unknown until cycle,\
	  $(call check_python,four_state) --sim tools/simulate.sh --design $(DESIGN_JSON_voqd) \
	    --extra tests/cases/check_four_state_unknown.sv --out $(CHECK_CASES)/check_four_state_unknown)
	$(call expect_check_failure,check_clock_tree,clk insertion 917.0 ps at SS over 595 ps,\
	  $(call check_python,clock_tree) $(HIERARCHY_CASE) --out $(CHECK_CASES)/check_clock_tree)
	$(call expect_check_failure,check_clock_tree_900,clk insertion 917.0 ps at SS over 528 ps,\
	  $(call check_python,clock_tree) $(HIERARCHY_CASE) --grade 900 --out $(CHECK_CASES)/check_clock_tree_900)
	$(call expect_check_failure,check_clock_tree_unclocked,2 clock pins without a clock arrival at SS,\
	  $(call check_python,clock_tree) $(CLOCK_GATED_CASE) --out $(CHECK_CASES)/check_clock_tree_unclocked)
	@mkdir -p $(CHECK_CASES)/check_grade_targets
	@sed '/^\["900"\.insertion_ps\]/,/^\[/{/^axi_clk/d}' checks/grade_targets.toml \
	  > $(CHECK_CASES)/check_grade_targets/grade_targets.toml
	$(call expect_check_failure,check_grade_targets,no figure insertion_ps.axi_clk for grade 900,\
	  $(call check_python,clock_tree) $(HIERARCHY_CASE) --grade 900 \
	    --targets $(CHECK_CASES)/check_grade_targets/grade_targets.toml --out $(CHECK_CASES)/check_grade_targets)
	$(call expect_check_failure,check_grade_unknown,no grade 950,\
	  $(call check_python,targets) --grade 950 --no-layout --no-floorplan \
	    --partition-report tests/cases/check_targets_partition_report.json \
	    --top-report tests/cases/check_targets_top_report.json)
	$(call expect_check_failure,check_flat_timing,hold -777 ps in func at SS,\
	  $(call check_python,flat_timing) $(HIERARCHY_CASE) --out $(CHECK_CASES)/check_flat_timing)
	$(call expect_check_failure,check_flat_budgets,u_plane0/lookup_valid in func at FF over its minimum of 40 ps by 20 ps,\
	  $(call check_python,flat_timing) $(HIERARCHY_CASE) --hold-budgets --out $(CHECK_CASES)/check_flat_budgets)
	$(call expect_check_failure,check_flat_short_list,entry without a reason,\
	  $(call check_python,flat_timing) $(HIERARCHY_CASE) --hold-budgets \
	    --short-list tests/cases/check_flat_short_list.toml --out $(CHECK_CASES)/check_flat_short_list)
	$(call expect_check_failure,check_flat_unclocked,2 register clock pins without a clock arrival in shift at SS,\
	  $(call check_python,flat_timing) $(FLAT_GATED_CASE) --out $(CHECK_CASES)/check_flat_unclocked)
	@mkdir -p $(CHECK_CASES)/eco_start
	@sed '4s/,[0-9.]*$$/,999.9/' $(ECO_PINS) > $(CHECK_CASES)/eco_start/pins.csv
	$(call expect_check_failure,eco_start,FAIL eco start,\
	  $(call eco_compare,$(ECO_PINS),$(CHECK_CASES)/eco_start/pins.csv,$(CHECK_CASES)/eco_start/pins.diff))
	$(call expect_check_failure,check_targets_slvt,FAIL voqd SLVT: 2 of 4 cells,\
	  $(call check_python,targets) --no-layout --no-floorplan --no-ir --flow $(FLOW_DIR) \
	    --top-def tests/cases/check_targets_top.def)
	$(call expect_check_failure,check_targets_keepout,FAIL voqd keep-out wires: 1 signal net crosses,\
	  $(call check_python,targets) --no-layout --no-floorplan --no-ir --flow $(FLOW_DIR) \
	    --top-def tests/cases/check_targets_top.def)
	$(call expect_check_failure,check_targets_ir,FAIL voqd IR drop: 2.40%,\
	  $(call check_python,targets) --no-layout --no-floorplan \
	    --partition-report tests/cases/check_targets_partition_report.json \
	    --top-report tests/cases/check_targets_top_report.json)
	$(call expect_check_failure,check_targets_ir_900,$(TARGETS_IR_900_MESSAGE),\
	  $(call check_python,targets) --grade 900 --no-layout --no-floorplan \
	    --partition-report tests/cases/check_targets_partition_report.json \
	    --top-report tests/cases/check_targets_top_report_900.json)
	$(call expect_check_failure,check_targets_report,no sign-off report at,\
	  $(call check_python,targets) --no-layout --no-floorplan \
	    --partition-report tests/cases/check_targets_partition_report.json \
	    --top-report $(CHECK_CASES)/missing/report.json)
	$(call expect_check_failure,resolve_sdc_unknown_clock,$(RESOLVE_SDC_MESSAGE_unknown_clock),\
	  $(call resolve_sdc_case,unknown_clock,$(CHECK_CASES)/resolve_sdc_unknown_clock))
	@echo "$$(grep -c pass $(CHECK_CASES)/results || true) passed, $$(grep -c fail $(CHECK_CASES)/results || true) failed"
	@! grep -q fail $(CHECK_CASES)/results
