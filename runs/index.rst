.. ----------------------------------------------------------------------------
.. index.rst              Galeras-DWC run table
.. ----------------------------------------------------------------------------

=====================
Galeras-DWC run table
=====================

1. Runs
=======

The table below lists every run that decided something, with the stage it
reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the typical-only SRAM views, 28 ps setup uncertainty and the port budgets of
the constraints. Before the clock tree the clock is ideal and the wires are
estimated from placement, so those figures are estimates. Area is the
standard-cell area without macros.

===  ==================================  =============  ========  ========  =========  ========  ===  ==========
Run  Design and change                   Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===  ==================================  =============  ========  ========  =========  ========  ===  ==========
001  galeras_part, width 6, 7, 8         synthesis      n/a       n/a       n/a        n/a       n/a  4,081 at 8
002  galeras_part, flat synthesis        placement      -145      n/a       n/a        n/a       n/a  n/a
003  galeras_part, kept modules          placement      +70.1     0         n/a        n/a       n/a  4,081
004  requantizer trial                   synthesis      n/a       n/a       n/a        n/a       n/a  n/a
005  galeras, top's own logic            placement      +46.9     0         +36.2      n/a       n/a  3,549
006  galeras mutants                     RTL            n/a       n/a       n/a        n/a       n/a  n/a
007  galeras_part, tree with cut leaves  global route   +24.8     0         +9.3       0         n/a  n/a
008  galeras_part, route and sign-off    sign-off       +56.8     0         +4.0       0         2    4,674
009  galeras, route and sign-off         sign-off       +42.3     0         -18.1      0         0    4,464
010  galeras_part, fixes, sign-off       sign-off       +43.5     0         +5.2       0         0    4,740
011  galeras, rtl, gatesim, hold ECO     sign-off       +16.8     0         -6.1       0         0    4,488
012  flat timing against the levels      sign-off       +16.8     0         -6.1       n/a       n/a  n/a
013  galeras_part, ECO revision RTL      synthesis      n/a       n/a       n/a        n/a       n/a  4,143
014  galeras_part, incremental ECO       ECO route      +43.3     0         +4.9       n/a       0    n/a
015  galeras_part, rebuilt clock tree    sign-off       +41.3     0         +5.4       0         0    4,786
016  galeras_part, functional ECO        sign-off       +39.2     0         +2.9       0         0    4,798
017  galeras, tree, port margin, ECO     sign-off       +15.9     0         +2.0       0         0    4,504
018  both levels, both revisions         sign-off       +30.1     0         +2.1       0         0    4,531
019  release 1.1, one run                sign-off       +30.1     0         +2.1       0         0    4,531
020  galeras_part, scan order on tree    sign-off       +46.3     0         +5.3       0         0    4,668
021  release 1.2 candidate, both levels  sign-off       +43.5     0         +1.8       0         0    4,316
022  release 1.2, one run                sign-off       +43.5     0         +1.8       0         0    4,316
023  release 1.2, one run, all four      sign-off       +43.5     0         +1.8       0         0    4,316
024  galeras_part with spare cells       flow final     +46.3     0         +5.1       n/a       n/a  n/a
025  galeras with spares, hold ECO fix   sign-off       +54.1     0         +2.3       0         0    4,380
026  release 1.3, one run, all five      sign-off       +54.1     0         +2.3       0         0    4,380
027  galeras, core-reset repairs         sign-off runs  +18.4     0         +2.7       0         0    4,346
028  release 1.4, one run, all five      sign-off       +18.4     0         +2.7       0         0    4,346
===  ==================================  =============  ========  ========  =========  ========  ===  ==========

Run 002 was measured at detailed placement with an earlier RTL, so only its
slack is kept. Hold at run 005 is with ideal clocks and no hold repair.
Overflow and DRC counts start with the first routed database.

2. Records
==========

The records below give the tool lines, the cause and the fix of each run.

.. toctree::

   001-strip-width
   002-partition-placement
   004-requantizer
   005-top-placement
   006-mutants
   007-partition-clock-tree
   008-partition-route-signoff
   009-top-route-signoff
   010-partition-second-pass
   011-top-second-pass
   012-flat-timing
   013-eco-rtl
   014-partition-eco-route
   015-partition-clock-tree
   016-partition-eco
   017-top-third-pass
   018-release
   019-release
   020-partition-scan-order
   021-release-candidate
   022-release
   023-release
   024-spare-cells
   025-spares-top-metal
   026-release
   027-core-reset-repairs
   028-release
