# Front-end partition of release 1.3: the signed-off 1.2 layout with the crossed-book ECO
include = ["signoff/ofi_frontend.limits.toml", "signoff/ofi_frontend.common.toml"]
name = "ofi_frontend-eco"
design = "build/eco/designs/ofi_frontend.json"

# The netlist to prove the layout against is the patched RTL, synthesized afresh.
[files]
synth = "build/ofi_frontend-eco/synth.v"
def = "build/ofi_frontend-eco/final.def"
gds = "build/ofi_frontend-eco/final.gds"

[frozen]
start = "build/ofi_frontend-eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Each lane gets 16 AND2, one OR2, a buffer and an inverter, and nothing else moves.
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 17 D nets of each lane, their 17 new nets and the sign's three
[[goal]]
figure = "nets_rerouted"
max = 148

# A mutant of the crossed-book select, which the bench must catch. It is planted in the
# RTL patch, and make rebuilds the patched copy from it.
[[fault]]
patch = "eco/faults/select_wrong_stage.patch"
build = "make eco-sources"
fails = "bench"
release = true
