.. ----------------------------------------------------------------------------
.. 015-partition-clock-tree.rst  Partition tree with rebuilt upper levels
.. ----------------------------------------------------------------------------

=================================================
Run 015: partition clock tree with rebuilt levels
=================================================

Four builds of the partition from run 010's placement (commit 276afd4's
floorplan and placement, unchanged), each through routing, extraction and
the views at 8 or 6 threads, then ``signoff run signoff/galeras_part.toml``.
The target is the specification's clock insertion of 300 ps at most and a
register skew of 5% of the period (47.2 ps), read by ``tools/check_targets.py``
from the flow's clock report of the routed database.

1. Cause
========

Run 010's tree is the stock builder's. Its latest register sat 311.6 ps
after the clock pin (SS, extracted), and the path to a datapath register
shows why: two ``BUFx12`` before the datapath gate, then five levels of
``BUFx12`` at 26 to 35 ps each, every one driving two buffers a few microns
away, because the builder halves the tree at every level down to its
30-sink leaves.

::

    2    3.5   13.3   31.4   46.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    2    3.9   13.1   26.4   72.7 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_L)
    1    1.3   24.4   27.3  100.0 ^ u_datapath_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    4   12.8   23.3   33.9  133.9 ^ clkbuf_0_datapath_clk/Y (BUFx12_ASAP7_75t_L)
    2    7.1   17.4   34.3  168.2 ^ clkbuf_2_3_0_datapath_clk/Y (BUFx12_ASAP7_75t_L)
    2    4.0   13.2   31.4  199.6 ^ clkbuf_3_7_0_datapath_clk/Y (BUFx12_ASAP7_75t_L)
   10   20.4   31.6   35.0  234.6 ^ clkbuf_4_15__f_datapath_clk/Y (BUFx12_ASAP7_75t_L)
   30   20.4   32.0   42.4  277.0 ^ clkbuf_leaf_58_datapath_clk/Y (BUFx12_ASAP7_75t_L)

The latest register itself was a port register on the free clock
(``pix_slot_q``), which the builder had padded past the datapath branch.

2. Attempts
===========

The table below gives each attempt with the flow's figures of the latest
register and the spread of register arrivals (SS).

=====  ===========================================  =============  ==========
Build  Tree                                         Insertion      Skew
=====  ===========================================  =============  ==========
010    stock builder, 30-sink leaves, cut leaves    311.6 (route)  42.0
A      builder with two levels of sink clustering   321.4 (tree)   29.9
       and balanced levels
B      upper levels rebuilt (below), first route    276.5 (route)  42.2
C      B with the builder's dummy loads removed     273.6 (route)  39.6
D      C with the hold ECO stage after routing      see section 4
=====  ===========================================  =============  ==========

Build A lowered the skew but added a level, so it was not kept. Builds B to
D keep the builder's leaves and cuts and rebuild everything above them
(``flow/common/clock_tree.tcl``, called from ``flow/part/cts.tcl``):

- Each clock gate drives a ``BUFx24`` at its own place, and the datapath
  gate's 149 leaves are grouped twelve at a time by location (recursive
  bisection), each group driven by a ``BUFx24`` at its centre. The lane
  gates' nine to eleven leaves hang on their ``BUFx24`` directly.
- The clock port drives one ``BUFx24``, which feeds the nine gates and a
  head buffer of the free registers, whose 13 leaves hang on it directly.
- Each branch (the free registers and each gate) is padded at its head with
  ``BUFx12`` cells, one a round, until its mean register arrival lies within
  12 ps of the latest branch that has no pad. The datapath branch is the
  deepest. The lane branches took four pads each and the free branch five.

3. Findings on the way
======================

Build B's first routing read -27.2 ps of setup and -27.6 ps of hold in the
flow's final report. The new clock nets had taken their drivers' names, and
the SPEF name map then held one name for an instance and a net, so the
reader annotated nothing on those nets (``Wire capacitance: 0.00`` on every
rebuilt net). Nets now end in ``_clock``, and the same build read +24.5 ps
of setup and +0.7 ps of hold.

Build B's sign-off failed ``structure``: four of the builder's dummy loads
(``clkload0``, ``1``, ``6``, ``7``) had lost their input nets with the levels
above them. The rebuild now removes dummy loads with those levels.

Build C's sign-off passed every check but ``slack``: one scan path of the
partition missed hold by 0.061 ps at FF.

::

    fail hold/func/FF: -6.1e-05 ns (at least 0),
      g_slot[1].u_shifter.remaining[284]$_DFFE_PP_/QN to drn_addr_q[0]$_DFF_P_/SI

Its launch is a datapath register (137.3 ps at FF) and its capture a port
register of the free branch (160.3 ps). Placement estimates put the long
nets of the rebuilt datapath levels about 40 ps later than routing does
(56.6 fF of wire estimated on the datapath root net against 40.7 fF
extracted, with more resistance), so the free branch, padded to the
estimate, ends some 20 ps after the datapath branch on routed wires. Build D
adds a hold ECO stage on the routed database (``flow/part/hold_eco.tcl``)
that repairs hold to 5 ps and routes only the changed nets (run 014).

4. Results
==========

Build D's hold ECO added 14 ``BUFx2`` cells and routed 80 nets (52 of them
under the new cells) in two router iterations (151, then 0 violations),
818.7 s at 6 threads. Every other wire kept its encoding but ten clock nets
of one load each (``clk``, ``datapath_clk`` and the eight lane gate outputs),
whose shapes were not compared. The sign-off run ended ``SIGNOFF PASS
galeras_part: 28 passed``, with the outline goal of the locked limits
(``die_area_um2`` 15,349.8 against 15,350). The figures of the sign-off runs
are given in the table below.

=========================================  ===========  ===========  ===========
Figure                                     010 (C)      Build C      Build D
=========================================  ===========  ===========  ===========
Setup, func, SS                            +43.5 ps     +41.2 ps     +41.3 ps
Hold, func, FF                             +5.2 ps      -0.061 ps    +5.4 ps
Clock latency, mean of registers (SS)      262.0 ps     230.7 ps     230.8 ps
Clock skew / port skew (sign-off, SS)      41.7 / 30.5  41.6 / 24.8  41.7 / 24.9
Clock-pin slew at TT                       42.3 ps      n/a          42.4 ps
Latest register, flow report (SS)          311.6 ps     273.6 ps     273.7 ps
Register skew, flow report (SS)            42.0 ps      39.6 ps      39.7 ps
Placed cells                               33,042       33,704       33,718
Static IR drop                             0.712%       n/a          0.788%
Power, tile workload                       41.2 mW      41.3 mW      41.3 mW
Checks passed                              26           28           28, PASS
=========================================  ===========  ===========  ===========

The mean register latency fell by 31 ps and the latest register by 38 ps,
which brings the partition under the 300 ps insertion target. The skew is
held at the level of run 010. The 14 ECO buffers and the 8 pads a branch
account for most of the added cells.

The layout picture ``galeras_part_route.png`` is drawn from build D's final
database.

5. Not checked
==============

The balance of the branches is judged on placement estimates only. A
balance on routed wires, or estimates calibrated to the extraction, was not
tried.
