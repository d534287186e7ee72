Runs
====

Each row is one run of the flow that decided something. Slack figures are at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for hold, in the
functional mode unless the record says otherwise. Before the clock tree is built, clocks are
ideal and wires are estimated, and the SRAM figures rest on their typical view, so every
figure before routing is an estimate. ``runs/signoff.csv`` is written by the sign-off
command's ``--record`` option and holds the figures of run 37 for release 3.2 and of run 30
for release 2.1's configuration (``kairouan_fbc_eco``), which runs at its own commit. Those of
release 1.0 (run 12), release 1.1 (run 16), release 2.0 (run 26), release 3.0 (run 32) and release 3.1 (run 35) stand in the file at their
own commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core / clk_mem (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - Run 01
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 39,975 / 45,384 / 50,191 at 32 / 48 / 64 lines
     - n/a
   * - Run 02
     - detailed placement
     - +1.89 / +0.94
     - 0
     - +0.04
     - n/a
     - n/a
     - 42,744 placed (33,737 synthesized)
     - 608,890
   * - Run 03
     - detailed placement
     - as run 04
     - 0
     - as run 04
     - n/a
     - n/a
     - 44,812 placed
     - 655,290
   * - Run 04
     - detailed placement
     - +0.89 / +0.15
     - 0
     - +0.04
     - n/a
     - n/a
     - 44,812 placed (35,305 synthesized)
     - 655,290
   * - Run 05
     - detailed placement
     - +1.34 / +0.94
     - 0
     - +0.04
     - 7 gcell edges after repair (clock tree database)
     - n/a
     - 45,190 placed (35,970 synthesized)
     - 659,148
   * - Run 06
     - sign-off of a routed snapshot
     - setup met in every mode and corner
     - 0
     - met at every corner
     - 0 after detailed routing
     - 0 router violations
     - routed snapshot (older RTL)
     - n/a
   * - Run 07
     - whole sign-off of the flow's own routed block
     - +1.17 / +0.64 (flow's extraction); +0.75 worst at sign-off
     - 0
     - +0.09
     - 0 after repair
     - 0 router, 0 DRC
     - 49,119 placed (35,942 synthesized)
     - 701,047
   * - Run 08
     - sign-off of the routed block: SIGNOFF PASS
     - +0.80 worst at sign-off (ss, func and capture)
     - 0
     - +0.094
     - 0 after repair
     - 0 router, 0 DRC
     - 48,512 placed (35,942 synthesized)
     - 696,706
   * - Run 09
     - bench on the frozen RTL, no layout
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - frozen RTL of run 08
     - n/a
   * - Run 10
     - routed block to the GDS; sign-off of slack, electrical and clocks
     - +1.12 worst at sign-off (ss, func and capture)
     - 0
     - +0.092
     - 3 gcell edges kept after repair, 0 router violations after detailed routing
     - 0 router, 0 in the router's final check; the DRC deck not run
     - 48,053 placed, without taps, fill and diodes
     - 694,237
   * - Run 11
     - whole sign-off of the fixed combining buffer at the resized outline
     - +0.76 worst at sign-off (ss, func and capture)
     - 0
     - +0.094
     - 0 after repair
     - 0 router, 0 DRC, 1 antenna net
     - 49,515 placed (36,304 synthesized)
     - 707,198
   * - Run 12
     - record of the release layout: sign-off's timing, layout, power and bench groups
     - +0.81 worst at sign-off (ss, func and capture)
     - 0
     - +0.115
     - 0 after repair
     - 0 router, decks left to run 13
     - 49,647 placed (36,257 synthesized)
     - 711,587
   * - Run 13
     - release 1.0: make signoff with the release bars, SIGNOFF PASS
     - +0.81 worst at sign-off (ss, func and capture)
     - 0
     - +0.115
     - 0 after repair
     - 0 router, 0 DRC, 0 antenna
     - 49,647 placed (36,257 synthesized)
     - 711,587
   * - Run 14
     - release 1.1 bench on both RTLs, no layout
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - RTL of release 1.0 and the patched copy
     - n/a
   * - Run 15
     - release 1.1 ECO stage on release 1.0's database, four versions
     - as run 13 in the flow's report
     - 0
     - as run 13 in the flow's report
     - n/a, 51 nets routed again with 4217 held
     - 0 router, 0 antenna
     - 49,647 placed, 13 flops swapped
     - 711,585
   * - Run 16
     - record of the release 1.1 layout: sign-off's timing, layout, power, bench and frozen groups
     - +0.81 worst at sign-off (ss, func and capture)
     - 0
     - +0.115
     - n/a, 65 nets rerouted (at most 111)
     - 0 router, decks left to run 17
     - 49,647 placed (36,216 synthesized from the patched RTL)
     - 711,585
   * - Run 17
     - release 1.1: make signoff of both releases, SIGNOFF PASS on both; one own check failed
     - +0.81 worst at sign-off (ss, func and capture), both releases
     - 0
     - +0.115
     - 0 after repair; 65 nets rerouted by the ECO
     - 0 router, 0 DRC, 0 antenna, both releases
     - 49,647 placed (36,216 synthesized from the patched RTL)
     - 711,585
   * - Run 18
     - the amended negative equivalence run on run 17's build
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - run 17's netlists
     - n/a
   * - Run 19
     - power breakdown of run 17's release 1.1 layout, with bank loads and SRAM selects measured on the patched RTL
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - run 17's netlist, 13,125 registers
     - n/a
   * - Run 20
     - idle power of release 1.1's routed database, no layout change
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 49,647 placed, release 1.1's database
     - 711,585
   * - Run 21
     - unit proofs of the gated RTL against release 1.1, no layout
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 36,003 synthesized, 13,125 registers
     - n/a
   * - Run 22
     - a copied build folder streamed from another checkout, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Run 23
     - GDS of the gated RTL, three builds; the clock check failed the second
       (3.936 ns) and passed the third
     - +1.10 / +0.79 (third build, flow's estimate after the repair stage)
     - 0
     - +0.12
     - 0
     - n/a
     - 36,003 synthesized
     - n/a
   * - Run 24
     - sign-off of run 23's third build, SIGNOFF PASS, pins moved
     - +0.901 (worst of every mode)
     - 0
     - +0.059
     - 0
     - 0
     - 51,057 placed (35,995 synthesized)
     - 671,499
   * - Run 25
     - sign-off of the layout with release 1.1's pins; failed on clock slew
       (160.4 ps) and a tie net's slew (1.06 ns)
     - +0.665 (worst of every mode)
     - 0
     - +0.100
     - 0
     - 0
     - 50,518 placed (35,995 synthesized)
     - 668,061
   * - Run 26
     - release 2.0's layout, SIGNOFF PASS with ``--record``
     - +0.740 (worst of every mode)
     - 0
     - +0.098
     - 0
     - 0
     - 50,791 placed (35,995 synthesized)
     - 666,613
   * - Run 27
     - release run of run 26's commit from a clean checkout, SIGNOFF PASS with
       ``--release``, own checks passed, 97 minutes, 25.3 GiB at peak
     - +0.740 (worst of every mode)
     - 0
     - +0.098
     - 0
     - 0
     - 50,791 placed (35,995 synthesized)
     - 666,613
   * - Run 28
     - release 2.1's ECO on release 2.0's database; the router added 7 diodes
       and the ``CONTROL`` strobe's slew reached 1.07 ns (``runs/r28_release_2_1.rst``)
     - +0.56 / +0.60 (the stage's own timing)
     - 0
     - +0.10
     - n/a
     - 0
     - 477,382 instances, 10 more than release 2.0
     - not measured
   * - Run 29
     - the ECO without diodes; sign-off's frozen check failed on a scan
       enable net's met4 wire
     - +0.56 / +0.60 (the stage's own timing)
     - 0
     - +0.10
     - n/a
     - 0
     - 50,791 placed, none added
     - 666,613
   * - Run 30
     - release 2.1's layout, SIGNOFF PASS on its configuration with
       ``--record``, 82 nets rerouted, own checks passed but three listed
       misses
     - +0.739 (worst of every mode)
     - 0
     - +0.098
     - n/a
     - 0
     - 50,791 placed (36,321 synthesized from the patched RTL)
     - 666,613
   * - Run 31
     - release run of commit ``bf1cc85`` from a clean checkout, SIGNOFF PASS
       with ``--release`` on release 2.1's configuration, own checks passed
       but three listed misses, 104 minutes, 26.4 GiB at peak
     - +0.739 (worst of every mode)
     - 0
     - +0.098
     - n/a
     - 0
     - 50,791 placed (36,321 synthesized from the patched RTL)
     - 666,613
   * - Run 32
     - release 3.0's layout from the repaired RTL, sign-off with ``--record``:
       28 checks passed, coverage and mutants failed to build the flush bench
     - +1.046 (func and capture)
     - 0
     - +0.077 (shift, ff)
     - 0
     - 0
     - 51,355 placed (36,349 synthesized)
     - 669,583
   * - Run 33
     - release run of commit ``3c4effd`` from a clean checkout, SIGNOFF PASS
       with ``--release``, 31 checks passed, own checks passed, 106 minutes,
       26.6 GiB at peak
     - +1.046 (func and capture)
     - 0
     - +0.077 (shift, ff)
     - 0
     - 0
     - 51,355 placed (36,349 synthesized)
     - 669,583
   * - Run 34
     - layout of an intermediate RTL of release 3.1, stopped at the ECO
       stage: one gate still broke the open tool's antenna rule after three
       rounds of diodes
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not placed to the end
     - not measured
   * - Run 35
     - release 3.1's layout, SIGNOFF PASS with ``--record``, 30 checks
       passed; own clock check failed at 3.889 ns of core insertion
     - +1.146 (func and capture)
     - 0
     - +0.098 (func, ff)
     - 0
     - 0
     - 52,194 placed (36,467 synthesized)
     - 681,979
   * - Run 36
     - release run of commit ``afda463`` from a clean checkout, SIGNOFF PASS
       with ``--release``, 31 checks passed; own checks failed at the clock
       check alone; 116 minutes, 24.4 GiB at peak
     - +1.146 (func and capture)
     - 0
     - +0.098 (func, ff)
     - 0
     - 0
     - 52,194 placed (36,467 synthesized)
     - 681,979
   * - Run 37
     - release 3.2's layout, SIGNOFF FAIL with ``--record``, 29 checks
       passed, the gate-level scan test on the routed netlist failed; own
       checks passed, clock check included
     - +0.667 (func and capture)
     - 0
     - +0.081 (shift, ff)
     - 0
     - 0
     - 51,614 placed (37,014 synthesized)
     - 674,188
   * - Run 38
     - clean checkout of commit ``d2706b5``, SIGNOFF OPEN with 30 checks
       passed and the gate-level scan test open; own checks passed; 107
       minutes, 26.2 GiB at peak
     - +0.667 (func and capture)
     - 0
     - +0.081 (shift, ff)
     - 0
     - 0
     - 51,614 placed (37,014 synthesized)
     - 674,188
