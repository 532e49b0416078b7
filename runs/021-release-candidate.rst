.. ----------------------------------------------------------------------------
.. 021-release-candidate.rst  Release 1.2 candidate: scan order on the tree
.. ----------------------------------------------------------------------------

===================================================================
Run 021: release 1.2 candidate, scan chains ordered on the tree
===================================================================

Release 1.1 holds 17,247 hold buffers: 2,899 in each partition and 5,651 in
the top (run 019, section 5). This run builds both levels of both revisions
with the chains ordered on the built clock tree (``SCAN_ORDER = tree``, now
the default; run 020 built the partition alone), records the new sign-off
figures, and tries two clock changes that were not adopted. Its figures are
the "after" of release 1.2; run 019 gives the "before".

Commit 4a9f764 changed, against release 1.1: the default scan order; the
final stage of both levels reads the constraints again after the extracted
parasitics (section 6); ``tools/check_targets.py`` counts hold buffers
against 1,450 a partition and 2,825 in the top; the bound on moved cells of
the ECO partition. ``make signoff THREADS=8`` ran on a clean clone of it
with an empty build folder. It built the partition, its views and the top as
below; its ECO partition then missed hold (section 7), so the run was stopped
after the top was finished, and the ECO revision was built again on commit
1c11ce5, whose only flow changes are in the partition's hold ECO stage and
the ECO's make rules, in a second folder that holds a copy of the same base
build.

1. Hold buffers
===============

``tools/hold_trace.py`` on the final databases, the same classes as run 019:

=========================  =========  =========  =========  =========
End                        Partition  Partition  Top        Top
                           run 019    run 021    run 019    run 021
=========================  =========  =========  =========  =========
Scan input only            1,200      120        2,967      263
Port input register        836        830        192        243
Register data              77         50         1,363      1,215
SRAM input                 0          0          479        624
Scan input and logic       734        33         263        20
Mixed or logic             52         40         387        277
Total                      2,899      1,073      5,651      2,642
=========================  =========  =========  =========  =========

The design holds 4 x 1,073 + 2,642 = 6,934 hold buffers, against 17,247 in
release 1.0 and 1.1 (-60%), and both levels lie under the goals (1,450 and
2,825). ``tools/check_targets.py`` on run 019's final databases fails both
new targets::

    FAIL  hold buffers, galeras_part                 2899 instances named holdN (at most 1450)
    FAIL  hold buffers, galeras                      5651 instances named holdN (at most 2825)

