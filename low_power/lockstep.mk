# Lockstep bench of the low-power partition against the released partition

# Keep the including Makefile's default goal
LOCKSTEP_MK_GOAL := $(.DEFAULT_GOAL)

LOCKSTEP_DIR := $(or $(BUILD),build)/lp_lockstep
LOCKSTEP_BENCH := tests/low_power/lockstep_tb.sv
LOCKSTEP_RENAME := tests/low_power/rename_released.py
LOCKSTEP_LP_DESIGN := designs/plane_slice_lp.json
LOCKSTEP_RELEASED := $(wildcard rtl/plane_slice/*.sv) rtl/common/sram_128x64.sv
LOCKSTEP_PACKAGE := rtl/common/voqd_config_pkg.sv
LOCKSTEP_SRAM_MODEL := models/sram/fakeregfile_128x64.sv
LOCKSTEP_GATE_MODEL := models/cells/ICGx1_ASAP7_75t_L.sv
LOCKSTEP_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --top-module lockstep_tb -j 4

# Runs: words joined by commas, each a plusarg of the bench but start=,
# which sets the start state of both partitions. Seed 6 starts from random
# register and SRAM contents and seed 7 from all ones, both compared from
# the end of the first sweep. Seed 8 inverts one stored bit of word 37 in
# every array of both partitions, looks up that word's destinations often
# and must see backlog_parity rise. Seeds 9 and 10 go beyond the top's own
# traffic, with lookups during the sweeps and scan_en toggling, which both
# partitions must still answer alike.
LOCKSTEP_CYCLES := 100000
LOCKSTEP_RUNS := seed=1 seed=2 seed=3 seed=4 seed=5 \
  seed=6,start=random,compare_after_sweep \
  seed=7,start=ones,compare_after_sweep \
  seed=8,regfile_flip=*array*:37:3:1000,hot_word=37,expect_parity \
  seed=9,sweep_lookups,scan_toggle seed=10,sweep_lookups

# Modules whose state start= sets
LOCKSTEP_STARTED := plane_slice released_plane_slice

# A netlist of the low-power partition in place of its RTL:
#   make lp-lockstep LOCKSTEP_NETLIST="build/plane_slice_900_lp/synth.v"
# The kit's cell models come from the platform at run time.
LOCKSTEP_NETLIST ?=
LOCKSTEP_NAME := $(if $(LOCKSTEP_NETLIST),netlist_$(subst /,_,$(basename $(firstword $(LOCKSTEP_NETLIST)))),rtl)
LOCKSTEP_NETLIST_ARGS := netlist $(if $(filter %final.v,$(LOCKSTEP_NETLIST)),skip_scan_out)

# Released partition, every module renamed
$(LOCKSTEP_DIR)/released/files.f: $(LOCKSTEP_RELEASED) $(LOCKSTEP_RENAME)
	python3 $(LOCKSTEP_RENAME) --out $(@D) --list $@ $(LOCKSTEP_RELEASED)

# Kit cell models for a netlist, in every Vt flavour. The simulator takes
# the kit's own flops. Verilator needs models written for it.
$(LOCKSTEP_DIR)/kit_cells/cells.f: tests/low_power/cell_models.py
	python3 tests/low_power/cell_models.py --kit-sequential --out $(@D)

$(LOCKSTEP_DIR)/cells/cells.f: tests/low_power/cell_models.py
	python3 tests/low_power/cell_models.py --out $(@D)

# lockstep_files,folder,low-power file list[,package]: the bench's file list,
# with the configuration package given or the design's own
define lockstep_files
	mkdir -p $(1)
	{ echo $(abspath $(or $(3),$(LOCKSTEP_PACKAGE))); cat $(2); cat $(LOCKSTEP_DIR)/released/files.f; \
	  echo $(abspath $(LOCKSTEP_SRAM_MODEL)); echo $(abspath $(LOCKSTEP_BENCH)); } > $(1)/files.f
endef

# lockstep_verilator_build,folder,cell list: Verilator's build of the
# folder's file list, in folder/verilator
define lockstep_verilator_build
	mkdir -p $(1)/verilator
	cat $(1)/files.f $(2) > $(1)/verilator/files.f
	$(LOCKSTEP_VERILATOR) -f $(1)/verilator/files.f -Mdir $(1)/verilator/obj -o lockstep_tb \
	  > $(1)/verilator/build.log 2>&1 || { tail -20 $(1)/verilator/build.log; exit 1; }
	cp $(1)/verilator/obj/lockstep_tb $(1)/verilator/lockstep_tb
endef

# Run commands. Both take the run's words from the shell variables seed,
# start and plusargs, and write to log.

# lockstep_sim,folder,cell list: a run in the simulator
lockstep_sim = case "$$start" in \
	    random) options="$(call SIM_RANDOM_START,$$seed,$(LOCKSTEP_STARTED))" ;; \
	    ones) options="$(call SIM_ONES_START,$(LOCKSTEP_STARTED))" ;; \
	    *) options= ;; \
	  esac; \
	  SIM_RUN="$(SIM_RUN)" timeout 300 tools/simulate.sh files=$(1)/files.f top=lockstep_tb \
	    seed=$$seed timescale=1ns/1ps $(if $(2),cells=$(2)) options="$$options $(SIM_VERILATOR_MESSAGES)" \
	    plusargs="$$plusargs" > $$log 2>&1

# lockstep_verilator,folder: a run of the folder's Verilator build
lockstep_verilator = case "$$start" in \
	    random) options="+verilator+rand+reset+2 +verilator+seed+$$seed" ;; \
	    ones) options="+verilator+rand+reset+1" ;; \
	    *) options= ;; \
	  esac; \
	  timeout 300 $(1)/lockstep_tb $$plusargs $$options > $$log 2>&1

# lockstep_each,folder,extra plusargs[,runs]: loop head over the runs (all of
# LOCKSTEP_RUNS if none are given), setting seed, start, plusargs and log
lockstep_each = set -f; \
	for run in $(or $(3),$(LOCKSTEP_RUNS)); do \
	  seed=1; start=; plusargs="+cycles=$(LOCKSTEP_CYCLES) $(2)"; \
	  for word in $$(echo $$run | tr , ' '); do \
	    case $$word in \
	      start=*) start=$${word\#start=} ;; \
	      seed=*) seed=$${word\#seed=}; plusargs="$$plusargs +$$word" ;; \
	      *) plusargs="$$plusargs +$$word" ;; \
	    esac; \
	  done; \
	  log=$(1)/run_$$(echo $$run | sed 's/[^A-Za-z0-9=]/_/g; s/=/-/g' | cut -c 1-60).log

# lockstep_runs,folder,command,extra plusargs[,runs]: every run, each ending
# in LOCKSTEP PASS with exit code 0
define lockstep_runs
	@failed=0; $(call lockstep_each,$(1),$(3),$(4)); \
	  status=0; $(2) || status=$$?; \
	  if [ $$status != 0 ] || grep -q 'LOCKSTEP FAIL' $$log || ! grep -qx 'LOCKSTEP PASS: .*' $$log; then \
	    echo "lp-lockstep: $$run failed ($$log)"; grep -m 8 'MISMATCH\|LOCKSTEP FAIL\|Assertion\|rror' $$log || tail -n 5 $$log; failed=1; \
	  else \
	    echo "lp-lockstep: $$run passed, $$(grep -o '[0-9]* cycles compared' $$log)"; \
	  fi; \
	done; \
	exit $$failed
endef

# lockstep_expect_finding,folder,command,patch: a run must find the fault,
# by a port difference or a failed assertion, whichever comes first, and the
# finding is named. Verilator's build stops at the first failed assertion,
# which can come before any port differs.
LOCKSTEP_ASSERTION := %Error: .*Assertion failed in
LOCKSTEP_ASSERTION_NAME := -e 's|%Error: [^ ]*/|%Error: |' \
  -e 's|^\[\([0-9]*\)\] %Error: \([^ ]*\): Assertion failed in \([^:]*\):.*|\2 in \3 at \1 ps|'

define lockstep_expect_finding
	@$(call lockstep_each,$(1)); \
	  $(2) || true; \
	  finding=$$(grep -m 1 -e 'LOCKSTEP MISMATCH' -e '$(LOCKSTEP_ASSERTION)' $$log || true); \
	  case "$$finding" in \
	    *'LOCKSTEP MISMATCH'*) \
	      echo "PASS $(notdir $(3)): $$run finds a port difference, $${finding#*LOCKSTEP MISMATCH }"; exit 0 ;; \
	    ?*) \
	      echo "PASS $(notdir $(3)): $$run finds an assertion, $$(echo "$$finding" | sed $(LOCKSTEP_ASSERTION_NAME))"; \
	      exit 0 ;; \
	  esac; \
	done; \
	echo "FAIL $(notdir $(3)): every run passed the faulty copy ($(1))"; exit 1
