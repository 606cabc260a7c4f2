kind = "block"
kit = "asap7"
# Speed grade of hce at 1.2 GHz (833 ps), six contexts; port budgets stay in picoseconds
cells = 100000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The macros' power scaled from 1.0 GHz to 1.2 GHz
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeram_256x128 = 6.0

[[goal]]
figure = "bench_max_lookup_cycles"
max = 8

[[goal]]
figure = "bench_ingress_stall_excess"
max = 0

# Outline of hce, fixed at its RTL freeze: 270.270 x 193.050 um, from 1.4:1 and 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 52175.0
max = 52176.3
