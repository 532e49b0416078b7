.. ----------------------------------------------------------------------------
.. 019-release.rst        Release run 1.1 of both revisions
.. ----------------------------------------------------------------------------

==========================================================
Run 019: release 1.1, both revisions from one run
==========================================================

``make signoff THREADS=8`` ran once, uninterrupted, on a clean clone of
commit 65edc5d with an empty build folder, with no other flow run on the
machine. It took 2 h 18 min of wall time with a peak of 20.3 GB (``time
-v``), and exited with status 2 because ``make checks`` fails one project
target (section 3).

Against release 1.0 (run 018) the commit changes no RTL, floorplan or flow
stage: ``signoff/galeras_eco.toml`` has no ``[frozen]`` section, ``make
eco-part`` compares the power grid and bank placements with the base's, and
the ECO hand-off carries that comparison.

1. Verdicts
===========

==========================  ==============================================
Level                       Verdict (``build/signoff/logs``)
==========================  ==============================================
``galeras_part``            SIGNOFF PASS, 29 checks
``galeras``                 SIGNOFF PASS, 30 checks
``galeras_part_eco``        SIGNOFF PASS, 30 checks
``galeras_eco``             SIGNOFF PASS, 30 checks
==========================  ==============================================

Every figure of the four sign-off reports equals run 018's, as the
databases are built by the same flow from the same inputs: the top's
hold ECO again added 672 and then 64 buffers, and stage ``5_4_opens``
again routed the same two nets left with empty wires (``net5649``,
``net8051``).

After the release run, ``signoff run --record`` (each with its own
``--out``) was started on all four configurations side by side, beside run
020's clock tree stage. Those of ``galeras``, ``galeras_part_eco`` and
``galeras_eco`` were killed for memory (the kernel's out-of-memory killer,
about 21:48); the partition's ended ``SIGNOFF PASS`` and wrote its 13
figures. The ECO top's was run again with no other sign-off run beside it and ended ``SIGNOFF PASS
galeras_eco: 29 passed`` (the ``record`` check is not applicable in a
recording run). Both left ``runs/signoff.csv`` unchanged, since every figure
equals the rows recorded from run 018. The records of ``galeras`` and
``galeras_part_eco`` were not run again; the ``record`` check of the release
run compared their figures with those rows and passed. ``signoff run
--release`` then ran on each configuration, one after another; the results
are in section 4.

2. The ECO top without a frozen section
=======================================

Release 1.0 left ``galeras_eco`` open on its frozen check, with a pending
row that called the error a fault of the command. It was not: the ECO
top's database is a byte copy of the base top's, so a frozen start there is
the final layout itself. The section is gone; ``make eco-top`` still
compares every final file of the ECO top and both partition abstracts with
the base's::

    PASS: same content, build/galeras/final.odb build/eco/galeras/final.odb
    PASS: same content, build/galeras/final.def build/eco/galeras/final.def
    PASS: same content, build/galeras/final.v build/eco/galeras/final.v
    PASS: same content, build/galeras/final.spef build/eco/galeras/final.spef
    PASS: same content, build/galeras_part/views/galeras_part.lef build/eco/galeras_part/views/galeras_part.lef

The frozen items of the ECO (floorplan, macros, pins, power grid, clock
tree) are the partition's, judged by ``galeras_part_eco``'s frozen check
(ports, pins, pin order, outline, clock tree), its moved-cell goal and the
grid comparison below.

3. ECO partition: equivalence, moved cells and power grid
=========================================================

From the ECO partition's sign-off report: equivalence proved, 0 cells
moved, 78 added (21 flops, 57 gates), 0 removed, 0 resized.

``make eco-part`` now ends with ``tools/grid_compare.py`` on the base's and
the ECO's final DEF (``build/eco/galeras_part/reports/grid.txt``)::

    net VDD      17979 wiring statements in base,   17979 in ECO
    net VSS      18178 wiring statements in base,   18178 in ECO
    design via definitions used by the supply nets: 6 in base, 6 in ECO
    PASS: supply nets VDD, VSS: 36157 special wires and vias the same, shape
      by shape; 4 sram2p_128x64_bm placements the same

The same comparison was run once on a copy of the ECO's DEF with one VDD
strap on M5 moved by 576 database units in x, and failed::

    differs: net VDD: base shape missing in ECO (x1): M5 120 + SHAPE STRIPE ( 147372 1327 ) ( 147372 99984 )
    differs: net VDD: ECO shape not in base (x1): M5 120 + SHAPE STRIPE ( 147948 1327 ) ( 147948 99984 )
    FAIL: 2 differences in the supply nets' wiring, their vias or the 4 sram2p_128x64_bm placements

``tests/grid_compare_test.py`` (in CI) shows it failing on a moved, narrowed
or added strap, a moved via, a changed via definition, a moved, flipped or
missing bank, a file without supply nets, a section cut short and a missing
file, and passing where only the cells joined to the supply nets differ.

