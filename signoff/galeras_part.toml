# ------------------------------------------------------------------------------
# galeras_part.toml  Partition sign-off configuration
# ------------------------------------------------------------------------------
include  = "signoff/galeras_part.limits.toml"
design   = "designs/galeras_part.json"
patience = 2

[files]
synth = "build/galeras_part/synth.v"
odb   = "build/galeras_part/final.odb"
gds   = "build/galeras_part/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galeras_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/galeras_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The bank has typical timing only, so every role reads the one view.
[[macro]]
name  = "sram2p_128x64_bm"
lef   = "views/sram2p_128x64_bm.lef"
lib   = { slow = "views/sram2p_128x64_bm.lib", typical = "views/sram2p_128x64_bm.lib", fast = "views/sram2p_128x64_bm.lib" }
model = ["models/sram2p_128x64_bm.v"]

# Kit memories of the surrounding top, simulated with the overwrite models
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
# Inputs read in part
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["seq_pass[1]", "seq_pass[2]", "seq_pass[3]", "seq_pass[4]", "seq_pass[5]",
          "seq_pass[7]", "seq_pass[8]", "seq_pass[9]", "seq_pass[10]", "seq_pass[11]",
          "seq_row[5]", "seq_row[11]"]
reason = "the sequencer sends each slot's whole pass number and 6-bit pass row to every partition, which reads only the lowest bit of each pass number (seq_pass[0] and seq_pass[6], the parity that selects the weight set) and the row's low 5 bits (the output row, 0 to 31), so bits 5 to 1 and 11 to 7 of seq_pass and bit 5 of each row are unread"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every partition port is a flop, so each boundary path is flop, top wiring and
# flop.  The outside gets 55% of the period: the top's own flop and wire.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0
