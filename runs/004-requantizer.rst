.. ----------------------------------------------------------------------------
.. 004-requantizer.rst    Requantizer trial synthesis
.. ----------------------------------------------------------------------------

====================================
Run 004: requantizer trial synthesis
====================================

One requantizer (33-bit biased sum times the 16-bit scale, shift, round to
nearest even, clamp) was synthesized alone with Yosys (``synth -booth`` and
ABC at 943 ps, ASAP7 LVT at SS) before the top was sized, as review finding
R13 asks.

=================================  ==================
Figure                             Cells
=================================  ==================
One requantizer, Booth and ABC     about 4,100
Eight requantizers (estimate)      about 33,000
Top cell limit (specification)     32,000
One requantizer, hand tree         about 3,200
=================================  ==================

Eight would exceed the top's whole limit, so the top uses one requantizer a
channel, which the plan allows. The drain then takes one bank word every other
cycle, 1,024 cycles a tile instead of 512, and the 31x31 tile still fits its
cycle limit (34,076 measured against 34,500). The requantizer was then written
as a hand Booth and carry-save tree, which brought it to about 3,200 cells and
passed 25,000 random and edge-case vectors against a Python model in a
scratch run. The top's own logic came to 26,215 synthesized cells, over the
plan's 16,000 and under the specification's 32,000.
