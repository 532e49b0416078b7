# ------------------------------------------------------------------------------
# galeras_metal.toml  Top-level sign-off, metal-only revision
# ------------------------------------------------------------------------------
include  = "signoff/galeras.limits.toml"
design   = "designs/galeras_metal.json"
patience = 4

# The top's RTL is the patched copy, so the equivalence reference is its own
# synthesis (make metal-synth).
[files]
synth = "build/metal/galeras/synth.v"
odb   = "build/metal/galeras/final.odb"
gds   = "build/metal/galeras/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Every base cell stays in place, fill included, and the spare flops keep
# their clock pins, so the tree keeps its sinks.
[frozen]
start  = "build/galeras/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only ECO on the spare cells that the base placed and fixed"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galeras.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/galeras.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Hardened partition of the base revision, placed four times and untouched by
# this revision. Its RTL stays in the design files, and its verdict comes from
# the base partition's own run.
[[macro]]
name   = "galeras_part"
lef    = "build/galeras_part/views/galeras_part.lef"
gds    = "build/galeras_part/final.gds"
lib    = { slow = "build/galeras_part/views/galeras_part_SS.lib", typical = "build/galeras_part/views/galeras_part_TT.lib", fast = "build/galeras_part/views/galeras_part_FF.lib" }
report = "build/signoff/galeras_part/report.json"

# Accumulator bank inside the partition. It has typical timing only, so every
# role reads the one view.
[[macro]]
name  = "sram2p_128x64_bm"
lef   = "views/sram2p_128x64_bm.lef"
lib   = { slow = "views/sram2p_128x64_bm.lib", typical = "views/sram2p_128x64_bm.lib", fast = "views/sram2p_128x64_bm.lib" }
model = ["models/sram2p_128x64_bm.v"]

# Tile buffers and kernel stores use the kit views. Their kit models OR each
# write into the old word, so the project's overwrite models replace them.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[sim]
models = ["models/ICGx1_ASAP7_75t_R.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out to 0, and the chains are stitched by location after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Shift mode comes first: test_mode bypasses both reset synchronizers there.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "hresetn"]
reason = "test_mode bypasses the reset synchronizers in scan, where the tester drives both resets from the pins while the clocks are stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "asynchronous resets, each asserted directly and released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request"]
reason = "copy request from the fabric side, a level held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.ack", "u_config_cdc.config_valid", "u_config_cdc.fresh", "u_sequencer.ahb_running", "u_core_reset.chain"]
reason = "acknowledge, copy valid, fresh request, AHB tile running and core reset, levels that the fabric side reads through one synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.shadow", "u_config_cdc.shadow_start"]
reason = "configuration word held in the hclk domain between handshakes and copied by the core only after the synchronized request"

# The RELU bit of the shadow is a spare flop of the base (the metal-only ECO
# cannot add or rename a cell), so it keeps its spare name here. The spare
# that takes it is the one that the ECO's logic step reports for
# u_config_cdc.metal_shadow_relu_n (reports/metal_1_logic.txt), and it moves
# when the base top is placed again: spare_g04_flop in release 1.3,
# spare_g05_flop on the top laid out from the core-reset repairs, where
# spare_g04_flop takes the AHB slave's RELU register instead.
[[crossing]]
scheme = "qualified"
from   = ["spare_g05_flop"]
reason = "RELU bit of the configuration shadow (u_config_cdc.metal_shadow_relu_n on spare flop spare_g05_flop, hclk), held between handshakes like the rest of u_config_cdc.shadow and copied by the core only under the load that follows the synchronized request"

# ------------------------------------------------------------------------------
# AHB-Lite signals that the slave does not decode
# ------------------------------------------------------------------------------
# The interface specification (section on the AHB-Lite slave) gives every
# register as a 32-bit word: the byte lanes of the address, the size, burst,
# protection and lock are not decoded, and every transfer is answered OKAY.
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize*", "hburst*", "hprot*", "hmastlock"]
reason = "the slave has 32-bit registers only and decodes neither the byte address, size, burst, protection nor lock, as the interface specification states; htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE and BUSY"

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "every access completes with OKAY: an unmapped address reads zero and ignores a write, so the slave never signals ERROR"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# The draw is the base revision's, over every module, and holds none of the
# changed lines. It can be narrowed to modules only, not to lines. Kept to the
# four changed units it still fell on base logic alone, where redundant terms
# of the requantizer's multiplier and shift masks survive.

# ------------------------------------------------------------------------------
# Port budgets that the locked limits leave open
# ------------------------------------------------------------------------------
# Scan ports in both modes: chains 0 to 56 on clk, chain 57 on hclk
[[timing.port]]
name      = ["scan_in[57]", "scan_out[57]"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["start", "done"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock",
             "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
