# Mask layers changed between two layouts

BUILD ?= build
PYTHON ?= python3
MASK_LAYERS_BUILD ?= $(BUILD)/mask_layers
MASK_LAYERS = $(PYTHON) scripts/mask_layers.py $(if $(PLATFORM),--platform $(PLATFORM))

# The cases run on a small layout of two kit inverters, a via and a few
# wires that the target writes. A routed GDS such as
# MASK_CASES_BASE=$(BUILD)/voqd_900/final.gds runs them on the real top.
MASK_CASES_BASE ?=
MASK_CASES := $(MASK_LAYERS_BUILD)/cases
# M4 in the kit
MASK_CASE_LAYER := 40/0

MASK_EXPECT_same := changed layers: 0, instances changed: 0
MASK_EXPECT_extra_shape := changed layers: 1, instances changed: 0
MASK_EXPECT_moved := changed layers: 0, instances changed: 1

# mask_case name,pattern that one line of the list must match
define mask_case
	@list=$(MASK_CASES)/$(1).txt; log=$(MASK_CASES)/$(1).log; \
	if ! $(MASK_LAYERS) --base $(MASK_CASES)/base.gds --eco $(MASK_CASES)/$(1).gds --out $$list > $$log 2>&1; then \
	  echo "FAIL mask_$(1): exit status non-zero, see $$log"; echo fail >> $(MASK_CASES)/results; \
	elif [[ "$$(tail -n 1 $$list)" != "$(MASK_EXPECT_$(1))" ]]; then \
	  echo "FAIL mask_$(1): '$$(tail -n 1 $$list)', not '$(MASK_EXPECT_$(1))'"; echo fail >> $(MASK_CASES)/results; \
	elif [[ -n '$(2)' ]] && ! grep -Eq '$(2)' $$list; then \
	  echo "FAIL mask_$(1): no line matches '$(2)' in $$list"; echo fail >> $(MASK_CASES)/results; \
	else \
	  echo "PASS mask_$(1): $(MASK_EXPECT_$(1))$(if $(2), with $$(grep -E '$(2)' $$list | awk '{print $$1, $$2}'))"; \
	  echo pass >> $(MASK_CASES)/results; \
	fi
endef

.PHONY: mask-layers-cases
mask-layers-cases:
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	@$(MASK_LAYERS) --make-cases $(MASK_CASES) $(if $(MASK_CASES_BASE),--base $(MASK_CASES_BASE))
	@cp $(MASK_CASES)/base.gds $(MASK_CASES)/same.gds
	$(call mask_case,same)
	$(call mask_case,extra_shape,^[^# ]+ +$(MASK_CASE_LAYER) )
	$(call mask_case,moved)
	@if $(MASK_LAYERS) --base $(MASK_CASES)/base.gds --eco $(MASK_CASES)/missing.gds \
	    --out $(MASK_CASES)/missing.txt > $(MASK_CASES)/missing.log 2>&1; then \
	  echo "FAIL mask_missing: exit status 0 without an ECO file"; echo fail >> $(MASK_CASES)/results; \
	elif [[ -e $(MASK_CASES)/missing.txt ]]; then \
	  echo "FAIL mask_missing: a list was written"; echo fail >> $(MASK_CASES)/results; \
	else \
	  echo "PASS mask_missing: $$(tail -n 1 $(MASK_CASES)/missing.log)"; echo pass >> $(MASK_CASES)/results; \
	fi
	@echo "$$(grep -c pass $(MASK_CASES)/results || true) passed, $$(grep -c fail $(MASK_CASES)/results || true) failed"
	@! grep -q fail $(MASK_CASES)/results
