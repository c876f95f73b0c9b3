include = "signoff/rae_slice.limits.toml"
# the changed slice is the slice, so its figures are held to the slice's recorded ones
name = "rae_slice"
design = "designs/rae_slice.json"

# the base release that the change starts from, and the folder that the metal-only change writes
[vars]
base = "build/rae_slice"
eco = "build/rae_slice_eco"

[files]
synth = "$base/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change uses the placed cells and spares, and reroutes only metal and vias"

[[mode]]
name = "func"
sdc = ["constraints/rae_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# L2 ports: the quad's 500 ps budget plus its port buffer and the wire to the slice's edge
[[timing.port]]
name = "w*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

# token port and the synchronized reset: registered at the quad's join and reset synchronizer
[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and are stitched into chains on the placed database"

# shift mode: every port at a quarter of the 10 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
