# Bank partition (ofi_bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[timing]

# core clock of the 1.3 GHz speed grade (release 2.0); releases 1.0 to 1.3 ran at 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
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

# The specification's SRAM powers (6 mW a 256x128, 4 mW a 256x64) hold at 1.2 GHz;
# an SRAM accessed every cycle draws in proportion to the clock, so 1.3 GHz takes 13/12 of each.
[power]
macro_mw.fakeram_256x128 = 6.5
macro_mw.fakeram_256x64 = 4.34
# six horizons: twice the bits of a 256x128, so twice its power
macro_mw.fakeram7_256x256 = 13.0

# outline at 63% starting utilization: cells and seven SRAMs over the core
[[goal]]
figure = "die_area_um2"
max = 30800
