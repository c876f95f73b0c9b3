include = ["signoff/rae_quad.limits.toml", "signoff/rae_quad.bumps.toml"]
design = "designs/rae_quad.json"

[files]
synth = "build/rae_quad/synth.v"
odb = "build/rae_quad/final.odb"
gds = "build/rae_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rae_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_quad_shift.sdc"]

[[macro]]
name = "rae_slice"
lef = "build/rae_slice/abstract/rae_slice.lef"
gds = "build/rae_slice/final.gds"
lib = { slow = "build/rae_slice/abstract/rae_slice_SS.lib", typical = "build/rae_slice/abstract/rae_slice_TT.lib", fast = "build/rae_slice/abstract/rae_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and are stitched into chains on the placed database"

# scan ports in functional mode: the chain heads and tails stay timed at the shortest budget of their domains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# shift mode: every port at a quarter of the 10 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
