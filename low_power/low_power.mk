# Low-power partition of the 900 MHz grade (release 1.5), in release 1.4's top

LOW_POWER_DIR := $(BUILD)/low_power
LOW_POWER_PARTITION := plane_slice_900_lp
LOW_POWER_TOP := voqd_900_lp
DESIGN_JSON_plane_slice_900_lp := $(LOW_POWER_DIR)/plane_slice/design.json
DESIGN_JSON_voqd_900_lp := $(LOW_POWER_DIR)/voqd/design.json
LOW_POWER_DESIGNS := $(DESIGN_JSON_plane_slice_900_lp) $(DESIGN_JSON_voqd_900_lp)

# Design files: release 1.4's top (ECO 2's and ECO 3's patches) with the
# low-power partition's RTL in place of the grade partition's
$(LOW_POWER_DIR)/design.stamp: $(ECO3_DESIGN) designs/plane_slice.json designs/plane_slice_lp.json \
    low_power/lp_design.py FORCE
	$(call stamp,$(ECO3_DESIGN) designs/plane_slice.json designs/plane_slice_lp.json low_power/lp_design.py,$(GRADE_PERIOD_NS))

$(LOW_POWER_DESIGNS) &: $(LOW_POWER_DIR)/design.stamp
	$(PYTHON) low_power/lp_design.py --top $(ECO3_DESIGN) --released designs/plane_slice.json \
	  --partition designs/plane_slice_lp.json --period-ns $(GRADE_PERIOD_NS) --out $(LOW_POWER_DIR)

.PHONY: lp-design lp-bench
lp-design: $(LOW_POWER_DESIGNS)

RTL_plane_slice_900_lp = $(call grade_rtl,plane_slice_900_lp)

# Sign-off's lock, design and bench checks of the partition in the top
lp-bench: $(LOW_POWER_DESIGNS)
	signoff run signoff/$(LOW_POWER_PARTITION).toml -j $(TOOL_THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/$(LOW_POWER_PARTITION).bench

# Synthesis at the grade's period with the grade's frozen constraint set
SYNTH_VTS_plane_slice_900_lp := $(SYNTH_VTS_plane_slice)
SYNTH_SDC_plane_slice_900_lp := constraints/plane_slice_900.func.sdc
FLOW_SDC_plane_slice_900_lp := constraints/plane_slice_900.sdc

$(BUILD)/plane_slice_900_lp/synth.stamp $(BUILD)/equiv/plane_slice_900_lp/synth.stamp \
  $(BUILD)/equiv/plane_slice_900_lp/placed.stamp: $(DESIGN_JSON_plane_slice_900_lp)

$(eval $(call partition_views,plane_slice_900_lp))

# Lockstep bench against the released partition, and the power breakdown
-include low_power/lockstep.mk
-include low_power/power.mk
-include low_power/own_checks.mk

# Release 1.4's routed top, read by the router with the low-power
# partition's abstract in place of the grade partition's. The script stops on
# a partition pin that the top wires and the new abstract lacks, and writes
# the DEF again, which must come out as ECO 3's byte for byte.
LOW_POWER_TOP_DIR := $(BUILD)/voqd_900_lp
LOW_POWER_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD)/plane_slice_900_lp/plane_slice.lef

# assemble_top,partition LEF,output DEF,log
define assemble_top
	@mkdir -p $(dir $(2)) $(dir $(3))
	TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(filter-out %/plane_slice.lef,$(LOW_POWER_TOP_LEFS)) $(1)" \
	  TOP_DEF=$(BUILD)/voqd_900/eco3.def OUT_DEF=$(2) $(PNR_RUN) low_power/assemble_top.tcl > $(3) 2>&1 \
	  || { tail -n 20 $(3); rm -f $(2); exit 1; }
endef

$(LOW_POWER_TOP_DIR)/final.def: $(BUILD)/voqd_900/eco3.odb $(BUILD)/plane_slice_900_lp/plane_slice.lef \
    low_power/assemble_top.tcl
	@echo "flow: voqd_900_lp final.def"
	$(call assemble_top,$(BUILD)/plane_slice_900_lp/plane_slice.lef,$@,$(LOW_POWER_TOP_DIR)/logs/assemble.log)
	@grep -h '^Partition pins' $(LOW_POWER_TOP_DIR)/logs/assemble.log

