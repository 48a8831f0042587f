# ECO stages on the routed top of a release

# ECO_PINS holds the use of every partition pin's budget on the release's
# sign-off runs. ECO 1 brings each of them back within the frozen budgets,
# with the margins of the budget revision.
ECO_PINS := eco/voqd_timing_pins.csv
ECO_SCRIPT := eco/voqd_timing.tcl
ECO_START_RUN := run 34 (release 1.0)
ECO_DIR := $(BUILD)/eco
ECO_SDC := constraints/voqd.func.sdc
ECO_SHORT_LIST := eco/voqd_timing_short.toml

flat_words = --build $(BUILD) --pnr "$(PNR_RUN)"

# make signoff runs the ECO and its sign-off after the release's
SIGNOFF_AFTER += signoff-eco

.PHONY: eco-diagnosis eco-start eco-voqd gds-eco images-eco signoff-eco own-checks-eco budget-table-eco

# The diagnosis rewrites the committed start figures. Run it only on the
# release's own sign-off runs.
# Pin budget use on the release
eco-diagnosis:
	$(call check_python,flat_timing) --source signoff --partition-source signoff $(flat_words) \
	  --out $(ECO_DIR)/diagnosis --paths --pins $(ECO_PINS) --run-label "$(ECO_START_RUN)"

# The ECO starts from the committed figures; they hold only if the release
# database that the build holds is the one that they were measured on.
# Release build against the committed figures
eco-start:
	$(call check_python,flat_timing) --source signoff --partition-source signoff $(flat_words) \
	  --out $(ECO_DIR)/start --pins $(ECO_DIR)/start/pins.csv --run-label "$(ECO_START_RUN)"
	@$(call eco_compare,$(ECO_PINS),$(ECO_DIR)/start/pins.csv,$(ECO_DIR)/start/pins.diff)

# eco_compare committed,fresh,diff: the figures of both files equal, their
# comment lines aside
eco_compare = ( if diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)) > $(3); then \
  echo "PASS eco start: the release build gives the committed start figures"; \
  else echo "FAIL eco start: $(2) differs from $(1), see $(3)"; exit 1; fi )

# The ECO is a script on the release database and writes its views beside
# the release's, so make final-voqd still rebuilds release 1.0.
$(BUILD)/voqd/hash/eco: $(BUILD)/voqd/final.odb $(ECO_SCRIPT) eco/placement.tcl $(ECO_PINS) $(ECO_SDC) $(FLOW_COMMON) \
    $(FLOW_DIR)/voqd/setup.tcl $(BLOCK_INPUTS_voqd) FORCE
	$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/voqd/eco.odb: $(BUILD)/voqd/hash/eco
	@mkdir -p $(BUILD)/voqd/logs
	@echo "flow: voqd eco"
	@FLOW_DIR=$(FLOW_DIR) BLOCK=voqd BLOCK_DIR=$(BUILD)/voqd SDC=$(ECO_SDC) ECO_PINS=$(ECO_PINS) \
	  $(PNR_RUN) $(ECO_SCRIPT) > $(BUILD)/voqd/logs/eco.log 2>&1 \
	  || { tail -n 30 $(BUILD)/voqd/logs/eco.log; rm -f $@; exit 1; }
	@grep -h -E '^(Cells swapped|Buffers added|SLVT share|Pins left|Routing:|worst slack)' \
	  $(BUILD)/voqd/logs/eco.log | cut -c1-160

$(BUILD)/voqd/eco.def $(BUILD)/voqd/eco.v $(BUILD)/voqd/eco.spef: $(BUILD)/voqd/eco.odb

$(BUILD)/voqd/eco.gds: $(BUILD)/voqd/eco.odb $(FLOW_DIR)/common/stream.py $(BLOCK_GDS_voqd)
	@echo "flow: voqd eco.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd/eco.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_voqd)) \
	  $(addprefix --gds ,$(BLOCK_GDS_voqd) $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/voqd/logs/eco_stream.log 2>&1 || { cat $(BUILD)/voqd/logs/eco_stream.log; rm -f $@; exit 1; }

$(BUILD)/voqd/eco_layout.png: $(BUILD)/voqd/eco.odb $(FLOW_DIR)/common/image.tcl
	$(call draw,voqd,$(BUILD)/voqd/eco.def,$@,$(LAYOUT_RESOLUTION_voqd),false)

