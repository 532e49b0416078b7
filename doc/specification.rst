.. ===========================================================================
.. specification.rst    Galeras-DWC design specification
.. ===========================================================================

###############################
Galeras-DWC specification
###############################


1. Design
=========

Galeras-DWC is the depthwise convolution engine of an NPU, built in ASAP7 for a
core clock of 1.06 GHz at the slow corner (SS, 0.63 V, 100 C). It computes four
channels of an output tile of up to 32 x 32 INT8 results at once, each channel
with its own square kernel of K x K INT8 weights (K up to 31, 7 to 31 in normal
use). For channel c the accumulator of output row y and column x is

    a(c, y, x) = sum over i, j < K of w_c(i, j) * in_c(y + i, x + j)

in 32-bit two's complement arithmetic, which wraps. The input tile of a channel is
therefore (H + K - 1) x (W + K - 1) pixels, at most 62 x 62. Each accumulator is
then requantized to one signed byte (section 4.4).

The design has two levels. The partition ``galeras_part`` holds one channel's
four multiply lanes, crossbar and four accumulator banks. It is hardened once and
placed four times. The top ``galeras`` holds the four partitions, four tile
buffers, four kernel stores, the tile sequencer, the pixel and weight feeds,
requantization, the load and store ports and the AHB-Lite slave. The ports,
registers and transfer rules are given in the interface specification.

Two revisions are delivered. They differ only in the partition RTL, and only in
how a tile starts from the contents of the accumulator banks. In the base
revision every tile starts from banks cleared by a zero-write pass. In the ECO
revision, a functional change made after netlist freeze, the first update of
each accumulator in a tile does not read the bank, so the clear is no longer
needed (section 3.5).

The metal-only revision is the base revision with one change in the top's RTL,
an output ReLU that CTRL.RELU turns on (section 4.6). Its layout is to be the
routed base top, changed only in metal on spare cells, with the partitions
untouched.

The main figures of the design are listed in the table below.

===============================  ==============================================
Item                             Value
===============================  ==============================================
Core clock ``clk``               943 ps (1.0604 GHz)
Fabric clock ``hclk``            2.5 ns (400 MHz), asynchronous to ``clk``
Channels, lanes a channel        4, 4
Strip width ``STRIP_WIDTH``      8 taps
MACs a cycle                     128 (4 channels x 4 lanes x 8 taps)
31 x 31 tile, start to done      at most 34,500 cycles (section 8.1)
SRAMs                            24 (16 banks, 4 tile buffers, 4 kernel stores)
Planned cells (corrected)        30,500 a partition and 26,300 in the top's own
                                 logic after synthesis (section 5.3)
Routing layers                   M1 to M6 in the partition, M1 to M7 in the top
===============================  ==============================================


2. Dataflow
===========

2.1 Passes
----------

A tile is computed in passes. A pass covers four consecutive kernel rows, the row
group g (kernel rows 4g to 4g + 3), and one strip of eight kernel columns, the
strip s (columns 8s to 8s + 7). A K x K kernel needs G = ceil(K/4) row groups and
S = ceil(K/8) strips, so P = G x S passes. Pass n serves strip s = n mod S of row
group g = n div S, and pass 0 is always (0, 0). Weights outside the kernel are
zero. Columns K and up are zeroed by the weight feed, and a lane whose kernel
row 4g + r is K or more is masked, so it sends no update.

The pass counts for typical kernel sizes are given in the table below.

========  ===  ===  ========
K         G    S    Passes
========  ===  ===  ========
31        8    4    32
13        4    2    8
8         2    1    2
7         2    1    2
========  ===  ===  ========

Pass n always uses slot n mod 2 (section 2.3). The pass number travels to the
partitions in 6 bits. The base revision reads only its lowest bit (the parity,
which selects the weight set), and the ECO revision also decodes pass 0 from
the pass number of slot 0.


2.2 Pass rows and the lane stagger
----------------------------------

In pass (g, s) the top broadcasts pass rows p = 0 to H + 2 of the channel's
input tile, where pass row p is input row 4g + p. Lane r holds kernel row 4g + r
of strip s, so the partial sum that it forms from pass row p belongs to output row
y = p - r. Lane r therefore takes part in row p only when 0 <= p - r < H. The four
lanes start one row apart, and a pass on its own takes H + 3 rows.

Within a row the window slides by one pixel a cycle. The item for output column x
sees pixels 8s + x to 8s + x + 7 of the input row, and every lane forms one
partial sum a cycle from the eight products of its weights with this window. The
partial sum needs 19 bits, since eight products of at most 2^14 each sum to at
most 2^17 in magnitude. A row takes W cycles with no bubble between rows, because
each row's pixels are fetched while the previous row runs.

Input rows 62 and up are never loaded. The last pass of a 31 x 31 kernel reaches
input row 4 x 7 + 34 = 62 in pass row 34, where only lane 3 could be valid, and
lane 3 holds kernel row 31, which is masked. The pixel feed skips every row in
which no lane is valid, so such rows are never read.


2.3 Pass overlap
----------------

When H mod 4 = 0 and W >= 8, the last three rows of pass n run together with the
first three rows of pass n + 1. The partition has two row shifters (slots 0 and
1) for the two live passes, and each lane takes its item from one slot. Otherwise
the passes run back to back without overlap.

In overlap row j (0 to 2) the finishing pass is in pass row H + j and uses lanes
j + 1 to 3, while the starting pass is in pass row j and uses lanes 0 to j, so no
lane is shared. Lane r of the finishing pass writes output row H + j - r, and lane
r of the starting pass writes output row j - r. With H a multiple of 4 both map to
bank (j - r) mod 4, which differs for each lane, so no bank takes two updates in
one cycle. The resulting lanes and banks are listed in the table below.

=====  ================================  ================================
j      Finishing pass (lane: bank)       Starting pass (lane: bank)
=====  ================================  ================================
0      1: 3, 2: 2, 3: 1                  0: 0
1      2: 3, 3: 2                        0: 1, 1: 0
2      3: 3                              0: 2, 1: 1, 2: 0
=====  ================================  ================================

Without the first condition two lanes can meet on one bank. With H = 30 and
j = 0, lane 2 of the finishing pass writes row 28 in bank 0, and lane 0 of the
starting pass writes row 0, also in bank 0.

The second condition keeps the pixel feed ahead of the lanes. In an overlap row
both live passes need their next input row within one row time of W cycles. A
row needs ceil((W + 7)/16) words on ``pix_``, and because the tile buffer is
16-pixel aligned and a strip may start at pixel 8, up to ceil((W + 15)/16) reads
of the single-port tile buffer. At W = 1 the two rows need two reads in one cycle,
which cannot be done, and at W = 4 they need four reads in four cycles, which
leaves no slot at all. At W = 8 they need at most four reads in eight cycles, so
half the read slots are spare. A 32 x 32 tile overlaps in either case, so the
cycle count of section 8.1 does not depend on the choice.

Each lane holds two weight sets, selected by the parity of the pass it serves. In
the overlap rows lanes 0 to j already use the set of pass n + 1, while lanes
j + 1 to 3 still use the set of pass n. The top writes the weights of pass n + 1
into the free set while pass n runs, after pass n - 1 has ended.


3. Partition
============

3.1 Units and pipeline
----------------------

The partition contains the units listed in the table below, one module each.

================  ==============================================  ==========
Unit              Function                                        Stages
================  ==============================================  ==========
Port registers    a flop at every input and output port           1
Row shifter (2)   take 16-pixel words of a broadcast row and      1
                  present an 8-pixel window that slides by one
                  pixel a cycle, one shifter for each live pass
Lane (4)          two sets of 8 weights selected by pass          3
                  parity, eight signed 8 x 8 products, two
                  group sums and a 19-bit partial sum
Crossbar          route lane r to bank y mod 4 with the word,     1
                  half and valid bit
Bank (4)          read-modify-write of one accumulator a cycle,   4
                  with forwarding
Clear and drain   zero-write of all 128 words of every bank, and  shares the
                  drain reads for the top                         bank ports
================  ==============================================  ==========

An item sampled by the ``seq_`` port flops at edge e is written to its bank at
edge e + 10. The row shifter and the lane's item select take it at e + 1, the
products are registered at e + 2, the group sums at e + 3 and the partial sum at
e + 4. The crossbar registers it at e + 5 and the bank input register at e + 6.
The partial sum is sign-extended to 32 bits at the bank adder.


