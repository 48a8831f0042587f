# Hand-off views of both levels for integration

# HANDOFF_SOURCE holds the layout and sign-off results, the live build by
# default. A saved copy of the same shape gives a hand-off without running
# the layout.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_LOGS ?= $(BUILD)/handoff_logs
HANDOFF_RUN ?= $(PNR_RUN)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Levels that go out, and the folder of each. The 900 MHz grade keeps the
# design names plane_slice and voqd, so its files go in a folder of their own
# under the same names as the 800 MHz files.
HANDOFF_LEVELS := $(BLOCKS) $(GRADE_BLOCKS) voqd_900_eco3 plane_slice_900_lp voqd_eco4 voqd_900_eco4 \
  voqd_eco5 voqd_900_eco5
HANDOFF_PARTITIONS := plane_slice plane_slice_900 plane_slice_900_lp
HANDOFF_TOPS := voqd voqd_900 voqd_900_eco3 voqd_eco4 voqd_900_eco4 voqd_eco5 voqd_900_eco5
HANDOFF_GRADE_DIR := $(HANDOFF_DIR)/grade_900
HANDOFF_FOLDER_plane_slice := $(HANDOFF_DIR)
HANDOFF_FOLDER_voqd := $(HANDOFF_DIR)
HANDOFF_FOLDER_plane_slice_900 := $(HANDOFF_GRADE_DIR)
HANDOFF_FOLDER_voqd_900 := $(HANDOFF_GRADE_DIR)

# ECO 3's top is the grade top's layout after the ECO, with the grade's
# constraints, in a folder of its own with the list of masks it changed
HANDOFF_FOLDER_voqd_900_eco3 := $(HANDOFF_GRADE_DIR)/eco3
HANDOFF_LAYOUT_voqd_900_eco3 := voqd_900
HANDOFF_SDC_voqd_900_eco3 := voqd_900
DESIGN_TOP_voqd_900_eco3 := voqd

# The low-power partition is timed with the grade's frozen constraint set.
# Its top is ECO 3's database unchanged, so of the top only the GDS
# streamed with the new partition and the DEF go in its folder.
HANDOFF_FOLDER_plane_slice_900_lp := $(HANDOFF_GRADE_DIR)/low_power
HANDOFF_SDC_plane_slice_900_lp := plane_slice_900
HANDOFF_LOW_POWER_TOP := voqd_900_lp

# ECO 4's tops (release 1.6) go out as the ECO left each, with the top's
# constraints and the list of masks it changed, in a folder of their own.
# The 900 MHz one holds the low-power partition and is timed on its views.
HANDOFF_FOLDER_voqd_eco4 := $(HANDOFF_DIR)/eco4
HANDOFF_LAYOUT_voqd_eco4 := voqd
HANDOFF_SDC_voqd_eco4 := voqd
DESIGN_TOP_voqd_eco4 := voqd
HANDOFF_FOLDER_voqd_900_eco4 := $(HANDOFF_GRADE_DIR)/eco4
HANDOFF_LAYOUT_voqd_900_eco4 := voqd_900
HANDOFF_SDC_voqd_900_eco4 := voqd_900
DESIGN_TOP_voqd_900_eco4 := voqd

# ECO 5's tops (release 1.7) go out the same way
HANDOFF_FOLDER_voqd_eco5 := $(HANDOFF_DIR)/eco5
HANDOFF_LAYOUT_voqd_eco5 := voqd
HANDOFF_SDC_voqd_eco5 := voqd
DESIGN_TOP_voqd_eco5 := voqd
HANDOFF_FOLDER_voqd_900_eco5 := $(HANDOFF_GRADE_DIR)/eco5
HANDOFF_LAYOUT_voqd_900_eco5 := voqd_900
HANDOFF_SDC_voqd_900_eco5 := voqd_900
DESIGN_TOP_voqd_900_eco5 := voqd

# handoff_layout level: the build folder of a level's layout
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(1))
# handoff_sdc level: the name of a level's constraint files
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),$(1))

# handoff_name level: a level's files in the hand-off, less the extension
handoff_name = $(HANDOFF_FOLDER_$(1))/$(call design_top,$(1))

# The integrator has no /opt/signoff, so each mode's constraints are written
# again with the helper's calls resolved on the hand-off's own netlist and
# parasitics. The source files go out beside them.
handoff_source_sdc = constraints/$(call handoff_sdc,$(1)).sdc \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(call handoff_sdc,$(1)).$(mode).sdc)
PYTHON ?= python3
RESOLVE_SDC := $(PYTHON) scripts/resolve_sdc.py

