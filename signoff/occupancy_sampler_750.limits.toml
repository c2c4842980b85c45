# Occupancy sampler, top level, 750 ps speed grade: the specification's limits with the core period at 750 ps
# and the south-edge budgets at the same shares of it (events and congestion 45%, link response 50%, link
# request and reports 40%). Ring, shift, uncertainty, layers, IR drop, cells, outline and workload are unchanged.
kind = "block"
kit = "asap7"
cells = 32000                     # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5                 # of the 2.5% per core rail, the top's share; also holds VDDA (2% allowed)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0    # estimate from the specification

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

# Port budgets, by interface
[[timing.port]]
name = ["enq_*", "deq_*", "cng_*"]
modes = ["func"]
input_ns = [0.0, 0.3375]

[[timing.port]]
name = ["lnk_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["lnk_req_*", "rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload, from the bench's FIGURE lines
[[goal]]
figure = "bench_events_per_cycle"
min = 2.0

[[goal]]
figure = "bench_lost_events"
max = 0

[[goal]]
figure = "bench_walk_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_near_far_latency_difference"
max = 0

# Outline at RTL freeze: four partitions at 52% starting utilization, channels of at most 12 um and the spine
[[goal]]
figure = "die_area_um2"
max = 103100
