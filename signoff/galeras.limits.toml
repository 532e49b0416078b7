# Galeras-DWC top: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0     # each tile buffer
macro_mw.fakeram_256x64  = 2.5     # each kernel store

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

# Fabric clock
[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5               # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# Load and store ports
[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Start and done
[[timing.port]]
name      = ["start", "done"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AHB-Lite slave
[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock",
             "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one four-channel tile with a 31x31 kernel, start to done
[[goal]]
figure = "bench_tile31_cycles"
max    = 34500
