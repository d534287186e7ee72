Runs 28 to 31: release 2.1
==========================

Release 2.1 adds ``STATUS.display_underrun`` as a metal-only ECO on release
2.0's routed database (the plan's section Release 2.1 display underrun flag).
Runs 28 to 30 share one rebuild of release 2.0 through its GDS by ``make gds``
on eight threads (5 minutes 43 seconds). Each of them ran ``make eco-route
eco-finish eco-gds`` on it, which takes about 80 seconds.

Run 28: diodes and a slow strobe
--------------------------------

The first layout of the ECO stage as planned wired 42 spares and routed 78
nets. The router then cured five antenna violations on the new nets with two
metal bridges and seven diodes, so the final database held 477,382 instances
against release 2.0's 477,372, and the stage did not notice. The extracted
timing also found the ``CONTROL`` write strobe over its slew limit, because the
clear's ``nor2`` stood 210 um from the strobe's ``nand2_2`` driver:

.. code-block:: text

   spare_south_14_nor2_2_0/A               1.00    1.07   -0.07 (VIOLATED)
   _43990_/B                               1.00    1.07   -0.07 (VIOLATED)

The strobe's slew in release 2.0 is 0.46 ns. The clear's gates now take the
spare cluster nearest the middle of the strobe's loads (south_15, 90 um from
its wires), the router cures antennas by metal bridges alone
(``-bridge_antennas``), and the stage fails if the router leaves more cells
than it found.

Run 29: a scan enable net on met4
---------------------------------

Run 29 routed with no diode and no slew miss, and the stage's XOR of the two
GDS files found one met4 wire and two via3 cuts gone. Sign-off's frozen check
named the net:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 123 s
        fail layer/met4: 1 changes: net9384 (M3M4_PR gone from 4017.64 258.06)

``net9384`` is the scan enable of the register whose chain link the flag flop
cuts, and the flag's scan mux took it for its select. The router lays a
changed net anew on met1 to met3, so its met4 segment was lost. Each mux now
takes the nearest scan enable net of a core domain scan flop that has no wire
above met3, and the stage fails if any net that it changes has wires on the
held layers.

Run 30: release 2.1's layout and record
---------------------------------------

Run 30 is the ECO layout of commit ``02ad2a9``, signed off with the record at
commit ``329ab1b``. Commit ``bf1cc85`` moved the router's antenna option into
the layout hook and rebuilt the same final DEF byte for byte. It wired 42
spares in 16 clusters and routed 81 nets again, with 26 free nets over wired spare outputs,
of which four moved. The stage's timing after extraction:

.. code-block:: text

   spare_north_28_dfrtp_2_0/D (sky130_fd_sc_hd__dfrtp_2)   16.16   14.36    1.80 (MET)
   spare_south_20_dfrtp_2_0/D (sky130_fd_sc_hd__dfrtp_2)   16.04   14.08    1.96 (MET)
   u_core_regs.acc_rdata[5]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   15.50   11.35    4.15 (MET)

``signoff run signoff/kairouan_fbc_eco.toml -D build=build -j 8 --record``
ended after 41 minutes in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  electrical   28 of 28 items passed, 2043 s
   PASS  slack        66 of 66 items passed, 2044 s
   PASS  clocks       27 of 27 items passed, 2272 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS kairouan_fbc_eco: 31 passed; not applicable: levels, faults, record

Sign-off counts 82 nets rerouted, and the stage's list and a comparison of
the two DEF files' nets find 81. The cause of the difference was not found.
``make eco-own-checks`` ran beside it on four threads, and every check passed
but the three listed misses:

.. code-block:: text

   eco-own-checks: eco-clock-check passed in 62 s
   eco-own-checks: eco-scan-shift passed in 6 s
   eco-own-checks: eco-bench passed in 1 s
   eco-own-checks: eco-bench-negative passed in 1 s
   eco-own-checks: eco-views passed in 667 s
   eco-own-checks: eco-idle passed in 18 s
   eco-own-checks: unit-equivalence passed in 937 s
   eco-own-checks: eco-xprop FAILED, a listed miss in 3 s
   eco-own-checks: eco-equiv FAILED, a listed miss in 756 s
   eco-own-checks: eco-equiv-negative FAILED, a listed miss in 489 s
   eco-own-checks: all checks took 50 min 49 s
   eco-own-checks: listed misses that failed: eco-xprop eco-equiv eco-equiv-negative
   eco-own-checks: PASS

