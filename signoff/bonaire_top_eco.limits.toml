# Bonaire-SRE top level after engineering change 1: limits of the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["req0_*", "req1_*", "commit_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["pt_west_in*", "pt_east_in*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["pt_west_out*", "pt_east_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["media*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[goal]]
figure = "bench_read_rate_pct"
min = 100

[[goal]]
figure = "bench_store_rate_pct"
min = 50