# Layout of each level that goes out, and the sign-off run that judged it.
# The top goes out as ECO 2 left it (release 1.2); the partition as release
# 1.0 built it. HANDOFF_STAGE_voqd=eco HANDOFF_SIGNOFF_voqd=voqd_eco gives
# release 1.1's top, and final with voqd release 1.0's. Both levels of the
# 900 MHz grade go out as their own flow built them, and the grade top also
# as ECO 3 left it (release 1.4). The low-power partition (release 1.5)
# goes out as its own flow built it.
HANDOFF_STAGE_plane_slice ?= final
HANDOFF_SIGNOFF_plane_slice ?= plane_slice
HANDOFF_STAGE_voqd ?= eco2
HANDOFF_SIGNOFF_voqd ?= voqd_eco2
HANDOFF_STAGE_plane_slice_900 ?= final
HANDOFF_SIGNOFF_plane_slice_900 ?= plane_slice_900
HANDOFF_STAGE_voqd_900 ?= final
HANDOFF_SIGNOFF_voqd_900 ?= voqd_900
HANDOFF_STAGE_voqd_900_eco3 ?= eco3
HANDOFF_SIGNOFF_voqd_900_eco3 ?= voqd_900_eco3
HANDOFF_STAGE_plane_slice_900_lp ?= final
HANDOFF_SIGNOFF_plane_slice_900_lp ?= plane_slice_900_lp
HANDOFF_STAGE_voqd_eco4 ?= eco4
HANDOFF_SIGNOFF_voqd_eco4 ?= voqd_eco4
HANDOFF_STAGE_voqd_900_eco4 ?= eco4
HANDOFF_SIGNOFF_voqd_900_eco4 ?= voqd_900_eco4
HANDOFF_STAGE_voqd_eco5 ?= eco5
HANDOFF_SIGNOFF_voqd_eco5 ?= voqd_eco5
HANDOFF_STAGE_voqd_900_eco5 ?= eco5
HANDOFF_SIGNOFF_voqd_900_eco5 ?= voqd_900_eco5

# The layout is brought up to date only from the live build
HANDOFF_NEEDS := $(if $(filter $(BUILD),$(HANDOFF_SOURCE)),$(addprefix gds-,$(BLOCKS)) abstract-plane_slice \
  $(if $(filter eco eco2,$(HANDOFF_STAGE_voqd)),gds-$(HANDOFF_STAGE_voqd)) \
  $(addprefix gds-,$(GRADE_BLOCKS)) abstract-plane_slice_900 gds-eco3 eco3-masks \
  gds-plane_slice_900_lp abstract-plane_slice_900_lp gds-$(HANDOFF_LOW_POWER_TOP) \
  gds-eco4 eco4-masks gds-eco4-900 eco4-900-masks gds-eco5 eco5-masks gds-eco5-900 eco5-900-masks)

# Views of each level
# The grade's top is timed on the grade partition's own abstract and models.
HANDOFF_LEFS_plane_slice := $(PLATFORM)/lef/fakeregfile_128x64.lef
HANDOFF_LEFS_voqd := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(HANDOFF_DIR)/plane_slice.lef
HANDOFF_LIBS_plane_slice := $(KIT_LIB)/fakeregfile_128x64.lib
HANDOFF_LIBS_voqd := $(SRAM_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/plane_slice_$(corner).lib)
HANDOFF_LEFS_plane_slice_900 := $(HANDOFF_LEFS_plane_slice)
HANDOFF_LEFS_voqd_900 := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(HANDOFF_FOLDER_plane_slice_900)/plane_slice.lef
HANDOFF_LIBS_plane_slice_900 := $(HANDOFF_LIBS_plane_slice)
HANDOFF_LIBS_voqd_900 := $(SRAM_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_FOLDER_plane_slice_900)/plane_slice_$(corner).lib)
HANDOFF_LEFS_voqd_900_eco3 := $(HANDOFF_LEFS_voqd_900)
HANDOFF_LIBS_voqd_900_eco3 := $(HANDOFF_LIBS_voqd_900)
HANDOFF_LEFS_plane_slice_900_lp := $(HANDOFF_LEFS_plane_slice)
HANDOFF_LIBS_plane_slice_900_lp := $(HANDOFF_LIBS_plane_slice)
HANDOFF_LEFS_voqd_eco4 := $(HANDOFF_LEFS_voqd)
HANDOFF_LIBS_voqd_eco4 := $(HANDOFF_LIBS_voqd)
HANDOFF_LEFS_voqd_900_eco4 := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(HANDOFF_FOLDER_plane_slice_900_lp)/plane_slice.lef
HANDOFF_LIBS_voqd_900_eco4 := $(SRAM_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_FOLDER_plane_slice_900_lp)/plane_slice_$(corner).lib)
HANDOFF_LEFS_voqd_eco5 := $(HANDOFF_LEFS_voqd)
HANDOFF_LIBS_voqd_eco5 := $(HANDOFF_LIBS_voqd)
HANDOFF_LEFS_voqd_900_eco5 := $(HANDOFF_LEFS_voqd_900_eco4)
HANDOFF_LIBS_voqd_900_eco5 := $(HANDOFF_LIBS_voqd_900_eco4)

