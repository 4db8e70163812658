kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_sym"
modes = ["func", "idle"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["func", "idle"]
period_ns = 2.0
uncertainty_ns = [0.06, 0.06]

[[timing.clock]]
name = "clk_sym"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.06, 0.06]

[[timing.port]]
name = "sym_in_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "sym_out_*"
modes = ["func", "idle"]
output_ns = [0.0, 0.41]
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "idle"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func", "idle"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
max = 112

[[goal]]
figure = "die_area_um2"
max = 225030
