kind = "block"
kit = "asap7"
cells = 22000

[limits]
# static drop, shared between the partition (1.0%) and the top (2.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# sram power assumed by the specification
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# data transition limit; clock paths are held to 80 ps by the sdc
max_slew_ns = 0.100
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk_bm"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# interface budgets apply to both directions of each interface
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "frh_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# tester side of scan shift, a quarter of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# throughput and latency from the workload and latency runs
[[goal]]
figure = "bench_enq_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rel_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_cmp_to_rel_cycles"
max = 7