# resolve_words level: the hand-off database and source constraints of a level
resolve_words = --block $(call design_top,$(1)) --root $(HANDOFF_DIR) --platform $(PLATFORM) --pnr "$(HANDOFF_RUN)" \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_FOLDER_$(1))/constraints/source/$(call handoff_sdc,$(1)).$(mode).sdc) \
  --netlist $(call handoff_name,$(1)).v \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(call handoff_name,$(1))_$(corner).spef) \
  $(addprefix --lef ,$(HANDOFF_LEFS_$(1))) $(addprefix --liberty ,$(HANDOFF_LIBS_$(1)))

# Bad inputs of the resolver, timed on the small partition netlist of the
# hierarchy cases. check-cases runs the first one as well.
RESOLVE_SDC_CASES := unknown_clock unknown_helper unbalanced
RESOLVE_SDC_MESSAGE_unknown_clock := at_mean_arrival core_clk: no clock of that name exists
RESOLVE_SDC_MESSAGE_unknown_helper := clock_arrival::sinks is a helper call that resolve_sdc does not know
RESOLVE_SDC_MESSAGE_unbalanced := resolve_sdc_unbalanced.sdc:5: missing close-brace

# resolve_sdc_case name,folder
resolve_sdc_case = $(RESOLVE_SDC) resolve --block plane_slice --platform $(PLATFORM) \
  --pnr "$(PNR_RUN)" --sdc func=tests/cases/resolve_sdc_$(1).sdc \
  --netlist tests/cases/check_hierarchy_partition.v --spef tests/cases/check_hierarchy_partition.spef \
  --out $(2) --work $(2)

.PHONY: handoff handoff-views handoff-sdc check-handoff
handoff: $(HANDOFF_NEEDS)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory check-handoff
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR), $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files"

# The sign-off extracts the parasitics again from the final DEF, so they
# must be newer than it
handoff-views:
	@$(foreach level,$(HANDOFF_LEVELS),for corner in $(HANDOFF_CORNERS); do \
	    spef=$(HANDOFF_SOURCE)/signoff/$(HANDOFF_SIGNOFF_$(level))/parasitics/$$corner.spef; \
	    if [[ ! -s $$spef ]]; then echo "handoff: no $$corner parasitics of $(level) in $$spef" >&2; exit 1; fi; \
	    if [[ $(HANDOFF_SOURCE)/$(call handoff_layout,$(level))/$(HANDOFF_STAGE_$(level)).def -nt $$spef ]]; then \
	      echo "handoff: $$spef is older than the layout of $(level), so the sign-off must run again" >&2; exit 1; \
	    fi; \
	  done;)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(sort $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FOLDER_$(level))/constraints/source)) $(HANDOFF_LOGS)
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_SOURCE)/$(call handoff_layout,$(level))/$(HANDOFF_STAGE_$(level)).gds \
	    $(call handoff_name,$(level)).gds && \
	  cp $(HANDOFF_SOURCE)/$(call handoff_layout,$(level))/$(HANDOFF_STAGE_$(level)).v $(call handoff_name,$(level)).v && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SOURCE)/signoff/$(HANDOFF_SIGNOFF_$(level))/parasitics/$(corner).spef \
	    $(call handoff_name,$(level))_$(corner).spef &&)) true
	$(foreach level,$(HANDOFF_PARTITIONS),cp $(HANDOFF_SOURCE)/$(level)/plane_slice.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE)/$(level)/plane_slice_$(corner).lib) $(HANDOFF_FOLDER_$(level))/ &&) true
	$(foreach level,$(HANDOFF_TOPS),cp $(HANDOFF_SOURCE)/$(call handoff_layout,$(level))/$(HANDOFF_STAGE_$(level)).odb \
	    $(call handoff_name,$(level)).odb && \
	  cp $(HANDOFF_SOURCE)/$(call handoff_layout,$(level))/$(HANDOFF_STAGE_$(level)).def $(call handoff_name,$(level)).def &&) true
	cp $(HANDOFF_SOURCE)/voqd_900/eco3_mask_layers.txt $(HANDOFF_FOLDER_voqd_900_eco3)/mask_layers.txt
	cp $(HANDOFF_SOURCE)/voqd/eco4_mask_layers.txt $(HANDOFF_FOLDER_voqd_eco4)/mask_layers.txt
	cp $(HANDOFF_SOURCE)/voqd_900/eco4_mask_layers.txt $(HANDOFF_FOLDER_voqd_900_eco4)/mask_layers.txt
	cp $(HANDOFF_SOURCE)/voqd/eco5_mask_layers.txt $(HANDOFF_FOLDER_voqd_eco5)/mask_layers.txt
	cp $(HANDOFF_SOURCE)/voqd_900/eco5_mask_layers.txt $(HANDOFF_FOLDER_voqd_900_eco5)/mask_layers.txt
	cp $(HANDOFF_SOURCE)/plane_slice_900_lp/scan_chains.txt $(call handoff_name,plane_slice_900_lp)_scan_chains.txt
	cp $(HANDOFF_SOURCE)/$(HANDOFF_LOW_POWER_TOP)/final.gds $(HANDOFF_FOLDER_plane_slice_900_lp)/voqd.gds
	cp $(HANDOFF_SOURCE)/$(HANDOFF_LOW_POWER_TOP)/final.def $(HANDOFF_FOLDER_plane_slice_900_lp)/voqd.def
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_source_sdc,$(level)) $(HANDOFF_FOLDER_$(level))/constraints/source/ &&) true

