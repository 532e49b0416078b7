.. ===========================================================================
.. interface.rst    Galeras-DWC ports, registers and transfer rules
.. ===========================================================================

#####################################
Galeras-DWC interface specification
#####################################


1. Design at the ports
======================

The engine ``galeras`` computes four channels of a depthwise convolution tile
from data that the NPU places in its own memories. The NPU writes input tiles and
kernels through the load port, starts a tile with the ``start`` request or over
AHB-Lite, and takes the INT8 results from the store port. The load port, the store
port and the handshake are synchronous to ``clk``. Configuration and status are
held in an AHB-Lite slave clocked by ``hclk``, which is asynchronous to ``clk``.

Every data and handshake transfer is sampled on the rising edge of its clock.
A load or store beat moves when valid and ready are both high at that edge, and
valid, once raised, is held with its data until the beat moves. The terms below
are used throughout.

=================  ===========================================================
Term               Meaning
=================  ===========================================================
tile               one run of the engine over four channels, from the start
                   being taken to its completion
H, W, K            output tile height, output tile width and kernel size, as
                   written in the SHAPE register
running            from the edge at which a start is taken to the completion of
                   that tile (``done``, or BUSY falling for an AHB tile)
core reset         ``rst_n`` asserted, or its synchronized release still pending
fabric reset       ``hresetn`` asserted, or its synchronized release still
                   pending
active kernel set  the set selected by CTRL.KSET when the running tile was
                   started
=================  ===========================================================


2. Top-level ports
==================

The ports of ``galeras`` are listed in the table below. Inputs are expected to be
driven from flops in their clock domain, and outputs come from flops.

===============  =====  =====  =======  ================================================
Port             Dir    Width  Clock    Meaning
===============  =====  =====  =======  ================================================
clk              in     1      clock    core clock, 1.06 GHz
rst_n            in     1      async    core reset, active low
hclk             in     1      clock    AHB-Lite clock, 400 MHz, asynchronous to clk
hresetn          in     1      async    AHB-Lite reset, active low
scan_en          in     1      static   scan shift enable (0 in functional mode)
test_mode        in     1      static   test mode, bypasses the reset synchronizers
scan_in          in     58     shift    scan chain inputs, see section 2.1
scan_out         out    58     shift    scan chain outputs, see section 2.1
ld_valid         in     1      clk      a load beat is offered
ld_ready         out    1      clk      the load beat is accepted
ld_data          in     128    clk      load beat
ld_sel           in     3      clk      load destination, see section 3
ld_last          in     1      clk      last beat of a load burst
st_valid         out    1      clk      a store beat is offered
st_ready         in     1      clk      the store beat is accepted
st_data          out    128    clk      store beat, 16 INT8 results
st_last          out    1      clk      last beat of the tile
start            in     1      clk      tile request, held until ``done``
done             out    1      clk      one-cycle completion of a pin-started tile
hsel             in     1      hclk     AHB-Lite slave select
haddr            in     12     hclk     byte address, only [11:2] decoded
htrans           in     2      hclk     transfer type, NONSEQ and SEQ transfer
hwrite           in     1      hclk     write transfer
hsize            in     3      hclk     transfer size (not decoded)
hburst           in     3      hclk     burst type (not decoded)
hprot            in     4      hclk     protection (not decoded)
hmastlock        in     1      hclk     locked transfer (not decoded)
hwdata           in     32     hclk     write data
hready           in     1      hclk     previous transfer complete
hreadyout        out    1      hclk     this slave's transfer complete
hresp            out    1      hclk     always 0 (OKAY)
hrdata           out    32     hclk     read data
===============  =====  =====  =======  ================================================

Note that the slave decodes only word accesses. A byte or halfword write is
performed as a write of the whole word with the value on ``hwdata``, so software
must use word accesses.


2.1 Scan ports
--------------

The scan ports are tied to 0 in the RTL and connected to the chains when the
flow stitches them. Their assignment is given in the table below. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

==============  ======================  ======
Bits            Chains                  Clock
==============  ======================  ======
[12p+11:12p]    partition p (0 to 3)    clk
[56:48]         the top's own           clk
[57]            the top's own           hclk
==============  ======================  ======


3. Load port
============

A load is a burst of beats on ``ld_``, closed by a beat with ``ld_last`` high.
The destination is given by ``ld_sel`` on the first beat, and ``ld_sel`` is not
looked at again until the burst has ended. Beat n of a burst (counted from 0)
writes the word given in the table below, and the count restarts after
``ld_last``. A burst longer than its memory wraps to the first word of that
memory or set.

