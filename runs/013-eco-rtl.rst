.. ----------------------------------------------------------------------------
.. 013-eco-rtl.rst        ECO revision RTL, bench and function checks
.. ----------------------------------------------------------------------------

=====================================================
Run 013: ECO revision, RTL and function checks
=====================================================

The first-update change of the ECO revision (specification, section 3.5) was
written as patches of the frozen partition RTL and testbench, applied to a
copy by ``make eco-rtl``. This run covers the patched RTL only: synthesis of
the partition (``make eco-synth``) and the function checks of both ECO
sign-off configurations. The layout change on the routed partition was not
part of it.

1. Change and size
==================

Pass 0 of slot 0 is decoded at the ``seq_`` port register, and the flag runs
with lane 0's items through the crossbar into each bank, where it clears the
forward selects ahead of their register. The synthesis of the patched
partition has exactly 21 flops more than the base revision's::

    base  build/eco/base_part   30518 cells  5005 flops  4108.8 um2 of standard cells
    ECO   build/eco/galeras_part 30829 cells  5026 flops  4142.5 um2 of standard cells

The 311 cells between the two are mostly ABC restructuring of logic that did
not change: lane 1 has no new logic after constant propagation and still
moved by 197 cells, while banks 0 to 2 kept 1,020 cells each with three flops
more. The logic of the change was therefore counted on the netlists of both
revisions after Yosys's generic synthesis (``synth -flatten -noabc``), before
any mapping::

    base  11805 $_AND_   449 $_NOT_   4396 $_OR_   3686 $_DFF_P_
    ECO   11814 $_AND_   455 $_NOT_   4401 $_OR_   3707 $_DFF_P_

The change is thus 20 two-input gates and inverters and 21 flops a partition,
well inside the 150 gates allowed.

2. Function checks
==================

Both configurations were run with ``--only lock,design,bench,coverage,mutants``.
All twelve bench runs pass at both levels::

    FIGURE tile31_clear_cycles 34076
    FIGURE tile31_cycles 33957
    run shapes: 19 tiles checked, 19 done pulses, 19250 cycles
    run core_reset: 5 tiles checked, 5 done pulses, 9748 cycles

The partition's mutants are drawn over the changed units alone (the other
modules are kept). Six survived, all in logic that the ECO did not touch.
Four can only keep the datapath clock running: the gate's test pin inverted
(3), two faults of the flush counter that stop it short of zero (96, 98) and
the activity term stuck on (105). The bank's read enable stuck on gives extra
reads whose data no stage uses (108), and the lost reset of ``data_drain``
leaves a flop whose input is reset and which is clocked through the reset
(13). None changes an output, so no test can catch them.

The top's draw was first kept to the same units and stopped at 25 of 30
(83.3%, under 85%). Its survivors were again a clock-gate test pin and
enables, lane 1's column select for slot 1, which the top always gives the
same column as slot 0, and the weight bypass for a word that arrives with the
first item of its pass, which this top never sends (its weight words lead the
first item by at least two edges). The top's draw now covers every module, as
in the base revision, and gives the base revision's result.

The results are listed in the table below.

=================================  ===============  ======================
Check                              Partition (ECO)  Top (ECO)
=================================  ===============  ======================
Bench runs                         12 of 12         12 of 12
Coverage, lines                    100%             99.2%
Coverage, branches                 100%             98.2%
Mutants, all modules               28 of 30         30 of 30
Mutants, control logic             16 of 20         18 of 20 (100, 104)
=================================  ===============  ======================

The figures of the two revisions are compared in the table below.

=====================================  ==========  ==========
Figure                                 Base        ECO
=====================================  ==========  ==========
Partition flops after synthesis        5,005       5,026
Partition cells after synthesis        30,518      30,829
Generic AND, OR and NOT cells          16,650      16,670
31 x 31 tile, CLEAR_ON_START = 1       34,076      34,076
31 x 31 tile, CLEAR_ON_START = 0       n/a         33,957
=====================================  ==========  ==========

3. Checks that the tests fail
=============================

The ECO testbench was built on the base revision's RTL, where it failed five
runs (``workload``, ``shapes``, ``back_to_back``, ``ownership`` and
``core_reset``) on the first tile without the clear in each. It was also
built on a copy of the ECO partition whose bank honoured the flag only while
the port still held a slot-0 item of pass 0, which is the decode at the bank
that review finding R1 rejects. Both narrow tiles of ``shapes`` then failed
on their last rows::

    ERROR ... tile sh_h32w1_over beat 108 of 128 (y 27, block 0, channel 0)
    ERROR ... tile sh_h32w2_over beat 124 of 128 (y 31, block 0, channel 0)

``make eco-rtl`` stopped with an error on a patch whose context no longer
matched, and the model's own check failed 32 of 40 tiles in the ECO revision
with the first update taken from lane 1 (``--fault first``).

4. Not run
==========

The layout change, and with it gatesim, equiv, rtl, structure, crossings,
frozen, timing, layout, DRC and LVS of both ECO configurations, are still to
come. The [frozen] tables, the ECO databases under ``build/eco`` and the
moved-cell goal are drafted and were only read by ``signoff validate``.