handoff-sdc:
	$(foreach level,$(HANDOFF_LEVELS),$(RESOLVE_SDC) resolve $(call resolve_words,$(level)) \
	  --out $(HANDOFF_FOLDER_$(level))/constraints --work $(HANDOFF_LOGS)/$(level) &&) true

# Every check runs to its verdict, and the target fails at the end if any
# failed. A check that ends without one, or exits with an error after a
# PASS line, counts as failed. The resolver names a level by its design, so
# the verdicts of the grade and the low-power partition are renamed after
# their levels.
check-handoff:
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_LOGS)/results
	@$(foreach level,$(HANDOFF_LEVELS),log=$(HANDOFF_LOGS)/check_$(level).log; \
	  if $(RESOLVE_SDC) check $(call resolve_words,$(level)) --resolved $(HANDOFF_FOLDER_$(level))/constraints \
	    --work $(HANDOFF_LOGS)/$(level) --report $(HANDOFF_LOGS)/slack_$(level).txt > $$log 2>&1; \
	  then status=0; else status=$$?; fi; \
	  line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1 || true); \
	  $(if $(DESIGN_TOP_$(level)),line=$${line/ $(DESIGN_TOP_$(level)):/ $(level):};) \
	  if [[ -z "$$line" ]]; then line="FAIL resolved SDC of $(level): no verdict, see $$log"; \
	  elif [[ $$status -ne 0 && $$line == PASS* ]]; then line="FAIL resolved SDC of $(level): exit status $$status, see $$log"; fi; \
	  echo "$$line" | tee -a $(HANDOFF_LOGS)/results;)
	@$(foreach case,$(RESOLVE_SDC_CASES),log=$(HANDOFF_LOGS)/case_$(case).log; \
	  if $(call resolve_sdc_case,$(case),$(HANDOFF_LOGS)/cases/$(case)) > $$log 2>&1; then \
	    echo "FAIL resolve_sdc_$(case): the resolver passed" | tee -a $(HANDOFF_LOGS)/results; \
	  elif grep -q -- "$(RESOLVE_SDC_MESSAGE_$(case))" $$log; then \
	    echo "PASS resolve_sdc_$(case): failed as it should" | tee -a $(HANDOFF_LOGS)/results; \
	  else \
	    echo "FAIL resolve_sdc_$(case): failed without '$(RESOLVE_SDC_MESSAGE_$(case))'" \
	      | tee -a $(HANDOFF_LOGS)/results; \
	  fi;)
	@$(foreach level,$(HANDOFF_LEVELS),if [[ -s $(HANDOFF_LOGS)/slack_$(level).txt ]]; then \
	  echo "slack of $(level):"; cat $(HANDOFF_LOGS)/slack_$(level).txt; fi;)
	@echo "$$(grep -c '^PASS' $(HANDOFF_LOGS)/results || true) passed, $$(grep -c '^FAIL' $(HANDOFF_LOGS)/results || true) failed"
	@! grep -q '^FAIL' $(HANDOFF_LOGS)/results

# Checksum table for doc/handoff.rst, from the last hand-off. HANDOFF_RUNS
# names the sign-off runs that judged its layout.
HANDOFF_RUNS ?= the last sign-off runs
.PHONY: handoff-manifest
handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/SHA256SUMS --commit "$$(git rev-parse --short HEAD)" \
	  --runs "$(HANDOFF_RUNS)" --out doc/handoff_manifest.rst
