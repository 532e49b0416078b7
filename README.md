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

The design is **not signed off**. The partition is signed off
(`SIGNOFF PASS galeras_part`, 26 checks, run 010). The top is `SIGNOFF
OPEN`: 26 checks pass, and two misses stand in `signoff/pending` (one hold
path of 6.1 ps and one clock pin at 73.6 ps of slew, run 011). RTL was frozen
at commit 5ec69cf with the partition outline fixed at 151.2 x 101.52 um;
one later change armed three assertions and left the logic as it was (see
the specification, section RTL freeze).

## Targets and results

Figures come from the flow of commit bee9791, whose partition scripts are
those of commit 276afd4: the partition of run 010 (build C) and the top of
run 011 (build B), after extraction, as the sign-off runs report them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | partition +43.5 ps, top +16.8 ps | 010, 011 |
| Hold, every corner | slack >= 0 | partition +5.2 ps (FF), top -6.1 ps (SS), one load-port input | 010, 011 |
| 31x31 four-channel tile | at most 34,500 cycles | 34,076 | bench `+test=workload` |
| 31x31 tile, ECO revision without the clear | at most 34,500 cycles | 33,957 | 013 |
| Partition outline | 1.5:1 at 48% | 151.2 x 101.52 um, 46.9% | 010 |
| Cells, all levels | about 120,000 | 137,777 | 011 |
| Routing | no violations | partition 0, top 0 | 010, 011 |
| Static IR drop | 1.5% a level, 3% added | partition 0.71%, top 1.31%, 2.02% added | 010, 011 |
| Power, tile workload | reported | partition 41.2 mW, top 220.0 mW | 010, 011 |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0%, top 100% / 90.0% | 010, 011 |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | 010, 011 |
| Sign-off | SIGNOFF PASS | partition PASS, top OPEN | 010, 011 |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, both levels routed with GDS and a whole
sign-off run each, the base revision's hand-off views of both levels (`make
handoff`, checked against each other, see the integration notes), the
partition's sign-off (PASS), the top's rtl, gatesim, drc, lvs, structure and
levels checks, the hold ECO stage on the routed top (`flow/top/eco.tcl`),
`make signoff`, the scan-shift and four-state checks (pass at both levels),
and the targets' clock figures read from register pins only.

Open:

- ECO revision (first update written without the read data, so the tile
  start needs no clear): RTL and testbench patches, synthesis and the
  function checks of both levels are done (run 013). The layout change on
  the routed partition and the rest of both ECO sign-off runs are not.
- Top hold: `ld_data[10]` to `u_load_port.write_data[10]` misses by 6.1 ps
  after the ECO's full re-route (pending row). An incremental ECO that
  routes only the touched nets was tried and did not finish in run 011.
- Top clock slew: one pixel-feed register at 73.6 ps at TT (pending row).
- Flat timing (`make checks`) fails hold by 20.0 ps (func SS) and 8.7 ps
  (FF) on paths not yet read.
- Project targets: clock insertion of the partition is 311.6 ps and of the
  top 507.1 ps against 300 ps, and the top's register skew is 101.4 ps
  against 47.2 ps (`tools/check_targets.py`).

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
| `make signoff` | Both levels to GDS, both sign-off runs, then the project's checks (`make checks`) |
| `make handoff` | GDS, netlist, abstract, Liberty (SS, TT, FF), SPEF and SDC (func, shift) of both levels in `build/handoff/base/` |
| `signoff run signoff/galeras_part.toml` | Sign-off of the partition (then `signoff/galeras.toml` for the top) |
| `make eco-rtl` | The ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco/` |
| `make eco-synth` | Synthesis of the ECO revision's partition (`build/eco/galeras_part/synth.v`) |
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
