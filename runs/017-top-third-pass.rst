.. ----------------------------------------------------------------------------
.. 017-top-third-pass.rst  Top tree, port hold margin and incremental ECO
.. ----------------------------------------------------------------------------

===========================================================
Run 017: top, designed clock tree and incremental hold ECO
===========================================================

Two builds of the top from placement, at 8 threads. Build A ran on the
views of run 015's build B and was stopped after global routing. Build B
(flow of commit 87c71c7 for the tree and margins, 4867dc0 for the ECO stage)
ran through routing on the views of run 015's build C, and from the hold ECO
on with those of build D, which differ from them by 0.3 ps at most in their
arcs and are the ones that sign-off reads.

1. Clock tree
=============

The stock builder balanced the clock gates' branches against the free
registers only coarsely, and run 011 left 101.4 ps of register skew and a
pixel-feed register at 73.6 ps of clock slew on a 75 um leaf. The tree is now
built from the floorplan (specification, section 6.6): the leaves of the
builder are kept and cut where they are wider than 30 um,
each clock has a ``BUFx24`` root at its pin and a trunk to the middle of the
spine, the free registers' tree groups twelve leaves a driver, each gate
drives its own ``BUFx24``, and every branch is padded up to the partitions'
register arrival. The tree-stage figures (placement estimates, SS) are given
in the table below.

=========================================  ===========  ===========  ===========
Figure                                     011          017 A        017 B
=========================================  ===========  ===========  ===========
Register skew, clk                         101.4 ps     64.4 ps      74.6 ps
Latest register, clk                       507.1 ps     522.9 ps     531.1 ps
Register skew / insertion, hclk            16.8/231.8   7.4/287.6    7.4/287.6
Partition registers (pin + internal, SS)   n/a          487.7 ps     484.6 ps
=========================================  ===========  ===========  ===========

A second tree stage of build B's placement on the final partition views
(run by mistake, and not routed) gave 65.5 ps and 521.3 ps, with the
partitions' registers at 485.1 ps. The skew falls by a quarter to a third,
and the insertion stays where the
partitions put it: their registers sit 255 ps (the partition view's
internal latency at SS) after clock pins that the branch reaches some 230 ps
after the top's pin on placement estimates. The insertion target of 300 ps is
therefore out of reach with this floorplan, and the record of attempts is
the stock tree (run 011), 30 um clusters (run 011, 160 ps of skew) and this
tree.

2. Port hold margin
===================

The constraints now take an extra hold margin on input ports while the tree
stage repairs hold (``::port_hold_margin``, which sign-off never sets). At
30 ps (build A) the repair put a 100 ps ``BUFx2`` on ``st_ready``, which also
feeds early store-port registers, and left -36.7 ps of setup at the tree and
-56.4 ps at global route::

    -28.0 1327.0   clock uncertainty
     ... u_store_port.outstanding[1]$_SDFF_PN0_/D
    -36.7   slack (VIOLATED)

Build B uses 10 ps and repairs setup once more after hold. It reached +10.5
ps of setup and +12.9 ps of hold at the tree (4,985 hold buffers) and +1.7 /
-8.3 ps at global route.

3. Hold ECO
===========

The routed database read +35.0 ps of setup and -12.1 ps of hold (245
endpoints, most of them partition outputs to the drain capture registers,
which the early derate of run 012 now times 8 to 14 ps harder). The ECO
stage (``flow/top/eco.tcl``) reads the parasitics of its own extraction
session, repairs hold to 10 ps and routes only the nets that it changed.
Its first try added 252 hold buffers and stopped in the third router
iteration on a pin it had not touched::

    [ERROR DRT-1231] Pin u_pixel_feed.pix_data\[343\]$_DFF_P_/SE does not have access point

The stage now writes such a pin to a file and runs again with that pin's net
routed as part of the ECO (three tries at most). The second try added the
same 252 buffers, routed 911 nets (421 of them kept nets over new cells) in
six iterations and 17.7 minutes, and kept every other wire but 24 clock nets
of one load (re-encoded, shapes not compared)::

    [INFO DRT-0199]   Number of violations = 2179.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 911 nets routed, 0 left open, 32584 other wires equal, 24 differ

