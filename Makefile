# Headland-VOQD build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SUFFIXES:

BLOCKS := plane_slice voqd
# The levels of the 900 MHz grade, with rules of their own in grade/grade.mk
GRADE_BLOCKS := plane_slice_900 voqd_900
# The grade's low-power partition, with rules of its own in low_power/low_power.mk
LOW_POWER_BLOCKS := plane_slice_900_lp
LEVELS := $(BLOCKS) $(GRADE_BLOCKS) $(LOW_POWER_BLOCKS)
BUILD := build

include tools/tools.mk

.DEFAULT_GOAL := ci

# Kit
FLOW_HOME ?= /opt/orfs/flow
# The layout scripts and the own checks read it from the environment
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
SLOW_CORNER := SS
slow_libs = $(foreach vt,$(1), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(SLOW_CORNER)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(SLOW_CORNER)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(SLOW_CORNER)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(SLOW_CORNER)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(SLOW_CORNER)_nldm_220123.lib)
SRAM_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib

# LVT is the base. The top's selector needs SLVT on its latest paths, and the
# synthesis hook fails a netlist with more than a quarter of its cells in SLVT.
SYNTH_VTS_plane_slice := LVT
SYNTH_VTS_voqd := LVT SLVT
SLVT_PERCENT := 25
SYNTH_EFFORT := high

# Designs
DESIGN_JSON_plane_slice := designs/plane_slice.json
DESIGN_JSON_voqd := design.json
design_rtl = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(DESIGN_JSON_$(1)) 2>/dev/null)
RTL_plane_slice = $(call design_rtl,plane_slice)
RTL_voqd = $(call design_rtl,voqd)

# Synthesis is timed in the functional mode alone, since shift at 10 ns asks
# less of every path. Layout takes the level's SDC with both modes.
SYNTH_SDC_plane_slice := constraints/plane_slice.func.sdc
SYNTH_SDC_voqd := constraints/voqd.func.sdc
FLOW_SDC_plane_slice := constraints/plane_slice.sdc
FLOW_SDC_voqd := constraints/voqd.sdc

# The top sees the partition as a hardened block, timed by its slow Liberty
# view. The view is a prerequisite of the top's synthesis: make reads a
# folder's files once, so a wildcard missed a view that the same make call
# wrote, and the top was then synthesized without it.
BLACKBOXES_voqd := plane_slice
BLOCK_LIBS_voqd = $(BUILD)/plane_slice/plane_slice_$(SLOW_CORNER).lib
$(BUILD)/voqd/synth.stamp: $(BLOCK_LIBS_voqd)

CLOCK_PORTS := clk
TEST_ENABLE := scan_en
SCAN_OUTPUTS := scan_out

# Content stamps
# $(call stamp,FILES,WORDS) leaves $@ untouched unless the files' content or
# the words change, so a stage that depends on $@ runs only then.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

check_rtl = @if [[ -z "$(strip $(RTL_$(1)))" ]]; then \
  echo "no RTL for $(1): $(DESIGN_JSON_$(1)) is missing or lists none" >&2; exit 1; fi

.PHONY: FORCE
FORCE:

# Synthesis
synth_inputs = $(RTL_$(1)) $(SYNTH_SDC_$(1)) $(FLOW_SDC_$(1)) $(BLOCK_LIBS_$(1)) \
  tools/synth.tcl tools/synth_hook.py
synth_words = "$(SYNTH_VERSION)" $(call slow_libs,$(SYNTH_VTS_$(1))) $(SRAM_LIBS) \
  $(BLACKBOXES_$(1)) $(SLVT_PERCENT) $(SYNTH_EFFORT)

