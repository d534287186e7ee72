Run 04: display starvation during a clear
=========================================

The first full bench run on the RTL passed the workload with both figures met,
but it counted display underflow, and the host run failed on it:

.. code-block:: text

   FIGURE host_clear_bus_pct 97.90
   FIGURE display_underflow_cycles 12940
   ERROR [962092.7 ns] host: display underflow in 12940 cycles

The workload showed 50,227 underflow cycles over the clear, with the display
stream asking for one word every four core cycles, close to its rate at 60 Hz.

Diagnosis
---------

A monitor of the arbiter over the host run showed the display slice active in
only 2,767 of 50,000 memory cycles, and blocked by return credit in 1,866 of
those. A READ reserves four words of the read return FIFO when it enters the
command queue, and the space comes back only after the beats cross to the core,
drain at one word a core cycle and the read pointer crosses back, about 25
memory cycles. With 16 words of credit a read slice could carry data in only
about 60% of its cycles. Worse, a slice ended at its first credit block, so the
display gave up its slice after about four bursts and waited a whole round of
the other slices.

Fix
---

Two changes, both in the memory domain and the FIFO depth:

- The read return FIFO holds 32 words, which covers the credit loop at the
  core's drain rate.
- A pipeline or display slice whose head waits for return space keeps its slice
  for up to 12 cycles. The host still gives up its slice at once, because its
  one-burst limit would otherwise idle the bus (finding R9).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - workload display underflow cycles
     - 50,227
     - 0
   * - host display underflow cycles
     - 12,940
     - 0
   * - workload ``clear_bus_pct``
     - 98.23
     - 95.41
   * - host ``host_clear_bus_pct``
     - 97.90
     - 94.66
   * - workload ``write_accept_pct``
     - 100.00
     - 100.00
   * - placed cells
     - 42,744
     - 44,812
   * - clk_mem worst setup slack after placement
     - +0.94 ns
     - +0.15 ns

The clear figure fell because the display now gets its share of the bus; it
stays well above 85%. The deeper FIFO added about 2,000 cells. The new worst
clk_mem path runs from the ring-to-memory link through the register read
multiplexer into ``acc_rdata`` (+0.15 ns), still inside this stage's bar of
-0.50 ns.
