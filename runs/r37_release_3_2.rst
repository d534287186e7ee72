Runs 37 and 38: release 3.2
===========================

Release 3.2 restores the sustained pipeline write rate that release 3.1's
staging rule lowered, and lays the block out again from its RTL with release
3.1's floorplan, spare clusters and flow.

The fault
---------

Release 3.1 let a source allocate a line buffer only before its slice's count
and never in the cycle in which the slice ended. That also held when the next
slice was the same source's, because no other source had a request, so a lone
pipeline stream stopped staging for about two memory cycles at every slice
change, once every 516 cycles or so. Release 3.1 also counted a line write that
waited for a buffer as a request, so with the pipeline alone the refresh
timer's idle test never held, and owed refreshes waited for the postponement
limit and then preempted the slice. The write rate bench (seed 1, 12,000
64-bit writes offered one a core cycle, display off) showed both:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 3.0
     - Release 3.1
     - Release 3.2
   * - Writes taken, share of offered cycles
     - 81.98%
     - 81.58% (14,710 cycles)
     - 81.98% (14,638 cycles)
   * - Gaps of 8 cycles between line WRITEs on an open row
     - not counted
     - 46
     - 1
   * - REFRESH commands during the stream
     - not counted
     - 18
     - 35 in the run

The mend has two halves. A pipeline or host slice past its count runs on, and
may stage lines, while no other source has a request. The refresh timer's idle
test leaves out a source whose only request is a line write waiting for a
buffer. With either half removed the bench falls below 81.98%, which it now
fails (``fbc_arbiter.change_own_slice``: 81.88% with 46 gaps of 8 cycles;
``fbc_arbiter.refresh_behind_wait``: 81.91% with 18 refreshes during the
stream). Beside a display that takes a word every core cycle, the slice share
bench (seed 9) gives release 3.1's rates: 73.7, 113.3 and 47.6 line WRITEs per
1000 memory cycles for partial, full and host lines, and 72.4 for both sources.

One review of the change, worked in a harness around the memory side, found
that a run-on slice ended on this cycle's request while the slice choice still
read the registered requests, so the same source got a fresh full slice and
the request waited up to 532 cycles (J1 in ``doc/design_review.rst``). The end
of a run-on slice now reads the registered requests alone. The slice rules
bench of ``make unit`` gained two settings with single requests behind a lone
pipeline or host stream, whose worst waits are 21 and 18 cycles (host and
display behind the pipeline) and 27 and 24 (pipeline and display behind the
host), against bars of 153 and 91. The review also found that the
specification described the refresh timing wrongly (J2), which was corrected.

Run 37: the layout and the record
---------------------------------

A layout of the change before J1's fix was built and not signed off. Run 37 built the block from the RTL of commit ``1b5938f`` by ``make
gds`` on eight threads in about 13 minutes, and the repair stage on extracted
wires ended with every group met:

.. code-block:: text

   eco after   func     max  slow          clk_core       wns    0.920
   eco after   func     max  slow          clk_mem        wns    0.560
   eco after   func     min  fast          asynchronous   wns    0.100

``make views-release`` wrote the views, and ``make signoff
SIGNOFF_FLAGS=--record`` ran the sign-off command on the same database in 72
minutes:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 2782 s
   FAIL  gatesim      23 of 24 items passed, 3766 s
           fail final/test=scan,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, after: ERROR [25901.6 ns] power-up: REFRESH_INTERVAL reads 0 after the reset, its reset value is 750
   PASS  mutants      2 of 2 items passed, 4283 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kairouan_fbc (not signed off): 29 passed; failed: gatesim; not applicable: frozen, levels, faults, record

The locked bench's scan test enters shift mode with the core and memory
domains in reset, shifts and captures, leaves test mode and resets the core and
memory domains again, but never resets the ring domain, so every ring domain
flop keeps what the last shift left in it. A rerun of the failing case on the
routed netlist with a monitor of the memory register and the ring node showed
``REFRESH_INTERVAL`` holding 750 from the scan exit on, and the ring node
taking the read frame and returning 0. The RTL and the synthesized netlist,
which have no scan chains, pass the same test, and release 3.1's routed
netlist passed it too. The likeliest cause is the ring side of the link to the
memory registers, left by the shift in a state that answers the first read
from its hold register, with this layout's new chain order deciding what the
shift leaves. It was not traced to a flop, and no fix was made in this
release. The case stands in ``signoff/pending``.

The own checks that followed all passed, among them the clock check, which
release 3.1 failed:

.. code-block:: text

   core      shift    shift_slow   scan_clk    7275     3.299     3.650   0.350  PASS
   memory    shift    shift_slow   scan_clk    5646     3.090     3.421   0.331  PASS

The tree balance is unchanged, so the lower insertion comes from the new
placement. The trees were not read further.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37, release 3.2
     - Run 35, release 3.1
   * - Setup slack, worst of every mode (ss)
     - +0.667 ns (func and capture), +5.674 ns (shift)
     - +1.146 ns (func and capture), +7.544 ns (shift)
   * - Hold slack, worst of every mode and corner
     - +0.081 ns (shift, ff)
     - +0.098 ns (func, ff)
   * - Workload power (``power_mw``)
     - 115.64 mW
     - 117.53 mW
   * - Static drop
     - 0.84% (15.09 mV)
     - 0.85% (15.25 mV)
   * - Clock pin slew, typical corner
     - 122.9 ps
     - 128.1 ps
   * - Core tree insertion, shift at ss
     - 3.650 ns
     - 3.889 ns, over 3.80 ns
   * - Synthesized and placed cells
     - 37,014 and 51,614
     - 36,467 and 52,194
   * - Cell area
     - 674,188 um²
     - 681,979 um²
   * - Scan flops on 8 chains
     - 13,173
     - 13,169
   * - Line and branch coverage
     - 99.49% and 98.81%
     - 99.49% and 98.81%
   * - Mutants caught, all and control
     - 93.3% and 95.0%, by the locked bench alone 90.0% and 90.0%
     - 93.3% and 95.0%, by the locked bench alone 90.0% and 90.0%

The worst setup path now runs from the sequencer's ``system_active`` to the
return credit flag ``credit_ok`` in the memory domain. The same three sampled
mutants survive as in release 3.1, and none of them was given a test.

Run 38: the clean checkout
--------------------------

Run 38 ran ``make signoff`` on a clean checkout of commit ``d2706b5`` with
``build/`` empty, without ``--release``, which fails on any open item:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 3481 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN kairouan_fbc (not signed off): 30 passed; open: gatesim; not applicable: frozen, levels, faults
   signoff: the sign-off command took 67 min 14 s
   own-checks: PASS
   signoff: peak memory in use 26.2 GiB, sampled every 5 s

The layout repeated run 37's, and the gate-level scan test failed in the same
way. All 26 own checks passed, among them the write rate bench (81.98% with
25 refreshes and one 8-cycle gap during the stream), the idle target
(45.890 mW) and the unit benches with both run-on settings. The run took 107
minutes of wall time. A CI run of commit ``4549291`` passed in 17 minutes
beside it.

A rerun of the failing scan test on run 37's routed netlist, with
``rst_ring_n`` also held low for 200 ns after ``scan_mode`` fell, passed. So
the failure lies in state that only the ring domain's reset clears, which
supports the cause given above but does not name the flop.