=========  ===================  =================================================
ld_sel     Destination          Beat n
=========  ===================  =================================================
0 to 3     tile buffer of       word n mod 256. Input row r, word w is at
           channel ``ld_sel``   address 4r + w, and byte b is pixel 16w + b
4, 5       kernel set           word 128 (ld_sel - 4) + (n div 2) mod 128 of the
           ``ld_sel`` - 4       kernel stores of channels 2 (n mod 2) ([63:0])
                                and 2 (n mod 2) + 1 ([127:64])
6, 7       none                 accepted and dropped
=========  ===================  =================================================

A tile buffer holds rows 0 to 61 of one channel's input tile, four words a row
(pixels 0 to 63), so a row is always loaded as four beats. Pixels in columns
W + K - 1 to 63 meet only zero weights and do not change the results. A
four-state simulation must still load them, because an unknown pixel times zero
is unknown there. Rows that no valid lane needs are never read.

A kernel set holds one K x K kernel for each of the four channels. Kernel row i,
strip s (columns 8s to 8s + 7) is word 4i + s of the set, and byte c of that
64-bit word is weight (i, 8s + c) as signed INT8. Each pair of beats therefore
fills one word in all four kernel stores, the even beat for channels 0 and 1 and
the odd beat for channels 2 and 3. Weights in columns K and up are replaced by
zero when they are fetched, and rows K and up are never read, so their contents
are free.

``ld_ready`` is driven from a flop, so the destination of a beat is looked at
one cycle ahead. It is low in the first cycle in which the first beat of a burst
is shown, and in the cycle after a beat with ``ld_last``. Within a burst beats
move one a cycle unless one of the waits below applies, and a beat that waits
keeps its data on the port. No beat is refused. A beat taken at edge E is
written to its memory at edge E + 1.

* During a core reset, ``ld_ready`` is 0 (section 8 gives the first edge).
* Once a tile has been requested (section 5), beats into a tile buffer or into
  the kernel set selected by that tile wait until the tile has completed.
  With ``start`` first sampled high at edge E, a beat can still move at E + 1,
  and the tile computes on it. Beats wait from E + 2, and move again from the
  third edge after the final store beat of the tile, unless another tile is
  taken. While a request waits for its configuration copy after a core reset,
  beats into both kernel sets wait, because the set of the tile is not known
  yet.
* Beats into the other kernel set are accepted during a tile, but wait in every
  cycle in which the weight feed reads the kernel stores, four cycles a pass.

A tile is taken one cycle after its request has stopped the beats into its
memories, so every beat taken before that is written before the tile reads.
Beats of a burst that has not ended when the tile is requested wait until the
tile has completed, and the tile computes on the words loaded so far. The NPU
must therefore close its loads before it raises a request. For CTRL.START the
tile counts as requested when the core takes the copy that carries it, which
software cannot see, so the loads of an AHB tile are closed before CTRL.START
is written.


4. Store port
=============

The results of a tile leave the store port as INT8 beats in the order given
below, after the last pass of the tile. Beat order is row y from 0 to H - 1, then
block b from 0 to ceil(W/16) - 1, then channel c from 0 to 3. Byte n of the beat
is the result for channel c, row y, column 16b + n as a two's complement byte,
and 0 where 16b + n is W or more. ``st_last`` is high on the final beat of the
tile, so a tile gives 4 H ceil(W/16) beats (256 for a 32 x 32 tile).

``st_valid`` stays high with its data until ``st_ready`` is seen high. The four
beats of one row and block (channels 0 to 3) follow each other without a gap:
after the first, second or third beat of a group is taken, ``st_valid`` is high
again in the next cycle. The store port holds two groups of four beats besides
the beat on the port, and a low
``st_ready`` stalls the drain of the banks once both are full, which lengthens
the tile by the cycles lost. ``st_valid`` is 0 during a core reset.


5. Starting a tile
==================

A tile is requested by the ``start`` pin or by writing 1 to CTRL.START. Either
request uses the configuration held in the core when it is taken, which is the
complete register set as it stood after one AHB write (section 7). For CTRL.START
this is the set of the START write or of a later write, since the start travels
in the next copy that leaves the ``hclk`` domain.

``start`` is a level request. The NPU raises it and holds it until it sees
``done``. The core samples it at every edge and takes it when all of the
following hold:

