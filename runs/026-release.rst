.. ----------------------------------------------------------------------------
.. 026-release.rst        Release 1.3: release run with all five sign-offs
.. ----------------------------------------------------------------------------

===========================================================
Run 026: release 1.3, one run of all three revisions
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of commit d5e11af ran
once, uninterrupted, on a clean clone with an empty build folder and no
other job on the machine: 2 h 31 min (``Elapsed 2:30:55`` from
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
the other changes a sequencer register only while the core is idle); the
partition draws left the survivors of runs 006 and 013. Every ``mutants``
check passed its bars.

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

ATTEMPTS