$(BUILD)/%/synth.stamp: FORCE
	$(call check_rtl,$*)
	$(call stamp,$(call synth_inputs,$*),$(call synth_words,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH_RUN) top=$(call design_top,$*) out=$(@D)/synth_raw.v sdc=$(SYNTH_SDC_$*) effort=$(SYNTH_EFFORT) \
	  "rtl=$(RTL_$*)" "libraries=$(call slow_libs,$(SYNTH_VTS_$*))" "macros=$(SRAM_LIBS)" \
	  "blackboxes=$(BLACKBOXES_$*)" "block_libraries=$(BLOCK_LIBS_$*)" \
	  2>&1 | tee $(@D)/synth.log
	$(SYNTH_HOOK) $(@D)/synth_raw.v $@ --test-enable $(TEST_ENABLE) \
	  --slvt-percent $(SLVT_PERCENT) 2>&1 | tee -a $(@D)/synth.log

.PHONY: $(addprefix synth-,$(LEVELS))
# Synthesis of one level into build/BLOCK/synth.v
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# Equivalence
# The synthesized netlist is proved against the RTL with the stages and hints
# of its own run. The placed netlist has scan flops and stitched chains, so
# scan_en is held low and the scan outputs leave both designs.
EQUIV_VTS := RVT LVT SLVT
EQUIV_LIBS := "libraries=$(call slow_libs,$(EQUIV_VTS))" "macros=$(SRAM_LIBS)"
equiv_words = "$(EQUIV_VERSION)" $(EQUIV_LIBS) $(BLACKBOXES_$(1)) $(CLOCK_PORTS) $(TEST_ENABLE)
EQUIV_STAGE ?= 4_place
PLACED_NETLIST = $(BUILD)/$(1)/$(EQUIV_STAGE).v

$(BUILD)/equiv/%/synth.stamp: $(BUILD)/%/synth.v FORCE
	$(call check_rtl,$*)
	$(call stamp,$< $(RTL_$*) tools/equiv.sh,$(call equiv_words,$*))

$(BUILD)/equiv/%/synth.proved: $(BUILD)/equiv/%/synth.stamp
	$(EQUIV_RUN) top=$(call design_top,$*) netlist=$(BUILD)/$*/synth.v folder=$(@D)/synth "rtl=$(RTL_$*)" \
	  $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_$*)" "clocks=$(CLOCK_PORTS)" \
	  "hints=$(BUILD)/$*/stages $(BUILD)/$*/hints" constants=$(TEST_ENABLE):0 wall=1800
	touch $@

$(BUILD)/equiv/%/placed.stamp: FORCE
	$(call check_rtl,$*)
	$(call stamp,$(call PLACED_NETLIST,$*) $(RTL_$*) tools/equiv.sh,$(call equiv_words,$*) $(SCAN_OUTPUTS))

$(BUILD)/equiv/%/placed.proved: $(BUILD)/equiv/%/placed.stamp
	$(EQUIV_RUN) top=$(call design_top,$*) netlist=$(call PLACED_NETLIST,$*) folder=$(@D)/placed "rtl=$(RTL_$*)" \
	  $(EQUIV_LIBS) "blackboxes=$(BLACKBOXES_$*)" "clocks=$(CLOCK_PORTS)" \
	  "hints=$(BUILD)/$*/stages $(BUILD)/$*/hints" constants=$(TEST_ENABLE):0 \
	  remove_ports=$(SCAN_OUTPUTS) wall=1800
	touch $@

.PHONY: $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-placed-,$(LEVELS))
# Proofs of the synthesized and the placed netlist against the RTL
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/equiv/%/synth.proved
$(addprefix equiv-placed-,$(LEVELS)): equiv-placed-%: $(BUILD)/equiv/%/placed.proved

# Early sign-off
# The partition is judged on its placed DEF, as CI places it. The top is
# judged on its netlist, with the partition's timing views.
EARLY_STAGE ?= 4_place
EARLY_DATABASE_plane_slice := $(BUILD)/plane_slice/$(EARLY_STAGE).def
EARLY_DATABASE_voqd := $(BUILD)/voqd/synth.v
EARLY_NEEDS_voqd := $(foreach corner,SS TT FF,$(BUILD)/plane_slice/plane_slice_$(corner).lib)
EARLY_OPTIONS_voqd :=

$(BUILD)/plane_slice/$(EARLY_STAGE).def: $(BUILD)/plane_slice/$(EARLY_STAGE).odb

.PHONY: $(addprefix early-,$(LEVELS))
# Sign-off's constraint checks on the placed DEF or the netlist
$(addprefix early-,$(LEVELS)): early-%: FORCE
	$(MAKE) $(EARLY_DATABASE_$*) $(EARLY_NEEDS_$*)
	signoff run signoff/$*.toml -j $(TOOL_THREADS) --early $(EARLY_DATABASE_$*) \
	  $(EARLY_OPTIONS_$*) --out $(BUILD)/signoff/$*.early