* the core is idle and out of reset
* the core holds a valid configuration copy
* ``start`` has been sampled low at least once since the last ``done`` that the
  core gave

The core samples ``start`` at every edge, also during a core reset, and a
``done`` given before a core reset still counts. A request kept high through a
reset that follows its ``done`` is therefore not taken again, while a request
whose tile the reset cut before ``done`` is taken after the reset. At power-up
no ``done`` has been given, and the first request is taken once ``start`` has
been sampled low at one edge, so the NPU holds ``start`` low for at least one
cycle of the power-up reset.

With the core idle, the tile is taken two edges after the edge at which
``start`` is first sampled high. ``done`` is high for exactly one cycle at the
end of a pin-started tile, and is sampled high at the second edge after the edge
at which the final store beat moves. The core is idle again in that cycle.
``done`` is never given for an AHB-started tile. A request that is still high in
the cycle after ``done`` is not taken again until it has been seen low.

A write of 1 to CTRL.START sets STATUS.BUSY at the end of its data phase, so a
status read in the next transfer already shows 1. The request travels to the
core in the next copy, which carries every write made until it leaves, and is
taken with that copy when the core is idle and out of reset. When a copy is
already waiting for a busy core at the START write, the next copy leaves only
after it, so writes made meanwhile reach the AHB tile. STATUS.BUSY is cleared
when that tile has completed, two or three ``hclk`` cycles after its final store
beat has moved. A write of 1 to CTRL.START while STATUS.BUSY is 1 starts
nothing, but the other bits of the same write still take effect.

A pin request that is waiting blocks the copy of new configuration into the
core, so when both requests wait for an idle core the pin request is taken
first. An AHB request whose copy the idle core has already taken is started in
the next cycles, ahead of a pin request sampled after that copy.

Each tile starts with the clear of every accumulator bank when CTRL.CLEAR_ON_START
is 1 (its reset value). With the bit cleared the banks are not cleared. The
outcome then depends on the revision, as given in the table below.

========  =============================  ======================================
Revision  CLEAR_ON_START = 1             CLEAR_ON_START = 0
========  =============================  ======================================
base      each tile gives its own sums   each tile adds its sums to those left
                                         in the banks by the previous tile
ECO       each tile gives its own sums,  each tile with K of 1 or more gives its
          in the time of the base        own sums, and starts its passes
          revision                       without waiting for the clear
========  =============================  ======================================

The ECO revision's software therefore writes CTRL with CLEAR_ON_START 0 before
its first tile, and again after every fabric reset, which sets the bit to 1. A
tile with K = 0 and the bit cleared stores the requantized bank contents in
both revisions.


6. AHB-Lite slave
=================

The slave holds the registers in the table below. An access takes one data
phase with ``hreadyout`` high and an OKAY response, except the first access
after a fabric reset (section 8). Offsets not listed read 0, reserved bits read
0, and ``hrdata`` is 0 outside the data phase of a read. Writes to STATUS and to
offsets not listed change nothing and start no copy.

=======  ==============  ======  ===========  ==============================================
Offset   Name            Access  Reset        Content
=======  ==============  ======  ===========  ==============================================
0x000    CTRL            RW      0x0000_0002  control bits, see below
0x004    STATUS          RO      see below    status bits, see below
0x008    SHAPE           RW      0x0000_7FFF  kernel size and tile size
0x010    BIAS0           RW      0x0000_0000  bias of channel 0, signed
0x014    BIAS1           RW      0x0000_0000  bias of channel 1, signed
0x018    BIAS2           RW      0x0000_0000  bias of channel 2, signed
0x01C    BIAS3           RW      0x0000_0000  bias of channel 3, signed
0x020    SCALE0          RW      0x0000_0001  scale and shift of channel 0
0x024    SCALE1          RW      0x0000_0001  scale and shift of channel 1
0x028    SCALE2          RW      0x0000_0001  scale and shift of channel 2
0x02C    SCALE3          RW      0x0000_0001  scale and shift of channel 3
=======  ==============  ======  ===========  ==============================================

The fields of these registers are given in the table below.

=========  =======  ================  ======  =========================================
Register   Bits     Field             Reset   Meaning
=========  =======  ================  ======  =========================================
CTRL       [0]      START             0       write 1 to request an AHB tile, reads 0
CTRL       [1]      CLEAR_ON_START    1       clear the banks at the start of a tile
CTRL       [2]      KSET              0       kernel set used by the next tile
CTRL       [3]      RELU              0       store negative results as 0 (metal-only
                                              revision, reads 0 in the others)
