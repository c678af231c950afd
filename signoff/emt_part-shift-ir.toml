# Jubail-EMT partition in scan shift, for static IR drop with every chain toggling.
# The design, files, modes, ports and macros are those of signoff/emt_part.toml;
# only the power run differs, so keep the two in step.
include = "signoff/emt_part.limits.toml"
design = "designs/emt_part.json"

[vars]
part_final = "build/flow/emt_part/final"

[files]
synth = "build/flow/emt_part/synth/emt_part.v"
def = "$part_final/emt_part.def"
gds = "$part_final/emt_part.gds"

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

# The workload is the bench's shift_power run: test mode from the first edge,
# scan_en high and random bits on every scan input, so each chain toggles at 50%
[power]
mode = "shift"
workload = "+test=shift_power"