endef

LOCKSTEP_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCKSTEP_LP_DESIGN))

$(LOCKSTEP_DIR)/rtl/lp_files.f: $(LOCKSTEP_LP_DESIGN) $(LOCKSTEP_RTL_FILES) $(LOCKSTEP_GATE_MODEL)
	mkdir -p $(@D)
	for file in $(filter-out $(LOCKSTEP_PACKAGE),$(LOCKSTEP_RTL_FILES)) $(LOCKSTEP_GATE_MODEL); do \
	  echo $(CURDIR)/$$file; done > $@

$(LOCKSTEP_DIR)/rtl/files.f: $(LOCKSTEP_DIR)/rtl/lp_files.f $(LOCKSTEP_DIR)/released/files.f \
    $(LOCKSTEP_BENCH) $(LOCKSTEP_SRAM_MODEL) low_power/lockstep.mk
	$(call lockstep_files,$(@D),$<)

$(LOCKSTEP_DIR)/rtl/verilator/lockstep_tb: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_verilator_build,$(LOCKSTEP_DIR)/rtl)

# The netlist's file lists and Verilator's build are made anew on every
# call, because the netlist may change
LOCKSTEP_NETLIST_DIR := $(LOCKSTEP_DIR)/$(LOCKSTEP_NAME)
LOCKSTEP_NETLIST_PLUSARGS := $(addprefix +,$(LOCKSTEP_NETLIST_ARGS))

