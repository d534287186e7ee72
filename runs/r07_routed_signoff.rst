Run 07: whole sign-off of the flow's own routed block
=====================================================

The flow ran from synthesis to the GDS on the current RTL for the first time:
port buffers in the detailed placement stage, channel blockages 20 um beyond
the macros, congestion counted only from the route that made it, the repair
stage on extracted wires (``flow/eco.tcl``) and relay buffers on the clock
spines that reach further than 1500 um, with one root buffer per domain. It was
built on 4 threads from commit ``aad0400`` with the relay change not yet
committed, and went through a whole ``signoff run`` (6 cores, 57 minutes).

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  crossings    25 of 28 items passed
   PASS  placement    4 of 4 items passed
   FAIL  antenna      1 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  power        5 of 6 items passed
   PASS  grid         7 of 7 items passed
   OPEN  electrical   24 of 28 items passed
   FAIL  parasitics   3 of 4 items passed
   PASS  corners      15 of 15 items passed
   FAIL  slack        66 of 67 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  ir           2 of 3 items passed
   FAIL  lvs          12 of 13 items passed
   FAIL  routing      6 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  clocks       27 of 28 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  drc          3 of 4 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL kairouan_fbc (not signed off)

Every FAIL except ``record`` is the same item: ``nothing fails under the
pending row ...: remove the row``. Routing, antenna, parasitics, slack, power,
IR, clocks, DRC and LVS found nothing wrong. DRC and LVS were judged for the
first time; the SRAMs are black boxes in both. ``record`` asks for a run with
``--record``, which this one was not.

Figures
-------

- Setup slack at ss, 1.60 V, 100 C: +0.747 ns in func and capture, +3.230 ns
  in shift.
- Hold slack: +0.092 ns at ff, -40 C, 1.95 V in func; +0.267 ns at ss.
- Placed cells 49,119; cell area 701,047 um2; utilization 47.7%.
- Router violations 0, DRC violations 0, 531,187 vias, 4.20 m of wire.
- Power 180.7 mW in the workload, of which the SRAMs 89.6 mW; static drop
  0.092% (1.66 mV), fed over the met5 pins.
- Coverage: 98.87% of lines, 97.52% of branches.

Failing lines
-------------

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_mem_side.clear_busy (clk_mem)
        to u_clear_busy_sync.stage1 (clk_core)
   fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew10506/A 1.008 ns (at most 1),
        u_mem_side.u_phy_if.dfi_cke$_DFF_PP0_/D 1.008 ns (at most 1)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
        scan_out[2], scan_out[3], scan_out[4] and 3 more
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Diagnosis and fixes
-------------------

- Crossings: the clear-busy flag has been one register since run 06, and the
  configuration still named the flops that used to feed it. The entry now names
  ``u_mem_side.clear_busy``.
- Slew: six pins came 8 ps over the 1.0 ns limit at sign-off's extraction, where
  the repair stage had aimed 10% under. It now aims 20% under.
- Port buffers: the scan outputs are joined to the chains' last flops after
  synthesis, and ``buffer_ports`` left them alone. The detailed placement stage
  now gives each output port whose net holds anything but one buffer's output
  a buffer of its own.
- Mutants: the survivors are in ``signoff/pending``.
- The own clock tree check on this block measured 4.12 ns of insertion on the
  core tree at ss in func and 4.24 ns in shift, over the 4.0 ns limit. The relay
  buffers cured the slew at the far taps (1.06 ns before, 0.56 ns after) but
  added a stage. Run 08 splits the root per strip, balances each domain to its
  own latest tap, pads only whole stages, and takes back padding on the routed
  block where a padded tap came out later than the latest unpadded one.
