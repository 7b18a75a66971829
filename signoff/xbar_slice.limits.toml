kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["request_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbps"
min = 2048

[[goal]]
figure = "bench_egress_latency_cycles"
max = 6

[[goal]]
figure = "bench_grant_latency_cycles"
max = 24
