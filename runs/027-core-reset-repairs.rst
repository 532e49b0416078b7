.. ----------------------------------------------------------------------------
.. 027-core-reset-repairs.rst  Top RTL repairs around a core reset
.. ----------------------------------------------------------------------------

==================================================================
Run 027: the top's core-reset repairs, checks of every revision
==================================================================

The top's RTL was changed at three faults around a core reset (section 1),
the documents were brought in line with the RTL (section 2), the partitions'
unread-input allowances were narrowed (section 3) and ``make checks`` was
extended to the ECO and metal-only revisions (section 4). The top was then
laid out again from the changed RTL, first in a development build and then
in the release run of commit 1fbd037 (section 5), which had not finished
when this record was written.

1. Three faults around a core reset
===================================

The top's RTL broke three rules of the interface specification on input that
the documents allow. Each is mended at its cause; the partition RTL is
unchanged.

**A request held through a core reset left its memories open.** The claim
that closes the load port was ``~idle | committed | (pin_request &
config_valid)``, so a pin request held through a core reset claimed nothing
until the copy that follows the reset had arrived, and about ten beats of a
new burst moved into the tile's memories meanwhile. The load port's
kernel-set check also took its set from the core copy, which holds its reset
value until that copy arrives. Now a pin request claims at once
(``tile_sequencer``), and a claim whose set is not known yet, with no valid
copy, holds both kernel sets (``load_port``, input ``claim_set_known``).

**A start still high after ``done`` ran again after a core reset.** The
reset cleared ``start_sampled`` and set ``armed``, so the core forgot the
``done`` it gave, and the held ``start`` ran the tile again about 270 cycles
after the reset. Now ``start`` is sampled at every edge, in reset or not, and
``armed`` has no reset. A request cut by the reset before its ``done`` is
still armed and is taken after the reset; at power-up ``armed`` is set by the
first low sample of ``start``, which the interface specification (section 5)
now asks the NPU to give during the power-up reset.

**The start-taken flag crossed unsynchronized.** ``config_cdc`` read
``taken``, a ``clk`` register, into two ``hclk`` registers (``busy`` and
``wait_return``) at the edge where the synchronized acknowledge was seen. A
core reset clears ``taken`` at a ``clk`` edge that can fall on that ``hclk``
edge, and with the two readings apart BUSY stayed 1 for good. The flag is
removed: the ``hclk`` side always waits for the acknowledge to return to zero
and then for the synchronized running flag, which a dropped start never sets
and a core reset clears. The crossing entry on ``u_config_cdc.taken`` is
removed from the three top configurations.

Tests. The sign-off bench takes at most twelve runs, so the new cases extend
existing runs. ``start_reset`` now ends with a request held through a core
reset 3 to 300 cycles into its tile, 1 to 20 cycles long, with 128 beats into
tile buffer 0, 2 or 3 or 256 beats into kernel set 0 or 1 shown at the release
or during the reset (no beat may move before the tile completes, and the tile
must equal its record), then ``start`` held 600 cycles past ``done`` over a core
reset of 0.1 ns, one or four cycles, 0 to 6 edges after the ``done`` edge (no
tile may follow). ``core_reset`` now begins with CTRL.START written with the
core idle and a core reset at 24 instants from 0 to 24 ns after it (BUSY must
fall each time, and a later START must run a tile).

==================================  ====================  ====================
Check                               RTL of c53cd72        RTL of this run
==================================  ====================  ====================
bench ``start_reset``, held         FAIL (beats moved,    PASS
request                             tile differs)
bench ``start_reset``, held start   FAIL (store beats     PASS
(held request left out)             with no tile)
bench ``core_reset``                PASS                  PASS
crossings, without the ``taken``    FAIL (unlisted        PASS (9 of 9)
entry                               ``taken`` to
                                    ``busy`` and
                                    ``wait_return``)
==================================  ====================  ====================

