.. ----------------------------------------------------------------------------
.. 026-release.rst        Release 1.3: release run with all five sign-offs
.. ----------------------------------------------------------------------------

===========================================================
Run 026: release 1.3, one run of all three revisions
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of commit d5e11af ran
once, uninterrupted, on a clean clone with an empty build folder and no
other heavy job on the machine (in its first 20 minutes, while it built the
partition, three timing and hold-buffer reads of earlier databases ran
beside it at one or two threads, for section 6): 2 h 31 min (``Elapsed 2:30:55`` from
``/usr/bin/time -v``). It built both levels of the base, the ECO partition
and the ECO top, the metal-only top, ran the five sign-off runs with
``--release`` and then ``make checks``. ``make`` exits 2 because
``tools/check_targets.py`` fails 2 of 15 targets (section 2). ``make
handoff``, ``make handoff REVISION=eco`` and ``make handoff REVISION=metal``
then ran from the same folder (section 5).

Peak memory (review finding 3.3): the largest single process reached
20.3 GB (``Maximum resident set size`` 20,338,688 kB, the top's detailed
route or hold ECO). The machine's used memory, sampled by ``free -m``
every 30 s through the run, peaked at 32.4 GB at 21:23:52, while the top's
detailed route and the ECO partition's hold stage ran side by side, as
``make signoff`` runs them. The machine has 47 GB.

1. Verdicts
===========

Each sign-off run's last line (``build/signoff/logs``), with its ``record``
check against the figures that run 025 recorded in ``runs/signoff.csv``:

==========================  ==============================================
Level                       Verdict
==========================  ==============================================
``galeras_part``            SIGNOFF PASS, 29 checks (record 15 of 15)
``galeras``                 SIGNOFF PASS, 30 checks (record 16 of 16)
``galeras_part_eco``        SIGNOFF PASS, 30 checks (record 16 of 16)
``galeras_eco``             SIGNOFF PASS, 30 checks (record 17 of 17)
``galeras_metal``           SIGNOFF PASS, 31 checks (record 16 of 16)
==========================  ==============================================

All five ran with ``--release`` inside the run, and each ``report.json``
gives ``"release": true`` and an empty ``not_run`` list. Not applicable:
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is
listed), ``faults`` (none listed) everywhere; ``frozen`` for the two base
levels and the ECO top; ``levels`` for the two partitions. ``galeras_metal``
ran ``frozen`` (with ``base_layers``), ``equiv`` against the ReLU RTL and
``crossings`` with the qualified crossing ``spare_g04_flop``, and passed
them.

The mutant draws of the three tops left survivors 100 and 104 in control
logic, the two that run 006 analysed (one slows only narrow tiles' rows,
the other changes a sequencer register only while the core is idle). The
ECO partition's draw left the six survivors that run 013 analysed. The base
partition's draw (93.3% over all modules, 85% in control, as since run
010) left five: 20 (the reset of a bank's ``data_drain`` lost), 99 and 103
(two faults of the flush counter) and 101 (an SRAM model's read enable
stuck on) read as the same kinds as run 013's survivors 13, 96, 98 and
108, which change no output; 16 (bit 34 of the bank SRAM model's write-mask
merge stuck at 0) was not analysed. No record analysed these five before,
and none has a better test; they stay open. Every ``mutants`` check passed
its bars.

2. Project checks
=================

``make checks`` in the release run: scan shift passes at both levels (the
top: 58 chains, 24,649 flops, 804 shift cycles), the four-state reset
simulation passes (2 tiles, every beat equal to its record), flat timing
passes (func setup +33.9 ps and hold +15.1 ps at SS, hold +2.4 ps at FF;
shift setup +706.5 ps), the spare check passes on the three final
databases (partition 21 groups and 323 cells, top 24 groups and 369 cells,
ECO partition 21 groups and 323 cells), and ``tools/check_targets.py``
passes 13 of 15 targets. The two misses:

- the top's ``clk`` tree: register skew 76.3 ps (at most 47.2 ps) and
  insertion 496.5 ps (at most 300 ps), the miss listed in
  ``signoff/pending`` with four attempts (runs 011, 017 and 021);
- the top's hold buffers: 2,997 instances named ``holdN`` against the
  goal of 2,825 (section 6). The partition holds 1,058 (at most 1,450).

3. Figures
==========

Every figure repeated run 025's development runs (the ``record`` checks
above compare each one). From the sign-off runs' figure lines:

======================  ============  ============  ============  ============  ============
Figure                  galeras_part  galeras       galeras_part  galeras_eco   galeras_metal
                                                    _eco
======================  ============  ============  ============  ============  ============
setup slack, ps         +46.3         +54.1         +42.3         +54.1         +51.4
hold slack, ps          +5.1          +2.3          +5.4          +2.4          +1.4
power, mW               41.272        220.30        42.065        223.44        220.30
clock slew at TT, ps    40.6          27.9          40.6          27.9          27.9
cell area, um2          4,697.5       4,379.8       4,709.6       4,379.8       4,379.8
wire length, um         187,110       344,190       187,690       344,190       348,390
31x31 tile, cycles      34,076        34,076        33,957        33,957        34,076
                                                    (34,076 with  (34,076 with
                                                    the clear)    the clear)
======================  ============  ============  ============  ============  ============

The power goals hold with the spares in: 41.272 mW against 41.3 mW and
220.30 mW against 220.5 mW. The top's clock slew at TT is 27.9 ps, against
56.9 ps in release 1.2 (review finding 3.1).

The layout pictures of this run (``route.png`` of both levels) are byte
for byte ``runs/galeras_spares_route.png`` and
``runs/galeras_part_spares_route.png`` (run 025).

4. Metal-only ECO in the release run
====================================

``make LEVEL=galeras metal-eco`` on the release's base top
(``build/metal/galeras/reports/metal_eco.txt``, copied into the metal
hand-off as ``metal_eco.txt``): 72 spares used, 249 left free.

==================  =====  =====
Cell                Clock  Count
==================  =====  =====
AO21x1              -      14
AOI21x1             -      5
BUFx2               -      4
BUFx4               -      4
INVx2               -      6
NAND2x1             -      5
NOR2x1              -      6
OA21x2              -      14
OAI21x1             -      7
XOR2x1              -      4
SDFHx1              clk    1
SDFHx1              hclk   2
total                      72
==================  =====  =====

The longest new connection is 76.7 um
(``g_requant[3].u_requant.metal_result_next[7]`` to the D pin of
``g_requant[3].u_requant.result[7]``). The route touched 133 nets and
routed them with 0 violations; 77 nets were without wires before it and 0
after; 31,316 kept wires are equal to the base's and 0 changed. The report
lists 136 nets whose wiring differs from the base's; why three more than
the 133 routed nets were counted was not traced. No component
is placed otherwise. Layers that differ from the base, the masks a respin
needs: M1 to M7 and V1 to V6 (M8 and M9 unchanged).

======  =====  ==========  ==========
Corner  Check  Base, ps    After, ps
======  =====  ==========  ==========
SS      setup  +54.1       +54.3
SS      hold   +15.1       +15.7
TT      setup  +170.7      +170.5
TT      hold   +11.0       +10.0
FF      setup  +232.8      +232.6
FF      hold   +2.3        +1.4
======  =====  ==========  ==========

5. Hand-off
===========

From the release folder, one after the other, each checked by
``tools/check_handoff.py`` (PASS):

- ``make handoff``: 18 files in ``build/handoff/base``;
- ``make handoff REVISION=eco``: 29 files in ``build/handoff/eco``;
  ``eco_result.txt`` gives ``equiv: pass``, ``frozen: pass``, ``goals:
  pass``, ``cells_moved 0`` (at most 648), ``cells_added 80``,
  ``cells_removed 0``, ``cells_resized 0`` and ``grid: PASS``;
- ``make handoff REVISION=metal``: 26 files in ``build/handoff/metal``, with
  ``metal_eco.txt`` as in section 4.