3.2 Bank mapping
----------------

Bank b holds the output rows y with y mod 4 = b. Accumulator (y, x) is at word
16 (y div 4) + (x div 2), in the low half ([31:0]) for even x and the high half
([63:32]) for odd x. A bank thus holds 8 rows of 32 accumulators, 128 words of 64
bits. An update writes one half, with the write mask set on that half only.

Each bank is a ``sram2p_128x64_bm``, a two-port macro with one read port, one
write port and a 64-bit write mask. Its read data appears after the edge at which
the read is sampled, and a read and a write of one word at the same edge return
the old word. The project's behavioural model holds the read data while no read
is made, but the design uses it only in the cycle after a read.


3.3 Read-modify-write and forwarding
------------------------------------

An update passes four bank stages, as listed in the table below. Edge R is the
edge at which the macro samples the read of the update.

==========  ===========================  =======================================
Edge        Stage that starts there      Action at the edge
==========  ===========================  =======================================
R - 1       input register               address, half and partial sum registered
R           SRAM read                    read sampled by the macro
R + 1       registered read data         read data registered, address compared
                                         with the three updates ahead
R + 2       forwarded add                one-hot forward select registered
R + 3       (end of the add)             sum written to the macro and into the
                                         forward register ``sum_d1``
==========  ===========================  =======================================

The half of the read data is selected before the add-stage registers, so the add
stage holds only a one-hot AND-OR mux of four sources and the 32-bit adder. The
adder drives the write data (the sum on both halves) directly, and the mask
picks the half. Its operands come from flops beside the macro.

An update B of the same word and half as an earlier update A, with its read d
cycles after A's, sees A's sum in the macro only if A's write is earlier than
B's read, that is R + 3 < R + d, or d >= 4. At d = 3 the write and the read fall
on one edge and the macro returns the old word. Updates at d = 1, 2 and 3
therefore take A's sum from a forward register, as shown in the table below.

=====  ====================================================
d      Source of the accumulator value in B's add stage
=====  ====================================================
1      A's sum, registered at the edge before (``sum_d1``)
2      A's sum, one register later (``sum_d2``)
3      A's sum, two registers later (``sum_d3``)
>= 4   the macro's read data
=====  ====================================================

When several of the three updates ahead match, the nearest one is selected,
because its sum already contains the others. Updates to the other half of the
same word are not forwarded, since the masked write leaves that half alone.

These distances arise from narrow tiles. In one pass lane r + 1 meets the
accumulator (y, x) one row after lane r, that is exactly W cycles later, so tiles
of width 1, 2 and 3 revisit an accumulator at d = 1, 2 and 3. The d = 1 case is
the loop in which the add feeds itself through ``sum_d1`` in one cycle. Short
tiles without overlap can also bring an accumulator back across a pass boundary.
The compare covers every such case because it works on addresses.


3.4 Clear and drain
-------------------

The clear writes zeros with a full mask to words 0 to 127 of all four banks, one
word a cycle in every bank, 128 cycles in all. It is started by the ``seq_clear``
pulse at the start of a tile while CLEAR_ON_START is set. A pulse sampled at the
port flops at edge c gives the zero writes at edges c + 6 to c + 133.

The drain reads one word a cycle at most at the address given by the top, which
sends one request every other cycle. A request
sampled at the ``drn_`` port flops at edge f is answered by the output flops
loaded at edge f + 4. The low half is the even column and the high half the odd
column.

The sequencer orders the clear, the updates and the drain so that no update is
lost. The first item of a tile may be sampled at c + 124. Its read then falls
within three cycles of the last zero writes, which pass through the forward
registers like any other write, so the early updates start from zero. The drain
starts only after the last update has been written, which is 9 edges after the
last item has been sampled at the port. A drain needs no forwarding and is never
forwarded to.


3.5 First update in the ECO revision
------------------------------------

In the ECO revision the first update of each accumulator in a tile writes its
partial sum without the read data. For every K of 1 or more that update is the
one of lane 0 in pass 0. Lane r meets output row y at pass row y + r, so lane 0
reaches every row first. Pass 0 covers every column of the tile, and lane 0 is
never masked in pass 0 because kernel row 0 always exists.

Pass 0 always runs in slot 0, so the ``seq_`` port register decodes it from the
six bits of the slot-0 pass number. The flag then travels with each item as one
more bit of every pipeline stage. Lanes 1 to 3 never set the flag, and lane 0
clears it for an item taken from slot 1. In an overlap row lane 0 already
serves the next pass from slot 1 while slot 0 may still carry pass 0. The flag
registers are listed in the table below.

=================  ============================================  =====
Stage              Registers                                     Count
=================  ============================================  =====
port register      ``seq_first_q`` (slot 0 carries pass 0)       1
lane 0             ``select_first``, ``product_first``,          4
                   ``reduce_first``, ``result_first``
crossbar           ``bank_first``, one for each bank             4
bank (4)           ``input_first``, ``access_first``,            12
                   ``data_first``
total                                                            21
=================  ============================================  =====

In the read-data stage of the bank the flag clears all four forward selects
before they are registered. The one-hot forward mux of the add stage then gives
zero, and the adder writes the sign-extended partial sum. The logic of the add
cycle is the same as in the base revision. A later update of the same
accumulator, at any distance, takes this sum from a forward register or from the
macro as in section 3.3. The read of the flagged update still takes place, and
its data is not used.

The flag is carried with the item and not decoded at the bank from the pass
number at the port, because that number belongs to the item now at the port,
while the item at the bank was sampled up to 10 edges earlier. A width-1 tile
of height 32 has its first item of pass 1 at the port four edges after lane 0's
last item of pass 0 (design review R1).

The change adds 21 flops and 20 generic two-input gates and inverters to a
partition, counted on the netlists of both revisions before technology mapping
(run 013).


4. Top
======

4.1 Units
---------

The top contains the units listed in the table below.

===================  =========================================================
Unit                 Function
===================  =========================================================
Load port            ``ld_`` beats to a tile buffer or a kernel set, with
                     waits while the running tile needs the destination
Tile buffers (4)     ``fakeram_256x128``, one input tile per channel
Kernel stores (4)    ``fakeram_256x64``, two sets of one kernel per channel
Tile sequencer       clear, passes, rows, columns, lane masks, drain and the
                     pass number sent to every partition
Pixel feeds (4)      row fetch from the tile buffer into both slots
Weight feeds (4)     weight fetch for the next pass, arbitrated against loads
                     into the inactive kernel set
Requantizers (4)     one per channel, bias, scale, rounding and clamp in
                     five stages
Store port           packs 16 results of one channel into each ``st_`` beat
AHB-Lite slave       registers in the ``hclk`` domain
Configuration CDC    copy of the register set into the core domain
Clock and reset      reset synchronizers, clock gates and two-flop
wrappers             synchronizers
===================  =========================================================


4.2 Memories
------------

The top SRAMs are the ASAP7 kit's ``fakeram_256x128`` and ``fakeram_256x64``,
behind the wrappers ``tile_ram`` and ``kernel_ram``. The kit's behavioural models
OR each write into the old word, so the project generates its own models, which
overwrite. Every simulation and sign-off entry names these models.

A tile buffer holds input row r of one channel at words 4r to 4r + 3, with
pixel 16w + b in byte b of word w. Rows 0 to 61 use 248 of its 256 words. A
kernel store holds set 0 in words 0 to 127 and set 1 in words 128 to 255. Kernel
row i, strip s is word 4i + s of the set, with the weight of column 8s + c in
byte c. A 31 x 31 kernel uses 124 words of a set.

The macros are summarized in the table below. All SRAM views are typical only,
so their arcs are derated by 10% in place of the 5% OCV, and every timing figure
that rests on them is an estimate.

====================  ======  ===============  ===================================
Macro                 Count   Size (um)        Ports
====================  ======  ===============  ===================================
``sram2p_128x64_bm``  16      16.72 x 32.40    1 read, 1 write with 64-bit mask
``fakeram_256x128``   4       16.72 x 84.00    1 read or write
``fakeram_256x64``    4       16.72 x 42.00    1 read or write
====================  ======  ===============  ===================================

