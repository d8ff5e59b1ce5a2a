kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                 # static drop per rail

[timing]
max_delay_ns = 0.941            # every crossing and asynchronous input settles within one ck_a period, in every mode

# CLOCKS
[[timing.clock]]
name = ["ck_a*"]
modes = ["gfc32", "gfc16", "shift"]
period_ns = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["ck_b*"]
modes = ["gfc32", "gfc16", "shift"]
period_ns = 1.882               # 531.25 MHz
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["fc_clk*"]
modes = ["gfc32", "shift"]
period_ns = 2.352               # 425 MHz at 32GFC
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = ["fc_clk*"]
modes = ["gfc16"]
period_ns = 4.705               # 212.5 MHz at 16GFC
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = ["line_clk*"]
modes = ["gfc32", "gfc16", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["reg_clk*"]
modes = ["gfc32", "gfc16", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["gfc32", "gfc16", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]                    # any other clock is held to the core clock
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

# PORTS
[[timing.port]]
name = ["cl0_*", "cl1_*"]       # client ports, west edge, on fc_clk
modes = ["gfc32", "gfc16"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ln_*"]                 # line port, east edge, on line_clk
modes = ["gfc32", "gfc16"]
input_ns = [0, 0.8]
output_ns = [0, 0.8]

[[timing.port]]
name = ["rg_*"]                 # register port, north edge, on reg_clk
modes = ["gfc32", "gfc16"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]

[[timing.port]]
name = ["*"]                    # every timed port in scan shift, on scan_clk
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# LAYOUT
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0   # counted for each SRAM in the static drop

# GOALS
[[goal]]
figure = "bench_rx_words_per_kcycle"
min = 760

[[goal]]
figure = "bench_tx_words_per_kcycle"
min = 760

# Outline at RTL freeze: a 5:4 core at 53% of the synthesized cells and macros,
# over the core less the 15 x 15 um keep-out (187.920 x 150.390 um)
[[goal]]
figure = "die_area_um2"
max = 28261.3
