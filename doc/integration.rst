.. ===========================================================================
.. integration.rst      Galeras-DWC notes for chip integration
.. ===========================================================================

##################################
Galeras-DWC integration notes
##################################


1. Design
=========

Galeras-DWC is delivered as one hard macro, ``galeras``, in ASAP7 for a core
clock of 1.06 GHz at the slow corner (SS, 0.63 V, 100 C). It contains four
placements of the hardened partition ``galeras_part``, eight kit SRAMs, the
tile sequencer, requantization, the 128-bit load and store ports and an
AHB-Lite slave. The ports, registers and transfer rules are given in the
interface specification, and the architecture in the specification.

The macro is delivered in three revisions. The base revision clears the
accumulator banks at the start of every tile. The ECO revision changes only
the partition, by a script on its routed database, with the floorplan, pins,
power grid and clock tree frozen, so the outline, pins and supply of both
levels are the same in both revisions. Release 1.3 adds a third, the
metal-only revision, which changes only the top's metal and via layers on
spare cells placed in the base (output ReLU, CTRL bit 3; specification,
sections 4.6 and 5.4).

Release 1.3 is signed off: one release run (run 026, commit d5e11af) gave
``SIGNOFF PASS`` on ``galeras_part``, ``galeras``, ``galeras_part_eco``,
``galeras_eco`` and ``galeras_metal``, each with ``--release``, and the
views of section 10 of all three revisions come from its databases. The
RTL, the constraints and the floorplan, pin, power grid and macro scripts
are release 1.2's (unchanged from commit 3c338fc to d5e11af); the two
releases' layouts were not compared shape by shape. Release 1.3 adds the spare cells at both levels and a leaf buffer of its
own for each SRAM clock pin at the top. Its sign-off figures: setup +46.3
ps (partition) and +54.1 ps (top), hold +5.1 and +2.3 ps, tile power
41.272 mW and 220.30 mW, clock slew at TT 40.6 and 27.9 ps; the metal-only
top +51.4 ps, +1.4 ps and 220.30 mW. The clock arrivals, port skew,
budgets and other figures of sections 3 to 9 were measured on release
1.2's databases (run 021, repeated by runs 022 and 023) and were not
measured again for release 1.3, except where a section names run 026.


2. Outlines
===========

The outlines of both levels are given in the table below. The partition
outline has been fixed since RTL freeze, and the top's follows from it, as
derived in the specification, section 5 (Floorplan).

=================  ======================  ======================  ==========
Level              Die (um)                Core (um)               Layers
=================  ======================  ======================  ==========
``galeras_part``   151.200 x 101.520       149.040 x 99.360        M1 to M6
``galeras``        314.928 x 304.560       313.200 x 302.400       M1 to M7
=================  ======================  ======================  ==========

The top's abstract blocks every layer from M1 to M7 over the full height
and from x = 0.864 to 314.064 um, so only M8 and M9 are free for chip routing
over the macro. The partition's
abstract leaves its reserved M6 bands free (section 4).

The partitions are placed two by two around a horizontal spine, with their
port edges facing it, as listed in the table below. The origin is the lower
left corner of the placed outline in top coordinates.

==========  =======  ====================  ===========  ==================
Instance    Channel  Origin (um)           Orientation  Port edge
==========  =======  ====================  ===========  ==================
u_part0     0        (0.864, 201.960)      R0           south, to spine
u_part1     1        (162.864, 201.960)    R0           south, to spine
u_part2     2        (0.864, 1.080)        MX           north, to spine
u_part3     3        (162.864, 1.080)      MX           north, to spine
==========  =======  ====================  ===========  ==================

The spine lies between y = 102.600 and 201.960 um and holds the SRAM row.
The channel between the west and east partitions lies between x = 152.064
and 162.864 um. The row of SRAMs is given in the specification, section
5.2 (Top).


3. Pins
=======

3.1 Top
-------

All 483 signal pins of ``galeras`` are on M7, as shapes 0.032 um wide and
0.192 um deep at the north or south die edge. They use every second M7 track
(0.128 um) and skip the tracks next to the M7 supply straps. The groups are
listed in the table below with the centres of their first and last pins,
from west to east. The centre line of the die is at x = 157.464 um.