The kit has no two-port masked memory, so ``sram2p_128x64_bm`` is written by the
project's memory generator as LEF, Liberty and a behavioural model. It takes the
timing of the kit's 128 x 64 fakeram (218 ps clock to output, 50 ps setup and
hold, all estimates) and 1.5 times its area. Its 209 signal pins lie on one long
edge on M4 at a 0.144 um pitch, over 30.1 um. The read port takes the lower
10.4 um and the write port with its mask the upper 19.6 um.


4.3 Tile sequence
-----------------

A tile runs the steps below, in this order.

1. The start is taken (section 5 of the interface specification). The core's
   configuration copy and CTRL.KSET apply to the whole tile.
2. The clear runs for 128 cycles when CLEAR_ON_START is set. The weights of pass
   0 and the first rows are fetched meanwhile.
3. The passes run, with overlap when H mod 4 = 0 and W >= 8.
4. The sequencer waits until the last update has been written.
5. The drain reads 8 H ceil(W/16) words from every partition, row by row in
   groups of eight words, one word every other cycle, because one requantizer a
   channel takes the two halves of a word in turn. Each group becomes one store
   beat a channel after five requantizer stages, and the store port holds two
   groups besides the beat on the port.
6. ``done`` is given (pin start) or STATUS.BUSY is cleared (AHB start) once the
   last beat has been accepted.

The top is the same in the base and ECO revisions, and so is the clear
command. Each revision has its own tile-start sequence in the NPU software, as
given in the table below.

========  ===============================================  =====================
Revision  Tile-start sequence                              Bank value at the
                                                           first update
========  ===============================================  =====================
base      CLEAR_ON_START left at 1, its reset value, so    zero, written by the
          every start runs the clear                       clear
ECO       CLEAR_ON_START written to 0 once, together with  not read
          KSET, before the first tile and again after
          each fabric reset
========  ===============================================  =====================

In the ECO revision with CLEAR_ON_START left at 1 the clear still runs, exactly
as in the base revision. The tile then takes as long as in the base revision,
and its results are those of the same tile without the clear for every K of 1
or more. The only difference that remains is in the accumulators outside the H
x W area of the tile, which the clear sets to zero and a tile without the clear
leaves as they were. A later tile can show them only with K = 0 and the clear
off.

With the clear off, a tile with K = 0 runs no pass, so in both revisions it
stores the requantized contents that the banks hold. After a core reset that
cut a tile these are partial sums, which the model takes as unknown.


4.4 Requantization
------------------

Each accumulator a is turned into one signed byte by the steps in the table
below, all exact.

=====  =========================================================================
Step   Operation
=====  =========================================================================
1      v = a + BIAS, a 33-bit signed sum (no wrap)
2      m = v x SCALE, with SCALE unsigned 16-bit, a 49-bit signed product
3      q = m / 2^SHIFT, rounded to the nearest integer, ties to the even one
4      clamp q to -128 ... 127 and store it as a two's complement byte
=====  =========================================================================

Step 3 is computed from the arithmetic shift f = m >> SHIFT and the remainder
rem = m - f 2^SHIFT. With SHIFT = 0, q = m. Otherwise q = f + 1 when
rem > 2^(SHIFT - 1), or when rem = 2^(SHIFT - 1) and f is odd, and q = f in all
other cases. For SHIFT 49 to 63 the shift leaves 0 or -1 and the rounding gives
0. Examples: m = 5, SHIFT = 1 gives 2, m = 7, SHIFT = 1 gives 4, and m = -5,
SHIFT = 1 gives -2.


4.5 Configuration crossing
--------------------------

The AHB registers are held in the ``hclk`` domain. After every accepted write,
and after a reset of either domain, the whole register set is copied into the
core domain by a four-phase request and acknowledge handshake through two-flop
synchronizers, while the ``hclk`` side holds the words stable. The core takes a copy only while it is idle, so a tile uses one complete
set. An AHB start is part of the copied set, so it always uses the writes made
before it. ``start`` loads only core-domain flops.

After a core reset the core takes no copy until it has seen the request low.
The ``hclk`` side withdraws a request raised before or during that reset and
sends the registers again as they stand, so every write made during the reset
reaches the core before a start is taken. A start in a withdrawn copy is dropped
and clears STATUS.BUSY. The ``hclk`` side learns whether the core took a start
only from the synchronized running flag, read after the acknowledge has
returned to zero. A dropped start never sets the flag and a core reset clears
it, so both clear STATUS.BUSY. After a fabric reset the first copy waits three more
``hclk`` cycles, so that a copy cut by the reset has its acknowledge back first.
The handshake assumes that ``clk`` is at least as fast as ``hclk``.


4.6 Output ReLU in the metal-only revision
------------------------------------------

In the metal-only revision each requantizer can clip its results at zero. With
CTRL.RELU set, a result that is negative after rounding and clamping (step 4 of
section 4.4) is stored as 0, and every other result is stored as it is. With
the bit cleared every result equals the base revision's bit for bit. The ReLU
reads only the sign bit of the clamped byte, so it sits in front of the
existing result register of the fifth stage and adds no stage or cycle.

RELU is held in the AHB slave and reaches the core with the rest of the
register set (section 4.5). It is the most significant bit of the
configuration word, so every field of the base revision keeps its bit in the
shadow and in the core copy. It takes effect at the next start after its write
has been copied, like every other field, and never changes during a tile. The
registers that the change adds are listed in the table below.

===================  ====================  ========  ==============================
Unit                 Register              Clock     Reset value
===================  ====================  ========  ==============================
AHB slave            ``relu`` (CTRL[3])    ``hclk``  0, synchronous, fabric reset
Configuration CDC    ``shadow[233]``       ``hclk``  none, like the whole shadow
Configuration CDC    ``core_config[233]``  ``clk``   0 (``CONFIG_RESET``), core
                                                     reset
===================  ====================  ========  ==============================

The configuration word grows from 233 to 234 bits. The four ``result``
registers keep their names and widths, and only their input changes to
``(relu && next[7]) ? 0 : next``, where ``next`` is the base revision's rounded
and clamped byte. Every register of the base revision thus keeps its name and
position, so the layout change, made by hand on spare cells, can be proved
equivalent to the patched RTL register by register.


5. Floorplan
============

5.1 Partition
-------------

The partition is a 1.5:1 rectangle at 48% utilization (all instance area over
core area). Its outline is derived from the planned contents, as shown in the
table below.

================================================  ==============
Item                                              Area (um2)
================================================  ==============
26,000 cells at about 0.12 um2, a count that      3,120
includes about 2,900 hold delay cells (an
estimate, section 8.4)
4 banks of 16.72 x 32.40 um                       2,167
Instances                                         5,287
Core at 48%                                       11,014
================================================  ==============

A 1.5:1 rectangle of 11,014 um2 is 128.5 x 85.7 um, so the planned outline is
about 129 x 86 um.

Until RTL freeze the floorplan script sized the core from the synthesized
netlist instead, adding the area that later steps insert. The synthesis of
the frozen RTL gives the figures in the table below, and the core that they
gave is now fixed (section 10).

================================================  ==================
Item                                              Value
================================================  ==================
Cells after synthesis (5,005 flops)               30,384
Cell area                                         4,081.3 um2
Scan flop allowance (``SDFHx1`` for each flop)    364.9 um2
Port buffer allowance (348 ``BUFx4``)             35.5 um2
Hold buffer allowance (2,900 ``BUFx2``,           211.4 um2
an estimate)
Tap cell estimate                                 85.8 um2
Bank area                                         2,166.9 um2
Instance area                                     6,945.8 um2
Core                                              149.040 x 99.360 um
Die, with a 1.08 um margin                        151.200 x 101.520 um
================================================  ==================

The current RTL is thus about 17% over the planned cell count at 0.134 um2 a
cell, which gives a die about 17% larger in each direction than the plan. The
die is rounded up to a whole number of 0.432 um across and 2.16 um high, so the
mirrored copies at the top stay on the M5 tracks and the rows.

The two banks of each side stand in a column against the west and east core
edges, at the north end. The upper bank sits 24 nm below the core's top edge,
because each bank origin is kept on the 48 nm M4 grid, and the lower bank
stands 1.008 um (21 M4 pitches) below it. Read data bit 0 lies at the bank's
bottom edge, and its M4 wire needs that gap to keep its spacing to the bank
below. The column is 65.808 um high. The bank pins are on the left
edge of the macro, so the west column is mirrored (MY) and the east column is
upright (R0), and both face their pins towards the lanes in the centre. R0 and
MY keep the M4 pins on their tracks, which MX and R180 would not. Each column
has a 2 um halo and a 4 um keep-out on its pin side, where the 209 pins of each
bank drop to lower layers. The row shifters, lanes and crossbar fill the centre
and the space south of the banks, fed from the port rows.

