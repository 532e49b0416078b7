.. ----------------------------------------------------------------------------
.. 009-top-route-signoff.rst  Top clock tree, routing, GDS, sign-off, checks
.. ----------------------------------------------------------------------------

===========================================================
Run 009: top clock tree, routing, GDS, sign-off and checks
===========================================================

Commit 9db9b40 on the partition views of run 008, ``make LEVEL=galeras
THREADS=8 finish``, then ``signoff run signoff/galeras.toml --record`` and
``make checks``.

=============================================  =========================
Figure                                         Value
=============================================  =========================
Tree at placement: register skew / insertion   96.5 / 547.6 ps
Global route overflow                          0
Setup / hold at global route                   +3.6 / -3.7 ps
Detailed route                                 0 violations
Final, extracted (flow): setup / hold          +37.1 / -5.3 ps
Sign-off: setup (func, SS) / hold (SS)         +42.3 / -18.1 ps
Sign-off: static IR drop                       1.30% (9.1 mV), limit 1.5%
Sign-off: power on the tile workload           218.7 mW
Wire length                                    342,440 um
Cells, all levels                              137,435
=============================================  =========================

Sign-off verdict: ``SIGNOFF FAIL galeras``, 22 checks passed; gatesim, rtl,
structure, drc, lvs and slack failed, and levels is open because the
partition's own run is OPEN. Each is a row in ``signoff/pending``:

- slack: hold misses of up to 18.1 ps on 12 to 25 ``ld_data`` inputs into
  the load port's registers. The input budget counts from the mean
  register arrival (242.3 ps at FF), and these registers are clocked
  29 ps later. The top's hold repair ran at the tree on estimated wires;
  no hold ECO ran on the routed database. Next: a scripted hold ECO stage.
- lvs and drc: the GDS had the two mirrored partitions one block height
  below the die. klayout places a macro that has a FOREIGN statement by its
  origin, so an FS instance lost its offset. The stream now reads the block
  LEFs without FOREIGN; the regenerated GDS has the partitions at
  (0.864, 1.08) to (152.064, 102.6) um and the mirror image on the east,
  checked by reading the instance boxes back, but the sign-off run was not
  repeated on it.
- rtl: 1,205 of 4,559 registers' next states and 28 partition inputs of
  the routed top differ from the RTL in the formal comparison, while equiv
  (final netlist against the synthesized one) passes. Not diagnosed in this
  run; the new black-boxed synthesis of the partition is the first suspect.
- gatesim: every run of the top's netlist stops at time 0 on the bank's
  one-hot forward-select assertion in partition 1. Not diagnosed.
- structure: the AHB signals that the slave does not decode and the
  constant ``hresp``; now allowed with their reason, not re-run.

Project checks (``make checks``): scan shift passes at both levels; the
four-state reset run passes; flat timing fails on hold (func SS -18.8 ps,
FF -13.6 ps, the same load-port inputs); targets fail 3 of 13, all clock
skew and insertion. That target reads the min and max latency lines of
``report_clock_latency``, which include the clock gates' own pins (clocked
early by design), so its skew figures (267.7 ps in the partition against
41.4 ps over register and bank pins alone) overstate the register skew;
the script needs to read register pins only. IR of both levels added:
0.68% + 1.30% = 1.98% against 3%.

Layout picture: ``runs/galeras_route.png``.
