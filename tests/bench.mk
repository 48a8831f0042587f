# Testbench builds besides the one that sign-off runs

# Keep the including Makefile's default goal
BENCH_MK_GOAL := $(.DEFAULT_GOAL)

# Forwarding window at depth 6
# The test copy of the configuration package replaces the design's own. The
# random runs, the selector run and the reach_hold run, whose requests wait in
# the port register only below depth 8, must each end with BENCH PASS.
FWD6_PACKAGE := tests/cases/fwd_depth_6/voqd_config_pkg.sv
FWD6_MODELS := $(wildcard models/sram/*.sv models/cells/*.sv)
FWD6_RUNS := test=random,seed=1 test=random,seed=2 test=selector test=reach_hold

# fwd6_bench folder,design file,further prerequisites: the bench of a design file
# at depth 6, built with Verilator, at the design's own clock period
define fwd6_bench
$(1)/files.f: $(2) $(FWD6_PACKAGE) $(FWD6_MODELS) $(3) tests/bench.mk
	mkdir -p $$(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  files = [sys.argv[2] if f.endswith("/voqd_config_pkg.sv") else f for f in design["files"]]; \
	  print("\n".join(files + sys.argv[3:] + design["bench"]["files"]))' \
	  $(2) $(FWD6_PACKAGE) $(FWD6_MODELS) > $$@
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(2) > $(1)/period_ns

$(1)/voqd_tb: $(1)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module voqd_tb -j 4 -f $$< -Mdir $(1)/obj -o voqd_tb \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cp $(1)/obj/voqd_tb $$@
endef

# fwd6_runs folder,runs,label: each run must end with BENCH PASS
define fwd6_runs
	@failed=0; \
	for run in $(2); do \
	  log=$(1)/run_$$(echo $$run | tr ',=' '_-').log; \
	  $(1)/voqd_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$$(cat $(1)/period_ns) > $$log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $$log || ! grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "$(3): $$run failed ($$log)"; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; failed=1; \
	  else \
	    echo "$(3): $$run passed"; \
	  fi; \
	done; \
	exit $$failed
endef

FWD6_DIR := $(or $(BUILD),build)/sim-fwd6
$(eval $(call fwd6_bench,$(FWD6_DIR),design.json,$(wildcard rtl/*/*.sv tb/*.sv)))

.PHONY: sim-fwd6
sim-fwd6: $(FWD6_DIR)/voqd_tb
	$(call fwd6_runs,$(FWD6_DIR),$(FWD6_RUNS),sim-fwd6)

# Sustained rate against the transmitters' buffer
# The workload run at each buffer size in RATE_CAPACITIES, descriptors a
# plane, with each seed in RATE_SEEDS, on release 1.0's design. The bench's
# transmitters hold 64 unless the copy of the agents file says otherwise.
RATE_DIR := $(or $(BUILD),build)/rate_capacity
RATE_CAPACITIES := 32 40 48 56 64
RATE_SEEDS := 1 2 3 4 5
RATE_AGENTS := tb/voqd_agents.sv

$(RATE_DIR)/%/voqd_agents.sv: $(RATE_AGENTS) tests/bench.mk
	mkdir -p $(@D)
	sed 's/configure(64, 100, 100, 0);/configure($*, 100, 100, 0);/' $< > $@
	grep -q 'configure($*, 100, 100, 0);' $@ || { echo "rate-capacity: the buffer size did not apply"; exit 1; }

$(RATE_DIR)/%/voqd_tb: $(RATE_DIR)/%/voqd_agents.sv design.json $(FWD6_MODELS) $(wildcard rtl/*/*.sv tb/*.sv)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  bench = [sys.argv[1] if f.endswith("/voqd_agents.sv") else f for f in design["bench"]["files"]]; \
	  print("\n".join(design["files"] + sys.argv[2:] + bench))' $< $(FWD6_MODELS) > $(@D)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module voqd_tb -j 4 -f $(@D)/files.f -Mdir $(@D)/obj -o voqd_tb \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/voqd_tb $@

# A table of the cells in the 1,000 measured cycles; every run must pass
.PHONY: rate-capacity
rate-capacity: $(foreach size,$(RATE_CAPACITIES),$(RATE_DIR)/$(size)/voqd_tb)
	@failed=0; printf '%-8s' buffer > $(RATE_DIR)/table.txt; \
	for seed in $(RATE_SEEDS); do printf '%8s' "seed $$seed" >> $(RATE_DIR)/table.txt; done; echo >> $(RATE_DIR)/table.txt; \
	for size in $(RATE_CAPACITIES); do \
	  printf '%-8s' $$size >> $(RATE_DIR)/table.txt; \
	  for seed in $(RATE_SEEDS); do \
	    log=$(RATE_DIR)/$$size/seed_$$seed.log; \
	    $(RATE_DIR)/$$size/voqd_tb +test=workload +seed=$$seed +period_ns=1.25 > $$log 2>&1 || true; \
	    cells=$$(sed -n 's/^FIGURE cells_per_kcycle //p' $$log); \
	    if [[ -z "$$cells" ]] || ! grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	      echo "rate-capacity: buffer $$size seed $$seed failed ($$log)"; failed=1; cells=fail; \
	    fi; \
	    printf '%8s' $$cells >> $(RATE_DIR)/table.txt; \
	  done; echo >> $(RATE_DIR)/table.txt; \
	done; \
	cat $(RATE_DIR)/table.txt; exit $$failed

.DEFAULT_GOAL := $(BENCH_MK_GOAL)
