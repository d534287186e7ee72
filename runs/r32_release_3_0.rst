Runs 32 and 33: release 3.0
===========================

Release 3.0 mends five faults of release 2.1's RTL, each shown at the ports
with legal input, and lays the block out again from its RTL with release 2.0's
floorplan, spare clusters and flow. The RTL also takes in release 2.1's display
underrun flag, which that release wired from spare cells, so the ECO stage and
its patch left the build. Each fault got a bench that failed on release 2.1's
RTL and passes on the mended one, and a case that brings the fault back into a
copy of one module, which ``make bench-negative`` or ``make unit`` runs and
which must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Cause in release 2.1
     - Bench and the line it printed on release 2.1's RTL
   * - Flush passed by the probe read
     - A read waited for its sealed line and earlier clears, but not for the
       lines that the flush had marked, and no other eviction started while
       it waited.
     - ``fbc_flush_tb``: ``BENCH FAIL: case 1a, when the probe read's data
       returned the write to byte address 02bf3a0 ... is not in memory``
   * - Held write missed by the flush
     - The flush marked only the lines open in its cycle, so a write held in
       the port for a victim's line opened an unmarked line.
     - ``fbc_flush_tb``: ``case 1b, stalled eviction, STATUS.flush_busy read
       0 ... 1500 core cycles later the write ... is not in memory``
   * - ``STATUS.clear`` at 0 while the marker waits
     - The bit covered the marker queue and the memory side's running clear,
       but not a marker in the pipeline queue or the synchronizer's cycles.
     - ``fbc_clear_status_tb``: ``case 2a, STATUS.clear read 0 ... when the
       clear had issued 0 of its 512 bursts``
   * - Ring locked below the refresh bound
     - A core write held for marker room kept the ring node in its wait
       state, which refused every frame, those for the memory registers too.
     - ``fbc_refresh_ring_tb``: ``ring locked at REFRESH_INTERVAL 0: after
       request 10 every T_RAS read was refused 400 times``
   * - Slices starved by the display
     - The arbiter judged a source blocked by credits only once its head
       register held a read, so during a credit shortage the display was the
       only candidate at every slice boundary.
     - memory-side slice turn bench of ``make unit``: ``BENCH FAIL: setting
       refill 1 space 8 drain 3/4, host waited over 337 cycles`` (15 of 36
       settings)

The top-level slice turn bench (``fbc_slice_turn_tb``) did not reproduce the
last fault and passes on release 2.1's RTL too. It stays as an extra bench,
and the memory-side bench carries the failing case.

The review of the changed documents found nine cases (G1 to G9 in
``doc/design_review.rst``). Each was checked against the RTL, and every one
was a gap or an error of the documents, which were fixed.

Run 32: the layout and the record
---------------------------------

Run 32 built the block by ``make gds`` on eight threads from commit
``4e91d08``, whose layout inputs are those of the release, in about 9
minutes. The flow's repair stage on extracted wires ended with every group
met:

.. code-block:: text

   eco after   func     max  slow          clk_core       wns    0.970
   eco after   func     max  slow          clk_mem        wns    0.900
   eco after   func     min  fast          asynchronous   wns    0.100
   eco after   shift    min  shift_fast    scan_clk       wns    0.120

Global routing ended with no overflow and detailed routing with no violation.
``make views-release`` wrote the views, and ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``dd83dd8`` signed off the same database in
67 minutes, with a CI run, a bench run and equivalence of the surviving
mutants sharing the machine:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 3168 s
   PASS  clocks       27 of 27 items passed, 3615 s
   PASS  ir           2 of 2 items passed, 3482 s
   PASS  gatesim      24 of 24 items passed, 3802 s
   ERROR coverage     1 of 2 items passed, 2888 s
           error run: make exited with 2: Vbench___024root__2.cpp:4660:80: error: '__Vfork_1__sync' was not declared in this scope
   ERROR mutants      0 of 1 items passed, 3628 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kairouan_fbc (not signed off): 28 passed; failed: coverage, mutants

