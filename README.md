# Galeras-DWC

Galeras-DWC is the depthwise convolution engine of a mobile NPU, in ASAP7 at
1.06 GHz. It convolves four channels of a 32x32 INT8 output tile at once with
per-channel kernels of 7x7 to 31x31, at 128 MACs a cycle. Four identical
partitions (`galeras_part`, one channel each, with four multiply lanes, a
crossbar and four two-port accumulator banks) are hardened once and placed
four times in the top (`galeras`), which holds the eight tile-buffer and
kernel-store SRAMs, the tile sequencer, requantization, the 128-bit load and
store ports and a 32-bit AHB-Lite slave.

![Top level after routing, release 1.4](runs/galeras_r028_route.png)

Release 1.4 (the top's core-reset repairs) is the current release. One
uninterrupted `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit
7130a4c, in an empty build folder on a clean clone with no other heavy job
running beside it until its sign-off runs had finished (run 028, 3 h 55
min), built both levels of the base, the ECO revision and the metal-only top
and gave `SIGNOFF PASS galeras_part` (29 checks), `SIGNOFF PASS galeras`
(30), `SIGNOFF PASS galeras_part_eco` (30), `SIGNOFF PASS galeras_eco` (30)
and `SIGNOFF PASS galeras_metal` (31), each with `--release`; commits after
7130a4c change only documents, the layout picture and a comment in
`flow/top/drv.tcl`. Its peak
memory was 20.3 GB in one process and 32.8 GB on the machine before its
checks (36.0 GB while a CI dry run ran beside them). `make signoff` exits
non-zero because one of the 13 checks of `make checks` fails, the targets
check (14 of 15 targets pass): the top's `clk` register skew and insertion
(55.9 ps and 471.1 ps against 47.2 ps and 300 ps), a listed miss; scan
shift, the four-state run and flat timing pass on all three revisions. The
partitions equal release 1.3's; the top was laid out again from the repaired
RTL. RTL was frozen at commit 5ec69cf with the partition outline fixed at
151.2 x 101.52 um (see the specification, section RTL freeze), and the top's
RTL changed since only by the core-reset repairs that the same section
lists; the metal-only revision's RTL is a patch in `eco/metal/`.

Changes since release 1.3 (run 026, commit d5e11af):

- the repair of three faults of the top around a core reset (specification,
  section RTL freeze): a pin request closes its tile's memories at once, also
  while it waits for the configuration copy after a core reset, and then
  holds both kernel sets; a `done` given before a core reset still holds off
  a `start` kept high through the reset; and the start-taken flag no longer
  crosses into the `hclk` domain, so its crossing entry is gone from the
  three top configurations. Bench runs `start_reset` and `core_reset` take
  the new cases; the first fails on release 1.3's RTL, and the crossings
  check fails there without the entry (run 027, section 1). The partition
  RTL is unchanged;
- the top's electrical repair on the routed database (stage `5_3_drv`,
  `flow/top/drv.tcl`): a buffer after the driver of each net over the slew
  or capacitance limit on its extracted wire, with only the changed nets
  routed again. The top laid out from the repaired RTL had one requantizer
  register driving 22.4 fF of wire at 364.4 ps against 320 ps; the stage
  buffered it and one other net (run 028, section 1);
- the metal-only top's shadow RELU bit sits on another spare on the new
  base, and `signoff/galeras_metal.toml` names it (run 028, section 2);
- `make checks` runs scan shift, the four-state run and flat timing on all
  three revisions (see below);
- the partitions' unread-input allowances name only the `seq_pass` bits that
  are unread;
- the interface specification's load-port edges, STATUS bounds, reset edges
  and AHB start rules, and the tile-time bound of the specification (section
  8.1), stated as the RTL gives them;
- `SRAM_CLOCK_TAP_LEVELS` and `SRAM_CLOCK_TAP_PLACE` in the top's clock tree
  stage and `ECO_MAX_BUFFER_PERCENT` in its hold ECO, with defaults that keep
  release 1.3's flow (run 026, section 6), the ECO route printing each net
  that it leaves open, and no database left behind by a failed stage
  (`.DELETE_ON_ERROR`).

Release 1.3 (spare cells and a metal-only ECO, run 026, commit d5e11af)
passed all five sign-offs with `--release` in one run of 2 h 31 min; its
spare cells (21 groups and 323 cells a partition, 24 groups and 369 cells in
the top) and its metal-only revision (output ReLU, CTRL bit 3, on the top's
spares with every base cell in place) are carried by release 1.4. Release
1.2 (hold-buffer recovery, run 023) is rebuilt from commit 3c338fc: both
revisions at both levels, all four sign-offs PASS with `--release`, 6,934
hold buffers, no spare cells.

## Targets and results

Release 1.3 figures come from the sign-off runs of run 026 (the release run
of commit d5e11af), release 1.4 figures from those of run 028 (the release
run of commit 7130a4c), unless the row says otherwise. "Base", "ECO" and
"metal-only" are the three revisions. Release 1.2 figures are in run 023 and
release 1.1 figures in run 019.

| Target | Specification | Release 1.3 (run 026) | **Release 1.4 (run 028, current)** |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | base: partition +46.3 ps, top +54.1 ps; ECO: partition +42.3 ps, top +54.1 ps; metal-only top +51.4 ps | base: partition +46.3 ps, top +18.4 ps; ECO: partition +42.3 ps, top +18.4 ps; metal-only top +18.2 ps |
| Hold, every corner | slack >= 0 | base: partition +5.1 ps, top +2.3 ps; ECO: partition +5.4 ps, top +2.4 ps; metal-only top +1.4 ps | base: partition +5.1 ps, top +2.7 ps; ECO: partition +5.4 ps, top +2.8 ps; metal-only top +2.5 ps |
| Hold buffers | at most 1,450 a partition and 2,825 in the top (release 1.2 goal) | 1,058 a partition, 2,997 in the top (miss by 172, three attempts), 7,229 in all (ECO partition 1,060) | 1,058 a partition, 2,728 in the top, 6,960 in all (ECO partition 1,060) |
| Power, tile workload | at most release 1.0's (41.3 mW, 220.5 mW) | base: partition 41.272 mW, top 220.30 mW; ECO: 42.065 mW, 223.44 mW; metal-only top 220.30 mW (spares included) | base: partition 41.272 mW, top 220.27 mW; ECO: 42.065 mW, 223.41 mW; metal-only top 220.27 mW |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 275.5 ps, 41.6 ps (flow's routed clock report) | the same |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 496.5 ps, 76.3 ps (the same report; miss, listed) | 471.1 ps, 55.9 ps (the same report; miss, listed) |
| Clock slew at TT | at most 60 ps | partition 40.6 ps, top 27.9 ps | partition 40.6 ps, top 20.6 ps (sign-off's figure) |
| 31x31 four-channel tile | at most 34,500 cycles | base 34,076; ECO 33,957 without the clear, 34,076 with it; metal-only 34,076 | the same |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 46.7% | the same |
| ECO cells moved | at most 2% of the partition (648 for release 1.3's 32,401) | 0 moved, 80 added | the same (the partitions are release 1.3's) |
| ECO power grid and banks | unchanged | the comparison passes | the same |
| Spare cells | about 1% of each level's placed cells, no row farther than about 25 um from a group | partition 21 groups, 323 cells; top 24 groups, 369 cells (1.42%), no row point farther than 25.1 um; unchanged on every later database | the same groups and cells; unchanged on every later database |
| Metal-only ECO | spares, wires and vias only; base layers frozen | 72 spares (SDFHx1: 1 on `clk`, 2 on `hclk`), 249 left; 133 nets routed, 0 violations, 0 kept wires changed, longest new connection 76.7 um; M1 to M7 and V1 to V6 differ | 70 spares (SDFHx1: 1 on `clk`, 2 on `hclk`), 251 left; 134 nets routed, 0 violations, 1 kept wire rewritten by the router (`fabric_scale[30]`), longest new connection 114.7 um; M1 to M6 and V1 to V5 differ (138 nets), M7 to M9 unchanged; 0 cells placed otherwise |
| Cells, all levels | about 120,000 | 137,777 logic cells (ECO 138,897); 159,879 placed, with 1,661 spare cells | 137,697 logic cells (ECO 138,817); 159,557 placed, with 1,661 spare cells |
| Routing | no violations | 0 at both levels of all three revisions | the same |
| Static IR drop | 1.5% a level, 3% added | base: partition 0.79%, top 1.31%; ECO: 0.82%, 1.34% | the same |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0% (ECO 93.3% / 80.0%), top and metal-only top 100% / 90.0% | the same |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | partition 100% / 100%, top 99.9% / 99.1% |
| Electrical (slew, capacitance) | within the kit's limits | all pass | all pass, after the top's repair on the routed wires (2 nets) |
| Sign-off | SIGNOFF PASS, `--release` | all five PASS in one run, each with `--release` | all five PASS in one run, each with `--release` |
| Release run | one `make signoff` from a clean clone | 2 h 31 min; peak memory 20.3 GB in one process, 32.4 GB on the machine | 3 h 55 min; peak memory 20.3 GB in one process, 32.8 GB on the machine |


## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen at
commit 5ec69cf, with the top's core-reset repairs since), bench, mutants and
coverage in CI, sign-off of both levels of the base and ECO revisions and of
the metal-only top with `--release` in one run (release 1.4, run 028;
release 1.3, run 026; release 1.2, run 023; release 1.1, run 019), both
clock trees (the partition's under both targets), the post-route hold ECO of
both levels and the top's electrical repair, which route only the nets they
change, the functional ECO of the partition (`make eco-part`, equivalence
proved, 0 cells moved, 80 cells added against a bound of 648, supply wiring
and bank placements equal to the base's), spare cells at both levels with
their check on every stage from placement on, the metal-only ECO (output
ReLU on 70 spares, `frozen` with `base_layers`, equivalence and crossings
pass in sign-off), flat timing, scan shift and four-state reset of all three
revisions (release 1.4's `make checks`), both hold-buffer goals (1,058 a
partition against 1,450, 2,728 in the top against 2,825) and both power
goals (41.272 mW and 220.27 mW against 41.3 and 220.5, spares included), the
top's clock slew at TT, the flow's final report timed as sign-off times
(section 6 of run 021), hand-off views of all three revisions (`make
handoff`, `make handoff REVISION=eco`, `make handoff REVISION=metal`, each
passing `tools/check_handoff.py` on release 1.4's databases) and the
integration notes (`doc/integration.rst`).

Open:

- The top's setup slack fell from +54.1 ps (release 1.3) to +18.4 ps with
  the new layout: the worst path runs from the drain register
  `drain_odd[1]` into the bias adder of `g_requant[1]`, 855 ps of logic,
  with 61 ps of clock skew against it (run 027, section 5). It meets the
  target; no attempt was made to win the slack back.
- `armed`, which records that `start` has been seen low since the last
  `done`, has no reset, so that a core reset keeps it. At power-up it is set
  by the first low sample of `start`, and the interface specification
  (section 5) asks the NPU to hold `start` low for one cycle of the power-up
  reset. A `start` held high from power-on through the whole reset leaves it
  unknown; the four-state run holds `start` low at power-up and does not
  cover that case.
- A simulation resolves each crossing to one value, so no bench case forces
  the two readings of the removed start-taken flag apart; the crossings check
  without its entry is the check that failed before the repair (run 027,
  section 1), and it passes on the routed tops of release 1.4.
- The metal-only top's shadow RELU bit is named in
  `signoff/galeras_metal.toml` by its spare (`spare_g05_flop`), which the
  ECO picks from the base's placement; a base laid out again can move it,
  and sign-off's crossings check then fails until the name follows the
  ECO's logic report (run 028, section 2).
- The electrical repair buffers a net that is already over a limit on its
  routed wire; a net just under the limit is not given a margin there, and
  the repair before detailed routing still works on the first global
  route's estimate only (run 028, section 1).
- The top's clock insertion and register skew (471.1 ps and 55.9 ps against
  300 ps and 47.2 ps, `tools/check_targets.py`; release 1.3: 496.5 ps and
  76.3 ps) miss. Its registers must meet
  the partitions' registers, about 250 ps after partition clock pins that the
  branch reaches 159 to 172 ps after the top's pin. Four attempts are
  recorded (stock tree, 30 um clusters, the designed tree, a `BUFx24` branch
  to the partitions; runs 011, 017 and 021), and the miss is listed in
  `signoff/pending` under a project key. `make signoff` exits non-zero on
  it, since `make checks` fails it.
- Release 1.3's top held 2,997 hold buffers against the goal of 2,825;
  release 1.4's new layout holds 2,728. The three tree attempts of run 026,
  section 6 stay on main as switches, off by default.
- The 830 hold buffers on each partition's port input registers stay: moving
  those registers to earlier leaves widens the register skew towards or past
  47.2 ps for a gain of 79 to 190 buffers (run 021, section 4).
- Five survivors of the base partition's mutant draw (16, 20, 99, 101, 103)
  have no better test and no analysis before run 026, section 1, which
  reads four of them as faults that change no output and leaves 16 (a bit
  of the bank SRAM model's write-mask merge) open.
- The first-update ECO revision's top would take the same ReLU change;
  building that combination is not part of release 1.4.
- On release 1.4's base the metal-only change reaches M6 and V5 (release
  1.3's reached M7 and V6), so a respin needs the routing masks M1 to M6 and
  V1 to V5; which layers a change takes follows from the route and was not
  constrained. The stage's report lists 138 nets with changed wiring for 134
  routed nets; one of the others is a kept net that the router rewrote
  (`fabric_scale[30]`), and the rest were not traced.
- The metal-only stage's global route is a full one over the nets whose
  wires it destroys, not an incremental one, and it times func mode only.
  The mutant draw of `galeras_metal` covers the whole design and drew none
  of the changed lines; faults planted by hand in those lines were caught by
  the patched bench, but that run is not kept as a check.
- The top's unwired nets come from inside the detailed router, which
  rewrites kept nets beside an ECO's nets and can leave one without shapes
  (`net4029` in runs 025 and 026; six address nets of `g_tile[0]` in run
  026's first attempt); stage `5_4_opens` routes them again and stays. A
  net so left in one hold round has neither wire nor guides in the next,
  and if that round routes it, the stage stops on it (run 026, section 6);
  the release's rounds did not meet this case. The ECO partition's case (a freed kept net without guides) is fixed
  at its cause (run 025, section 4). The retry on a DRT-1231 stop is tested
  with a stand-in router, and it worked in the first hold round of runs 027
  and 028, which stopped on `u_ahb_slave.bias[73]/SE`.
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
| `make LEVEL=galeras finish` | Top through clock tree, routing, the hold ECO on the routed database (`flow/top/eco.tcl`), the electrical repair on the routed wires (`flow/top/drv.tcl`: a buffer after the driver of each net over the slew or capacitance limit), the route of nets that the ECO routes left without wires (`flow/top/opens.tcl`) and extraction |
| `make signoff` | Both levels of the base and ECO revisions and the metal-only top to GDS, their five sign-off runs (`SIGNOFF_FLAGS=--release` for the release bars), then the project's checks (`make checks`) |
| `make checks`, `make check-revisions` | The project's checks on the built databases: scan shift, four-state run and flat timing of all three revisions, the targets and the spares (`check-revisions`: only those of the ECO and metal-only revisions) |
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
scan order of both levels. `SRAM_CLOCK_TAP_LEVELS` (default 0) and
`SRAM_CLOCK_TAP_PLACE` (default `pin`) move each SRAM's clock leaf at the
top up the free tree by that many levels once the tree is built, and leave
it at the SRAM's pin or put it where the tree buffer it passed stands
(`parent`); the defaults keep release 1.3's tree, and run 026, section 6
gives the attempts made with them.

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
