# dqe_slice: the partition placed four times in the engine
kind = "block"
kit = "asap7"
cells = 52000                      # twice the slice estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the slice share of the 2.5% budget; the top keeps 1.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the drop target takes 3 mW a register file (estimate); with its clocks
# gated a register file draws less than that in the workload, so each
# counts at its Liberty power plus 3 mW, which is never below the estimate
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0 }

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
