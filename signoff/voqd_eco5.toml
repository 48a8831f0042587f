# voqd after ECO 5 (eco/reach_sweep_reset_plan.csv): release 1.6's routed top
# with the reach table's write enable held low while axi_reset is high. The
# same locked limits as signoff/voqd.toml; the design is the patched copy that
# make writes from the patches of ECO 2, ECO 4 and ECO 5.
include = "signoff/voqd.limits.toml"
design = "build/eco5/design.json"

# Folder of the partition's layout views
[vars]
plane_slice_views = "build/plane_slice"

[files]
synth = "build/eco5/synth.v"
def = "build/voqd/eco5.def"
gds = "build/voqd/eco5.gds"

# The ECO adds one AND2 on filler sites between the write enable's last
# buffer and the macro pin (gate plan in runs/eco5_gate_plans.rst). Every
# start cell keeps its master and place, and the tree, ports, pins and
# outline stay. The three fillers that the gate replaces are physical cells,
# which the placement item and the cell figures leave out.
[frozen]
start = "build/voqd/eco4.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on release 1.6's routed top: one AND2 added on filler sites and the reach macro's write enable pin moved to it, no start cell moved, removed or resized, no clock net changed"

[[mode]]
name = "func"
sdc = ["constraints/voqd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqd.shift.sdc"]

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

# Goals of ECO 5 on the figures of the frozen check. The plan adds one cell
# and resizes, moves and removes none. It routes 3 nets again: the enable's
# last buffer net, which now ends at the new gate, the gate's output to the
# macro pin, and the !axi_reset net that gains the gate's input. The
# allowance of 5 more covers untouched neighbours whose wires the router
# moves to make way.
[[goal]]
figure = "cells_added"
max = 1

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
max = 8