6. Top hold buffers
===================

The release's top holds 2,997 hold buffers (``tools/hold_trace.py`` on
``final.odb``): 1,887 from the tree stage's repair and 1,110 from the
routed hold ECO. Release 1.2 held 2,642; the goal is 2,825. The rise lies
on SRAM inputs (905 against 624), and there almost wholly on the store
port's write data: buffers whose chains start at
``u_load_port.write_data[]`` rose from 500 to 778, and the tile and kernel
SRAMs' ``wd_in`` ends from 2,439 to 4,097 (a buffer can end on several
SRAMs); address, enable and write-enable ends barely moved.

Cause. Late rising clock arrivals at FF on the final databases
(``make LEVEL=galeras clock-arrivals CORNER=FF`` and a script of the same
kind for the write-data registers and each SRAM's clock path):

======================================  ==============  ==============
Arrival at FF, ps                       Release 1.2     Release 1.3
======================================  ==============  ==============
SRAM clock pins, earliest to latest     295.7 - 321.7   292.1 - 344.6
``write_data`` register clocks (mean)   283.7           268.1
register clocks, mean                   283.6           276.7
======================================  ==============  ==============

The hold check at an SRAM's data input compares the write-data register's
clock with the SRAM's: the SRAMs now take their clock up to 77 ps after
the registers that write them, against up to 38 ps before. Both sides
moved with the SRAM leaves of release 1.3 (review finding 3.1). Before, an
SRAM pin hung on the nearest register leaf and slowed it, together with
the write-data registers on it; now those registers sit on leaves as light
as the rest (15.6 ps earlier), while each SRAM's own leaf, placed at the
pin, is a leaf like any other when the tree is built above the leaves, and
its group's driver reaches it over a long wire. On the latest pin,
``g_kernel[3]``, the group driver ``clk_free_tree_0_13`` drives 12 leaves,
and the wire to the SRAM's leaf takes 23.8 ps and arrives with 73.4 ps of
slew, after which the leaf (BUFx8) drives the 25 fF pin in 37.5 ps: 63 ps
from the group driver's output to the pin, against about 30 ps for a
register leaf of the same group. The timing around the SRAMs leaves room
to clock them earlier: at FF the worst setup slack into an SRAM input is
+621 ps, out of an SRAM +543 ps, and the worst hold slack out of an SRAM
+186 ps.

Attempts. Each was made after the release run, on a copy of the release
folder at commit d5e11af with the switches of commit 8319888, from the
tree stage on (``make LEVEL=galeras THREADS=8 ... build/galeras/5_3_eco.odb``),
two or three side by side at eight threads each:

1. Each SRAM leaf one level up the free tree, still at its pin
   (``SRAM_CLOCK_TAP_LEVELS=1``): its input joins the net above its group's
   driver, which takes that driver's stage off the SRAM's clock path.
2. Two levels up (``SRAM_CLOCK_TAP_LEVELS=2``), onto the free tree's head.
3. One level up, with the leaf put where the group driver stands
   (``SRAM_CLOCK_TAP_LEVELS=1 SRAM_CLOCK_TAP_PLACE=parent``), so that the
   net above keeps its length and the leaf drives the wire to the pin.

==================================  ==========  ==========  ==========  ==========
Figure                              Release     Attempt 1   Attempt 2   Attempt 3
==================================  ==========  ==========  ==========  ==========
tree stage: register skew, ps       51.3        60.7        67.9        51.2
tree stage: insertion, ps           508.4       517.8       515.7       508.3
tree stage: hold buffers            1,887       1,681       1,466       2,035
global route: setup / hold, ps      +10.6 /     +20.0 /     n/a /       +11.8 /
                                    -20.6       -16.5       -61.9       -18.7
routed: setup / hold, ps            +53.9 /     +51.3 /     stopped     +49.2 /
                                    -27.9       -35.1                   -21.2
routed: hold TNS, ps                -4,449.7    -3,149.7    stopped     -2,904.3
hold ECO round 1: buffers           1,024       891         stopped     770
hold buffers after round 1          2,911       2,572       stopped     2,805
  of which on SRAM inputs           n/a         622         stopped     801
hold ECO: final                     2,997       not reached stopped     2,856
setup / hold after the ECO, ps      +54.1 /     +53.6 /     stopped     +45.3 /
                                    +2.3        -2.1 (a)                +2.1
SRAM clocks at FF, ps               292.1 -     268.9 -     n/a         275.3 -
                                    344.6       312.7 (a)               325.8
==================================  ==========  ==========  ==========  ==========

(a) Attempt 1 after its first round and the route of the seven nets that
the round left without wires (below), before a second round.

The tree stage's skew and insertion are its placement estimates
(``clock_tree.txt``), the global-route and routed figures the stage
reports at SS and FF, and every hold-buffer count is ``tools/hold_trace.py``
on the stage's database (the tree stage's repair reported 1,410 insertions
for attempt 3's 2,035 instances, and equal counts for the others). Attempt 2 was judged at global route and stopped there:
the eight SRAM leaves' wires on the head net widened the skew to 67.9 ps and
left hold at -61.9 ps, worse than the release. Attempt 3's first hold
round stopped at the ECO's buffer cap (``RSZ-0060`` after 722 insertions,
with every hold slack at or above 0 ps but some below the 10 ps margin) and
was run again with ``ECO_MAX_BUFFER_PERCENT=4``; its leaves at the group
drivers kept the tree as the release's, but the leaf now drives the long
wire to the pin, which the tree stage's estimates made later still (2,035
buffers at the tree); routed, the SRAM clocks came only 0 to 22 ps earlier
than the release's and the write-data registers' clocks (mean 268.2 ps)
stayed where they were: 2,856 buffers, 31 over the goal, with setup down to
+45.3 ps.