Project checks (``make checks``): scan shift passes at both levels, the
four-state reset simulation passes, flat timing passes (func: setup +30.1 ps,
hold +11.8 ps at SS and +2.2 ps at FF; shift: setup +694.6 ps), and
``tools/check_targets.py`` passes 12 of 13 targets. The miss is the top's
``clk`` tree: 74.9 ps of register skew against 47.2 ps and 489.8 ps of
insertion against 300 ps.

4. Release runs and hand-off
============================

``signoff run --release`` ran on each configuration in turn on the release
build, each with its own ``--out`` (``build/signoff/release/NAME``)::

    SIGNOFF PASS galeras_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS galeras_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS galeras_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make handoff REVISION=eco`` then ran on the release
build at the same commit, and both passed ``tools/check_handoff.py``: 18
files for the base revision and 27 for the ECO revision, whose
``eco_result.txt`` now ends with the grid comparison (``grid: PASS``) after
the equivalence, frozen-layout and goal results and the cell counts (0
moved, 78 added, 0 removed, 0 resized, 326 nets routed again).

5. Hold buffers and clock arrivals of the release databases
===========================================================

``make hold-trace`` (``tools/hold_trace.py``) traced every hold buffer of
the final databases forward through buffers and inverters:

=========================  ============  ======  ===========
End                        Partition     Top     ECO
                                                 partition
=========================  ============  ======  ===========
Scan input only            1,200         2,967   1,200
Port input register        836           192     834
Register data              77            1,363   77
SRAM input                 0             479     0
Scan input and logic       734           263     734
Mixed or logic             52            387     54
Total                      2,899         5,651   2,899
=========================  ============  ======  ===========

"Scan input and logic" is a buffer on a flop's output net that leads to the
next flop's scan input and to functional logic: a shift hop too. Shift hops
thus hold 1,934 of the partition's 2,899 buffers and 3,230 of the top's
5,651.

Late clock arrivals (``tools/clock_arrivals.tcl``, one corner a session,
final database and SPEF, func):

==================================  ===================  ===================
Pins                                SS (ps)              FF (ps)
==================================  ===================  ===================
Partition: bank clock pins          246.7 to 263.1       155.5 to 171.6
Partition: leaves (228)             233.2 to 265.1,      140.5 to 170.5,
                                    mean 249.1           mean 157.4
Partition: registers (5,005)        234.0 to 273.7,      141.9 to 178.9,
                                    mean 251.9           mean 161.0
Top: partition clock pins           161.7 to 171.3       103.6 to 112.6
Top: SRAM clock pins                440.0 to 493.0       270.1 to 312.4
Top ``clk``: leaves (562)           414.8 to 487.5,      253.9 to 307.1,
                                    mean 447.5           mean 277.5
Top ``clk``: registers (4,091)      415.0 to 489.8,      254.3 to 309.4,
                                    mean 447.8           mean 277.9
Top ``hclk``: registers (503)       257.1 to 270.0       157.1 to 172.0
==================================  ===================  ===================

The partition's registers arrive 234 to 274 ps after its clock pin, which the
top reaches at 162 to 171 ps, so the partitions' registers lie near 400 to
445 ps at SS and the top's registers are balanced to them.

6. The flow's final timing against sign-off's
=============================================

The flow's final report gives ``st_ready`` to ``u_store_port.outstanding[1]``
+4.5 ps, sign-off +30.1 ps. The path, its cells and its wire delays are the
same in both; only the reference register of the port budget differs. The
constraints choose it (``at_mean_arrival``) as the register nearest the mean
clock arrival when they are read. Sign-off reads its parasitics first and
then the constraints, one corner a session. The flow's final stage reads the
constraints at load, on estimated wires, and its extracted parasitics only
after that, without reading the constraints again. Timed on the top's final
database and SPEF in scratch sessions:

=================================================  =========================================  ===========  =======
Session                                            Reference register                         Its arrival  Slack
=================================================  =========================================  ===========  =======
SS, FF and TT, constraints before SPEF (the flow)  ``g_drain[1].captured[10]``                474.1 ps     +4.5
SS only, constraints before SPEF                   ``g_drain[1].captured[12]``                472.6 ps     +6.0
SS only, constraints read again after SPEF         ``u_config_cdc.core_config[113]``          448.5 ps     +30.1
SS, FF and TT, constraints again after SPEF        ``u_weight_feed.wgt_data[35]``             445.1 ps     +33.5
=================================================  =========================================  ===========  =======

The third row is sign-off's. With several corners loaded one register serves
all of them (the one nearest the mean at every corner), which is 3.4 ps off
sign-off's at SS. The hold ECO of both levels reads the constraints again
after its SPEF, but with two or three corners loaded. Release 1.1 keeps the
flow as it was; the finding is listed as open in the README.
