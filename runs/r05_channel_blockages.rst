Run 05: channel blockages and the register read path
====================================================

Global routing of the first clock-tree database overflowed by 757 to 954
tracks at every layer adjustment that was tried, and the router widened met3
and met4 off track. The congestion map put the hot spots in the macro
channels, where global placement had spread logic: the channel between the
second pipeline return macro and the first combining data macro was full over
its whole height, and the mouths of the central channel choked.

Fix
---

The macro script now puts a soft blockage in every channel between two
macros, over the macros' height, before global placement. Repair buffers may
still go there. On the clock-tree database the global route overflow fell to a
few gcell edges, each over by one track.

The blockage moved the memory domain apart, and the placed clk_mem slack fell
from +0.99 to -0.74 ns, past this stage's bar of -0.50 ns:

.. code-block:: text

   register                  start_register       slack   gates buffers distance
   u_mem_side.u_regs.acc_rdata  u_mem_reset.stage2  -735.3  18     9       840.35

The path runs from the link state through ``acc_valid``, the microcode fetch
that a ring read borrows and the register read multiplexer into
``acc_rdata``. The memory registers now hold a read a cycle in a register of
their own, and the register handshake samples the answer two cycles after
``acc_valid`` instead of one, so the multiplexer starts from registers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Blockages alone
     - Run 05
   * - clk_core setup, func
     - +1.32
     - +1.64
     - +1.34
   * - clk_mem setup, func
     - +0.99
     - -0.74
     - +0.94
   * - clk_mem setup, capture
     - +0.99
     - -0.46
     - +0.94
   * - worst hold, ff
     - +0.04
     - +0.04
     - +0.04
   * - placed cells
     - 44,611
     - 44,561
     - 45,190
   * - synthesized cells
     - 35,324
     - 35,324
     - 35,970

The first column is the placement after the link controller was rewritten to
the protocol model's rules, before the blockages. Every bench run passed on the changed RTL. The
remaining one-track overflow of the global route is still open, so detailed
routing of this database was not started from the committed flow.
