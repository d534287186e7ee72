Run 01: first synthesis and the number of combining lines
=========================================================

The whole RTL was synthesized at the slow corner three times, with ``WCB_LINES`` at 32, 48 and
64, before any placement. The point was to set the number of combining lines, which the
specification lets range from 32 to 64 and which moves the size most.

.. list-table::
   :header-rows: 1

   * - Lines
     - Cells
     - Registers
   * - 32
     - 39,975
     - 11,814
   * - 48
     - 45,384
     - 12,825
   * - 64
     - 50,191
     - 13,835

Each line costs about 340 cells, three times the plan's estimate of 110. The flop copy of every
live line's byte mask (32 flops a line with their update and select logic) takes most of it. It
answers the case in which the byte-mask macro would need three accesses a cycle. The other units
came in above their estimates too. The microcode store alone is about 4,000 cells, because its
1,024 flops need a reset value and a write enable.

Placement adds buffers and, later, the clock trees. With 48 lines the placed count would pass
50,000, so ``WCB_LINES`` was set to 32, the value nearest the planned 35,000 placed cells. Even
there the count is above the plan, and the specification's planned size was corrected to the
measured figure of run 02 rather than removing logic.

These runs used a minimal constraint file with the three functional clocks, no port budgets and
the default settings of synthesis. The project's synthesis script of run 02, with the full
constraints and its own settings, gave 33,737 cells at 32 lines. The difference between the two
was not analysed.