===========================================  =====  ======  =====================
Group                                        Edge   Pins    x (um)
===========================================  =====  ======  =====================
``scan_in`` and ``scan_out`` [56:48]         south  18      18.192 to 296.720
``scan_in`` and ``scan_out`` [23:0]          south  48      72.720 to 80.272
(partitions 0 and 2)
AHB-Lite slave, with ``scan_in[57]`` and     south  96      143.120 to 157.456
``scan_out[57]``
``clk``, ``rst_n``, ``test_mode``,           south  6       157.584 to 158.224
``scan_en``, ``hresetn``, ``hclk``
``start``, ``done``                          south  2       158.352 to 158.480
``scan_in`` and ``scan_out`` [47:24]         south  48      234.640 to 242.064
(partitions 1 and 3)
Load port (``ld_``)                          north  134     137.488 to 157.456
Store port (``st_``)                         north  131     157.584 to 177.296
===========================================  =====  ======  =====================

Each of the top's nine ``clk`` chains has its pin pair under its own ninth of
the core width. The exact position of every pin is in the abstract LEF.


3.2 Partition
-------------

The 348 signal pins of ``galeras_part`` are on M5 at the south edge, as
shapes 0.024 um wide and 0.192 um deep on every eighth M5 track (0.384 um).
The groups are listed in the table below from west to east, in the
partition's own coordinates (run 010).

==============================================  ======  =====================
Group                                           Pins    x (um)
==============================================  ======  =====================
``drn_addr``, ``drn_valid``                     10      8.988 to 12.444
``wgt_data[31:0]``, ``wgt_lane``,               36      12.828 to 27.804
``wgt_parity``, ``wgt_valid``
``pix_data``, ``pix_slot``, ``pix_valid``,      132     28.188 to 82.332
``pix_word``
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4       82.716 to 83.868
``seq_``                                        45      84.252 to 101.916
``wgt_data[63:32]``                             32      102.300 to 115.740
``drn_rdata``, ``drn_rvalid``                   65      116.124 to 142.236
==============================================  ======  =====================

The twelve scan pairs are counted in the groups where they stand. Pair i is
placed at (i + 0.5)/12 of the sequence, with ``scan_in[0]`` at x = 14.364 um
and ``scan_in[11]`` at x = 136.476 um, and each ``scan_out`` one track pitch
(0.384 um) east of its ``scan_in``.


4. Reserved M6 bands
====================

The partition keeps a third of its M6 tracks free for the top's pixel and
drain buses, as twelve horizontal bands of 2.816 um (44 tracks) at a pitch of
8.448 um (132 tracks). The bands are listed in the table below in the
partition's own coordinates (run 010). The pattern is symmetric about the
middle of the die (y = 50.760 um), so the mirrored placements offer their
bands at the same heights above their origin.

=====  ==================  =====  ==================
Band   y (um)              Band   y (um)
=====  ==================  =====  ==================
1      2.888 to 5.704      7      53.576 to 56.392
2      11.336 to 14.152    8      62.024 to 64.840
3      19.784 to 22.600    9      70.472 to 73.288
4      28.232 to 31.048    10     78.920 to 81.736
5      36.680 to 39.496    11     87.368 to 90.184
6      45.128 to 47.944    12     95.816 to 98.632
=====  ==================  =====  ==================

The partition's abstract blocks M1 to M5 over the whole die and M6 outside
the bands. The top routes its own wires through the bands, and its abstract
blocks M6 entirely, so the bands are not available to the chip.


5. Supply
=========

The supply pins of both levels are given in the table below. The nets are
``VDD`` and ``VSS`` at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

=================  =====  ==========  ========================================
Level              Layer  Width (um)  Straps
=================  =====  ==========  ========================================
``galeras``        M7     0.544       29 VDD and 29 VSS, vertical, from
                                      y = 1.071 to 303.489 um, each net at a
                                      10.8 um pitch with VDD 5.4 um east of
                                      VSS (first VSS at x = 3.292 um)
