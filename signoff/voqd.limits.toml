# Headland-VOQD top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "p*_desc_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "p*_dep_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "p*_credit*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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

# Outline frozen at RTL freeze: 181.008 x 145.260 um, 1.25:1 around the partition cluster,
# its channels and the strip that clears the PLL keep-out
[[goal]]
figure = "die_area_um2"
max = 26294