The bench rows come from ``signoff run signoff/galeras.toml --only bench`` on
each RTL with the new testbench. The first version of the ``core_reset`` case
wrote the next START while the copy after the previous reset was still in
flight; that START was held and taken after the reset, as section 8 of the
interface specification gives, and BUSY stayed 1 for the tile's length. The
case now waits for STATUS.CONFIG_PENDING to read 0 after each reset. A
simulation resolves each crossing to one value, so no bench case can force
the two readings of the old flag apart, and ``core_reset`` passes on both
RTLs; the crossings check is the test that fails before the mend:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 26 s
       fail unlisted/func: 2 crossings with no [[crossing]] entry:
       u_config_cdc.taken (clk) to u_config_cdc.wait_return (hclk).
       scheme = "?"; from = ["u_config_cdc.taken"];
       to = ["u_config_cdc.busy", "u_config_cdc.wait_return"]

Both crossings rows ran ``signoff run signoff/galeras.toml --only crossings``
on the synthesized netlist of each RTL imported into a database
(``1_synth.odb`` copied to ``final.odb`` in a scratch folder), not on a routed
top; the release run's own crossings check on the routed top is in section 3.


2. Documents and the tile-time bound
====================================

The interface specification now states the load-port edges (a beat can
still move at E + 1 after ``start`` is first sampled high at E, beats wait
from E + 2 and move again from the third edge after the tile's final store
beat), when CTRL.START closes the loads, which configuration an AHB tile
uses, the STATUS.CONFIG_PENDING bounds (6 ``hclk`` plus 6 ``clk`` cycles for
one write with the core idle, and at most 2 ``hclk`` cycles after
STATUS.CORE_RESET falls before the copy after a core reset starts), the
first ``clk`` edge after ``rst_n`` falls, the second AHB cycle after
``hresetn`` rises and the writes that start no copy. These figures were read
from the RTL; no run measured them.

The specification (section 8.1) now bounds tiles of width 16 or more by the
cycle count plus 69 cycles, and 128 more with the clear. The figure comes
from a scratch testbench, not kept: the project's testbench with one more run
that configures 260 tiles over K = 0 to 31, H = 1 to 32 and W = 1 to 32, with
the clear on and off, and counts the cycles from the edge at which ``start``
is first sampled high to ``done``, as the workload run does. Over the 114
tiles of width 16 or more, the cycles beyond the count (and the clear) lie
between 25 and 69; the largest is K = 25, H = 32, W = 32 without the clear,
29,861 cycles against a count of 29,792. The narrower tiles took up to 2.36
times their count (K = 2, H = 1, W = 3). The sweep ran on this run's RTL.

3. Unread-input allowance of the partitions
===========================================

The partitions' ``structure`` entries allowed every bit of ``seq_pass``
(``seq_pass*``) as an unread input, so a change that dropped the read of a
slot's parity would have passed. The base entry now names ``seq_pass[5:1]``
and ``seq_pass[11:7]``, the ECO entry ``seq_pass[11:7]``, and the reasons say
that bit 0 and bit 6 select the weight set and that the ECO partition reads
slot 0's six bits.


4. Checks of the ECO and metal-only revisions
=============================================

``make checks`` now also runs, each with a verdict line that names its
revision:

- scan shift of the ECO partition (its own chain report, which must also
  hold the base partition's flops plus the 21 first-update flags), of the
  ECO top (the base top's chain report with the ECO partition's) and of the
  metal-only top (the base top's and the base partition's reports, since
  the metal-only ECO keeps every chain's length);
- the four-state run on the ECO RTL, with every CTRL write carrying
  CLEAR_ON_START 0 and the ECO records, and on the metal-only RTL, with a
  second tile (``rl_k7``) with CTRL.RELU set;
- flat timing of the ECO top with the ECO partition and of the metal-only
  top with the base partition, from their sign-off folders.

``make check-revisions`` runs only these seven. What ran on built inputs,
in the development build of section 5:

=========================  =====================================  ===================================  ========
Check                      Input                                  Result                               Time
=========================  =====================================  ===================================  ========
``scan_eco_galeras_part``  ECO partition ``final.odb``            PASS, 12 chains, 5,034 flops, 726    54 s
                                                                  cycles
``reset_x_eco``            ECO RTL                                PASS, 2 tiles                        11 s
``reset_x_metal``          metal-only RTL                         PASS, 2 tiles                        9 s
``scan_eco_galeras``       stand-in: base top ``5_route.odb``     PASS, 58 chains, 24,732 flops        389 s
                           with the ECO partition
``scan_metal_galeras``     stand-in: base top ``5_route.odb``     PASS, 24,648 flops                   368 s
                           with the base partition
=========================  =====================================  ===================================  ========

The stand-in rows exercised the code paths on the routed base top before its
hold ECO, not the ECO or metal-only top; those databases and the sign-off
folders that flat timing reads were not built before the build was stopped,
so neither revision's flat timing has run. ``tests/checks_test.py`` has 14
new cases (five of scan shift, six of the four-state run, three of flat
timing), each on a good or a damaged input; with the existing scan,
four-state and flat cases, 32 of 32 gave the expected verdict. The targets
group of ``checks_test.py`` was not run, as it needs the top's databases.


5. Laying out the top again
===========================

Development build. A clone of main built the partition, its ECO revision and
the top with ``THREADS=8`` (the ECO partition with ``THREADS=4``). Its
partition detailed route was killed once by the machine's out-of-memory
killer at 13.9 GB, while three sign-off function runs with their mutant
draws ran beside it, and was started again. The partition and the ECO
partition came out with the figures that ``runs/signoff.csv`` holds for
release 1.3: their sign-off runs (with ``--record``) gave ``SIGNOFF PASS``
(28 and 29 checks passed) and left the file unchanged, and the base
partition's structure check passed with the narrowed allowance.

The top, from the changed RTL (26,177 cells after synthesis, 11,787 um2):

========================  ============  ============  ==================
Stage                     Setup (ps)    Hold (ps)     Note
========================  ============  ============  ==================
global placement          +48.0         n/a
clock tree                +27.8         +28.2
global route              -2.8          -25.7         TNS -4.5 ps
detailed route            +18.3         -30.3         0 violations, SS
                                                      and FF
hold ECO, round 1         +18.4         -11.6         312 buffers
========================  ============  ============  ==================

The worst setup path at global route runs from the drain register
``drain_odd[1]`` into the bias adder of ``g_requant[1]``, 855 ps of logic,
with its launch clock at 502.4 ps and its capture clock at 441.5 ps: a
clock skew of 61 ps against the path, where release 1.3 ended with setup
+54.1 ps. The round-1 ECO route stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ahb_slave.bias\[73\]$_SDFFE_PN0P_/SE does not have access point
   ECO: u_ahb_slave.bias\[73\]$_SDFFE_PN0P_/SE has no access point, written to
   build/galeras/5_3_eco_pins.txt for the next try

The retry freed that pin's net and routed it (``ECO: 1 nets freed for pins
without access points``), the first time an ECO route of this project used
it. A round with its retry took about 70 minutes here. The build was
stopped in round 2 so that the release run would not run out of memory
beside it (its round-2 route held 18.7 GB while the release run's partition
held 14.3 GB).

Release run. ``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"``
of commit 1fbd037 started at 11:46 in an empty build folder on a clean
clone (``--record`` because the new top moves the recorded figures). It
repeated the development build's partition and top figures stage by stage
(global route -2.8 ps and -25.7 ps), met the same DRT-1231 stop in round 1
of the top's hold ECO and retried it, and finished the top at 14:18:

=====================================  ==============================
Item                                   Release run, base top
=====================================  ==============================
hold ECO                               round 1: 312 buffers (two
                                       tries, 13:08 to 13:58); round
                                       2: 19; round 3: none needed
setup, hold at SS and FF (flow)        +18.4 ps, +2.7 ps
hold buffers (``holdN``)               2,728 (release 1.3: 2,997; the
                                       release 1.2 goal: 2,825)
instances                              129,223
nets left without wires                0 (``5_4_opens``)
clock tree stage, ``clk``              skew 41.4 ps, insertion 512.6 ps
=====================================  ==============================

The release run stopped there. ``make signoff`` passes ``SIGNOFF_FLAGS`` to
each of the five sign-off runs, and the sign-off command refuses ``--record``
together with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``, seen when the ECO top's
run below was first started that way), so all five runs of this release run
would have ended in that error. With no time left in the session for a
second release run, ``make signoff`` was stopped at 14:25 (2 h 39 min, exit
137) while it built the metal-only top, and the runs below were made by hand
on its databases:

