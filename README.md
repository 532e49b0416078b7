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

Release 1.2 (hold-buffer recovery). Both revisions are built at both levels
by one uninterrupted `make signoff THREADS=8` of commit 3c338fc in an empty
build folder on a clean clone with nothing else running (run 023), whose
figures equal the recording runs of run 021: `SIGNOFF PASS galeras_part`
(29 checks), `SIGNOFF PASS galeras` (30), `SIGNOFF PASS galeras_part_eco`
(30) and `SIGNOFF PASS galeras_eco` (30) in that run, and `signoff run
--release` passes on all four configurations. Commit 3c338fc holds the same
design, flow and sign-off files as commit f7fcb83, whose release run (run
022) lost one sign-off session to memory taken by work beside it; only
documents, run records and pictures differ. The design holds 6,934 hold
buffers, against 17,247 in release 1.1, and both power goals hold. Scan
shift, four-state reset and flat timing pass. One project target misses: the
top's clock insertion and register skew. RTL was frozen at commit 5ec69cf
with the partition outline fixed at 151.2 x 101.52 um (see the
specification, section RTL freeze).

Changes since release 1.1 (run 019): `SCAN_ORDER=tree` is the default at both
levels (the chains are dealt out again on the built tree, latest leaf first);
the final stage of both levels reads the constraints again after the
extracted parasitics, so the flow's final report times the port budgets as
sign-off does (top setup +42.8 ps against sign-off's +43.5 ps, where release
1.1 gave +4.5 against +30.1); the ECO partition gets the base's hold ECO
stage after its route (its new flag flop `reduce_first` missed hold by
0.7 ps without it), which now also routes again any net that the router
leaves without wires; `tools/check_targets.py` counts hold buffers against
1,450 a partition and 2,825 in the top. Two clock trials (port registers on
leaves of their own, a faster branch to the partitions) were measured and not
adopted (run 021, sections 4 and 5).

Release 1.3 (spare cells and a metal-only ECO) is in progress and not signed
off: its release run (one uninterrupted `make signoff` from a clean clone)
has not yet run. Release 1.2 above is the signed-off release and is rebuilt
from commit 3c338fc; the flow on main differs from it. Since release 1.2,
main adds (figures from the development builds of runs 024 and 025, made
from commits 5150b50 to 0efa5b3 of this branch, whose sign-off runs are
given in run 025, section 6):

- spare cell groups at both levels, created after global placement beside
  the logic and fixed once legalized (specification, section 5.4), with
  `tools/check_spares.py` at every stage from placement on and in
  `make checks`: 21 groups and 323 cells (8 flops on the banks' gated
  clock) in the partition, 24 groups and 369 cells (6 flops on `clk`, 3 on
  `hclk`) in the top;
