# Recanati-TR limits from the specification, derivative with four 256x128 SRAMs

kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 cells at EQ_TAPS 12

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0                # 200 MHz register port
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.590]        # analog front end, west

[[timing.port]]
name = ["afe_*"]
modes = ["func"]
output_ns = [0.0, 0.590]       # analog front end, west

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
output_ns = [0.0, 0.410]       # sequence detector, east

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 0.410]        # formatter controls, south

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]         # register port on clk_cfg, south
output_ns = [0.0, 2.25]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["afe_*"]
load_ff = 8.0                  # route toward the analog island

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0 # SRAM power estimate for the drop analysis: 3 mW a 256x64, scaled with the word width

[[goal]]
figure = "bench_eq_samples_per_cycle"
min = 2.0                      # two equalized samples per cycle with read gate high

[[goal]]
figure = "bench_loop_latency_cycles"
max = 16                       # registered ADC input to interpolator phase

[[goal]]
figure = "die_area_um2"
min = 16000.0                  # outline of release 3.0: 154.332 x 103.680 um die
max = 16002.0
