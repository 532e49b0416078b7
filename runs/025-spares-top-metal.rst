.. ----------------------------------------------------------------------------
.. 025-spares-top-metal.rst  Top with spares, hold ECO fixes, metal-only ECO
.. ----------------------------------------------------------------------------

===========================================================
Run 025: top with spares, hold ECO fixes, metal-only ECO
===========================================================

Development builds at ``THREADS=8`` in one build folder, of the working
tree that became commits 5150b50 to 0efa5b3: the partition of run 024 (the
spare flops on the banks' gated clock), the ECO partition on it
(``THREADS=6``), the top on the partition's views, the metal-only revision
on that top, and sign-off runs of all five configurations. It is not a
release run: the stages ran in several sessions of ``make``, the top's hold
ECO was stopped and started again three times while it was being fixed
(section 3), and its last two rounds were started by hand with the stage's
own command and then taken up by ``make``. Every figure below comes from the
final databases and sign-off runs of this folder.

1. Partition and ECO partition
==============================

The partition's hold stage ran again for the new ECO route code and gave
the same database as run 024 (every later stage was taken as up to date).
``signoff run signoff/galeras_part.toml``: SIGNOFF PASS, 29 checks, with
setup +46.3 ps, hold +5.1 ps and tile power 41.272 mW (goal 41.3 mW).

The ECO partition was made again by ``make eco-part`` at ``THREADS=6`` on
this base. Its hold stage freed 13 nets, 9 of them kept nets under its two
new hold buffers, and gave 6 of them the guides of their own wires (the fix
of section 4): all 13 were routed in the first route, with none left open
(``5_3_hold.log``), where runs 021 to 023 left ``_0691_`` open there.
``signoff run signoff/galeras_part_eco.toml``: SIGNOFF PASS, 30 checks,
0 cells moved (at most 648, 2% of the 32,401 placed cells of the base),
80 added, 0 removed or resized, setup +42.3 ps, hold +5.4 ps, power
42.065 mW. The release run builds it at ``THREADS=8``.

2. Top with spares
==================

The spare stage placed 24 groups, 369 cells (1.42% of the 25,940 cells
before them), 6 spare flops on ``clk`` and 3 on ``hclk``, with no row point
farther than 25.1 um from a group. The spare check passed on every database
from placement to the final one (``reports/spares_*.txt``).

=============================  ==============  ==============
Figure                         Run 023         Run 025
=============================  ==============  ==============
Setup / hold, flow final, ps   +42.8 / +1.8    +54.1 / +2.3
Hold buffers at the tree       1,769           1,887
Hold buffers, hold ECO         873             1,110 (1,024, 82, 4)
Hold buffers, final            2,642           2,997
``clk`` skew / insertion, ps   80.7 / 494.6    76.3 / 496.5
``hclk`` skew / insertion, ps  9.2 / 267.7     11.5 / 268.9
=============================  ==============  ==============

The clock figures are the flow's routed clock report
(``reports/clock_tree.txt``). The top's hold buffers miss the release 1.2
goal of 2,825 by 172. ``tools/hold_trace.py`` on both final databases puts
the rise on the SRAM inputs:

=====================  ========  ========
Class                  Run 023   Run 025
=====================  ========  ========
scan input only        263       239
port input register    243       190
register data          1,215     1,206
SRAM input             624       905
scan input and logic   20        4
mixed or logic         277       453
total                  2,642     2,997
=====================  ========  ========

The worst hold path of the routed top runs from ``u_load_port`` registers
through a chain of hold buffers to the write data of
``g_kernel[3].u_kernel_ram``, whose clock pin the tree reaches about 112 ps
after the launching register at FF (``5_3_eco_after.txt``). Whether the
SRAM leaves of commit cad06dd, the spare cells' places or both made the SRAM
clocks later than in run 023 was not measured; no attempt to win the
buffers back was made.

3. Top hold ECO
===============

The first top build stopped in no DRT-1231 this time (the retry of
section 4 was therefore not exercised on the design; see the test there),
but ended with setup -2.9 ps in the flow's final report: a hold buffer
(``hold6648``, BUFx2) on the ``ld_sel[1]`` input net sat 51 um from the
port and 53 um from the input buffer ``input175`` and took the path from
``ld_sel[1]`` to ``u_load_port.ld_ready`` from +53.9 ps before the first
round to -2.8 ps after it. Attempts, each from the routed database:

1. Setup margin of the repair 10 ps instead of 2 ps (commit e56b026): the
   first round made the same 1,024 buffers and the same -2.8 ps.
2. Input port nets kept out of the repair (dont_touch during
   ``repair_timing -hold``): the repair stopped on its buffer limit
   (RSZ-0060, ``-max_buffer_percent 2``) with hold still failing. Not kept.
3. Placement estimates made before reading the extracted parasitics, so that
   the nets the repair makes are timed on estimates: ``repair_timing``
   stopped with EST-0104 (inconsistent parasitics state). Not kept.
4. Each new buffer put at the centre of its loads before legalization
   (commit 6a44ded): the repair times a new buffer with no wire on the net
   that it drives, so at its loads it drives the short wire that it was
   timed with, and the wire before it stays with its old driver. After the
   first round setup read +54.7 ps and hold -36.0 ps (-35.1 ps before), and
   after the second +54.2 / +0.1 ps.

The second round's +0.1 ps was taken as holding by the third, where
sign-off's timing has read up to 0.2 ps below the flow's. A round now
repairs below a 2 ps guard, up to four rounds (commit 0efa5b3): the third
round added 4 buffers and the fourth read +2.3 ps and stopped. Per round:

=====  ============  ==============  ================  ===============
Round  Hold buffers  Nets routed     Setup before, ps  Hold before, ps
=====  ============  ==============  ================  ===============
1      1,024         3,345           +53.9             -27.9
2      82            402             +54.7             -36.0
3      4             29              +54.2             +0.1
4      0             0               +54.1             +2.3
=====  ============  ==============  ================  ===============

4. Review findings of release 1.2
=================================

Nets left without wires (finding 3.2). The ECO partition's case is fixed at
its cause: a kept net freed for an ECO route (under a new cell, or named by
a pin file) that carries no global-route guides, because the database comes
from an earlier ECO route that cleared them, now gets the guides of its own
wire before the wire is destroyed (``eco_finish`` in
``flow/common/eco_route.tcl``). Section 1 shows it working. The top's case
is inside the detailed router: in the first round it rewrote two kept nets
that it was not asked to route (``net4029`` and ``scan_in[53]``) and left
them without shapes; the round names them, and ``5_4_opens`` routed
``net4029`` again (``scan_in[53]`` kept its port pin shape and was not
counted as open). Giving every kept net guides would make each round a full
route, so ``5_4_opens`` stays.

The retry of an ECO route that stops on DRT-1231 never took place in run
024, because the router's error carries only its code and the flow read the
pin from it. ``eco_detailed_route`` now copies the router's messages to a
file and reads the pin from there. ``tests/eco_pin_retry_test.tcl`` (in
``make ci``) drives it with a stand-in router: DRT-1231 must leave the pin
in the pin file, another error none, and a clean route nothing. With the
former code the test fails on the pin.

Clock slew (finding 3.1): see the top's sign-off run in section 6.

5. Metal-only ECO on the base with spares
=========================================

``make LEVEL=galeras metal-eco`` ran on the top's first build (before the
fix of section 3) and four times on its final database:

