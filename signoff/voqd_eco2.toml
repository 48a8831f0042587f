# voqd after ECO 2 (eco/voqd_parity.tcl): ECO 1's routed top with a plane
# whose counter parity flag is set treated as unhealthy. The same locked
# limits as signoff/voqd.toml; the design is the patched copy that make
# writes from eco/voqd_parity.patch (make eco2-design).
include = "signoff/voqd.limits.toml"
design = "build/eco2/design.json"

# Folder of the partition's layout views
[vars]
plane_slice_views = "build/plane_slice"

[files]
synth = "build/eco2/synth.v"
def = "build/voqd/eco2.def"
gds = "build/voqd/eco2.gds"

# The ECO adds one flag register and one gate a plane, moves the health
# bit's core loads onto the gate, stitches each register into a top chain
# and routes the touched nets again. Ports, pins, their order and the
# outline stay. The clock tree is not kept, because each new register
# hangs on a leaf of the clk tree.
[frozen]
start = "build/voqd/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on ECO 1's routed top: four registers and four gates added on filler sites, no start cell moved or removed"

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

# Goals of ECO 2 on the figures of the frozen check. Synthesis of the
# patched RTL gives four more registers (1,318 against 1,314), whose
# inverted outputs are the health mask, and one two-input gate a plane for
# the mask; the rest of its netlist differs only by restructuring. The
# timing estimate asks for no resize on the new paths. The router may have
# to reroute each new net, the nets that lose the moved loads, the scan
# links that the registers split, each flag's buffered copy that the
# register taps, and the clock leaf and scan enable net that it joins.
[[goal]]
figure = "cells_added"
max = 8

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
max = 40
