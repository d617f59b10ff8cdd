# Bonaire-SRE slice partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_latency_max"
max = 7

[[goal]]
figure = "bench_read_rate_pct"
min = 100

[[goal]]
figure = "bench_store_rate_pct"
min = 50

# Partition outline, fixed at RTL freeze: 63% starting utilization of the
# first synthesis with its eight SRAMs
[[goal]]
figure = "die_area_um2"
max = 28250
