.. ----------------------------------------------------------------------------
.. 006-mutants.rst        First mutant run of the testbench
.. ----------------------------------------------------------------------------

===========================
Run 006: mutants, top level
===========================

``signoff run signoff/galeras.toml --only mutants`` first stopped before
drawing any mutant, because every run failed on the RTL as Yosys writes it
back out: a variable part-select on the left side in the AHB slave became a
shift with a negative base, and Verilator wrote channels 1 to 3 of the bias
and scale registers as zero. The registers are now decoded by constant index.
The second run passed.

==================  ===================  ==================
Bar                 Result               Specification
==================  ===================  ==================
All modules         28 of 30 (93.3%)     at least 85%
Control logic       15 of 20 (75%)       at least 70%
==================  ===================  ==================

Seven mutants survived (5, 18, 92, 93, 94, 100, 104). The testbench gained
checks from the specification that catch five of them: pass-time
differences between kernels (5, 92), the core held in reset four edges after
``rst_n`` rises (18), no gap inside a group of four store beats (93) and
``ld_sel`` changed after the first beat (94). Two stay: 100 only slows the
rows of narrow tiles, for which the specification makes no timing claim, and
104 changes a sequencer register only while the core is idle, which no port
can see. The first run took 542 s.

The rerun with the new checks caught 30 of 30 (100%) over all modules and
18 of 20 (90%) in control logic, with 100 and 104 the only survivors.
