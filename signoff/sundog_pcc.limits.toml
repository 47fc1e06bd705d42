kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.25
max_slew_ns = 0.150

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_2048x39 = 2.0

[[goal]]
figure = "bench_frame_cycles"
max = 40000

[[goal]]
figure = "bench_max_frame_cycles"
max = 40000

# OUTLINE
# Fixed at RTL freeze: a 346.14 x 174.15 um die, the smallest 2:1 die that holds the unrotated cell table.
[[goal]]
figure = "die_area_um2"
max = 60281
