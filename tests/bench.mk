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
# plane, with each seed in RATE_SEEDS, on release 1.0's design (the request
# path and the transmitters' rules are the same in every release), and once
# more with a window of RATE_LONG_CYCLES at the first seed. The copies of the
# bench carry tests/cases/rate_capacity/window.patch, which adds to the
# workload's figures the transmitters' departures in the window, what they
# hold at its ends and the cycles in which a working transmitter held
# nothing; the agents file's copy sets the buffer size.
RATE_DIR := $(or $(BUILD),build)/rate_capacity
RATE_CAPACITIES := 20 24 28 32 40 48 56 64
RATE_SEEDS := $(shell seq 1 30)
RATE_LONG_CYCLES := 20000
RATE_PATCH := tests/cases/rate_capacity/window.patch

$(RATE_DIR)/source/tb/voqd_tb.sv: tb/voqd_tb.sv tb/voqd_agents.sv $(RATE_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp tb/voqd_tb.sv tb/voqd_agents.sv $(@D)/
	cd $(RATE_DIR)/source && patch -s -p1 < $(CURDIR)/$(RATE_PATCH)

$(RATE_DIR)/%/voqd_agents.sv: $(RATE_DIR)/source/tb/voqd_tb.sv tests/bench.mk
	mkdir -p $(@D)
	sed 's/configure(64, 100, 100, 0);/configure($*, 100, 100, 0);/' $(RATE_DIR)/source/tb/voqd_agents.sv > $@
	grep -q 'configure($*, 100, 100, 0);' $@ || { echo "rate-capacity: the buffer size did not apply"; exit 1; }

$(RATE_DIR)/%/voqd_tb: $(RATE_DIR)/%/voqd_agents.sv design.json $(FWD6_MODELS) $(wildcard rtl/*/*.sv tb/*.sv)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  swap = {"voqd_agents.sv": sys.argv[1], "voqd_tb.sv": sys.argv[2]}; \
	  bench = [swap.get(f.rsplit("/", 1)[-1], f) for f in design["bench"]["files"]]; \
	  print("\n".join(design["files"] + sys.argv[3:] + bench))' $< $(RATE_DIR)/source/tb/voqd_tb.sv $(FWD6_MODELS) > $(@D)/files.f
	grep -q '^$(RATE_DIR)/source/tb/voqd_tb.sv$$' $(@D)/files.f || { echo "rate-capacity: the bench's copy is not in the file list"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module voqd_tb -j 4 -f $(@D)/files.f -Mdir $(@D)/obj -o voqd_tb \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/voqd_tb $@

# The tables of runs/rate_capacity.rst; every run must end with BENCH PASS
# and report every figure
.PHONY: rate-capacity
rate-capacity: $(foreach size,$(RATE_CAPACITIES),$(RATE_DIR)/$(size)/voqd_tb)
	python3 tests/rate_capacity.py --dir $(RATE_DIR) --sizes $(RATE_CAPACITIES) \
	  --seeds $(RATE_SEEDS) --long-cycles $(RATE_LONG_CYCLES) --jobs 8

# AXI4-Lite read test at the ports of voqd (tests/axi_read/voqd_axi_read_tb.sv)
# The master drives a fresh value on axi_araddr from the edge at which the
# slave takes a read until the response, and every read must answer for the
# address taken at its handshake. Each run must end with AXI READ PASS.
AXI_READ_DIR := $(or $(BUILD),build)/axi_read
AXI_READ_TEST := tests/axi_read/voqd_axi_read_tb.sv
AXI_READ_RUNS := seed=1 seed=2 seed=3
AXI_READ_PASS := AXI READ PASS
AXI_READ_FAIL := AXI READ FAIL

# axi_read_build,folder,tree: the test on the design file's sources under tree,
# built with Verilator, at the design's own clock period
define axi_read_build
	python3 -c 'import json, sys; design = json.load(open("design.json")); tree = sys.argv[1]; \
	  print("\n".join([tree + "/" + f for f in design["files"]] + sys.argv[2:]))' \
	  $(2) $(FWD6_MODELS) $(AXI_READ_TEST) > $(1)/files.f
	python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' > $(1)/period_ns
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module voqd_axi_read_tb -j 4 -f $(1)/files.f -Mdir $(1)/obj -o voqd_axi_read_tb \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cp $(1)/obj/voqd_axi_read_tb $(1)/voqd_axi_read_tb
endef

# axi_read_judge,folder,runs,pattern,label: each run must fail with the
# pattern, or with no pattern given, pass
define axi_read_judge
	for run in $(2); do \
	  log=$(1)/run_$$(echo $$run | tr ',=' '_-').log; \
	  $(1)/voqd_axi_read_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$$(cat $(1)/period_ns) > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [[ -z '$(3)' ]]; then \
	    if grep -q '$(AXI_READ_FAIL)' $$log || [[ "$$last" != "$(AXI_READ_PASS)"* ]]; then \
	      echo "FAIL $(4): $$run did not pass ($$log)"; grep -m 1 '$(AXI_READ_FAIL)' $$log || tail -n 3 $$log; failed=1; \
	    else \
	      echo "PASS $(4): $$run passed: $$last"; \
	    fi; \
	  elif ! grep -q '$(AXI_READ_FAIL)' $$log || [[ "$$last" == "$(AXI_READ_PASS)"* ]]; then \
	    echo "FAIL $(4): $$run passed, where the fault should fail it ($$log)"; failed=1; \
	  elif ! grep -q -m 1 '$(3)' $$log; then \
	    echo "FAIL $(4): $$run failed without the fault's message ($$log)"; grep -m 1 '$(AXI_READ_FAIL)' $$log; failed=1; \
	  else \
	    echo "PASS $(4): $$run failed: $$(grep -m 1 '$(3)' $$log)"; \
	  fi; \
	done;
endef

$(AXI_READ_DIR)/design/voqd_axi_read_tb: design.json $(FWD6_MODELS) $(wildcard rtl/*/*.sv) $(AXI_READ_TEST) tests/bench.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(call axi_read_build,$(@D),.)

.PHONY: axi-read
axi-read: $(AXI_READ_DIR)/design/voqd_axi_read_tb
	@failed=0; \
	$(call axi_read_judge,$(AXI_READ_DIR)/design,$(AXI_READ_RUNS),,axi_read) \
	exit $$failed

# One-line faults that the AXI4-Lite read test must find at the ports of voqd
# Each fault goes into a copy of the RTL, where its edit must change its one
# line, and the test is built on the copy at the design's own clock. Each of
# the fault's runs must end with AXI READ FAIL and a message that matches the
# fault's pattern. The same runs on a build of the unchanged RTL by the same
# command must pass.
#
# read_address_load: the AXI4-Lite slave loads the read address in every
# cycle but the one in which it takes a read, so a read that lasts more than
# one cycle (a reach word, which waits for the reach table's read port) acts
# on whatever the master drives on axi_araddr after the handshake.
RTL_FAULTS := read_address_load
RTL_FAULT_FILE_read_address_load := rtl/voqd/voqd_axi_slave.sv
RTL_FAULT_EDIT_read_address_load := 112s/^    if (read_taken) begin$$/    if (!(read_taken)) begin/
RTL_FAULT_RUNS_read_address_load := $(AXI_READ_RUNS)
RTL_FAULT_MESSAGE_read_address_load := AXI READ FAIL: cycle [0-9]*: read of 0x[0-9a-f]* (address taken in cycle [0-9]*) returned
RTL_FAULT_DIR := $(AXI_READ_DIR)/faults

$(RTL_FAULT_DIR)/%/voqd_axi_read_tb: design.json $(FWD6_MODELS) $(wildcard rtl/*/*.sv) $(AXI_READ_TEST) tests/bench.mk
	@[[ -n "$(RTL_FAULT_FILE_$*)" ]] || { echo "rtl-faults: no fault named $*"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/tree
	cp -r rtl $(@D)/tree/
	sed -i '$(RTL_FAULT_EDIT_$*)' $(@D)/tree/$(RTL_FAULT_FILE_$*)
	@changed=$$(diff $(RTL_FAULT_FILE_$*) $(@D)/tree/$(RTL_FAULT_FILE_$*) | grep -c '^>' || true); \
	if [[ $$changed != 1 ]]; then echo "rtl-faults: $*: the edit changed $$changed lines, not one"; exit 1; fi
	$(call axi_read_build,$(@D),$(@D)/tree)

.PHONY: rtl-faults
rtl-faults: $(AXI_READ_DIR)/design/voqd_axi_read_tb $(foreach fault,$(RTL_FAULTS),$(RTL_FAULT_DIR)/$(fault)/voqd_axi_read_tb)
	@failed=0; \
	$(foreach fault,$(RTL_FAULTS),$(call axi_read_judge,$(AXI_READ_DIR)/design,$(RTL_FAULT_RUNS_$(fault)),,rtl_fault_$(fault)_design) \
	  $(call axi_read_judge,$(RTL_FAULT_DIR)/$(fault),$(RTL_FAULT_RUNS_$(fault)),$(RTL_FAULT_MESSAGE_$(fault)),rtl_fault_$(fault))) \
	exit $$failed

.DEFAULT_GOAL := $(BENCH_MK_GOAL)
