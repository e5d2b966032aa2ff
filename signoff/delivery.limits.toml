# Delivery partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                          # twice the partition's estimate of 19,000

[limits]
ir_drop_pct = 1.0                      # the partition's share of 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

# clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

# clock, scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at 52% starting utilization (33.696 x 218.16 um)
[[goal]]
figure = "die_area_um2"
max = 7352
