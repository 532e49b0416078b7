.. ----------------------------------------------------------------------------
.. 002-partition-placement.rst  Partition placement at 1.06 GHz
.. ----------------------------------------------------------------------------

========================================
Runs 002 and 003: partition at placement
========================================

The first placement of ``galeras_part`` with the whole partition synthesized
flat ended at -145 ps at SS, on bank 3. The worst path ran from the add-stage
select flops through the one-hot forward multiplexer and the 32-bit add into
the SRAM write data, and ABC had mapped the add as a ripple of MAJx2 cells,
because with the bank flattened into the partition it saw no timing reason to
do better.

Synthesizing the bank and the lane as modules of their own (each its own ABC
run) fixed the add, and also kept yosys from merging the four banks'
clear-valid flops into one, which would have given one flop a fanout across
the die. It costs about 2,300 cells. Placement then met the period with
margin.

==========================  =============  ==============
Figure                      Flat           Kept modules
==========================  =============  ==============
WNS at SS, placed (ps)      -145           +70.1
TNS at SS, placed (ps)      n/a            0
Synthesized cells           n/a            30,384
Placed utilization          n/a            45%
==========================  =============  ==============

The tightest paths left are the bank's forwarded add into ``wd_in`` and
``sum_d1``, and the lane product registers. The SRAM inputs need 50 ps of
hold, so the hold buffers on ``wd_in`` will come straight off the add's
margin after the clock tree. Not run here: clock tree, hold repair and
routing. The layout picture is ``galeras_part_place.png``.

.. image:: galeras_part_place.png
   :width: 600
