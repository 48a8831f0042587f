# Headland-VOQD plane slice, 900 MHz grade: the specification's limits for the hardened partition.
# The function, outline and floorplan are those of the 800 MHz grade. Port budgets follow the
# grade's own constraint set and stand in signoff/plane_slice_900.toml.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the estimate of 19,000

[limits]
ir_drop_pct = 1.07                 # the partition's share of the 3% static drop at 900 MHz, in the measured ratio

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power scaled with the clock, from 2.5 mW at 800 MHz
[power]
macro_mw.fakeregfile_128x64 = 2.8125

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# The 800 MHz grade's outline: 70.848 x 44.280 um
[[goal]]
figure = "die_area_um2"
max = 3138