All 348 signal ports are on the south edge on M5, one on every eighth track
(0.384 um), which spreads them over 133.2 um of the edge. Their order from
west to east is given in the table below. The scan pairs are spread along the
edge, pair i at (i + 0.5)/12 of the sequence, above the strip in which chain i
is stitched.

=====  ==============================================================
Group  Ports, bit 0 first
=====  ==============================================================
1      ``drn_addr``, ``drn_valid``
2      ``wgt_data[31:0]``, ``wgt_lane``, ``wgt_parity``, ``wgt_valid``
3      ``pix_data``, ``pix_slot``, ``pix_valid``, ``pix_word``
4      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
5      ``seq_clear``, ``seq_col``, ``seq_lanes``, ``seq_pass``,
       ``seq_row``, ``seq_valid``
6      ``wgt_data[63:32]``
7      ``drn_rdata``, ``drn_rvalid``
=====  ==============================================================

The drain ports thus sit at the two ends towards the bank columns, and the
clock and test controls in the middle, where the clock tree root and the scan
enable fan-out start.

The partition routes on M1 to M6. A third of the M6 tracks is kept free for the
top's pixel and drain buses, as horizontal bands with a routing blockage each,
which the partition abstract shows. The die height is cut into a whole number of
band periods near 8.64 um, each a multiple of three M6 tracks, and one third of
each period is blocked, with the bands centred on the die. The trial outline has
12 bands of 2.816 um (44 tracks) at a pitch of 8.448 um (132 tracks), which
reserves 528 of its 1,586 M6 tracks (33.3%). The pattern is
symmetric about the middle of the die, so the mirrored copies offer their bands
at the same heights.


5.2 Top
-------

The partitions stand two by two around a horizontal spine. Partitions 0 and 1
are placed in the north-west and north-east corners in R0, and partitions 2 and 3
in the south-west and south-east corners mirrored about the x axis (MX), so that
every port edge faces the spine. The channel between the west and east
partitions is 10.8 um wide, a whole number of sites and M5 tracks under the
12 um limit, and carries the top's supply straps and the clock and reset
repeaters.

The eight top SRAMs stand upright in one row across the spine. A FinFET process
allows only one gate direction, so a rotation by 90 degrees is never used, and
only R0 and MY are used because they also keep the M4 pins on track. The pins
are on the left edge in R0 and on the right edge in MY, so a channel's tile
buffer and kernel store face each other with their pin edges across a 12.96 um
feed gap. The row is given in the table below, from west to east.

========  ===============  ========  ===========  ========================
Position  Macro            Channel   Orientation  Vertical place
========  ===============  ========  ===========  ========================
1         tile buffer      0         MY           full height
2         kernel store     0         R0           top of the row
3         tile buffer      2         MY           full height
4         kernel store     2         R0           bottom of the row
5         kernel store     3         MY           bottom of the row
6         tile buffer      3         R0           full height
7         kernel store     1         MY           top of the row
8         tile buffer      1         R0           full height
========  ===============  ========  ===========  ========================

The west pair of channels (0 and 2) is centred under the west partitions and
the east pair mirrors it. Each kernel store leans towards its own partition,
leaving room for logic on the far side. The row is 8 x 16.72 = 133.8 um long,
and every SRAM and partition has a halo of 1.08 um (4 rows). The spine height
is derived in the table below.

================================================  ==========
Item                                              um
================================================  ==========
Tile buffer, upright                              84.00
Halo above and below, 4 rows each                 2.16
Logic band facing each partition row, 24 rows     12.96
each
Sum                                               99.12
Spine, on the 0.27 um row grid                    99.36
================================================  ==========

The bands hold the registers and repeaters of the partition interfaces and of
the drain path. The spine is also made no lower than the height at which the
top's own logic fills half of the rows in spine and channel. With the current
trial that logic is 4,237 um2 against 21,712 um2 of rows (19.5%), so the SRAMs
set the height.

The die is two partition widths plus the channel wide, and two partition heights
plus the spine high, with a margin ring of 0.864 um across and 1.08 um upright.
The resulting outlines are given in the table below.

======================================  ===================  ===================
Partition die (um)                      Top core (um)        Top die (um)
======================================  ===================  ===================
Planned, on the grid, 129.60 x 86.40    270.00 x 272.16      271.73 x 274.32
Current trial, 151.20 x 101.52          313.20 x 302.40      314.93 x 304.56
======================================  ===================  ===================

All top pins are on M7, on every second track and clear of the supply straps.
The load port lies on the north edge west of the centre line and the store port
east of it, and both buses cross partitions 0 and 1. On the south edge the
clock, reset and test pins lie on the centre line over the channel, with the
AHB-Lite slave and the ``hclk`` scan chain to the west and ``start`` and
``done`` to the east. The scan pins of partitions 0 and 2 lie under the centre
of the west partitions and those of 1 and 3 under the east ones, and each of
the top's nine ``clk`` chains has its pins under its own ninth of the width.
Port buffers of pins over a partition are placed at the spine edge straight
above or below their pin. The top routes on M1 to M7.


5.3 Cell counts
---------------

The planned counts of 26,000 placed cells a partition and 16,000 in the top's
own logic were set before any trial synthesis. Both are corrected to what the
current RTL gives, about 30,500 cells a partition and 26,300 in the top after
synthesis, and about 33,000 and 32,000 placed. The locked sign-off settings
are not changed. Their size checks count logic cells without buffers and
ties, 28,397 in the partition and 24,189 in the top, and both pass.

The counts by unit below are printed by the layout picture scripts
(``flow/part/image.py`` and ``flow/top/picture.py``) for the synthesized and
the final databases of runs 010 (build C) and 011 (build B). A cell belongs
to the unit of its instance name. Synthesis drops the names of most gates
outside the kept modules, and such a gate is given the unit of the nearest
named cell that it drives.

The partition synthesizes to 17% more cells than planned because the strip
width stays at 8 for throughput (run 001), and its outline was fixed from
the count of the frozen RTL (section 5.1). Its units are counted in the
table below.

===============================  ===============  ==========  ==========
Partition unit                   After synthesis  Registers   Placed
===============================  ===============  ==========  ==========
Lanes (4)                        19,171           2,000       18,315
Row shifters (2)                 5,775            1,232       5,598
Bank logic (4)                   4,046            1,340       4,189
Crossbar                         775              112         735
Port rows                        653              309         1,423
Clear and drain                  72               12          80
Hold buffers                                                  2,322
Clock tree                       1                            360
Unattributed                     25                           20
Total                            30,518           5,005       33,042
===============================  ===============  ==========  ==========

The top's own logic comes to 26,234 cells after synthesis and 32,003 placed,
twice its plan. The plan was not broken down by unit, but two of its parts
are known. It allowed about 1,050 cells a requantizer (review finding R13)
and about 4,200 hold buffers (section 8.4). The placed cells of run 011 are
set against these parts in the table below.

===============================  ================  ==========
Part of the top                  Plan              Run 011
===============================  ================  ==========
Requantizers (4)                 about 4,200       13,910
Hold buffers                     about 4,200       4,593
Other logic                      7,600, the rest   11,777
Clock tree and port buffers      none              1,723
Total                            16,000            32,003
===============================  ================  ==========

The top's units are counted in the table below.

===============================  ===============  ==========  ==========
Top unit                         After synthesis  Registers   Placed
===============================  ===============  ==========  ==========
Requantizers (4)                 14,601           804         13,910
Pixel feed                       2,996            823         2,951
Store port                       2,922            1,173       2,885
AHB slave, configuration CDC     2,529            741         2,219
Sequencer                        1,383            318         1,376
Weight feed                      1,100            323         1,116
Load port                        373              141         764
Drain capture                    286              264         290
Reset synchronizers              22               7           23
Hold buffers                                                  4,593
Clock tree                                                    1,290
Port buffers                                                  433
Unattributed                     22                           153
Total                            26,234           4,594       32,003
===============================  ===============  ==========  ==========

