kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fm_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_256x32 = 1.5

[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 0.99

[[goal]]
figure = "bench_miss_node_reads_per_cycle"
min = 2.5

[[goal]]
figure = "bench_peak_node_reads"
min = 4

[[goal]]
figure = "die_area_um2"
min = 38800
max = 38900
