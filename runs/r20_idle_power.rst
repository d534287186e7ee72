Run 20: idle power of release 1.1
=================================

Release 2.0 must idle at no more than half of release 1.1's power, with both
figures measured by one method on the routed databases. This run measured
release 1.1, which is the ECO database of commit ``46911a9``, with
``make idle-power`` at commit ``51faed5``. That target replaces the
clocks-only estimate. Release 1.0's database (``build/final`` of the same
build) was measured as well, and release 1.1 was measured once more with
sign-off's typical SPEF in place of the extraction.

.. code-block:: text

   make idle-power IDLE_FINAL_DIR=$RELEASE/build/eco/final IDLE_WORK=build/idle_power/release_1.1
   make idle-power-negative IDLE_FINAL_DIR=$RELEASE/build/eco/final IDLE_WORK=build/idle_power/release_1.1

Here ``$RELEASE`` is the checkout of commit ``46911a9`` that holds its build.

Method
------

The bench ``tests/power/idle_power_tb.sv`` drives the routed netlist
``6_final.v`` with the kit's functional cell models and the SRAM models. It
runs ``clk_core``, ``clk_mem`` and ``clk_ring`` at 75, 100 and 25 MHz, and it
holds ``scan_clk`` low and every test control and port input at 0. It releases
the three resets and waits for the mode register set that ends the SDRAM
initialization and for the pipeline ports to open. The display stays disabled,
as it is from reset. The bench then measures the spacing of two periodic
refreshes and dumps every pin over a window of whole refresh intervals, at
least four and at least 60 us. It fails if the window holds a command other
than REFRESH and its precharge, or if a read port offers data.

The measurement ``scripts/idle_power.tcl`` reads the database with the typical
Liberty of the cells and of the SRAMs and the functional constraints, and holds
``scan_clk`` low. It then reads the window's activity and extracts the wires
with the kit's nominal rules. It refuses a window in which fewer than 95% of the
pins have an activity of their own, or in which some functional clock reaches
no register clock pin at its full rate.

The window is long enough because everything that moves in idle repeats with
the refresh interval or with a clock cycle. This covers the clocks, the refresh
countdown and the precharge and REFRESH pair. A window of whole intervals
therefore gives the mean, and a longer one gives the same figure. For release
1.1 it is 8 intervals of 750 memory cycles (60 us, 4,500 core and 1,500 ring
cycles). The row-open timers are loaded only by an ACT and count down to zero.
No ACT is sent in idle, so they rest at zero, and nothing in the bench stops
them.

Results
-------

.. code-block:: text

   IDLE POWER BENCH PASS: window 16085.7 ns to 76085.7 ns, 8 refreshes 750 memory cycles apart
   activity annotation: 202117 of 202117 pins from the window (100.00%), by source: vcd 202117 unannotated 0
   register clock pins: 13141 in all, 24 with the activity of a clock definition, 4 without a transition in the window
     clk_core    7225 register clock pins at 75.0 MHz
     clk_mem     5623 register clock pins at 100.0 MHz
     clk_ring     265 register clock pins at 25.0 MHz
   idle_power_mw 112.339
   idle_power_with_sram_allowance_mw 176.339

.. list-table:: Idle power at the typical corner in mW (run 20, SRAMs from their typical view, estimate)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.1
     - Release 1.1, sign-off's SPEF
     - Release 1.0
   * - Clock
     - 33.71
     - 32.92
     - 33.71
   * - Register
     - 53.04
     - 53.04
     - 53.04
   * - Combinational
     - 0.013
     - 0.013
     - 0.010
   * - Macro (eight SRAMs)
     - 25.58
     - 25.58
     - 25.58
   * - Total (``idle_power_mw``)
     - 112.34
     - 111.55
     - 112.33
   * - Total with 8 mW for each SRAM
     - 176.34
     - 175.55
     - 176.33

The release 2.0 target compares the total without the 64 mW that sign-off
counts for the SRAMs, because that allowance is a fixed margin of the IR drop
check and no design change moves it. Release 2.0 must therefore idle at 56.17
mW or less (88.17 mW or less with the allowance counted).

The four registers clocked by ``scan_clk`` have no transition in the window, as
they should. The 24 controller registers right at ``clk_core`` and ``clk_mem``
take the activity of the clock definition, which matches the window. The
netlist starts unknown, and 8,690 of 13,125 register outputs stay unknown
through the window. These are the queues, read buffers and combining lines,
which only traffic loads. Only 200 of the window's 26.0 million value changes
involve an unknown. These registers hold still in idle whatever their value, so
their clock pins are counted in full and their data adds nothing.

The old estimate
----------------

The integration notes gave 53.6 mW from run 12's layout. The old script gives
53.58 mW on release 1.1's database as well (register 25.29, clock 16.07, macro
12.22), so each group is about 2.1 times below the measurement. The estimate
propagated the clocks from their definitions. Each controller's functional gate
is enabled by a register, and with no activity on that register the analysis
took the enable as high half the time. The gated clocks therefore came out at
7.6e7 transitions per second for ``clk_core`` in place of 1.5e8, and likewise
for ``clk_mem``, the ring clock and the SRAM clock pins. In the simulation the
gates stay open, and every register and SRAM clock pin runs at its full rate.
The timers that the estimate left out weigh little. The combinational group is
13 uW, and release 1.0, which refreshes half as often, differs by 9 uW.

Note that the idle total is 97% of the workload figure of run 12 without its
SRAM allowance (115.6 mW). The clock network, the register clock pins and the
SRAM clocks set the block's power, not the data.

Negative cases and time
-----------------------

.. code-block:: text

   idle-power-negative: cells_renamed refused as it should: IDLE POWER FAIL: only 0.26% of the pins have an activity from the window, 95% are needed
   idle-power-negative: clocks_still refused as it should: IDLE POWER FAIL: no register clock pin runs at the rate of clk_core, clk_mem, clk_ring in the window

.. list-table:: Wall time on four threads (run 20)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Simulation of the window (137 MB of activity)
     - 5 s
   * - Measurement, with 15 s of extraction
     - 60 s
   * - ``make idle-power`` in all
     - 65 s
   * - ``make idle-power-negative``, both cases
     - 64 s

What was not run
----------------

The head's own routed database was not built, so ``make idle-power`` was not
run on ``build/final``. The simulation has no delays, so glitches are not
counted. The combinational logic is almost still in idle, so they cannot
weigh much. The SRAM figures rest on their typical view.
