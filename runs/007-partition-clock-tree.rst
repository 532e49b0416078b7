.. ----------------------------------------------------------------------------
.. 007-partition-clock-tree.rst  Partition clock tree and global route
.. ----------------------------------------------------------------------------

===================================================
Run 007: partition clock tree and global route
===================================================

The partition's tree was built from its structure rather than stock settings:
the clock gates were moved to the centre of their own registers (they sat by
the south ports, up to 60 um away), the four bank clock pins were taken off
the datapath branch before clock_tree_synthesis and each was then given its
own BUFx12 fed from the net of the nearest leaf buffer, so that banks and
registers share one level. The tree uses BUFx12 throughout, clusters of 40
sinks within 30 um and the M5 wire RC. After the tree the SDC is read again
with the clock built, so the port budgets count from the mean register
arrival, and setup and hold are repaired with SS and FF loaded.

The first detailed route was stopped 6 minutes in, because a TT check of the
tree showed 14 register clock pins over the 60 ps clock-pin slew of ASAP7
(worst 66.3 ps on ``seq_parity_q[0]``). One leaf had 35 port registers spread
over 81.2 x 23.8 um although the clustering asked for 30 um. Every leaf wider
than 30 um is now cut along its long side, each part driven by a twin of the
leaf buffer on the same net, so the balance holds. Fourteen leaves were cut.

=============================================  ===========  =================
Figure (estimated RC)                          First tree   Leaves cut
=============================================  ===========  =================
Insertion at SS, latest register (ps)          330.8        327.0
Register and bank arrival spread (ps)          42.4         38.5
Worst clock-pin slew at SS (ps)                66.3         48.7
Hold buffers inserted after the tree           2,382        2,338
Setup / hold WNS after tree repair (ps)        +46.6/+10.4  +57.0/+8.6
Global route overflow                          0            0
Setup / hold WNS after global route (ps)       +15.5/+9.3   +24.8/+9.3
=============================================  ===========  =================

Global route on M2 to M6 (clock on M4 to M6) used 37.7% of M2, 27.0% of M3,
12.7% of M4, 1.7% of M5 and 0.6% of M6, with the reserved M6 bands as
blockages; the platform's adjustment of 0.25 was kept because nothing
overflowed. The worst path after global route is in the lane reduce tree
(``g_lane[3]`` products into the group sums, 864 ps of logic).

Review finding R12 expected about 2,900 hold buffers, mostly on the SRAM
inputs. Tracing forward from each of the 2,368 hold buffers on the global-route
database gave a different picture: 1,166 end on the port input registers
(4 to 5 buffers an input, because a port's minimum delay of 0 counts from the
mean register arrival and 5% OCV on about 300 ps of latency costs about
30 ps), 1,162 on scan inputs, 20 on both, 11 on bank address and enable
inputs, 9 on scan enables and none on ``wd_in`` or ``wmask_in``. The bank
clocks sit on the register leaves and every ``wd_in`` path runs through the
add, so the write data needs no hold chain. The worst add-cycle path into
``wd_in`` after hold fixing had +154.5 ps at SS (first tree).
