# Engine top level (ofi_engine), with the front end and the four banks as hardened blocks
include = ["signoff/ofi_engine.limits.toml", "signoff/ofi_engine.common.toml"]
design = "designs/ofi_engine.json"

[files]
synth = "build/ofi_engine/synth.v"
def = "build/ofi_engine/final.def"
gds = "build/ofi_engine/final.gds"

# partitions
[[macro]]
name = "ofi_frontend"
lef = "build/ofi_frontend/views/ofi_frontend.lef"
gds = "build/ofi_frontend/final.gds"
lib = { slow = "build/ofi_frontend/views/ofi_frontend_SS.lib", typical = "build/ofi_frontend/views/ofi_frontend_TT.lib", fast = "build/ofi_frontend/views/ofi_frontend_FF.lib" }

[[macro]]
name = "ofi_bank"
lef = "build/ofi_bank/views/ofi_bank.lef"
gds = "build/ofi_bank/final.gds"
lib = { slow = "build/ofi_bank/views/ofi_bank_SS.lib", typical = "build/ofi_bank/views/ofi_bank_TT.lib", fast = "build/ofi_bank/views/ofi_bank_FF.lib" }

