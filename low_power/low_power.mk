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

# Release 1.4's routed top streamed with the low-power partition's GDS in
# its four places
LOW_POWER_TOP_DIR := $(BUILD)/voqd_900_lp
LOW_POWER_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD)/plane_slice_900_lp/plane_slice.lef
$(LOW_POWER_TOP_DIR)/final.gds: $(BUILD)/voqd_900/eco3.odb $(FLOW_DIR)/common/stream.py \
    $(BUILD)/plane_slice_900_lp/final.gds $(BUILD)/plane_slice_900_lp/plane_slice.lef
	@mkdir -p $(@D)/logs
	@echo "flow: voqd_900_lp final.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/voqd_900/eco3.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(LOW_POWER_TOP_LEFS)) \
	  $(addprefix --gds ,$(BUILD)/plane_slice_900_lp/final.gds $(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(@D)/logs/stream.log 2>&1 || { cat $(@D)/logs/stream.log; rm -f $@; exit 1; }

# The top's DEF is release 1.4's, copied, so that the sign-off's frozen
# check compares it with the file it came from
$(LOW_POWER_TOP_DIR)/final.def: $(BUILD)/voqd_900/eco3.odb
	@mkdir -p $(@D)
	cp $(BUILD)/voqd_900/eco3.def $@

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
# proofs and layout, its sign-off on the steady window and on the whole
# run, the top's GDS and sign-off with the partition in its four places, the
# whole-run power of the top, the lockstep bench and the project's own
# checks. Each step goes on past a failure, and the target fails at the end
# if any of them did.
SIGNOFF_AFTER += signoff-lp

.PHONY: signoff-lp
signoff-lp:
	@failed=""; \
	$(MAKE) --no-print-directory lp-design lp-budgets-same lp-budgets-same-case || failed="$$failed design"; \
	$(MAKE) --no-print-directory equiv-plane_slice_900_lp equiv-placed-plane_slice_900_lp || failed="$$failed proofs"; \
	$(MAKE) --no-print-directory gds-plane_slice_900_lp images-plane_slice_900_lp abstract-plane_slice_900_lp \
	  || failed="$$failed plane_slice_900_lp:layout"; \
	$(MAKE) --no-print-directory check-final-plane_slice_900_lp || failed="$$failed plane_slice_900_lp:floorplan"; \
	signoff run signoff/plane_slice_900_lp.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/plane_slice_900_lp \
	  || failed="$$failed plane_slice_900_lp:signoff"; \
	signoff run signoff/plane_slice_900_lp_whole.toml -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/plane_slice_900_lp_whole || failed="$$failed plane_slice_900_lp_whole:signoff"; \
	$(MAKE) --no-print-directory gds-voqd_900_lp || failed="$$failed voqd_900_lp:layout"; \
	signoff run signoff/voqd_900_lp.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/voqd_900_lp \
	  || failed="$$failed voqd_900_lp:signoff"; \
	signoff run signoff/voqd_900_lp_whole.toml --only power -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/voqd_900_lp_whole || failed="$$failed voqd_900_lp_whole:power"; \
	$(MAKE) --no-print-directory lp-lockstep lp-lockstep-case || failed="$$failed lockstep"; \
	$(MAKE) --no-print-directory own-checks-lp lp-four-state-case lp-four-state-slot-case || failed="$$failed own-checks"; \
	if [[ -n "$$failed" ]]; then echo "signoff-lp: failed$$failed"; exit 1; fi
