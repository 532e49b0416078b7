# Galeras-DWC

Galeras-DWC is the depthwise convolution engine of a mobile NPU, in ASAP7 at
1.06 GHz. It convolves four channels of a 32x32 INT8 output tile at once with
per-channel kernels of 7x7 to 31x31, at 128 MACs a cycle. Four identical
partitions (`galeras_part`, one channel each, with four multiply lanes, a
crossbar and four two-port accumulator banks) are hardened once and placed
four times in the top (`galeras`), which holds the eight tile-buffer and
kernel-store SRAMs, the tile sequencer, requantization, the 128-bit load and
store ports and a 32-bit AHB-Lite slave.

![Top level after routing, release 1.3](runs/galeras_spares_route.png)

Release 1.3 (spare cells and a metal-only ECO) is the current release. One
uninterrupted `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit
d5e11af, in an empty build folder on a clean clone with no other heavy
job running (run 026, 2 h 31 min), built both levels of the base, the ECO
revision and the metal-only top and gave `SIGNOFF PASS galeras_part` (29
checks), `SIGNOFF PASS galeras` (30), `SIGNOFF PASS galeras_part_eco` (30),
`SIGNOFF PASS galeras_eco` (30) and `SIGNOFF PASS galeras_metal` (31), each
with `--release`. Its peak memory was 20.3 GB in one process and 32.4 GB on
the machine. `make handoff` of the three revisions then built and passed
`tools/check_handoff.py`. Each level carries spare cell groups (21 groups
and 323 cells a partition, 24 groups and 369 cells in the top, 1,661 in
all), and the metal-only revision adds output ReLU (CTRL bit 3) on 72 of
the top's spares, with every base cell in place (`frozen` with
`base_layers` in its sign-off) and layers M1 to M7 and V1 to V6 changed.
Both power goals hold with the spares in (41.272 mW and 220.30 mW). `make
signoff` exits non-zero because `make checks` fails 2 of 15 targets: the
top's clock insertion and register skew (a listed miss) and
the top's hold buffers (2,997 against the goal of 2,825; three attempts in
run 026, section 6). RTL was frozen at commit 5ec69cf with the partition
outline fixed at 151.2 x 101.52 um (see the specification, section RTL
freeze); the metal-only revision's RTL is a patch in `eco/metal/`.

Changes since release 1.2 (run 023, commit 3c338fc):

- spare cell groups at both levels, created after global placement beside
  the logic and fixed once legalized (specification, section 5.4), with
  `tools/check_spares.py` at every stage from placement on and in
  `make checks`; the partition's 8 spare flops sit on the banks' gated
  clock, the top's on `clk` (6) and `hclk` (3);
- the metal-only revision, output ReLU on CTRL bit 3, as RTL and bench
  patches in `eco/metal/` with the model's `metal` revision and cases in
  `tests/cases/relu/`, and its stage `make LEVEL=galeras metal-eco`, which
  rewires 72 spare cells of the routed base top (at most 6 gates a group,
  a spare buffer on each half of each requantizer's keep net) and routes
  the 133 nets it touches with every kept net on guides of its own wire
  (0 violations, 0 kept wires moved, setup +54.3 ps, hold +1.4 ps at FF);
  `make signoff` builds it and signs off `galeras_metal`, and `make handoff
  REVISION=metal` hands it off;
- in the top's hold ECO: each new hold buffer at the centre of its loads
  (a buffer halfway along the `ld_sel[1]` input net had left setup at
  -2.9 ps), a 2 ps hold guard with up to four rounds, and the pin of a
  DRT-1231 stop read from the router's messages, so that the retry works;
- in every ECO route: a kept net freed without guides gets the guides of its
  own wire, which removes the ECO partition's unwired net of runs 021 to 023;
- a leaf buffer of its own for each SRAM clock pin at the top (clock slew at
  TT 27.9 ps, against 56.9 ps);
- the ECO partition's `cells_moved` bound at 648, 2% of the 32,401 cells
  placed in the base partition with spares;
- `make signoff` passes `SIGNOFF_FLAGS` to each sign-off run.

Main after release 1.3 changes the top's RTL, so release 1.3's three tops
no longer match it. Commit 1fbd037 and later carry:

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
- `make checks` runs scan shift, the four-state run and flat timing on all
  three revisions (see below);
- the partitions' unread-input allowances name only the `seq_pass` bits that
  are unread;
- the interface specification's load-port edges, STATUS bounds, reset edges
  and AHB start rules, and the tile-time bound of the specification (section
  8.1), stated as the RTL gives them;
- from commit 8319888, with defaults that keep release 1.3's flow,
  `SRAM_CLOCK_TAP_LEVELS` and `SRAM_CLOCK_TAP_PLACE` in the top's clock tree
  stage and `ECO_MAX_BUFFER_PERCENT` in its hold ECO (run 026, section 6),
  the ECO route printing each net that it leaves open, and no database left
  behind by a failed stage (`.DELETE_ON_ERROR`).

The top has not been signed off with `--release` on this RTL yet. The
release run of commit 1fbd037 (run 027) laid the top out again and was
stopped while it built the metal-only top; its base and ECO tops failed
`electrical` (9 pins over the 320 ps slew limit at SS). Commit 4eb71ff adds
stage `5_3_drv` (`flow/top/drv.tcl`), which buffers each net over the slew
or capacitance limit on its routed wire; on run 027's databases it buffered
two nets and left none over (run 028, section 1). The metal-only top was
then built on that base, and recording runs (`--record`) gave `SIGNOFF PASS`
for `galeras` (29 checks), `galeras_eco` (29) and `galeras_metal` (30),
whose figures are now in `runs/signoff.csv` (setup +18.4 ps, +18.4 ps and
+18.2 ps; run 028, section 3). These are development-build runs, not a
release: the release run of commit 7130a4c had not finished when this was
written. Release 1.3 stays the current release, and every figure below is
release 1.3's.

Release 1.2 (hold-buffer recovery, run 023) is rebuilt from commit 3c338fc:
both revisions at both levels, all four sign-offs PASS with `--release`,
6,934 hold buffers, no spare cells.

## Targets and results

Release 1.2 figures come from the sign-off runs of run 023 (the release run
of commit 3c338fc), release 1.3 figures from those of run 026 (the release
run of commit d5e11af), which equal those that run 025 recorded, unless the
row says otherwise. "Base", "ECO" and "metal-only" are the three revisions.
Release 1.1 figures are in run 019.

| Target | Specification | Release 1.2 (run 023) | **Release 1.3 (run 026, current)** |
|---|---|---|---|
| Setup at SS, func, 5% OCV | slack >= 0 at 943 ps | base: partition +46.3 ps, top +43.5 ps; ECO: partition +45.8 ps, top +43.5 ps | base: partition +46.3 ps, top +54.1 ps; ECO: partition +42.3 ps, top +54.1 ps; metal-only top +51.4 ps |
| Hold, every corner | slack >= 0 | base: partition +5.3 ps, top +1.8 ps; ECO: partition +5.2 ps, top +2.0 ps | base: partition +5.1 ps, top +2.3 ps; ECO: partition +5.4 ps, top +2.4 ps; metal-only top +1.4 ps |
| Hold buffers | at most 1,450 a partition and 2,825 in the top (release 1.2 goal) | 1,073 a partition, 2,642 in the top, 6,934 in all (ECO partition 1,074) | 1,058 a partition, 2,997 in the top (miss by 172, three attempts), 7,229 in all (ECO partition 1,060) |
| Power, tile workload | at most release 1.0's (41.3 mW, 220.5 mW) | base: partition 41.25 mW, top 220.18 mW; ECO: 42.05 mW, 223.32 mW | base: partition 41.272 mW, top 220.30 mW; ECO: 42.065 mW, 223.44 mW; metal-only top 220.30 mW (spares included) |
| Partition clock insertion and register skew | 300 ps, 47.2 ps | 274.5 ps, 40.7 ps (flow's routed clock report) | 275.5 ps, 41.6 ps (the same report) |
| Top clock insertion and register skew | 300 ps, 47.2 ps | 494.6 ps, 80.7 ps (miss, four attempts) | 496.5 ps, 76.3 ps (the same report; miss, listed) |
| Clock slew at TT | at most 60 ps | partition 42.2 ps, top 56.9 ps | partition 40.6 ps, top 27.9 ps |
| 31x31 four-channel tile | at most 34,500 cycles | base 34,076; ECO 33,957 without the clear, 34,076 with it | the same; metal-only 34,076 |
| Partition outline | 151.2 x 101.52 um, at most 15,350 um2 | 15,349.8 um2, 47.3% | the same, 46.7% |
| ECO cells moved | at most 2% of the partition (641 for release 1.2's 32,099, 648 for release 1.3's 32,401) | 0 moved, 79 added (21 flops, 57 gates, 1 hold buffer) | 0 moved, 80 added |
| ECO power grid and banks | unchanged | 36,157 supply wires and vias and 4 bank placements equal to the base's | the same comparison passes |
| Spare cells | about 1% of each level's placed cells, no row farther than about 25 um from a group | none | partition 21 groups, 323 cells; top 24 groups, 369 cells (1.42%), no row point farther than 25.1 um; unchanged on every later database |
| Metal-only ECO | spares, wires and vias only; base layers frozen | none | 72 spares (SDFHx1: 1 on `clk`, 2 on `hclk`), 249 left; 133 nets routed, 0 violations, 0 kept wires changed, longest new connection 76.7 um; M1 to M7 and V1 to V6 differ, M8 and M9 unchanged; 0 cells placed otherwise |
| Cells, all levels | about 120,000 | 137,777 logic cells (ECO 138,897); 157,934 placed | 137,777 logic cells (ECO 138,897); 159,879 placed, with 1,661 spare cells |
| Routing | no violations | partition 0, top 0 (both revisions) | 0 at both levels of all three revisions |
| Static IR drop | 1.5% a level, 3% added | base: partition 0.79%, top 1.31%; ECO: 0.82%, 1.34% | the same |
| Mutants | 85%, 70% in control | partition 93.3% / 85.0% (ECO 80.0% in control), top 100% / 90.0% | partition 93.3% / 85.0% (ECO 93.3% / 80.0%), top and metal-only top 100% / 90.0% |
| Coverage | 90% lines and branches | partition 100% / 100%, top 99.2% / 98.2% | the same |
| Sign-off | SIGNOFF PASS, `--release` | all four PASS in one run, `--release` PASS | all five PASS in one run, each with `--release` |
| Release run | one `make signoff` from a clean clone | 2 h 7 min; peak memory not measured | 2 h 31 min; peak memory 20.3 GB in one process, 32.4 GB on the machine |


## What is closed and what is open

Closed: specification, interface and review table, model, RTL (frozen at
commit 5ec69cf, with the top's core-reset repairs since, which release 1.3
does not carry), bench, mutants and coverage in CI, sign-off of both levels of the base and
ECO revisions and of the metal-only top with `--release` in one run
(release 1.3, run 026; release 1.2, run 023; release 1.1, run 019), both
clock trees (the partition's under both targets), the post-route hold ECO
of both levels, which routes only the nets it changes, the functional ECO
of the partition (`make eco-part`, equivalence proved, 0 cells moved, 80
cells added against a bound of 648, supply wiring and bank placements equal
to the base's), spare cells at both levels with their check on every stage
from placement on, the metal-only ECO (output ReLU on 72 spares, `frozen`
with `base_layers`, equivalence and crossings pass in sign-off), flat
timing, scan shift and four-state reset, the partition's hold-buffer goal
(1,058 against 1,450) and both power goals (41.272 mW and 220.30 mW
against 41.3 and 220.5, spares included), the top's clock slew at TT
(27.9 ps), the flow's final report timed as sign-off times (section 6 of
run 021), hand-off views of all three revisions (`make handoff`, `make
handoff REVISION=eco`, `make handoff REVISION=metal`) and the integration
notes (`doc/integration.rst`).

Open:

- The top's core-reset repairs are in main's RTL, bench and documents, and
  the three tops laid out from them pass their recording runs (run 028,
  section 3), but no release run of main has finished. The top's setup
  slack fell to +18.4 ps (a drain-to-bias-adder path with 61 ps of clock
  skew against it, run 027, section 5).
- `make checks` runs scan shift on the ECO partition, the ECO top and the
  metal-only top (the ECO partition held to its own chain report and to the
  base partition's flops plus 21, both tops to the base top's report), the
  four-state run on the ECO RTL (every CTRL write with CLEAR_ON_START 0) and
  the metal-only RTL (a second tile with CTRL.RELU set), and flat timing of
  the ECO top with the ECO partition and of the metal-only top with the base
  partition, from their sign-off folders. Of these, only the ECO partition's
  scan shift and the two four-state runs have run on built inputs (run 027,
  section 4); the scan shift of the ECO and metal-only tops and both flat
  timing runs wait for the databases of a release run.
- `armed`, which records that `start` has been seen low since the last
  `done`, has no reset, so that a core reset keeps it. At power-up it is set
  by the first low sample of `start`, and the interface specification
  (section 5) asks the NPU to hold `start` low for one cycle of the power-up
  reset. A `start` held high from power-on through the whole reset leaves it
  unknown; the four-state run holds `start` low at power-up and does not
  cover that case.
- A simulation resolves each crossing to one value, so no bench case forces
  the two readings of the removed start-taken flag apart; the crossings check
  without its entry is the check that failed before the repair, and it ran on
  synthesized netlists imported into a database, not on a routed top (run
  027, section 1).
- The top's clock insertion and register skew (496.5 ps and 76.3 ps against
  300 ps and 47.2 ps, `tools/check_targets.py`) miss. Its registers must meet
  the partitions' registers, about 250 ps after partition clock pins that the
  branch reaches 159 to 172 ps after the top's pin. Four attempts are
  recorded (stock tree, 30 um clusters, the designed tree, a `BUFx24` branch
  to the partitions; runs 011, 017 and 021), and the miss is listed in
  `signoff/pending` under a project key. `make signoff` exits non-zero on
  it, since `make checks` fails it.
- The top's hold buffers miss the release 1.2 goal in release 1.3: 2,997
  against 2,825 (release 1.2: 2,642). The rise is on the SRAMs' write-data
  inputs: the SRAM leaves of release 1.3 made the SRAM clocks up to 77 ps
  later than the registers that write them (run 026, section 6).
  Three attempts on the tree, made after the release run (switches on
  main, defaults off): each SRAM leaf one level up the free tree held
  2,572 buffers after the hold ECO's first round (622 on SRAM inputs) but
  raised the tree-stage skew to 60.7 ps, and its later rounds did not finish
  (the router left a kept net that it had rewritten without shapes open,
  and on a second try crashed); two levels up was stopped at global route
  (hold -61.9 ps, skew 67.9 ps); one level up with the leaf at the group
  driver ended at 2,856 buffers and setup +45.3 ps.
  `make checks` fails this target as well. The top laid out again from
  main's RTL in run 027 holds 2,728, within the goal, but is not signed off.
- The 830 hold buffers on each partition's port input registers stay: moving
  those registers to earlier leaves widens the register skew towards or past
  47.2 ps for a gain of 79 to 190 buffers (run 021, section 4).
- Five survivors of the base partition's mutant draw (16, 20, 99, 101, 103)
  have no better test and no analysis before run 026, section 1, which
  reads four of them as faults that change no output and leaves 16 (a bit
  of the bank SRAM model's write-mask merge) open.
- The first-update ECO revision's top would take the same ReLU change;
  building that combination is not part of release 1.3.
- The metal-only change reaches M7 and V6 (the spare buffers' wires), so a
  respin needs every routing mask of the top but M8 and M9; fewer masks
  would need the spare buffers' nets kept below M7, which was not tried.
  The stage's report lists 136 nets with changed wiring for 133 routed
  nets; the three others were not traced.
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
  with a stand-in router only; no ECO route of runs 025 or 026 stopped on
  it.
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
