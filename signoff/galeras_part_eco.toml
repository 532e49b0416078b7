# ------------------------------------------------------------------------------
# galeras_part_eco.toml  Partition sign-off, functional ECO revision
# ------------------------------------------------------------------------------
include  = "signoff/galeras_part.limits.toml"
design   = "designs/galeras_part_eco.json"
patience = 2

# The physical ECO works on the base revision's routed database and writes
# its result to build/eco/galeras_part. The netlist is the synthesis of the
# patched RTL (make eco-synth).
[files]
synth = "build/eco/galeras_part/synth.v"
odb   = "build/eco/galeras_part/final.odb"
gds   = "build/eco/galeras_part/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Floorplan, macros, pins, power grid and clock tree stay as routed in the
# base revision. Cells may move within the goal below, so placement is held
# by that bound and not kept whole.
[frozen]
start  = "build/galeras_part/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*seq_first_q*", "*select_first*", "*product_first*", "*reduce_first*", "*result_first*",
          "*bank_first*", "*input_first*", "*access_first*", "*data_first*"]
reason = "the 21 first-update flag flops are new clock sinks: seq_first_q at the seq_ port, select_first, product_first, reduce_first and result_first in lane 0, bank_first[0..3] in the crossbar, and input_first, access_first and data_first in each of the four banks; each joins an existing clock leaf"

[[goal]]
figure = "cells_moved"
max    = 648                       # under 2% of the 32,401 cells placed in the base partition with spare cells (run 024)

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
names  = ["seq_pass[7]", "seq_pass[8]", "seq_pass[9]", "seq_pass[10]", "seq_pass[11]",
          "seq_row[5]", "seq_row[11]"]
reason = "the sequencer sends each slot's whole pass number and 6-bit pass row to every partition, which reads all six bits of slot 0's pass number (seq_pass[5:0], whether slot 0 carries pass 0, and its parity), the lowest bit of slot 1's (seq_pass[6], the parity that selects the weight set) and the row's low 5 bits (the output row, 0 to 31), so seq_pass[11:7] and bit 5 of each row are unread"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# The draw is kept to the units that the ECO changes. The others are the base
# revision's, whose own sign-off run draws over them.
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "acc_ram"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "row_shifter"
reason = "unchanged from the base revision"

[[mutants.keep]]
module = "clear_drain"
reason = "unchanged from the base revision"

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