=============================  ======  ======  =========  ===================================
Base, spare gates a group,     Spares  Groups  Longest    Route
kept nets' guides
=============================  ======  ======  =========  ===================================
first build, no cap, cleared   70      11      77.9 um    0 violations, 1 kept wire changed
final, no cap, cleared         70      11      77.9 um    9 violations left after 64 passes
final, at most 6, cleared      67      13      75.2 um    24 violations left after 64 passes
final, at most 4, cleared      62      n/a     192.7 um   58 violations left after 64 passes
final, at most 6, own wires    67      13      75.2 um    0 violations, 2 kept wires changed
=============================  ======  ======  =========  ===================================

With the kept nets' guides cleared, the router moved kept nets beside the
new wires and could not route them back within the space it had: 159 kept
nets differed after the first try on the final base, and the violations
lay between moved kept nets around spare group g00 beside the sequencer
(x 155 to 160 um, y 147 to 153 um). The router reached 1 violation within
the first 11 passes of each failing try and then rose again. With every
kept net given the guides of its own wire (``flow/top/metal_route.tcl``),
the route ended with 0 violations after 4 passes and 530 s (1,428 s
before), 31,313 kept wires equal and 2 changed. The hold ECO's later rounds
had already shown that such guides keep the wires that need not move. The
cap of 6 gates a group stays; whether the route also passes without it was
not tried.

