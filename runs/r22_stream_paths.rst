Run 22: a build folder streamed from another checkout
=====================================================

The GDS is streamed from the final DEF with a copy of the platform's layer
map, which names the LEF files to read. The run-time SRAM views, which carry
the antenna gate areas, live in the build folder. Up to commit ``f602acb`` the
copy named them by absolute path, so a build folder made in one checkout and
streamed in another read the first checkout's views, or none once that folder
was gone. Since commit ``aa2592b`` the copy names them by a path from the
DEF's folder, from which the stream counts, and the copy is rewritten only
when its content changes.

Run 22 shows both. For each rule, a build folder holding the final database of
the gated layout built at commit ``3f6c353`` and the SRAM
views was made in one fresh clone, its stream technology file written there,
and the folder copied into a second clone at the same commit, after which the
first clone and its build folder were removed. The second clone then ran
``make gds`` with the final database taken as built.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Rule
     - SRAM LEF path
     - Stream warnings
     - SRAMs where the build's own GDS has them
   * - absolute, ``f602acb``
     - the first clone's build folder
     - 3, ``Macro not found in LEF file``
     - 5 of 8
   * - from the DEF's folder
     - ``../views/NAME.lef``
     - none
     - 8 of 8

With the old rule the stream makes a dummy macro for each of the three SRAM
kinds and puts the three macros that stand mirrored (``FS``) 397.5 um
(32x256) and 446.5 um (8x1024) too low, below the die, since a dummy has no
size to mirror about:

.. code-block:: text

   Warning: Macro not found in LEF file: sky130_sram_1kbyte_1rw1r_32x256_8 - creating dummy macro
   u_wcb.u_data_low   reference (2297.51, 279.50)  copied (2297.51, -118.00)
   u_wcb.u_data_high  reference (3492.59, 279.50)  copied (3492.59, -118.00)
   u_wcb.u_mask       reference (2937.29, 251.24)  copied (2937.29, -195.22)

The stream step exits with status 0 either way, so the fault shows only in
the GDS. With the new rule, all eight macros stand where the GDS streamed in
the original build has them, and the stream took 21 s. The SRAM positions
were compared with the layout database's reader on the two GDS files. No
other layer was compared.
