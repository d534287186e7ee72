Run 02: first placement on the designed floorplan
=================================================

The full-size RTL with 32 combining lines went through synthesis, the floorplan, scan swap,
global placement with scan stitching, repair and detailed placement, at 8 threads in about a
minute and a half.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 33,737 (12,025 registers)
   * - Placed cells (without taps and fill)
     - 42,744
   * - Cell area
     - 608,890 um2
   * - Macro area
     - 1,725,913 um2
   * - Core
     - 5642.82 x 922.08 um
   * - Utilization after placement
     - 46.0%
   * - Scan flops
     - 11,997 in eight chains (4 clk_core, 3 clk_mem, 1 clk_ring)

Worst setup slack at the slow corner with ideal clocks and estimated wires, and worst hold at
the fast corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - clk_mem
     - clk_ring
     - scan_clk
     - Hold
   * - func
     - +1.89
     - +0.94
     - +15.46
     - +47.95
     - +0.04
   * - shift
     - n/a
     - n/a
     - n/a
     - +19.09
     - +0.04
   * - capture
     - +1.89
     - +0.94
     - n/a
     - +20.09
     - +0.04

Both bars for this stage, -0.67 ns on clk_core and -0.50 ns on clk_mem, are met with room.

Paths that limit timing
-----------------------

On clk_mem the worst path runs 23 logic levels from the sequencer's registered row-hit flags to
the arbiter's refresh request (+0.94 ns). The return credit check, the tRRD timer and the open
row table follow within 0.1 ns. Scan flops cost about 0.7 ns of setup each at this corner. On
clk_core the worst path starts at the ``host_rd_ready`` input, which drives the host drain's
hold counter without a port register (+1.89 ns), followed by the ``host_wr_ready`` output and the
display drop counter.

About 8,800 of the placed cells are buffers that timing-driven global placement adds. Without it
the count fell to 38,281, but clk_mem missed by 0.34 ns, so timing-driven placement stays on.

What was not checked
--------------------

No clock tree, routing or parasitics exist yet, so these figures are estimates. The SRAM delays
come from their typical view with a 10% derate.
