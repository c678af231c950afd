# Jubail-EMT lookup partition, as implemented
include = "signoff/emt_part.limits.toml"
design = "designs/emt_part.json"

[files]
synth = "build/flow/emt_part/synth/emt_part.v"
def = "build/flow/emt_part/final/emt_part.def"
gds = "build/flow/emt_part/final/emt_part.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/emt_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emt_part/capture.sdc"]

# Port budgets: the partition's own, derived in doc/constraints.rst
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "part_id*", "hreq*", "hrsp*", "vreq*", "vrsp*", "cfg_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.42]
output_ns = [-0.01, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The bench drives the partition as it stands in the pool, so the pool's
# register files are simulated too.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 24 chains by the layout flow; the RTL ties scan_out low"

# Power
[power]
mode = "func"
workload = "test=workload"

# The partition's scan enable is its scan_en port, so nothing inside reads
# test_mode; the port stays for the pool's wiring and the partition's LEF.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches the partition for integration only; its flops take scan_en directly"

# Power at the workload run, the target of release 1.1 (doc/spec.rst,
# "Power at the workload"); not a limit of the specification
[[goal]]
figure = "power_mw"
max = 38.0
