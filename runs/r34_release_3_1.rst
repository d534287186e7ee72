Runs 34 to 36: release 3.1
==========================

Release 3.1 changes how the arbiter keeps and hands over slices while line
writes wait for the merge engine's two line buffers, and lays the block out
again from its RTL with release 3.0's floorplan, spare clusters and flow.

The fault
---------

In release 3.0 a line write at the head of the pipeline or host queue that
found no free line buffer did not count as a request, so the arbiter ended the
slice at once even when both buffers held that source's own writes on their
way to the bus. Beside a display that takes a word every core cycle, and so
keeps its own slice full, each pipeline slice took the two lines already
staged and ended, and the display then ran its full slice. The new top-level
bench ``fbc_slice_share_tb`` measures it on release 3.0's RTL (seed 9, line
WRITEs per 1000 memory cycles):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stream
     - Display off
     - Display on, release 3.0
     - Display on, release 3.1
   * - 256 partial pipeline lines
     - 94.3
     - 7.7
     - 73.7
   * - 256 full pipeline lines
     - 154.1
     - 7.7
     - 113.3
   * - 256 host lines
     - 93.9
     - 7.7
     - 47.6
   * - Pipeline and host lines at once, both sources
     - 99.3
     - 7.7
     - 72.4

Counting a waiting head write as a request was not enough, because either
source could stage a line in the other's slice and hold a buffer through it.
Three reviews of the rule, each worked in a harness around the memory side,
found six faults of the versions in between (H1 and H3 to H7 in
``doc/design_review.rst``), and the RTL was changed after each: a source
stages a line only in its own slice and before its count, a slice at its count
finishes its staged line and takes at least one request, no buffer is
allocated in the cycle a slice ends, and a pipeline or display source first in
turn keeps its turn for 12 cycles of credit block, also after a read grant.
The memory-side bench ``slice_rules_tb`` of ``make unit`` reaches the states
that the top level cannot, and every removed behaviour has an edited-RTL case
that one of the two benches must fail.

Run 34: a layout that stopped at the ECO stage
-----------------------------------------------

Run 34 laid out the RTL of commit ``721bb4d``, the second version of the rule,
by ``make gds`` on eight threads. Detailed routing ended clean, but the ECO
stage stopped:

.. code-block:: text

   eco antenna cross-check round 1: 1 gates break the rule
   eco antenna cross-check round 2: 1 gates break the rule
   eco antenna cross-check round 3: 1 gates break the rule
   Error: eco.tcl, 355 eco: 1 gates still break the open tool's antenna rules

The diode that each round put beside the gate did not clear the open tool's
rule for that net. The RTL changed again before the cause was looked for, and
the net was not noted. Run 35's layout of the next RTL passed the cross-check
in its first round with no gate flagged. The three rounds of the stage stand as
they are, so a layout can still stop there.

Run 35: the layout and the record
---------------------------------

Run 35 built the block from the RTL of commit ``21eef0f`` by ``make gds`` on
eight threads in about 10 minutes. The repair stage on extracted wires ended
with every group met, for example:

.. code-block:: text

   eco after   capture  max  capture_slow  clk_core       wns    1.300
   eco after   capture  max  capture_slow  clk_mem        wns    1.030
   eco after   shift    min  shift_fast    scan_clk       wns    0.110
   eco after   capture  min  capture_fast  clk_core       wns    0.140

``make views-release`` wrote the views, and ``make signoff
SIGNOFF_FLAGS=--record`` signed off the same database in 73 minutes:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 3100 s
   PASS  clocks       27 of 27 items passed, 3623 s
   PASS  mutants      2 of 2 items passed, 4372 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kairouan_fbc: 30 passed; not applicable: frozen, levels, faults, record

The own checks then failed at the clock check. The core tree reached 3.889 ns
from the clock pin in shift at ss, over the 3.80 ns that the block keeps
though within the 4.0 ns limit:

.. code-block:: text

   core      func     slow         clk_core    7275     3.344     3.781   0.437  PASS
   core      shift    shift_slow   scan_clk    7275     3.452     3.889   0.437  FAIL

The latest core register is reached through a relay buffer on its spine
(0.610 ns) and 0.593 ns of padding. At placement the latest unpadded core tap
came out at 3.657 ns, against 3.558 ns in release 3.0's run, and the balance
padded the other taps up to that target, so once routed the latest padded taps
ran later than the target. The cause was not pursued further in this release,
and the miss stands in ``signoff/pending``. The own checks were stopped after
the first thirteen and left to run 36. The idle target (47.692 mW against
56.17 mW), the write rate bench and the underrun bench were run by hand on the
same database and passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 35, release 3.1
     - Run 32, release 3.0
   * - Setup slack, worst of every mode (ss)
     - +1.146 ns (func and capture), +7.544 ns (shift)
     - +1.046 ns (func and capture), +5.975 ns (shift)
   * - Hold slack, worst of every mode and corner
     - +0.098 ns (func, ff)
     - +0.077 ns (shift, ff)
   * - Workload power (``power_mw``)
     - 117.53 mW
     - 113.94 mW
   * - Static drop
     - 0.85% (15.25 mV)
     - 0.83% (14.90 mV)
   * - Clock pin slew, typical corner
     - 128.1 ps
     - 133.9 ps
   * - Core tree insertion, shift at ss
     - 3.889 ns, over 3.80 ns
     - 3.642 ns
   * - Synthesized and placed cells
     - 36,467 and 52,194
     - 36,349 and 51,355
   * - Cell area
     - 681,979 um²
     - 669,583 um²
   * - Scan flops on 8 chains
     - 13,169
     - 13,160
   * - Line and branch coverage
     - 99.49% and 98.81%
     - 99.38% and 98.90%
   * - Mutants caught, all and control
     - 93.3% and 95.0%, by the locked bench alone 90.0% and 90.0%
     - 90.0% and 95.0%

The RTL adds nine flops and about a hundred gates. The rest of the growth in
cells, area, wire and power comes from the new placement, whose repair stages
buffered more nets. The mutant sample differs from release 3.0's. Two of its
survivors also survived in release 3.0 (a stuck look-ahead conflict flag of the
sequencer and a constant of the ring to memory link controller), and the third
is an inverted write enable of one microcode word. None of them was given a
test in this release.

Run 36: the release run
-----------------------

A first start of the release run at commit ``060e653`` was stopped after 17
minutes, when a CI run of that commit found the short-slice line of
``make bench-negative`` looking for a message that the slice share bench no
longer printed first. The bench failed as it must, and the line was matched to
the stall that it reports. Run 36 then ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``afda463`` with
``build/`` empty:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 31 passed; not applicable: frozen, levels, faults
   signoff: the sign-off command took 68 min 24 s
   own-checks: clock-check FAILED in 91 s
   own-checks: FAIL: clock-check
   signoff: peak memory in use 24.4 GiB, sampled every 5 s

The layout repeated run 35's exactly, and the clock check gave the same 3.889 ns
in shift at ss. The other 25 own checks passed, among them bench-negative with
both slice share cases, the unit benches with the slice rules bench and its
four cases, the idle target (47.692 mW) and the write rate bench (81.58% of a
sustained stream taken, line WRITEs 6.51 memory cycles apart, against 81.98%
and 6.47 in release 3.0). A CI run of the same commit on a clean clone passed
in 21 minutes beside it.