The own checks then ran on the same database and passed in 32 minutes, among
them the clock check (``clk_core`` 3.642 ns and 0.346 ns, ``clk_mem`` 3.264 ns
and 0.335 ns at ss in shift), the shift simulation of the routed netlist (8
chains, 13,160 flops), the idle target (44.215 mW against 56.17 mW) and the
unit proofs of the units whose function release 3.0 keeps.

Coverage and mutants build every bench with the open simulator, which did not
compile the flush bench's ``fork`` and ``join`` inside a task. The bench now
starts its side processes by events. A CI run found the write rate bench's
block built with a parameter that the mutant netlists lack, and that bench
now builds the block at its default. Neither change touches the design, so the
record of run 32 stands, and run 33 checks both groups again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 32, release 3.0
     - Run 30, release 2.1
   * - Setup slack, worst of every mode (ss)
     - +1.046 ns (func and capture), +5.975 ns (shift)
     - +0.739 ns
   * - Hold slack, worst of every mode and corner
     - +0.077 ns (shift, ff)
     - +0.098 ns (func, ff)
   * - Workload power (``power_mw``)
     - 113.94 mW
     - 114.87 mW
   * - Static drop
     - 0.83% (14.90 mV)
     - 0.83% (15.03 mV)
   * - Clock pin slew, typical corner
     - 133.9 ps
     - 134.2 ps
   * - Synthesized and placed cells
     - 36,349 and 51,355
     - 36,321 and 50,791
   * - Cell area
     - 669,583 um²
     - 666,613 um²
   * - Bench runs on the RTL (``rtl_simulation_s``)
     - 48.9 s, over the 40 s that sign-off notes
     - 26.8 s

The hold slack is lower than release 2.1's because the worst path moved to
the shift mode at the fast corner, which the flow's repair judges with the
same margin. The twelve bench runs take longer on the loaded machine, and
sign-off notes the figure without failing the bench.

Run 33: the release run
------------------------

Run 33 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``3c4effd`` with ``build/`` empty, as one command. It exited
with status 0 after 6344 s (106 minutes): 19 minutes of builds through the GDS
and views, 62 minutes of sign-off and 25 minutes of own checks, one after the
other. The machine's peak memory in use was 26.6 GiB, sampled every 5 s. A CI
run of the same commit on a clean clone, which passed in 1127 s, and run 32's
own checks shared the machine during the builds and the first part of the
sign-off, so the times and the peak are upper bounds.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1430 s
   PASS  bench        18 of 18 items passed, 1521 s
   PASS  slack        66 of 66 items passed, 2274 s
   PASS  clocks       27 of 27 items passed, 3124 s
   PASS  gatesim      24 of 24 items passed, 3480 s
   PASS  mutants      2 of 2 items passed, 3700 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 31 passed; not applicable: frozen, levels, faults

Coverage is 99.38% of lines and 98.90% of branches, and 90.0% of the mutants
(95.0% in control logic) are caught by the locked bench alone, as in release
2.1. The twelve bench runs took 59.5 s, which sign-off
notes as over 40 s without failing the bench. Every recorded figure equals run
32's. The own checks:

.. code-block:: text

   own-checks: clock-check passed in 85 s
   own-checks: scan-shift-final passed in 9 s
   own-checks: xprop passed in 0 s
   own-checks: bench-negative passed in 43 s
   own-checks: views-check-negative passed in 876 s
   own-checks: idle-target passed in 45 s
   own-checks: unit-equivalence passed in 107 s
   own-checks: write-rate passed in 2 s
   own-checks: all checks took 25 min 15 s
   own-checks: PASS

The write rate bench measured 81.98% of 12,000 sustained 64-bit writes taken,
with line WRITEs 6.47 memory cycles apart on an open row, and the idle power
was 44.215 mW against 56.17 mW.

Not run or not checked: the top-level slice turn bench does not fail on
release 2.1's RTL, the review's findings G2 and G4 to G6 have no bench of
their own, and the four-state check did not run on the routed netlist.
