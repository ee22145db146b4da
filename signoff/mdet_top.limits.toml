# Manul-DET top: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A slot of 552,960 cycles carries 13 data symbols and one set of
# corrections for the next slot's matrices on the busiest instance.
[[goal]]
figure = "bench_symbol_cycles"
max = 42535

[[goal]]
figure = "slot_cycles"
value = "13 * bench_symbol_cycles + bench_correction_cycles"
max = 552960

[[goal]]
figure = "bench_latency_cycles"
max = 188

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_cycles - bench_latency_min_cycles"
max = 0