``galeras_part``   M6     0.288       11 VDD and 11 VSS, horizontal across
                                      the die, one pair between each two
                                      neighbouring bands
=================  =====  ==========  ========================================

Inside the macro the top joins the partitions' M6 pins to its M7 straps with
V6 arrays. The chip grid must connect to every M7 strap from M8. The static
drop inside the macro was analysed with every M7 strap as a source, as
listed in the table below, so the chip grid's own drop down to the straps
comes on top of these figures and must fit in the remaining 0.90%.

====================  ==========  ======================  =====
Part of the grid      Limit       Measured                Run
====================  ==========  ======================  =====
Partition grid        1.5%        0.79% (5.56 mV)         021
Top grid              1.5%        1.31% (9.18 mV)         021
Both, added           3.0%        2.11%                   021
====================  ==========  ======================  =====

On the tile workload at TT, sign-off reports 220.2 mW for the top with its
partitions and 41.3 mW for each partition (run 021). In the ECO revision the
partition's drop is 0.82% and the top's 1.34%, at 42.0 mW and 223.3 mW.


6. Clocks, resets and modes
===========================

The macro has two clocks, which are asynchronous to each other. Their
constraints are given in the table below.

=======  =====  ===========  =============  ============
Clock    Mode   Period       Setup margin   Hold margin
=======  =====  ===========  =============  ============
clk      func   943 ps       28 ps          8 ps
hclk     func   2,500 ps     75 ps          8 ps
clk      shift  10,000 ps    28 ps          8 ps
hclk     shift  10,000 ps    75 ps          8 ps
=======  =====  ===========  =============  ============

Each clock is distributed by the macro's own tree from its pin. The mean
arrival of each clock at its port registers is given in the table below
(port skew of the sign-off runs of run 021). The port budgets of section 7 count from this
arrival, not from the clock pin, so the chip's launching and capturing
registers must be balanced against it.

=============================  ==========  ==========  ==========
Mean register arrival          SS          TT          FF
=============================  ==========  ==========  ==========
``clk`` at the top             421.8 ps    322.1 ps    265.4 ps
``hclk`` at the top            246.4 ps    187.6 ps    154.3 ps
``clk`` inside a partition     230.4 ps    177.5 ps    148.1 ps
=============================  ==========  ==========  ==========

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously.
Each is released through the macro's own synchronizer (four flops for
``clk``, two for ``hclk``), so the chip needs no reset synchronizer of its
own for the macro. The constraints bound each reset pin to one core period of
the mode and drop its hold check.

The macro has two timing modes, selected by the static pins ``scan_en`` and
``test_mode``. In ``func`` both are held at 0, and in ``shift`` both are held
at 1 and both clocks run at 10 ns. ``test_mode`` also bypasses both reset
synchronizers, so the reset pins then drive the reset nets directly. The chip
must hold both pins at 0 in functional operation. The 58 scan chains are
assigned to ``scan_in`` and ``scan_out`` as given in the interface
specification, section 2.1 (Scan ports).


7. Port budgets
===============

The external delays of the top's ports are given in the table below. They
hold in both modes, and each counts from the mean register arrival of its
clock (section 6). Every input is constrained with a ``BUFx4_ASAP7_75t_L``
driver and every output with a 5 fF load.

=================================  ======  ====================  ====================
Ports                              Clock   Input delay           Output delay
                                           (min, max)            (min, max)
=================================  ======  ====================  ====================
``ld_``, ``st_``                   clk     0, 425 ps             0, 425 ps
``start``, ``done``                clk     0, 380 ps             0, 380 ps
AHB-Lite slave                     hclk    0, 1,000 ps           0, 1,000 ps
``scan_in``, ``scan_out`` [56:0]   clk     0, 425 ps             0, 425 ps
``scan_in``, ``scan_out`` [57]     hclk    0, 1,000 ps           0, 1,000 ps
=================================  ======  ====================  ====================

The chip's paths to and from these ports must fit within the maximum
delays, and their minimum delays must be at least 0, which the hold checks
assume. The budgets left inside the macro are derived in the specification,
section 8.3 (Top port budgets). Every partition port is registered inside
the partition, which gives 55% of the period (519 ps) to the top's side of
each boundary path, as derived in the specification, section 8.2 (Partition
port budget).


