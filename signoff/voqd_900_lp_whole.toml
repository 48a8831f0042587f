# voqd of the 900 MHz grade, release 1.5, measured on the whole workload
# run: voqd_900_lp.toml without the steady window, its frozen table and its
# goals, with each partition at its own whole-run power
include = "signoff/voqd_900.limits.toml"
design = "build/low_power/voqd/design.json"

# Folder of the partition's layout views
[vars]
plane_slice_views = "build/plane_slice_900_lp"

[files]
synth = "build/eco3/synth.v"
def = "build/voqd_900_lp/final.def"
gds = "build/voqd_900_lp/final.gds"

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
# The low-power partition's whole sign-off run on the whole workload run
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
