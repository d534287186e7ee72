Run 19: power of release 1.1 by group, unit and register bank
==============================================================

Release 1.1 draws 179.6 mW in the workload (``test=workload``, seed 1, func
mode, typical corner), as the sign-off command computed it on run 17's routed
layout. This run splits that figure by cell group, by unit and by storage array,
and measures on the RTL how often each register bank loads and each SRAM port is
selected, to find the registers that are worth clock gating.

The inputs are run 17's layout of release 1.1, built by ``make signoff`` from
commit ``0a35fc0``: sign-off's power table and activity of the ECO configuration,
and the ECO's routed netlist. The patched RTL and bench come from ``make
eco-source`` at commit ``46911a9``, which applies the same patches and gives the
same files as run 17's copy. You can repeat the run from run 17's build with::

   make power-breakdown POWER_SIGNOFF_DIR=<run 17>/build/signoff_eco POWER_FINAL_DIR=<run 17>/build/eco/final

``make power-activity`` runs the whole workload on the patched RTL with the
monitor ``tests/power/fbc_power_monitor.sv`` bound into the bench, in about 5 s
with two simulator threads. ``scripts/power_breakdown.py`` then reads the power
table, traces the clock networks in the netlist from the four clock ports, and
takes the clock pin energy of each register and SRAM from the typical Liberty.
``make power-breakdown-negative`` shows it failing on a table with a short line
and on one without the ``total_w`` column. Every figure below rests on the SRAMs'
typical views and on typical Liberty, so all are estimates.

Power by group
--------------

The power table gives one internal power per instance, so it does not separate a
register's clock pin from the rest of the register. The clock pin share below is
the Liberty clock pin energy at 0.1 ns transition times the pin's activity in
sign-off's activity file. The clock groups add up to sign-off's
``clock_power_mw`` (32.917 mW), and the logic and buffer groups to its
``combinational_power_mw`` (2.996 mW).

.. list-table:: Power by group in the workload, run 19
   :header-rows: 1
   :widths: 50 15 15

   * - Group
     - Cells
     - mW
   * - clock tree buffers and inverters
     - 1,294
     - 32.872
   * - clock controller cells (mux, or)
     - 3
     - 0.029
   * - clock gate cells (``sdlclkp``)
     - 4
     - 0.016
   * - register clock pins (Liberty estimate)
     - 13,125
     - 53.058
   * - registers, the rest
     -
     - 1.042
   * - combinational logic
     - 27,877
     - 2.171
   * - buffers, delay and tie cells off the clock
     - 7,306
     - 0.825
   * - fill, tap and diode cells
     - 420,801
     - 0.000
   * - SRAM macros, typical Liberty
     - 8
     - 25.598
   * - SRAM allowance of sign-off, 8 mW each
     - 8
     - 64.000
   * - total
     -
     - 179.612

Power by unit
-------------

Registers and SRAMs belong to the unit in their hierarchical name. Logic cells
with flat names are given to the unit that most of their fanout belongs to. The
leaf clock column shares the power of the last clock cell ahead of each register
evenly among its sinks, and is not part of the other columns.

.. list-table:: Power by unit in mW, run 19
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Unit
     - Registers
     - Registers
     - Logic
     - SRAM
     - Leaf clock
   * - ``u_wcb``
     - 2,654
     - 9.489
     - 0.054
     - 8.600
     - 4.321
   * - ``u_read_bufs.u_disp``
     - 513
     - 2.073
     - 1.142
     - 8.340
     - 0.882
   * - ``u_read_return``
     - 2,160
     - 10.883
     - 0.337
     - 0.000
     - 4.262
   * - ``u_read_bufs.u_pipe``
     - 572
     - 2.096
     - 0.041
     - 5.773
     - 0.983
   * - ``u_mem_side.u_microcode``
     - 1,024
     - 4.720
     - 0.000
     - 0.000
     - 2.319
   * - ``u_mem_side.u_merge_clear``
     - 936
     - 4.451
     - 0.139
     - 0.000
     - 2.066
   * - ``u_write_data``
     - 1,192
     - 4.406
     - 0.016
     - 0.000
     - 1.798
   * - ``u_read_bufs.u_host``
     - 315
     - 1.191
     - 0.318
     - 2.886
     - 0.570
   * - ``u_mem_side.u_sequencer``
     - 517
     - 2.574
     - 0.489
     - 0.000
     - 1.223
   * - ``u_host_queue``
     - 792
     - 2.918
     - 0.017
     - 0.000
     - 1.189
   * - ``u_mem_side.u_phy_if``
     - 266
     - 1.380
     - 0.163
     - 0.000
     - 0.612
   * - ``u_mem_side.u_regs``
     - 289
     - 1.345
     - 0.005
     - 0.000
     - 0.664
   * - ``u_mem_side.u_returns``
     - 213
     - 1.095
     - 0.116
     - 0.000
     - 0.565
   * - ``u_core_regs``
     - 259
     - 0.870
     - 0.000
     - 0.000
     - 0.430
   * - ``u_pipe_in``
     - 230
     - 0.850
     - 0.008
     - 0.000
     - 0.383
   * - ``u_pipe_queue``
     - 216
     - 0.793
     - 0.006
     - 0.000
     - 0.416
   * - ``u_host``
     - 220
     - 0.727
     - 0.004
     - 0.000
     - 0.383
   * - ``u_mem_access``
     - 161
     - 0.447
     - 0.000
     - 0.000
     - 0.210
   * - ``u_mem_side.u_arbiter``
     - 77
     - 0.391
     - 0.030
     - 0.000
     - 0.210
   * - ``u_display_queue``
     - 108
     - 0.399
     - 0.008
     - 0.000
     - 0.202
   * - ``u_core_access``
     - 161
     - 0.357
     - 0.000
     - 0.000
     - 0.162
   * - 14 smaller units and the port buffers
     - 250
     - 0.642
     - 0.104
     - 0.000
     - 0.315
   * - total
     - 13,125
     - 54.100
     - 2.996
     - 25.598
     - 24.165