The final netlist's four-state run fails as release 2.0's does, on 33 SRAM
capture gate copies whose enables are unknown at 50.8 ns, the first clock
edge that it checks, while ``STATUS`` bit 5 and both flag flops are known
after every reset. The patched RTL passes the same check. The two
equivalence runs of a routed netlist against the patched RTL end without an
answer, because the register clock gates that layout split into copies have
no partner in the RTL (see ``tools/README.rst``). Sign-off's ``equiv`` check
passed, comparing the ECO's netlist with the resynthesized patched RTL.

``make eco-masks`` compared the two GDS files layer by layer in 4 minutes:

.. code-block:: text

   34/28 met3.FILL 187 382.278
   41/28 met2.FILL 192 621.206
   67/44 mcon.drawing 122 3.526
   68/20 met1.drawing 382 988.947
   68/44 via.drawing 478 10.755
   69/20 met2.drawing 409 785.217
   69/44 via2.drawing 281 11.240
   70/20 met3.drawing 143 1552.485

Run 31: the release run
-----------------------

Run 31 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``bf1cc85`` with ``build/`` empty, on the machine of 15
cores and 48 GiB, as one command. It exited with status 0 after 6230 s (104
minutes): 8.5 minutes of builds (release 2.0 through its GDS, the ECO, its GDS
and views), then 38.5 minutes of sign-off, then 57 minutes of own checks, one
after the other. The machine's peak memory in use was 26.4 GiB, sampled every
5 s. A CI run of the same commit on a clean clone and a slack and clock run of
release 2.0's configuration shared the machine during the builds and the first
quarter of the sign-off, so the time and the peak are upper bounds.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 1078 s
   PASS  slack        66 of 66 items passed, 1589 s
   PASS  clocks       27 of 27 items passed, 1826 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kairouan_fbc_eco: 32 passed; not applicable: levels, faults
   signoff: the sign-off command took 38 min 33 s
   signoff: sign-off and own checks took 95 min 17 s after the builds
   signoff: peak memory in use 26.4 GiB, sampled every 5 s

Every recorded figure equals run 30's. The own checks passed but the three
listed misses, which failed as in run 30:

.. code-block:: text

   eco-own-checks: eco-xprop FAILED, a listed miss in 3 s
   eco-own-checks: eco-equiv FAILED, a listed miss in 781 s
   eco-own-checks: eco-equiv-negative FAILED, a listed miss in 643 s
   eco-own-checks: all checks took 56 min 41 s
   eco-own-checks: listed misses that failed: eco-xprop eco-equiv eco-equiv-negative
   eco-own-checks: PASS

The twelve bench runs took 26.8 s, and the mutant figure of the locked bench
alone is 90.0% (95.0% in control logic).

Before and after
----------------

Release 2.0's figures come from its sign-off in run 27 and, by mode and
corner, from ``signoff run signoff/kairouan_fbc.toml --only slack,clocks`` on
the same database rebuilt in this session. Release 2.1's come from run 30.
Power, drop and every SRAM arc rest on the SRAMs' typical views and are
estimates.

