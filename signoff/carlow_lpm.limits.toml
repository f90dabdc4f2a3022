# CARLOW-LPM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.72

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.72
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.36]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_min_pipe_mpps"
min = 1190.0

[[goal]]
figure = "bench_lookup_mpps"

[[goal]]
figure = "die_area_um2"
max = 406000.0
