# Galeras-DWC partition: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.sram2p_128x64_bm = 3.0    # each 128x64 accumulator bank

# Core clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943             # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Outline, fixed at RTL freeze: a die of 151.20 x 101.52 um
[[goal]]
figure = "die_area_um2"
max    = 15350.0
