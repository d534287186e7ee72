Run 25: sign-off of the layout with release 1.1's pins
======================================================

Run 25 built the gated layout with every signal pin where release 1.1 has it
(commit ``a2e4003``), in 8 minutes 51 seconds to the GDS on eight threads, and
signed it off with ``--record`` on twelve threads beside the own checks. The
flow's repair stage ended at +0.56 ns on ``clk_core`` and +0.47 ns on
``clk_mem``, and the clock check passed: the core tree at 3.714 ns in shift
mode at ss with 0.445 ns of skew, the memory tree at 3.333 ns with 0.276 ns.
Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1230 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew5574/A 1.06 ns (at most 1)
   FAIL  clocks       24 of 27 items passed, 1805 s
         fail slew/func/tt_025C_1v80: 160.41 ps (at most 150), u_read_return.storage[325]$_DFF_P_/CLK; 9 of 13125 pins over
   SIGNOFF FAIL kairouan_fbc (not signed off): 28 passed; failed: clocks, electrical

Nine register clock pins behind gates that drive groups of 10 pins within
120 um had more than 150 ps of slew at the typical corner once routed. Run 24,
with the pins placed freely, had 144.4 ps at worst on the same rule, so the
groups had little margin on either layout. The gates are now split into groups
of at most 8 pins within 100 um.

The data slew sat on a tie net. A ``buf_2`` that earlier repair had put on it
drove a ``buf_4`` 513 um away, and its input was a tie cell that the repair
stage had given it as a tie load. The flow's own extraction saw the net under
the limit. The repair stage now takes every buffer off a tie net (spare cells
excepted, since they are kept from repair) before each tie load gets a tie cell
of its own.

Every other check passed, among them slack (+0.665 ns setup, +0.100 ns hold),
power (113.23 mW), the static drop (0.83%), DRC, LVS and antennas. The bench's
twelve runs took 42.0 s, over the 40 s that sign-off asks for, which it notes
without failing, on a machine that also ran the own checks. The own checks of
this build passed up to the unit proofs, which were stopped once the layout
was replaced. Run 26 is the layout with both fixes.
