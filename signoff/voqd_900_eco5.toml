# voqd of the 900 MHz grade after ECO 5 (eco/reach_sweep_reset_900_plan.csv):
# release 1.6's routed top, in which the reach table's write enable is held
# low while axi_reset is high, built from a spare cell in metal only. The
# grade's locked limits; the design is the patched copy with the low-power
# partition that eco/eco5_design.mk writes.
include = "signoff/voqd_900.limits.toml"
design = "build/eco5_900/lp/voqd/design.json"

# Folder of the partition's layout views
[vars]
plane_slice_views = "build/plane_slice_900_lp"

[files]
synth = "build/eco5_900/synth.v"
def = "build/voqd_900/eco5.def"
gds = "build/voqd_900/eco5.gds"

# Only connections change: every cell of the start, fill included, keeps its
# master and place, and the tree, ports, pins and outline stay.
[frozen]
start = "build/voqd_900/eco4.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on release 1.6's routed top: one spare cell leaves its tie net and two pins of the write enable's gate move to other nets, in the metal and via layers"

[[mode]]
name = "func"
sdc = ["constraints/voqd_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqd_900.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "plane_slice"
lef = "$plane_slice_views/plane_slice.lef"
gds = "$plane_slice_views/final.gds"
lib = { slow = "$plane_slice_views/plane_slice_SS.lib", typical = "$plane_slice_views/plane_slice_TT.lib", fast = "$plane_slice_views/plane_slice_FF.lib" }
# The low-power partition's whole sign-off run at the grade's limits, on
# the whole workload run as this top's power is. Its run on the steady
# window stays open on release 1.5's power goal, which signoff/pending
# lists under release 1.5's configurations.
report = "build/signoff/plane_slice_900_lp_whole/report.json"

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer on clk, whose output alone reaches the rest of the design.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each behind its own synchronizer on clk"

# The tester holds both resets inactive for a pattern load, and the
# synchronizer flops stay out of the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "outside reset pins, held inactive while the chains shift"

# Scan is stitched after placement, and every clock gate's test enable is on
# scan_en. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist, and the RTL ties the top's scan_out low"

# Each chain that passes from the axi_clk branch to the clk branch holds its
# bit for half a cycle in a lockup latch, added with the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the axi_clk and clk branches of a chain"

# Registers are 32-bit words, so the AXI4-Lite slave ignores the byte offset
# of an address
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register block decodes word addresses only"

# Goals of ECO 5 on the figures of the frozen check. The gate plan
# (runs/eco5_gate_plans.rst) adds, removes, moves and resizes no cell. It
# routes 7 nets again: the spare's output, its two tapped inputs, the
# axi_reset net that gains the enable gate's A2, the two nets that lose a
# moved pin and the spare's tie net. Its fallback, the spare of another
# cluster, adds that cluster's tie net. The allowance of 5 more covers
# untouched nets whose wires the router moves to make way.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13
