.. ----------------------------------------------------------------------------
.. 028-release.rst        Electrical repair on the routed top, release 1.4
.. ----------------------------------------------------------------------------

==================================================================
Run 028: electrical repair on the routed top, release 1.4
==================================================================

The top laid out from the core-reset repairs (run 027) failed one item of
sign-off, the slew limit at SS on one net. A stage after the hold ECO now
repairs slew and capacitance on the routed wires (section 1). The metal-only
top was built on the new base, where its shadow RELU bit moved to another
spare flop (section 2). Recording runs of the three tops wrote their figures
(section 3), and the release run of main passed all five sign-offs with
``--release`` (section 4).

1. Electrical repair on the routed database
===========================================

Cause. Sign-off's ``electrical`` check of run 027's top:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _44224_/A2 0.3644 ns (at most 0.32),
   _44225_/A1 0.3644 ns (at most 0.32)

The flow's own final report (``reports/6_final_electrical.txt``) lists the
same nine pins, and run 027's record was wrong to say that it did not. Eight
are on net ``_01741_``, the ``QN`` output of
``g_requant[3].u_requant.product[30]`` (``SDFHx1`` at 245, 142 um), which
drives 22.4 fF of routed wire to six loads near 215, 175 um and the scan
input of its chain neighbour beside it; the ninth is ``_28291_/Y``
(``INVx1``, 320.25 ps) on ``pix_data[180]``, a partition input. The top's
design-rule repair runs once, on the first global route's estimate, with a
10% margin (``flow/top/global_route.tcl``); the setup repair, detailed
placement and second global route after it are only reported on, and the
report of that stage already gave 331.8 ps at ``_44224_/A2``. The routed
wire then read 364.4 ps. The path through the net has 360.2 ps of setup
slack at SS, and its hold path to the neighbour's scan input 57.6 ps at FF
(timed on run 027's final database).

Repair. Stage ``5_3_drv`` (``flow/top/drv.tcl``) loads the hold ECO's
database with the parasitics that its last round extracted, lists the pins
that ``report_check_types -max_slew -max_capacitance -max_fanout`` reports
violated in the mode's case analysis, and puts a ``BUFx4`` after the driver
of each such net, at the driver, so that the driver sees one pin and the
buffer drives the routed wire. No cell is resized, since the common ECO route
(``flow/common/eco_route.tcl``) keeps the wires of every cell that stays.
Only the changed nets are routed again, and stage ``5_4_opens`` now reads
its database. A database without violations goes on unchanged. The stage
ran first on run 027's release databases (a development build, commit
64c29df, ``THREADS=8``):

=====================================  ==============================
Item                                   Stage ``5_3_drv``, run 027's top
=====================================  ==============================
nets buffered                          2 (``_01741_``, ``pix_data[180]``)
nets routed                            5 (1 under a new cell, 3 given
                                       guides from their own wires)
route                                  0 violations after 3 passes,
                                       952.7 s; 31,055 other wires
                                       equal, 0 differ; 43 trunks kept
violations after                       none (slew, capacitance, fanout)
setup, hold at SS and FF (flow)        +18.4 ps, +2.7 ps (unchanged)
peak memory                            17.2 GB in the detailed route
=====================================  ==============================

The stage's comment was then corrected (commit 4eb71ff) without a change
of code.

2. The metal-only top on the new base
=====================================

The metal-only ECO's logic step on the repaired base used 70 spares (251
left), touched 134 nets, and its longest new connection is 114.7 um
(``_06123_`` to ``spare_g15_ao/A1``). Its route gave 0 violations in 1,016 s
with 30,878 kept nets on the guides of their own wires, and the flow's final
report gave setup +18.2 ps and hold +2.5 ps, with no electrical violation;
138 nets are rewired on layers M1 to M6 and V1 to V5, and no cell was placed
otherwise.

On this base the ECO put the shadow's RELU bit
(``u_config_cdc.metal_shadow_relu_n``) on ``spare_g05_flop`` and the AHB
slave's RELU register on ``spare_g04_flop``, where release 1.3 had the shadow
bit on ``spare_g04_flop``. The first recording run of ``galeras_metal``
failed ``crossings`` on the old entry:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_g05_flop
   (hclk) to spare_g01_flop (clk).
   fail qualified/spare_g04_flop: spare_g04_flop: matches no crossing that an
   earlier entry has not taken

The qualified entry in ``signoff/galeras_metal.toml`` now names
``spare_g05_flop`` and says that the name follows the ECO's logic report.

3. Recording runs
=================

The three tops of the development build (run 027's release databases with
stage ``5_3_drv``, the ECO top copied from the base top, the metal-only top
built on it; commit bc55aeb) were signed off with ``signoff run
signoff/LEVEL.toml --record``, each in a clone of its own so that each wrote
its own copy of ``runs/signoff.csv``. Their rows were then merged into the
record (commit 7130a4c); the partition rows did not change, since the
partitions equal release 1.3's (run 027, section 5).

Three of these runs side by side ran the machine out of memory: the kernel
killed a 4.6 GB worker of the base top's run, which was started again with
two runs beside each other at most. The first runs of the ECO and
metal-only tops also failed ``power``, ``ir`` and ``levels``, because the
development build had no partition sign-off reports
(``build/signoff/galeras_part*/report.json``); those of run 027's partition
runs (29 and 30 checks, ``--release``) were copied in and the runs made
again.

