include = ["signoff/xbar_plane.limits.toml", "signoff/xbar_plane_power.toml"]
design = "designs/xbar_plane_eco.json"
patience = 3

# top outline of release 1.1, with the strip planned from the ingress data flow
[[goal]]
figure = "die_area_um2"
max = 85000

# the ECO's layout, the netlist of the patched RTL, and the routed top of release 1.1 that it starts from
[files]
synth = "build/eco/1_synth/xbar_plane.v"
def = "build/eco/final/xbar_plane.def"
gds = "build/eco/final/xbar_plane.gds"

# Every start cell stays in place. The cells listed under except are the ones that the
# patch leaves without loads (the old next-state logic of the changed registers, and repair
# buffers on it), which make eco-route lists in build/eco/reports/eco_removed.txt.
[frozen]
start = "build/plane/final/xbar_plane.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "logic of the released next-state functions that the patch replaces, removed once nothing reads it"
except = [
  "_41843_",
  "_41845_",
  "_41846_",
  "_41847_",
  "_41848_",
  "_41850_",
  "_41851_",
  "_41852_",
  "_41854_",
  "_41855_",
  "_41856_",
  "_41857_",
  "_43416_",
  "_43417_",
  "_43418_",
  "_43419_",
  "_43420_",
  "_43421_",
  "_43422_",
  "_43423_",
  "_43424_",
  "_43425_",
  "_43426_",
  "_43427_",
  "_43428_",
  "_43429_",
  "_43430_",
  "_43496_",
  "_43497_",
  "_43498_",
  "_43499_",
  "_43500_",
  "_43501_",
  "_43502_",
  "_43503_",
  "_43504_",
  "_43505_",
  "_43506_",
  "_43514_",
  "_43515_",
  "hold17364",
  "rebuffer11050",
  "rebuffer11051",
]

[[goal]]
figure = "cells_moved"
max = 0

# twice the estimate of the ECO's plan: 650 cells added and 1,100 nets rerouted
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 2200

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
reason = "held stable from before the request or acknowledge rises until after it has been synchronized"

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