STATUS     [0]      BUSY              0       an AHB-started tile is waiting or running
STATUS     [1]      CORE_RESET        live    the core is in reset
STATUS     [2]      CONFIG_PENDING    1       a copy to the core is in flight
SHAPE      [4:0]    K                 31      kernel size 1 to 31, 0 runs no pass
SHAPE      [9:5]    TILE_H            31      output tile height minus 1
SHAPE      [14:10]  TILE_W            31      output tile width minus 1
BIASc      [31:0]   BIAS              0       bias added to the accumulator
SCALEc     [15:0]   SCALE             1       unsigned multiplier
SCALEc     [21:16]  SHIFT             0       right shift 0 to 63, rounded
=========  =======  ================  ======  =========================================

A write to CTRL sets CLEAR_ON_START, KSET and RELU from the same word, also
when it carries START, so a start is written together with the wanted values of
these bits (0x3 starts a tile with the clear on, kernel set 0 and RELU off).
RELU exists only in the metal-only revision. In the base and ECO revisions bit
3 is reserved, reads 0 and ignores writes.

STATUS.CORE_RESET follows the synchronized core reset through a two-flop
synchronizer. STATUS.CONFIG_PENDING reads 1 from an accepted write until the
core has taken its copy and the handshake has returned, after a fabric reset
until the reset values have been copied, and after a core reset while the
registers are copied again. That copy starts at most 2 ``hclk`` cycles after
STATUS.CORE_RESET falls, or 3 when a synchronizer's first stage resolves late,
and until then both bits can read 0. Because the core takes copies only while
idle, it stays 1 during a tile after any write.

A tile with K = 0 runs no pass. It still clears the banks (if enabled), drains
them and stores the requantized bias of each channel at every position.


7. Configuration transfer
=========================

The core never reads the AHB registers directly. After every accepted write to
CTRL, SHAPE, BIASc or SCALEc the whole register set is copied to the core by a
handshake, and the core takes the copy only while it is idle and no pin request
is waiting, so a tile always uses one complete set. A pending CTRL.START travels
in the same copy as the writes before it and is therefore never taken with older
configuration.

With the core idle and no copy in flight, STATUS.CONFIG_PENDING falls at most 6
``hclk`` cycles plus 6 ``clk`` cycles after the end of a write's data phase,
wherever ``clk`` is at least as fast as ``hclk``. Each synchronizer stage that
resolves late adds one cycle of its clock, up to 8 of each. At the rated clocks
this is 6 to 8 ``hclk`` cycles. Configuration written while a tile is running
takes effect at the next start.
If configuration is written just before a pin request, the tile uses either the
old or the new set, never a mix. Software that must have the new set in a pin
tile waits for STATUS.CONFIG_PENDING to read 0 before the NPU raises ``start``.


8. Resets
=========

The two clock domains are reset independently. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, with four
stages for the core reset and two for the fabric reset. The behaviour of each
reset applied alone is given in the table below.

=====================  =========================================  ===========================================
Item                   Core reset alone (``rst_n``)               Fabric reset alone (``hresetn``)
=====================  =========================================  ===========================================
running tile           abandoned, no ``done``, no further store   completes with the configuration it
                       beats                                      started with
accumulator banks      contents kept, cleared by the next start   not affected
                       (when CLEAR_ON_START is 1), and not read
                       by the next tile in the ECO revision
tile buffers and       contents kept                              not affected
kernel stores
load port              ``ld_ready`` 0, the burst in progress is   not affected
                       abandoned, and a beat taken in the cycle
                       before the reset asserts may be lost
store port             ``st_valid`` and ``st_last`` 0             not affected
``start`` and          no request taken, ``done`` 0. A ``done``   not affected
``done``               given before the reset still counts
                       (section 5)
core configuration     invalid until a copy of the whole          copied again from the reset values once
copy                   register set, sent after the reset with    the core is idle
                       every write made during it, has arrived
AHB registers          kept, accesses complete normally           reset values
AHB start              running, or in a copy in flight: dropped   cleared with BUSY. A tile that the core
                       and BUSY cleared. Still held in the        has already taken still completes, and
                       ``hclk`` domain (for example written       its completion changes nothing
                       during the reset): kept, and taken after
                       the reset