The requantizers take 56% of the synthesized logic, about 3,650 cells each
against the 1,050 allowed. Each holds a radix-4 Booth multiplier of the
33-bit biased sum by the 16-bit scale, whose carry-save rows are kept at the
full 49 bits, the 49-bit carry-propagate add, the rounding and clamp masks
for shifts of 0 to 63 (section 4.4), and 201 pipeline registers. The trial
synthesis of run 004 gave about 3,200 cells for one requantizer alone.

The other units exceed the rest of the plan because they hold data in flight
in registers. The store port holds two 512-bit groups and the 128-bit beat on
the port (1,152 registers). The pixel feed holds the 128-bit word sent to
each partition and the upper 64 bits kept for strips at pixel 8 (768
registers). The register set of 233 bits is held three times, in the AHB
registers, in the shadow words held for a copy and in the core's copy
(section 4.5).

After placement the flow adds 4,593 hold buffers, 1,290 clock tree cells and
433 port buffers. The hold buffers are close to the estimate in number, but
most of them serve the scan shift paths rather than the SRAM inputs (section
8.4). The corrected plan of the top is therefore about 26,300 cells after
synthesis and 32,000 placed.


5.4 Spare cells
---------------

Both levels carry groups of spare cells, so that a change found after the
base layers are made can be wired in metal and vias alone. Each group holds
the cells listed in the table below, in LVT like the logic around it. The
gates' inputs are tied to the group's own TIELO cell and their outputs are
left open. The TIEHI cell gives a logic one to a gate that is taken into use.

=================  =====================  =======  ======================================
Role               Cell                   Count    Use in a change
=================  =====================  =======  ======================================
Inverter           INVx2                  2        inversion, polarity of a flop's QN
NAND, NOR          NAND2x1, NOR2x1        2 each   any function, with the inverters
AOI, OAI           AOI21x1, OAI21x1       1 each   and-or logic, NAND2 with one input low
AO, OA             AO21x1, OA21x2         1 each   AND2, OR2, or a mux with a NOR2
XOR                XOR2x1                 1        compare, parity
Buffer             BUFx2, BUFx4           1 each   repeater, hold delay
Tie                TIELOx1, TIEHIx1       1 each   the group's own constants
Flop               SDFHx1                 0 or 1   a register, in groups that serve them
=================  =====================  =======  ======================================

The groups are created after global placement, beside the logic that the
placer has put in place, and are legalized with the rest of the cells at
placement. From then on they are fixed. The gates carry dont_touch. The
flops do not, because a dont_touch flop stops the clock tree builder. A
spare flop is the design's scan flop: its D is tied low, its clock pin is on
the clock net of the nearest register of its hot spot, and the scan stitching
puts it in a chain like any other flop, so the chain checks and the scan
shift simulation hold for it too. No spare flop has an asynchronous reset,
since the design's resets are synchronous and a reset is made with a spare
gate.

The groups are placed in two passes. First come the hot spots, the logic
that a late fix most likely touches, with groups at the k-means centres of
their placed cells. Then coverage groups are added, each where it brings the
most row points within the reach of a group, until no row point is farther
than 1.2 times the reach from one. Sites within 6 um of an SRAM are left out,
so that no group blocks a memory's pin access, and the bank keep-outs are
placement blockages. The plan of each level is given in the table below.

=====================  ====================================  ====================================
Item                   Partition                             Top
=====================  ====================================  ====================================
Hot spots              logic of each bank (forwarded add     output stage of each requantizer,
                       and write), 3 groups a bank           AHB-Lite slave, configuration
                                                             crossing (2), sequencer, store port
Spare flops            8, two a bank, on the gated datapath  6 on ``clk`` (requantizer outputs,
                       clock of the bank registers           sequencer, store port), 3 on ``hclk``
                                                             (AHB-Lite slave, crossing)
Reach                  21 um                                 25 um
Groups                 21                                    24
Spare cells            323                                   369
=====================  ====================================  ====================================

The partition's groups come to about 1% of its placed cells. The top's spine
is used to only about a fifth, so coverage sets its count there, at about
1.2% of its placed cells. The partition's spare flops sit on the banks' gated
clock because its only free registers are the port rows along the south edge.
Spare flops hung on that tree from all over the core lengthened it, which in
the first build cost 300 more hold buffers on the port inputs and put the
tile power over its goal. At the top the AHB-Lite slave and the
configuration crossing are clocked by ``hclk`` and the requantizers, sequencer
and store port by free ``clk`` leaves, so each change there finds a spare
flop on its own clock.

A change takes a spare of the type it needs, nearest first and, for a
register, on the register's own clock. A register that sits behind a clock
gate becomes a free-running spare flop with a spare mux under the gate's
enable. Logic with no spare of its type is rewritten in the types that the
groups hold. The flow checks the spares at every stage from placement on
(``tools/check_spares.py``): their count, masters, places, ties and clocks
must equal those recorded at insertion and legalization.


6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks and their margins are given in the table below. OCV is applied as a
5% derate (0.95 early, 1.05 late) on cells and nets. The SRAM arcs, which come
from typical-only views, carry 10% in its place.

=======  =====  ===========  ===============  ==============
Clock    Mode   Period       Setup margin     Hold margin
=======  =====  ===========  ===============  ==============
clk      func   943 ps       28 ps            8 ps
hclk     func   2,500 ps     75 ps            8 ps
clk      shift  10,000 ps    28 ps            8 ps
hclk     shift  10,000 ps    75 ps            8 ps
=======  =====  ===========  ===============  ==============

``clk`` and ``hclk`` are asynchronous. Each crossing ends in a two-flop
synchronizer or on data held stable by a synchronized handshake. Its delay is
bounded to one core period (943 ps) with ``set_max_delay -ignore_clock_latency``,
and only its hold check, which has no meaning between unrelated edges, is
dropped.


6.2 Resets
----------

Each domain has its own reset synchronizer, which asserts asynchronously and
releases synchronously on its own clock, through four flops for ``clk`` and two
for ``hclk``. The four stages hold the core in reset for at least four cycles,
which the partitions need. The synchronized core reset is registered once more
before it leaves for the partitions, which register it again at their ``rst_n``
port. Both synchronizers are bypassed by ``test_mode`` so that the reset nets
are driven from the pins in test. Every flop outside the synchronizers uses a
synchronous reset or none.

A core reset alone abandons the running tile, clears STATUS.BUSY for an AHB tile
that was running or already sent to the core, holds the load, store and
handshake ports idle and invalidates the core's configuration copy. After
release no start is taken until a fresh copy of the whole register set has
arrived. A fabric reset alone returns the AHB registers to their reset values,
which are copied to the core once it is idle, so the running tile finishes with
the configuration it started with. Section 8 of the interface specification
gives both cases port by port.

The synchronized reset is ORed into the enable of every clock gate with reset
flops behind it (section 6.5), so every gated register is clocked while reset is
held. Without this a gated partition reset in the middle of a clear would keep
its clear state and resume it at the next start.


6.3 Modes
---------

The design is timed in two modes. In ``func`` both test controls are held at 0
by case analysis, and in ``shift`` both are held at 1 and both clocks run at
10 ns. The constraint files serve both modes through the Tcl variable
``SIGNOFF_MODE``.


6.4 Scan
--------

The design is full scan with the ASAP7 ``SDFHx1`` flop. Chains are stitched by
location after placement, one set of chains for each clock domain, at about 400
flops a chain, and from release 1.2 dealt out again on the built clock tree
before timing repair (``SCAN_ORDER = tree``, ``flow/common/scan_order.tcl``):
the leaves of each clock are cut west to east into runs of equal flop count,
one a chain, and within a chain the leaves are taken latest first and the
flops of a leaf by a nearest-neighbour path, so that no shift hop is captured
by a later leaf than launched it. The ports keep their bits and the chains
their lengths. Release 1.1 kept the order by location. Each partition has 12 chains, and the top has 10 of its own (9 on
``clk`` and 1 on ``hclk``), which gives 4 x 12 + 10 = 58 scan ports. The chains
of partition p use scan port bits 12p to 12p + 11, and the top's own chains use
bits 48 to 57, with bit 57 on ``hclk``. The trial synthesis has 5,005 flops in a
partition, 417 or 418 a chain, and about 500 on the top's ``hclk`` chain. Chain i
of a partition covers the i-th twelfth of its flops by x (by leaf from release
1.2), running north on the west half of its strip and back south on the east
half in the order by location.

