Run 15: the reset value ECO on release 1.0's database
=====================================================

The ECO stage (``make eco-gds``, script ``eco/refresh_reset.tcl``) reads release
1.0's final database, finds the flops of ``REFRESH_INTERVAL`` and of the
arbiter's refresh countdown by name, and swaps every flop whose reset value
differs for its twin with the other reset kind. The flow's own finishing step
then fills the rows and the metal again and writes the database, and the GDS
is streamed as the flow streams it. Four versions of the stage were run on the
same database, each in about three minutes, before the one that landed.

.. code-block:: text

   eco: REFRESH_INTERVAL resets to 750
   eco: u_mem_side.u_regs.refresh_interval[1]    0 -> 1  sky130_fd_sc_hd__sdfrtp_1 -> sky130_fd_sc_hd__sdfstp_1
   ...
   eco: u_mem_side.u_arbiter.interval_left[10]   1 -> 0  sky130_fd_sc_hd__sdfstp_1 -> sky130_fd_sc_hd__sdfrtp_1
   eco: 13 flops change their reset value
   eco: 51 nets on the swapped flops to route again

Thirteen flops, not six, change: the countdown resets to the interval less two
and differs from release 1.0 in seven bits (Kairouan-FBC specification, section
Release 1.1 reset value change).

Neighbours moved by the router
------------------------------

With only the 51 nets unrouted, the detailed router ended clean but changed 16
more nets to clear its own violations on the way, among them
``clknet_0_clock_memory_tap_north_west_11_net``, a trunk of the memory clock.
Sign-off's frozen check counted 68 rerouted nets. The stage then held every
other net whose wires reach into the area, by copying its shapes as fixed
special wires while the router ran. Holding all of them stopped the router:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_mem_side.u_regs.refresh_interval\[4\]$_DFFE_PP1P_/D

A held met1 wire lay over the new D pin. Leaving free the 67 nets whose met1 or
met2 wires cross a swapped flop let the router finish, and 11 of them changed.
The stage that landed leaves free only the 60 nets whose met1 or met2 wires
cover a moved pin within 0.2 um, and holds the other 4217. Thirteen of the 60
changed, and no clock net beyond the three leaves on the swapped flops.

.. list-table::
   :header-rows: 1

   * - Version
     - Nets held
     - Nets left free
     - Nets changed
     - Router result
   * - none held
     - 0
     - all
     - 67 (68 counted by sign-off)
     - clean
   * - all held
     - 4277
     - 0
     - none
     - DRT-0073, no access to a pin
   * - free across the flops
     - 4210
     - 67
     - 62
     - clean
   * - free over the moved pins (landed)
     - 4217
     - 60
     - 64
     - clean

The flow's finishing step reported the same slack in every mode and corner as
for release 1.0, to the 10 ps that it prints, with no router violation, no
antenna and no open supply pin.

Equivalence
-----------

The ECO configuration's equivalence check passed on the ECO's netlist against
the resynthesized patched RTL. Pointed at release 1.0's database
(``-D final=build/final``), the same check failed at exactly the thirteen
registers, each in its next state and its reset:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 175 s
         fail registers: 13 of 13129 registers' next states differ from the synthesised netlist
         fail resets: 13 of 13125 registers' resets and sets differ from the synthesised netlist
   differs registers u_mem_side.u_arbiter.interval_left[10]
   differs resets u_mem_side.u_arbiter.interval_left[10]
   ... (26 lines: interval_left 1, 2, 4, 5, 8, 9, 10 and refresh_interval 1, 4, 5, 8, 9, 10)

The project's own proof against the patched RTL (``make eco-equiv``) found the
ECO's netlist equal in 46 s. ``make eco-equiv-negative`` runs it on release
1.0's netlist and passes only if the proof is refuted. It found the difference
at ``dfi_address[10]`` after 1885 cycles and traced it to ``interval_left[2]``.
With two threads the same proof ran out of its budget undecided, so the
negative run is pinned to four.

GDS
---

The first sign-off of the ECO failed LVS on three mirrored SRAMs, placed 397.5
um too low in the GDS. The build folder had been copied from another checkout,
and the stream's technology file names the SRAM LEFs by absolute path, so the
stream could not find them and placed the mirrored macros without their size,
with warnings only. Made again, the file streamed the macros in place. A build
from a clean checkout makes the file afresh.
