.. ----------------------------------------------------------------------------
.. 022-release.rst        Release 1.2: release run of both revisions
.. ----------------------------------------------------------------------------

===========================================================
Run 022: release 1.2, one run of both revisions
===========================================================

``make signoff THREADS=8`` of commit f7fcb83 (which holds run 021's
recorded figures) ran once, uninterrupted, on a clean clone with an empty
build folder: 2 h 25 min, 20.3 GB peak memory for the run itself. It exits 2:
besides the listed top clock target, its sign-off run of ``galeras_eco``
failed, because the machine killed one of that run's routing-check sessions
for memory (``openroad exited with -9``, the kernel's out-of-memory record at
the same time). The kill came from work started beside the release run on
the same machine: the ``--release`` run of ``galeras_eco`` and the ECO
hand-off ran at the same time as the release run's own ``galeras_eco``
sign-off. That configuration's sign-off was run again alone in the release
folder (section 1). The CI dry run of the same commit (``.ci/run`` with an
empty HOME on a clean clone) passed 14 of 14 steps in 397 s.

Since one of the four sign-off runs inside the release run failed, this run
does not meet "one uninterrupted run gives SIGNOFF PASS on all four" to the
letter. The next release run of release 1.2 runs with nothing beside it.

1. Verdicts
===========

The sign-off runs of the release run (``build/signoff/logs`` of the release
folder), each with its ``record`` check against run 021's figures:

==========================  ==============================================
Level                       Verdict
==========================  ==============================================
``galeras_part``            SIGNOFF PASS, 29 checks
``galeras``                 SIGNOFF PASS, 30 checks
``galeras_part_eco``        SIGNOFF PASS, 30 checks
``galeras_eco``             SIGNOFF FAIL in the release run (29 checks pass,
                            ``routing`` errs: a session killed for memory);
                            run again alone on the same files: SIGNOFF PASS, 30 checks
==========================  ==============================================

``make checks`` in the release run: scan shift passes at both levels, the
four-state reset simulation passes, flat timing passes, and
``tools/check_targets.py`` passes 14 of 15 targets (the miss is the top's
``clk`` tree, 80.7 ps and 494.6 ps).

2. Figures
==========

Every stage repeated run 021: the partition's tree stage, hold ECO (3
buffers) and final database (1,073 hold buffers, register skew 40.7 ps,
insertion 274.5 ps, setup +46.3 ps, hold +5.3 ps), the top's three hold ECO
rounds and its final report (setup +42.8 ps, hold +1.8 ps, register skew
80.7 ps, insertion 494.6 ps), and the ECO partition's route and hold stage
(1 buffer, 1 net left without wires by the router and routed again, grid
comparison PASS). The sign-off figures are those of run 021, section 2 and 7;
the ``record`` check of each configuration passed against them.

3. Release runs and hand-off
============================

``signoff run --release`` (each with its own ``--out``) passed on all four,
run beside the release run once each level's files were final (the last of
them is the one that, with the ECO hand-off, took the memory that the release
run's own ``galeras_eco`` sign-off needed)::

    SIGNOFF PASS galeras_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS galeras_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` (18 files) and ``make handoff REVISION=eco`` (29 files: the
ECO hand-off now carries the hold ECO's ``extract.tcl`` and ``hold_eco.tcl``
beside the ECO scripts; ``eco_result.txt`` gives ``equiv: pass``, ``frozen: pass``, ``goals: pass`` and ``grid: PASS``) built
from the release folder and passed ``tools/check_handoff.py``.

Layout pictures ``runs/galeras_route.png`` and ``runs/galeras_part_route.png``
are the release folder's ``route.png`` of each level (the top's legend counts
2,642 hold buffers).