The result (``build/metal/galeras/reports/metal_eco.txt``): 67 spares used,
206 free.

=============  =====  =====
Cell           Clock  Count
=============  =====  =====
AO21x1         -      13
AOI21x1        -      5
INVx2          -      5
NAND2x1        -      8
NOR2x1         -      7
OA21x2         -      12
OAI21x1        -      7
XOR2x1         -      7
SDFHx1         clk    1
SDFHx1         hclk   2
total                 67
=============  =====  =====

The flops: ``spare_g05_flop`` (hclk) holds CTRL.RELU in the AHB-Lite slave,
``spare_g04_flop`` (hclk) the RELU bit of the configuration shadow, and
``spare_g03_flop`` (clk) the core copy. The longest new connection is
75.2 um (``g_requant[3].u_requant.metal_result_next[4]`` to the D pin of
``g_requant[3].u_requant.result[4]``). The stage touched and routed 129
nets; 134 nets differ from the base in their wiring, 0 nets are without
wires, and no cell is placed otherwise. The layers that differ from the
base, the masks that a respin needs, are M1 to M6 and V1 to V5 (9 M6
shapes and 6 V5 vias added); M7 and V6 are unchanged. Setup and hold by
corner, base and after (``metal_timing_base.txt``, ``metal_timing.txt``):

======  =====  ==========  ==========  ====================================
Corner  Check  Base, ps    After, ps   Endpoint after
======  =====  ==========  ==========  ====================================
SS      setup  +54.1       +54.0       ``u_load_port.beat_index[6]``
SS      hold   +15.1       +15.3       ``u_load_port.write_data[106]``
TT      setup  +170.7      +170.7      ``u_store_port.outstanding[1]``
TT      hold   +11.0       +10.8       ``g_drain[2].captured[28]``
FF      setup  +232.8      +232.8      ``u_store_port.outstanding[1]``
FF      hold   +2.3        +2.2        ``g_drain[2].captured[28]``
======  =====  ==========  ==========  ====================================

These figures are of the route before the slew repair below; after it see
the next paragraph. On the first build the stage wired 70 spares with
the same flops, changed M1 to M5 and V1 to V4 only, and its SS setup
(-3.3 ps) was the first build's own miss (section 3).

The sign-off run of that result failed on slew only (section 6). Each
requantizer's keep net then ran from one small spare gate to the eight
bits' gates, so each half of the bits now takes a spare buffer (BUFx4 or
BUFx2 of the groups, which the stage had not offered before; commit
a56f4b2). That result, the one this run leaves: 72 spares (8 of them buffers: 4 BUFx4
and 4 BUFx2), 249 free, 133 nets touched and
routed with 0 violations, 0 nets without wires and 0 kept wires changed;
longest new connection 76.7 um. Layers that differ from the base: M1 to M7
and V1 to V6 (6 M7 shapes and 4 V6 vias added), so every routing layer of
the top but M8 and M9 is a mask of this change. Setup at SS +54.1 to
+54.3 ps, hold at SS +15.1 to +15.7 ps, at TT +11.0 to +10.0 ps and at FF
+2.3 to +1.4 ps (``g_drain[2].captured[28]``, a base path beside the new
wires). No path needed a repair.

