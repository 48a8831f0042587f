# Layout flow for the partition and the top, from the netlist to GDS

# PNR_RUN takes OpenROAD's command line and comes from the tool settings
# where the Makefile includes them. Pictures are drawn by OpenROAD itself
# from the stages' DEF files.
FLOW_DIR ?= flow
BUILD ?= build
PNR_RUN ?= openroad -no_init -no_splash -exit -threads 4
IMAGE_RUN ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Settings of each block. A grade of a design is a block of its own, with
# its own settings folder and build folder, whose DESIGN_TOP_<block> names
# the design's top module.
FLOW_BLOCKS ?= plane_slice voqd
include $(foreach block,$(FLOW_BLOCKS),$(FLOW_DIR)/$(block)/config.mk)
design_top = $(or $(DESIGN_TOP_$(1)),$(1))

# Scan chains are stitched in the global placement stage by this script
SCAN_STITCH_TCL ?= $(FLOW_DIR)/common/scan_stitch.tcl
# or by SCAN_STITCH_TCL_<block>, a block's own
scan_stitch = $(or $(SCAN_STITCH_TCL_$(1)),$(SCAN_STITCH_TCL))

# Stage whose DEF the floorplan check reads. CI stops after global placement.
CHECK_STAGE ?= 3_gpl

FLOW_COMMON := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/checks.tcl

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes. Its hash file is
# rewritten only then, so make sees a new date only then.
define update_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A block may run a stage from a script of its own,
# STAGE_SCRIPT_<block>_<script>, in place of the common one
stage_script = $(or $(STAGE_SCRIPT_$(1)_$(2)),$(FLOW_DIR)/common/$(2))

# run_stage block,script,log[,corner]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(basename $(notdir $(3)))"
	@FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) DESIGN_TOP=$(call design_top,$(1)) \
	  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SCAN_STITCH_TCL=$(call scan_stitch,$(1)) \
	  CORNER=$(4) \
	  $(PNR_RUN) $(call stage_script,$(1),$(2)) \
	  > $(3) 2>&1 || { tail -n 30 $(3); rm -f $@; exit 1; }
	@grep -h -E '^(Outline|Macros|Supply|Constraints|Scan|Spares|tns|wns|worst slack|Design area)' $(3) || true
endef

# draw block,def,png,resolution,supply shown (true or false)
define draw
	@echo "flow: $(1) $(notdir $(3))"
	@rm -f $(3)
	@FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) DESIGN_TOP=$(call design_top,$(1)) \
	  IMAGE_DEF=$(abspath $(2)) IMAGE_PNG=$(abspath $(3)) IMAGE_RESOLUTION=$(4) IMAGE_SUPPLY=$(5) \
	  QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) $(FLOW_DIR)/common/image.tcl \
	  > $(BUILD)/$(1)/logs/$(basename $(notdir $(3))).log 2>&1
	@test -s $(3)
endef

# Stages of one block. A stage's hash covers its scripts and settings, so
# a changed script reruns its own stage and those after it.
# stage_rule block,stage,script,previous stage,further inputs
define stage_rule
$(BUILD)/$(1)/hash/$(2): $(BUILD)/$(1)/$(4).odb $(SDC_$(1)) $(FLOW_COMMON) \
    $(call stage_script,$(1),$(3)) $(FLOW_DIR)/$(1)/setup.tcl $(5) FORCE
	$$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/hash/$(2)
	$$(call run_stage,$(1),$(3),$(BUILD)/$(1)/logs/$(2).log)
endef

define block_rules
$(BUILD)/$(1)/hash/1_floorplan: $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW_COMMON) \
    $(FLOW_DIR)/common/floorplan.tcl $(FLOW_DIR)/$(1)/setup.tcl \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(2) FORCE
	$$(call update_hash,$(PNR_RUN) $(PNR_VERSION))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/hash/1_floorplan
	$$(call run_stage,$(1),floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$(call stage_rule,$(1),2_scan,scan_swap.tcl,1_floorplan,$(2))
$(call stage_rule,$(1),3_gpl,global_place.tcl,2_scan,$(call scan_stitch,$(1)) $(FLOW_DIR)/common/spares.tcl $(2))
$(call stage_rule,$(1),4_place,place.tcl,3_gpl,$(2))
$(call stage_rule,$(1),5_cts,clock_tree.tcl,4_place,$(FLOW_DIR)/$(1)/clock.tcl $(2))
$(call stage_rule,$(1),6_grt,global_route.tcl,5_cts,$(2))
$(call stage_rule,$(1),7_route,detail_route.tcl,6_grt,$(2))
$(call stage_rule,$(1),final,final.tcl,7_route,$(2))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# GDS by KLayout from the final DEF, with the cells' own layouts
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(FLOW_DIR)/common/stream.py $(3)
	@echo "flow: $(1) final.gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream.py $(BUILD)/$(1)/final.def $$@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))) \
	  $$(addprefix --gds ,$(3) $(CELL_GDS)) $$(addprefix --allow-empty ,$(EMPTY_MACROS)) \
	  > $(BUILD)/$(1)/logs/stream.log 2>&1 || { cat $(BUILD)/$(1)/logs/stream.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/floorplan.png: $(BUILD)/$(1)/1_floorplan.odb $(FLOW_DIR)/common/image.tcl
	$$(call draw,$(1),$(BUILD)/$(1)/1_floorplan.def,$$@,$(4),true)

$(BUILD)/$(1)/placement.png: $(BUILD)/$(1)/4_place.odb $(FLOW_DIR)/common/image.tcl
	$$(call draw,$(1),$(BUILD)/$(1)/4_place.def,$$@,$(4),false)

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/final.odb $(FLOW_DIR)/common/image.tcl
	$$(call draw,$(1),$(BUILD)/$(1)/final.def,$$@,$(LAYOUT_RESOLUTION_$(1)),false)

.PHONY: floorplan-$(1) scan-$(1) gpl-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) \
  final-$(1) gds-$(1) images-$(1) check-floorplan-$(1) check-final-$(1)
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
scan-$(1): $(BUILD)/$(1)/2_scan.odb
gpl-$(1): $(BUILD)/$(1)/3_gpl.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/6_grt.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
images-$(1): $(BUILD)/$(1)/floorplan.png $(BUILD)/$(1)/placement.png $(BUILD)/$(1)/layout.png

