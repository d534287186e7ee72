Run 23: the first layouts of the gated RTL
==========================================

Run 23 took the gated RTL (commit ``f95c85b`` and the packed arrays of
``46b6f7b``) through the whole flow three times, each in about 9 minutes on
eight threads from synthesis to the GDS. Synthesis gives 36,003 cells, 13,125
of them registers. Two faults showed, one in the spare cells and one in the
trees through the gates.

Spare clusters
--------------

The first build (commit ``26ee8dd``) placed the 62 clusters of the reviewed
plan, one line along each strip and four at the ends. The floorplan check
failed it:

.. code-block:: text

   868 spare cells in 62 clusters
   farthest point of the logic area from a spare cluster: 441.2 um at (4765.1, 475.9) um
   FAIL the point (4765.1, 475.9) um is 441.2 um from the nearest spare cluster, over 250 um

The point lies in the 80 um channel between the two display prefetch macros,
at the middle of the macro row, which holds about 300 cells. The strips'
lines stand some 700 um apart, so the middle of each of the seven channels is
350 um from both. One cluster at the middle of each channel gave 69 clusters,
and the check then found a point of the west end 266 um away, between the
strips' line and the three end clusters on the core's middle. With the end
clusters set half a pitch off the strips' grid (68 clusters), a point beside
the host buffer's halo was 299 um away, since the middle line's last cluster
stood 171 um from the row. The plan now puts a cluster every 100 um of the
strips' grid along the core's middle in each end, five in the west and two in
the east, and one in each channel. With 72 clusters the farthest point of the
logic area, the core outside the macros and their halos, is 243.8 um from a
cluster.

Trees through the gates
-----------------------

The second build (commit ``3f6c353``) split each gate into copies of at most
32 clock pins within 200 um. A group heavier than 25 fF had a ``clkbuf_16``
behind its gate, and such gates hung on spines of their own, 12 a spine. The
clock check of the routed block failed the core tree in every mode at ss:

.. code-block:: text

   domain mode  scene      clock    sinks earliest insertion  skew verdict
   core   func  slow       clk_core  7225    3.057     3.829 0.772 FAIL
   core   shift shift_slow scan_clk  7225    3.165     3.936 0.772 FAIL
   memory shift shift_slow scan_clk  5623    2.876     3.314 0.438 PASS

The latest register that no padding delays, a display drain hold word at the
east end, was clocked through the spine, its relay, the gate and the word's
buffer:

.. code-block:: text

   clock_core_spine_north_east_gates_2_relay/X             2.870
   u_read_bufs.u_disp.u_drain.g_hold[3].u_gate.u_cell/CLK  2.923
   u_read_bufs.u_disp.u_drain.g_hold[3].u_gate.u_cell/GCLK 3.447
   clock_core_tap_word_15/X                                3.833
   u_read_bufs.u_disp.u_drain.hold_data[195]$_DFF_P_/CLK   3.845

Of the 1,882 core registers behind a buffered gate, the unpadded ones were
clocked at 3.61 to 3.85 ns, against 3.19 to 3.62 ns for those behind a gate on
a tap of gates and 3.42 to 3.68 ns for free registers. The gate with a buffer
behind it costs 0.91 ns, a tap and its tree about 0.75 ns. Balancing then
padded the other words to the buffered ones, and a mask word of the combining
buffer, five ``clkbuf_2`` stages behind its gate, came out at 3.936 ns.

The third build (commit ``8bc7000``) splits each gate into copies of at most 10
clock pins within 120 um, which stay under the 25 fF that a gate drives
alone, so that every gate hangs on a tap of gates and no word needs a buffer.
The 224 register gates of the netlist become 1,658 copies, and with the 16
SRAM port gates that gives 1,059 gates in the core tree and 615 in the memory
tree, 1,674 in all. Both trees pass:

.. list-table::
   :header-rows: 1
   :widths: 18 14 17 17 17 17

   * - Domain
     - Mode
     - Insertion, 32 pins (ns)
     - Skew, 32 pins (ns)
     - Insertion, 10 pins (ns)
     - Skew, 10 pins (ns)
   * - core
     - func, ss
     - 3.829
     - 0.772
     - 3.603
     - 0.378
   * - core
     - shift, ss
     - 3.936
     - 0.772
     - 3.722
     - 0.378
   * - memory
     - func, ss
     - 3.296
     - 0.438
     - 3.087
     - 0.324
   * - memory
     - shift, ss
     - 3.314
     - 0.438
     - 3.117
     - 0.324

The latest core register of the third build is a display drain hold word
behind a gate on a tap of gates, with no padding:

.. code-block:: text

   stage (ns)  input  gate merge  root trunk spine relay padding leaves  word total
   latest      0.219 0.392 0.304 0.463 0.043 0.645 0.713   0.000  0.465 0.477 3.722

The flow's own timing after the repair stage was +1.10 ns on ``clk_core`` and
+0.79 ns on ``clk_mem`` at ss, and hold at least +0.12 ns at ff. The two
earlier builds were not signed off.
