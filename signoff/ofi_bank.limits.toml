# Bank partition (ofi_bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
# six horizons: twice the bits of a 256x128, so twice its power
macro_mw.fakeram7_256x256 = 12.0

# outline at 63% starting utilization: cells and seven SRAMs over the core
[[goal]]
figure = "die_area_um2"
max = 30800