check-floorplan-$(1): $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --block $(call design_top,$(1)) --flow $(FLOW_DIR) \
	  $(if $(DESIGN_TOP_$(1)),--settings $(1)) $(BUILD)/$(1)/$(CHECK_STAGE).def

check-final-$(1): $(BUILD)/$(1)/final.odb
	$(PYTHON) scripts/check_floorplan.py --block $(call design_top,$(1)) --flow $(FLOW_DIR) \
	  $(if $(DESIGN_TOP_$(1)),--settings $(1)) --routed $(BUILD)/$(1)/final.def
endef

# Kit views for the GDS
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The register files are placeholders whose kit layout is empty
EMPTY_MACROS := fakeregfile_*

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block),$(BLOCK_INPUTS_$(block)),$(BLOCK_GDS_$(block)),$(IMAGE_RESOLUTION_$(block)))))

# Spare cells of a grade level, highlighted on its placed layout
define spare_picture
$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/3_gpl.odb $(FLOW_DIR)/common/spare_image.tcl
	@echo "flow: $(1) spares.png"
	@rm -f $$@
	@FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) DESIGN_TOP=$(call design_top,$(1)) \
	  IMAGE_DEF=$$(abspath $(BUILD)/$(1)/3_gpl.def) IMAGE_PNG=$$(abspath $$@) IMAGE_RESOLUTION=$(2) \
	  QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) $(FLOW_DIR)/common/spare_image.tcl > $(BUILD)/$(1)/logs/spares_image.log 2>&1
	@test -s $$@

.PHONY: images-spares-$(1)
images-spares-$(1): $(BUILD)/$(1)/spares.png
endef
$(eval $(call spare_picture,plane_slice_900,0.06))
$(eval $(call spare_picture,voqd_900,0.15))

# Partition views for the top from the final layout: a LEF abstract and one
# timing model a corner, each corner in a session of its own
# partition_views block
define partition_views
$(BUILD)/$(1)/plane_slice.lef $(BUILD)/$(1)/plane_slice_SS.lib &: \
    $(BUILD)/$(1)/final.odb $(FLOW_DIR)/common/abstract.tcl
	$$(call run_stage,$(1),abstract.tcl,$(BUILD)/$(1)/logs/abstract_SS.log,SS)

$(BUILD)/$(1)/plane_slice_%.lib: \
    $(BUILD)/$(1)/final.odb $(FLOW_DIR)/common/abstract.tcl
	$$(call run_stage,$(1),abstract.tcl,$(BUILD)/$(1)/logs/abstract_$$*.log,$$*)

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/plane_slice.lef $(BUILD)/$(1)/plane_slice_SS.lib \
  $(BUILD)/$(1)/plane_slice_TT.lib $(BUILD)/$(1)/plane_slice_FF.lib
endef
$(eval $(call partition_views,plane_slice))

# Whole sign-off of both levels from the netlists to GDS, the partition
# first, then the project's own checks on those runs, then each target in
# SIGNOFF_AFTER (the ECOs on the routed layouts, with their own sign-off).
# Each step goes on past a failure, and the target fails at the end if any
# of them did.
SIGNOFF_LEVELS := plane_slice voqd
SIGNOFF_AFTER ?=

.PHONY: signoff
signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory gds-$$level images-$$level || { failed="$$failed $$level:layout"; continue; }; \
	  if [[ $$level == plane_slice ]]; then \
	    $(MAKE) --no-print-directory abstract-plane_slice || failed="$$failed $$level:views"; \
	  fi; \
	  $(MAKE) --no-print-directory check-final-$$level || failed="$$failed $$level:floorplan"; \
	  signoff run signoff/$$level.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/$$level \
	    || failed="$$failed $$level:signoff"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	for after in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$after || failed="$$failed $$after"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "signoff: failed$$failed"; exit 1; fi