# Bench and models
.PHONY: bench model versions
# Sign-off's lock, design and bench checks of the top
bench:
	signoff run signoff/voqd.toml -j $(TOOL_THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/voqd.bench

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Versions of the tools in use
versions:
	@echo "$(TOOL_VERSIONS)"

# Layout blocks: each level, and each level of the 900 MHz grade
FLOW_BLOCKS := $(LEVELS)

-include flow/flow.mk
-include checks/checks.mk
-include tests/bench.mk

-include handoff.mk
-include eco/eco.mk
-include eco/eco2.mk
-include grade/grade.mk
-include eco/eco3.mk
-include eco/eco3_spares.mk
-include eco/eco3_record.mk
-include eco/eco4_design.mk
-include eco/eco4_edges.mk
-include eco/eco4.mk
-include eco/eco4_900.mk
-include scripts/mask_layers.mk
-include low_power/low_power.mk
-include eco/eco4_signoff.mk
-include eco/eco4_race.mk
-include eco/eco5_design.mk
-include eco/eco5.mk
-include eco/eco5_signoff.mk

# Continuous integration
# The top is judged on its netlist without the partition's views, which only
# a full layout makes. The bench's one-line faults follow the top's bench. The 900 MHz grade's bench, its partition through
# global placement and the early sign-off of both its levels follow the
# 800 MHz grade's checks, and ECO 3's bench and the proof that its patch
# changes nothing with the field at 0 follow the grade's. The low-power
# partition's bench, its lockstep bench against the grade partition (at each
# window depth, with its mutants), the four-state check's cases on its new
# registers and its budget check come last. Its placed flow stays out of CI, since its pins
# come from the grade partition's routed DEF, which only a full layout
# makes. The tops, and ECO 3's held copy, are synthesized without the
# partitions' timing views (BLOCK_LIBS empty), or their synthesis would wait
# for the layouts. ECO 4's benches, cases, mutants, edge table and
# four-state case follow. Its cases run in the simulator alone here, since
# the sign-off bench step before them runs the same test in Verilator, and
# make signoff runs both. ECO 5's benches and its depth-6 runs, on its
# patched copies and on release 1.6's, come after ECO 4's.
CI_DIR := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_BENCH := lock,design,bench

# ci_step name,command
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1)"
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo "PASS $(1)"; echo "pass $(1)" >> $(CI_DIR)/results; \
	else \
	  echo "FAIL $(1)"; tail -n 25 $(CI_DIR)/$(1).log; echo "fail $(1)" >> $(CI_DIR)/results; \
	fi