.PHONY: lp-lockstep lp-lockstep-verilator lp-lockstep-netlist
ifeq ($(LOCKSTEP_NETLIST),)
lp-lockstep: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_runs,$(LOCKSTEP_DIR)/rtl,$(call lockstep_sim,$(LOCKSTEP_DIR)/rtl))

lp-lockstep-verilator: $(LOCKSTEP_DIR)/rtl/verilator/lockstep_tb
	$(call lockstep_runs,$(LOCKSTEP_DIR)/rtl/verilator,$(call lockstep_verilator,$(LOCKSTEP_DIR)/rtl/verilator))
else
lp-lockstep: lp-lockstep-netlist $(LOCKSTEP_DIR)/kit_cells/cells.f
	$(call lockstep_runs,$(LOCKSTEP_NETLIST_DIR),$(call lockstep_sim,$(LOCKSTEP_NETLIST_DIR),$(LOCKSTEP_DIR)/kit_cells/cells.f),$(LOCKSTEP_NETLIST_PLUSARGS))

lp-lockstep-verilator: lp-lockstep-netlist $(LOCKSTEP_DIR)/cells/cells.f
	$(call lockstep_verilator_build,$(LOCKSTEP_NETLIST_DIR),$(LOCKSTEP_DIR)/cells/cells.f)
	$(call lockstep_runs,$(LOCKSTEP_NETLIST_DIR)/verilator,$(call lockstep_verilator,$(LOCKSTEP_NETLIST_DIR)/verilator),$(LOCKSTEP_NETLIST_PLUSARGS))
endif

lp-lockstep-netlist: $(LOCKSTEP_DIR)/released/files.f
	@for file in $(LOCKSTEP_NETLIST); do test -s $$file || { echo "lp-lockstep: no netlist $$file"; exit 1; }; done
	mkdir -p $(LOCKSTEP_NETLIST_DIR)
	{ echo +define+LOCKSTEP_NETLIST; for file in $(LOCKSTEP_NETLIST); do realpath $$file; done; } \
	  > $(LOCKSTEP_NETLIST_DIR)/lp_files.f
	$(call lockstep_files,$(LOCKSTEP_NETLIST_DIR),$(LOCKSTEP_NETLIST_DIR)/lp_files.f)

# Window depths other than the design's 8, on the low-power RTL. Each depth
# gets a copy of the configuration package, which both partitions and the
# bench read, and runs a few of the runs.
LOCKSTEP_DEPTHS := 4 5 6 7
LOCKSTEP_DEPTH_RUNS := seed=1 seed=2 seed=6,start=random,compare_after_sweep \
  seed=8,regfile_flip=*array*:37:3:1000,hot_word=37,expect_parity seed=9,sweep_lookups,scan_toggle

.PRECIOUS: $(LOCKSTEP_DIR)/depth_%/files.f
$(LOCKSTEP_DIR)/depth_%/files.f: $(LOCKSTEP_PACKAGE) $(LOCKSTEP_DIR)/rtl/files.f
	mkdir -p $(@D)
	sed 's/\(localparam int FWD_DEPTH = \)[0-9]*;/\1$*;/' $< > $(@D)/voqd_config_pkg.sv
	grep -q 'FWD_DEPTH = $*;' $(@D)/voqd_config_pkg.sv || { echo "lp-lockstep: no FWD_DEPTH set in $<"; exit 1; }
	$(call lockstep_files,$(@D),$(LOCKSTEP_DIR)/rtl/lp_files.f,$(@D)/voqd_config_pkg.sv)

