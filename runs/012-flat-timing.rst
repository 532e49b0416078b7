.. ----------------------------------------------------------------------------
.. 012-flat-timing.rst    Flat timing against the levels' sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 012: flat timing against the levels
=============================================

The flat check (``make check-flat``) times the top's routed netlist with four
copies of the partition's netlist, each with its own SPEF, in one OpenSTA
session a mode and corner. On the databases of runs 010 and 011 it failed hold
by 20.0 ps (func, SS) and 8.7 ps (func, FF), while the partition passes alone
(+5.2 ps) and the top reads -6.1 ps on one input port. Every flat endpoint was
matched with its slack in the level's own sign-off run (``sta.tsv``), and the
paths that differ were timed again at the top through the partition's views
(``tools/level_paths.tcl``).

1. Failing paths
================

The five worst flat hold endpoints of each session are listed below, before
the fix, with the slack that the level's own sign-off gives them.

=========  ====================================================================  ========  ========
Session    Path                                                                  Flat      Level
=========  ====================================================================  ========  ========
func SS    ``ld_data[10]`` to ``u_load_port.write_data[10]``                     -20.0     -6.1
func SS    ``ld_data[40]`` to ``u_load_port.write_data[40]``                     -13.4     +0.5
func SS    ``ld_data[125]`` to ``u_load_port.write_data[125]``                   -7.9      +6.0
func SS    ``ld_data[113]`` to ``u_load_port.write_data[113]``                   -5.1      +8.8
func SS    ``ld_data[101]`` to ``u_load_port.write_data[101]``                   -4.7      +9.2
func FF    ``ld_data[10]`` to ``u_load_port.write_data[10]``                     -8.7      -5.5
func FF    ``ld_data[40]`` to ``u_load_port.write_data[40]``                     -2.4      +0.8
func FF    ``scan_in[56]`` to ``g_drain[3].captured[32]``                        -1.4      +1.8
func FF    ``u_pixel_feed.pix_data[254]`` to ``previous_high[1][3]``             +0.2      +0.2
func FF    ``scan_in[54]`` to ``u_weight_feed.wgt_data[197]``                    +0.5      +3.7
shift SS   ``scan_in[57]`` to ``u_ahb_slave.address[2]``                         +14.8     +18.3
shift SS   ``scan_in[54]`` to ``u_weight_feed.wgt_data[197]``                    +22.3     +17.9
shift SS   ``scan_in[55]`` to ``u_pixel_feed.pix_data[412]``                     +27.6     +23.3
shift SS   ``u_sequencer.next_pass[1][4]`` to ``next_pass[0][4]``                +30.4     +30.4
shift SS   ``u_weight_feed.wgt_data[19]`` to ``u_pixel_feed.pix_data[116]``      +31.0     +31.0
shift FF   ``u_weight_feed.wgt_data[19]`` to ``u_pixel_feed.pix_data[116]``      +9.7      +9.7
shift FF   ``u_pixel_feed.pix_data[167]`` to ``pix_data[253]``                   +10.5     +10.5
shift FF   ``scan_in[57]`` to ``u_ahb_slave.address[2]``                         +10.8     +12.0
shift FF   ``u_part0/pix_data_q[41]`` to ``u_part0/pix_data_q[44]`` (each copy)  +11.1     +11.1
shift FF   ``u_part0/wgt_data_q[38]`` to ``u_part0/wgt_data_q[40]`` (each copy)  +11.8     +11.8
=========  ====================================================================  ========  ========

Every failing path starts at a top input port and ends on a top register. No
path into, out of or inside a partition fails flat.

2. Cause of the failures
========================

The top's constraints count every port budget from the register nearest the
mean clock arrival (``at_mean_arrival``). Sign-off takes that mean over the
top's own registers, with the partitions and SRAMs left out as macros. In the
flat session the partitions' flops are ordinary registers, so the mean moved
and another reference register was chosen. Its earlier arrival starts every
port's hold window earlier, by the amounts in the table below.

=======  ===================================================  =========  ==================
Corner   Reference register (clk)                             Early      Port hold vs level
=======  ===================================================  =========  ==================
SS       sign-off: ``u_pixel_feed.held_strip[1][1]``          390.5 ps
SS       flat: ``g_requant[2].u_requant.product_carry[23]``   376.6 ps   13.9 ps worse
FF       sign-off: ``u_store_port.assembly[3][51]``           233.2 ps
FF       flat: ``u_part1/g_lane[0].u_lane/even_weights[28]``  230.0 ps   3.2 ps worse
=======  ===================================================  =========  ==================

Every other class of path agrees with the levels, apart from the partitions'
outputs (section 3). The spread of flat minus level slack for each class, at
func, is given below in ps.

