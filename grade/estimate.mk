# Timing estimate of the released layouts at the grade's period

ESTIMATE_DIR := $(GRADE_DIR)/estimate
ESTIMATE_PINS := grade/estimate_pins.csv
ESTIMATE_RUN := run 50, release 1.0's top (runs 32 and 34) at 1.111 ns
ESTIMATE_PERIOD_PS := 1111
ESTIMATE_CUT_PS := 69
ESTIMATE_WINDOW_PS := 20
ESTIMATE_STA_RUN ?= openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)

# Tops as name, top source and partition source
ESTIMATE_TOPS := release10=signoff:signoff release12=$(BUILD)/signoff/voqd_eco2:signoff

# estimate_flat name,top source,partition source,sdc,extra options
# The check fails wherever timing misses, which is the estimate's finding,
# so its status is not the target's. grade/estimate.py fails the target if
# a check did not reach its verdict.
define estimate_flat
	@mkdir -p $(ESTIMATE_DIR)/$(1)
	$(call check_python,flat_timing) --source $(2) --partition-source $(3) --build $(BUILD) \
	  --pnr "$(PNR_RUN)" --sdc '$(4)' --out $(ESTIMATE_DIR)/$(1) $(5) \
	  > $(ESTIMATE_DIR)/$(1)/flat.log 2>&1 || true
	@tail -n 1 $(ESTIMATE_DIR)/$(1)/flat.log
endef

.PHONY: grade-estimate
grade-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	$(PYTHON) grade/estimate_sdc.py --sdc constraints/plane_slice.sdc --period $(ESTIMATE_PERIOD_PS) \
	  --cut $(ESTIMATE_CUT_PS) --out $(ESTIMATE_DIR)/sdc
	$(call estimate_flat,flat_release10_900,signoff,signoff,constraints/voqd_900.{mode}.sdc,\
	  --pins $(ESTIMATE_PINS) --run-label "$(ESTIMATE_RUN)")
	$(call estimate_flat,flat_release12_900,$(BUILD)/signoff/voqd_eco2,signoff,constraints/voqd_900.{mode}.sdc,\
	  --pins $(ESTIMATE_DIR)/flat_release12_900/pins.csv)
	$(call estimate_flat,flat_release10_800,signoff,signoff,constraints/voqd.{mode}.sdc,)
	$(call estimate_flat,flat_release12_800,$(BUILD)/signoff/voqd_eco2,signoff,constraints/voqd.{mode}.sdc,)
	$(PYTHON) grade/estimate.py --build $(BUILD) --pnr "$(PNR_RUN)" --sta "$(ESTIMATE_STA_RUN)" \
	  --tops $(ESTIMATE_TOPS) --sdc 'constraints/voqd_900.{mode}.sdc' \
	  --partition-sdc '$(ESTIMATE_DIR)/sdc/plane_slice_estimate.{mode}.sdc' \
	  --flat release10=$(ESTIMATE_DIR)/flat_release10_900 release12=$(ESTIMATE_DIR)/flat_release12_900 \
	  --reference release10=$(ESTIMATE_DIR)/flat_release10_800 release12=$(ESTIMATE_DIR)/flat_release12_800 \
	  --window $(ESTIMATE_WINDOW_PS) --out $(ESTIMATE_DIR)/paths 2>&1 | tee $(ESTIMATE_DIR)/estimate.log