=====================  =========================================  ===========================================

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``ld_ready``, ``st_valid`` and ``done`` are 0 and no start is taken. The
port flops have a synchronous reset, so they are 0 from the second ``clk`` edge
after ``rst_n`` falls. A beat that moves at the first belongs to the abandoned
burst or tile, and a load beat there may be lost, like one taken in the cycle
before. The AHB slave is in the ``hclk`` domain and keeps working, so an access
during a core reset completes normally, STATUS.CORE_RESET reads 1, and written
values reach the core after the reset. During a fabric reset no transfer is
performed, and an access whose data phase is under way when ``hresetn`` is
asserted is abandoned.
With the bus idle, as AHB-Lite requires during reset, ``hreadyout`` is 1 from the
third ``hclk`` edge after ``hresetn`` is asserted.

An AHB access whose address phase falls in the first cycle after ``hresetn``
rises is held in address-phase flops that have no reset. Its data phase is
extended with ``hreadyout`` low until the synchronized reset has ended, which
is one wait state, or two when the synchronizer's first stage resolves late.
An access in the second cycle has one wait state when the first stage resolves
late, and none otherwise. Each is performed exactly once.


9. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or one
resource is given in the table below. Where the outcome depends on the order of
arrival, the table says which result each order gives.

======================================  ============================================================
Case                                    Outcome
======================================  ============================================================
load into a tile buffer, or the kernel  with ``start`` first sampled high at edge E, a beat can still
set of a tile, once the tile has been   move at E + 1 and the tile computes on it. Beats wait from
requested                               E + 2 until the third edge after the tile's final store beat
load into the other kernel set during   accepted, one beat a cycle except in cycles of weight
a tile                                  fetch, which has priority
start request while a tile is running   held, and taken when the core is idle
start request during a core reset       held, and taken after the reset once a configuration copy
                                        has arrived
pin request and AHB start both waiting  the pin request is taken first, unless the idle core had
                                        already taken the copy with the AHB start
``start`` still high after ``done``     ignored until ``start`` has been sampled low, also across a
                                        core reset
load into a kernel set while a pin      waits in both kernel sets until the copy has arrived, and
request waits for its configuration     in the tile's kernel set until the tile has completed
copy after a core reset
CTRL.START written while BUSY is 1      starts nothing
configuration written while a tile is   used from the next start
running
configuration written just before a     the tile uses the old or the new register set wholly,
pin request                             never a mix
configuration written after             the tile uses the set of the START write or a later one.
CTRL.START, before that tile is taken   Software that writes the next tile's registers first waits
                                        for STATUS.CONFIG_PENDING to read 0
several writes while a copy is in       the set is copied again once the handshake has returned,
flight                                  so the core can skip a set between writes but always
                                        ends with the last one
AHB access during a core reset          completes normally, STATUS.CORE_RESET reads 1, and written
                                        values reach the core after the reset
AHB access in the first or second       completed once, with ``hreadyout`` low in its data phase
cycle after ``hresetn`` rises           until the synchronized reset has ended (section 8)
two updates of one accumulator in       the later update adds to the sum of the earlier one, so
flight                                  the result is as if they ran in sequence
first update of an accumulator in a     ECO revision: the update writes its partial sum alone,
tile and an earlier write to its word   whatever the bank holds or the forward registers carry,
                                        including the last zero writes of a clear
clear or drain against updates          ordered by the sequencer, with the last zero writes
                                        forwarded to the first updates and the drain started
                                        after the last write
======================================  ============================================================


10. Partition ports
===================

The partition ``galeras_part`` serves one channel and is placed four times, as
``u_part0`` to ``u_part3`` for channels 0 to 3. Every port is registered at the
partition edge. The ports are listed in the table below. The per-slot fields of
``seq_`` are packed with slot k in the bits given.

