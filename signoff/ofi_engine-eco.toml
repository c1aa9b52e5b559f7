# Engine top level of release 1.3: the 1.2 top as it was, with the ECO'd front end
include = ["signoff/ofi_engine.limits.toml", "signoff/ofi_engine.common.toml"]
name = "ofi_engine-eco"
design = "build/eco/designs/ofi_engine.json"

[files]
synth = "build/ofi_engine/synth.v"
def = "build/ofi_engine-eco/final.def"
gds = "build/ofi_engine-eco/final.gds"

# The top's own netlist, ports and clock tree are those of release 1.2, whose routed
# netlist is saved as the start. Its DEF is the 1.2 DEF itself, which the frozen check
# does not take as a start, so the placement, pins, outline and wires are held by
# make check-eco-engine instead (see signoff/pending).
[frozen]
start = "build/ofi_engine-eco/start.v"
keep = ["ports", "netlist", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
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