.. list-table:: Slack by mode and corner (ns), sign-off of run 30 and of release 2.0's database with ``--only slack,clocks``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check, mode
     - Corner
     - Release 2.0
     - Release 2.1
     - Change
   * - setup, func
     - ss
     - +0.740
     - +0.739
     - -0.2 ps
   * - setup, func
     - tt
     - +3.246
     - +3.247
     - +0.1 ps
   * - setup, func
     - ff
     - +3.802
     - +3.802
     - 0.0 ps
   * - setup, capture
     - ss
     - +0.823
     - +0.822
     - -0.1 ps
   * - setup, capture
     - tt
     - +3.246
     - +3.247
     - +0.1 ps
   * - setup, capture
     - ff
     - +3.802
     - +3.802
     - 0.0 ps
   * - setup, shift
     - ss
     - +6.448
     - +6.448
     - 0.0 ps
   * - setup, shift
     - tt
     - +8.116
     - +8.116
     - 0.0 ps
   * - setup, shift
     - ff
     - +8.787
     - +8.787
     - 0.0 ps
   * - hold, func
     - ss
     - +0.285
     - +0.285
     - 0.0 ps
   * - hold, func
     - tt
     - +0.154
     - +0.154
     - 0.0 ps
   * - hold, func
     - ff
     - +0.098
     - +0.098
     - 0.0 ps
   * - hold, capture
     - ss
     - +0.473
     - +0.464
     - -9.3 ps
   * - hold, capture
     - tt
     - +0.171
     - +0.171
     - -0.1 ps
   * - hold, capture
     - ff
     - +0.138
     - +0.138
     - 0.0 ps
   * - hold, shift
     - ss
     - +0.473
     - +0.464
     - -9.3 ps
   * - hold, shift
     - tt
     - +0.238
     - +0.238
     - +0.2 ps
   * - hold, shift
     - ff
     - +0.108
     - +0.109
     - +0.1 ps

The hold change in capture and shift at ss is an SRAM write path
(``u_read_bufs.u_pipe.fill_data[32]`` into ``u_read_bufs.u_pipe.u_high``),
which the ECO did not touch. It moved with the coupling of the rerouted nets.

.. list-table:: New paths (ns), the ECO stage's timing after extraction, func and capture
   :header-rows: 1
   :widths: 40 30 15 15

   * - Endpoint
     - Worst start
     - Setup, ss
     - Hold, ff
   * - armed flop D
     - ``disp_ready``
     - +1.80
     - +0.22
   * - flag flop D
     - enable and restart
     - +1.96
     - +0.59
   * - ``acc_rdata[5]`` D
     - flag flop
     - +4.15
     - +0.61

.. list-table:: Clock trees (ns), ``make clock-check`` on each release's database
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Domain, mode, corner
     - Insertion, 2.0
     - Insertion, 2.1
     - Skew, 2.0
     - Skew, 2.1
   * - clk_core, func and capture, ss
     - 3.615
     - 3.628
     - 0.394
     - 0.400
   * - clk_core, func and capture, ff
     - 1.279
     - 1.293
     - 0.160
     - 0.174
   * - clk_core, shift, ss
     - 3.725
     - 3.738
     - 0.394
     - 0.400
   * - clk_core, shift, ff
     - 1.317
     - 1.331
     - 0.160
     - 0.174
   * - clk_mem, func and capture, ss
     - 3.319
     - 3.320
     - 0.271
     - 0.272
   * - clk_mem, func and capture, ff
     - 1.189
     - 1.189
     - 0.115
     - 0.115
   * - clk_mem, shift, ss
     - 3.340
     - 3.341
     - 0.271
     - 0.272
   * - clk_mem, shift, ff
     - 1.200
     - 1.200
     - 0.115
     - 0.115

.. list-table:: The rest
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Workload power (``power_mw``)
     - 114.84 mW
     - 114.87 mW
   * - Idle power, without the SRAM allowance
     - 45.003 mW
     - 45.028 mW
   * - Nets rerouted (sign-off's count)
     - none
     - 82, at most 103
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Masks changed (GDS XOR)
     - none
     - mcon, met1, via, met2, via2, met3
   * - Spare cells
     - 864 spare gates and flops free in 72 clusters
     - 42 used in 16 clusters, 822 left (the integration notes list them
       by cluster)
   * - Scan chain lengths, chains 0 to 7
     - 1,803, 1,803, 1,803, 1,800, 265, 1,875, 1,875, 1,873
     - 1,803, 1,803, 1,803, 1,802, 265, 1,875, 1,875, 1,873
   * - ``clk_core`` clock pins
     - 7,225
     - 7,227

Not checked
-----------

The chip-level timing of release 2.1's views was not run. No test patterns
were generated for the new logic, and the stuck-at faults of the 42 wired
spares are not counted anywhere. The project's own equivalence of the routed
netlist and the four-state run of the routed netlist are listed misses, as
run 30 shows.
