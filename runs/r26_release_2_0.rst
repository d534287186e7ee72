Run 26 and run 27: release 2.0
==============================

Run 26 built the layout of commit ``74ae7a5``, with release 1.1's pins, the
register clock gates split into groups of at most 8 clock pins within 100 um
and no buffer left on a tie net, in 8 minutes 12 seconds to the GDS on eight
threads. ``make views-release`` wrote its views, ``make clock-check`` passed
(the core tree at 3.725 ns in shift mode at ss with 0.394 ns of skew), and
``signoff run signoff/kairouan_fbc.toml -D build=build -j 12 --record`` ended
after 38 minutes in SIGNOFF PASS, the goals of release 2.0 included:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1237 s
   PASS  slack        66 of 66 items passed, 1239 s
   PASS  power        5 of 5 items passed, 1595 s
   PASS  clocks       27 of 27 items passed, 1600 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 30 passed; not applicable: frozen, levels, faults, record

Commit ``4e0e74c`` holds its record and views. ``make idle-target`` on its
database gave 45.003 mW, within the 56.17 mW of the target, and the floorplan
check found every point of the logic area within 241.2 um of a spare cluster.

Run 27 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``4e0e74c`` with ``build/`` empty, on the machine of 15 cores
and 48 GiB, as one command. It exited with status 0 after 5819 s (97 minutes):
the builds to the GDS and views, then 51 minutes of sign-off, then 36 minutes
of own checks, one after the other. The machine's peak memory in use was
25.3 GiB, sampled every 5 s.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 31 passed; not applicable: frozen, levels, faults
   signoff: the sign-off command took 51 min 1 s
   signoff: sign-off and own checks took 86 min 35 s after the builds
   signoff: peak memory in use 25.3 GiB, sampled every 5 s

Every recorded figure equals run 26's, to the digits that the record keeps.
Every own check passed. The unit equivalence target proved every gated unit and
listed the whole block's proof as undecided, as it must:

.. code-block:: text

   unit equivalence: kairouan_fbc.free UNDECIDED, a listed miss: the bench stands for it

The twelve bench runs took 47.2 s, which sign-off notes as over 40 s without
failing, and the mutant figure of the locked bench alone is 90.0%, with
``clear_color[43]`` stuck at 1 among the survivors.

Before and after
----------------

Release 1.1's figures come from run 17 (sign-off), run 19 (power by group),
run 20 (idle power) and run 12's trees, which release 1.1 kept. Release 2.0's
come from run 26. Power, drop and every SRAM arc rest on the SRAMs' typical
views and are estimates.

.. list-table:: Workload power by group (mW), run 19 on release 1.1 and ``make power-breakdown`` on run 26
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Release 1.1
     - Release 2.0
   * - clock tree buffers and inverters
     - 32.872
     - 22.491
   * - clock gate cells (``sdlclkp``)
     - 0.016 (4 gates)
     - 4.276 (1,801 gates)
   * - clock controller cells
     - 0.029
     - 0.029
   * - register clock pins (Liberty estimate)
     - 53.058
     - 18.028
   * - registers, the rest
     - 1.042
     - 0.791
   * - combinational logic
     - 2.171
     - 2.095
   * - buffers, delay and tie cells off the clock
     - 0.825
     - 0.783
   * - SRAM macros, typical Liberty
     - 25.598
     - 2.349
   * - SRAM allowance of sign-off, 8 mW each
     - 64.000
     - 64.000
   * - total (``power_mw``)
     - 179.612
     - 114.841

.. list-table:: Setup and hold slack (ns) by mode and corner, run 17 and run 26
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup, release 1.1
     - Setup, release 2.0
     - Hold, release 1.1
     - Hold, release 2.0
   * - func, ss
     - +0.810
     - +0.740
     - +0.395
     - +0.285
   * - func, tt
     - +2.929
     - +3.246
     - +0.201
     - +0.154
   * - func, ff
     - +3.683
     - +3.802
     - +0.116
     - +0.098
   * - shift, ss
     - +6.442
     - +6.448
     - +0.395
     - +0.473
   * - shift, tt
     - +8.130
     - +8.116
     - +0.201
     - +0.238
   * - shift, ff
     - +8.792
     - +8.787
     - +0.124
     - +0.108
   * - capture, ss
     - +0.810
     - +0.823
     - +0.395
     - +0.473
   * - capture, tt
     - +2.929
     - +3.246
     - +0.201
     - +0.171
   * - capture, ff
     - +3.683
     - +3.802
     - +0.116
     - +0.138

