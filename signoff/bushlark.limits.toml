# Bushlark-MVE chip, flat, with pad ring
kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3

# Corners of the specification
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.407

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = ["ifc_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.1111]

# Scan shift, 20 MHz on both clock pads
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Pixel port
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [2.0, 24.1]
output_ns = [0.0, 24.1]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Result port and interrupt
[[timing.port]]
name = ["res_*", "irq"]
modes = ["func"]
input_ns = [0.0, 16.7]
output_ns = [0.0, 14.8]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Scan shift, functional shares of the 50 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 32.5]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Clock, reset and test pads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Throughput, 4CIF at 30 frames/s with eight candidate rows
[[goal]]
figure = "bench_mb_cycles"
max = 2700

# Record within four macroblock periods of its last reference word
[[goal]]
figure = "bench_record_latency"
max = 10800

# The eight SRAMs: 2 x 64x64, 5 x 256x64, 1 x 256x48
[[goal]]
figure = "macro_area_um2"
min = 637000

# Die fixed at RTL freeze: 2,487 um square, core-limited at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6185170

# Power at the testbench's sustained workload, typical corner: at least 15%
# below release 1.3's 127.0 mW
[[goal]]
figure = "power_mw"
max = 108