The flops of the two reset synchronizers are left out of the chains, because
ASAP7 has no scan flop with an asynchronous reset.


6.5 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper.
Their test enable is ``scan_en`` or ``test_mode``. The gated groups are listed in
the table below.

=========================  ===================================  ====================================
Gate                       Registers                            Open while
=========================  ===================================  ====================================
partition datapath (1 a    row shifters, lanes, crossbar,       any port activity or clear, and 11
partition)                 clear and drain, bank flops and      cycles after it, so every valid flop
                           the four SRAM clocks                 is zero when the gate closes
lane weight sets (8 a      the even and the odd weight set of   a weight word for that lane and
partition)                 each lane, 64 flops each             parity arrives
load data (1)              the beat register of the load port   a beat is taken
pixel feed (1)             the upper half of the last word      a tile buffer word is read
                           read, for strips at pixel 8
drain capture (4)          the drain word of a channel          a drain word arrives
requantizers (4)           one channel's requantizer            the tile drains
store port (3)             assembly, beat queue and             a result, a group move or a beat
                           ``st_data``                          load
configuration copy (1)     the core's copy of the registers     a copy is taken
configuration shadow (1)   the ``hclk`` words held for a copy   a copy is sent
=========================  ===================================  ====================================

Every enable except that of the configuration shadow includes the synchronized
reset of its domain (section 6.2). The shadow has no reset, and a fabric reset
must not change it while the core may be copying it. The partition's port flops
and its reset flop run on the free clock.


6.6 Clock trees
---------------

Both levels keep the tree builder's leaves, clusters of at most 30 register
clock pins on a ``BUFx12``, and cut every leaf wider than 30 um into parts of
their own, because a leaf of 81 um saw 66 ps of slew at TT against the 60 ps
limit. Everything above the leaves is rebuilt by the flow from the positions
of the leaves, so that each clock path is as short as the floorplan allows.

In the partition the clock pin sits in the middle of the south edge. It
drives one ``BUFx24``, which feeds the nine clock gates and a head buffer of
the free registers. Each gate drives a ``BUFx24`` at its own place. The
datapath gate's leaves are grouped twelve at a time by location, and each
group is driven by a ``BUFx24`` at its centre, so a datapath register sits
four buffers and the gate after the pin, where the builder's halving tree
had seven.

In the top the clock pin is on the south edge over the channel. It drives a
``BUFx24`` root and the partitions' branch, a ``BUFx12`` at the middle of the
spine with one ``BUFx12`` driver just outside each partition's clock pin.
From the root a trunk of ``BUFx24`` repeaters, one every 75 um, runs up the
channel to the middle of the spine. There the free registers' head buffer
drives four ``BUFx24`` drivers, each over groups of twelve leaves, and the
clock gates are fed through drivers of four gates each. ``hclk`` is built
the same way from its own pin. The SRAM clock pins hang on the register
leaf nearest to each pin, since the SRAM views have no internal clock
latency.

Each branch, the free registers or one clock gate, is padded at its head
with ``BUFx12`` cells until its mean register arrival at SS lies within
12 ps of the latest branch. At the top the floor is the arrival at the
partitions' registers, which is the arrival at their clock pins plus the
internal insertion delay of the partition's Liberty.

The targets are a register skew of 5% of the core period (47.2 ps), the
allowance that sign-off gives the port registers, and an insertion delay of
300 ps at most. The 5% early and late derates cost about a tenth of the
clock latency that a launch and a capture do not share, and a path between
the top and a partition shares only the clock pin, so 300 ps keeps that cost
near the 28 ps setup margin. The top cannot meet the insertion target: its
registers must meet the partitions' registers, which lie about 230 ps (the
partition's mean internal latency at SS) after a partition clock pin that
the branch reaches some 140 to 230 ps after the top's clock pin. The
results are given in runs 015 and 016.


7. Power
========

The partition's grid uses the M1 and M2 rails, vertical M5 straps of 0.12 um at
a 5.4 um pitch, and horizontal M6 straps, which are the partition's supply pins.
Each VDD and VSS pair of 0.288 um M6 straps lies in the middle of the free
stretch between two reserved bands, at the band pitch (8.448 um in the trial
outline). The top adds
M5 and M6 straps at a 5.4 um pitch in the spine and channel, and vertical M7
straps of 0.544 um over the whole die, VDD and VSS 5.4 um apart at a 10.8 um
pitch each. The M7 straps are the top's supply pins, and V6 arrays join them to
the partitions' M6 supply pins and to the spine's M6 straps.

The static IR drop limit of 3% per rail is shared between the two levels,
because a cell in a partition sees the drop of its own grid on top of the drop of
the top's grid. Each level gets 1.5%, about 9.5 mV at 0.63 V. The macro powers of
the analysis are listed in the table below.

=====================  ======  ===========  ==============
Macro                  Count   Power each   Total
=====================  ======  ===========  ==============
``sram2p_128x64_bm``   16      3.0 mW       48 mW
``fakeram_256x128``    4       4.0 mW       16 mW
``fakeram_256x64``     4       2.5 mW       10 mW
=====================  ======  ===========  ==============

A partition thus carries 12 mW of macro power and the top 26 mW.


8. Sizes and margins
====================

8.1 Cycle count of a 31 x 31 tile
---------------------------------

The cycle count of one four-channel tile with a 31 x 31 kernel and a 32 x 32
output, with its inputs and kernels loaded, is derived in the table below. It
is counted from the edge at which ``start`` is sampled high to ``done``.

==============================================  ==========
Step                                            Cycles
==============================================  ==========
Clear, 128 words a bank in parallel             128
32 overlapped passes, (35 + 31 x 32) rows of    32,864
32 columns
Drain, 512 words a channel, one every other     1,024
cycle
Pipeline fill, pass changes and store           at most 484
handshakes
Start to done                                   at most 34,500
==============================================  ==========

The testbench's workload run measured 34,076 cycles on the current RTL, 424 under
the limit, which leaves 60 cycles for fill, pass changes and handshakes.

The first item may follow the clear pulse by 124 cycles rather than 128, because
the last zero writes are forwarded (section 3.4). A pass alone takes H + 3 = 35
rows, and each of the 31 later passes adds 35 - 3 = 32 rows because of the
overlap, so the passes take 1,027 rows. The statement of work's figure of about
32,000 cycles is the padded tap count, 32 x 32 taps for each of 32 x 32 outputs
and four channels at 128 MACs a cycle, which is 32,768. In general a tile takes (H + 3) + (P - 1) H rows with overlap
and P (H + 3) rows without, each of W cycles, and a drain of 16 H ceil(W/16)
cycles. Tiles of width 16 or more take at most this count plus 69 cycles for
fill, pass changes and handshakes, and 128 more when the clear runs (record
027). Narrower tiles can take longer, because a row cannot start before the
pixel feed has fetched it.

Eight requantizers, two a channel, would drain one word a cycle and save 512
cycles. A trial synthesis of the top with eight came to about 33,000 cells
against the 32,000 allowed, so the top has one a channel, which the limit still
allows.

The count holds for a strip width of 8. A 64-bit kernel word holds exactly eight
weights, so widths of 9 and 10 would need a packed kernel layout, and widths of 6
and 7 would need 6 and 5 strips for a 31 x 31 kernel. The testbench prints
``FIGURE tile31_cycles N`` for this case, and the limit is 34,500.

In the ECO revision the tile starts without the clear (section 4.3). The passes
and the drain do not change, and the count is derived in the table below.

==============================================  ==========
Step                                            Cycles
==============================================  ==========
Clear                                           0
32 overlapped passes, (35 + 31 x 32) rows of    32,864
32 columns
Drain, 512 words a channel, one every other     1,024
cycle
Pipeline fill, pass changes and store           69
handshakes, as measured
Start to done                                   33,957
==============================================  ==========

The workload run of the ECO revision's testbench measured 33,957 cycles (run
013), 543 under the limit and 119 fewer than the base revision. The first item
no longer waits for the clear but for the first weights and pixel rows, which
are otherwise fetched during the clear, so fill, pass changes and handshakes
take 69 cycles against 60. With CLEAR_ON_START left at 1 the same run measured
34,076 cycles, as in the base revision. That testbench prints the count without
the clear as ``FIGURE tile31_cycles N`` and the count with it as ``FIGURE
tile31_clear_cycles N``, and the limit of 34,500 applies to both.


8.2 Partition port budget
-------------------------

