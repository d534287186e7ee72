Run 10: clock insertion and the resized outline
===============================================

Run 08 left the core tree 30 ps under the 4.0 ns insertion limit in shift
mode at ss, and the block's own target is now 3.80 ns. The clock check
(``make clock-check``) now splits the latest, the earliest and the latest
unpadded clock path of each domain by stage. On run 08's database, rebuilt by
the flow of commit ``8ea39a0`` with the same figures, it gave:

.. code-block:: text

   domain  mode     scene        clock    pin        input   gate  merge   root  trunk  spine  relaypadding leaves levels  total
   core    shift    shift_slow   scan_clk latest     0.311  0.440  0.326  0.515  0.032  0.704  0.725  0.000  0.916      2  3.970
   memory  shift    shift_slow   scan_clk latest     0.312  0.449  0.319  0.461  0.021  0.541  0.622  0.000  0.958      2  3.682

Cause
-----

Every root, spine and relay buffer is a buf_16, which at ss adds about
1.0 ns for each pF that it drives. The spine wires, routed at double width and
double spacing, carried 0.27 fF/um: the spine driver on the latest path drove
0.336 pF to its relay and the relay 0.332 pF, each for about 0.7 ns. The wire's
resistance on met3 and met4 is small beside the buffer's, so the wide rule
cost more than it saved. The estimates at the tree stage do not see the rule,
so the routed tree came out 0.31 ns later than at the tree stage (3.657 ns).

The clock ports each drive 15 fF of board load through a buf_2, and the gates
sat up to 50 um from their pins. The ``clk_core`` pin net carried 0.035 pF and
took 0.212 ns, and ``scan_clk``, which feeds both controllers, the ring mux and
a register buffer, took 0.311 ns. The controllers' own gates, which carry no
module name after flat synthesis, stayed about 1.6 mm west of their registers,
which the tree stage moves to the pins. The capture counter's paths then ran
through repeater chains: in a first build of run 10 without the fix below,
such a ``clk_mem`` path arrived at 7.46 ns and set the shift mode's setup
slack at sign-off to +2.57 ns.

Fixes
-----

- The trunk and spines route at single width and double spacing (0.19 fF/um).
- The gates, merge gates, register buffers and root buffers of both
  controllers are fixed in the first four rows over their pins, two sites
  from each other and from the taps.
- Each controller's own gates move with its registers to the pins.
- The repair stage passes over antenna diodes that routing hangs on a spine.
- The outline is sized from the frozen netlist's 0.600 mm² of cells at 45%:
  5715.96 by 952.00 um (5,441,594 um², 6.004:1), with 342 rows of 12,382
  sites. The floorplan step prints the derivation for the netlist it reads.
- The clock check fails an insertion delay over 3.80 ns.

The first two fixes alone, tried on run 08's placement, gave 3.607 ns on the
core tree and 3.277 ns on the memory tree in shift mode at ss. Run 10 is the
whole flow of commit ``9d48ecc`` to the GDS, with ``make gds NUM_CORES=8``,
checked by the clock check of commit ``3cefd99``.

Results
-------

By stage, at ss in shift mode, routed and extracted (ns). In run 08 the latest
path carries no padding. In run 10 the latest unpadded core path lies at the
west end of the south strip, where run 08's lay in the north strip, and its
leaves take longer.

.. list-table::
   :header-rows: 1

   * - Stage
     - core, run 08
     - core, run 10 unpadded
     - core, run 10 latest
     - memory, run 08
     - memory, run 10 unpadded
   * - input
     - 0.311
     - 0.212
     - 0.212
     - 0.312
     - 0.212
   * - gate
     - 0.440
     - 0.387
     - 0.387
     - 0.449
     - 0.366
   * - merge
     - 0.326
     - 0.301
     - 0.301
     - 0.319
     - 0.299
   * - root
     - 0.515
     - 0.343
     - 0.343
     - 0.461
     - 0.352
   * - trunk
     - 0.032
     - 0.006
     - 0.006
     - 0.021
     - 0.005
   * - spine
     - 0.704
     - 0.494
     - 0.494
     - 0.541
     - 0.450
   * - relay
     - 0.725
     - 0.743
     - 0.753
     - 0.622
     - 0.554
   * - padding
     - 0
     - 0
     - 0.454
     - 0
     - 0
   * - leaves
     - 0.916
     - 1.062
     - 0.668
     - 0.958
     - 0.893
   * - total
     - 3.970
     - 3.547
     - 3.617
     - 3.682
     - 3.132

