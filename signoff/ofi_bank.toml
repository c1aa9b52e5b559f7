# Bank partition (ofi_bank), hardened once and placed four times at the top
include = "signoff/ofi_bank.limits.toml"
design = "designs/ofi_bank.json"

[files]
synth = "build/ofi_bank/synth.v"
def = "build/ofi_bank/final.def"
gds = "build/ofi_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofi_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_bank.sdc"]

# Power, and the IR drop that rests on it, over the workload run's throughput
# window. Most of the run is the decay tables loading over the ring, with no events.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"


# Port budgets of the partition, derived from the top's paths (see the SDC)

# events from the queues or the band stages
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# records to the east pins or the band stages
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = "sweep_done"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# decay access from the configuration bus
[[timing.port]]
name = "dcy_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# resets from the top's distribution registers
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rst"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports, timed at the flops' scan inputs in func mode too
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift from the tester, through the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# test_mode reaches no cell here: the clock gates take scan_en as their test enable, and
# the reset synchronizers that test_mode bypasses stand at the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, and the reset synchronizers that test_mode bypasses stand at the top"