.PHONY: lp-lockstep-depths
lp-lockstep-depths: $(addprefix lp-lockstep-depth-,$(LOCKSTEP_DEPTHS))

lp-lockstep-depth-%: $(LOCKSTEP_DIR)/depth_%/files.f
	@echo "lp-lockstep: window depth $*"
	$(call lockstep_runs,$(LOCKSTEP_DIR)/depth_$*,$(call lockstep_sim,$(LOCKSTEP_DIR)/depth_$*),,$(LOCKSTEP_DEPTH_RUNS))

# lockstep_patched,folder,patch: the bench's file list on a copy of the
# low-power RTL with the patch applied
define lockstep_patched
	rm -rf $(1)
	mkdir -p $(1)/src
	cp --parents $(filter-out $(LOCKSTEP_PACKAGE),$(LOCKSTEP_RTL_FILES)) $(LOCKSTEP_GATE_MODEL) $(1)/src
	patch -s -p1 -d $(1)/src < $(2) || { echo "FAIL $(notdir $(2)): the patch does not apply"; exit 1; }
	sed 's|^$(CURDIR)/|$(abspath $(1))/src/|' $(LOCKSTEP_DIR)/rtl/lp_files.f > $(1)/lp_files.f
	$(call lockstep_files,$(1),$(1)/lp_files.f)
endef

# lockstep_case,folder,patch: a run must find the patched copy's fault
define lockstep_case
	$(call lockstep_patched,$(1),$(2))
	$(call lockstep_expect_finding,$(1),$(call lockstep_sim,$(1)),$(2))
endef

# The bench must fail on a ring that also compares the slot that the next
# write takes
LOCKSTEP_CASE := tests/low_power/cases/ring_overwritten_slot.patch
LOCKSTEP_CASE_DIR := $(LOCKSTEP_DIR)/case_$(basename $(notdir $(LOCKSTEP_CASE)))

.PHONY: lp-lockstep-case lp-lockstep-verilator-case lp-lockstep-mutants
lp-lockstep-case: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_case,$(LOCKSTEP_CASE_DIR),$(LOCKSTEP_CASE))

lp-lockstep-verilator-case: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_patched,$(LOCKSTEP_CASE_DIR),$(LOCKSTEP_CASE))
	$(call lockstep_verilator_build,$(LOCKSTEP_CASE_DIR))
	$(call lockstep_expect_finding,$(LOCKSTEP_CASE_DIR)/verilator,$(call lockstep_verilator,$(LOCKSTEP_CASE_DIR)/verilator),$(LOCKSTEP_CASE))

# Mutants that survived sign-off's bench, one patch each, named by their
# number in the draw, and the read-data slot mutants of the RTL's second
# review (four slots, a slot counter modulo 8). The bench must find each
# caught_* patch. The unseen_* patches change nothing at the ports under the
# stimulus (doc/low_power_verification.rst gives the reasons), and every run
# must pass on them.
LOCKSTEP_CAUGHT := $(basename $(notdir $(wildcard tests/low_power/mutants/caught_*.patch)))
LOCKSTEP_UNSEEN := $(basename $(notdir $(wildcard tests/low_power/mutants/unseen_*.patch)))

.PHONY: lp-lockstep-unseen
lp-lockstep-mutants: $(addprefix lp-lockstep-mutant-,$(LOCKSTEP_CAUGHT))
lp-lockstep-unseen: $(addprefix lp-lockstep-mutant-,$(LOCKSTEP_UNSEEN))

lp-lockstep-mutant-caught_%: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_case,$(LOCKSTEP_DIR)/mutant_caught_$*,tests/low_power/mutants/caught_$*.patch)

lp-lockstep-mutant-unseen_%: $(LOCKSTEP_DIR)/rtl/files.f
	$(call lockstep_patched,$(LOCKSTEP_DIR)/mutant_unseen_$*,tests/low_power/mutants/unseen_$*.patch)
	$(call lockstep_runs,$(LOCKSTEP_DIR)/mutant_unseen_$*,$(call lockstep_sim,$(LOCKSTEP_DIR)/mutant_unseen_$*))

.DEFAULT_GOAL := $(LOCKSTEP_MK_GOAL)
