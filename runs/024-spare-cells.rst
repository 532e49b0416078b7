.. ----------------------------------------------------------------------------
.. 024-spare-cells.rst    Spare cells at both levels, first builds
.. ----------------------------------------------------------------------------

===========================================================
Run 024: spare cells at both levels, first builds
===========================================================

Development builds at ``THREADS=8`` (partition) and ``THREADS=6`` (top) of
the working tree that became commits aa51f97 to cad06dd, starting from run
023's global placements, which these commits do not change. No sign-off run
was made on them apart from the partition's power check, and the top did
not reach its final database (section 3).

1. Partition
============

The spare stage placed 21 groups of 15 or 16 cells: 12 over the four banks'
logic and 9 for coverage, 323 cells with 8 spare flops, and no row point
farther than 25.2 um from a group (``reports/spares.txt``). The spare check
passed on every database from placement to the final one.

The first build put the spare flops on the partition's free clock, as at
the top. The free registers are only the port rows along the south edge, so
that tree grew over the whole core. The tree stage then inserted 1,792 hold
buffers against 1,490 in run 023, nearly all of the difference on the
``pix_data_q``, ``wgt_data_q`` and ``drn_addr_q`` inputs, and the tile power
rose above its goal. The spare flops were moved onto the banks' gated
datapath clock, the clock of the registers around them, and the partition
was built again from the spare stage.

The figures of the two builds and run 023 are compared in the table below
(flow reports and ``signoff run signoff/galeras_part.toml --only power``).

=============================  ============  ============  ============
Figure                         Run 023       Free clock    Gated clock
=============================  ============  ============  ============
Hold buffers at the tree       1,490         1,792         1,497
Hold buffers, final            1,073         1,372         1,058
Setup / hold, flow final, ps   n/a           +39.9 / +6.5  +46.3 / +5.1
Tile power, mW (goal 41.3)     41.255        41.31         41.272
Placed cells                   32,099        32,718        32,401
=============================  ============  ============  ============

The spare cells are about 1.0% of the partition's placed cells. The second
build meets the hold buffer goal (1,450) and the power goal with 28 uW
left.

2. Top
======

The top was built on the first build's partition views with 24 groups,
369 cells (1.42% of the 25,947 cells before them, about 1.2% of the placed
cells), 6 spare flops on ``clk`` and 3 on ``hclk``. The tree stage included
the new SRAM leaves (commit cad06dd): ``clk`` skew 56.1 ps and insertion
513.1 ps at the tree stage. Global route read -13.5 ps setup and -30.3 ps
hold, against -13.1 and -12.0 ps in run 023. The spare check passed at
placement, tree and both routes.

3. Failed or not run
====================

- The top's hold ECO stopped in its first round with DRT-1231 (pin
  ``g_drain[2].captured[27]$_DFF_P_/SI`` without an access point). The
  flow's retry names such a pin for the next try, but this error came from a
  place in ``flow/top/eco.tcl`` that does not write it, so the stage failed.
  Not yet looked into.
- No sign-off run of either level with spares, no scan shift simulation with
  spares, and no routed clock slew figure after the SRAM leaves.
- The metal-only ECO stage has run only on a harness: run 023's top with
  12 spare groups put in place of fill. There it used 70 spares, routed 159
  nets with no violation and no open net, left M7 and V6 unchanged, kept
  setup at +42.7 ps (SS) and hold at +2.1 ps (FF), and passed sign-off's
  ``frozen`` (base_layers included) and ``equiv`` items against the
  resynthesized RTL. Its global route is a full one over the nets whose
  wires were destroyed, not an incremental one.

The layout picture of the second partition build, with the spares drawn as
their own class, is ``runs/galeras_part_spares_route.png`` (written by
``flow/part/image.py`` from its final database).