$(LOW_POWER_TOP_DIR)/final.gds: $(LOW_POWER_TOP_DIR)/final.def $(FLOW_DIR)/common/stream.py \
    $(BUILD)/plane_slice_900_lp/final.gds
	@mkdir -p $(@D)/logs
	@echo "flow: voqd_900_lp final.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(LOW_POWER_TOP_DIR)/final.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(LOW_POWER_TOP_LEFS)) \
	  $(addprefix --gds ,$(BUILD)/plane_slice_900_lp/final.gds $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(@D)/logs/stream.log 2>&1 || { cat $(@D)/logs/stream.log; rm -f $@; exit 1; }

# The sign-off's frozen check refuses a final layout whose content equals
# its start, so the top's being ECO 3's unchanged is shown here: the
# assembled DEF equals ECO 3's byte for byte (signoff/pending).
.PHONY: lp-top-same lp-top-same-case
LP_TOP_SAME = cmp -s $(1) $(BUILD)/voqd_900/eco3.def

lp-top-same: $(LOW_POWER_TOP_DIR)/final.def
	@$(call LP_TOP_SAME,$(LOW_POWER_TOP_DIR)/final.def) \
	  || { echo "FAIL lp_top_same: $(LOW_POWER_TOP_DIR)/final.def differs from ECO 3's DEF"; exit 1; }
	@echo "PASS lp_top_same: the assembled top is ECO 3's DEF byte for byte, $$(grep -h '^Partition pins' $(LOW_POWER_TOP_DIR)/logs/assemble.log | tr A-Z a-z)"

# An abstract without the partition's lookup_valid pin must stop the
# assembly, and a DEF with one cell moved must fail the compare
LP_TOP_CASE := $(LOW_POWER_DIR)/top_same_case
lp-top-same-case: $(LOW_POWER_TOP_DIR)/final.def
	@mkdir -p $(LP_TOP_CASE)
	@awk '/^ *PIN lookup_valid$$/ {skip = 1} !skip {print} skip && /^ *END lookup_valid$$/ {skip = 0}' \
	  $(BUILD)/plane_slice_900_lp/plane_slice.lef > $(LP_TOP_CASE)/plane_slice.lef
	@! grep -q 'PIN lookup_valid$$' $(LP_TOP_CASE)/plane_slice.lef \
	  || { echo "FAIL lp_top_same_case: the pin was not removed"; exit 1; }
	@if $(MAKE) --no-print-directory lp-top-assemble-case > $(LP_TOP_CASE)/assemble.out 2>&1; then \
	  echo "FAIL lp_top_same_case: the assembly passed an abstract without lookup_valid"; exit 1; \
	elif grep -q 'lookup_valid' $(LP_TOP_CASE)/assemble.log; then \
	  echo "PASS lp_top_same_case: the assembly stops on the missing pin"; \
	else \
	  echo "FAIL lp_top_same_case: the assembly failed without naming lookup_valid, see $(LP_TOP_CASE)/assemble.log"; exit 1; \
	fi
	@awk 'done || !/^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {print; next} \
	  {match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	   sub(/PLACED \( [0-9]+/, "PLACED ( " (x + 54)); print; done = 1}' \
	  $(BUILD)/voqd_900/eco3.def > $(LP_TOP_CASE)/moved.def
	@if $(call LP_TOP_SAME,$(LP_TOP_CASE)/moved.def); then \
	  echo "FAIL lp_top_same_case: the compare passed a moved cell"; exit 1; \
	elif [[ $$(diff $(LP_TOP_CASE)/moved.def $(BUILD)/voqd_900/eco3.def | grep -c '^[<>]') -ne 2 ]]; then \
	  echo "FAIL lp_top_same_case: the case changed other than one line"; exit 1; \
	else \
	  echo "PASS lp_top_same_case: the compare finds the moved cell"; \
	fi

.PHONY: lp-top-assemble-case
lp-top-assemble-case:
	$(call assemble_top,$(LP_TOP_CASE)/plane_slice.lef,$(LP_TOP_CASE)/assembled.def,$(LP_TOP_CASE)/assemble.log)

.PHONY: gds-voqd_900_lp
gds-voqd_900_lp: $(LOW_POWER_TOP_DIR)/final.gds $(LOW_POWER_TOP_DIR)/final.def

