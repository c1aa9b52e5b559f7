# Engine top level of release 1.3: the 1.2 top as it was, with the ECO'd front end
include = ["signoff/ofi_engine.limits.toml", "signoff/ofi_engine.common.toml"]
name = "ofi_engine-eco"
design = "build/eco/designs/ofi_engine.json"

[files]
synth = "build/ofi_engine/synth.v"
def = "build/ofi_engine-eco/final.def"
gds = "build/ofi_engine-eco/final.gds"

# The top's own netlist, cells and wires are those of release 1.2. Only the front end's
# GDS and views inside it change.
[frozen]
start = "build/ofi_engine-eco/start.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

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
figure = "nets_rerouted"
max = 0

# partitions
[[macro]]
name = "ofi_frontend"
lef = "build/ofi_frontend-eco/views/ofi_frontend.lef"
gds = "build/ofi_frontend-eco/final.gds"
lib = { slow = "build/ofi_frontend-eco/views/ofi_frontend_SS.lib", typical = "build/ofi_frontend-eco/views/ofi_frontend_TT.lib", fast = "build/ofi_frontend-eco/views/ofi_frontend_FF.lib" }
report = "build/signoff/ofi_frontend-eco/report.json"

[[macro]]
name = "ofi_bank"
lef = "build/ofi_bank/views/ofi_bank.lef"
gds = "build/ofi_bank/final.gds"
lib = { slow = "build/ofi_bank/views/ofi_bank_SS.lib", typical = "build/ofi_bank/views/ofi_bank_TT.lib", fast = "build/ofi_bank/views/ofi_bank_FF.lib" }
