# Edge table of an AXI reset against a write, on the released and fixed RTL

EDGE_TABLE := runs/eco4_edge_table.rst
EDGE_TABLE_DIR := $(BUILD)/eco4_edges
EDGE_TABLE_FIX := eco/axi_reset_write.patch

# edge_table_design,folder,patches: a patched copy at the 800 MHz grade's period
edge_table_design = $(PYTHON) eco/patched_design.py $(addprefix --patch ,$(2)) --out $(EDGE_TABLE_DIR)/$(1) \
	  > $(EDGE_TABLE_DIR)/$(1).log 2>&1 || { cat $(EDGE_TABLE_DIR)/$(1).log; exit 1; }

# edge_table_grade,folder: the copy's design file at the 900 MHz grade's period
edge_table_grade = $(PYTHON) grade/grade_design.py --top $(EDGE_TABLE_DIR)/$(1)/design.json \
	  --partition designs/plane_slice.json --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE) \
	  --out $(EDGE_TABLE_DIR)/$(1)/grade >> $(EDGE_TABLE_DIR)/$(1).log

EDGE_TABLE_DESIGNS := release:800=$(EDGE_TABLE_DIR)/release_800/design.json \
  fix:800=$(EDGE_TABLE_DIR)/fix_800/design.json \
  release:900=$(EDGE_TABLE_DIR)/release_900/grade/voqd/design.json \
  fix:900=$(EDGE_TABLE_DIR)/fix_900/grade/voqd/design.json

# The simulator sizes its threads to the CPUs it may use, so the runs are
# held to TOOL_THREADS of them
EDGE_TABLE_CPUS := 0-$(shell expr $(TOOL_THREADS) - 1)
edge_table_run = SIM_RUN="taskset -c $(EDGE_TABLE_CPUS) $(SIM_RUN)" $(PYTHON) eco/reset_edges.py --sim tools/simulate.sh

.PHONY: eco4-edge-designs eco4-edge-table eco4-edge-table-case
eco4-edge-designs:
	@mkdir -p $(EDGE_TABLE_DIR)
	@$(call edge_table_design,release_800,$(ECO2_PATCH))
	@$(call edge_table_design,fix_800,$(ECO2_PATCH) $(EDGE_TABLE_FIX))
	@$(call edge_table_design,release_900,$(ECO2_PATCH) $(ECO3_PATCH))
	@$(call edge_table_grade,release_900)
	@$(call edge_table_design,fix_900,$(ECO2_PATCH) $(ECO3_PATCH) $(EDGE_TABLE_FIX))
	@$(call edge_table_grade,fix_900)

# The table, from 208 runs of a fraction of a second each
eco4-edge-table: eco4-edge-designs
	$(edge_table_run) $(addprefix --design ,$(EDGE_TABLE_DESIGNS)) --out $(EDGE_TABLE_DIR)/runs \
	  --rst $(EDGE_TABLE) --target-name eco4-edge-table

