.. ----------------------------------------------------------------------------
.. 016-partition-eco.rst  Functional ECO on the routed partition
.. ----------------------------------------------------------------------------

==================================================
Run 016: functional ECO on the routed partition
==================================================

The first-update change of the ECO revision was made on the routed base
partition of run 015 (build D, SIGNOFF PASS) with the stages of ``make
eco-part`` at 6 threads. The scripts were written and first run on build B
of run 015. The patched RTL was synthesized with ``make eco-synth`` for
equivalence, and the result was judged by ``signoff run
signoff/galeras_part_eco.toml`` (every check).

1. Edit
=======

``flow/part/eco_logic.py`` finds every object by name: the register beside
each new flop, the D nets of the forward selects, lane 0's valid, bank and
take nets and the ``seq_pass`` ports. Each new flop takes the clock leaf,
scan enable and place of that register and is stitched into its scan chain
just ahead of it. A flop holds its register value and drives only QN, as
synthesis maps them, so a value is read through an inverter. The 21 flops
carry the names that synthesis of the patched RTL gives them, listed in the
table below with the register each one sits beside.

===================================  ==============================  =====
Flops                                Beside                          Count
===================================  ==============================  =====
``seq_first_q``                      ``seq_parity_q[0]``             1
lane 0 ``select_first`` to           lane 0 ``select_half`` to       4
``result_first``                     ``result_half``
``u_crossbar.bank_first[0..3]``      ``u_crossbar.bank_half[0..3]``  4
bank ``input_first``,                bank ``input_half``,            12
``access_first``, ``data_first``     ``access_half``, ``data_half``
===================================  ==============================  =====

The 57 gates are listed in the table below. The pass bits 1 to 5 were unread
in the base, and the port budgets let an input arrive at the clock edge, so
each of them gets a copy of the chain of input and hold buffers that the
base has on ``seq_pass[0]`` (``BUFx2``, ``BUFx4``, ``BUFx2``).

==========================================  ==============================  =====
Function                                    Cells                           Count
==========================================  ==============================  =====
port buffers, pass bits 1 to 5              ``BUFx2``, ``BUFx4``            15
pass 0 decode                               ``NOR3x1``, ``AND2x2``          3
lane 0 slot and stage inverters             ``NOR2x1``, ``INVx1``           4
crossbar hit of lane 0                      ``INVx1``, ``NOR2x1``,          7
                                            ``AND3x1``
bank stage inverters                        ``INVx1``                       12
forward selects cleared                     ``AND2x2``                      16
total                                                                       57
==========================================  ==============================  =====

2. Placement and route
======================

``flow/part/eco_place.py`` puts each new cell into the nearest run of
abutting fill cells within 12 rows, so no cell of the base moves. It removed
101 fill cells, and the route stage filled the slivers beside the new cells
with plain fillers. The largest distance from where the logic stage started
a cell was 1.8 um.

``flow/part/eco_route.tcl`` uses the incremental route procedures of
``flow/common/eco_route.tcl`` (run 014). The nets that the edit touched and
the kept nets with M1 or M2 shapes over a new cell lose their wires and keep
their guides, 337 in all, and every other net keeps its wire and has no
guide. The CTS trunks lose their non-default rule while the router runs.
The router ended at 0 violations after four iterations, in 8.7 minutes::

    [INFO DRT-0199]   Number of violations = 738.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 337 nets routed, 0 left open, 34034 other wires equal, 0 differ

On build B, two earlier trials had failed. Without the nets over new cells,
the router stayed at 52 violations after five iterations, 43 of them M2
shorts between kept wires and the pins of new cells::

    violation type: Short
        srcs: net:net1333 inst:g_lane\[0\].u_lane/result_first$_DFF_P_
        bbox = (83.4430, 59.3100) - (84.2810, 59.3280) on Layer M2

With those nets freed and the trunks held as special nets, the router
crashed at write-back in ``dbITerm::setAccessPoint``.

3. Scan chains
==============

Nine new flops went into chain 9 and eight into chain 6. The lengths are
given in the table below, from ``reports/scan_chains.txt`` of each build.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Chain  0     1     2     3     4     5     6     7     8     9     10    11
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Base   417   417   417   417   417   417   417   417   417   417   417   418
ECO    417   418   417   419   417   417   425   419   417   425   417   418
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

On build B, ``tools/scan_shift.py`` was run on the ECO database with the
ECO chain report, and every chain shifted with the reported length and
polarity (5,026 flops in 12 chains, 725 shift cycles). On build D the chain
lengths are the same, and the shift was not repeated.

4. Sign-off
===========

``signoff run signoff/galeras_part_eco.toml --record`` ended ``SIGNOFF PASS
galeras_part_eco: 29 passed`` (antenna, rebuilt, levels, faults and record
not applicable). The equivalence check proved the ECO netlist against the
synthesized patched RTL, the frozen check found no cell of the base moved,
and both goals (``cells_moved`` at most 660, the tile with the clear left set
at most 34,500 cycles) passed::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  frozen       6 of 6 items passed, 115 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS galeras_part_eco: 29 passed

The figures of the base (run 015, build D) and of the ECO revision are
compared in the table below.

=========================================  ==============  ==============
Figure                                     Base            ECO
=========================================  ==============  ==============
Setup, func, SS                            +41.3 ps        +39.2 ps
Hold, func, FF                             +5.4 ps         +2.9 ps
Clock latency / skew (SS)                  230.8 / 41.7    231.3 / 41.9
                                           ps              ps
Placed cells                               33,718          33,796
Cell area                                  4,785.7 um2     4,797.6 um2
Router violations / drc                    0 / 0           0 / 0
Static IR drop                             0.788%          0.796%
Power, tile workload                       41.3 mW         42.1 mW
Cells added / removed / resized / moved    n/a             78 / 0 / 0 / 0
Nets rerouted                              n/a             337
31 x 31 tile with and without the clear    34,076 / n/a    34,076 / 33,957
=========================================  ==============  ==============

The 78 cells are 21 flops and 57 gates, of which 15 are copies of the
``seq_pass[0]`` port buffering for the newly read pass bits.

5. Open
=======

- Chains 6 and 9 are now 425 flops long against 417 to 419 for the others.
  The new flops were kept beside the registers they follow and not moved
  between chains.
- The hold ECO stage of the base does not run on the ECO revision, whose
  new paths kept at least +8.6 ps of hold on build B.
