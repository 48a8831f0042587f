# voqd after ECO 1 (eco/voqd_timing.tcl): the routed top of release 1.0 with
# the top's use of every partition port back within its frozen budget. The
# same locked limits as signoff/voqd.toml, which still signs off release
# 1.0's own database; everything below but [files], [frozen] and the goals
# is as there.
include = "signoff/voqd.limits.toml"
design = "design.json"

# Folder of the partition's layout views. An early run may point it at
# estimates with -D plane_slice_views=FOLDER.
[vars]
plane_slice_views = "build/plane_slice"

[files]
synth = "build/voqd/synth.v"
def = "build/voqd/eco.def"
gds = "build/voqd/eco.gds"

# The ECO may swap cells to another threshold voltage or size, add buffers
# in front of partition pins and route the touched nets again. The netlist's
# logic, the ports, the pins' shapes, edges and order, the die and core, and
# the clock tree stay those of release 1.0.
[frozen]
start = "build/voqd/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a timing ECO on the routed top of release 1.0; partitions, registers, clock tree, pins and outline stay"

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

# Goals of ECO 1 on the figures of the frozen check, from the diagnosis of
# run 37 (runs/eco_diagnosis.rst). The worst paths through the pins beyond
# their setup goal hold about 210 of the top's cells, which may change
# threshold voltage; no start cell moves or goes; each pin on the hold side
# gets at most one buffer on sites that fillers held (7 pins in the
# diagnosis, more once faster cells shorten early paths), and each buffer
# splits one net into two that are routed again.
[[goal]]
figure = "cells_resized"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 40
