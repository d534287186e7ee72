Run 24: sign-off of the gated layout, with the pins moved
=========================================================

Run 24 signed off the third build of run 23 (commit ``8bc7000``) with
``signoff run signoff/kairouan_fbc.toml -D build=build -j 8 --record``, after
``make views-release``. It took 47 minutes of wall time and ended in SIGNOFF
PASS, 30 checks passed, the power goal of release 2.0 among them:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 1528 s
   PASS  power        5 of 5 items passed, 2103 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kairouan_fbc: 30 passed; not applicable: frozen, levels, faults, record

Its workload power is 113.97 mW, against release 1.1's 179.6 mW, and the idle
power of its database is 43.995 mW (``make idle-target``, within the 56.17 mW
of the target). The twelve bench runs took 32.1 s on the gated RTL
(``rtl_simulation_s``), against 39.8 s for release 1.1's RTL.

The integration notes, regenerated from the run's routed DEF, then showed that
518 of the 532 signal pins stood elsewhere than in release 1.1. The floorplan
constrained each port to its edge and its part of the edge, and left the order
within it to the pin placer, which placed the new netlist's pins afresh. Only
the seven clock and reset pins, which the floorplan fixes, stayed where they
were. Release 2.0 must keep release 1.1's pins, so run 24's layout cannot be
released. ``scripts/pin_positions.py`` now writes the position, layer and size
of every signal pin from release 1.1's abstract into ``flow/pin_positions.txt``,
and the floorplan places each pin there and fails on a port without a
position. Run 25 is the layout with the pins fixed.

Run 24's figures by mode and corner are kept in the before-and-after table of
run 25 for comparison. Its own checks were started on the same build and
stopped once the pins were found to have moved: the floorplan, clock tree and
scan shift checks and their failing cases had passed by then.