8. Timing views and corners
===========================

The views of every macro inside ``galeras`` are listed in the table below.
The SRAMs have typical views only, which every corner reads, so every timing
figure that rests on them is an estimate. Their arcs carry a derate of 10%
(0.90 early, 1.10 late) in place of the 5% OCV of every other cell and net.

======================  =====  ===========  ==================  =================
Macro                   Count  Liberty      Source              Layout
======================  =====  ===========  ==================  =================
``galeras_part``        4      SS, TT, FF   its own timing      its own GDS
                                            model (run 010)
``sram2p_128x64_bm``    16     typical      project's memory    none
                                            generator
``fakeram_256x128``     4      typical      ASAP7 kit           none
``fakeram_256x64``      4      typical      ASAP7 kit           none
======================  =====  ===========  ==================  =================

The GDS of both levels contains no layout for the SRAMs, which stand as
empty cells of their LEF names, so the chip must supply their layouts.

The Liberty views of both levels are timing models written in the
``func`` mode, one corner loaded in each session, from the routed database
and its extracted SPEF. They carry no OCV derate, because the chip derates
the model's arcs like those of any cell. write_timing_model adds an input's
driving cell to every arc from that input, so the partition's model leaves
its clock port undriven and the top's model leaves every input undriven. A
timing query at SS on the database of run 011 found no path from a top port
to an SRAM pin and none from an SRAM to a top port, so the SRAM derate
applies only to internal paths, which sign-off has timed.

``scan_en`` and ``test_mode`` are held by case analysis and have no arcs in
the models. The scan ports keep their arcs at the scan flops, timed with the
functional clocks, so shift mode at 10 ns can be timed only with the netlist,
the SPEF and the ``shift`` SDC.

The SDC of each mode is the project's constraints as resolved on the routed
database with all three corners loaded. Its port budgets name, by
``-reference_pin``, the register whose clock arrival lies nearest the mean at
every corner. It therefore applies to the netlist with its SPEF, not to the
timing model.


9. Tile start in each revision
==============================

Seen from the ports, the two revisions differ only in the tile-start
sequence that the NPU software runs, as given in the table below. CTRL.CLEAR_ON_START is bit 1 of
CTRL, and its reset value is 1.

==========  ==============  =================================================
Revision    CLEAR_ON_START  Tile start
==========  ==============  =================================================
base        1               every start runs the 128-cycle zero-write clear of
                            all banks before the first pass. A 31 x 31 tile
                            takes 34,076 cycles from start to ``done``
                            (run 011)
ECO         0               the first update of each accumulator writes its
                            partial sum without reading the bank, so no clear
                            is needed. The NPU compiler's tile-start sequence
                            writes CTRL with CLEAR_ON_START at 0
==========  ==============  =================================================

The top is the same in both revisions, and the clear command stays in both.
Note that on the base revision CLEAR_ON_START must stay 1, because a tile
started without the clear adds to the previous tile's sums. The start rules
are given in the interface specification, section 5 (Starting a tile) and
section 6 (AHB-Lite slave), and the ECO revision's first update in the
specification, section 3.5 (First update in the ECO revision). A 31 x 31
tile of the ECO revision without the clear takes 33,957 cycles (run 016).


10. Hand-off views
==================

``make handoff`` writes the views of one revision into
``build/handoff/REVISION/LEVEL/`` for both levels, as listed in the table
below, with a file ``MD5SUMS`` of every file's checksum in
``build/handoff/REVISION/``. ``REVISION`` is ``base`` by default. The views
are built and never committed.

===============================  ============================================
File                             Content
===============================  ============================================
``LEVEL.gds``                    layout, the top with the partition's own
                                 GDS merged
``LEVEL.lef``                    abstract with pins, supply pins and
                                 obstructions
``LEVEL_SS.lib``,                timing model at each corner
``LEVEL_TT.lib``,
``LEVEL_FF.lib``
``LEVEL.v``                      netlist without physical-only cells
``LEVEL.spef``                   extracted parasitics, one file for every
                                 corner
