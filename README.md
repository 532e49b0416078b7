# Galeras-DWC

Galeras-DWC is the depthwise convolution engine of a mobile NPU, in ASAP7 at
1.06 GHz. It convolves four channels of a 32x32 INT8 output tile at once with
per-channel kernels of 7x7 to 31x31, at 128 MACs a cycle. Four identical
partitions (`galeras_part`, one channel each, with four multiply lanes, a
crossbar and four two-port accumulator banks) are hardened once and placed
four times in the top (`galeras`), which holds the eight tile-buffer and
kernel-store SRAMs, the tile sequencer, requantization, the 128-bit load and
store ports and a 32-bit AHB-Lite slave.

![Top level after routing](runs/galeras_route.png)

Release 1.0. The base revision is signed off: `SIGNOFF PASS galeras_part`
(29 checks) and `SIGNOFF PASS galeras` (30 checks) from one `make signoff` in
an empty build folder (run 018, last restarted at commit b2fe501), with scan
shift, four-state reset and flat timing passing. The ECO revision passes at
the partition (`SIGNOFF PASS galeras_part_eco`, 30 checks) and is `SIGNOFF
OPEN` at the top, where only the frozen check is open on a fault of the
command (see below). One project target misses: the top's clock insertion
and register skew. RTL was frozen at commit 5ec69cf with the partition
outline fixed at 151.2 x 101.52 um (see the specification, section RTL
freeze).

## Targets and results

Figures come from the sign-off runs of run 018 (the release run) unless the
row says otherwise. Partition figures equal those of runs 015 and 016.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | partition +41.3 ps (ECO +39.2), top +30.1 ps | 018 |
| Hold, every corner | slack >= 0 | partition +5.4 ps (ECO +2.9), top +2.1 ps | 018 |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 273.7 ps, 39.7 ps (flow's routed clock report) | 015 |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 489.8 ps, 74.9 ps (miss, three attempts) | 018 |
| 31x31 four-channel tile | at most 34,500 cycles | 34,076 | bench `+test=workload` |
| 31x31 tile, ECO revision without the clear | at most 34,500 cycles | 33,957 | 013, 016 |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 47.3% | 015 |
| ECO cells moved | at most 2% of the partition | 0 moved, 78 added (21 flops, 57 gates) | 016 |
| Cells, all levels | about 120,000 | 137,777 | 018 |
| Routing | no violations | partition 0, top 0 | 018 |
| Static IR drop | 1.5% a level, 3% added | partition 0.79%, top 1.31% | 018 |
| Power, tile workload | reported | partition 41.3 mW (ECO 42.1 mW), top 220.5 mW | 018 |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0%, top 100% / 90.0% | 010, 011 |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | 015, 011 |
| Sign-off | SIGNOFF PASS | partition PASS, top PASS, partition ECO PASS, top ECO OPEN (frozen, tool fault) | 018 |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, sign-off of both levels of the base
revision and of the ECO partition (run 018), both clock trees (the
partition's under both targets), the post-route hold ECO of both levels,
which routes only the nets it changes, the functional ECO of the partition
(`make eco-part`, equivalence proved, 0 cells moved, 78 added), flat timing,
scan shift and four-state reset, hand-off views of both revisions (`make
handoff`, `make handoff REVISION=eco`) and the integration notes
(`doc/integration.rst`).

Open:

- The ECO revision's top is the base top's database unchanged, because the
  ECO partition keeps the base's abstract byte for byte. Sign-off takes a
  frozen start equal to the final layout as an error, so `galeras_eco` is
  `SIGNOFF OPEN` on its row in `signoff/pending` (reason `tool:`). `make
  eco-top` compares every final file of the ECO top and both abstracts with
  the base instead (`build/eco/galeras/reports/frozen.txt`).
- The top's clock insertion and register skew (489.8 ps and 74.9 ps against
  300 ps and 47.2 ps, `tools/check_targets.py`) miss. Its registers must meet
  the partitions' registers, about 230 ps after partition clock pins that the
  branches reach 140 to 230 ps after the top's pin. Three attempts are
  recorded (stock tree, 30 um clusters, the designed tree; runs 011 and 017),
  and the miss is listed in `signoff/pending` under a project key.
- The hold ECO's own open count misses a net that the router leaves with an
  empty wire. Stage `5_4_opens` finds and routes such nets (two on the
  release build, run 018); the router's cause was not found.
- `signoff run --release` passed on `galeras_part`, `galeras` and
  `galeras_part_eco` (run 018). On `galeras_eco` it ends `SIGNOFF FAIL` on
  the frozen error alone (30 checks pass), because a release allows nothing
  open.

## Use

Tools: `signoff` (the project's sign-off command, installed on the machine),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

| Command | What it does |
|---|---|
| `make test` | The landing checks (CI): lock, design, bench, coverage and mutants at both levels in both revisions, the partition flow through placement with its checks, early sign-off runs of both levels, generator tests |
| `make place` | Partition from RTL to detailed placement (`build/galeras_part/3_place.odb`) |
| `make views` | Partition abstract LEF, Liberty for SS, TT and FF, and resolved SDC of each mode (`LEVEL=galeras` for the top's) |
| `make LEVEL=galeras place` | Top from RTL to detailed placement, reading the partition views |
| `make LEVEL=galeras finish` | Top through clock tree, routing, the hold ECO on the routed database (`flow/top/eco.tcl`), the route of nets it left without wires (`flow/top/opens.tcl`) and extraction |
| `make signoff` | Both levels of both revisions to GDS, their four sign-off runs, then the project's checks (`make checks`) |
| `make handoff` | GDS, netlist, abstract, Liberty (SS, TT, FF), SPEF and SDC (func, shift) of both levels in `build/handoff/base/` |
| `make handoff REVISION=eco` | The same for the ECO revision in `build/handoff/eco/`, with the ECO script, its reports and `eco_result.txt` (equivalence, moved and added cells, from the ECO partition's sign-off run; run after `make signoff`) |
| `signoff run signoff/galeras_part.toml` | Sign-off of the partition (then `signoff/galeras.toml` for the top) |
| `make eco-rtl` | The ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco/` |
| `make eco-synth` | Synthesis of the ECO revision's partition (`build/eco/galeras_part/synth.v`) |
| `make eco-part eco-views` | The functional ECO on the routed base partition and its views (`build/eco/galeras_part/`) |
| `make LEVEL=galeras eco-top` | The ECO revision's top: the base top with the ECO partition streamed in (`build/eco/galeras/`) |
| `signoff run signoff/galeras_part_eco.toml` | Sign-off of the ECO revision (then `signoff/galeras_eco.toml`) |

Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | Patches of the partition RTL and the testbench for the ECO revision |
| `tb/`, `tests/` | Testbench, generated cases (`tests/cases/`), tests of the project's scripts |
| `model/` | Reference model and the case generator |
| `models/`, `views/`, `tools/memgen.py` | Memory models and the two-port bank's LEF and Liberty, all generated |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and stream scripts |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Specification, interface specification, design review, integration notes |
| `runs/` | Run table and records, layout pictures |
