# ------------------------------------------------------------------
# feq.limits.toml   Mitchell-FEQ limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the corrected planned size of about 72,000 cells
cells = 144000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the static IR drop analysis
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# FFT input, west edge
[[timing.port]]
name      = ["fft_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Table stream from the MAC, north edge
[[timing.port]]
name      = ["tbl_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# LLR output to the LDPC decoder, east edge
[[timing.port]]
name      = ["llr_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# APB slave and interrupt, south edge
[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan access, south edge
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Clocks and resets
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# ------------------------------------------------------------------
# Throughput and latency from the workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"
max    = 512

[[goal]]
figure = "bench_latency_cycles"
max    = 600

[[goal]]
figure = "bench_burst_gap_cycles"
max    = 4

# ------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------

# Die of 197.046 x 158.490 um around a 1.25:1 core at 52% starting
# utilization, derived from the frozen scan netlist
[[goal]]
figure = "die_area_um2"
min    = 31229.0
max    = 31231.0