- the metal-only revision, output ReLU on CTRL bit 3, as RTL and bench
  patches in `eco/metal/` with the model's `metal` revision and cases in
  `tests/cases/relu/`, and its stage `make LEVEL=galeras metal-eco`, which
  rewires 72 spare cells of the routed base top (at most 6 gates a group,
  a spare buffer on each half of each requantizer's keep net) and routes
  the 133 nets it touches with every kept net on guides of its own wire
  (0 violations, 0 kept wires moved; layers M1 to M7 and V1 to V6 differ
  from the base, setup +54.3 ps, hold +1.4 ps at FF); `make signoff` builds
  it and signs off `galeras_metal` (SIGNOFF PASS in run 025's development
  run), and `make handoff REVISION=metal` hands it off;
- in the top's hold ECO: each new hold buffer at the centre of its loads
  (a buffer halfway along the `ld_sel[1]` input net had left setup at
  -2.9 ps), a 2 ps hold guard with up to four rounds, and the pin of a
  DRT-1231 stop read from the router's messages, so that the retry works;
- in every ECO route: a kept net freed without guides gets the guides of its
  own wire, which removes the ECO partition's unwired net of runs 021 to 023;
- a leaf buffer of its own for each SRAM clock pin at the top;
- the ECO partition's `cells_moved` bound at 648, 2% of the 32,401 cells
  placed in the base partition with spares.

## Targets and results

Release 1.1 figures come from the sign-off runs of run 019 (the release run
of commit 65edc5d), release 1.2 figures from the sign-off runs of run 023
(the release run of commit 3c338fc), which equal those that run 021 recorded,
unless the row says otherwise. "Base" and "ECO" are the two revisions.

| Target | Specification | Release 1.1 (run 019) | Release 1.2 (run 023) | Release 1.3 in progress (run 025, development builds, not a release) |
|---|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | base: partition +41.3 ps, top +30.1 ps; ECO: partition +39.2 ps, top +30.1 ps | base: partition +46.3 ps, top +43.5 ps; ECO: partition +45.8 ps, top +43.5 ps | base: partition +46.3 ps, top +54.1 ps; ECO: partition +42.3 ps, top +54.1 ps; metal-only top +51.4 ps |
| Hold, every corner | slack >= 0 | base: partition +5.4 ps, top +2.1 ps; ECO: partition +2.9 ps, top +2.3 ps | base: partition +5.3 ps, top +1.8 ps; ECO: partition +5.2 ps, top +2.0 ps | base: partition +5.1 ps, top +2.3 ps; ECO: partition +5.4 ps, top +2.4 ps |
| Hold buffers | at most 1,450 a partition and 2,825 in the top (release 1.2 goal) | 2,899 a partition, 5,651 in the top, 17,247 in all | 1,073 a partition, 2,642 in the top, 6,934 in all (ECO partition 1,074) | 1,058 a partition; 2,997 in the top (miss by 172: 905 on SRAM inputs against 624) |
| Power, tile workload | at most release 1.0's (41.3 mW, 220.5 mW) | base: partition 41.33 mW, top 220.46 mW; ECO: 42.13 mW, 223.62 mW | base: partition 41.25 mW, top 220.18 mW; ECO: 42.05 mW, 223.32 mW | base: partition 41.27 mW, top 220.30 mW; ECO: 42.07 mW, 223.44 mW (spares included) |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 273.7 ps, 39.7 ps (flow's routed clock report) | 274.5 ps, 40.7 ps (the same report) | not measured in run 025 |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 489.8 ps, 74.9 ps (miss, three attempts) | 494.6 ps, 80.7 ps (miss, four attempts) | 496.5 ps, 76.3 ps (flow's routed clock report; miss) |
| Clock slew at TT | at most 60 ps | partition 42.4 ps, top 43.8 ps | partition 42.2 ps, top 56.9 ps | partition 40.6 ps, top 27.9 ps (SRAM clock pins on leaves of their own) |
| 31x31 four-channel tile | at most 34,500 cycles | base 34,076; ECO 33,957 without the clear, 34,076 with it | the same | the same |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 47.3% | the same | the same, 46.7% |
| ECO cells moved | at most 2% of the partition (660, then 641 for release 1.2's 32,099) | 0 moved, 78 added (21 flops, 57 gates) | 0 moved, 79 added (21 flops, 57 gates, 1 hold buffer) | 0 moved, 80 added, against 648 (2% of 32,401) |
| ECO power grid and banks | unchanged | 36,157 supply wires and vias and 4 bank placements equal to the base's | the same comparison passes | the same comparison passes |
| Cells, all levels | about 120,000 | 137,777 logic cells (ECO 138,897); 167,386 placed | 137,777 logic cells (ECO 138,897); 157,934 placed | 137,777 logic cells (ECO 138,897); 159,879 placed, with 1,661 spare cells |
| Routing | no violations | partition 0, top 0 (both revisions) | the same | partition 0, top 0 (both revisions) |
| Static IR drop | 1.5% a level, 3% added | base: partition 0.79%, top 1.31%; ECO: 0.80%, 1.34% | base: partition 0.79%, top 1.31%; ECO: 0.82%, 1.34% | base: partition 0.79%, top 1.31%; ECO: 0.82%, 1.34% |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0% (ECO 80.0% in control), top 100% / 90.0% | the same | partition 93.3% / 90.0% (ECO 93.3% / 80.0%), top 100% / 90.0% |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | the same | partition 100% / 100%, top 99.2% / 98.2% |
| Sign-off | SIGNOFF PASS, `--release` | all four PASS, `--release` PASS (one run) | all four PASS in one run, `--release` PASS | all five PASS in development runs (`galeras_metal` after a slew repair; frozen with `base_layers`, equivalence and crossings pass); no `--release` run |

## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen),
bench, mutants and coverage in CI, sign-off of both levels of both
revisions with `--release` (release 1.2, run 023; release 1.1 from one run,
run 019), both clock trees (the partition's under both
targets), the post-route hold ECO of both levels, which routes only the nets
it changes, the functional ECO of the partition (`make eco-part`,
equivalence proved, 0 cells moved, 78 cells and 1 hold buffer added, supply
wiring and bank placements equal to the base's), flat timing, scan shift and
four-state reset, the hold-buffer goals (1,073 a partition against 1,450,
2,642 in the top against 2,825) and power goals (41.25 mW and 220.18 mW
against release 1.0's 41.3 and 220.5), the flow's final report timed as
sign-off times (section 6 of run 021), hand-off views of both revisions
(`make handoff`, `make handoff REVISION=eco`) and the integration notes
(`doc/integration.rst`).

Open:

- The top's clock insertion and register skew (494.6 ps and 80.7 ps against
  300 ps and 47.2 ps, `tools/check_targets.py`) miss. Its registers must meet
  the partitions' registers, about 250 ps after partition clock pins that the
  branch reaches 159 to 172 ps after the top's pin. Four attempts are
  recorded (stock tree, 30 um clusters, the designed tree, a `BUFx24` branch
  to the partitions; runs 011, 017 and 021), and the miss is listed in
  `signoff/pending` under a project key. `make signoff` exits non-zero on
  it, since `make checks` fails 1 of 15 targets.
- The 830 hold buffers on each partition's port input registers stay: moving
  those registers to earlier leaves widens the register skew towards or past
  47.2 ps for a gain of 79 to 190 buffers (run 021, section 4). The top's
  largest share is register data (1,215: partition outputs into
  `g_drain[].captured` and the store port's shifting assembly registers).
- Release 1.3 is open: its release run (one uninterrupted `make signoff
  THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone, then `make handoff`
  of all three revisions, with the peak memory measured) has not run. The
  sign-off runs of run 025 are development runs of one build folder. The
  first-update ECO revision's top would take the same ReLU change; building
  that combination is not part of release 1.3.
- The top's hold buffers miss the release 1.2 goal: 2,997 against 2,825 in
  run 025 (run 023: 2,642). The rise is on SRAM data inputs (905 against
  624, `tools/hold_trace.py`); its cause (the SRAM leaves of the tree stage,
  the spares' places, or both) is not measured, and no attempt to win the
  buffers back has been made. `make checks` fails this target as well.
- The metal-only change now reaches M7 and V6 (the spare buffers' wires),
  so a respin needs every routing mask of the top but M8 and M9; fewer
  masks would need the spare buffers' nets kept below M7, which was not
  tried.
- The metal-only stage's global route is a full one over the nets whose
  wires it destroys, not an incremental one, and it times func mode only.
  The mutant draw of `galeras_metal` covers the whole design and drew none
  of the changed lines; faults planted by hand in those lines were caught by
  the patched bench, but that run is not kept as a check.
- The top's unwired nets come from inside the detailed router, which
  rewrites kept nets beside an ECO's nets and can leave one without shapes
  (`net4029` in run 025); stage `5_4_opens` routes them again and stays. The
  ECO partition's case (a freed kept net without guides) is fixed at its
  cause (run 025, section 4). The retry on a DRT-1231 stop is tested with a
  stand-in router only; no ECO route of run 025 stopped on it.
- The flow's final report loads all three corners, so one port-budget
  reference register serves them all, where sign-off takes one a corner
  (0.7 ps apart at the top's worst setup path in run 021).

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
| `make signoff` | Both levels of the base and ECO revisions and the metal-only top to GDS, their five sign-off runs (`SIGNOFF_FLAGS=--release` for the release bars), then the project's checks (`make checks`) |
| `make handoff` | GDS, netlist, abstract, Liberty (SS, TT, FF), SPEF and SDC (func, shift) of both levels in `build/handoff/base/` |
| `make handoff REVISION=eco` | The same for the ECO revision in `build/handoff/eco/`, with the ECO script, its reports and `eco_result.txt` (equivalence, moved and added cells, from the ECO partition's sign-off run, and the power grid comparison; run after `make signoff`) |
| `make handoff REVISION=metal` | The same for the metal-only revision in `build/handoff/metal/` (the metal top and the base partition), with its patch, the stage's scripts, its logic report and `metal_eco.txt` (spares used, nets rerouted, layers changed, timing before and after; run after `make signoff`) |
| `signoff run signoff/galeras_part.toml` | Sign-off of the partition (then `signoff/galeras.toml` for the top) |
| `make eco-rtl` | The ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco/` |
| `make eco-synth` | Synthesis of the ECO revision's partition (`build/eco/galeras_part/synth.v`) |
| `make eco-part eco-views` | The functional ECO on the routed base partition, its power grid and bank comparison with the base (`reports/grid.txt`), and its views (`build/eco/galeras_part/`) |
| `make hold-trace`, `make LEVEL=... clock-arrivals CORNER=SS` | Hold buffers of both levels by what they end on; clock arrivals at macro clock pins, leaves and registers of one level at one corner |
| `make LEVEL=galeras_part port-leaves-trial`, `make LEVEL=galeras partition-branch-trial` | The two clock trials of run 021 on the built databases, in `build/trials/`; the flow does not use them |
| `make LEVEL=galeras eco-top` | The ECO revision's top: the base top with the ECO partition streamed in (`build/eco/galeras/`) |
| `signoff run signoff/galeras_part_eco.toml` | Sign-off of the ECO revision (then `signoff/galeras_eco.toml`) |
| `make metal-rtl`, `make metal-synth` | The metal-only revision's RTL and testbench (patches in `eco/metal/` on a copy in `build/metal/`) and the synthesis of its top, the equivalence reference |
| `make LEVEL=galeras metal-eco metal-eco-views` | The metal-only ECO on the routed base top's spare cells, its route of the touched nets, finish, timing before and after and `reports/metal_eco.txt`, and its views (`build/metal/galeras/`) |
| `signoff run signoff/galeras_metal.toml` | Sign-off of the metal-only top over the base partitions |

Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.
`SCAN_ORDER` (default `tree`, from release 1.2: the chains are ordered on the
built clock tree; `location` keeps release 1.1's order by location) sets the
scan order of both levels.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | Patches of the partition RTL and the testbench for the ECO revision; `eco/metal/`, those of the top's RTL and the testbench for the metal-only revision |
| `tb/`, `tests/` | Testbench, generated cases (`tests/cases/`), tests of the project's scripts |
| `model/` | Reference model and the case generator |
| `models/`, `views/`, `tools/memgen.py` | Memory models and the two-port bank's LEF and Liberty, all generated |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and stream scripts |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Specification, interface specification, design review, integration notes |
| `runs/` | Run table and records, layout pictures |
