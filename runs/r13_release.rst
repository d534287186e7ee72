Run 13: release 1.0
===================

Run 13 is ``make signoff SIGNOFF_FLAGS=--release`` as one command on a clean
checkout of commit ``28cc064`` with an empty ``build/``. It built the layout
and the views with the default eight threads, then ran the whole sign-off with
the release bars (``-j 9``) and the own checks beside it. It took 5726 s of
wall time and ended with exit status 0.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 1985 s
   PASS  slack        66 of 66 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 3489 s
   PASS  drc          3 of 3 items passed, 4675 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 31 passed; not applicable: frozen, levels, faults

The layout is the one that run 12 recorded: its figures equal run 12's, and
the views rebuilt from it equal those committed under ``views/``. The antenna
cross-check of the routed-block stage found no gate to repair on it.

.. list-table:: Run 13
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ss, func and capture / shift
     - +0.810 ns / +6.252 ns
   * - Hold slack, worst
     - +0.115 ns
   * - Clock insertion and skew, shift, ss
     - clk_core 3.686 / 0.277 ns, clk_mem 3.121 / 0.261 ns
   * - Static drop
     - 22.4 mV, 1.24%
   * - Coverage, lines and branches
     - 99.41%, 98.88%
   * - Mutants caught, all and control
     - 93.3%, 95.0%
   * - DRC, router, antenna
     - 0, 0, 0

The three mutants that survived are those of run 08's draw, and the design
review gives what was proved of each. The frozen and levels checks had
nothing to judge, and no project fault is listed.