==============  =====  =====  ======  ======================================================
Port            Dir    Width  Clock   Meaning
==============  =====  =====  ======  ======================================================
clk             in     1      clock   core clock
rst_n           in     1      clk     synchronized core reset, active low
test_mode       in     1      static  test mode
scan_en         in     1      static  scan shift enable
scan_in         in     12     shift   scan chain inputs, stitched by the flow
scan_out        out    12     shift   scan chain outputs, tied to 0 in the RTL
pix_valid       in     1      clk     a pixel word in this cycle
pix_slot        in     1      clk     row shifter (slot) that takes the word
pix_word        in     2      clk     word index 0 to 2 in the row staging
pix_data        in     128    clk     byte n is pixel 8s + 16 pix_word + n of the input row
wgt_valid       in     1      clk     a weight word in this cycle
wgt_lane        in     2      clk     lane 0 to 3
wgt_parity      in     1      clk     weight set of the lane, the parity of its pass
wgt_data        in     64     clk     byte c is the weight of tap column 8s + c
seq_valid       in     2      clk     bit k: a column item for slot k
seq_pass        in     12     clk     [6k+5:6k]: pass number 0 to 63 of slot k, even in slot 0
seq_row         in     12     clk     [6k+5:6k]: pass row p of slot k, 0 to H + 2
seq_col         in     10     clk     [5k+4:5k]: output column x of slot k, 0 to W - 1
seq_lanes       in     8      clk     [4k+3:4k]: lane r takes the item of slot k if bit r is set
seq_clear       in     1      clk     pulse: zero-write of all four banks
drn_valid       in     1      clk     drain read request
drn_addr        in     9      clk     bank in [8:7], word in [6:0]
drn_rvalid      out    1      clk     drain read data valid
drn_rdata       out    64     clk     [31:0] even column 2m, [63:32] odd column 2m + 1
==============  =====  =====  ======  ======================================================

The row staging of each slot holds three words. An item with ``seq_col`` = 0
starts a row: the slot's shift register loads the staging, and the window of
the item is pixels 0 to 7. The shift register keeps the 39 pixels that the
window of column 31 can reach. Each later item of the row shifts by one
pixel, so the item for column x sees pixels x to x + 7 of the staging. The top
sends ceil((W + 7)/16) words per row and live pass, all before the row's first
item. A word for the next row may arrive in the cycle of the row-start item,
which still copies the old staging.

Lane r takes the item of the slot whose ``seq_lanes`` bit r is set. The top never
sets bit r for both slots, and it folds the lane stagger and the kernel size into
these bits, so bit r is set only when 0 <= p - r < H and 4g + r < K. The partial
sum of lane r is the signed sum of its eight products with weight set
``seq_pass[0]`` and belongs to output row y = p - r and column x. It is added to
the accumulator at bank y mod 4, word 16 (y div 4) + (x div 2), half x mod 2. The
top never sends two items to one bank in one cycle. In the ECO revision the
partial sum of lane 0 for an item of slot 0 with ``seq_pass[5:0]`` = 0 is
written without the accumulator's old value.

``seq_clear`` starts 128 cycles of zero writes to words 0 to 127 of all four
banks. ``drn_valid`` reads the word at ``drn_addr``, and ``drn_rvalid`` is high
with its data a fixed number of cycles later. The timing rules at the partition
ports are given in section 10.1.


10.1 Partition timing
---------------------

The timing at the partition ports is given in the table below. Every figure is
counted in ``clk`` edges at which the partition's own port flops load the
value, so a signal driven by a top flop after edge T is sampled at T + 1.

==================================  ============================================
Event                               Timing
==================================  ============================================
``seq_`` item sampled at e          written to its bank at edge e + 10
``drn_valid`` sampled at f          ``drn_rvalid`` and ``drn_rdata`` from the
                                    output flops loaded at f + 4. One request a
                                    cycle may follow another.
``pix_`` word for a row             sampled at least one edge before the row's
                                    first item (``seq_col`` = 0), or at that
                                    edge for the following row
``wgt_`` word sampled at w          used by every item sampled at w or later,
                                    so it is sent after the last item of the
                                    previous pass of that parity and no later
                                    than the first item of its own pass
``seq_clear`` sampled at c          zero writes at edges c + 6 to c + 133. The
                                    first item may be sampled at c + 124 and
                                    the first drain request at c + 132
last item sampled at e              first drain request sampled at e + 9 or
                                    later
``rst_n``                           registered at the port, held low for at
                                    least 4 cycles. Inputs sampled at the first
                                    edge at which ``rst_n`` is sampled high are
                                    ignored, so the top sends nothing there
==================================  ============================================

Seen from the top, a drain request driven by a top flop after edge T is
answered in time for a top flop to capture it at edge T + 6. In the base
revision only bit 0 of each slot's pass number is read, and only bits 4 to 0 of
each pass row, because output rows are taken modulo 32. The ECO revision also
reads bits 5 to 0 of slot 0's pass number, where pass 0 always runs, so bits 11
to 7 stay unread.