Bank loads and gating
---------------------

The monitor counts, at each rising edge of the bank's clock, the cycles in which
each word's write enable is asserted: the FIFO push at its write pointer, the
microcode store's ring write, a new tag or any write into a combining line, an
order slot's load or shift, a line buffer fill, a drain buffer's arrival. The
marker values have no enable of their own, so a change of value counts there.
The run took 323,253 core cycles and 431,026 memory cycles. Spot checks against
sign-off's gate-level activity agree: the enable pin of
``u_read_return.storage[0][0]`` is high 0.615% of the time in both, and that of
``u_wcb.line_tag[0][0]`` 0.129% against 0.128%.

"Any" is the share of the clock's cycles in which at least one word of the bank
loads, and "word" is the mean share of one word, with the busiest word in
parentheses. "Clock now" is the registers' clock pins and their leaf clock
share. A gate keeps that power in the cycles that its word or bank loads and
adds the clock pin of one ``sdlclkp_1`` (13.5 fJ a transition).

.. list-table:: Bank loads in the workload and clock gating estimate, run 19
   :header-rows: 1
   :widths: 34 10 10 14 10 11 11

   * - Bank
     - Words x bits
     - Any load (%)
     - Word load (%), busiest word
     - Clock now (mW)
     - Saved, gate per word (mW)
     - Saved, gate per bank (mW)
   * - ``u_pipe_queue.storage``
     - 8 x 23
     - 0.636
     - 0.080 (0.080)
     - 1.013
     - 0.996
     - 1.004
   * - ``u_write_data.storage``
     - 16 x 72
     - 1.434
     - 0.090 (0.090)
     - 5.974
     - 5.936
     - 5.886
   * - ``u_host_queue.storage``
     - 8 x 95
     - 0
     - 0
     - 3.925
     - 3.909
     - 3.923
   * - ``u_display_queue.storage``
     - 4 x 21
     - 6.286
     - 1.571 (1.572)
     - 0.446
     - 0.431
     - 0.416
   * - ``u_read_return.storage``
     - 32 x 66
     - 19.684
     - 0.615 (0.615)
     - 14.543
     - 14.367
     - 11.677
   * - ``u_mem_side.u_microcode.words``
     - 64 x 16
     - 0
     - 0
     - 7.047
     - 6.874
     - 7.044
   * - ``u_wcb.line_tag``
     - 32 x 21
     - 0.359
     - 0.011 (0.128)
     - 3.562
     - 3.497
     - 3.547
   * - ``u_wcb.line_mask``
     - 32 x 32
     - 2.010
     - 0.063 (0.776)
     - 5.377
     - 5.309
     - 5.267
   * - ``u_wcb.u_marker.entry_value``
     - 4 x 64
     - 0.0003
     - 0.0003 (0.0003)
     - 1.217
     - 1.209
     - 1.215
   * - ``u_wcb.u_order.slot``
     - 32 x 6
     - 0.700
     - 0.362 (0.515)
     - 0.987
     - 0.918
     - 0.978
   * - ``u_mem_side.u_merge_clear.line_data``
     - 8 x 64
     - 1.076
     - 0.134 (0.139)
     - 3.570
     - 3.544
     - 3.529
   * - ``u_read_bufs.u_disp.u_drain.hold_data``
     - 4 x 64
     - 24.984
     - 6.246 (6.246)
     - 1.319
     - 1.229
     - 0.988
   * - ``u_read_bufs.u_pipe.u_drain.hold_data``
     - 4 x 64
     - 0.277
     - 0.069 (0.069)
     - 1.339
     - 1.330
     - 1.333
   * - ``u_read_bufs.u_host.u_drain.hold_data``
     - 4 x 32
     - 0
     - 0
     - 0.667
     - 0.659
     - 0.665
   * - total, 8,612 registers
     -
     -
     -
     - 50.985
     - 50.207
     - 47.472