.. list-table:: Clock insertion and skew (ns), run 12's trees (release 1.1) and run 26, ``make clock-check``
   :header-rows: 1
   :widths: 14 14 12 15 15 15 15

   * - Domain
     - Mode
     - Corner
     - Insertion, 1.1
     - Skew, 1.1
     - Insertion, 2.0
     - Skew, 2.0
   * - core
     - func
     - ss
     - 3.577
     - 0.277
     - 3.615
     - 0.394
   * - core
     - func
     - ff
     - 1.273
     - 0.085
     - 1.279
     - 0.160
   * - core
     - shift
     - ss
     - 3.686
     - 0.277
     - 3.725
     - 0.394
   * - core
     - shift
     - ff
     - 1.311
     - 0.085
     - 1.317
     - 0.160
   * - core
     - capture
     - ss
     - 3.577
     - 0.277
     - 3.615
     - 0.394
   * - core
     - capture
     - ff
     - 1.273
     - 0.085
     - 1.279
     - 0.160
   * - memory
     - func
     - ss
     - 3.097
     - 0.261
     - 3.319
     - 0.271
   * - memory
     - func
     - ff
     - 1.116
     - 0.096
     - 1.189
     - 0.115
   * - memory
     - shift
     - ss
     - 3.121
     - 0.261
     - 3.340
     - 0.271
   * - memory
     - shift
     - ff
     - 1.127
     - 0.096
     - 1.200
     - 0.115
   * - memory
     - capture
     - ss
     - 3.097
     - 0.261
     - 3.319
     - 0.271
   * - memory
     - capture
     - ff
     - 1.116
     - 0.096
     - 1.189
     - 0.115

.. list-table:: Other figures, run 17 (release 1.1) and run 26
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 2.0
   * - idle power, without the SRAM allowance
     - 112.34 mW (run 20)
     - 45.00 mW
   * - idle power, registers / clock trees and gates / SRAMs
     - 53.0 / 33.7 / 25.6 mW
     - 17.9 / 27.0 / 0.09 mW
   * - registers behind a clock gate
     - none
     - 8,396 of 13,125 (224 gates, 1,781 copies)
   * - SRAM port clocks gated by their selects
     - none
     - 16 of 16
   * - synthesized cells
     - 36,216
     - 35,995
   * - placed cells
     - 49,647
     - 50,791, of them 1,008 spare cells
   * - spare cell clusters
     - none
     - 72, farthest logic point 241.2 um
   * - cell area
     - 711,585 um²
     - 666,613 um²
   * - utilization, routed
     - 47.0%
     - 46.1%
   * - static drop, worst rail
     - 1.24% (22.4 mV)
     - 0.83% (15.0 mV)
   * - clock pin slew, typical corner
     - 124.4 ps
     - 134.2 ps
   * - twelve bench runs on the RTL (``rtl_simulation_s``)
     - 39.8 s
     - 37.6 s

The workload power falls by 64.8 mW, 36%: 35.3 mW from the registers, most of it their clock
pins, 10.4 mW from the trees and 23.2 mW from the SRAM clocks, less the gates'
own 4.3 mW. The trees lose less than the plan's expected third, because the
1,781 gate copies stand where leaf buffers stood. The worst hold slack is
18 ps lower, at ff in func, and the run did not trace which paths moved. The
clock slew rose by 10 ps with each gate driving its registers without a
buffer. The layout picture of run 26 is
``doc/images/kairouan_fbc_routed.png``.

What was not checked
--------------------

The SRAMs' gated clocks rest low between accesses, which no simulation of the
macro's transistors checks. The proof of the whole block against release 1.1
ends undecided (``make unit-equivalence`` lists it), while every unit in it is
proved. Density was not checked at sign-off.

Bench time
----------

Sign-off's twelve bench runs took 39.8 s on release 1.1's RTL in run 17, and
37.6 s on the gated RTL in run 26, on machines under different loads. To see
what the gates do to that figure, the locked bench was built with the options
that sign-off's bench log records, once on the RTL of commit ``145e7a1``
(release 1.1) and once on the gated RTL, and the twelve runs of each were timed
in turn, twice, on one machine under the same load:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - First round (s)
     - Second round (s)
   * - release 1.1
     - 28.7
     - 30.2
   * - release 2.0, gated
     - 46.1
     - 42.4

The gated RTL takes about 1.5 times as long. Every gated word is clocked by a
gate's output, a clock of its own, but the runs did not profile where the
simulator spends the time. The project's own
simulator ran the workload alone in 1.9 and 2.4 s on release 1.1's RTL and in
10.0 and 9.9 s on the gated RTL. Sign-off notes a figure over 40 s, which makes
its netlist simulations and mutant runs slow, without failing the bench.
