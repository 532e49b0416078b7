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

The design is **not signed off**. The partition is signed off in both
revisions: `SIGNOFF PASS galeras_part` (28 checks, run 015) and `SIGNOFF PASS
galeras_part_eco` (29 checks, run 016), the second on a functional ECO of the
first's routed database with no cell moved. The top of this commit has not
been through a sign-off run. Its last run is run 011 (`SIGNOFF OPEN`, two
misses in `signoff/pending`) on an earlier clock tree and partition. RTL was
frozen at commit 5ec69cf with the partition outline fixed at 151.2 x 101.52
um; one later change armed three assertions and left the logic as it was
(see the specification, section RTL freeze).

## Targets and results

Partition figures come from the sign-off runs of runs 015 (base, build D) and
016 (ECO revision) on the flow of commits dbe14d3 and 798a7ab; top figures from run 011
(commit bee9791) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | partition +41.3 ps (ECO +39.2), top +16.8 ps | 015, 016, 011 |
| Hold, every corner | slack >= 0 | partition +5.4 ps (ECO +2.9), top -6.1 ps, one load-port input | 015, 016, 011 |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 273.7 ps, 39.7 ps (flow's routed clock report) | 015 |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 507.1 ps, 101.4 ps | 011 |
| 31x31 four-channel tile | at most 34,500 cycles | 34,076 | bench `+test=workload` |
| 31x31 tile, ECO revision without the clear | at most 34,500 cycles | 33,957 | 013, 016 |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 47.3% | 015 |
| ECO cells moved | at most 2% of the partition | 0 moved, 78 added (21 flops, 57 gates) | 016 |
| Cells, all levels | about 120,000 | 137,777 | 011 |
| Routing | no violations | partition 0, top 0 | 015, 011 |
| Static IR drop | 1.5% a level, 3% added | partition 0.79%, top 1.31% | 015, 011 |
| Power, tile workload | reported | partition 41.3 mW (ECO 42.1 mW), top 220.0 mW | 015, 016, 011 |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0%, top 100% / 90.0% | 010, 011 |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | 015, 011 |
| Sign-off | SIGNOFF PASS | partition PASS, partition ECO PASS, top OPEN (run 011) | 015, 016, 011 |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, the partition's sign-off in both
revisions, its clock tree (rebuilt above the builder's leaves, under both
clock targets), the post-route hold ECO stages of both levels that route only
the nets they change (`flow/common/eco_route.tcl`, run 014), the functional
ECO of the partition (`make eco-part`, equivalence proved, run 016), the
flat-timing check (it now reads what the top's sign-off reads, run 012), the
scan-shift and four-state checks, the base revision's hand-off views (`make
handoff`) and the integration notes (`doc/integration.rst`).

Open:

- The top has not been signed off on this commit's flow: a designed clock
  tree (trunk, grouped leaves and padded branches, specification section
  6.6), a 10 ps extra hold margin on input ports at the tree, an early derate
  of 0.91 on the partition's arcs (run 012) and the incremental hold ECO in
  rounds. Routed, it read +35.0 ps of setup and -12.1 ps of hold; the first
  ECO round (252 buffers, 911 nets routed again, every other wire kept) left
  -18.6 ps on a few new paths with setup at +15.8 ps, and a second round
  left 50 nets open because the first round's database keeps global-route
  guides only on the nets it routed (run 017). Later rounds now route the
  whole design globally first, which has not been run. Finish, sign-off and
  `make checks` of this build were not run, and run 011's two pending rows
  stand.
- The top's clock insertion target cannot be met: its registers must meet
  the partitions' registers, which lie about 230 ps (the partition's mean
  internal latency at SS) after a partition clock pin that the branch
  reaches 140 to 230 ps after the top's pin. The tree-stage estimates were
  101.4 ps of skew and 507.1 ps of insertion with the stock tree (run 011),
  160 ps of skew with 30 um clusters, and 74.6 ps and 531.1 ps with the
  designed tree.
- The ECO revision of the top (`make LEVEL=galeras eco-top`,
  `signoff/galeras_eco.toml`) and `make handoff` for the ECO revision have
  not been run.
- Release 1.0 (one `make signoff` from a clean checkout) has not been run.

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
| `make LEVEL=galeras finish` | Top through clock tree, routing, the hold ECO on the routed database (`flow/top/eco.tcl`) and extraction |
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
