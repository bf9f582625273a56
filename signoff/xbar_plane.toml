include = ["signoff/xbar_plane.limits.toml", "signoff/xbar_plane_power.toml"]
design = "designs/xbar_plane.json"
patience = 3

# top outline of release 1.1, with the strip planned from the ingress data flow
[[goal]]
figure = "die_area_um2"
max = 85000

# the netlist of the RTL, and the layout after the metal-only ECO
[files]
synth = "build/plane/1_synth/xbar_plane.v"
def = "build/plane/final/xbar_plane.def"
gds = "build/plane/final/xbar_plane.gds"

# The top is release 2.2's routed layout with release 2.3's credit check and REVISION value on its
# spare cells. Only wires and vias may change: spare cells are rewired in place, and no cell or
# fill is added, removed, moved or resized.
[frozen]
start = "build/plane/6_2_repair.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan touches 295 nets (130 new, 131 tapped and 34 tie nets), which the router routes at twice
# the layers' spacing. It moves their neighbours aside to give them that spacing: 939 nets changed
# in the layout kept, with a twentieth more here.
[[goal]]
figure = "nets_rerouted"
max = 990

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
lib = { slow = "build/part/views/xbar_part_slow.lib", fast = "build/part/views/xbar_part_fast.lib", typical = "build/part/views/xbar_part_typical.lib" }

# the top's chains end at the scan inputs of u_part0, which the RTL ties to the scan ports
[[inserted]]
hold = { scan_en = 0, "u_part0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the top's chains are inserted ahead of the partitions'"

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
reason = "loaded on the edge that raises the request or acknowledge, bounded to one core period and sampled only after that signal has passed its two-stage synchronizer"

# scan ports carry no traffic in the functional mode
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]
modes = ["func"]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]
modes = ["func"]

# shift mode: the scan ports at 40% of the shift period, the others at their functional budgets
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]
modes = ["shift"]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]
modes = ["shift"]

[[timing.port]]
name = ["in_credit*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_credit*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
