# Testbench builds besides the one that sign-off runs

# Keep the including Makefile's default goal
BENCH_MK_GOAL := $(.DEFAULT_GOAL)

# Forwarding window at depth 6
# The test copy of the configuration package replaces the design's own. The
# random runs, the selector run and the reach_hold run, whose requests wait in
# the port register only below depth 8, must each end with BENCH PASS.
FWD6_DIR := $(or $(BUILD),build)/sim-fwd6
FWD6_PACKAGE := tests/cases/fwd_depth_6/voqd_config_pkg.sv
FWD6_MODELS := $(wildcard models/sram/*.sv models/cells/*.sv)
FWD6_SOURCES := design.json $(FWD6_PACKAGE) $(FWD6_MODELS) $(wildcard rtl/*/*.sv tb/*.sv)
FWD6_RUNS := test=random,seed=1 test=random,seed=2 test=selector test=reach_hold
FWD6_PERIOD_NS := 1.25

$(FWD6_DIR)/files.f: $(FWD6_SOURCES) tests/bench.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  files = [sys.argv[1] if f.endswith("/voqd_config_pkg.sv") else f for f in design["files"]]; \
	  print("\n".join(files + sys.argv[2:] + design["bench"]["files"]))' \
	  $(FWD6_PACKAGE) $(FWD6_MODELS) > $@

$(FWD6_DIR)/voqd_tb: $(FWD6_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module voqd_tb -j 4 -f $< -Mdir $(FWD6_DIR)/obj -o voqd_tb \
	  > $(FWD6_DIR)/build.log 2>&1 || { tail -20 $(FWD6_DIR)/build.log; exit 1; }
	cp $(FWD6_DIR)/obj/voqd_tb $@

.PHONY: sim-fwd6
sim-fwd6: $(FWD6_DIR)/voqd_tb
	@failed=0; \
	for run in $(FWD6_RUNS); do \
	  log=$(FWD6_DIR)/run_$$(echo $$run | tr ',=' '_-').log; \
	  $(FWD6_DIR)/voqd_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(FWD6_PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $$log || ! grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "sim-fwd6: $$run failed ($$log)"; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; failed=1; \
	  else \
	    echo "sim-fwd6: $$run passed"; \
	  fi; \
	done; \
	exit $$failed

.DEFAULT_GOAL := $(BENCH_MK_GOAL)
