# Sketch row partition, 750 ps speed grade: the specification's limits with the core period at 750 ps.
# Ring, shift, uncertainty, layers, IR drop, cells and outline are unchanged.
kind = "block"
kit = "asap7"
cells = 44000                     # twice the partition's own estimate of 22,000

[limits]
ir_drop_pct = 1.0                 # of the 2.5% per core rail, the partition's share

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0 # estimate from the specification

# Clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.75
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.024]

# Outline at RTL freeze: core sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18210