6. Sign-off
===========

Development sign-off runs in this build folder, each with ``--record``
except the first partition run:

====================  =================================  ===========  =========  =========
Level                 Verdict                            Setup, ps    Hold, ps   Power, mW
====================  =================================  ===========  =========  =========
``galeras_part``      SIGNOFF PASS, 28 checks            +46.3        +5.1       41.272
``galeras``           SIGNOFF PASS, 29 checks            +54.1        +2.3       220.30
``galeras_part_eco``  SIGNOFF PASS, 29 checks            +42.3        +5.4       42.065
``galeras_eco``       SIGNOFF PASS, 29 checks            +54.1        +2.4       223.44
``galeras_metal``     SIGNOFF FAIL, 29 of 30 pass        +51.0        +2.2       220.30
``galeras_metal``     SIGNOFF PASS, 30 checks            +51.4        +1.4       220.30
====================  =================================  ===========  =========  =========

``galeras_metal`` fails one check, ``electrical``: 9 pins over the 320 ps
slew limit at SS in both modes, the worst ``spare_g06_oa/B`` (375.7 ps) and
``spare_g13_ao/A2`` (375.4 ps), inputs of the ReLU muxes on new nets that
one small spare gate drives to several requantizer bits; capacitance passes
(worst 14.3 fF against 23.0 fF). Its ``frozen`` check (with ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``),
``equiv`` against the changed RTL, ``crossings`` (9 of 9, with
``spare_g04_flop`` as a qualified crossing), ``gatesim``, ``bench``,
``routing``, ``drc``, ``lvs``, ``power`` and ``slack`` pass. The figures
that this run wrote to ``runs/signoff.csv`` come from the failing run and
were written again by the run after the repair (section 5), the second
``galeras_metal`` row: SIGNOFF PASS, 30 checks, worst slew 286.2 ps
against 320 ps, with ``frozen`` (``base_layers`` kept), ``equiv`` and
``crossings`` passing. It is a development run, not the release run.

The record check is not applicable in a ``--record`` run, which writes the
figures to ``runs/signoff.csv`` instead; the partition's first run, without
it, passed all 29 checks including the record. Both power goals hold with
the spares in: 41.272 mW against 41.3 mW and 220.30 mW against 220.5 mW.
The top's clock slew at TT is 27.9 ps in sign-off (run 023: 56.9 ps; the
limit is 60 ps), with the SRAM clock pins on leaves of their own
(finding 3.1 of the release 1.2 review: ``u_pixel_feed.pix_data[143]/CLK``
on ``clknet_leaf_93_clk_regs``, a BUFx8 leaf that also drove an SRAM clock
pin of 25 fF 24.9 um away). The partition's is 40.6 ps.

``make checks THREADS=4`` on these databases: the scan shift simulation
passes at both levels with the spare flops in the chains (top: 58 chains,
24,649 flops, 804 shift cycles at 10 ns), the four-state reset simulation
passes (2 tiles), flat timing passes (func setup +33.9 ps at SS, hold
+15.1 ps at SS and +2.4 ps at FF; shift setup +706.5 ps), the spares are
unchanged in the three final databases, and ``tools/check_targets.py``
fails 2 of 15 targets: the top's ``clk`` skew and insertion (76.3 ps and
496.5 ps, the miss listed in ``signoff/pending``) and the top's hold
buffers (2,997, at most 2,825).

Not run here: the hand-offs, and the release run with its peak memory.
