.. ----------------------------------------------------------------------------
.. 018-release.rst        Release run of both revisions
.. ----------------------------------------------------------------------------

===========================================================
Run 018: release run of both revisions at both levels
===========================================================

``make signoff THREADS=8`` was started from a clean clone of commit 1984469
with an empty build folder, and ran three times in that folder. Each later
start reran only the stages whose inputs had changed.

=====  =======  ===========================================================
Start  Commit   What happened
=====  =======  ===========================================================
1      1984469  partition, views, ECO partition and top to detailed route;
                the top's first hold ECO round was killed for memory, while
                other sessions ran beside it
2      bfe8e52  the same flow (later commits changed the top ECO's later
                rounds, the ECO hand-off rules and the pending list, which
                no finished stage reads); every stage to the four sign-off
                runs and ``make checks``
3      b2fe501  the new stage ``5_4_opens`` after the hold ECO, then
                finish, the ECO top, the sign-off runs and the checks
=====  =======  ===========================================================

The partition stages were built once, in start 1, and reproduce run 015 and
run 016 exactly (the same 14 hold buffers, 78 ECO cells and figures).

1. Top closure
==============

The top was built from RTL on the flow of this commit. The tree stage gave
65.5 ps of register skew and 521.3 ps of insertion on placement estimates.
After detailed routing (0 violations, 341,753 um of wire) the ECO stage ran
three rounds:

=========================================  =========  =========  =========
Figure (SS and FF, func)                   Routed     Round 1    Round 2
=========================================  =========  =========  =========
Hold buffers added                         n/a        672        64
Nets routed again                          n/a        2,321      319
Setup                                      +33.4 ps   +33.6 ps   +33.5 ps
Hold, worst                                -22.8 ps   -10.1 ps   +2.1 ps
Hold, total negative slack                 -2394.4    -19.8      0.0
=========================================  =========  =========  =========

Round 3 found hold met with the test controls free and changed nothing.

2. Two open nets
================

The second start's sign-off of the top failed on routing, LVS and
parasitics, all on the same two nets::

    fail opens: 2 of 33929 signal nets open: net8051 (hold8061/Y on M1 at
      220.464 127.404 um does not reach hold4973/A), net5649
      (u_config_cdc.core_config[130]$_SDFF_PN0_/SI on V1 at 240.165
      117.603 um does not reach hold5659/Y)

Both nets had a wire and guides on the routed database and none on the ECO
stage's output. The ECO's own check counts a net as open only when it has no
wire object, and reported 0 open in every round, so the detailed router left
these nets with an empty wire, which is dropped when the database is
written. The cause inside the router was not found, and the ECO's check
still has this weakness.

The new stage ``5_4_opens`` (``flow/top/opens.tcl``) finds every signal net
without wire shapes, gives those nets guides by a full global route (which
passes over routed nets), routes them with every other wire kept, and fails
if any net is still without a wire::

    OPENS: 2 signal nets without wires: net5649 net8051
    ECO: 2 nets routed, 0 left open, 33929 other wires equal, 0 differ
    OPENS: 2 nets routed, every signal net has a wire

3. Results
==========

The third start ended as below (``build/signoff/logs`` of the release
folder). ``make signoff`` exits non-zero because one project target fails.

==========================  ==============================================
Level                       Verdict
==========================  ==============================================
``galeras_part``            SIGNOFF PASS, 29 checks
``galeras``                 SIGNOFF PASS, 30 checks
``galeras_part_eco``        SIGNOFF PASS, 30 checks
``galeras_eco``             SIGNOFF OPEN, 30 checks pass, ``frozen`` open
                            on its pending row (the configuration named the
                            final layout itself as the frozen start; see
                            run 019)
==========================  ==============================================

Project checks: scan shift passes at both levels, the four-state reset
simulation passes, flat timing passes in both modes at SS and FF (func:
setup +30.1 ps, hold +11.8 ps at SS and +2.2 ps at FF), and
``tools/check_targets.py`` passes 12 of 13 targets. The miss is the top's
``clk`` tree, with 74.9 ps of register skew against 47.2 ps and 489.8 ps of
insertion against 300 ps.

Top figures from its sign-off run: setup +30.1 ps (``st_ready`` to
``u_store_port.outstanding[1]``), hold +2.1 ps at FF (a partition output to
``g_drain[1].captured[56]``), clock slew 43.8 ps at TT, port skew 23.1 ps,
IR drop 1.31%, 220.5 mW on the tile workload with the partitions' own power,
32,514 placed cells, 0 routing and DRC violations. The partition figures
are those of runs 015 and 016.

``signoff run --release`` passed on ``galeras_part``, ``galeras`` and
``galeras_part_eco``::

    SIGNOFF PASS galeras: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--release`` and ``--record`` cannot be combined, so the ECO top's record
was written by a separate run first. On ``galeras_eco`` the release run
fails on the frozen error alone, because a release allows nothing open. The
pending row called that error a fault of the command; it was not: the ECO
top is a copy of the base top, so its ``[frozen]`` section compared a file
with itself. Run 019 takes the section out::

    SIGNOFF FAIL galeras_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

4. Hand-off
===========

``make handoff`` and ``make handoff REVISION=eco`` ran on the release build.
Both passed ``tools/check_handoff.py`` (18 files for the base revision, 27
for the ECO revision with its scripts, reports and ``eco_result.txt``). The
first ECO collection stopped because the partition's and the common
``eco_route.tcl`` share a name; scripts now keep their folders.
