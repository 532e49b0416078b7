.. ----------------------------------------------------------------------------
.. 010-partition-second-pass.rst  Partition fixes after the first sign-off
.. ----------------------------------------------------------------------------

===============================================
Run 010: partition, second pass to sign-off
===============================================

Three builds of the partition from the frozen outline, each followed by
``signoff run signoff/galeras_part.toml`` (every check). Builds A and B ran
``make final views`` from an empty ``build/`` at 8 and 6 threads, build C
re-ran from the clock tree at 8 threads on build B's placement.

1. Changes and results
======================

The table below gives the change of each build and what the sign-off run
found.

=====  ===================================  ====================================
Build  Change (commit)                      Sign-off result
=====  ===================================  ====================================
A      ``repair_design`` with the test      routing clean (0 violations), SE
       controls free; banks of a column     slew fixed; 7 pins at 0.3226 ns at
       1.008 um apart (bf972cf)             FF (limit 0.32) behind a repeater;
                                            8 clock pins at 62.4 ps of slew at
                                            TT (limit 60) on 40-sink leaves
B      leaves of 30 sinks, 10% slew         clock slew 45.1 ps; 26 to 34 pins
       margin in ``repair_design``          at up to 0.3515 ns (SS) and
       (c625d1e)                            0.3857 ns (FF), all on one net
C      fanout cap of 24 for                 SIGNOFF PASS, 26 checks (after the
       ``repair_design`` (276afd4)          two closed pending rows were
                                            removed)
=====  ===================================  ====================================

Build A's routing (64 iterations, 0 violations) shows the bank gap at work:
the two M4 spacing markers of run 008 at y = 68.04 um are gone.

Build B's slew misses are all loads of ``net796``, the select of the row
shifter's staging registers: a ``BUFx10`` placed by ``repair_design`` drives
56 ``AOI21`` inputs over 28.5 x 10.3 um. The router's wire gave 113 ps of
delay and 69 fF, so the far pins saw 0.35 ns while the driver's own output
slew was 48 ps. Global-route estimates had passed the net. A fanout cap of
24 splits such nets before routing.

=========================================  =========  =========
Figure                                     Build A    Build B
=========================================  =========  =========
Setup, func, SS                            +77.0 ps   +73.1 ps
Hold, FF                                   +3.6 ps    +4.7 ps
Clock latency, mean of registers (SS)      254.0 ps   262.3 ps
Clock skew (sign-off figure)               43.6 ps    39.2 ps
Clock-pin slew at TT                       62.4 ps    45.1 ps
Static IR drop                             0.671%     0.712%
Power, tile workload                       40.9 mW    41.2 mW
Wire length                                179,280    179,177
=========================================  =========  =========

2. Build C
==========

The fanout cap made ``repair_design`` split 260 nets with 529 buffers after
the tree. The first sign-off run of build C found nothing but the two pending
rows of run 008, which no longer fail. With them removed the run ended
``SIGNOFF PASS galeras_part: 26 passed`` (lock, frozen, antenna, rebuilt,
levels, goals, faults and record not applicable: the lock is compared at
the top, and the kit has no antenna rules).

The figures of build C's sign-off run are given in the table below.

=========================================  ====================================
Figure                                     Build C
=========================================  ====================================
Setup, func, SS / TT / FF                  +43.5 / +256.8 / +292.7 ps
Hold, func, SS / TT / FF                   +24.5 / +13.5 / +5.2 ps
Setup, shift, SS                           +4,269.2 ps
Clock latency, mean of registers (SS)      262.0 ps
Clock skew / port skew (SS)                41.7 / 30.5 ps
Clock-pin slew at TT                       42.3 ps (limit 60)
Placed cells / cell area                   33,042 / 4,739.7 um2
Utilization                                46.9%
Wire length / vias                         183,811 um / 343,952
Router violations / drc                    0 / 0 (8,820 stock markers not judged)
Static IR drop                             0.712% (4.99 mV)
Power, tile workload                       41.2 mW (23.3 mW in the banks)
Coverage, lines and branches               100% / 100%
Mutants caught, all / control              93.3% / 85.0%
=========================================  ====================================

Setup fell from +73.1 to +43.5 ps with the split nets, and stays above the
10 ps that the top's budgets lean on. The flow's own clock report gives the
latest register at 311.6 ps and a spread of 42.0 ps; the project's target of
300 ps insertion is therefore missed by 11.6 ps (``make checks``).

The layout picture ``galeras_part_route.png`` is drawn from build C's final
database by ``flow/part/image.py`` (``make final`` writes it as
``route.png``). Cells are coloured by unit from their instance names, and the
gates that synthesis left unnamed take the unit of the register that they
feed. The legend gives the placed cells of each unit, 33,042 in all.

.. image:: galeras_part_route.png