# The grade's frozen constraint set: the partition's port budgets must be
# those of the grade partition's configuration, entry for entry
LOW_POWER_BUDGETS_SAME = $(PYTHON) -c 'import sys, tomllib; \
  budgets = [tomllib.load(open(name, "rb")).get("timing", {}).get("port", []) for name in sys.argv[1:3]]; \
  sys.exit(0 if budgets[0] == budgets[1] and budgets[0] else "FAIL lp_budgets_same: %s and %s differ in their port budgets" % tuple(sys.argv[1:3]))'

.PHONY: lp-budgets-same lp-budgets-same-case
lp-budgets-same:
	@$(LOW_POWER_BUDGETS_SAME) signoff/plane_slice_900.toml signoff/$(LOW_POWER_PARTITION).toml
	@echo "PASS lp_budgets_same: signoff/$(LOW_POWER_PARTITION).toml holds the grade's port budgets"

# A copy with one budget moved by 1 ps must fail
lp-budgets-same-case:
	@mkdir -p $(LOW_POWER_DIR)/cases
	@sed '0,/input_ns = \[0.030, 0.600\]/s//input_ns = [0.030, 0.601]/' signoff/$(LOW_POWER_PARTITION).toml \
	  > $(LOW_POWER_DIR)/cases/budgets_moved.toml
	@if $(LOW_POWER_BUDGETS_SAME) signoff/plane_slice_900.toml $(LOW_POWER_DIR)/cases/budgets_moved.toml \
	    > $(LOW_POWER_DIR)/cases/budgets_moved.log 2>&1; then \
	  echo "FAIL lp_budgets_same_case: a moved budget passed"; exit 1; \
	elif grep -q 'differ in their port budgets' $(LOW_POWER_DIR)/cases/budgets_moved.log; then \
	  echo "PASS lp_budgets_same_case: a moved budget fails the check"; \
	else \
	  cat $(LOW_POWER_DIR)/cases/budgets_moved.log; echo "FAIL lp_budgets_same_case: failed for another reason"; exit 1; \
	fi

# Release 1.5's sign-off, after ECO 3's: the partition's design, budgets,
# layout and proofs, its sign-off on the steady window and on the whole
# run, the top's GDS and sign-off with the partition in its four places, the
# whole-run power of the top, the lockstep bench and the project's own
# checks. Each step goes on past a failure, and the target fails at the end
# if any of them did. The proofs come after the layout, because with no
# synthesized netlist yet make takes the synthesis stamp's pattern for the
# proof's stamp, with the stem equiv/plane_slice_900_lp.
SIGNOFF_AFTER += signoff-lp

.PHONY: signoff-lp
signoff-lp:
	@failed=""; \
	$(MAKE) --no-print-directory lp-design synth-eco3 lp-budgets-same lp-budgets-same-case || failed="$$failed design"; \
	$(MAKE) --no-print-directory gds-plane_slice_900_lp images-plane_slice_900_lp abstract-plane_slice_900_lp \
	  || failed="$$failed plane_slice_900_lp:layout"; \
	$(MAKE) --no-print-directory equiv-plane_slice_900_lp equiv-placed-plane_slice_900_lp || failed="$$failed proofs"; \
	$(MAKE) --no-print-directory check-final-plane_slice_900_lp || failed="$$failed plane_slice_900_lp:floorplan"; \
	signoff run signoff/plane_slice_900_lp.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/plane_slice_900_lp \
	  || failed="$$failed plane_slice_900_lp:signoff"; \
	signoff run signoff/plane_slice_900_lp_whole.toml -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/plane_slice_900_lp_whole || failed="$$failed plane_slice_900_lp_whole:signoff"; \
	$(MAKE) --no-print-directory gds-voqd_900_lp lp-top-same lp-top-same-case || failed="$$failed voqd_900_lp:layout"; \
	signoff run signoff/voqd_900_lp.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/voqd_900_lp \
	  || failed="$$failed voqd_900_lp:signoff"; \
	signoff run signoff/voqd_900_lp_whole.toml --only power -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/voqd_900_lp_whole || failed="$$failed voqd_900_lp_whole:power"; \
	$(MAKE) --no-print-directory lp-lockstep lp-lockstep-case lp-lockstep-depths lp-lockstep-mutants \
	  lp-lockstep-unseen lp-lockstep-verilator || failed="$$failed lockstep"; \
	$(MAKE) --no-print-directory own-checks-lp lp-four-state-case lp-four-state-slot-case power-breakdown-cases \
	  || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-lp: failed$$failed"; exit 1; fi
