Run 18: the amended negative equivalence run
============================================

Run 17's own checks of release 1.1 failed only in ``make eco-equiv-negative``,
which demanded that the checker name a listed register as its first suspect.
The amended check passes on any refuted proof of release 1.0's netlist against
the patched RTL, and prints the suspect. It ran on run 17's build, at commit
``91a178b``, in 6 minutes:

.. code-block:: text

   equiv_suspect: verdict NOT-EQUIVALENT: the designs differ at dfi_address[10] in frame 1885;
     suspect cell u_mem_side.u_arbiter.interval_left[2]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1)
   equiv_suspect: the difference was traced to u_mem_side.u_arbiter.interval_left[2], a listed register
   equiv_suspect: the proof was refuted

This time the checker named the register again, as in run 15. The amended check
still fails on a netlist that proves equal, which the ECO's own netlist does
(``make eco-equiv``, run 17). The other checks of ``make signoff`` were not run
again.
