# Front-end partition: modes, port budgets, memories and scan, shared by the 1.2 and ECO configurations

[[mode]]
name = "func"
sdc = ["constraints/ofi_frontend.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_frontend.sdc"]

# Power, and the IR drop that rests on it, over the workload run's throughput
# window. Most of the run is the decay tables loading over the ring, with no events.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"


# Port budgets of the partition, derived from the top's paths (see the SDC)

# ingress lanes from the engine's west pins, as the top delivers them
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.03, 0.48]
output_ns = [-0.015, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# event handover and the crossbar's advance, one round trip a cycle; the
# crossbar's own part starts from its registers, so evN_valid gets a
# registered port's budget and evN_advance arrives late
[[timing.port]]
name = "ev*_valid"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev*_advance"
modes = ["func"]
input_ns = [0.04, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration bus
[[timing.port]]
name = "cfg_*"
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

# evN_advance comes from the crossbar's registers in shift too
[[timing.port]]
name = "ev*_advance"
modes = ["shift"]
input_ns = [0.04, 4.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the lanes pass the top's port buffers and delay cells in shift too
[[timing.port]]
name = "in*_valid"
modes = ["shift"]
input_ns = [0.04, 4.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in*_data*"
modes = ["shift"]
input_ns = [0.04, 4.4]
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
