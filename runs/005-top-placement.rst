.. ----------------------------------------------------------------------------
.. 005-top-placement.rst  Top placement at 1.06 GHz
.. ----------------------------------------------------------------------------

=========================
Run 005: top at placement
=========================

The top ``galeras`` was placed with the four partitions from their
placement-stage abstract (151.2 x 101.52 um, no clock tree, so their timing
views are estimates), the eight kit SRAMs standing upright in one row in a
99.36 um spine (84 um SRAM, 1.08 um halos and a 6.6 um logic band above and
below), a 10.8 um channel between the west and east partitions, and the
partitions 2 and 3 mirrored.

Three paths of earlier RTL failed at placement and were fixed in the RTL
before this run: the requantizer product rows (-497 ps, fixed by the hand
multiplier of run 004), the sequencer's row-to-pass update (-61 ps) and the
drain select into the bias add (-51 ps).

=======================================  ===========
Figure                                   Value
=======================================  ===========
WNS at SS, func, placed (ps)             +46.9
TNS at SS (ps)                           0
Hold, ideal clocks (ps)                  +36.2
Top's own cells after placement          26,048
Standard-cell area (um2)                 3,549
Die (um)                                 314.928 x 304.560
=======================================  ===========

The worst path is ``u_part1/scan_out[1]`` to ``scan_out[13]`` (+46.9 ps), a
200 um route from the north-east partition to the south edge. Next are the
drain select into the bias add (+75.1 ps) and ``st_ready`` into the store
port (+81.4 ps). Not run: clock tree, routing, IR drop. Some logic still sits
at the foot of the north channel under the load and store pins.

.. image:: galeras_place.png
   :width: 600
