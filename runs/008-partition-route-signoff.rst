.. ----------------------------------------------------------------------------
.. 008-partition-route-signoff.rst  Partition routing, GDS and sign-off
.. ----------------------------------------------------------------------------

===================================================
Run 008: partition routing, GDS and whole sign-off
===================================================

Commit 0a172e2 (flow) on the frozen RTL of commit 5ec69cf, built from an
empty ``build/`` with ``make THREADS=8 final views``, then
``signoff run signoff/galeras_part.toml --record`` (every check).

1. Flow
=======

=============================================  ======================
Stage                                          Figure
=============================================  ======================
Placed cells (synthesis 30,384)                32,425 after repair
Clock tree, extracted: latest register (SS)    307.5 ps
Register and bank arrival spread (SS)          41.4 ps
Hold buffers                                   2,368
Global route overflow                          0
Setup / hold WNS at global route               +24.8 / +9.3 ps
Detailed route, 64 iterations, 23 minutes      2 violations left
Wire length                                    177,954 um
Final, extracted, func: setup SS / hold FF     +56.8 / +4.0 ps
=============================================  ======================

The router's violations fell 11,200, 1,644, 1,151, 55, 10 and then stayed at
2 from the fifth iteration to the last. Both are M4 spacing between bit 0 of
a bank's read data and the next bank of its column, at y = 68.04 um: the pin
lies at the lower bank's top corner, and the wire leaving it passes within
the spacing of the upper bank's outline. The banks of a column stand 64.8 um
apart, pitch for pitch, with no gap for that wire.

The first finish stage timed the shift mode after the functional one in the
same session and printed -5,960.7 ps. OpenSTA's ``read_sdc`` adds to the
constraints already read, so the two modes mixed; a session of its own gave
+4,262.6 ps in shift mode at SS. The finish stage now times only the mode
that the flow repaired, and both modes are judged by the sign-off run.

2. Sign-off
===========

``SIGNOFF FAIL galeras_part``: 24 checks passed; structure, routing and
electrical failed. The first run also failed grid and ir (115,122 supply
pins on no net, and the drop could not be counted), since the cells added
after the grid stage (hold and repair buffers, fillers) had never been
joined to VDD and VSS: the finish stage now runs ``global_connect`` before
it writes the database, and the second run passed both (static drop 0.677%,
4.74 mV, against the partition's 1.5%).

=========================  ================================================
Check                      Result (second run)
=========================  ================================================
slack                      36 of 36: setup +56.8 ps (func, SS), hold
                           +4.0 ps (FF); shift +4,252.8 ps setup
electrical                 slew over 0.32 ns on 21 to 34 ``SE`` pins of the
                           row shifter's flops (worst 0.336 ns at SS,
                           0.364 ns at FF)
routing                    the 2 M4 spacing violations above
structure                  12 unread inputs (``seq_pass`` upper bits,
                           ``seq_row[5]``, ``seq_row[11]``)
drc, lvs, equiv, rtl       pass (drc on 36 of 176 windows; lvs traces
                           metal to the cells' pins, the kit has no deck)
power, ir                  40.9 mW on the tile workload, 0.677% drop
=========================  ================================================

Diagnosis and next step:

- Slew on ``SE``: the tree and global-route stages run ``repair_design``
  with ``scan_en`` and ``test_mode`` held by case analysis, so the scan
  enable net is a constant there and was never buffered. The fix is to run
  ``repair_design`` with the test controls free, as hold repair already
  does. It changes the partition's views, so it waits for the next pass of
  both levels.
- M4 spacing: a gap between the two banks of each column, or bit 0 of the
  read data moved off the corner by the memory generator. Next pass.
- Unread inputs: by design. The partition needs only the parity of the pass
  index and the 5-bit output row; both are now allowed with that reason in
  the configuration, which the top-level pass re-runs.

Layout picture: ``runs/galeras_part_route.png``.
