kind = "block"
kit = "asap7"
# planned size: twice the estimate of about 11,000 cells of top logic, so that the
# size check bounds synthesis without judging the estimate itself
cells = 22000

[limits]
# static drop, shared between the partition (1.0%) and the top (2.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The register files count at their own Liberty power, about 5 mW each at the
# workload, which is above the 4 mW per macro that the IR drop target assumes. No
# power.macro_mw is set, because it would be added to that figure.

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

# top outline, a 3:2 rectangle around the four partitions and their channels, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 78300
