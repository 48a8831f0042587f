# voqd of the 900 MHz grade after ECO 3 (eco/parity_ignore.tcl): the grade's
# routed top with the parity ignore field built from spare cells, in metal
# only. The grade's locked limits; the design is the patched copy that make
# writes from ECO 2's and ECO 3's patches (make eco3-design).
include = "signoff/voqd_900.limits.toml"
design = "build/eco3/grade/voqd/design.json"

# Folder of the partition's layout views
[vars]
plane_slice_views = "build/plane_slice_900"

[files]
synth = "build/eco3/synth.v"
def = "build/voqd_900/eco3.def"
gds = "build/voqd_900/eco3.gds"

# Only connections change: every cell of the start, fill included, keeps its
# master and place, and the tree, ports, pins and outline stay.
[frozen]
start = "build/voqd_900/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the grade's routed top: 34 spare cells leave their tie nets for functional nets, in the metal and via layers"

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
# The grade partition's own whole sign-off run
report = "build/signoff/plane_slice_900/report.json"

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

# Goals of ECO 3 on the figures of the frozen check. The gate plan
# (runs/eco3_gate_plan.rst) adds, removes, moves and resizes no cell. It
# routes 65 nets again: 30 new spare outputs, 4 spare flop outputs that gain
# loads, 22 tapped nets (the moved loads' mask and read data nets among
# them) and 9 tie nets. The allowance of 15 covers the plan's largest
# fallback, one plane's six gates moved to spares of other clusters (up to
# six more tie nets and three more tapped nets), and a few untouched nets
# whose wires the router moves to make way.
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
max = 80