The storage of the read-return FIFO, the microcode store and the merge line
buffer run on ``clk_mem``, so their shares are of memory cycles. The other banks
run on ``clk_core``.

SRAM ports
----------

The typical Liberty of every macro gives its clock pins one energy in every
state of the chip select. ``clk0`` has four states (``csb0`` and ``web0``) and
``clk1`` two (``csb1``), all with 9.589 pJ a transition on the 32x256 macro,
9.389 pJ on the 8x1024 and 13.808 pJ on the 32x512. Each port's clock pin
therefore costs 1.44 mW (2.07 mW on the 32x512) whether the port is selected or
not, and the table shows what it costs in the cycles when it is not.

.. list-table:: SRAM port selects in the workload, run 19
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SRAM
     - Port 0 selected (%)
     - Port 1 selected (%)
     - Clock pins (mW)
     - Clock pins while not selected (mW)
   * - ``u_wcb.u_data_low.u_macro``
     - 2.010
     - 1.434
     - 2.877
     - 2.827
   * - ``u_wcb.u_data_high.u_macro``
     - 2.010
     - 1.434
     - 2.877
     - 2.827
   * - ``u_wcb.u_mask.u_macro``
     - 2.010
     - 1.434
     - 2.817
     - 2.768
   * - ``u_read_bufs.u_pipe.u_low.u_macro``
     - 0.277
     - 0.277
     - 2.877
     - 2.869
   * - ``u_read_bufs.u_pipe.u_high.u_macro``
     - 0.277
     - 0.277
     - 2.877
     - 2.869
   * - ``u_read_bufs.u_disp.u_low.u_macro``
     - 25.141
     - 24.984
     - 4.142
     - 3.104
   * - ``u_read_bufs.u_disp.u_high.u_macro``
     - 25.141
     - 24.984
     - 4.142
     - 3.104
   * - ``u_read_bufs.u_host.u_words.u_macro``
     - 0
     - 0
     - 2.877
     - 2.877
   * - total
     -
     -
     - 25.485
     - 23.245

Conclusions
-----------

Nearly all of the block's power in this workload is clock. Of the 115.6 mW that
the table holds without the SRAM allowance, 53.1 mW is the registers' clock pins,
32.9 mW the clock trees and 25.5 mW the SRAMs' clock pins, against 3.0 mW of
logic and data buffers and 1.0 mW of register data power.

Most storage banks load rarely. The microcode store, the host queue and the host
drain buffer never load in the workload, and the marker values change once. A
combining line takes a new tag in 0.36% of core cycles and a write in 2.0%, the
write-data FIFO loads in 1.4% and the pipeline queue in 0.6%. The read-return
FIFO loads in 19.7% of memory cycles, but each of its 32 words in only 0.62%,
and the display drain buffer loads in 25% of core cycles, each word in 6.2%.

For the gate size, one gate for a whole bank saves within 0.1 mW of one gate per
word in every bank but the read-return FIFO, where a gate for each 66-bit word
saves 14.4 mW against 11.7 mW, and the display queue and drain buffer, where the
difference is 0.02 and 0.24 mW. Gating per word pays there, and one gate per
bank is enough elsewhere.

If the storage of the five queues, the microcode store and the combining buffer
(tags, masks, marker values and order slots, 7,460 registers) were gated, the
estimate is 43.4 mW saved with a gate per word and 43.8 mW with the better of
the two sizes for each bank, out of 44.1 mW that their clocks draw now. That is
24% of the 179.6 mW. Without the marker values and order slots (7,012 registers)
it is 41.3 mW. The rest of the monitored banks add 6.8 mW.

Gating each SRAM port's clock with its chip select would save up to 23.2 mW more
in the typical views, because they charge the full clock pin energy when a port
is not selected. How much of it the real macros spend while deselected is not
known from these views, so the figure is an upper bound. The 8 mW that sign-off
counts for each SRAM does not change.

What was not checked
--------------------

The estimate counts the leaf clock cells that feed the gated registers, but not
the 8.7 mW of upper tree levels above them, the gates' enable logic, or a tree
rebuilt with the gates as its sinks. Note that a gate adds a cell to the gated
clock paths, while run 17 measured 3.686 ns of ``clk_core`` insertion against
the block's 3.80 ns. The workload is 94% full-screen clear by time, with no host
traffic and no microcode writes, so other traffic loads the banks more often.
Glitch power is left out, as in sign-off. The clock pin energy is taken at one
transition time, and the tables vary by under 2% between 0.02 and 0.3 ns. No
gated design was built or timed.