Attempt 1 stopped in its second hold round: ``ECO route left 1 nets
open``. The round was run again with the name of each net left open
printed (commit 8319888); that run was killed by the kernel's out-of-memory
killer at 12.7 GB, because a CI dry run had been started beside it (a
detailed route and a CI run do not fit together in the machine's 47 GB).
Run a third time alone, it named the net:
``g_tile[0].u_tile_ram.address[1]``, one of six address nets of
``g_tile[0]`` (and ``scan_in[53]``) that the first round's detailed router
had rewritten without shapes although they were kept nets (the round's
``wire changed on ..., now without shapes`` lines). In the second round
such a net has no wire to take guides from; it was among the 465 nets
that the round routed, and the router left it open: the cause of review finding 3.2 again,
now stopping the stage where the release's flow reaches ``5_4_opens``.
The seven nets without wires after the first round were then routed by
the script of stage ``5_4_opens`` on that round's database, which was
extracted again and taken up by the second round (by hand, with the stage's
own commands): it repaired with 78 buffers, and the detailed router then
stopped on ``checkConnectivity break, net scan_in[40]`` and crashed with a
segmentation fault. Attempt 1 therefore has no final count. After its
first round it held 2,572 buffers, 253 under the goal, 622 of them on SRAM
inputs (the release: 2,911 after its first round, 905 on SRAM inputs at
its end), its
SRAM clocks came 9 to 49 ps earlier than the release's (268.9 to 312.7 ps
against the write-data registers' 268.5 ps), and its remaining hold repair
was a -2.1 ps worst slack; the release's later rounds added 86 buffers. It
is the one of the three that could meet the goal, but the tree-stage skew
rose by 9.4 ps (60.7 ps) on a clock that already misses its target, and the
router's handling of kept nets must first let its rounds finish.

None of the three is in release 1.3, whose flow keeps the defaults.

7. CI
=====

The CI dry run of commit 8319888 (the flow switches of section 6 on
release 1.3's commit): ``.ci/run`` with an empty HOME on a clean clone
passed 17 of 17 steps in 8 min 28 s, and that of commit a112802 (this
record's first full version, documents only on 8319888) 17 of 17 in
7 min 33 s.
