include = ["signoff/rae_quad.limits.toml", "signoff/rae_quad.bumps.toml", "signoff/rae_quad.common.toml"]
design = "designs/rae_quad.json"

[files]
synth = "build/rae_quad/synth.v"
odb = "build/rae_quad/final.odb"
gds = "build/rae_quad/final.gds"

# each register change taken out must fail the bench at its own run
[[fault]]
name = "slverr_removed"
patch = "tests/cases/faults/slverr_removed.patch"
fails = "bench:run/test=ro_writes"

[[fault]]
name = "saturation_removed"
patch = "tests/cases/faults/saturation_removed.patch"
fails = "bench:run/test=timeout_saturation"

# a negative acknowledgement of the next new number taken as a jump must fail the bench's run for it
[[fault]]
name = "dl_nak_next_new"
patch = "tests/cases/faults/dl_nak_next_new.patch"
fails = "bench:run/test=dl_nak_next_new"