and ``tests/checks_test.py --only targets`` (on this run's placed databases)
passes with 1,450 buffers planted in the partition and fails with 2,826 in
the top: 20 of 20 cases as expected.

The partition repeats run 020 exactly (1,073 buffers, 32,099 placed cells,
+46.3 ps setup, +5.3 ps hold). The top's tree stage added 1,769 hold
buffers (4,915 in run 019), the routed ECO 789 and 84 in two rounds, and its
third round found hold met (+1.8 ps, test controls free). Its 10 chains of
``clk`` hold 454 or 455 flops and the ``hclk`` chain 501; no hop between
leaves is captured later than launched on the tree's estimates.

The top's largest share is now register data (1,215): 716 on partition
outputs captured by ``g_drain[].captured``, and 466 on the store port's
assembly registers, whose bytes shift from flop to flop behind one clock gate
and move to the queue behind another. The SRAM inputs (624) need the views'
50 ps of hold.

2. Sign-off figures
===================

Each from ``signoff run --record`` on this run's build (its own ``--out``):

=============================  ==============  ==============  ==============  ==============
Figure                         Partition 019   Partition 021   Top 019         Top 021
=============================  ==============  ==============  ==============  ==============
Placed cells                   33,718          32,099          32,514          29,538
Cell area                      4,785.7 um2     4,668.5 um2     4,531.0 um2     4,315.9 um2
Setup, SS func                 +41.3 ps        +46.3 ps        +30.1 ps        +43.5 ps
Hold, worst (FF)               +5.4 ps         +5.3 ps         +2.1 ps         +1.8 ps
Clock skew (sign-off)          41.7 ps         42.5 ps         70.4 ps         79.1 ps
Clock slew at TT               42.4 ps         42.2 ps         43.8 ps         56.9 ps
Port skew                      24.9 ps         26.0 ps         23.1 ps         36.0 ps
Wire length                    183,895 um      187,227 um      342,332 um      343,468 um
Power, tile workload           41.33 mW        41.25 mW        220.46 mW       220.18 mW
IR drop                        0.79%           0.79%           1.31%           1.31%
Verdict                        PASS            PASS            PASS            PASS
=============================  ==============  ==============  ==============  ==============

Both power goals hold: 41.25 mW against 41.3 and 220.18 mW against 220.5 (the
top's figure includes the partitions' own power). The top's clock slew rose
from 43.8 to 56.9 ps at TT, under the 60 ps limit; its top setup path is now
the reset chain to the ``hclk`` synchronizer (a bounded crossing).

3. Clock arrivals
=================

``make clock-arrivals`` (one corner a session, final database and SPEF,
func), SS:

==================================  ====================  ====================
Pins                                Run 019 (ps)          Run 021 (ps)
==================================  ====================  ====================
Partition: bank clock pins          246.7 to 263.1        245.0 to 262.6
Partition: leaves                   233.2 to 265.1        232.7 to 264.1
Partition: registers                234.0 to 273.7        233.8 to 274.5,
                                                          mean 251.5
Top: partition clock pins           161.7 to 171.3        159.1 to 171.7
Top: SRAM clock pins                440.0 to 493.0        469.7 to 499.1
Top ``clk``: registers              415.0 to 489.8        413.9 to 494.6,
                                                          mean 451.5
Top ``hclk``: registers             257.1 to 270.0        258.6 to 267.7
==================================  ====================  ====================

Against the specification's targets (300 ps insertion, 47.2 ps register
skew, the flow's routed clock report): the partition meets both (274.5 ps,
40.7 ps); the top misses both (494.6 ps, 80.7 ps, against 489.8 and 74.9 ps
in run 019).

4. Port input registers: trial
==============================

The partition's 830 buffers on port input registers stand where they were:
the ports' registers sit in a row on the south edge, on leaves of up to 30
registers, and arrive at 248.8 to 276.8 ps at SS (mean 261.0) on the tree's
estimates, after the mean of all registers, while the port budgets count
from the mean with the early derate on it and the late derate on the
capturing register. On those estimates their inputs lack 20.6 ps of hold on
average at SS and 8.8 ps at FF; their input setup slack is 257 ps or more.

``make LEVEL=galeras_part port-leaves-trial`` (``tools/port_leaves_trial.tcl``,
not used by the flow) moves the 243 input registers off their leaves onto
smaller leaves of their own, beside the free head, and then runs the rest of
the clock tree stage. Registers left on an old leaf with eight or fewer
others join them, since a lightened leaf clocks its registers early. On this
run's ``4_1_tree.odb`` (the stage's own result: 871 hold buffers, register
skew 37.6 ps on estimates):

===================================  ==============  ===========  =========
Leaves of the port registers         Port registers  Hold         Skew
                                     at SS (ps)      buffers      (est.)
===================================  ==============  ===========  =========
Stage (wide leaves, as built)        248.8 to 276.8  871          37.6 ps
16, old leaves not rejoined          234.2 to 251.6  681 (440)    50.9 ps
30 (the largest tried), rejoined     240.2 to 256.1  792 (558)    45.8 ps
===================================  ==============  ===========  =========

(in brackets, the buffers on port input registers). Leaves of 16, 20 and 24
bring the port registers earlier still, below the earliest other register
(245.6 ps). Every variant widens the register skew, which the routed tree
adds about 3 ps to (37.6 to 40.7 ps in this run), towards or past the
specification's 47.2 ps, and the gain is 79 to 190 buffers of 871. Sign-off
also holds port registers within 30 ps of the mean at every corner (26.0 ps
in this run). The trial is not adopted; the port registers' hold stays
repaired by buffers, and the count lies under the goal without it.

5. Clock latency to the partitions: trial
=========================================

The branch to the partitions is a ``BUFx12`` at the core's centre, fed from
the clock port over 152 um, driving a ``BUFx12`` beside each partition clock
pin. ``make LEVEL=galeras partition-branch-trial``
(``tools/partition_branch_trial.tcl``, not used by the flow) runs the top's
tree stage with a ``BUFx24`` at the port, a ``BUFx24`` trunk at the centre and
one ``BUFx24`` for each side pair. On this run's placement (estimates):

