# Galeras-DWC

Galeras-DWC is the depthwise convolution engine of a mobile NPU, in ASAP7 at
1.06 GHz. It convolves four channels of a 32x32 INT8 output tile at once with
per-channel kernels of 7x7 to 31x31, at 128 MACs a cycle. Four identical
partitions (`galeras_part`, one channel each, with four multiply lanes, a
crossbar and four two-port accumulator banks) are hardened once and placed
four times in the top (`galeras`), which holds the eight tile-buffer and
kernel-store SRAMs, the tile sequencer, requantization, the 128-bit load and
store ports and a 32-bit AHB-Lite slave.

![Top level at placement](runs/galeras_place.png)

The design is **not signed off**. Both levels are placed at full size at the
required clock; clock trees, routing, GDS and the sign-off runs are open.

## Targets and results

The table below holds each target of the statement of work against what has
been measured so far. Figures come from commit f9d8260 (flows and RTL) and the
run named beside each; slack before the clock tree uses an ideal clock and
estimated wires and rests on typical-only SRAM views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | partition +70.1 ps, top +46.9 ps at placement | runs 003, 005 |
| Core clock, hold at FF | slack >= 0 | not measured (no clock tree yet) | |
| Fabric clock `hclk` | 2.5 ns, asynchronous | constrained; top placed with it | run 005 |
| 31x31 four-channel tile, start to done | at most 34,500 cycles | 34,076 | bench `+test=workload` |
| Partition cells | about 26,000 (limit 52,000) | 30,384 synthesized at width 8 | runs 001, 003 |
| Top's own cells | about 16,000 (limit 32,000) | 26,215 synthesized | runs 004, 005 |
| Partition outline | 1.5:1 at 48% starting utilization | 151.2 x 101.52 um, 1.500, 46.9% planned | run 003 |
| Channels between partitions | at most 12 um | 10.8 um | run 005 |
| SRAM orientation | never turned 90 degrees | R0 and MY only | run 005 |
| SLVT share | at most 35% of cells | 0% (LVT only so far) | runs 003, 005 |
| Static IR drop | 3% per rail, 1.5% a level | not measured | |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% | run 006 |
| Line and branch coverage | 90% from RTL freeze | top 99.1% lines, 98.2% branches; partition 100%, 100% | `signoff --only coverage` |
| Sign-off at both levels | SIGNOFF PASS | not run (placement only) | |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model and its generated cases, the RTL of both levels, the twelve-run
testbench (all runs pass), mutants at the top, the memory generator, the
constraints of both modes, and both levels through detailed placement with
their floorplan, power grid and scan chains.

Open: clock trees, timing repair at FF, routing, GDS and the hand-off views
of the routed partition, the whole sign-off runs, the project's own scan-shift,
four-state, flat-timing and target scripts, coverage, RTL freeze and the
functional ECO. `signoff/pending` lists each miss with its figure once the
whole runs exist.

## Use

Tools: `signoff` (the project's sign-off command, installed on the machine),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

| Command | What it does |
|---|---|
| `make test` | The landing checks (CI): lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, early sign-off runs of both levels, generator tests |
| `make place` | Partition from RTL to detailed placement (`build/galeras_part/3_place.odb`) |
| `make views` | Partition abstract LEF and Liberty for SS, TT and FF |
| `make LEVEL=galeras place` | Top from RTL to detailed placement, reading the partition views |
| `signoff run signoff/galeras_part.toml` | Sign-off of the partition (then `signoff/galeras.toml` for the top) |

Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Testbench, generated cases (`tests/cases/`), tests of the project's scripts |
| `model/` | Reference model and the case generator |
| `models/`, `views/`, `tools/memgen.py` | Memory models and the two-port bank's LEF and Liberty, all generated |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement scripts |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Specification, interface specification, design review |
| `runs/` | Run table and records, layout pictures |
