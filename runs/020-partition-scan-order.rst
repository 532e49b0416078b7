.. ----------------------------------------------------------------------------
.. 020-partition-scan-order.rst  Scan chains ordered on the clock tree
.. ----------------------------------------------------------------------------

==============================================================
Run 020: partition with scan chains ordered on the clock tree
==============================================================

Release 1.1 holds 2,899 hold buffers in each partition, and 1,934 of them
sit on shift hops (run 019, section 5): the chains are stitched by location
after placement, before the tree, so a hop often passes from one clock leaf
to another whose clock comes later, and hold repair with the test controls
free puts a delay chain on it.

Change: ``SCAN_ORDER = tree`` (``flow/common/scan_order.tcl``, called by the
clock tree stage of both levels after the tree and before timing repair).
The flops of each clock are dealt out to the same 12 chains again: the
leaves are sorted west to east by their flops' centre and cut into runs of
equal count; within a chain the leaves are taken latest first, by their
flops' mean late arrival, so that no hop between leaves is captured by a
later clock than launched it; within a leaf the flops follow a
nearest-neighbour path. The ports keep their bits, and no chain ends on a
synchronizer's first stage. The default stays ``location``, the order of
release 1.1.

The run started from release 1.1's placed partition (its stages up to
``3_place`` copied from run 019's build) and ran ``make LEVEL=galeras_part
THREADS=6 SCAN_ORDER=tree final``. The top was not built on it.

1. At the tree (placement estimates)
====================================

On run 019's ``4_1_tree.odb``, timed with the test controls free in a scratch
session, before and after the new order: scan inputs with less than 12 ps of
hold slack fell from 932 to 68, and data inputs from 487 to 470. The 12
chains hold 417 or 418 flops, cross between leaves 13 to 25 times each, and
none of those hops is captured later than launched. The stage's own repair
then added 943 hold buffers where run 019's added 2,661.

The same order on the top's ``4_1_cts.odb`` of run 019 (scratch session
only, no layout): scan inputs under 12 ps fell from 1,431 to 74, and data
inputs from 337 to 329, in 10 chains of 454 or 455 flops (hclk 501).

2. Routed and signed off
========================

The routed hold ECO added 3 buffers. ``signoff run signoff/galeras_part.toml``
on the result (its own ``--out``): 28 checks pass and ``record`` fails, as
the figures differ from release 1.1's recorded ones (cell area 4,668.5 um2
against 4,785.7). That is expected of a changed layout and is why this run
does not replace the release.

=============================  ===============  ===============
Figure                         Run 019          Run 020
=============================  ===============  ===============
Hold buffers (hold_trace)      2,899            1,073
of which on scan inputs only   1,200            120
scan input and logic           734              33
port input register            836              830
register data                  77               50
mixed or logic                 52               40
Placed cells                   33,718           32,099
Cell area                      4,785.7 um2      4,668.5 um2
Setup, SS func                 +41.3 ps         +46.3 ps
Hold, worst (FF)               +5.4 ps          +5.3 ps
Clock skew (sign-off)          41.7 ps          42.5 ps
Clock insertion (flow)         273.7 ps         274.5 ps
Clock slew at TT               42.4 ps          42.2 ps
Wire length                    183,895 um       187,227 um
Power, tile workload           41.33 mW         41.25 mW
IR drop                        0.79%            0.79%
=============================  ===============  ===============

``make LEVEL=galeras_part check-scan`` passed on the new chains (12 chains,
5,005 flops, 718 shift cycles at 10 ns).

Weakness of the order: each chain starts on its latest leaf, so the hop from
``scan_in`` (budgeted from the mean arrival) is captured late and needed
about 45 ps of hold at the tree (12 hops), and 153 buffers still sit on
scan hops after routing (120 on scan inputs alone, 33 shared with logic).
No lockup latch was inserted, since no hop between leaves was captured later
than launched on the tree's estimates.

The partition's hold buffers fall under the goal of 1,450. The 830 on port
input registers are untouched: their cause is the clock arrival of those
registers against the budget's mean arrival and the OCV on it, which this
run does not change.
