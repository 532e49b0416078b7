.. ----------------------------------------------------------------------------
.. 023-release.rst        Release 1.2: release run with all four sign-offs
.. ----------------------------------------------------------------------------

===========================================================
Run 023: release 1.2, one run of both revisions
===========================================================

``make signoff THREADS=8`` of commit 3c338fc ran once, uninterrupted, on a
clean clone with an empty build folder and nothing else running on the
machine: 2 h 7 min (``real 126m40s``). Commit 3c338fc differs from the
release commit f7fcb83 of run 022 only in the README, the integration notes,
the specification's text, the run records and the two layout pictures; no
RTL, constraint, flow script, tool or sign-off file changed. Peak memory was
not measured in this run (run 022 measured 20.3 GB for the same stages).

This run is the one that run 022 left owed: all four sign-off runs pass
inside it. ``make signoff`` exits 2 because ``tools/check_targets.py``
reports the listed miss of the top's clock target (section 1).

1. Verdicts
===========

The sign-off runs of the release run (``build/signoff/logs`` of the release
folder), each with its ``record`` check against the figures that run 021
recorded in ``runs/signoff.csv``:

==========================  ==============================================
Level                       Verdict
==========================  ==============================================
``galeras_part``            SIGNOFF PASS, 29 checks (record 15 of 15)
``galeras``                 SIGNOFF PASS, 30 checks (record 16 of 16)
``galeras_part_eco``        SIGNOFF PASS, 30 checks (record 16 of 16)
``galeras_eco``             SIGNOFF PASS, 30 checks (record 17 of 17)
==========================  ==============================================

``make checks`` in the release run: scan shift passes at both levels, the
four-state reset simulation passes (2 tiles, every beat equal to its record),
flat timing passes (func setup +43.5 ps at SS, hold +14.1 ps at SS and
+2.1 ps at FF; shift setup +682.9 ps, hold +14.1 / +2.1 ps), and
``tools/check_targets.py`` passes 14 of 15 targets. The miss is the top's
``clk`` tree: register skew 80.7 ps (at most 47.2 ps) and insertion 494.6 ps
(at most 300 ps), the miss listed in ``signoff/pending`` with four attempts.
Hold buffers: 1,073 in the partition (at most 1,450) and 2,642 in the top
(at most 2,825).

2. Figures
==========

Every figure repeated runs 021 and 022 (the ``record`` checks above compare
each one). From the sign-off runs' figure lines:

======================  ==============  ==============  ==============  ==============
Figure                  galeras_part    galeras         galeras_part    galeras_eco
                                                        _eco
======================  ==============  ==============  ==============  ==============
setup slack, ps         +46.3           +43.5           +45.8           +43.5
hold slack, ps          +5.3            +1.8            +5.2            +2.0
power, mW               41.255          220.18          42.049          223.32
cell area, um2          4,668.5         4,315.9         4,680.5         4,315.9
wire length, um         187,230         343,470         187,790         343,470
31x31 tile, cycles      34,076          34,076          33,957          33,957
                                                        (34,076 with    (34,076 with
                                                        the clear)      the clear)
======================  ==============  ==============  ==============  ==============

The top's route left one signal net without wires (``net5520``), which the
``5_4_opens`` stage routed again, as in runs 021 and 022. The ECO partition:
21 flops and 57 gates added, 0 cells moved, 1 hold buffer from the hold
stage after its route; ``reports/grid.txt``: PASS, 36,157 supply wires and
vias and 4 bank placements the same as the base's.

The layout pictures of this run (``route.png`` of each level) are byte for
byte those of run 022 that ``runs/galeras_route.png`` and
``runs/galeras_part_route.png`` hold.

3. Release runs and hand-off
============================

After the release run had ended, ``signoff run --release`` ran on each
configuration with its own ``--out``, the two partitions side by side and
then the two tops one after the other:

::

    SIGNOFF PASS galeras_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS galeras_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` (18 files in ``build/handoff/base``) and ``make handoff
REVISION=eco`` (29 files in ``build/handoff/eco``) then built from the
release folder, one after the other, and both passed
``tools/check_handoff.py``. The ECO hand-off's ``eco_result.txt`` gives
``equiv: pass``, ``frozen: pass``, ``goals: pass``, ``cells_moved 0``,
``cells_added 79`` and ``grid: PASS``.

4. CI
=====

The CI dry run of commit 3ba524d (this record's first commit, which adds
documents only to 3c338fc): ``.ci/run`` with an empty HOME on a clean clone
passed 14 of 14 steps in 376 s.
