# ECO 4: the AXI reset's assertion at the run synchronizer against the AXI readies, on both tops

ECO4_RACE_SCRIPT := eco/reset_race.tcl
ECO4_RACE_WORK ?= $(BUILD)/eco4_race
# With signoff each corner's parasitics come from the top's sign-off run
# where that run is newer than the database, and with layout from the layout
ECO4_RACE_PARASITICS ?= signoff

# eco4_race_run block,sdc,views,corner,parasitics,report[,more variables]
eco4_race_run = FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) DESIGN_TOP=voqd SDC=$(2) \
  RACE_PARTITION_VIEWS=$(3) CORNER=$(4) RACE_STAGE=eco4 RACE_SPEF=$(5) RACE_REPORT=$(6) $(7) \
  $(PNR_RUN) $(ECO4_RACE_SCRIPT)

# eco4_race_top block,sdc,views,sign-off run: both corners of one top
define eco4_race_top
for corner in SS FF; do \
  spef=$(BUILD)/signoff/$(4)/parasitics/$$corner.spef; \
  if [[ "$(ECO4_RACE_PARASITICS)" != signoff || ! $$spef -nt $(BUILD)/$(1)/eco4.odb ]]; then \
    spef=$(BUILD)/$(1)/eco4.spef; \
  fi; \
  $(call eco4_race_run,$(1),$(2),$(3),$$corner,$$spef,$(ECO4_RACE_WORK)/$(1)_$$corner.txt) \
    > $(ECO4_RACE_WORK)/$(1)_$$corner.log 2>&1 || { tail -n 20 $(ECO4_RACE_WORK)/$(1)_$$corner.log; exit 1; }; \
  cat $(ECO4_RACE_WORK)/$(1)_$$corner.txt; echo; \
done
endef

.PHONY: eco4-reset-race eco4-reset-race-case
eco4-reset-race: $(BUILD)/voqd/eco4.odb $(BUILD)/voqd_900/eco4.odb $(ECO4_RACE_SCRIPT)
	@mkdir -p $(ECO4_RACE_WORK)
	@$(call eco4_race_top,voqd,constraints/voqd.func.sdc,$(BUILD)/plane_slice,voqd_eco4)
	@$(call eco4_race_top,voqd_900,constraints/voqd_900.func.sdc,$(BUILD)/plane_slice_900_lp,voqd_900_eco4)

# The RTL's name of the sampler, which synthesis changed, must stop the run,
# and so must the 800 MHz top's parasitics on the 900 MHz top
ECO4_RACE_CASE := $(ECO4_RACE_WORK)/case
eco4-reset-race-case: $(BUILD)/voqd/eco4.odb $(BUILD)/voqd_900/eco4.odb $(ECO4_RACE_SCRIPT)
	@mkdir -p $(ECO4_RACE_CASE)
	@if $(call eco4_race_run,voqd,constraints/voqd.func.sdc,$(BUILD)/plane_slice,SS,$(BUILD)/voqd/eco4.spef,$(ECO4_RACE_CASE)/pin.txt,RACE_SAMPLER=u_clock_reset.u_axi_run_sync.meta) \
	    > $(ECO4_RACE_CASE)/pin.log 2>&1; then \
	  echo "FAIL eco4_reset_race_case: the run passed without the sampler's pin"; exit 1; \
	elif grep -q 'no path from axi_rst_n to u_clock_reset.u_axi_run_sync.meta/D' $(ECO4_RACE_CASE)/pin.log; then \
	  echo "PASS eco4_reset_race_case: the run stops at the missing pin"; \
	else \
	  tail -n 5 $(ECO4_RACE_CASE)/pin.log; \
	  echo "FAIL eco4_reset_race_case: stopped without naming the pin"; exit 1; \
	fi
	@if $(call eco4_race_run,voqd_900,constraints/voqd_900.func.sdc,$(BUILD)/plane_slice_900_lp,SS,$(BUILD)/voqd/eco4.spef,$(ECO4_RACE_CASE)/parasitics.txt) \
	    > $(ECO4_RACE_CASE)/parasitics.log 2>&1; then \
	  echo "FAIL eco4_reset_race_case: the run passed with another top's parasitics"; exit 1; \
	elif grep -q 'eco4.spef does not fit eco4' $(ECO4_RACE_CASE)/parasitics.log; then \
	  echo "PASS eco4_reset_race_case: the run stops at another top's parasitics"; \
	else \
	  tail -n 5 $(ECO4_RACE_CASE)/parasitics.log; \
	  echo "FAIL eco4_reset_race_case: stopped without naming the parasitics"; exit 1; \
	fi