Every partition port is registered inside, so a boundary path is one flop, the
top's wiring and one flop. The partition's constraints give 55% of the period to
the outside, as derived in the table below.

===========================================  =========
Item                                         ps
===========================================  =========
Period                                       943
Setup margin                                 28
Outside the partition, 0.55 x 943            519
Inside the partition, 943 - 519 - 28         396
===========================================  =========

An input path inside the partition (port wire, buffering and the port flop's
setup) and an output path (clock to output of the port flop and buffering to the
pin) must each fit in 396 ps. The top's flop and wiring on the other side get
519 ps, and the two parts add up to the usable 915 ps of a flat path.


8.3 Top port budgets
--------------------

The external delays of the top's ports leave the internal budgets given in the
table below.

=================  =========  =============  ============  ===============
Ports              Period     External       Margin        Inside
=================  =========  =============  ============  ===============
``ld_``, ``st_``   943 ps     425 ps         28 ps         490 ps
``start``,         943 ps     380 ps         28 ps         535 ps
``done``
AHB-Lite           2,500 ps   1,000 ps       75 ps         1,425 ps
=================  =========  =============  ============  ===============

An input must reach its first flop, and an output must leave its last flop,
within these figures, including the input buffer and the wire to the pin. The
``ld_`` and ``st_`` pins sit on the north edge, a partition height away from the
spine. The load port registers each beat once and writes it at the next edge,
so the crossing to the SRAMs in the spine falls in the cycle after the port
register, which must therefore be placed near the pins.


8.4 Hold buffers
----------------

The SRAM views give a 50 ps hold time at every corner (an estimate, since the
views are typical only), to which the 8 ps hold margin and the clock skew between
the launching flop and the macro are added. A flop next to the macro covers only
part of this with its clock to output, so three to five delay cells are needed on
each SRAM input. The count is derived in the table below at five cells an input.

===============================  ======  ======================  =======
Macro inputs                     Count   Inputs                  Cells
===============================  ======  ======================  =======
Bank (2 enables, 14 address,     4       144 each, 576 in all    2,880
64 data, 64 mask)
Tile buffer (ce, we, 8 address,  4       138 each, 552 in all
128 data)
Kernel store (ce, we, 8          4       74 each, 296 in all
address, 64 data)
Top total                                848                     4,240
===============================  ======  ======================  =======

About 2,900 cells a partition and 4,200 in the top were counted in the cell
estimates and in the partition outline. The delay chains are sized from the
clock skew actually built, not set to a flat five cells. Hold is repaired
with the test controls free, so the shift path from each scan flop to the
next is repaired as well, and these paths take the largest share. The
routed partition of run 010 holds 2,322 hold buffers and the top of run 011
holds 4,593. A trace of each final database, forward from every hold buffer
through buffers and inverters, gives the ends listed in the table below.

=====================  ===========  =========  ===========  ========  ======
Level                  Scan inputs  Register   SRAM inputs  Mixed or  Total
                       only         data                    logic
=====================  ===========  =========  ===========  ========  ======
Partition (run 010)    1,201        1,049      28           44        2,322
Top (run 011)          3,189        392        654          358       4,593
=====================  ===========  =========  ===========  ========  ======

The register data ends of the partition are mostly its port input registers,
and the bank write data needs no chain because every write data path runs
through the add. Both findings and the worst add-cycle path are recorded in
run 007.

Release 1.2 orders the chains on the built tree (section 6.4), which takes
most shift hops off the hold repair. The release builds hold the counts in
the table below (runs 019 and 021); the goal of release 1.2 is at most half
of release 1.0's at each level, counted by ``tools/check_targets.py``.

=====================  ===========  =========  ===========  ========  ======
Level                  Scan inputs  Register   SRAM inputs  Mixed or  Total
                       only         data                    logic
=====================  ===========  =========  ===========  ========  ======
Partition (run 019)    1,200        913        0            786       2,899
Partition (run 021)    120          880        0            73        1,073
Top (run 019)          2,967        1,555      479          650       5,651
Top (run 021)          263          1,458      624          297       2,642
=====================  ===========  =========  ===========  ========  ======

Here register data counts port input registers too, and mixed counts the
buffers that lead to a scan input and to logic.


9. Verification
===============

9.1 Testbench
-------------

The testbench runs on the top with the partitions as RTL and checks every
partition where it stands. The reference model writes the test vectors, and
every store beat of every tile is compared with the model word for word. The
model is itself checked against a direct nested-loop convolution on 40 random
tiles, a check that fails when a fault is planted in the model's masking or
rounding. A run is chosen with ``+test=NAME``, and ``done`` must be sampled high
exactly at the second edge after the final beat of a pin-started tile. The
forwarding of section 3.3 is also checked by assertion in the bank. The runs are
listed in the table below with the review findings that they cover.

==============  ==========================================================  ========
Run             Content                                                     Findings
==============  ==========================================================  ========
workload        one 31 x 31 tile of 32 x 32 outputs with inputs and         R9
                kernels loaded, prints ``tile31_cycles``, activity for
                power
kernels         K = 0 to 5, 7, 8, 9, 13, 16, 17, 24, 25 and 31 on both      R2, R4
                kernel sets, then new tile data and a reloaded kernel
                set through the same buffers. Kernel rows K and up hold
                random data
shapes          heights 1 to 9, 12, 28, 29 and 32 with and without          R14, S5
                overlap, width 7 against 8, widths 15 to 32 across store
                blocks, widths 1, 2 and 3 at heights 9 to 32
                (forwarding at distances 1, 2 and 3)
back_to_back    pin tiles with no AHB access between them, ``start``        R3, S1
                held past ``done``, tiles with the clear off and on,
                K = 0 without clear over a larger tile
requant         ties both ways at shifts 1 to 15, clamps at both ends,
                sums past the int32 range, scales 0 and 65535, shift 63
backpressure    load gaps, random and stopped ``st_ready``, the other
                kernel set loaded during a tile, waits on the tile
                buffer and the active set, selects 6 and 7 dropped, a
                260-beat burst that wraps
ahb             reset values, reserved bits, read after write, unmapped     R8
                offsets, IDLE and unselected transfers, CONFIG_PENDING
                and BUSY in the transfer after the write, no ``done``
                for an AHB tile, a write during a tile used next time
config_race     16 single-register writes from 4 ns before to 22 ns         R5
                after a pin request, each tile equal to the old or the
                new set wholly
ownership       pin request during an AHB tile, AHB start during a pin      S1
                tile, a waiting pin request blocking a copy, START
                while BUSY, a request held through a core reset
core_reset      core reset alone 0 to 24 ns after CTRL.START with the       R6, S2
                core idle (BUSY falls each time), during an AHB tile,
                mid-clear followed by a width-1 tile, with a beat
                waiting on ``st_ready`` and mid-burst, with a start and
                a load beat in the first cycle after release
start_reset     a request raised during a core reset, in the first          R7, S1
                cycle after release, and together with the reset. A
                request held through a reset 3 to 300 cycles into its
                tile with a burst into a tile buffer or the tile's
                kernel set shown at or before the release (no beat
                moves before the tile completes, which equals its
                record). ``start`` held 600 cycles past ``done`` over a
                core reset 0 to 6 edges after it (no tile is taken)
ahb_reset       fabric reset alone during a tile and during reads, a        S2, S4
                write in the first cycle after ``hresetn`` rises, reset
                values copied after the running tile
==============  ==========================================================  ========

On the current RTL all twelve runs pass, 174,618 core cycles in all, and the
workload run prints ``FIGURE tile31_cycles 34076``. In the ``config_race`` run
eight tiles used the old set and eight the new one.

The ECO revision's testbench is the base testbench with a patch, run on the
patched partition RTL. It reads results that the model writes for the ECO
revision, in which the first update of each accumulator in a tile starts from
zero, so every tile without the clear expects its own sums alone. The runs
that the patch extends are listed in the table below.

==============  ==========================================================  ========
Run             Added in the ECO revision                                   Findings
==============  ==========================================================  ========
workload        the 31 x 31 tile with the clear, which prints               R9
                ``tile31_clear_cycles``, then again without it over the
                sums of the first, which prints ``tile31_cycles``
shapes          a 32 x 32 tile, then tiles of width 1 (K = 13) and width    R1
                2 (K = 9) at height 32 without the clear over its sums
