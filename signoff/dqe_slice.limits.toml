# dqe_slice: the partition placed four times in the engine
kind = "block"
kit = "asap7"
cells = 52000                      # twice the slice estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the slice share of the 2.5% budget; the top keeps 1.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# No [power] table: the register files' Liberty gives 1.345 pJ an edge
# on each of rclk and wclk, about 4.8 mW a macro at 900 MHz, which is
# already above the 3 mW a macro that the drop target takes, so nothing
# is added to it. Sign-off takes no macro_mw of zero.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline from the 52% starting utilization (specification, section Outlines)
[[goal]]
figure = "die_area_um2"
max = 11149
