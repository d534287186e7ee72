Run 12: the record of the release layout
========================================

A release run compares its main figures with ``runs/signoff.csv``, and the
sign-off command refuses ``--release`` together with ``--record``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A first ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean
checkout of commit ``aefd701`` therefore stopped at once, after it had built the
layout and the views. Run 12 recorded the figures of that layout instead, with
the groups whose figures the record holds:

.. code-block:: text

   signoff run signoff/kairouan_fbc.toml -D build=build -j 12 --record \
     --only lock,design,bench,size,placement,routing,power,ir,slack,exceptions,constrained,sdc,clocks,electrical,parasitics,corners,goals

Every group passed, in 23 minutes, and 20 figures were written. Coverage,
mutants, the netlist checks and the decks were left to the release run, which
does not compare their figures with the record. Commit ``28cc064`` holds the
record and was then released by run 13.

.. list-table:: Run 12
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ss, func and capture
     - +0.810 ns
   * - Hold slack, worst
     - +0.115 ns
   * - Static drop
     - 22.4 mV, 1.24%
   * - Power in the workload
     - 179.6 mW
   * - Placed cells
     - 49,647
   * - Cell area
     - 711,587 um²
   * - Signal wire length
     - 4.236 m
