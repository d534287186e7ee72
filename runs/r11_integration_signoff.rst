Run 11: whole sign-off of the fixed combining buffer at the resized outline
===========================================================================

Run 11 is the first layout of the RTL with the combining buffer's read compare
port (design review B1 and B2), the FIFO and handshake reset fixes (C1 and
C2), the outline sized from its 0.606 mm² of cells, the clock trees of run 10
and met5 straps 6.4 um wide. It was built with ``make gds NUM_CORES=8`` from
commit ``453ea5f`` and went through a whole ``signoff run`` with ``-j 10``,
before the fix of the marker queue (review F1) had landed.

Results
-------

Every timing, layout and deck check passed. Setup was met by +0.758 ns in the
func and capture modes at ss and +6.620 ns in shift, hold by +0.094 ns at ff.
DRC, LVS, routing and the static drop (22.2 mV, 1.23%, with each met5 strap fed
at its two ends) passed, and the goals held ``write_accept_reads_pct`` at
100.00 and the die at 5,455,824 um². The verdict was SIGNOFF FAIL on these:

.. code-block:: text

   FAIL  bench        fail pending/run/test=mask_beat,seed=7: nothing fails under the pending row
   FAIL  coverage     fail pending/run: nothing fails under the pending row kairouan_fbc:coverage:run
   FAIL  mutants      fail pending/run: nothing fails under the pending row kairouan_fbc:mutants:run
   FAIL  antenna      fail nets: 1 nets break an antenna rule: net6040 on met3 at
                      u_read_bufs.u_disp.u_high.u_macro/csb1 (ratio 873.73, at most 400.00)
   FAIL  goals        nothing fails under the pending row kairouan_fbc:goals:bench_write_accept_reads_pct
   FAIL  rebuilt      the committed views were those of run 08's layout
   FAIL  record       bench_cycles, core_area_um2, die_area_um2 and two more moved over 2%

Diagnosis and fixes
-------------------

The pending rows had been written for the frozen RTL, whose bench failed
``mask_beat`` on B2 and could not be judged for coverage and mutants. With the
fix all three passed, so the rows were removed.

The antenna miss is on a net that the repair stage on the routed block made: a
repair inverter drives the display buffer's read chip select along a met3 wire
on the macro's top edge. The flow's own check passed the net at a side-area
ratio of 903 against an allowed 2956, because it counts the driver's
diffusion on a met3 piece that reaches the driver only through met4. Sign-off
does not, and allows 400. The stage on the routed block now writes a DEF, has
the open tool check it with sign-off's rules, puts a diode beside each flagged
gate and routes those nets again (commit ``9665b12``). On a copy of run 11's
database one round cleared the net.

The views were rebuilt from the final layout of the release commit and
committed, and the release run records its figures.

.. list-table:: Run 08 against run 11
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 11
   * - Die
     - 5663.06 x 943.84 um
     - 5714.58 x 954.72 um
   * - Setup, ss, func and capture
     - +0.796 ns
     - +0.758 ns
   * - Hold, worst
     - +0.094 ns
     - +0.094 ns
   * - Static drop, strap ends as sources
     - 37 mV (2.05%), 3.2 um straps
     - 22.2 mV (1.23%), 6.4 um straps
   * - Placed cells
     - 48,512
     - 49,515
   * - Write acceptance with reads among writes
     - no figure (48.7% on the frozen RTL, run 09)
     - 100.00%

The drop figure of run 08 comes from ``signoff run --only power,ir`` on run
08's layout with the same sources.
