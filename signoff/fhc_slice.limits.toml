# LISBOA-FHC slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 69000                   # planned size corrected to about 69,000 cells (the shortest first half-band
                                # synthesizes 68,698); sign-off allows 1.5 times that

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 3.5, fakeram7_256x32 = 1.5 }

# Clocks: 1105.92 MHz fast, divide-by-2 and divide-by-4, APB at 100 MHz
# Setup uncertainty 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = ["clk_fast"]
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027127]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.808448
uncertainty_ns = [0.008, 0.054254]

[[timing.clock]]
name = ["clk_quarter"]
modes = ["func"]
period_ns = 3.616896
uncertainty_ns = [0.008, 0.108507]

[[timing.clock]]
name = ["clk_apb", "apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz with the dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports in the functional mode

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tkeep", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["egress_data", "egress_strobe"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["symbol_strobe"]
modes = ["func"]
input_ns = [0.0, 1.45]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Ports in scan shift: 30% of the 10 ns shift cycle each way for the tester

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput: one 64-bit egress word every 9 quarter-rate cycles

[[goal]]
figure = "bench_quarter_cycles_per_word"
min = 9.0
max = 9.0

# Outline: 54% starting utilization of the frozen netlist (8,582 um2 of cells and 13,295 um2 of
# memories give a core of about 40,500 um2 and a die of about 42,400 um2, twice as wide as tall)

[[goal]]
figure = "die_area_um2"
min = 41000
max = 44000
