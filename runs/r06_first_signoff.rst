Run 06: first whole sign-off run on a routed block
==================================================

A routed, filled and streamed snapshot of the block went through a whole
``signoff run``, dirty as it was, to find what the later passes must fix. The
snapshot was built by the clock tree, routing and finishing stages from the
RTL of the second link controller, before the register read change of run 05
and the clear-busy register, with soft channel blockages and the detailed
router's own layer adjustments. Its synthesis was the one of that RTL. The
repository's configuration and bench of the same hour were used.

Results
-------

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  corners      15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 45474 crossings with no [[crossing]] entry
   OPEN  electrical   21 of 28 items passed
           fail slew/func/ss_100C_1v60: 238 pins over; worst rebuffer488/A 1.898 ns (at most 1)
           fail port_buffers: 104 ports meet logic with no buffer or pad between
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

The checks ``antenna``, ``parasitics``, ``slack``, ``power``, ``ir``,
``clocks`` and ``routing`` failed only because their pending rows no longer
covered a failure: on this snapshot every setup, hold, recovery, removal and
pulse-width slack was non-negative in all three modes at every corner, the
clock checks passed, the router's checker found no violation, and the static
drop was 0.09% on VPWR and 0.03% on VGND. The drop is fed over the whole met5
strap set, which the plan makes the block's supply pins, so it shows little of
the chip grid's own share. DRC and LVS were still running when this record was
written and are not reported here.

Causes and fixes
----------------

- Crossings: the configuration listed none. The crossing entries were then
  written by scheme, and on the same snapshot the check passed 27 of 28 items.
  The last item was a real fault: ``clear_busy`` reached its synchronizer
  through an OR tree of thirteen memory-domain flops. It is now one register.
- Electrical: the constraints hold every net to 1.0 ns of transition because
  the SRAM pins' own limit is met by no cell, and 238 pins at the slow corner
  exceed it. 104 input ports drive logic with no buffer. Both need flow work
  (a slew target in repair and port buffers) and stay open.
- Mutants: the bench caught 25 of 30 in this draw, short of 26.

What was not run
----------------

The repository's own flow does not yet reach a routed database on the current
RTL: its global route leaves a few gcell edges over by one track. So this run
does not sign off any commit, and every layout check keeps its pending row
until the committed flow produces the routed block.