==========================  ==========================  ============================================
Level                       Run                         Verdict
==========================  ==========================  ============================================
``galeras_part``            ``--release``               SIGNOFF PASS, 29 checks (record compared)
``galeras_part_eco``        ``--release``               SIGNOFF PASS, 30 checks (record compared)
``galeras``                 ``--record``                SIGNOFF FAIL, 28 passed, ``electrical`` failed
``galeras_eco``             ``--record``                SIGNOFF FAIL, 28 passed, ``electrical`` failed
``galeras_metal``           not run                     the metal-only top was not finished
==========================  ==========================  ============================================

The layout picture of the new base top is ``runs/galeras_r027_route.png``.

The metal-only ECO's logic step ran on the new base top: 70 spares used (the
same kinds as release 1.3's 72, with 15 ``AO21x1``, 6 ``NAND2x1``, 3
``NOR2x1``, 4 ``INVx2`` and 5 ``XOR2x1``; one ``SDFHx1`` on ``clk`` and two on
``hclk``), 251 left, 134 nets touched, the longest new connection 114.7 um
(``_06123_`` to ``spare_g15_ao/A1``, against 76.7 um in release 1.3). Its
route was killed by the out-of-memory killer at 20.2 GB, at 60% of its first
optimization pass with 416 violations left, when the two top-level sign-off
runs were started beside it. The metal-only top is therefore not built, and
its sign-off, its scan shift and its flat timing have not run.

Both tops fail the same item of ``electrical``, in both modes:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _44224_/A2 0.3644 ns (at most 0.32),
   _44225_/A1 0.3644 ns (at most 0.32)

The net is ``_01741_``, the ``QN`` output of the requantizer register
``g_requant[3].u_requant.product[30]`` (``SDFHx1``), with seven loads. The
requantizer RTL did not change. The flow's final report lists the same
nine pins; an earlier text of this record said that it did not (run 028,
section 1, gives the cause and the repair). Every other
check of both runs passed, among them ``crossings`` without the ``taken``
entry (7 of 7), ``slack`` (42 of 42), ``drc``, ``lvs``, ``routing``,
``bench``, ``gatesim``, ``coverage`` and ``mutants``. ``record`` had nothing
to judge in these recording runs, and their figures were not committed to
``runs/signoff.csv``, which keeps release 1.3's.

==================================  ============  ============  ============  ============
Figure (sign-off runs)              galeras_part  galeras       galeras_part  galeras_eco
                                                                _eco
==================================  ============  ============  ============  ============
setup slack, ps                     +46.3         +18.4         +42.3         +18.4
hold slack, ps                      +5.1          +2.7          +5.4          +2.8
power, mW                           41.272        220.27        42.065        223.41
cell area, um2                      4,697.5       4,345.5       4,709.6       4,345.5
wire length, um                     187,114       346,799       187,685       346,799
static IR drop                      0.79%         1.31%         0.82%         1.34%
mutants, all / control              93.3% / 85%   100% / 90%    93.3% / 80%   100% / 90%
lines / branches covered, %         100 / 100     99.9 / 99.1   100 / 100     99.9 / 99.1
31x31 tile, cycles                  34,076        34,076        33,957        33,957
==================================  ============  ============  ============  ============

The partition columns equal release 1.3's. The top's power (220.27 mW)
stays under the goal of 220.5 mW.

6. Not done
===========

- One release run of main, with all five sign-offs passing and ``make
  checks``. The recording runs above give the figures that such a run
  compares with; ``galeras_metal`` still needs a recording run of its own
  first, and ``make signoff`` takes ``SIGNOFF_FLAGS=--release`` alone.
- The metal-only top on the new base (route killed, see above).
- ``make checks`` on the new databases, among them every check of section 4
  that needs the ECO or metal-only top.
- Hand-off views of the new tops.
