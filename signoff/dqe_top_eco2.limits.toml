# dqe_top_eco2: the top of release 1.4 after a metal-only change made on
# its routed database with its spare cells; the limits of dqe_top, with the
# base layers held
kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 cells of the top's own

[limits]
ir_drop_pct = 1.5                  # the top share of the 2.5% budget; each slice keeps 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the drop target takes 3 mW a register file (estimate); with its clocks
# gated a register file draws less than that in the workload, so each
# counts at its Liberty power plus 3 mW, which is never below the estimate
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ft_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# clocks, scan shift
[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk", "ft_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cons_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["pbuf_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*_rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# figures of the bench
[[goal]]
figure = "bench_max_pointer_chase_cycles"
max = 9

[[goal]]
figure = "bench_max_dequeue_latency_cycles"
max = 8

[[goal]]
figure = "bench_r_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_slice_descriptors_per_cycle"
min = 1.0

# outline from the slices at 52% starting utilization, the channels and the
# bands (specification, section Outlines)
[[goal]]
figure = "die_area_um2"
max = 79515

# a metal-only change: the cells, their places and the fill of the start
# layout stay, and so do the ports, pins, outline and clock tree; only
# wiring and vias change
[frozen]
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
