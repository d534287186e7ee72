Run 21: the gated units against release 1.1
===========================================

Release 2.0 gates the clocks of the banks that load in few cycles. Each gate's
enable is the condition under which its word loaded in release 1.1, so every
changed unit must stay equal at its ports, cycle for cycle. Run 21 proves this
with ``make unit-equivalence`` at commit ``a353e57`` (RTL of commit
``f95c85b``), against the RTL of release 1.1 at commit ``145e7a1``. It took
3 minutes 51 seconds on four threads, the negative case included.

Each unit is proved at the parameters that the block gives it. The new
``test_enable`` port is held at 0, the functional mode, and both designs sit in
a wrapper of the same name, so that their SRAM macros pair by name. The macros
are compared at their pins. There the gated port clocks differ from the free
clock by design, because a deselected edge neither reads nor writes. Each SRAM
wrapper must therefore differ at exactly its two macro clock pins, and each
unit that holds macros, the whole block among them, is proved again with those
pins on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 34 30 26 10

   * - Unit
     - Parameters or macro clocks
     - Verdict
     - Time (s)
   * - ``fbc_sram_32x256``
     - gated
     - differs at clk0 and clk1 alone
     - 2
   * - ``fbc_sram_32x512``
     - gated
     - differs at clk0 and clk1 alone
     - 2
   * - ``fbc_sram_8x1024``
     - gated
     - differs at clk0 and clk1 alone
     - 1
   * - ``fbc_sram_32x256``
     - free
     - equivalent
     - 2
   * - ``fbc_sram_32x512``
     - free
     - equivalent
     - 1
   * - ``fbc_sram_8x1024``
     - free
     - equivalent
     - 1
   * - ``fbc_rbuf_drain``
     - WIDTH 64
     - equivalent
     - 2
   * - ``fbc_rbuf_drain``
     - WIDTH 32
     - equivalent
     - 2
   * - ``fbc_rbuf_pipe``
     - free
     - equivalent
     - 3
   * - ``fbc_rbuf_disp``
     - free
     - equivalent
     - 2
   * - ``fbc_rbuf_host``
     - free
     - equivalent
     - 4
   * - ``fbc_read_bufs``
     - free
     - equivalent
     - 9
   * - ``fbc_cdc_fifo``, pipeline queue
     - 23 bits, 8 words
     - equivalent
     - 2
   * - ``fbc_cdc_fifo``, write data
     - 72 bits, 16 words
     - equivalent
     - 7
   * - ``fbc_cdc_fifo``, host queue
     - 95 bits, 8 words
     - equivalent
     - 4
   * - ``fbc_cdc_fifo``, display queue
     - 21 bits, 4 words
     - equivalent
     - 2
   * - ``fbc_cdc_fifo``, read return
     - 66 bits, 32 words
     - equivalent
     - 12
   * - ``fbc_microcode``
     -
     - equivalent
     - 5
   * - ``fbc_merge_clear``
     -
     - equivalent
     - 8
   * - ``fbc_mem_side``
     -
     - equivalent
     - 29
   * - ``fbc_wcb``
     - 32 lines, free
     - equivalent
     - 57
   * - ``kairouan_fbc``
     - free, ``scan_en`` at 0
     - equivalent
     - 70

No proof was left undecided. Every proof of equivalence was accepted with free
registers, from any power-up of the new design, which the checker states as:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), ...

An earlier pass of the target, with only the new design in a wrapper, left
``fbc_read_bufs`` undecided, because the checker could not pair its five
macros by name. Wrapping both designs alike settled it.

``make unit-equivalence-negative`` clocks a drain's hold words at the head
index in place of the tail. The proof against release 1.1 is refuted, as it
must be:

.. code-block:: text

   unit equivalence: fbc_rbuf_drain.64, NOT-EQUIVALENT (exit 1) (3 s)
   the designs differ at out_data[0] in frame 12; suspect cell _0176_ (sky130_fd_sc_hd__nor3_1)

What the run leaves out
-----------------------

The proofs hold ``test_enable`` at 0. With it at 1, as in shift, every gate
passes the clock, so the gated words load at every edge where release 1.1 held
them. In the netlist the scan chains replace that function anyway. The
microcode words alone keep their hold, so that the sequencer still runs its
program while ``scan_clk`` clocks the RTL in the testbench's scan run.

That the SRAM macros ignore a missing deselected edge rests on their behaviour,
not on this run. The SRAM wrapper unit bench, the combining buffer benches and
the locked testbench cover it in simulation.
