.. ----------------------------------------------------------------------------
.. 001-strip-width.rst    First synthesis and the strip width
.. ----------------------------------------------------------------------------

=====================================
Run 001: first synthesis, strip width
=====================================

The partition was synthesized at full size with the team flow (Yosys with
read_slang, LVT at SS, flops mapped to DFFHQNx1 so that SDFHx1 can replace
them) and taken through placement at strip widths 6, 7 and 8, changing only
``STRIP_WIDTH`` in a scratch copy of the package. Widths 9 and 10 were not run.

=============  =================  =====  ============  ==========================
STRIP_WIDTH    Synthesized cells  Flops  Placed cells  Placed with 2,900 hold
=============  =================  =====  ============  ==========================
6              25,012             4,533  24,260        27,160
7              28,246             4,769  27,342        30,242
8              30,373             5,005  29,392        32,292
=============  =================  =====  ============  ==========================

By cell count alone, 7 (or 6 with the hold buffers counted) comes nearest the
26,000 placed cells of the statement of work. The width stays at 8 because
throughput ranks above size in the statement of work (section 1 against
section 2): 128 MACs a cycle is 16 times a width of 8. A 31x31 kernel needs
ceil(31/W) strips, so widths 6 and 7 take 48 and 40 passes instead of 32 and
about 49,000 and 41,000 cycles a tile, which misses the specification's
34,500. Widths 9 and 10 also take 4 strips, so they add area and gain no cycle,
and they need a packed kernel layout because a 64-bit kernel word holds exactly
8 weights. The partition is therefore about 3,400 cells over the planned
26,000 at width 8, and its outline is sized from the measured area
(151.2 x 101.52 um at 46.9% planned utilization, 1.5:1). The locked cell
setting of 52,000 is not at risk.
