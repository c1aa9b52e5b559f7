# Front-end partition (ofi_frontend), hardened once
include = ["signoff/ofi_frontend.limits.toml", "signoff/ofi_frontend.common.toml"]
design = "designs/ofi_frontend.json"

[files]
synth = "build/ofi_frontend/synth.v"
def = "build/ofi_frontend/final.def"
gds = "build/ofi_frontend/final.gds"

# A mutant of the crossed-book select, which the bench must catch: the sign of the wrong
# stage's spread
[[fault]]
patch = "tests/faults/select_wrong_stage.patch"
fails = "bench"
release = true
