# Headland-VOQD plane slice: the specification's limits for the hardened partition.
# Port budgets follow the implementation's constraint set and stand in signoff/plane_slice.toml.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the estimate of 19,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline frozen at RTL freeze: 70.848 x 44.280 um, 1.6:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 3138
