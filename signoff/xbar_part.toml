include = ["signoff/xbar_part.limits.toml", "signoff/xbar_part_budgets.toml"]
design = "designs/xbar_part.json"

[files]
synth = "build/part/1_synth/xbar_part.v"
def = "build/part/final/xbar_part.def"
gds = "build/part/final/xbar_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_part_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# a group table of the top, which the bench around the partition holds
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = { typical = "build/views/fakeram7_256x32.lib" }