==============================  ==================  ==================
Class (start to end)            SS                  FF
==============================  ==================  ==================
Port to top register            -13.9 to +0.1       -3.3 to 0.0
Top register to top register    -0.1 to +0.1        -0.1 to +0.1
Inside a partition              -0.1 to +2.6        -0.1 to +1.0
Partition output to top         -14.6 to -13.1      -7.7 to -6.6
==============================  ==================  ==================

The flat check now hides the partitions' registers and the SRAMs from the
mean while it reads the top's constraints. It then picks the sign-off
reference registers at both corners, and flat hold equals the top's own
result, which is the known ``ld_data[10]`` miss.

3. Partition outputs
====================

A flop that drives a partition output reaches the top's capture flop 7 to 15
ps earlier in flat timing than through the view. The clock arrives at the
partition's pin at the same time in both (88.1 and 88.2 ps at FF, 146.7 and
147.1 ps at SS), so the top's tree and its allowance for the partition agree
with the flat layout. The difference lies in the view's clock-to-output arc.

==========================================  =========  =========
Partition clk pin to output pin             FF         SS
==========================================  =========  =========
Flat, early                                 200.9 ps   348.4 ps
View at the top, early (arc x 0.95)         208.5 ps   362.3 ps
Difference                                  7.6 ps     13.9 ps
==========================================  =========  =========

The FF column is ``u_part0/drn_rdata[37]`` and the SS column
``u_part1/drn_rdata[42]``, the worst paths of the class. write_timing_model gives
each output one arc, which lies at or above the late path. Timed alone at FF
without derates, the port flop reaches ``drn_rdata[37]`` after 211.9 ps
early and 218.8 ps late (5 fF), and the view's arc gives 222.7 ps at that
load. The top derates that arc by 0.95 for hold, which covers the 5% OCV
but not the spread between the early and late paths inside the partition.
The flat early path is 0.914 of the raw arc at SS and 0.915 at FF.

The partition's inputs do not contribute. In shift mode, the paths from the
top into the partitions are 25 to 270 ps kinder flat than the partition's
own hold budget (minimum input delay 0 from the mean arrival), and in func
mode none of them is among the 6,000 worst flat endpoints.

The trial below put an early derate of 0.91 on the partition's cell at the
top, in place of 0.95, and timed the five worst flat paths of this class at
each corner again through the unchanged views.

======================================  =========  ==============  ==========
Worst partition output path             Flat       Top, 0.95       Top, 0.91
======================================  =========  ==============  ==========
SS, ``drn_rdata[42]`` (``u_part1``)     +4.7 ps    +18.5 ps        +3.2 ps
FF, ``drn_rdata[37]`` (``u_part0``)     +2.1 ps    +9.8 ps         +1.0 ps
======================================  =========  ==============  ==========

With 0.91 the top read 0.6 to 1.5 ps harsher than flat on all ten paths.

4. The flat check
=================

The check was read for faults that would make it harsher or kinder than the
truth. Two were found and fixed.

===========================================  ======================================
Item                                         Finding
===========================================  ======================================
Port budget reference                        counted the partitions' flops (fixed)
ICG clock arc condition in the SEQ Liberty   gated registers untimed in shift, where
                                             SE is held at 1 (fixed, copies as
                                             sign-off reads them)
Top SDC, propagated clocks, derates          as sign-off, banks derated again
OCV and CRPR                                 OpenSTA's default OCV with CRPR, credit
                                             seen in the reports
SPEF per copy (``read_spef -path``)          734 drivers unannotated, all clock
                                             load cells and unread AHB inputs
Gated-clock and removal checks               off in flat, on in sign-off; no change
                                             at func FF (-5.5 ps either way)
Corners                                      SS and FF only, one a session
===========================================  ======================================

5. Results
==========

The flat check gives the figures below before and after the fix.

=======  ======  ================  ================  ================
Mode     Corner  Hold before       Hold after        Top sign-off
=======  ======  ================  ================  ================
func     SS      -20.0 ps          -6.1 ps           -6.1 ps
func     FF      -8.7 ps           -5.5 ps           -5.5 ps
shift    SS      +14.8 ps          -6.1 ps           -6.1 ps
shift    FF      +9.7 ps           -5.5 ps           -5.5 ps
=======  ======  ================  ================  ================

Every figure after the fix, setup included (+16.8 ps at func SS, +685.5 ps
at shift SS), equals the top's sign-off. The shift sessions had hidden the
``ld_data[10]`` miss, because ``u_load_port.write_data`` lies behind a clock
gate whose SE is held at 1 in that mode. The check still fails on that one
top path, as it should.

6. Open items
=============

The ``ld_data[10]`` hold miss of the top stays, and needs the top's hold ECO.
The 0.91 derate was only tried in a timing session and is not in the top's
constraints, so the top's hold on the partitions' outputs is still read 7 to
15 ps too kind. TT was not timed flat.