back_to_back    the existing pin tiles without the clear and with no AHB    R3
                access between them, each expecting its own sums
core_reset      core reset in pass row 6 of pass 0 of a tile without the    R6
                clear, then the same tile again
==============  ==========================================================  ========

On the patched RTL all twelve runs pass, and the workload run prints
``FIGURE tile31_clear_cycles 34076`` and ``FIGURE tile31_cycles 33957`` (run
013). The same testbench fails five runs on the base revision's RTL, and fails
both narrow tiles of ``shapes`` on a partition that decodes pass 0 at the bank
from the pass number at the port (run 013).

The metal-only revision's testbench is the base testbench with a patch, run on
the patched top RTL with the base partition. The sign-off bench takes at most
twelve runs, so the ReLU tiles extend the ``requant`` run instead of forming a
run of their own. Their results are written by the model's metal revision to a
file of their own, which the testbench reads into its result array from word
12,288, above the base revision's records. The runs that the patch extends are
listed in the table below.

==============  ==============================================================
Run             Added in the metal-only revision
==============  ==============================================================
requant         tiles with RELU set: K = 7 over 32 x 32 outputs, K = 31 over
                6 x 10 and K = 0 over the banks that the K = 31 tile left,
                with results on both sides of zero and in both clamps, then
                ``rq_base`` again with RELU cleared
ahb             CTRL reads 0x0000_000C right after 0xFFFF_FFFC is written,
                then RELU is cleared and read back
ahb_reset       RELU set before the fabric reset reads 0 after it, and the
                next tile runs without the ReLU
==============  ==============================================================


9.2 Scan shift simulation
-------------------------

The scan shift simulation runs on the netlist written from the final database
of each level (``make check-scan``). At the top, the partition's own netlist
is placed in each of the four partitions. The netlist is simulated in Icarus
without delays, with cell models made from the functions in the kit's
Liberty files and with the project's memory and clock gate models. Both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` high and both resets
inactive, and a random pattern is shifted into every chain for the length of
the longest chain plus 300 cycles. A chain passes when its output repeats
its input after exactly the number of flops in the flow's chain report, true
or inverted as its number of ``SDFHx1`` stages gives. The chains together
must hold every scan flop of the netlist.

The simulation covers the stitching, the clock gates in test and the chain
lengths. It does not cover capture cycles, fault coverage or the timing of
the shift paths, which the sign-off timing of the ``shift`` mode covers. The
flops of the two reset synchronizers are not in any chain (section 6.4).
The results of run 011 (build B) are given in the table below.

=============  ======  =======  ============  ======
Level          Chains  Flops    Shift cycles  Result
=============  ======  =======  ============  ======
Partition      12      5,005    718           pass
Top            58      24,608   801           pass
=============  ======  =======  ============  ======


9.3 Four-state simulation
-------------------------

The four-state simulation runs the RTL of the top with the project's memory
and clock gate models in Icarus (``make check-x``), which keeps the unknown
values that the two-state bench resolves. Every register and memory word
starts unknown, and both resets are held for 16 core cycles. Two pin-started
tiles follow, with the inputs, kernels and configuration of the records
``kn_k13`` (K = 13, 16 x 16 outputs) and ``kn_k7`` (K = 7, 32 x 32 outputs)
of bench run ``kernels``. Only the input rows and kernel rows that a tile
needs are loaded. The rows past them, and kernel rows K and up, stay
unknown, which is the case of review finding R4.

From the tenth core edge of the reset, and the fifth ``hclk`` edge for the
AHB outputs, the checks in the table below hold at every edge.

==========================  ================================================
Signals                     Check
==========================  ================================================
Core port controls          ``ld_ready``, ``st_valid``, ``st_last`` and
                            ``done`` never unknown
AHB outputs                 ``hreadyout`` and ``hresp`` never unknown
Partition drain             ``drn_rvalid`` never unknown, and ``drn_rdata``
                            without an unknown bit while it is high
Store data                  ``st_data`` without an unknown bit while
                            ``st_valid`` is high, and each beat equal to its
                            record
Beats of a tile             the count of the record (64 and 256), with
                            ``st_last`` on the last
==========================  ================================================

The drained words are checked as well as ``st_data``, because the
requantizer's clamp turns an unknown sum into a known byte in the RTL. The
check was seen to fail on each of the bad inputs in the table below, which
``make check-tests`` runs again.

==========================  ================================================
Bad input                   Result
==========================  ================================================
``+skip_reset``             no reset, control outputs unknown, 0 of 2 tiles
``+x_input=ld_data``        unknown load data, ``st_data`` and drained words
                            unknown
``+flip_pixel``             bit 7 of the first pixel of each channel
                            inverted, 4 beats of each tile differ from the
                            record
``XSIM_KERNEL_ROUNDED``     the sequencer's K rounded up to whole row groups,
                            so the lanes of kernel rows K and up send
                            updates, and every beat is unknown
No file list                could not run, reported as a failure
==========================  ================================================

On the current RTL the run passes in about 15 s, with all 320 beats equal to
their records. The run checks the RTL only. An unknown condition of an
``if`` takes the ``else`` branch in simulation, so an unknown value can be
hidden behind a condition. The netlist is simulated from random and all-ones
starts by the sign-off gate-level check instead. One reset, two kernel sizes
and the pin start are run, and neither a reset during a tile nor an AHB
start is.


10. RTL freeze
==============

The RTL was frozen at commit 5ec69cf. The changes made since are listed at the
end of this section.
The first full pass through routing, GDS and the sign-off runs of both levels
(run records 008 and 009) called for no RTL change: the partition met setup
at SS and hold at FF after routing, and the misses that remain are in the
flow, the layout and the constraints, not in the logic. The ports of both
levels, the twelve-run bench and the coverage and mutant results stand on
this RTL.

The partition outline is fixed from RTL freeze at the size that the first
synthesis of the frozen RTL gave (section 5.1):

==============================  ============================
Item                            Value
==============================  ============================
Core                            149.040 x 99.360 um
Die (1.08 um margin)            151.200 x 101.520 um
Aspect ratio                    1.500
Starting utilization            46.9% of the core (target 48%)
==============================  ============================

The flow takes the core as given (``CORE_WIDTH`` and ``CORE_HEIGHT``) and no
longer sizes it from the netlist, so the top's floorplan keeps its spine and
channels whatever later edits do to the partition's area.

A later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message and in the run record of the run that
follows it. The changes since freeze are listed in the table below.

=======================  ====================================================
Change                   Reason
=======================  ====================================================
Assertions of ``bank``,  The top's gate-level simulation in the sign-off
``crossbar`` and         run of record 009 stopped at time 0 on the bank's
``lane`` armed at the    forward-select assertion. The assertions were
first clock edge that    qualified by ``rst_n`` alone, which a register
sees the reset           drives, so from a random or all-ones start they
                         judged state that no reset had reached. No logic
                         changes (record 011).
Top: a pin request       Three faults of the top around a core reset. Beats
claims the tile's        moved into a held request's memories until its
memories at once, and    configuration copy arrived, a ``start`` held past
both kernel sets while   ``done`` over a core reset ran the tile again, and
no copy is valid.        the start-taken flag of the configuration crossing
``start`` is sampled     was read by two ``hclk`` registers, which a core
and ``armed`` kept       reset could leave with BUSY stuck at 1. The first
through a core reset.    two fail bench run ``start_reset`` on the RTL before
The start-taken flag     the change, the third fails the crossings check
is removed               without its allowance. The partition RTL is
                         unchanged, and the top is laid out again (record
                         027).
=======================  ====================================================

The ECO revision (section 3.5) leaves ``rtl/`` and the testbench as frozen, so
the base revision still builds from them. Its changes to the partition RTL and
to the testbench are patches in ``eco/``. ``make eco-rtl`` applies them to a
copy in ``build/eco``, and ``make eco-synth`` runs the partition's own
synthesis on the patched copy. The layout change is a script on the base
revision's routed partition, with the floorplan, macros, pins, power grid and
clock tree frozen, and at most 2% of the partition's cells moved. The top's RTL
and layout do not change.

The metal-only revision (section 4.6) is built the same way from the patches
in ``eco/metal``. ``make metal-rtl`` applies them to a copy in ``build/metal``,
and ``make metal-synth`` runs the top's own synthesis on it, which gives the
reference netlist for the equivalence proof of the layout change. The
partition RTL is the base revision's.
