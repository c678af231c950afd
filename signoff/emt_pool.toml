# Jubail-EMT lookup pool, top level, as implemented
include = "signoff/emt_pool.limits.toml"
design = "designs/emt_pool.json"

# The shift mode's clock audit did not finish in 60 minutes at the default
# patience on the routed pool.
patience = 6

# The partition's views; an early run can point them elsewhere with -D
[vars]
part_views = "build/flow/emt_part/abstract"

[files]
synth = "build/flow/emt_pool/synth/emt_pool.v"
def = "build/flow/emt_pool/final/emt_pool.def"
gds = "build/flow/emt_pool/final/emt_pool.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/emt_pool/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_pool/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emt_pool/capture.sdc"]

# Ports that the specification gives no budget: derived in doc/constraints.rst
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*", "pscan_in*", "pscan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "pscan_in*", "pscan_out*"]
modes = ["shift"]
input_ns = [1.818, 3.636]
output_ns = [0.0, 3.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lkp0_*", "lkp1_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res0_*", "res1_*"]
modes = ["shift"]
output_ns = [0.0, 0.41]
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4.0

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "emt_part"
lef = "$part_views/emt_part.lef"
gds = "build/flow/emt_part/final/emt_part.gds"
lib = { slow = "$part_views/emt_part_slow.lib", typical = "$part_views/emt_part_typical.lib", fast = "$part_views/emt_part_fast.lib" }

# Ring writes met by one or two one-edge core resets, by ring resets, and by both resets together; each seed steers the ring clock's phase its own way
[[extra_bench]]
top = "emt_reset_xing_tb"
files = ["model/emt_model_pkg.sv", "tb/emt_tb_pkg.sv", "tb/emt_reset_xing_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4 +offset_step=3", "+seed=1 +double=1", "+seed=1 +ring_reset=1", "+seed=2 +ring_reset=1", "+seed=1 +both_resets=1", "+seed=2 +both_resets=1"]

# Partition counters past 32 and 64 events, and hash request queues held full, in every partition
[[extra_bench]]
top = "emt_regs_tb"
files = ["model/emt_model_pkg.sv", "tb/emt_tb_pkg.sv", "tb/emt_regs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Crossings between the ring and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*", "u_ring_node.reset_ack_q*", "u_ring_node.ring_up_q*"]
reason = "ring request of the four-phase handshake, the ring node's echo of the core's reset notice and its out-of-reset flag, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr_q*", "u_ring_node.write_q*", "u_ring_node.wdata_q*"]
reason = "held while the ring request is high, and taken on clk after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_master.ack_q*", "u_cfg_master.reset_notice_q*"]
reason = "core acknowledge and the core's reset notice, into the ring node's two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.rdata_q*", "u_cfg_master.status_q*"]
reason = "held while the acknowledge is high, and taken on ring_clk after the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only their two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test and held; the design is reset after it changes"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "capture"]
reason = "the ring domain's chain takes scan_in only in shift, where both run on shift_clk0; outside shift scan_enable_int is low"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "the ring domain's chain drives scan_out, which the tester reads only in shift, where both run on shift_clk0"

[[crossing]]
scheme = "static"
from = ["u_clock_ctrl.scan_enable_out_q*"]
reason = "the internal scan enable changes only in shift, when the ring node also runs on shift_clk0"

# Scan
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0, "u_part*/scan_en" = 0 }
ports = ["scan_in*", "scan_out*", "pscan_in*", "pscan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's 32 chains stitched by the layout flow; the RTL ties scan_out low and passes pscan through the partitions; the scan enables come from scan_enable_int, a register that is low whenever test_mode is, so they are held low too"

# Power
# The workload runs ring_clk at the 5 ns that func signs off, not the
# bench's faster default, since no clock may run faster than signed off.
[power]
mode = "func"
workload = "test=workload +ring_ns=5"
# Each partition draws its own run's power through the pool's grid: 32.07 mW
# (the partition's whole run on the workload at TT, layout of 91cedce's
# flow). Without this key the partitions were counted at 0 W in the pool's
# power and IR drop.
macro_mw.emt_part = 32.07

# Power at the workload run, the target of release 1.1 (doc/spec.rst,
# "Power at the workload"); not a limit of the specification
[[goal]]
figure = "power_mw"
max = 370.0