# The ECO's database and views
eco-voqd: $(BUILD)/voqd/eco.odb
# The ECO's GDS
gds-eco: $(BUILD)/voqd/eco.gds
# The ECO's layout picture
images-eco: $(BUILD)/voqd/eco_layout.png

# The ECO's netlist proved equal to release 1.0's routed netlist, register
# by register from the first cycle, in every mode with the scan chains. The
# sign-off's rtl check proves the ECO's netlist against the frozen RTL.
$(BUILD)/equiv/voqd/eco.stamp: FORCE
	$(call check_rtl,voqd)
	$(call stamp,$(BUILD)/voqd/eco.v $(BUILD)/voqd/final.v $(RTL_voqd) tools/equiv.sh,$(call equiv_words,voqd))

$(BUILD)/equiv/voqd/eco.proved: $(BUILD)/equiv/voqd/eco.stamp
	$(EQUIV_RUN) top=voqd netlist=$(BUILD)/voqd/eco.v golden=$(BUILD)/voqd/final.v folder=$(@D)/eco \
	  "rtl=$(RTL_voqd)" $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_voqd)" "clocks=$(CLOCK_PORTS)" wall=900
	touch $@

# The same proof must fail on a netlist with one AND gate made an OR
ECO_EQUIV_CASE := $(BUILD)/equiv/voqd/eco_case
$(ECO_EQUIV_CASE)/failed: $(BUILD)/equiv/voqd/eco.proved
	@mkdir -p $(ECO_EQUIV_CASE)
	@awk '!done && /^ *AND2x2_ASAP7_75t_L /{sub(/AND2x2_ASAP7_75t_L/, "OR2x2_ASAP7_75t_L"); done=1} {print}' \
	  $(BUILD)/voqd/eco.v > $(ECO_EQUIV_CASE)/eco_or.v
	@if $(EQUIV_RUN) top=voqd netlist=$(ECO_EQUIV_CASE)/eco_or.v golden=$(BUILD)/voqd/final.v \
	  folder=$(ECO_EQUIV_CASE)/run "rtl=$(RTL_voqd)" $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_voqd)" \
	  "clocks=$(CLOCK_PORTS)" wall=900 > $(ECO_EQUIV_CASE)/run.log 2>&1; then \
	  echo "FAIL eco_equiv: the proof passed a netlist with an OR for an AND"; exit 1; \
	elif grep -q 'voqd exit 1 ' $(ECO_EQUIV_CASE)/run.log; then \
	  echo "PASS eco_equiv: the proof finds the OR for an AND"; touch $@; \
	else \
	  echo "FAIL eco_equiv: the proof ended without finding the OR, see $(ECO_EQUIV_CASE)/run.log"; exit 1; \
	fi

.PHONY: equiv-eco
# Proof against release 1.0 and its failing case
equiv-eco: $(BUILD)/equiv/voqd/eco.proved $(ECO_EQUIV_CASE)/failed

# The project's own checks on the ECO's sign-off run, with the partition's
# from its own, and flat timing holding every pin within its frozen budget
# and margins, or on the ECO's short list
ECO_CHECK_SOURCE := $(BUILD)/signoff/voqd_eco
own-checks-eco:
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(BUILD)/checks_eco \
	  CHECK_SOURCE=$(ECO_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  "FLAT_OPTIONS=--hold-budgets --short-list $(ECO_SHORT_LIST)"

# ECO stages, sign-off and project checks
signoff-eco:
	@failed=""; \
	$(MAKE) --no-print-directory eco-start || failed="$$failed start"; \
	$(MAKE) --no-print-directory gds-eco images-eco || failed="$$failed layout"; \
	$(MAKE) --no-print-directory equiv-eco || failed="$$failed equivalence"; \
	signoff run signoff/voqd_eco.toml -j $(TOOL_THREADS) --out $(ECO_CHECK_SOURCE) \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-eco || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-eco: failed$$failed"; exit 1; fi

# The frozen set's figures come from their file and the ECO's from its
# sign-off run.
ECO_RUN_LABEL ?= the ECO's last sign-off run
# The ECO's table in doc/budget_table.rst
budget-table-eco:
	$(MAKE) --no-print-directory budget-table CHECK_SOURCE=$(ECO_CHECK_SOURCE) CHECK_PARTITION_SOURCE=signoff \
	  BUDGET_RELEASE=doc/budget_table_release.csv "BUDGET_RUNS=$(ECO_RUN_LABEL)"
