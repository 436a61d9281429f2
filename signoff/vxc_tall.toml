include = ["signoff/vxc_tall.limits.toml", "signoff/vxc_tall_sources.toml"]
design = "design.json"

# The derivative in the taller outline, in which the parent array stands on the kit's abstract. The static
# drop is judged at the corner where it is largest; the other two run beside it (make signoff).
[vars]
power_corner = "SS"
final_odb = "build/vxc_tall/final/vxc_final.odb"
final_gds = "build/vxc_tall/final/vxc_final.gds"

[files]
synth = "build/vxc/synth/vxc_synth.v"
odb = "$final_odb"
gds = "$final_gds"

# the workload's pair-test phase, its middle half as the power window
[power]
corner = "$power_corner"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/vxc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxc_shift.sdc"]

# scan flops are mapped in synthesis, the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches the scan chains by placement and rewires scan_in and scan_out, which the RTL ties off"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer of plain flops on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester drives each reset in step with its shift clock"

# configuration and status handshakes between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.config_request_reg", "u_ring_cdc.config_acknowledge_reg", "u_ring_cdc.status_request_reg", "u_ring_cdc.status_acknowledge_reg"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.config_holding*", "u_ring_cdc.status_holding*"]
reason = "holding registers that change only while their handshake is idle, captured on the synchronized request or acknowledge"

# the flag bits of the point input are not used
[[allow]]
what = "unread_input"
names = ["pt_tdata[48]", "pt_tdata[49]", "pt_tdata[50]", "pt_tdata[51]", "pt_tdata[52]", "pt_tdata[53]", "pt_tdata[54]", "pt_tdata[55]",
         "pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[60]", "pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "pt_tdata[63:48] carries the preprocessor's flag bits, which the clusterer does not use"

# the model shows the lanes 84.1% busy in the power window at six lanes, so the
# static drop is held to 2.4% times that ratio
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# The allowed load rate of a tile is points / (points + 2 x later probe steps), from the reference model
# (doc/spec.rst, Load rate): 0.817 for random_01 and 1.0 for load_scatter. The goals are 95% of it.
[[goal]]
figure = "bench_load_rate_random"
min = 0.776

[[goal]]
figure = "bench_load_rate_scatter"
min = 0.95