endef

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/no_views
	$(call ci_step,function-voqd,signoff run signoff/voqd.toml -j $(TOOL_THREADS) \
	  --only $(CI_FUNCTION) --out $(CI_DIR)/voqd)
	$(call ci_step,rtl-faults,$(MAKE) --no-print-directory -j 2 rtl-faults)
	$(call ci_step,function-plane_slice,signoff run signoff/plane_slice.toml -j $(TOOL_THREADS) \
	  --only $(CI_FUNCTION) --out $(CI_DIR)/plane_slice)
	$(call ci_step,function-voqd_eco2,{ $(MAKE) --no-print-directory eco2-design && \
	  signoff run signoff/voqd_eco2.toml -j $(TOOL_THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/voqd_eco2; })
	$(call ci_step,global-placement-plane_slice,$(MAKE) --no-print-directory gpl-plane_slice)
	$(call ci_step,equivalence-plane_slice,$(MAKE) --no-print-directory equiv-placed-plane_slice EQUIV_STAGE=3_gpl)
	$(call ci_step,early-plane_slice,$(MAKE) --no-print-directory early-plane_slice EARLY_STAGE=3_gpl)
	$(call ci_step,synthesis-voqd,$(MAKE) --no-print-directory synth-voqd BLOCK_LIBS_voqd=)
	$(call ci_step,early-voqd,$(MAKE) --no-print-directory early-voqd EARLY_NEEDS_voqd= BLOCK_LIBS_voqd= \
	  "EARLY_OPTIONS_voqd=-D plane_slice_views=$(CI_DIR)/no_views")
	$(call ci_step,floorplan-plane_slice,$(MAKE) --no-print-directory check-floorplan-plane_slice CHECK_STAGE=3_gpl)
	$(call ci_step,function-voqd_900,{ $(MAKE) --no-print-directory grade-design && \
	  signoff run signoff/voqd_900.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_900; })
	$(call ci_step,global-placement-plane_slice_900,$(MAKE) --no-print-directory gpl-plane_slice_900)
	$(call ci_step,equivalence-plane_slice_900,$(MAKE) --no-print-directory equiv-placed-plane_slice_900 EQUIV_STAGE=3_gpl)
	$(call ci_step,early-plane_slice_900,$(MAKE) --no-print-directory early-plane_slice_900 EARLY_STAGE=3_gpl)
	$(call ci_step,floorplan-plane_slice_900,$(MAKE) --no-print-directory check-floorplan-plane_slice_900 CHECK_STAGE=3_gpl)
	$(call ci_step,synthesis-voqd_900,$(MAKE) --no-print-directory synth-voqd_900 BLOCK_LIBS_voqd_900=)
	$(call ci_step,early-voqd_900,$(MAKE) --no-print-directory early-voqd_900 EARLY_NEEDS_voqd_900= BLOCK_LIBS_voqd_900= \
	  "EARLY_OPTIONS_voqd_900=-D plane_slice_views=$(CI_DIR)/no_views")
	$(call ci_step,function-voqd_900_eco3,{ $(MAKE) --no-print-directory eco3-design && \
	  signoff run signoff/voqd_900_eco3.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_900_eco3; })
	$(call ci_step,held-proof-eco3,$(MAKE) --no-print-directory equiv-eco3-held BLOCK_LIBS_voqd_900=)
	$(call ci_step,function-plane_slice_900_lp,{ $(MAKE) --no-print-directory lp-design && \
	  signoff run signoff/plane_slice_900_lp.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/plane_slice_900_lp; })
	$(call ci_step,lockstep-plane_slice_900_lp,$(MAKE) --no-print-directory lp-lockstep lp-lockstep-case \
	  lp-lockstep-depths lp-lockstep-mutants lp-lockstep-unseen)
	$(call ci_step,four-state-cases-plane_slice_900_lp,$(MAKE) --no-print-directory lp-four-state-case lp-four-state-slot-case)
	$(call ci_step,budgets-plane_slice_900_lp,$(MAKE) --no-print-directory lp-budgets-same lp-budgets-same-case)
	$(call ci_step,function-voqd_eco4,{ $(MAKE) --no-print-directory eco4-design && \
	  signoff run signoff/voqd_eco4.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_eco4; })
	$(call ci_step,function-voqd_900_eco4,{ $(MAKE) --no-print-directory eco4-900-design && \
	  signoff run signoff/voqd_900_eco4.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_900_eco4; })
	$(call ci_step,cases-eco4,$(MAKE) --no-print-directory eco4-cases eco4-cases-released \
	  eco4-cases-released-case eco4-mutants ECO4_RUNNERS=simulator)
	$(call ci_step,edge-table-eco4,$(MAKE) --no-print-directory eco4-edge-table-same eco4-edge-table-case)
	$(call ci_step,four-state-case-eco4,$(MAKE) --no-print-directory eco4-four-state-case)
	$(call ci_step,function-voqd_eco5,{ $(MAKE) --no-print-directory eco5-design && \
	  signoff run signoff/voqd_eco5.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_eco5; })
	$(call ci_step,function-voqd_900_eco5,{ $(MAKE) --no-print-directory eco5-900-design && \
	  signoff run signoff/voqd_900_eco5.toml -j $(TOOL_THREADS) --only $(CI_BENCH) --out $(CI_DIR)/voqd_900_eco5; })
	$(call ci_step,depth6-eco5,$(MAKE) --no-print-directory -j 4 eco5-fwd6 eco5-fwd6-released)
	$(call ci_step,edge-table-eco5,$(MAKE) --no-print-directory eco5-edge-table-same)
	$(call ci_step,floorplan-cases,$(MAKE) --no-print-directory flow-cases)
	$(call ci_step,spare-cases,$(MAKE) --no-print-directory spare-cases)
	$(call ci_step,budget-model-cases,$(MAKE) --no-print-directory budget-model-cases)
	$(call ci_step,check-cases,$(MAKE) --no-print-directory check-cases)
	$(call ci_step,mask-layers-cases,$(MAKE) --no-print-directory mask-layers-cases)
	@echo "$$(grep -c '^pass' $(CI_DIR)/results) passed, $$(grep -c '^fail' $(CI_DIR)/results) failed"
	@! grep -q '^fail' $(CI_DIR)/results
