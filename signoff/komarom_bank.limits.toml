kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "mesh_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "lookup_rate_pct"
value = "bench_lookups_per_100_cycles * 4 / min(4, bench_ingress_depth)"
min = 100

[[goal]]
figure = "line_out_rate_pct"
value = "bench_lines_out_per_100_cycles * 2 * 4 / min(4, bench_ingress_depth)"
min = 100

[[goal]]
figure = "line_in_rate_pct"
value = "bench_lines_in_per_100_cycles * 2 * 4 / min(4, bench_ingress_depth)"
min = 100

[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_link_latency_cycles"
min = 1
max = 1

# frozen outline: 305.316 x 218.700 um, 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 66772
max = 66773
