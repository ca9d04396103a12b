kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. This is a ceiling of twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with this power for each macro.
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_256x32 = 0.8

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["req_*", "wd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dfi0_*", "dfi1_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["sch0_*", "sch1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Other functional ports (irq, scan outputs, resets if timed).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, from the bench's FIGURE lines
[[goal]]
figure = "bench_independent_lines_per_kcycle"
min = 995

[[goal]]
figure = "bench_merged_lines_per_kcycle"
min = 995

[[goal]]
figure = "bench_lone_paired_lines_per_kcycle"
min = 495

[[goal]]
figure = "bench_max_uncontended_read_latency_cycles"
max = 9

# OUTLINE, fixed at RTL freeze: die 158.112 x 237.600 um, 1.5:1 tall at 50% utilization
[[goal]]
figure = "die_area_um2"
min = 37567.0
max = 37568.0
