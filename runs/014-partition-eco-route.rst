.. ----------------------------------------------------------------------------
.. 014-partition-eco-route.rst  Incremental ECO route on the routed partition
.. ----------------------------------------------------------------------------

=================================================
Run 014: incremental ECO route on the partition
=================================================

The partition's routed database (``build/galeras_part/final.odb`` of run 010,
33,526 nets and 89,739 instances with fillers) was given small ECOs in
scratch sessions at 4 threads, and then the stage ``make eco-test``
(``flow/part/eco_test.tcl``), which calls ``flow/common/eco_route.tcl``. The
ECO adds a ``BUFx2`` on each of twelve existing nets and two ``DFFHQNx1``
flops on the clock leaf ``clknet_leaf_10_clk_regs_part1``. Its result is
written to ``eco_test.odb``, and ``final.odb`` is left as it was. The machine
was shared with other jobs at a load of about 33, so the run times are long
by an unknown factor.

1. Cause
========

The detail route stage reads ``route.guide`` into the database, so the
routed database carries a guide on each of its 33,514 signal nets. The
detailed router routes every net that has a guide, whether or not it already
has a wire. An ECO that keeps these guides gives the router the whole design
again, on top of the old wires. An earlier trial of that kind read 324,344
guides. The
690,970 violations of the first partition trial were not reproduced here.

With guides left on the changed nets only, the router kept every signal wire
but rerouted the CTS trunks, the 35 nets with a ``CTS_NDR`` rule, in its
first pass. They then sat too close to the rails, and because no trunk has a
guide the router could not repair them::

    [INFO DRT-0157] Number of guides:     21
    [INFO DRT-0199]   Number of violations = 103.
    ...
    [INFO DRT-0199]   Number of violations = 102.
    violation type: Metal Spacing
        srcs: net:clknet_2_1_0_datapath_clk net:VSS
        bbox = (50.9350, 64.8090) - (50.9720, 64.8360) on Layer M2

When the rule is detached from the trunks while the router runs, their
shapes stay where they were. A trunk is then written again without its rule
reference, so its encoding differs while every shape is the same.

A new cell can also be placed under a kept wire. ``DFFHQNx1`` has an M2
obstruction, and a kept M2 wire over it is a short that the router cannot
remove, since the kept net has no guide. Such nets are routed again with
the ECO. The trial without this step ended with two shorts that 20
iterations did not clear::

    violation type: Short
        srcs: net:_05186_ inst:eco_flop_1
        bbox = (27.3550, 19.5840) - (27.3650, 19.6020) on Layer M2

The remaining causes that were considered did not apply. Fillers are put
back where they were, and only the leftover pieces beside a new cell get
``FILLER`` cells, because decaps carry an M1 obstruction. The new cells were
legalized with every other cell ``LOCKED``, and none of them moved further
than 1.0 um.

The trials are listed in the table below. A trial stopped by the out-of-memory
killer or by a crash is given with the reason.

=====  ======================================  =======  ======  ==================  ===========================
Trial  Setup                                   Guides   Iter 0  End                 Untouched wires
=====  ======================================  =======  ======  ==================  ===========================
A      no edit, every guide cleared            0        n/a     DRT-0626, no guide  n/a
C      three wires destroyed and guided        21       103     102 after 4 iter.   33,494 equal, 31 trunks
                                                                                    rerouted
D      as C, trunk rules detached              21       1       0 after 2 iter.     33,490 equal, 35 trunks
                                                                                    re-encoded
E      ECO, trunk rules detached               189      22      killed, memory      n/a
F      ECO, trunks held as special nets        189      22      2 shorts, then      n/a
                                                                SIGSEGV in
                                                                ``setAccessPoint``
G      ECO, rules detached, nets under new     1,700    226     0 after 3 iter.     33,462 equal in shape
       cells rerouted (``make eco-test``)
=====  ======================================  =======  ======  ==================  ===========================

Trial F followed the advice to hold nets as special wiring, built here from
the database. The router crashed while it wrote the access points back
(``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``),
so that form is not used.

2. Procedure
============

``eco_begin`` takes a snapshot of every net's pins and wire encoding and of
every instance's place, then opens ``global_route -start_incremental``, which
loads the stored guides. The caller makes its edits. ``eco_finish`` then
runs these steps:

1. Fillers are removed, every cell but the new ones is ``LOCKED``,
   ``detailed_placement`` runs and the cells return to ``PLACED``.
2. Fillers that no new cell covers are created again at their old place and
   name, and the leftover pieces are filled with ``FILLER`` and
   ``FILLERxp5`` of the same flavour.
3. Nets whose pins changed or that reach a new or moved cell are found from
   the snapshot, together with nets that have M1 or M2 shapes within 72 nm of
   a new cell. Their wires are destroyed and ``global_route -end_incremental``
   gives them guides.
4. Guides are cleared on every other net, the rule of each kept trunk is
   detached, ``detailed_route`` runs and the rules are put back.
5. The wire of every other net is compared with the snapshot.

The routing layers and layer adjustments of the flow must be set before
``eco_begin``. Note that the database loses the guides of the kept nets, so
a later full detailed route needs a new global route.

3. Results
==========

Trial G is the run of ``make eco-test``. Its figures are given in the table
below.

==========================================  ======================================
Figure                                      Trial G
==========================================  ======================================
New cells                                   14 (12 buffers, 2 flops)
Fillers put back / pieces added             55,137 of 55,156 / 73
Nets routed                                 79 (27 changed, 52 under new cells)
Violations by iteration                     226, 3, 0
Untouched nets, same encoding               33,426
Untouched nets, new encoding, same shapes   35 trunks and ``g_lane[3].u_lane/_3069_``
Snapshot and incremental global route       5.5 s
Legalization and fill                       2.4 s
Net search and guides                       9.0 s
Detailed route                              801 s (pin access 117 s, iterations
                                            333, 338 and 6 s)
Whole stage, with extraction                893 s, 14.5 GB peak
==========================================  ======================================

Timing was read on ``final.spef`` before the ECO and on the SPEF extracted
from ``eco_test.odb`` after it, with the SDC read after the parasitics. The
table below gives the worst slack of each corner in the functional mode.

==================  ==========  =========
Slack (func)        Before      After
==================  ==========  =========
Setup, SS           +43.5 ps    +43.3 ps
Hold, SS            +24.5 ps    +24.7 ps
Setup, FF           +292.8 ps   +292.8 ps
Hold, FF            +4.9 ps     +4.9 ps
==================  ==========  =========

4. Not checked
==============

Extraction rewrites the wire encoding. After ``extract_parasitics`` in the
same session, 33,448 of the 33,462 untouched nets no longer matched the
snapshot's encoding. Their shapes were not compared, so it is still open
whether an ECO that follows an in-session extraction sees the same wires.
Until that is checked, a session that times the database before an ECO
should read a SPEF rather than extract.

The nets under new cells were found from the cell outlines with a margin,
and 52 nets were routed again for 14 cells. Most ASAP7 cells have no M2
shapes, so a search by the layers of each master would reroute fewer nets.
That refinement was not run. The ECO database was not checked by sign-off,
and the shift mode and the TT corner were not timed. The DRT-1231 stop on an
untouched pin, seen in an earlier top trial, did not occur here.