==================================  ============  ============
Figure (tree stage, estimates)      Stage         Trial
==================================  ============  ============
Partition clock pins, SS            228.0-236.9   220.8-223.6
Partitions' registers, SS (mean)    485.5         475.1
Top register insertion              524.4 ps      505.4 ps
Top register skew                   67.7 ps       67.7 ps
Hold buffers after the stage        1,769         2,686
==================================  ============  ============

The branch is 10 ps faster on estimates and the top's registers follow
(-19 ps), but the stage's hold repair added 917 more buffers: those on
register data rose from 645 to 1,710, on the store port's assembly and queue
registers and on partition outputs into ``g_drain``, direct flop-to-flop
paths that turn on a few ps of skew between leaves. The routed branch reaches the partition pins at 159 to 172
ps, some 65 ps before its estimate, so the tree balances the top's registers
against a pessimistic figure. The trial is not adopted. It is the fourth
recorded attempt at the top's clock target (after runs 011 and 017), which
stays a listed miss at 494.6 ps and 80.7 ps.

6. The flow's own timing against sign-off's
===========================================

The final stage of both levels now reads the constraints again after the
extracted parasitics (``flow/top/finish.tcl``, ``flow/part/finish.tcl``), so
the port budgets take their reference register on extracted arrivals:

=========================================  ==================  ==================
Top, setup at SS, func                     Run 019             Run 021
=========================================  ==================  ==================
Flow's final report (three corners)        +4.5 ps             +42.8 ps
Sign-off                                   +30.1 ps            +43.5 ps
=========================================  ==================  ==================

The 0.7 ps left is the one reference register that serves all three corners
in the flow's session, where sign-off chooses one a corner (run 019, section
6). The partition's final report gives +46.3 ps, as sign-off does. The
repair stages read the constraints after the tree on estimated wires, and the
hold ECO stages after their extracted SPEF with two or three corners loaded;
those were not changed.

7. ECO revision
===============

The first ``make eco-part`` on the new base signed off with one hold miss:
the new flag flop ``reduce_first`` of lane 0, fed from the new
``product_first`` on another leaf, at -0.7 ps at FF. The ECO flow had no
hold repair after its route, and release 1.1's layout had left that path
+2.9 ps. ``flow/eco.mk`` now runs the base's own hold ECO scripts on the
routed ECO partition (``flow/part/extract.tcl``, ``flow/part/hold_eco.tcl``).
Two faults of that stage showed on the ECO layout and were fixed:

- its filler pieces took the names that the ECO route's fillers hold, and
  restoring a filler failed; the stage now takes a filler prefix that no
  instance uses;
- the detailed router left one of the hold buffer's nets without a wire; as
  the top's stage ``5_4_opens`` does, a full global route now gives such nets
  guides and a second ECO route takes them, and the stage fails if any stays
  open.

On the base partition the stage behaves as before (3 buffers, 0 nets open);
its layout equals the first build's but for the names of 8 filler cells.

The ECO partition then signed off (``signoff run --record``): 29 checks pass,
setup +45.8 ps, hold +5.2 ps, 0 cells moved and 79 added (the 78 cells of
the change and 1 hold buffer, under the new bound of 641), 42.05 mW, IR drop
0.82%; the grid comparison passes (36,157 supply wires and vias and 4 bank
placements equal). The ECO top, the base top with the ECO partition's views,
signed off with 29 checks: setup +43.5 ps, hold +2.0 ps, 223.32 mW, IR drop
1.34%.

8. Records and checks
=====================

``runs/signoff.csv`` holds the four configurations' figures from these
recording runs: ``galeras_part`` and ``galeras`` from the first build,
``galeras_part_eco`` and ``galeras_eco`` from the second. ``make checks`` on
the second build: scan shift passes at both levels, the four-state reset
simulation passes, flat timing passes (func: setup +43.5 ps, hold +14.1 ps at
SS and +2.1 ps at FF), and ``tools/check_targets.py`` passes 14 of 15
targets; the miss is the top's ``clk`` tree (80.7 ps, 494.6 ps).

This run's make was not one uninterrupted run, so it is not the release
run: that is run 022, at the commit that holds these figures.
