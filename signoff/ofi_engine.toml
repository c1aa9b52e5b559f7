# Engine top level (ofi_engine), with the front end and the four banks as hardened blocks
include = "signoff/ofi_engine.limits.toml"
design = "designs/ofi_engine.json"

[files]
synth = "build/ofi_engine/synth.v"
def = "build/ofi_engine/final.def"
gds = "build/ofi_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofi_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_engine.sdc"]

# Scan ports are held by the tester in func mode, but the flops' scan inputs
# are timed there, so the chains on clk get a short budget of their own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# SRAMs inside the banks
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin: asserted asynchronously, released through u_reset_control.u_core_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin: released through u_reset_control.u_ring_reset_sync on ring_clk and u_cfg_reset_sync on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the resets directly, under the tester's control, past the synchronizers"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*"]
to = ["u_config_bus.u_request_sync.meta$*"]
reason = "four-phase request from ring_clk, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bus.acknowledge$*"]
to = ["u_ring_node.u_acknowledge_sync.meta$*"]
reason = "four-phase acknowledge from clk, two flops on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write$*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "held request word, stable while the request is high and read once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_bus.response_status*", "u_config_bus.response_data*"]
reason = "held response, stable while the acknowledge is high and read once the synchronized acknowledge is seen"
