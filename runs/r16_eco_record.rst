Run 16: record of the release 1.1 layout
========================================

The sign-off command refuses ``--record`` together with ``--release``, so the
figures of the ECO configuration were recorded in a run of their own, as run 12
did for release 1.0. It read the layout of run 15's landed ECO stage, which
``make signoff`` rebuilds from a clean checkout, and ran the groups that give
the main figures, with the frozen check and the goals:

.. code-block:: text

   signoff run signoff/kairouan_fbc_eco.toml -j 6 --record \
     --only lock,design,bench,size,placement,routing,power,ir,slack,exceptions,constrained,sdc,clocks,electrical,parasitics,corners,goals,frozen

It passed all 18 checks it ran in 31 minutes and wrote the 20 figures of
``kairouan_fbc_eco`` into ``runs/signoff.csv``, beside release 1.0's.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 892 s
   PASS  frozen       9 of 9 items passed, 989 s
   PASS  slack        66 of 66 items passed, 1083 s
   PASS  power        5 of 5 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  routing      6 of 6 items passed, 1692 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   goals cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 13 (at most 13)
   goals nets_rerouted 65 (at most 111)

.. list-table:: Recorded figures against release 1.0's (run 12)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``setup_slack_ns``
     - 0.810339
     - 0.810361
   * - ``hold_slack_ns``
     - 0.115068
     - 0.115068
   * - ``power_mw``
     - 179.594
     - 179.612
   * - ``cell_area_um2``
     - 711,587
     - 711,585
   * - ``wire_length_um``
     - 4,235,910
     - 4,236,000
   * - ``synth_cells``
     - 36,257
     - 36,216
   * - ``bench_clear_bus_pct``
     - 95.24
     - 94.58
   * - ``bench_cycles``
     - 319,983
     - 323,250

The cell area falls by 2 um² because seven flops shrink by two sites and six
grow by two. ``synth_cells`` counts the resynthesized patched RTL, which sign-off
compares with the ECO's netlist; it is not the ECO's cell count. The clear
keeps data on the bus in 94.58% of its cycles where release 1.0 gave 95.24%,
since the patched bench refreshes twice as often. The frozen check's except
list names the thirteen swapped flops, and none of its names went unused.