# The generator must stop on a fixed top whose register block has no
# write_commit, naming the probe, and must refuse the text on a fixed top
# whose PLANE_HEALTH lets a commit win over the AXI reset, which only the
# writes held at the release show
EDGE_TABLE_CASE := $(EDGE_TABLE_DIR)/case
EDGE_TABLE_PRIORITY := $(EDGE_TABLE_DIR)/priority_case
eco4-edge-table-case: eco4-edge-designs
	@rm -rf $(EDGE_TABLE_CASE) && mkdir -p $(EDGE_TABLE_CASE)
	@cp -r $(EDGE_TABLE_DIR)/fix_900/tree $(EDGE_TABLE_CASE)/tree
	@sed -i 's/\bwrite_commit\b/write_accept/g' $(EDGE_TABLE_CASE)/tree/rtl/voqd/voqd_register_block.sv
	@! grep -qw write_commit $(EDGE_TABLE_CASE)/tree/rtl/voqd/voqd_register_block.sv \
	  || { echo "FAIL eco4_edge_table_case: the case's edit did not apply"; exit 1; }
	@sed 's|$(EDGE_TABLE_DIR)/fix_900/tree/|$(EDGE_TABLE_CASE)/tree/|' $(EDGE_TABLE_DIR)/fix_900/grade/voqd/design.json \
	  > $(EDGE_TABLE_CASE)/design.json
	@grep -q '$(EDGE_TABLE_CASE)/tree/rtl/voqd/voqd_register_block.sv' $(EDGE_TABLE_CASE)/design.json \
	  || { echo "FAIL eco4_edge_table_case: the case's design file does not name its register block"; exit 1; }
	@if $(edge_table_run) --design fix:900=$(EDGE_TABLE_CASE)/design.json --out $(EDGE_TABLE_CASE)/runs \
	    > $(EDGE_TABLE_CASE)/run.log 2>&1; then \
	  echo "FAIL eco4_edge_table_case: the generator passed an RTL without write_commit"; exit 1; \
	elif grep -q 'probe write_commit (u_register_block.write_commit) is missing from the RTL' $(EDGE_TABLE_CASE)/run.log; then \
	  echo "PASS eco4_edge_table_case: the generator stops and names the missing probe"; \
	else \
	  echo "FAIL eco4_edge_table_case: failed without naming the probe, see $(EDGE_TABLE_CASE)/run.log"; exit 1; \
	fi
	@rm -rf $(EDGE_TABLE_PRIORITY) && mkdir -p $(EDGE_TABLE_PRIORITY)
	@cp -r $(EDGE_TABLE_DIR)/fix_900/tree $(EDGE_TABLE_PRIORITY)/tree
	@sed -i "s/plane_health <= 4'hF;/plane_health <= health_select \&\& health_strobe ? health_data : 4'hF;/" \
	  $(EDGE_TABLE_PRIORITY)/tree/rtl/voqd/voqd_register_block.sv
	@grep -q 'plane_health <= health_select && health_strobe ? health_data' \
	  $(EDGE_TABLE_PRIORITY)/tree/rtl/voqd/voqd_register_block.sv \
	  || { echo "FAIL eco4_edge_table_case: the priority edit did not apply"; exit 1; }
	@sed 's|$(EDGE_TABLE_DIR)/fix_900/tree/|$(EDGE_TABLE_PRIORITY)/tree/|' $(EDGE_TABLE_DIR)/fix_900/grade/voqd/design.json \
	  > $(EDGE_TABLE_PRIORITY)/design.json
	@if $(edge_table_run) $(addprefix --design ,$(filter-out fix:900=%,$(EDGE_TABLE_DESIGNS))) \
	    --design fix:900=$(EDGE_TABLE_PRIORITY)/design.json --out $(EDGE_TABLE_PRIORITY)/runs \
	    --rst $(EDGE_TABLE_PRIORITY)/table.rst > $(EDGE_TABLE_PRIORITY)/run.log 2>&1; then \
	  echo "FAIL eco4_edge_table_case: the generator passed a held write that acts under the AXI reset"; exit 1; \
	elif grep -q 'statement fails: 900 fix high_a3_before: plane_health unchanged at the commit edge' \
	    $(EDGE_TABLE_PRIORITY)/run.log && [ ! -e $(EDGE_TABLE_PRIORITY)/table.rst ]; then \
	  echo "PASS eco4_edge_table_case: the generator refuses the text when a held write acts under the AXI reset"; \
	else \
	  echo "FAIL eco4_edge_table_case: failed without the held write's statement, see $(EDGE_TABLE_PRIORITY)/run.log"; exit 1; \
	fi

# The committed table must be the one that the RTL gives now
.PHONY: eco4-edge-table-same
eco4-edge-table-same: eco4-edge-designs
	@$(edge_table_run) $(addprefix --design ,$(EDGE_TABLE_DESIGNS)) --out $(EDGE_TABLE_DIR)/runs \
	  --rst $(EDGE_TABLE_DIR)/table.rst --target-name eco4-edge-table > $(EDGE_TABLE_DIR)/same.log 2>&1 \
	  || { tail -n 5 $(EDGE_TABLE_DIR)/same.log; echo "FAIL eco4_edge_table_same: the generator failed"; exit 1; }
	@cmp -s $(EDGE_TABLE_DIR)/table.rst $(EDGE_TABLE) \
	  || { diff $(EDGE_TABLE) $(EDGE_TABLE_DIR)/table.rst | head -n 20; \
	  echo "FAIL eco4_edge_table_same: $(EDGE_TABLE) differs from the table the RTL gives"; exit 1; }
	@echo "PASS eco4_edge_table_same: $(EDGE_TABLE) is the table the RTL gives"