``LEVEL_func.sdc``,              resolved constraints of each mode
``LEVEL_shift.sdc``
===============================  ============================================

The base revision is built by the flow, which reruns a stage only when the
content of its inputs has changed, so a complete build is not run again.
Another revision is built with ``make handoff REVISION=NAME``, which reads
both levels from ``REVISION_BUILD/galeras_part`` and
``REVISION_BUILD/galeras`` after the rule ``handoff-levels-NAME`` has brought
them up to date.

``make handoff REVISION=eco`` (after ``make signoff``) reads both levels from
``build/eco/``: the ECO partition's views are written from its own database,
and the ECO top's Liberty and resolved SDC are timed on the top's layout with
the ECO partition's views. Beside the two level folders it hands off the ECO
script (``galeras_part.patch``, ``eco_logic.py``, ``eco_place.py``,
``eco_route.tcl`` of the partition and the common one, and the hold ECO's
``extract.tcl`` and ``hold_eco.tcl``, in their folders), the ECO's own
reports (logic, placement with each new cell's position, scan chains with
their order and length), and ``eco_result.txt``: the equivalence result, the
frozen-layout result and the counts of moved, added, removed and resized
cells, copied by ``tools/eco_result.py`` from the report of the ECO
partition's sign-off run, and the power grid comparison of ``make
eco-part`` (every special wire and via of the supply nets and the four bank
placements against the base, shape by shape, ``tools/grid_compare.py``).
The script stops the hand-off when the report, one of its entries or the
grid comparison's verdict is missing.

``make handoff REVISION=metal`` (after ``make signoff``) hands off the
metal-only revision of release 1.3: the top from ``build/metal/galeras``,
made from the base top's routed database on its spare cells with every cell
in place, and the base partition, which the revision leaves untouched (a
link to the base's folder). Its Liberty and resolved SDC are timed on the
metal top's layout with the base partition's views. Beside the two level
folders it hands off the revision's RTL patch (``eco/metal/galeras.patch``),
the stage's scripts (``metal_eco.py``, ``metal_route.tcl``,
``metal_timing.tcl``, ``metal_report.py`` and the common
``eco_route.tcl``, in their folders), the logic stage's report (each spare
used, its clock and its new connections) and ``metal_eco.txt`` (spares used
by type and clock, the nets rerouted, the metal and via layers that differ
from the base, and setup and hold at each corner before and after).

The collection stops when a view is missing or older than its level's
database. The collected views are then checked against each other, and
``make handoff`` fails on any of the checks in the table below. The result is
kept in ``build/handoff/REVISION.check.log``.

=========================  ==================================================
Check                      Rule
=========================  ==================================================
Pins                       the signal pins of the LEF, the netlist and each
                           Liberty view are the same
Corners                    each Liberty view has its corner's name and
                           nominal conditions (0.63 V and 100 C at SS, 0.70 V
                           and 25 C at TT, 0.77 V and 0 C at FF)
Clock insertion            the insertion of every clock pin falls from SS to
                           TT to FF
Modes                      each SDC defines every clock at the period of the
                           locked limits for its mode and holds ``scan_en``
                           and ``test_mode`` at 0 (func) or 1 (shift)
=========================  ==================================================

The insertion check catches a view written with several corners loaded,
which gets the slow corner's delays at the fast corner and hides hold
misses at the chip level.


11. Open misses
===============

The misses that stand after the release run are listed in the table below.
None of them changes the outline, pins, supply or timing views.

============================  ====================================================  ========
Miss                          Figure                                                Run
============================  ====================================================  ========
Clock insertion, top          latest register at 496.5 ps and 76.3 ps of register   026
                              skew against the project's 300 ps and 47.2 ps
                              (release 1.2: 494.6 ps and 80.7 ps, run 021)
Hold buffers, top             2,997 against the project's goal of 2,825             026
============================  ====================================================  ========

The insertion miss is inside the macro. The port budgets of section 7 count
from the mean arrivals of section 6, so the chip balances its registers
against those arrivals and not against the clock pin.
