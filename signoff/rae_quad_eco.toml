include = ["signoff/rae_quad.limits.toml", "signoff/rae_quad.bumps.toml", "signoff/rae_quad.common.toml"]
design = "$src/rae_quad.json"

# release 1.2, which runs at commit 07be87e: release 1.1's routed quad, the patched sources and the
# metal-only change's output
[vars]
base = "build/rae_quad"
src = "build/eco/rae_quad/src"
eco = "build/rae_quad_eco"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change of release 1.1's quad, made with its placed cells and spares"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the 45 nets of eco/rae_quad/release_1_2.eco (16 count bits, 5 taps, 19 new nets and 5 tie nets) and up to 15
# neighbours whose wires the metal-only stage's final pass moves to clear corner spacing
[[goal]]
figure = "nets_rerouted"
max = 60

# each change dropped from the patched quad, with every bench patch kept, must fail the bench at its own run; the
# build rewrites the patched copy inside the fault's copy of the project, with every patch but that RTL patch
[[fault]]
name = "saturation_dropped"
build = "python3 eco/apply.py --out build/eco/rae_quad/src eco/rae_quad/rtl-slverr.patch eco/rae_quad/tb-runs.patch eco/rae_quad/tb-rules.patch eco/rae_quad/model.patch"
fails = "bench:run/test=timeout_saturation"

[[fault]]
name = "slverr_dropped"
build = "python3 eco/apply.py --out build/eco/rae_quad/src eco/rae_quad/rtl-saturate.patch eco/rae_quad/tb-runs.patch eco/rae_quad/tb-rules.patch eco/rae_quad/model.patch"
fails = "bench:run/test=ro_writes"
