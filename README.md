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

The design is **not signed off**. Both levels are routed, streamed to GDS and
run through the whole `signoff run`: the partition is OPEN (25 checks pass,
two items pending), the top FAILs with every miss listed in
`signoff/pending`. RTL is frozen at commit 5ec69cf with the partition outline
fixed at 151.2 x 101.52 um (see the specification, section RTL freeze).

## Targets and results

Figures come from commit 9db9b40 (flow) on the RTL of commit 5ec69cf, runs
008 (partition) and 009 (top), after extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | partition +56.8 ps, top +42.3 ps | 008, 009 |
| Hold, every corner | slack >= 0 | partition +4.0 ps (FF); top -18.1 ps (SS), load-port inputs | 008, 009 |
| 31x31 four-channel tile | at most 34,500 cycles | 34,076 | bench `+test=workload` |
| Partition outline | 1.5:1 at 48% | 151.2 x 101.52 um, 46.9% planned | 008 |
| Cells, all levels | about 120,000 | 137,435 | 009 |
| Routing | no violations | partition 2 (M4 spacing at the banks), top 0 | 008, 009 |
| Static IR drop | 1.5% a level, 3% added | partition 0.68%, top 1.30%, 1.98% added | 008, 009 |
| Power, tile workload | reported | partition 40.9 mW, top 218.7 mW | 008, 009 |
| Mutants | 85%, 70% in control | partition 93.3%, 85.0% | 008 |
| Coverage | 90% lines and branches | partition 100%, top 99.1% / 98.2% | 008 |
| Sign-off | SIGNOFF PASS | partition OPEN, top FAIL | 008, 009 |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, both levels routed with GDS, hand-off
views from the routed partition, `make signoff`, the scan-shift and
four-state checks (pass at both levels).

Open (each in `signoff/pending` with its figure and cause): partition
scan-enable slew and two M4 spacing markers; top hold on the load-port
inputs (no hold ECO on the routed database yet); the top's rtl and gatesim
failures, whose cause is not found; the top's drc and lvs, run on a GDS with
the mirrored partitions misplaced (the stream is fixed, the run not
repeated); flat timing fails on the same hold paths; the clock skew target
of `tools/check_targets.py` counts clock-gate pins and overstates skew.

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
| `make signoff` | Both levels to GDS, both sign-off runs, then the project's checks (`make checks`) |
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
