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
