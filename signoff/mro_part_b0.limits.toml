kind = "block"
kit = "asap7"
# planned size: twice the estimate of about 22,000 cells, so that the size check
# bounds synthesis without judging the estimate itself
cells = 44000

[limits]
# static drop, shared between the partition (1.0%) and the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The register files count at their own Liberty power, about 5 mW each at the
# workload, which is above the 4 mW per macro that the IR drop target assumes. No
# power.macro_mw is set, because it would be added to that figure.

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# partition outline at the 52% starting utilization, near-square, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 11000
