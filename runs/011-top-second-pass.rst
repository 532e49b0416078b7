.. ----------------------------------------------------------------------------
.. 011-top-second-pass.rst  Top rtl, gate simulation and hold ECO
.. ----------------------------------------------------------------------------

=====================================================
Run 011: top, second pass with the hold ECO
=====================================================

Two builds of the top. Build A (flow of commit 536c42f, partition views of
run 010 build A's first layout) served to find the causes of run 009's
rtl, gatesim and hold failures, with sign-off runs of single checks on its
databases. Build B (commit bee9791, partition views of run 010 build C) is
the full pass, from an empty top build at 8 threads, with every check.

1. Gate simulation
==================

Every run of the top's netlist had stopped at time 0 on the bank's
forward-select assertion (``bank.sv:244``). At the top the partitions are
simulated as RTL from random or all-ones starts. The assertion was qualified
by ``rst_n`` alone, and the partition's ``rst_n`` comes from a register of
the top (``part_rst_n``), which also starts random, so the assertion judged
state that no reset had reached yet. The same starts on the RTL bench
(Verilator, ``+verilator+rand+reset+2`` with three seeds and ``+1``) stopped
on ``bank.sv:244`` and on ``lane.sv:209``::

    [0] %Error: bank.sv:244: Assertion failed in galeras_tb.dut.u_part0.g_bank[1].u_bank: bank: more than one forward select
    [0] %Error: lane.sv:209: Assertion failed in galeras_tb.dut.u_part0.g_lane[0].u_lane: lane: items of both slots in one cycle

The assertions of ``bank``, ``crossbar`` and ``lane`` now start once a clock
edge has seen the reset (commit bf972cf); no logic changed. The RTL bench
passes from the same starts, and gatesim passed 24 of 24 runs on build A's
clock-tree netlist and on the synthesized netlist.

2. Formal comparison with the RTL
=================================

The rtl check on build A's clock-tree database reproduced run 009 in two
minutes::

    fail registers: 1201 of 4558 registers' next states differ from the RTL
    fail macros: 28 of 1948 macro inputs differ from the RTL: u_part3/seq_col[0], ...
    note: 126 registers of the RTL have no partner: u_sequencer.stage_column[3][3], ...
    note: 79 registers of the final netlist have no partner: _45231_, u_pixel_feed.ram_enable[0], ...

The same failure showed on the synthesized netlist alone, so scan and
placement were not the cause. Register arrays (``logic [5:0] current_pass
[SLOTS]``) are memories to Yosys, and synthesis widened those whose words are
always written together: word 1 of ``u_sequencer.current_pass`` became bits
6 to 11 of word 0. The flops lost their RTL names, and every register that
they feed was left without a partner. The top's synthesis now maps register
arrays to flops right after reading (commit c79a9a5), so each keeps array,
word and bit. The rtl check then passed on the synthesized netlist: 7 of 7
items, with 6 of 16,023 compare points resting on 20,000 random cycles.

3. Hold ECO
===========

Hold is repaired at the tree on placement estimates with a 15 ps margin, and
run 009 still missed by up to 18.1 ps once routed. The new stage
``flow/top/eco.tcl`` times the routed database as sign-off does
(extraction, then the SDC read again so the port budgets count from the
routed tree), repairs hold to a 10 ps margin with the test controls free,
legalizes the buffers into the filler gaps, and routes again.

A trial on the partition's routed database showed that the detailed router
does not keep the wires it finds: with the old wires left in, the first
iteration reached 690,970 violations at 80%. The ECO therefore removes every
signal wire and routes the whole design again on the updated global route.

==========================================  ===========  ===========
Build A, SS and FF, func                    Before ECO   After ECO
==========================================  ===========  ===========
Worst hold slack                            -14.2 ps     +3.8 ps
Total negative hold slack                   -160.8 ps    0
Worst setup slack                           +15.8 ps     +36.8 ps
Hold buffers added                                       238
Detailed route violations, last iteration   0            0
==========================================  ===========  ===========

A sign-off run of slack, structure, lvs, clocks and electrical on build A
after the ECO passed slack (every mode and corner), electrical and lvs (the
stream fix of run 009 holds). It found ``htrans[0]`` unread (now allowed:
``htrans[1]`` alone tells a transfer from IDLE and BUSY) and one clock pin at
104.3 ps of slew at TT, ``u_pixel_feed.pix_data[106]``, on a leaf that spans
75 um. The top's tree now caps leaves at 30 um across, and the ECO keeps
registers and clock cells in place while it legalizes.

4. Build B
==========

Build B was first run with the tree's leaves capped at 30 um. Its register
skew at the tree rose from 104 to 160 ps and global route left -21.3 ps of
setup (``drain_odd[1]`` launched at 534 ps into ``u_requant.biased`` captured
at 418 ps), so the run was stopped at detailed route and the tree went back
to the default cluster diameter (commit bee9791). The rerun from the tree
gave the figures below.

==========================================  ============================
Figure                                      Build B
==========================================  ============================
Register skew / insertion at the tree, clk  97.6 / 565.5 ps
Global route: setup / hold (estimates)      +4.5 / -15.8 ps
Detailed route                              0 violations
ECO, before: setup / hold (SS, FF)          +10.1 / -19.9 ps (173 endpoints)
ECO: hold buffers, after re-route           209; +17.5 / -5.4 ps
Final, flow (SS, TT, FF): setup / hold      +24.1 / -11.1 ps
==========================================  ============================

The whole sign-off run on build B first ended ``SIGNOFF FAIL`` (26 passed,
slack and clocks failed) with the pending list empty, and, with the two
misses listed, ``SIGNOFF OPEN galeras: 26 passed; open: slack, clocks``.
rtl, gatesim, lvs, drc, structure and levels pass; levels reads the
partition's ``SIGNOFF PASS`` of run 010.

=============================  ==============================================
Check                          Result
=============================  ==============================================
slack                          setup +16.8 ps (func, SS); hold misses on one
                               endpoint, ``ld_data[10]`` to
                               ``u_load_port.write_data[10]``, by 6.1 ps (SS),
                               3.4 ps (TT) and 5.5 ps (FF), in both modes
clocks                         one pin, ``u_pixel_feed.pix_data[143]``, at
                               73.6 ps of slew at TT (limit 60); skew 94.8 ps,
                               port skew 19.6 ps
rtl, equiv, gatesim            pass (gatesim 24 of 24 runs)
drc, lvs, routing              pass, 0 router violations
ir, power                      1.31% (limit 1.5%), 220.0 mW on the workload
coverage, mutants              99.2% lines, 98.2% branches; 100% / 90.0%
levels                         pass, 137,777 cells over all levels
=============================  ==============================================

The hold miss is an input port path. The ECO session reads the SDC after the
extracted parasitics, as sign-off does, and agreed with it on this endpoint
(-5.4 ps against -6.1 ps at SS), but the ECO's full re-route of 32,266 nets
moved it there after the repair had given it 10 ps.

An incremental form of the ECO was tried on build B's database, with no
extraction in its own session (it reads the ECO's SPEF instead, on the
hypothesis that extraction drops the router's patches and so caused the
690,970 violations of the partition trial). It added 18 buffers and routed
56 nets on the existing wires. The router's first two iterations left 474
and 225 violations, and the trial was stopped there to free the machine, so
the stage is not part of the flow and its result is not used here.

Project checks on build B (``make checks`` items, run one by one): scan
shift passes at both levels, the four-state reset run passes, flat timing
fails hold (func SS -20.0 ps, FF -8.7 ps; setup +28.6 ps; the failing paths
were not read in this pass), and the targets fail 2 of 13: clock insertion of
the partition (311.6 ps against the project's 300 ps) and of the top
(507.1 ps, with 101.4 ps of register skew against 47.2 ps). Static IR of
both levels adds to 2.02% against 3%.

The layout picture ``galeras_route.png`` is drawn from build B's final
database by ``flow/top/picture.py`` (``make LEVEL=galeras finish`` writes it
as ``route.png``), with cells coloured by unit as for the partition. T0 to T3
are the tile buffers and K0 to K3 the kernel stores. The legend gives the
placed cells of each unit, 32,003 in all.

.. image:: galeras_route.png
