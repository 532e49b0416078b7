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

Release 1.1. Both revisions are signed off at both levels from one
uninterrupted `make signoff THREADS=8` of commit 65edc5d in an empty build
folder on a clean clone (run 019): `SIGNOFF PASS galeras_part` (29 checks),
`SIGNOFF PASS galeras` (30), `SIGNOFF PASS galeras_part_eco` (30) and
`SIGNOFF PASS galeras_eco` (30), and `signoff run --release` passes on all
four. Scan shift, four-state reset and flat timing pass. One project target
misses: the top's clock insertion and register skew. RTL was frozen at commit
5ec69cf with the partition outline fixed at 151.2 x 101.52 um (see the
specification, section RTL freeze).

Changes since release 1.0 (run 018): the ECO top's configuration has no
frozen section (its database is a copy of the base top's, so the section
compared a file with itself; `make eco-top` compares every final file and
both abstracts instead), which closes `galeras_eco`; `make eco-part` now
compares the ECO partition's supply wiring and bank placements with the
base's, shape by shape (`tools/grid_compare.py`), and the result stands in
the ECO hand-off; the release comes from one run. RTL, floorplan and flow
are unchanged, and every sign-off figure equals run 018's. Commits after
65edc5d add the run records, measurement scripts (`make hold-trace`, `make
clock-arrivals`) and the `SCAN_ORDER` setting, whose default runs the
release's flow; that default was not run again after the change.

## Targets and results

Figures come from the sign-off runs of run 019 (the release run of commit
65edc5d) unless the row says otherwise.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | partition +41.3 ps, top +30.1 ps | partition +39.2 ps, top +30.1 ps | 019 |
| Hold, every corner | slack >= 0 | partition +5.4 ps, top +2.1 ps | partition +2.9 ps, top +2.3 ps | 019 |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 273.7 ps, 39.7 ps (flow's routed clock report) | as base (tree frozen) | 019 |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 489.8 ps, 74.9 ps (miss, three attempts) | as base (top unchanged) | 019 |
| Clock slew at TT | at most 60 ps | partition 42.4 ps, top 43.8 ps | partition 42.4 ps, top 43.8 ps | 019 |
| 31x31 four-channel tile | at most 34,500 cycles | 34,076 | 33,957 without the clear, 34,076 with it | 019 |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 47.3% | the same | 019 |
| ECO cells moved | at most 2% of the partition | n/a | 0 moved, 78 added (21 flops, 57 gates) | 019 |
| ECO power grid and banks | unchanged | n/a | 36,157 supply wires and vias and 4 bank placements equal to the base's | 019 |
| Cells, all levels | about 120,000 | 137,777 | 138,897 | 019 |
| Routing | no violations | partition 0, top 0 | partition 0, top 0 | 019 |
| Static IR drop | 1.5% a level, 3% added | partition 0.79%, top 1.31% | partition 0.80%, top 1.34% | 019 |
| Power, tile workload | reported | partition 41.3 mW, top 220.5 mW | partition 42.1 mW, top 223.6 mW | 019 |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0%, top 100% / 90.0% | partition 93.3% / 80.0%, top 100% / 90.0% | 019 |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | partition 100% / 100%, top 99.2% / 98.2% | 019 |
| Sign-off | SIGNOFF PASS, `--release` | partition PASS, top PASS | partition PASS, top PASS | 019 |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, sign-off of both levels of both
revisions with `--release` (run 019), both clock trees (the partition's
under both targets), the post-route hold ECO of both levels, which routes
only the nets it changes, the functional ECO of the partition (`make
eco-part`, equivalence proved, 0 cells moved, 78 added, supply wiring and
bank placements equal to the base's), flat timing, scan shift and
four-state reset, hand-off views of both revisions (`make handoff`, `make
handoff REVISION=eco`) and the integration notes (`doc/integration.rst`).

Open:

- The top's clock insertion and register skew (489.8 ps and 74.9 ps against
  300 ps and 47.2 ps, `tools/check_targets.py`) miss. Its registers must meet
  the partitions' registers, about 230 ps after partition clock pins that the
  branches reach 140 to 230 ps after the top's pin. Three attempts are
  recorded (stock tree, 30 um clusters, the designed tree; runs 011 and 017),
  and the miss is listed in `signoff/pending` under a project key. `make
  signoff` exits non-zero on it, since `make checks` fails 1 of 13 targets.
- The hold ECO's own open count misses a net that the router leaves with an
  empty wire. Stage `5_4_opens` finds and routes such nets (the same two on
  the release builds of runs 018 and 019); the router's cause was not found.
- The flow's own final timing report reads the constraints before the
  extracted parasitics, so the port budgets count from a reference register
  chosen on estimated arrivals: it gives `st_ready` to
  `u_store_port.outstanding[1]` +4.5 ps where sign-off gives +30.1 ps (run
  019, section 5). Closure is judged on sign-off's figures; the flow's
  report is not yet aligned.
- Hold buffers are 12.5% of the placed cells (2,899 a partition, 5,651 in
  the top); their trace by end point is in run 019. Most sit on shift hops
  between clock leaves. `SCAN_ORDER=tree` orders the chains on the built
  tree; on the partition alone it left 1,073 hold buffers (run 020, 28
  sign-off checks pass, `record` fails against release 1.1's figures). It
  is not yet built at the top or released, so the default stays
  `location`, the order of release 1.1. The 830 buffers on the partition's
  port input registers and the top's register-data buffers are untouched.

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
| `make handoff REVISION=eco` | The same for the ECO revision in `build/handoff/eco/`, with the ECO script, its reports and `eco_result.txt` (equivalence, moved and added cells, from the ECO partition's sign-off run, and the power grid comparison; run after `make signoff`) |
| `signoff run signoff/galeras_part.toml` | Sign-off of the partition (then `signoff/galeras.toml` for the top) |
| `make eco-rtl` | The ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco/` |
| `make eco-synth` | Synthesis of the ECO revision's partition (`build/eco/galeras_part/synth.v`) |
| `make eco-part eco-views` | The functional ECO on the routed base partition, its power grid and bank comparison with the base (`reports/grid.txt`), and its views (`build/eco/galeras_part/`) |
| `make hold-trace`, `make LEVEL=... clock-arrivals CORNER=SS` | Hold buffers of both levels by what they end on; clock arrivals at macro clock pins, leaves and registers of one level at one corner |
| `make LEVEL=galeras eco-top` | The ECO revision's top: the base top with the ECO partition streamed in (`build/eco/galeras/`) |
| `signoff run signoff/galeras_part_eco.toml` | Sign-off of the ECO revision (then `signoff/galeras_eco.toml`) |

Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.
`SCAN_ORDER` (default `location`, as released; `tree` orders the chains on
the built clock tree, run 020) sets the scan order of both levels.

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