The rerouted nets moved other hold paths, so the extracted result still
misses, on fewer endpoints, as the table below gives.

=========================================  ===========  ===========
Figure (SS and FF, func)                   Routed       ECO round 1
=========================================  ===========  ===========
Setup                                      +35.0 ps     +15.8 ps
Hold, worst                                -12.1 ps     -18.6 ps
Hold, total negative slack                 -672.4 ps    -50.7 ps
=========================================  ===========  ===========

The worst path after round 1 is ``scan_in[53]`` to
``u_sequencer.stage_clear[3]`` at SS, then two configuration-copy paths into
``g_requant[3]`` at FF (-14.7, -13.3 ps) and one ``hclk`` path (-4.9 ps).

A second round, from round 1's database and parasitics, added 33 buffers and
routed to 0 violations in 14.8 minutes, but left 50 of its 134 nets without
a wire::

    ECO: 134 nets routed, 50 left open, 33418 other wires equal, 0 differ

Round 1's database keeps global-route guides only on the nets that it routed
(``eco_finish`` clears the guides of every kept net before the detailed
route), and the 50 open nets were kept nets freed under new cells, which
the router leaves open without guides. The stage stops on open nets, and
round 2's database was not written.

A full global route before the round (commit d92c342) does not help: on
round 1's database the global router routed 5 nets and passed over every
net that already had a wire::

    [INFO GRT-0014] Routed nets: 5

A later round now gives every routed net without guides the guides of its
own wire, widened by one global-routing cell on each side
(``guides_from_wires`` in ``flow/top/eco.tcl``; 841,728 guides on 32,506
nets in 13 s). Round 2 then added the same 33 buffers and routed all of its
nets in 20.7 minutes, with every other wire kept::

    [INFO DRT-0199]   Number of violations = 0.
    ECO: 134 nets routed, 0 left open, 33418 other wires equal, 0 differ

=========================================  ===========  ===========
Figure (SS and FF, func)                   ECO round 1  ECO round 2
=========================================  ===========  ===========
Setup                                      +15.8 ps     +15.8 ps
Hold, worst                                -18.6 ps     +2.0 ps
Hold, total negative slack                 -50.7 ps     0.0 ps
=========================================  ===========  ===========

The worst hold paths after round 2 are partition outputs into the drain
capture registers at FF (+2.0 to +2.4 ps).

4. Sign-off of this build
=========================

After round 2 the build was finished and streamed, and ``signoff run
signoff/galeras.toml`` ran on it (with run 015's partition sign-off folder of
the same build). Every timing and layout check passed, and both pending rows
of run 011 now have nothing under them::

    fail pending/hold/*: nothing fails under the pending row galeras:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row galeras:clocks:slew/*: remove the row
    SIGNOFF FAIL galeras (not signed off): 26 passed; failed: slack, clocks, levels, record

Both rows were removed. The other two failures come from the build rather
than the design. ``levels`` found no partition run on this partition GDS,
which had been streamed again after run 015's sign-off. ``record`` read
55.2 mW against run 011's 220.0 mW, because the partitions' power is counted
from their own run, which ``levels`` did not find here. The figures were
setup +15.9 ps, hold +2.0 ps and 22,594 timed endpoints.

On the same build, ``tools/flat_timing.py`` passed in both modes at SS and
FF (func: setup +15.9 ps at SS, hold +10.7 ps at SS and +2.1 ps at FF), and
``tools/check_targets.py`` passed 12 of 13 targets. The miss is the top's
``clk`` tree, with 73.0 ps of register skew and 489.6 ps of insertion on the
routed clock.

The ECO revision's top (``make LEVEL=galeras eco-top``) on this build is the
base top's database unchanged, because the ECO partition's abstract is the
base's byte for byte. ``signoff run signoff/galeras_eco.toml`` passed 29
checks, timing with the ECO partition's views included, and stopped on two::

    error run: frozen.start is the final layout itself
    error run: runs/signoff.csv has no row for galeras_eco: run once with --record, and commit it

The first is listed in ``signoff/pending`` as a fault of the command, and
``make eco-top`` now compares every final file of the ECO top and the two
abstracts with the base instead (it fails on an abstract with an altered
outline). The second needs a recorded run.
