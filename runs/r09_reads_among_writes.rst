Run 09: reads among writes and the new bench checks on the frozen RTL
=====================================================================

The interface now states when a pipeline write has room, that a pipeline read
never holds writes back, the eviction for a stalled miss, the lower bound of
``REFRESH_INTERVAL`` and how the ring node treats runs of other lengths. The
bench was extended to test each rule and run on the frozen RTL of commit
``09f4b25``:

- ``workload`` offers a pipeline read every 2, 4 and 8 writes, in bursts of
  64-bit writes and of 32-bit pixel halves that stay within the room rule, and
  prints ``write_accept_reads_pct``;
- ``mask_beat`` counts the line writes of stalled misses;
- ``refresh`` runs its retention window at the lower bound of 43 cycles with
  traffic on every port, then intervals of 14, 8 and 0 cycles;
- ``ring`` sends runs of 1 to 5 and 7 to 14 bytes;
- ``banks`` ends with single requests to open rows, which a probe of the
  sequencer's queue times from the queue head to the PHY port
  (``make head-latency``).

Sign-off ran ``--only lock,design,bench,goals`` on 3 cores, and the probe and
the failing cases ran through the simulator hook.

Results
-------

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   OPEN  bench        17 of 18 items passed, 466 s
           fail run/test=mask_beat,seed=7: BENCH FAIL: 8 errors, after: [498310.2 ns] evictions: 33 partial
           lines back to back left 3 line writes, 1 expected
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_write_accept_reads_pct: 48.7 (at least 100)
   figures: bench_write_accept_pct=100 bench_write_half_accept_pct=100 bench_clear_bus_pct=95.41
            bench_write_accept_reads_pct=48.7 bench_host_clear_bus_pct=94.67 bench_display_underflow_cycles=0
   SIGNOFF PARTIAL kairouan_fbc (not signed off): 1 passed; open: bench, goals

The runs took 24 s of simulation in all, 9.7 s of it in the workload. Both
misses are listed in ``signoff/pending``.

The ``die_area_um2`` goal has no figure in a run without layout and stays on
the pending list as before.

Reads among writes
------------------

.. code-block:: text

   workload: a read every 2 64-bit writes, 4 bursts of 32 to 32 lines with 63 reads at open lines:
     260 of 883 offered cycles accepted a write (29.45%)
   workload: a read every 8 pixel halves, 4 bursts of 32 to 32 lines with 35 reads at open lines:
     744 of 990 offered cycles accepted a write (75.15%)
   workload: 2596 of 5331 offered cycles accepted a write with reads among the writes

.. list-table::
   :header-rows: 1

   * - Read offered every
     - 64-bit writes
     - Pixel halves
   * - 2 writes
     - 29.45%
     - 30.02%
   * - 4 writes
     - 45.17%
     - 56.55%
   * - 8 writes
     - 61.35%
     - 75.15%

Every burst opened 32 lines by the interface's count, one for each 32-byte
line and one for each read aimed at an open line, so the specified result is
100% in every case. Every read returned the data the model expected. The
frozen RTL takes no write while a read is offered or in service, which costs
about three cycles a read, as design review finding B1 found. The earlier
workload figures did not move, since the new bursts run after the clear.

Stalled misses
--------------

.. code-block:: text

   evictions: 33 partial lines back to back left 3 line writes, 1 expected
   evictions: one more miss after 33 partial lines gave 0 line writes, exactly one is due
   evictions: 40 partial lines one cycle apart left 9 line writes, 8 expected
   evictions: 100 partial lines back to back left 69 line writes, 68 expected
   evictions: 96 partial lines one cycle apart left 65 line writes, 64 expected

The first miss with every line taken evicts the three oldest lines, and later
misses keep one line in hand, so the next miss evicts nothing. The lines still
leave oldest first and the image matches the model, so no data is lost; only
the count breaks the rule (finding B2).

Refresh bound and ring runs
---------------------------

At 43 cycles the retention window of 177,777 cycles (scale 36) held for every
row over 190,000 cycles, and pipeline reads, display words and host reads moved
in every stretch of 10,000 cycles. Below the bound the frozen RTL did what the
interface states:

.. code-block:: text

   refresh: in 3000 cycles at interval 14, 30 pipeline writes taken, 0 reads answered, 21 host words, 9 owed shown
   refresh: in 3000 cycles at interval 8, 35 pipeline writes taken, 7 reads answered, 64 host words, 15 owed shown
   refresh: in 3000 cycles at interval 0, 34 pipeline writes taken, 5 reads answered, 64 host words, 15 owed shown

The waiting requests were carried out once the interval was raised, and the
image matched. A sweep outside the committed runs found that the frozen RTL
still completes bursts at 15 cycles and none at 14, so the bound of 43 leaves
28 cycles of margin. The ring node abandons a short run and acts on the first
six bytes of a long one, as stated, so neither needs an RTL change.

Head-to-port latency
--------------------

.. code-block:: text

   head to port: 30 line reads and 30 line writes timed on open rows, 605 requests with contention left out
   head to port: 30 reads in 4 memory cycles
   head to port: 30 writes in 4 memory cycles
   FIGURE head_to_port_read_cycles 4
   FIGURE head_to_port_write_cycles 4

Every timed request took 4 memory cycles: the head's microword fetch, the
sequencer's command register, the PHY interface's staging register and the
port register. The requirements allow 4, and the specification gives 3, so the
path meets its limit with nothing to spare (finding B4).

Checks seen to fail
-------------------

Each new check was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``write_accept_reads_pct`` goal
     - the frozen RTL (B1)
     - 48.7, goal fails
   * - stalled-miss count in ``mask_beat``
     - the frozen RTL (B2)
     - 8 errors
   * - head-to-port probe
     - ``fbc_sequencer.late_head.sed``, head decision a cycle late
     - 5 cycles, fails (``make head-latency-negative``)
   * - short ring runs
     - ``fbc_ring.short_frame.sed``, a cut frame still acts
     - fails (``make bench-negative``)
   * - long ring runs
     - ``fbc_ring.long_frame.sed``, the seventh byte starts a frame
     - fails (``make bench-negative``)
   * - refresh at the lower bound
     - ``fbc_arbiter.short_interval.sed``, refresh owed every quarter interval
     - no progress reported, fails (``make bench-negative``)

Not checked
-----------

The netlist runs were not part of this run. A run with the checks that
continuous integration adds found that neither coverage nor mutants can be
judged while a run fails:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
           error run: run test=mask_beat,seed=7 of kairouan_fbc_tb does not pass
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=mask_beat,seed=7 of kairouan_fbc_tb does not pass

Both stand in ``signoff/pending`` until the RTL meets the eviction rule. The
probe reads the RTL by name, so the head-to-port figures come from the RTL
alone. Building the bench in the sign-off simulator now takes about 8 minutes
on 3 cores, most of it in the one file that holds the tests.