==========================  ============  ============  ============
Figure (recording runs)     galeras       galeras_eco   galeras_metal
==========================  ============  ============  ============
verdict                     PASS, 29      PASS, 29      PASS, 30
setup slack, ps             +18.4         +18.4         +18.2
hold slack, ps              +2.7          +2.8          +2.5
power, mW                   220.27        223.41        220.27
static IR drop              1.31%         1.34%         1.31%
cell area, um2              4,345.7       4,345.7       4,345.7
wire length, um             346,753       346,753       351,487
cells over all levels       137,697       138,817       137,648
mutants, all / control      100% / 90%    100% / 90%    100% / 90%
lines / branches, %         99.9 / 99.1   99.9 / 99.1   99.9 / 99.1
``electrical``              13 of 13      13 of 13      13 of 13
``crossings``               7 of 7        7 of 7        8 of 8
==========================  ============  ============  ============

The flow's clock report of the base top gives ``clk`` a register skew of
55.9 ps and an insertion of 471.1 ps (release 1.3: 76.3 ps and 496.5 ps),
both still over the targets of 47.2 ps and 300 ps.

4. Release run
==============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of commit 7130a4c started
at 17:41 in an empty build folder on a clean clone, with no other heavy job
beside it until its sign-off runs had finished. It repeated the development
build stage by stage: the partitions equal release 1.3's, the top's hold
ECO stopped on the same DRT-1231 pin in round 1 and retried it (312 hold
buffers, then 19, then none), stage ``5_3_drv`` buffered the same two nets,
and the metal-only ECO used the same 70 spares. All five sign-off runs
compared their figures with the record and passed:

==========================  ==========================================
Level                       Verdict (``--release``)
==========================  ==========================================
``galeras_part``            SIGNOFF PASS, 29 checks
``galeras``                 SIGNOFF PASS, 30 checks
``galeras_part_eco``        SIGNOFF PASS, 30 checks
``galeras_eco``             SIGNOFF PASS, 30 checks
``galeras_metal``           SIGNOFF PASS, 31 checks
==========================  ==========================================

==================================  ============  ============  ============  ============  ============
Figure (release sign-off runs)      galeras_part  galeras       galeras_part  galeras_eco   galeras_metal
                                                                _eco
==================================  ============  ============  ============  ============  ============
setup slack at SS, ps               +46.3         +18.4         +42.3         +18.4         +18.2
hold slack, ps                      +5.1          +2.7          +5.4          +2.8          +2.5
power, mW                           41.272        220.27        42.065        223.41        220.27
static IR drop                      0.79%         1.31%         0.82%         1.34%         1.31%
placed cells                        32,401        29,953        32,481        29,953        29,953
clock slew at TT, ps                40.6          20.6          40.6          20.6          20.6
lines / branches covered, %         100 / 100     99.9 / 99.1   100 / 100     99.9 / 99.1   99.9 / 99.1
==================================  ============  ============  ============  ============  ============

The base top holds 2,728 hold buffers (``holdN``) and its flow's final
report lists no electrical violation. The picture of the base top is
``runs/galeras_r028_route.png``.

``make checks`` followed in the same run, and a CI dry run of commit d68c39e
(17 of 17 jobs in 9 min 7 s) ran beside it. 12 of its 13 checks passed:

=========================  ==============================================
Check                      Result
=========================  ==============================================
scan shift                 PASS on the partition, the top, the ECO
                           partition, the ECO top (58 chains, 24,732
                           flops, 804 cycles) and the metal-only top (58
                           chains, 24,648 flops, 804 cycles)
four-state run             PASS on the base, ECO and metal-only RTL (2
                           tiles each)
flat timing                base: func setup +18.4 ps at SS, hold +2.7 ps
                           at FF; ECO: +18.4 ps, +2.8 ps; metal-only:
                           +18.2 ps, +2.5 ps; shift setup above +724 ps
spares                     PASS, unchanged in 3 databases
targets                    FAIL, 14 of 15: the top's ``clk`` register
                           skew 55.9 ps (at most 47.2) and insertion
                           471.1 ps (at most 300), the listed miss; the
                           top's hold buffers 2,728 (at most 2,825) and
                           the partition's 1,058 (at most 1,450) pass
=========================  ==============================================

``make signoff`` therefore exited 2 after 3 h 54 min 34 s (wall clock).
The largest process held 20.3 GB; the machine held at most 32.8 GB before
the checks and 36.0 GB with the CI dry run beside them.

After the run, ``make handoff``, ``make handoff REVISION=eco`` and ``make
handoff REVISION=metal`` on its databases wrote 18, 29 and 26 files, and
``tools/check_handoff.py`` passed each (280 s for the three).

5. Not done
===========

- The top's setup slack (+18.4 ps, against +54.1 ps in release 1.3) was not
  worked back; the worst path and its clock skew are in run 027, section 5.
- The electrical repair gives no margin to a net just under a limit on its
  routed wire, and the repair before the detailed route still works on the
  first global route's estimate only.
