include = "signoff/xbar_plane.limits.toml"
design = "designs/xbar_plane.json"
patience = 3

[files]
synth = "build/plane/1_synth/xbar_plane.v"
def = "build/plane/final/xbar_plane.def"
gds = "build/plane/final/xbar_plane.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_plane_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = { typical = "build/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "xbar_part"
lef = "build/part/views/xbar_part.lef"
gds = "build/part/final/xbar_part.gds"
lib = { slow = "build/part/views/xbar_part_slow.lib", fast = "build/part/views/xbar_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each brought into every clock domain that it resets by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*", "u_reg_port.core_ack*"]
reason = "request and acknowledge of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we*", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*", "u_reg_port.read_hold*"]
reason = "held stable from before the request or acknowledge rises until after it has been synchronized"
