# Agave-RCE sign-off limits, from the block's requirements
kind = "block"
kit = "asap7"

# The requirements estimate about 50,000 cells; the smallest lane count (four)
# synthesizes to about 64,000. The setting is a ceiling above both.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Completion link and millisecond tick
[[timing.port]]
name = ["cmp_valid", "cmp_data*", "ms_tick"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Query request
[[timing.port]]
name = ["qry_valid", "qry_data*"]
modes = ["func"]
input_ns = [0.0, 0.56]

# Outputs towards the MAC
[[timing.port]]
name = ["rsp_valid", "rsp_data*", "qry_ready", "cmp_ready", "cmp_done", "cmp_done_station*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the sustained workload
[[goal]]
figure = "bench_completion_interval"
max = 4.0

[[goal]]
figure = "bench_query_interval"
max = 4.0

[[goal]]
figure = "bench_refresh_interval"
max = 4.0

[[goal]]
figure = "bench_completion_latency"
max = 6

[[goal]]
figure = "bench_query_latency"
max = 7

# Outline fixed at RTL freeze: 15,401.7 um2 of cells (flops at scan area) and
# SRAMs at 52% core utilization, 1.3:1 east-west, 2.16 um core margin, snapped
# to rows and sites (201.204 x 154.710 um die)
[[goal]]
figure = "die_area_um2"
min = 31000
max = 31200
