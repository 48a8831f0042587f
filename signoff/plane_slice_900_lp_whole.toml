# plane_slice of the 900 MHz grade, low-power build, measured on the whole
# workload run: plane_slice_900_lp.toml without the steady window, its
# frozen table and its goals, for the whole-run power beside the steady one
include = "signoff/plane_slice_900.limits.toml"
design = "build/low_power/plane_slice/design.json"

[files]
synth = "build/plane_slice_900_lp/synth.v"
def = "build/plane_slice_900_lp/final.def"
gds = "build/plane_slice_900_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane_slice_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_slice_900.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

# The grade's frozen constraint set, as in plane_slice_900.toml (make
# lp-budgets-same checks that they are equal). Port budgets of the grade's one constraint set for all four instances,
# revised once from flat timing (doc/grade_900.rst). Each counts from the
# mean clock arrival at the partition's own registers.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.005, 0.300]

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.030, 0.600]

[[timing.port]]
name = "assign_*"
modes = ["func"]
input_ns = [0.005, 0.550]

[[timing.port]]
name = "backlog_*"
modes = ["func"]
output_ns = [-0.070, 0.550]

[[timing.port]]
name = "credit_out*"
modes = ["func"]
output_ns = [0.020, 0.825]

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [-0.030, 0.740]

[[timing.port]]
name = "credit_in*"
modes = ["func"]
input_ns = [-0.025, 0.745]

[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [-0.015, 0.780]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.020, 0.755]
output_ns = [-0.020, 0.755]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.020, 0.755]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.005, 2.850]

[[timing.port]]
name = "lookup_*"
modes = ["shift"]
input_ns = [0.030, 2.850]

[[timing.port]]
name = "assign_*"
modes = ["shift"]
input_ns = [0.005, 2.850]

[[timing.port]]
name = "backlog_*"
modes = ["shift"]
output_ns = [-0.070, 2.850]

[[timing.port]]
name = "credit_out*"
modes = ["shift"]
output_ns = [0.020, 2.850]

[[timing.port]]
name = "dep_*"
modes = ["shift"]
input_ns = [-0.030, 2.850]

[[timing.port]]
name = "credit_in*"
modes = ["shift"]
input_ns = [-0.025, 2.850]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
output_ns = [-0.015, 2.850]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.020, 2.850]
output_ns = [-0.020, 2.850]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [-0.020, 2.850]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20.0

# Scan is stitched after placement, and every clock gate's test enable,
# the register files' read clock gates among them, is on scan_en.
# Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic, and the port is kept so that every instance matches the top's wiring"
