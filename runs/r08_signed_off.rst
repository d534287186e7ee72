Run 08: the routed block signed off in every mode
=================================================

The flow of commit ``7290d0a`` built the block from the frozen RTL on 8
threads with ``make gds NUM_CORES=8``. Compared with run 07:

- the clock trees have a root buffer for each strip, buf_16 trunk, spine and
  relay buffers, and each domain balanced to its own latest tap;
- the repair stage on the routed block takes back clock padding, gives every
  tie load its own tie cell and upsizes the memory controller's register clock
  buffer;
- every output port has a buffer.

The whole ``signoff run`` used 11 cores with ``--record``.

Results
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  crossings    28 of 28 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        66 of 66 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kairouan_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

- Setup slack at ss, 1.60 V, 100 C: +0.796 ns in func and capture, +3.321 ns in
  shift; at tt +3.193 ns.
- Hold slack, worst of every mode and corner: +0.094 ns.
- Clock arrival at the registers (sign-off's mean): clk_core 3.41 ns and
  clk_mem 3.10 ns in func at ss. Clock pin slew at tt: 139.8 ps.
- Placed cells 48,512; cell area 696,706 um2; utilization 47.6%.
- Router violations 0, DRC violations 0, 530,930 vias, 4.18 m of wire.
- Power 180.2 mW in the workload, of which the SRAMs 89.6 mW; static drop
  0.092% (1.66 mV), fed over the met5 pins.
- Coverage: 99.41% of lines, 98.64% of branches; mutants 93.3%.

The own clock tree check (``make clock-check``) on the same database:

.. code-block:: text

   domain    mode     scene        clock      sinks  earliest insertion    skew  verdict
   core      func     slow         clk_core    7215     3.473     3.838   0.366  PASS
   core      func     fast         clk_core    7215     1.242     1.355   0.113  PASS
   core      shift    shift_slow   scan_clk    7215     3.605     3.970   0.366  PASS
   core      shift    shift_fast   scan_clk    7215     1.284     1.397   0.113  PASS
   core      capture  capture_slow clk_core    7215     3.473     3.838   0.366  PASS
   core      capture  capture_fast clk_core    7215     1.242     1.355   0.113  PASS
   memory    func     slow         clk_mem     5622     3.156     3.560   0.404  PASS
   memory    func     fast         clk_mem     5622     1.126     1.260   0.134  PASS
   memory    shift    shift_slow   scan_clk    5622     3.277     3.682   0.404  PASS
   memory    shift    shift_fast   scan_clk    5622     1.163     1.297   0.134  PASS
   memory    capture  capture_slow clk_mem     5622     3.156     3.560   0.404  PASS
   memory    capture  capture_fast clk_mem     5622     1.126     1.260   0.134  PASS
   clock tree check: PASS, skew within 0.6 ns and insertion delay within 4.0 ns

The other own checks passed on it as well:

- the floorplan check and its failing case;
- the clock tree check's failing case on the unbuilt tree;
- the scan shift of 8 chains and 13,084 flops, and its cut chain;
- the four-state check;
- the clock controller simulation over 200 windows;
- the equivalence of the placed netlist;
- the view check and both of its failing cases.

Diagnosis
---------

The core tree's insertion is the thinnest margin: 30 ps in shift mode at ss.
A first routed build of this flow measured 4.04 ns there. Taking padding back
on the routed tree and using buf_16 in the trunk brought it to 3.97 ns.
Upsizing all three controller register buffers in the repair stage pushed it
to 4.03 ns again through a heavier ``scan_clk`` net, so only the memory
controller's buffer, whose registers were over the 150 ps clock slew limit, is
upsized.
