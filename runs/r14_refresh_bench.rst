Run 14: the release 1.1 bench on both releases' RTL
====================================================

Release 1.1 moves to an SDRAM part that keeps its data for 32 ms, 3,200,000
memory cycles, and resets ``REFRESH_INTERVAL`` to 750. The configuration
master writes the register only once the SDRAM is in use, so the value out of
reset must already hold the data. With the postponement at its reset value of
8, the retention bound gives 4104 × 750 + 30 = 3,078,030 cycles, a margin of
121,970 cycles (1.2 ms).

The bench of release 1.0 stays as it is, and ``eco/refresh_interval_bench.patch``
changes the patched copy's bench as follows:

- Every run reads ``REFRESH_INTERVAL`` back after its power-up reset, the
  ``reset_mem`` run after each of its 40 memory resets (four of them follow a
  write of 100), and the ``scan`` run after its second power-up.
- The ``refresh`` run starts with 15,000 memory cycles of pipeline traffic
  before its first register write. Refresh k after the end of the
  initialization must come within (k + 8) × 750 + 30 cycles of it, and the
  refreshes owed, counted from that point, must never exceed 9. The run
  fails if any register write came before the end of this stretch.
- The SDRAM model checks a retention window of 3,200,000 cycles. The
  ``refresh`` run scales it by 18, the largest scale at which the bound at
  the lowest interval, 4104 × 43 + 30 = 176,502 cycles, still fits the window
  of 177,777 cycles. Before, the scale was 36 over 6,400,000 cycles, which
  gives the same window.

Both runs below used the commands that follow, from an empty build folder.
``make eco-bench`` runs ``refresh``, ``reset_mem`` and ``scan`` on the patched
copy, and ``make eco-bench-negative`` runs ``refresh`` on a copy with the bench
patch alone.

.. code-block:: text

   make eco-bench
   make eco-bench-negative
   make eco-source
   signoff run signoff/kairouan_fbc_eco.toml --only lock,design,bench --out build/so_eco_bench -j 4

Release 1.0's RTL
-----------------

.. code-block:: text

   ERROR [1949.4 ns] power-up: REFRESH_INTERVAL reads 1500 after the reset, its reset value is 750
   ERROR [91325.2 ns] refresh: REFRESH 4 after the initialization still missing 9031 cycles after it, the bound is 9030
   ERROR [136015.2 ns] refresh: 10 refreshes owed 13500 cycles after the initialization, at most 9
   ERROR [136645.2 ns] 10 refreshes owed, at most 8 may be postponed
   BENCH FAIL: 4 errors
   eco-bench-negative: release 1.0's RTL failed as it should

The old reset value lets traffic hold off refreshes for eight intervals of
1500 cycles, so the fourth refresh came after its deadline at 9030 cycles.
The ``reset_mem`` run on the same copy reported the value of 1500 after each
of its 40 memory resets.

Release 1.1's RTL
-----------------

.. code-block:: text

   refresh: spacing at the reset values, interval 750 and 8 postponed, with no register written
   refresh: 5000 cycles after the initialization, 4 refreshes, peak owed 4
   refresh: 10000 cycles after the initialization, 5 refreshes, peak owed 8
   refresh: 15000 cycles after the initialization, 12 refreshes, peak owed 8
   refresh: 12 refreshes in 15104 cycles at the reset values, peak owed 8

This sign-off ran from a checkout without the locked files beside it, so the
lock check had nothing to compare. Run on an export of the same commit with
them, the lock check passed.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 714 s
   figures: bench_write_accept_pct=100 bench_write_half_accept_pct=100 bench_clear_bus_pct=94.58
            bench_write_accept_reads_pct=100 bench_cycles=3.2325e+05 bench_host_clear_bus_pct=93.85
            bench_display_underflow_cycles=0
   SIGNOFF PARTIAL kairouan_fbc_eco (not signed off): 2 passed; not applicable: lock; not run: ...

   PASS  lock         1 of 1 items passed, 0 s

Every run of the patched bench passed, the 12 together in 39.8 s of
simulation, 9.1 s of it in ``refresh`` and 16.0 s in the workload. The
release 1.0 configuration, run next on the same machine with
``--only design,bench``, passed as before in 37.9 s, 8.1 s of it in
``refresh``. The bench's budget of 40 s is therefore nearly spent. Refreshing
twice as often lowers the clear's bus share from 95.24% to 94.58%, well above
the 85% that the requirements ask for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - Release 1.1 RTL
   * - ``REFRESH_INTERVAL`` after a reset
     - 1500
     - 750
   * - Refreshes in the first 15,100 cycles after initialization
     - 9
     - 12
   * - Peak refreshes owed, counted from the end of initialization
     - 11
     - 8
   * - ``refresh`` run
     - 4 errors
     - pass
   * - ``bench_clear_bus_pct``, each release's own bench
     - 95.24
     - 94.58

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - reset value read back
     - release 1.0's RTL
     - 1500 reported after every reset
   * - refresh spacing at the reset values
     - release 1.0's RTL
     - REFRESH 4 late, 10 owed
   * - no register write before the spacing check
     - a write of ``WCB_IDLE`` added ahead of it in a scratch copy
     - 2 register writes reported
   * - retention window of the model
     - ``+retention_scale=19`` on the patched RTL
     - rows reported after 169,061 cycles against 168,421
   * - ``eco-bench-negative``
     - both patches applied to its copy
     - the run passes and the target fails

Not checked
-----------

A whole retention window at the reset values takes about 3,080,000 memory
cycles and does not fit the bench's time budget, so the spacing check stands
in for it. The deadlines are counted from the end of the initialization,
while the refresh timer starts at the reset release about 65 cycles earlier,
so the check allows that much more than the preemption latency. The netlist
runs, coverage and mutants of the patched copy were not run. The
specification and the interface still give a retention of 64 ms and a reset
value of 1500.
