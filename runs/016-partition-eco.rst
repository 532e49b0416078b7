.. ----------------------------------------------------------------------------
.. 016-partition-eco.rst  Functional ECO on the routed partition
.. ----------------------------------------------------------------------------

==================================================
Run 016: functional ECO on the routed partition
==================================================

The first-update change of the ECO revision was made on the routed base
partition with the stages of ``make eco-part`` at 4 threads, on the base with
the rebuilt clock tree. The patched RTL was
synthesized with ``make eco-synth`` for equivalence, and the result was
judged by ``signoff run signoff/galeras_part_eco.toml --out build/so_eco_part``
(every check).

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
106 fill cells, and the route stage filled the 372 slivers beside the new
cells with plain fillers. The largest distance from where the logic stage
started a cell was 2.9 um.

``flow/part/eco_route.tcl`` uses the incremental route procedures of
``flow/common/eco_route.tcl``. The 148 nets that the edit touched and the 174
kept nets with M1 or M2 shapes over a new cell lose their wires and keep
their guides, and every other net keeps its wire and has no guide. The CTS
trunks lose their non-default rule while the router runs. The router ended
at 0 violations after four iterations::

    [INFO DRT-0199]   Number of violations = 655.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 322 nets routed, 0 left open, 33917 other wires equal, 10 differ

The 10 wires that differ are clock nets written back without their rule
reference. Their shapes were compared and none moved. Detailed routing took
13.5 minutes on a shared machine.

Two earlier trials on this base failed. Without the nets over new cells, the
router stayed at 52 violations after five iterations, 43 of them M2 shorts
between kept wires and the pins of new cells::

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

``tools/scan_shift.py`` was run on the ECO database with the ECO chain
report, and every chain shifted with the reported length and polarity::

    12 chains, 5026 flops in chains, 5026 scan flops in the netlist, 725 shift cycles at 10 ns
    PASS: scan shift at galeras_part

4. Sign-off
===========

The run ended ``SIGNOFF FAIL galeras_part_eco``, with 28 checks passed and
``structure`` and ``record`` failed. ``runs/signoff.csv`` had no row for the
ECO configuration, so the run was repeated with ``--record`` (out folder
``build/so_eco_part_record``), which wrote its 14 figures and ended with
``structure`` as the only failure. The equivalence check proved the ECO
netlist against the synthesized patched RTL::

    PASS  equiv        6 of 6 items passed, 93 s
    5027 of 5027 registers' next states proved equal to the synthesised netlist
    PASS  frozen       6 of 6 items passed, 123 s
        note: clock_tree: frozen.except allows 21 changes

The figures of the base and of the ECO revision are compared in the table
below. The base figures come from the sign-off run of the base itself
(``signoff/galeras_part.toml`` on the same database), which also failed
``structure`` and ``record``.

=========================================  ==============  ==============
Figure                                     Base            ECO
=========================================  ==============  ==============
Setup, func, SS / TT / FF                  +24.5 / +240.0  +26.9 / +240.3
                                           / +280.4 ps     / +280.4 ps
Hold, func, SS / TT / FF                   +10.7 / +10.2   +10.6 / +10.1
                                           / +3.6 ps       / +3.7 ps
Setup, shift, SS                           +4,242.4 ps     +4,242.3 ps
Clock latency / skew (SS)                  231.6 / 44.0    231.6 / 44.3
                                           ps              ps
Placed cells / registers                   33,644 / 5,005  33,722 / 5,026
Cell area / utilization                    4,783.3 um2 /   4,795.2 um2 /
                                           47.24%          47.32%
Router violations / drc                    0 / 0           0 / 0
Static IR drop                             0.788%          0.794%
Power, tile workload                       41.4 mW         42.2 mW
Cells added / removed / resized / moved    n/a             78 / 0 / 0 / 0
Nets rerouted                              n/a             319
=========================================  ==============  ==============

An OpenSTA session with SS and FF and the final SPEF, outside the flow,
reported the new paths alone. Their worst setup slack is +213.8 ps (into
``seq_first_q`` at SS), and the cleared forward selects keep +468.9 ps
(+497.6 ps in the base). Their worst hold slack is +8.6 ps (``SI`` of lane 0
``product_first`` at FF), so no hold repair was needed.

5. Open
=======

- ``structure`` fails on four undriven pins, ``clkload0.A``, ``clkload1.A``,
  ``clkload6.A`` and ``clkload7.A``. They are dummy clock loads of the base
  with the rebuilt tree, whose input nets have lost their driver, and the
  sign-off run of the base fails in the same way. The clock tree is frozen
  in the ECO, so they must be mended in the base.
- Chains 6 and 9 are now 425 flops long against 417 to 419 for the others.
  The new flops were kept beside the registers they follow and not moved
  between chains.
- The ECO partition's views were written (``make eco-views``), but the top
  was not run on them.