The clock check on run 10:

.. code-block:: text

   domain    mode     scene        clock      sinks  earliest insertion    skew  verdict
   core      func     slow         clk_core    7215     3.176     3.510   0.334  PASS
   core      func     fast         clk_core    7215     1.150     1.256   0.106  PASS
   core      shift    shift_slow   scan_clk    7215     3.283     3.617   0.334  PASS
   core      shift    shift_fast   scan_clk    7215     1.188     1.293   0.106  PASS
   core      capture  capture_slow clk_core    7215     3.176     3.510   0.334  PASS
   core      capture  capture_fast clk_core    7215     1.150     1.256   0.106  PASS
   memory    func     slow         clk_mem     5622     2.799     3.109   0.311  PASS
   memory    func     fast         clk_mem     5622     1.015     1.123   0.109  PASS
   memory    shift    shift_slow   scan_clk    5622     2.823     3.134   0.311  PASS
   memory    shift    shift_fast   scan_clk    5622     1.027     1.135   0.109  PASS
   memory    capture  capture_slow clk_mem     5622     2.799     3.109   0.311  PASS
   memory    capture  capture_fast clk_mem     5622     1.015     1.123   0.109  PASS
   clock tree check: PASS, skew within 0.6 ns and insertion delay within 3.8 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - core insertion, shift, ss: tree stage / routed
     - 3.657 / 3.970 ns
     - 3.515 / 3.617 ns
   * - memory insertion, shift, ss: tree stage / routed
     - 3.299 / 3.682 ns
     - 3.006 / 3.134 ns
   * - skew at ss, core / memory
     - 0.366 / 0.404 ns
     - 0.334 / 0.311 ns
   * - setup slack at ss, func and capture / shift (sign-off)
     - +0.796 / +3.321 ns
     - +1.117 / +6.191 ns
   * - hold slack, worst (ff, func, sign-off)
     - +0.094 ns
     - +0.092 ns
   * - clock pin slew at tt (sign-off)
     - 139.8 ps
     - 128.0 ps
   * - die
     - 5663.06 × 943.84 um, 5,345,023 um²
     - 5715.96 × 952.00 um, 5,441,594 um²
   * - starting utilization
     - 45.8%
     - 45.0%

The sign-off figures of run 10 come from ``signoff run --only
slack,electrical,clocks``, which passed all three groups (28, 66 and 27
items). The floorplan check and its failing case passed, and so did the clock
check's failing case on the unbuilt tree.

Open and unchecked
------------------

- The core tree's latest register sits behind a tap that kept one padding
  stage. That stage costs 0.454 ns on this path, where the balancing counts
  0.18 ns a stage (0.22 ns on average over the 307 stages of run 10). The
  repair stage, which saw the latest unpadded core tap at 3.349 ns, left the
  pad in place, and the tap ends 70 ps after the latest unpadded one.
- The spines and relays of the latest unpadded core path still take 1.24 ns,
  and with root and trunk 1.59 ns against the plan's 1.5 ns.
- A merge of the two gated clocks by one AND-OR cell behind two latches would
  take the gate and merge gate (0.69 ns at ss in shift mode) down to one level. It needs an
  RTL change to the controller, with its simulation and constraints, and was
  not made.
- Global routing kept three gcell edges one track over the adjusted capacity,
  at the channel mouths near x = 2060 to 2300 um. Detailed routing ended with
  no violations, and the final DRC check of the router found none.
- Only the slack, electrical and clocks groups of the sign-off ran on this
  database. DRC and LVS decks, the bench, equivalence, IR drop and the die
  area goal were not run on it. The own clock check has no typical corner.
