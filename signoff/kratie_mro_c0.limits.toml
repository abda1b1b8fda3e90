# C0: new base layers of the top at 900 MHz, built from RTL with B2's function and the
# reset-crossing mend, held to the bars of B0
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

# The IR drop target assumes 4 mW per SRAM macro. With their clocks gated the
# register files draw well under that at the workload, so each counts with 4 mW
# on top of its own Liberty power, and the drop analysis stays at or above the
# assumption.
[power]
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# data transition limit; clock paths are held to 80 ps by the sdc
max_slew_ns = 0.080
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_bm"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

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

# power at the bench's workload, without the 4 mW per register file that the IR
# drop analysis adds (36 register files, 32 of them in the partitions)
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 144.0"
max = 54.0