# Every gate check must be seen to fail on a bad input. Each case runs in
# its own folder and passes only if it fails with its own message.
CASES_DIR := $(BUILD)/pnr/cases

# expect_failure name,message,command
define expect_failure
	@mkdir -p $(CASES_DIR)/$(1)
	@if $(3) > $(CASES_DIR)/$(1)/run.log 2>&1; then \
	  echo "FAIL $(1): the check passed"; echo fail >> $(CASES_DIR)/results; \
	elif grep -q "$(2)" $(CASES_DIR)/$(1)/run.log; then \
	  echo "PASS $(1): failed as it should"; echo pass >> $(CASES_DIR)/results; \
	else \
	  echo "FAIL $(1): failed without '$(2)'"; tail -n 5 $(CASES_DIR)/$(1)/run.log; \
	  echo fail >> $(CASES_DIR)/results; \
	fi
endef

case_stage = FLOW_DIR=$(FLOW_DIR) BLOCK=plane_slice BLOCK_DIR=$(CASES_DIR)/$(1) \
  NETLIST=$(NETLIST_plane_slice) SDC=$(2) $(PNR_RUN) $(FLOW_DIR)/common/$(3)
case_script = FLOW_DIR=$(FLOW_DIR) BLOCK=plane_slice BLOCK_DIR=$(CASES_DIR)/$(1) \
  CASE_DB=$(BUILD)/plane_slice/1_floorplan.odb SDC=$(SDC_plane_slice) $(PNR_RUN) $(2)

.PHONY: flow-cases
flow-cases: $(BUILD)/plane_slice/2_scan.odb $(BUILD)/plane_slice/3_gpl.odb
	@rm -f $(CASES_DIR)/results
	$(call expect_failure,unmatched_name,names objects that do not exist,\
	  $(call case_stage,unmatched_name,tests/cases/unmatched_name.sdc,floorplan.tcl))
	@mkdir -p $(CASES_DIR)/no_clock && cp $(BUILD)/plane_slice/2_scan.odb $(CASES_DIR)/no_clock/
	$(call expect_failure,no_clock,untimed,\
	  $(call case_stage,no_clock,tests/cases/no_clock.sdc,global_place.tcl))
	$(call expect_failure,overlapping_macro,illegal macro placement,\
	  $(call case_script,overlapping_macro,tests/cases/overlapping_macro.tcl))
	$(call expect_failure,open_supply,supply pins are not connected,\
	  $(call case_script,open_supply,tests/cases/open_supply.tcl))
	$(call expect_failure,floorplan_bad,FAIL array departure,\
	  $(PYTHON) scripts/check_floorplan.py --block plane_slice --flow $(FLOW_DIR) \
	    tests/cases/floorplan_bad.def)
	@mkdir -p $(CASES_DIR)/open_chain
	@grep -v -F '( PIN scan_out[2] )' $(BUILD)/plane_slice/3_gpl.def > $(CASES_DIR)/open_chain/3_gpl.def
	$(call expect_failure,open_chain,FAIL scan ends,\
	  $(PYTHON) scripts/check_floorplan.py --block plane_slice --flow $(FLOW_DIR) \
	    $(CASES_DIR)/open_chain/3_gpl.def)
	@echo "$$(grep -c pass $(CASES_DIR)/results) passed, $$(grep -c fail $(CASES_DIR)/results) failed"
	@! grep -q fail $(CASES_DIR)/results

# The floorplan check on the grade partition's placed DEF with one spare
# taken out, and with one moved to the south-west corner of the core
spare_check = $(PYTHON) scripts/check_floorplan.py --block plane_slice --flow $(FLOW_DIR) \
  --settings plane_slice_900 --block-dir $(BUILD)/plane_slice_900 $(1)

.PHONY: spare-cases
spare-cases: CASES_DIR := $(BUILD)/pnr/spare_cases
spare-cases: $(BUILD)/plane_slice_900/3_gpl.odb
	@rm -f $(CASES_DIR)/results
	@mkdir -p $(CASES_DIR)/spare_removed $(CASES_DIR)/spare_moved
	@grep -v -E '^ +- spare_enqueue_0_1 ' $(BUILD)/plane_slice_900/3_gpl.def \
	  > $(CASES_DIR)/spare_removed/3_gpl.def
	$(call expect_failure,spare_removed,FAIL spare count,\
	  $(call spare_check,$(CASES_DIR)/spare_removed/3_gpl.def))
	@sed -E 's/^( +- spare_descriptor_0_1 [^ ]+ \+ PLACED \( )[0-9]+ [0-9]+/\11728 1080/' \
	  $(BUILD)/plane_slice_900/3_gpl.def > $(CASES_DIR)/spare_moved/3_gpl.def
	$(call expect_failure,spare_moved,FAIL spare spread,\
	  $(call spare_check,$(CASES_DIR)/spare_moved/3_gpl.def))
	@echo "$$(grep -c pass $(CASES_DIR)/results) passed, $$(grep -c fail $(CASES_DIR)/results) failed"
	@! grep -q fail $(CASES_DIR)/results
