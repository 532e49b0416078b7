.. ===========================================================================
.. design_review.rst    Galeras-DWC plan review findings
.. ===========================================================================

##############################
Galeras-DWC design review
##############################


1. Findings
===========

The plan was reviewed before design work by working concrete cases through it
step by step (areas and pin counts, budgets across boundaries and corners, clock,
reset and power plans, and the design's own hazards). Each finding below was
shown with its failing case and is fixed in the specification unless the table
says otherwise. R1 to R13 come from the first reading, R14 was found while the
bank timing was derived, S1 to S5 come from a second reading of the plan, and
M1 to M5 from the reading of the plan for release 1.3.

The findings, their fixes and the runs that cover them are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - ECO revision, width-1 tile of height 32. Lane 0's item of row 31 reaches
       the crossbar after the pass number at the port has moved on, so the
       first-update flag is lost and the previous tile's sum is added.
     - Pass 0 is decoded at the port register and the flag travels with each
       item to the bank, where it clears the forward selects. The base reads
       only the parity and lists the unread pass bits.
     - ECO-revision bench run ``shapes`` (width-1 and width-2 tiles of height 32
       without the clear over a 32 x 32 tile's sums), which fails on a partition
       that decodes pass 0 at the bank (run 013).
   * - R2
     - Serious
     - A second tile loaded into the same tile buffer, or a kernel set
       reloaded. The kit's fakeram models OR each write into the old word, so
       the results mix both tiles.
     - The memory generator writes overwrite models of both kit macros, and
       every simulation and sign-off entry names them.
     - Bench run ``kernels`` (a new image and a reloaded kernel set).
   * - R3
     - Serious
     - Two tiles started on the pin with no AHB traffic between them. With the
       clear left to software, tile 2 adds to tile 1's sums.
     - Every start clears the banks while CLEAR_ON_START is set, its reset
       value. The clear is counted in the cycle limit.
     - Bench run ``back_to_back`` (pin tiles with no AHB access between them), in
       both revisions. In the ECO revision the pin tiles without the clear each
       give their own sums.
   * - R4
     - Minor
     - 31 x 31 kernel, row group 7. Row 62 was never loaded, and a four-state
       run gives X in output row 31 although the kernel row is zero.
     - Every lane whose kernel row is K or more is masked and sends no update.
     - Bench run ``kernels`` (kernel rows K and up hold random data), and
       the four-state simulation (``make check-x``). After a reset from an
       unknown state it runs a tile with a 13 x 13 and one with a 7 x 7
       kernel, with the unneeded rows left unknown, and checks that no
       control output is unknown and that every store beat equals its
       record. It fails when the lanes of kernel rows K and up are let
       through (Galeras-DWC specification, section 9.3).
   * - R5
     - Serious
     - An AHB configuration write ends 100 ps before the core takes a start.
       Bits caught in their setup window settle either way.
     - The configuration is copied into the core domain by a toggle handshake
       while the ``hclk`` side holds it, and ``start`` loads only core flops.
     - Sign-off crossings check, and bench run ``config_race``.
   * - R6
     - Serious
     - ``rst_n`` asserted while a gated partition is mid-clear. The gate
       closes, the partition never sees reset, and the clear resumes at the
       next start over early pass-0 sums.
     - The synchronized reset is ORed into the enable of every clock gate in
       front of flops with a reset.
     - Bench run ``core_reset`` (reset mid-clear, then a width-1 tile, and in
       the ECO revision a reset in the first pass of a tile without the
       clear), and gate-level runs from random starts.
   * - R7
     - Minor
     - ``start`` pulsed in the first cycle after ``rst_n`` rises. The
       synchronizer still holds the core, the pulse is lost and the NPU waits
       for ``done`` forever.
     - ``start`` is a request held until ``done`` and taken when the core is
       idle and out of reset.
     - Bench run ``start_reset`` (also a request held through a core reset
       that cut its tile, with a burst into the tile's memories shown at the
       release).
   * - R8
     - Minor
     - Software writes the AHB start and polls status in the next transfer.
       Busy has not crossed back yet and reads idle.
     - STATUS.BUSY is set in the ``hclk`` domain by the start write and cleared
       by the synchronized completion.
     - Bench run ``ahb`` (status read in the transfer after the start).
   * - R9
     - Serious
     - One 31 x 31 tile. The plan's sum of 37,001 cycles exceeded its own
       limit, left out the 128-cycle clear, and carried the three-row lane
       stagger in every pass.
     - Consecutive passes overlap their stagger rows, with a second row
       shifter. The limit is 34,500 cycles with clear and drain counted.
     - Bench run ``workload``, held by the goal ``bench_tile31_cycles``.
   * - R10
     - Serious as raised, premise not upheld
     - A 40,000-cell partition in a fixed outline would start at 62%. The
       outline is set at RTL freeze from the measured area, so this cannot
       happen. The remark that widths 9 and 10 cost area without saving cycles
       stands.
     - The strip width is set at first synthesis to the value from 6 to 10
       nearest 26,000 placed cells, and the cycle limit is derived again if it
       is not 8.
     - First-synthesis cell count at the chosen width, in the run records.
   * - R11
     - Minor
     - The bank's 136 write and mask pins need 19.6 um, more than half of its
       32.4 um edge.
     - Read port in the lower 10.4 um, write port and mask in the upper
       19.6 um.
     - The memory generator's test of pin order and edge length, and the
       floorplan check of pin sides.
   * - R12
     - Minor
     - Hold at 50 ps on 144 inputs of each bank and 848 top SRAM inputs costs
       about 2,900 cells a partition and 4,200 in the top, missing from the
       estimates.
     - Counted in the estimates and the outline. Delay chains are sized from
       the clock skew actually built.
     - Hold-buffer count and worst add-cycle path of the first routed
       partition, in the run records.
   * - R13
     - Minor
     - Eight 33 x 16 requantizers are about 8,400 cells, thin against the
       top's 16,000.
     - One requantizer is synthesized early. If eight do not fit, the top uses
       one a channel, which the cycle limit still allows.
     - Trial synthesis of the top, which came to about 33,000 cells with eight,
       so the top uses one a channel and drains in 1,024 cycles. Bench run
       ``workload`` for the cycle count.
   * - R14
     - Serious
     - Width-3 tile. Lane r + 1 revisits (y, x) exactly 3 cycles after lane r,
       and its read falls on the edge of lane r's write, so it returns the old
       word and lane r's update is lost. The plan forwarded only distances 1
       and 2.
     - A third forward register, so distances 1, 2 and 3 are forwarded.
     - Bench run ``shapes`` (widths 1, 2 and 3), and the forwarding assertion in
       the bank.
   * - S1
     - Serious
     - ``done`` does not say whose tile ended. An AHB tile ends while the NPU
       waits for its own, the NPU takes its tile as finished, and a pin request
       still high in the ``done`` cycle starts a second tile.
     - ``done`` is given only for pin-started tiles, and BUSY is cleared only by
       AHB-started ones. A request is ignored after ``done`` until it is seen
       low, and a pin request waiting with an AHB start is taken first.
     - Bench runs ``ownership``, ``back_to_back`` and ``start_reset``
       (``start`` held past ``done`` over a core reset).
   * - S2
     - Serious
     - ``rst_n`` alone pulsed during an AHB tile. BUSY stays 1, and the core's
       configuration returns to reset values while the AHB registers keep
       K = 31 and the scales, so the next pin tile computes with the wrong
       configuration.
     - A core reset clears BUSY of a running or sent AHB tile and resets both
       ends of the handshakes. The whole register set is sent again after the
       reset, and no start is taken until it has arrived. A fabric reset alone
       also triggers a full copy.
     - Bench runs ``core_reset`` (also a core reset at 24 instants after
       CTRL.START) and ``ahb_reset``, and the sign-off crossings check.
   * - S3
     - Serious
     - The top SRAMs were rotated by 90 degrees to lie flat in a 74 um spine,
       which the FinFET process does not allow. Upright, a tile buffer needs
       84 um plus halos.
     - SRAMs take only R0, MX, MY or R180 (R0 and MY, which keep the pins on
       track). The eight stand upright in one row of 134 um, and the spine is
       99.36 um high, 84 um plus halos and two logic bands.
     - Floorplan check of macro orientation, and the top's placement and DRC in
       sign-off.
   * - S4
     - Serious
     - An AHB write in the first cycle after ``hresetn`` rises. The slave is
       still held by its reset synchronizer, the address phase is accepted on
       the bus and then dropped, and the write is lost.
     - The address phase is captured in flops without reset, and the data
       phase is held with ``hreadyout`` low until the synchronized reset has
       ended, for up to two cycles so that a late synchronizer release is
       covered too.
     - Bench run ``ahb_reset`` (write in the first cycle after ``hresetn``
       rises).
   * - S5
     - Serious
     - Width-1 tile of height 32 with overlap. Both live passes need a new
       input row every cycle, two words a cycle through one port. Width 2 with
       a strip at pixel 8 needs three words in two cycles.
     - Passes overlap only when H mod 4 = 0 and W >= 8, which leaves half of
       the tile buffer's read slots spare. Narrower tiles run without overlap,
       and the 32 x 32 count does not change.
     - Bench run ``shapes`` (widths 1, 2 and 3 at height 32, and width 8 at
       heights 4 and 28).

   * - M1
     - Serious
     - Release 1.3 plan. Spare flops placed and fixed before global
       placement with dont_touch. A dont_touch flop stops the clock tree
       builder, and fixed spares cannot sit beside logic whose place the
       global placer decides.
     - Spares are created after global placement with their inputs tied,
       and fixed once legalized. Gates carry dont_touch, flops do not. A
       project check on the spare name prefix holds their count, masters,
       ties, clocks and places after every later stage.
     - The check at every stage of run 024's partition and run 025's top
       builds (all pass), and ``tests/spares_check_test.py`` (a moved, a
       removed and an untied spare fail). Release run 026: the check passes
       on every stage and on the three final databases in ``make checks``.
   * - M2
     - Serious
     - A spare flop with its clock tied, off the chains, or with an
       asynchronous reset fails the check for unclocked registers, the
       floorplan check that every flop is a scan flop on a chain, the scan
       shift simulation and the reset rules. Their clock power counts against
       a partition with about 45 uW left.
     - Spare flops are the design's scan flops, on the clock tree and in the
       chains with D tied. Resets are made with spare gates. The partition's
       flops sit on the banks' gated clock, and their number was set from the
       measured power.
     - Tile power of run 024 (41.272 mW, goal 41.3), and run 025's
       development sign-off runs of both levels with spares (structure, gate
       simulation and power pass; top 220.3 mW, goal 220.5). The project's
       scan shift simulation with spares: run 025, section 6. Release run
       026: the same figures in sign-off runs with ``--release``, scan shift
       passes at both levels.
   * - M3
     - Serious
     - A fresh synthesis of the changed RTL diffed against the routed base
       copies cones several times the change, and RELU inside the
       configuration word renumbers some 200 register bits.
     - The patch is written by hand on named nets of the routed base
       (``flow/top/metal_eco.py``). RELU is the top bit of the configuration
       word. The resynthesized netlist is only the equivalence reference.
     - Equivalence of the harness top of run 024 against the changed RTL
       (pass), and of the metal-only top on run 025's base with spares
       (``equiv`` passes in its sign-off run, run 025, section 6), and again
       in release run 026 (``equiv`` 6 of 6, ``--release``).
   * - M4
     - Serious
     - The nearest free spare gives the hclk register of RELU a clk spare.
       The shadow and core-copy bits sit behind clock gates, and the crossing
       list names the RTL's shadow register.
     - Spare flops on both clocks at the top, matched by clock root. Gated
       registers become free-running spares with a spare mux (NOR2 and AO21)
       under the gate's enable. The spare shadow bit is listed as a
       qualified crossing under its own name.
     - Equivalence and frozen clock tree on the harness (pass). On run 025's
       base the stage puts the RELU bits on ``spare_g05_flop`` and
       ``spare_g04_flop`` (hclk) and ``spare_g03_flop`` (clk), and
       ``signoff/galeras_metal.toml`` lists ``spare_g04_flop`` as a
       qualified crossing: ``crossings`` passes (9 of 9) and the frozen
       clock tree holds in run 025's sign-off runs of the metal-only top
       (SIGNOFF PASS after a slew repair, section 6) and in release run
       026 (``crossings`` 9 of 9, ``frozen`` 6 of 6, ``--release``). On
       the base laid out from the core-reset repairs the shadow bit is on
       ``spare_g05_flop``, and ``crossings`` failed on the old name until
       the list named it (run 028, section 2).
   * - M5
     - Serious
     - The locked bench writes FFFFFFFC to CTRL and expects 00000004 back,
       and the model has no ReLU option.
     - A bench patch expects 0000000C and clears RELU before the base tiles.
       The interface specification's CTRL table gains bit 3, the model a
       metal revision with ReLU, and the new cases their own folder.
     - Function checks of ``signoff/galeras_metal.toml`` (bench 12 of 12,
       RELU tiles of 7 x 7 and 31 x 31 kernels in the ``requant`` run), and
       the gate-level simulation of the metal-only top in run 025's sign-off
       run (``gatesim`` 24 of 24); both again in release run 026 (``bench``
       16 of 16, ``gatesim`` 24 of 24).

2. Checked and found sound
==========================

No failing case was found in the following: the pass counts (32, 8, 2 and 2 for
kernels of 31, 13, 8 and 7), the bank mapping, the capacity of a kernel store for
two 31 x 31 sets, the padded tile buffer layout, the 6-bit pass numbers, the pin
edges of partition and top, the port budgets, the split of the IR drop into 1.5%
and 1.5%, and the SLVT share. The first reading also accepted forwarding at
distances 1 and 2 with no forward at distance 3, which R14 overturned.
