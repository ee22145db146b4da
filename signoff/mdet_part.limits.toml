# Manul-DET partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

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

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x256 = 5.0

[[goal]]
figure = "bench_re_interval_cycles"
max = 96

[[goal]]
figure = "bench_latency_cycles"
max = 180

# Outline: the frozen two-column outline of 189.648 x 126.360 um
[[goal]]
figure = "die_area_um2"
max = 23964.0
