# Headland-VOQD top level, 900 MHz grade: the specification's limits.
# External budgets keep the 800 MHz grade's share of the period; uncertainty is absolute.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.93                 # the top's share of the 3% static drop at 900 MHz, in the measured ratio

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power scaled with the clock, from 2.5 mW and 1.5 mW at 800 MHz
[power]
macro_mw.fakeregfile_128x64 = 2.8125
macro_mw.fakeregfile_64x64 = 1.6875

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# 36% of the period
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# 50% of the period
[[timing.port]]
name = "p*_desc_*"
modes = ["func"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "p*_dep_*"
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "p*_credit*"
modes = ["func"]
input_ns = [0.0, 0.556]

# 40% of axi_clk's period for the AXI4-Lite bus; axi_phase, timed on clk, keeps
# its 80% of clk from the 800 MHz grade at the same figure
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_cells_per_kcycle"
min = 3980

# The 800 MHz grade's outline: 181.008 x 145.260 um
[[goal]]
figure = "die_area_um2"
max = 26294
