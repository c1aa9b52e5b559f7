# Engine top level (ofi_engine): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[timing]

# core clock of the 1.3 GHz speed grade (release 2.0); releases 1.0 to 1.3 ran at 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress lanes from the abutted book builder
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bank output lanes to the trigger logic across a channel
[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring data
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# sustained throughput on the rotating ten-delta workload
[[goal]]
figure = "bench_updates_per_kcycle"
min = 1995

# crossbar ingress register to east-edge output, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 15

# the same latency from every bank
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline: banks at 63% and the front end at 68% starting utilization, channels of at
# most 12 um, the band that the east-edge record pins need, and a port-buffer column
# on the west and east edges
[[goal]]
figure = "die_area_um2"
max = 173000
