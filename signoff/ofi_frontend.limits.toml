# Front-end partition (ofi_frontend): the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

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

# outline at 68% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12200
