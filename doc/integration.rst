Kairouan-FBC integration notes
==============================

Kairouan-FBC is the frame-buffer memory controller of the cluster graphics
processor and the chip's only path to its 64-bit SDR SDRAM. It is delivered as
one flat hard block, ``kairouan_fbc``, in sky130hd, with eight kit SRAMs in one
row across a 6:1 outline. It runs on four clocks (``clk_core``, ``clk_mem``,
``clk_ring`` and ``scan_clk``) in three modes (func, shift and capture). Its
function is given in the Kairouan-FBC specification and its ports and registers
in Kairouan-FBC ports and registers.

This guide describes release 3.2 of the block. Release 3.2 is built again
from its RTL on release 3.1's outline, pins, floorplan and flow. Its RTL holds
release 3.1's function, except that the arbiter lets a slice run on past its
count while no other source has a request and starts an owed refresh sooner
(section `Release 3.2`_).
The block gates the clocks of the register banks that load in few cycles and of
the SRAM ports, and it holds 72 clusters of spare cells for fixes in metal
alone, none of which is used. Its layout is that of run 37, the routed build of
commit ``1b5938f``'s RTL, in which every cell is placed anew. The pin, supply,
scan chain and spare cluster tables, the clock trees and the figures of this
guide come from that layout unless a table names another run. Figures of
release 3.1 (run 35), release 3.0 (run 32), release 2.0 (run 26) and of release
1.0 and 1.1 (runs 12, 17 and 20) stay where you may want to compare, and their
tables name those runs.
Figures that rest on the SRAMs' typical-only timing and power views are marked
as estimates.

Outline and placement
---------------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Value
     - Source
   * - Outline
     - 5714.58 by 954.72 um, 5.456 mm² (5,455,824 um²), origin at the lower
       left corner
     - run 37, as run 12
   * - Core (rows of cells)
     - 5694.34 by 932.96 um, from (10.12, 10.88) um, 343 rows of ``unithd``
     - run 37, as run 12
   * - Utilization
     - 46.3% (46.4% in release 3.1, run 35 sign-off, 46.2% in release 3.0,
       run 32 sign-off, 46.1% in release 2.0, run 26 sign-off, and 47.0% in
       release 1.0 and 1.1, run 12 sign-off)
     - run 37 sign-off
   * - met5 inside the outline
     - supply straps only, 20.8% of the area, no fill
     - run 37, as run 12
   * - Orientation
     - R0 only
     -
   * - Layers inside the outline
     - wells to met4 for cells, signals and the block's own grid, met5 for the
       supply straps alone
     -
   * - Signal pin layers
     - met2 on the north and south edges, met3 on the west and east edges
     -

You place the block in R0. Its interfaces face fixed neighbours (the pipeline
port north toward the rasterizer, the PHY port and the clock pins south, host,
ring and test west, display east), and its supply straps run east to west. A
mirrored placement would put the interfaces on the wrong edges and move the
straps off your grid, and a rotated one would turn the straps vertical.

The abstract blocks every layer from the wells to met4 over the whole outline,
and the signal pins lie on top of that blockage. met5 is blocked only where the
block draws something other than its supply straps, which today is nowhere, and
the straps themselves are pins (see `Supply`_). You therefore place no cell,
wire, via or fill inside the outline below met5. On met5 your supply straps
overlap the block's own, and your met5 wires may cross the block between them.
The abstract asks for no halo outside the outline. Inside it the block keeps its
cells within the core given in the table.

The block's metal fill covers met1 to met4, and met5 holds the supply straps
alone. Density was not checked at sign-off, so your density check must include
the block's area.

Pins
----

The block has 532 signal pins and two supply pins, with the names, edges,
layers and positions of release 2.0 and 2.1. Every signal pin is one rectangle
on the outline edge. On the north and south edges it is on met2, 0.14 um wide
and 0.49 um deep. On the west and east edges it is on met3, 0.3 um wide and
0.8 um deep. A position is the pin's centre in um from the block's origin,
measured along its edge, which is x on the north and south edges and y on the
west and east edges. The bits of a bus are not in order along the edge, because
the pin placer of release 1.0 chose the order within each edge's region.
`Pin positions`_ at the end of this guide gives every pin.

The floorplan places every signal pin at the position and on the layer that
release 1.1's abstract gives it, and the clock and reset pins stand at south
mid-edge, 10 um apart. The pin, supply, scan chain and spare cluster tables of
this guide were generated from run 37's routed DEF by
``scripts/integration_tables.py``, which reads a routed DEF and rewrites every
generated table in place::

   python3 scripts/integration_tables.py --def build/final/6_final.def --run "run 37" --update doc/integration.rst

The pin and supply tables that it wrote from run 37's DEF are equal, row by row,
to those that it wrote from run 35's DEF for release 3.1, which equal those
from run 32's DEF for release 3.0 and from run 26's DEF for release 2.0. The
pin shapes of release 3.2's abstract are equal to those of release 3.1's
abstract (commit ``afda463``), which equal those of release 3.0's abstract
(commit ``3c4effd``) and of release 2.0 and 2.1 (commits ``4e0e74c`` and
``bf1cc85``). A route of your chip that reaches a pin of release 2.0, 2.1, 3.0
or 3.1 therefore reaches the same pin of release 3.2. Against
release 1.1 (commit ``46911a9``) the one difference is still the depth of the
met2 pins. The 353 met2 pins of the north and south edges other than the clock
and reset pins are 0.49 um deep, where release 1.1 has 0.485 um. Their outer
end lies on the outline as in release 1.1, and only their inner end lies 5 nm
further inside the block, over the met2 blockage.

.. begin generated buses

.. csv-table:: Signal pins by bus (run 37)
   :header: "Interface", "Bus", "Dir", "Edge", "Layer", "From (um)", "To (um)"
   :widths: 16 26 7 8 8 10 10

   "Pipeline write", "pipe_wr_addr[25:0]", "input", "north", "met2", "2643.390", "3849.510"
   "Pipeline write", "pipe_wr_be[7:0]", "input", "north", "met2", "3731.750", "3793.390"
   "Pipeline write", "pipe_wr_data[63:0]", "input", "north", "met2", "2456.630", "4215.670"
   "Pipeline write", "pipe_wr_ready", "output", "north", "met2", "2754.710", "2754.710"
   "Pipeline write", "pipe_wr_valid", "input", "north", "met2", "2752.870", "2752.870"
   "Pipeline read", "pipe_rd_addr[25:0]", "input", "north", "met2", "1474.070", "3649.870"
   "Pipeline read", "pipe_rd_ready", "output", "north", "met2", "2766.670", "2766.670"
   "Pipeline read", "pipe_rd_valid", "input", "north", "met2", "2768.510", "2768.510"
   "Pipeline read", "pipe_rdata[63:0]", "output", "north", "met2", "1428.990", "1490.630"
   "Pipeline read", "pipe_rdata_ready", "input", "north", "met2", "1463.950", "1463.950"
   "Pipeline read", "pipe_rdata_valid", "output", "north", "met2", "1473.150", "1473.150"
   "Host", "host_rd_data[31:0]", "output", "west", "met3", "691.220", "744.260"
   "Host", "host_rd_ready", "input", "west", "met3", "719.780", "719.780"
   "Host", "host_rd_valid", "output", "west", "met3", "711.620", "711.620"
   "Host", "host_wr_data[31:0]", "input", "west", "met3", "35.700", "257.380"
   "Host", "host_wr_ready", "output", "west", "met3", "760.580", "760.580"
   "Host", "host_wr_valid", "input", "west", "met3", "766.020", "766.020"
   "Display", "disp_data[63:0]", "output", "east", "met3", "689.860", "775.540"
   "Display", "disp_frame", "input", "east", "met3", "776.900", "776.900"
   "Display", "disp_ready", "input", "east", "met3", "688.500", "688.500"
   "Display", "disp_valid", "output", "east", "met3", "687.140", "687.140"
   "PHY", "dfi_address[12:0]", "output", "south", "met2", "1905.550", "2796.110"
   "PHY", "dfi_bank[1:0]", "output", "south", "met2", "2621.310", "2659.950"
   "PHY", "dfi_cas_n", "output", "south", "met2", "2219.270", "2219.270"
   "PHY", "dfi_cke", "output", "south", "met2", "1928.550", "1928.550"
   "PHY", "dfi_cs_n", "output", "south", "met2", "2084.950", "2084.950"
   "PHY", "dfi_ras_n", "output", "south", "met2", "2222.030", "2222.030"
   "PHY", "dfi_rddata[63:0]", "input", "south", "met2", "1906.470", "2809.910"
   "PHY", "dfi_rddata_en", "output", "south", "met2", "2263.430", "2263.430"
   "PHY", "dfi_rddata_valid", "input", "south", "met2", "2231.230", "2231.230"
   "PHY", "dfi_we_n", "output", "south", "met2", "2147.510", "2147.510"
   "PHY", "dfi_wrdata[63:0]", "output", "south", "met2", "1948.790", "2252.390"
   "PHY", "dfi_wrdata_en", "output", "south", "met2", "2240.430", "2240.430"
   "PHY", "dfi_wrdata_mask[7:0]", "output", "south", "met2", "2279.990", "2296.550"
   "Register ring", "ring_in_data[7:0]", "input", "west", "met3", "708.900", "763.300"
   "Register ring", "ring_in_valid", "input", "west", "met3", "753.780", "753.780"
   "Register ring", "ring_out_data[7:0]", "output", "west", "met3", "740.180", "761.940"
   "Register ring", "ring_out_valid", "output", "west", "met3", "748.340", "748.340"
   "Clock and reset", "clk_core", "input", "south", "met2", "2857.290", "2857.290"
   "Clock and reset", "clk_mem", "input", "south", "met2", "2877.070", "2877.070"
   "Clock and reset", "clk_ring", "input", "south", "met2", "2847.170", "2847.170"
   "Clock and reset", "rst_core_n", "input", "south", "met2", "2837.510", "2837.510"
   "Clock and reset", "rst_mem_n", "input", "south", "met2", "2887.190", "2887.190"
   "Clock and reset", "rst_ring_n", "input", "south", "met2", "2827.390", "2827.390"
   "Clock and reset", "scan_clk", "input", "south", "met2", "2867.410", "2867.410"
   "Test", "scan_domain", "input", "west", "met3", "12.580", "12.580"
   "Test", "scan_en", "input", "west", "met3", "194.820", "194.820"
   "Test", "scan_in[7:0]", "input", "west", "met3", "243.780", "291.380"
   "Test", "scan_mode", "input", "west", "met3", "318.580", "318.580"
   "Test", "scan_out[7:0]", "output", "west", "met3", "242.420", "292.740"

.. end generated buses

Supply
------

The supply pins are ``VPWR`` and ``VGND``, drawn as horizontal met5 straps
across the whole block. They are your grid's own straps over the block, and
they are the block's only way in. The block reaches its SRAM supply rings by
via4 from them, because the rings lie inside an obstruction of the SRAMs on met1
to met4. Below the straps the block has its own grid of met1 rails under the
cells and vertical met4 straps 1.6 um wide at a 40 um pitch.

.. begin generated supply

.. csv-table:: Supply pins (run 37)
   :header: "Net", "Layer", "Width (um)", "Straps", "First centre y (um)", "Last centre y (um)", "Pitch (um)"
   :widths: 10 8 10 8 16 16 10

   "VGND", "met5", "6.400", "15", "50.880", "890.880", "60.000"
   "VPWR", "met5", "6.400", "16", "20.880", "920.880", "60.000"

.. end generated supply

Your met5 grid must match these straps. Run horizontal met5 straps of the width
and pitch in the table for each net, with ``VPWR`` and ``VGND`` alternating half
a pitch apart, and place the block so that the centre of one of your ``VPWR``
straps lies at the block's first ``VPWR`` centre above its origin. Each block
strap reaches the west and east edges of the outline, where its pin has a
1.6 um end shape, and you continue your straps into both ends. Your straps may
also overlap the block's straps over their whole length, since they are the same
shapes on the same net. Nothing lies above met5, and every layer below it is
blocked over the block, so current enters the block only through the straps.

Static drop
~~~~~~~~~~~

The specification limits the static drop to 3% of the 1.8 V supply on each
rail, 54 mV, at the workload's power in the typical corner with 8 mW counted for
each SRAM. The drops of the block and of your grid add at the cells, so the
limit is shared between the two levels. Your grid reaches the block's straps
only at the west and east edges, because every layer below met5 is blocked and
nothing lies above it. Sign-off therefore holds the two ends of every strap at
the ideal supply and analyses the block's grid from there. The block holds
itself to half of the limit, 27 mV (1.5%), and the rest is left for your grid
from your supply to the strap ends (Kairouan-FBC specification, section IR
drop). Because the SRAMs' power rests on their typical view and on the 8 mW
counted for each, these figures are estimates.

.. list-table:: Static drop on each rail, every strap fed at its two ends (run 37 sign-off, estimate)
   :header-rows: 1
   :widths: 12 12 14 34 28

   * - Rail
     - Limit
     - Block's share
     - Block, measured
     - Left for your grid (54 mV less the block's drop)
   * - ``VPWR``
     - 54 mV
     - 27 mV
     - 15.1 mV (0.84%), worst at the combining data SRAM west of mid-die
     - 38.9 mV
   * - ``VGND``
     - 54 mV
     - 27 mV
     - 14.5 mV (0.80%), worst at the same SRAM
     - 39.5 mV

The worst point lies at (2537, 478) um, 2.54 mm from the nearer strap end, in
the analysis of run 37's sign-off, as in earlier releases. Release 3.1 had
15.3 mV on ``VPWR`` and 14.7 mV on ``VGND`` (run 35 sign-off), release 3.0 14.9
and 14.3 mV (run 32 sign-off), release 2.0 15.0 and 14.4 mV (run 26 sign-off),
and release 1.1,
before the register clock gates and the SRAM port gates, had 22.4 and 21.6 mV
(run 12 sign-off). Your own drop analysis must feed the block at its strap ends
only, and your drop up to those ends must stay within what the table leaves.
Sign-off fails any build of the block whose drop exceeds 27 mV, so at least
27 mV remains yours in every signed-off build.

Power
~~~~~

Nearly all of the block's power is clocking, so the register clock gates and
SRAM port gates cut it most where nothing loads. Every figure below is
at the typical corner and counts the SRAMs from their typical views, so every
figure is an estimate. Sign-off adds 8 mW for each SRAM to the workload power,
64 mW in all, as a fixed allowance for the static drop. The idle figures are
given without it and with it.

.. list-table:: Power at the typical corner, release 3.2, 3.1, 3.0 and 1.1 (estimates)
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - Condition
     - Release 3.2
     - Release 3.1
     - Release 3.0
     - Release 1.1
     - Source
   * - Workload (pipeline writes and a full-screen clear with the display
       running, at 75, 100 and 25 MHz), 64 mW for the SRAMs included
     - 115.6 mW
     - 117.5 mW
     - 113.9 mW
     - 179.6 mW
     - sign-off's ``power_mw`` on simulated activity of the routed netlist
       with extracted wires. Release 3.2: run 37 sign-off. Release 3.1: run 35
       sign-off. Release 3.0: run 32 sign-off. Release 1.1: run 17 sign-off
   * - SRAMs in the workload
     - 66.3 mW, of which 2.3 mW from their typical view
     - 66.3 mW, of which 2.3 mW from their typical view
     - 66.3 mW, of which 2.3 mW from their typical view
     - 89.6 mW, of which 25.6 mW from their typical view
     - as above
   * - Workload without the SRAM allowance
     - 51.6 mW
     - 53.5 mW
     - 49.9 mW
     - 115.6 mW
     - as above
   * - Idle (initialized, no port traffic, display disabled, refresh
       running, ``scan_clk`` low), without the SRAM allowance
     - 45.9 mW
     - 47.7 mW
     - 44.2 mW
     - 112.3 mW
     - ``make idle-power`` on the routed database. Release 3.2: run 37.
       Release 3.1: run 35. Release 3.0: run 32. Release 1.1: run 20
   * - Idle with 8 mW counted for each SRAM, as in the workload figure
     - 109.9 mW
     - 111.7 mW
     - 108.2 mW
     - 176.3 mW
     - as above

.. list-table:: Idle power by group in mW (estimates)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Release 3.2 (run 37)
     - Release 3.1 (run 35)
     - Release 3.0 (run 32)
     - Release 1.1 (run 20)
   * - Clock network, register clock gates included
     - 27.649
     - 29.471
     - 26.035
     - 33.71
   * - Registers
     - 18.136
     - 18.117
     - 18.074
     - 53.04
   * - SRAMs, from their typical view alone
     - 0.093
     - 0.093
     - 0.093
     - 25.58
   * - Combinational logic
     - 0.012
     - 0.012
     - 0.013
     - 0.013
   * - Total (``idle_power_mw``)
     - 45.890
     - 47.692
     - 44.215
     - 112.34

The idle figures were measured with ``make idle-power`` on each release's
routed database. The target simulates the routed netlist from its resets
through the SDRAM initialization, and then holds every port still with the
display disabled while the refresh timer runs. It dumps a window of whole
refresh intervals, 60 us at the reset value, and reads that activity with the
database on the typical views and the wires extracted with the kit's nominal
rules. ``IDLE_FINAL_DIR`` names another routed database. In run 37, 8,560 of
the 13,361 clock pins that the measurement counts, those of the spare flops
included, had no transition in the window, and 2,511 core and 1,998 memory
clock pins ran at their clock's rate. The clock network draws 1.8 mW less than
in release 3.1, and run 37's trees hold 207 fewer tree cells. The SRAMs'
typical views charge their energy at each clock edge, so with their port clocks
at rest they draw their leakage alone. Release 3.2's idle power is 41% of
release 1.1's, within the half of it that ``make idle-target`` holds the block
to (56.17 mW), and its workload power is 64% of release 1.1's, within the
155.0 mW that sign-off holds it to. The workload and idle figures come from different
methods, and you should not compare them group by group.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 16 18 30 24

   * - Pin
     - Frequency
     - Source
     - Root in the block
     - Logic
   * - ``clk_core``
     - 75 MHz (13.333 ns)
     - chip PLL A
     - controller ``u_core_clock``
     - client ports, write-combining buffer, read buffers, all eight SRAMs
   * - ``clk_mem``
     - 100 MHz (10.0 ns)
     - chip PLL B
     - controller ``u_mem_clock``
     - arbiter, sequencer, microcode, merge and clear, PHY port
   * - ``clk_ring``
     - 25 MHz (40.0 ns)
     - configuration master
     - kit mux ``u_ring_clock``, which selects ``scan_clk`` while
       ``scan_mode`` is 1
     - register ring node
   * - ``scan_clk``
     - 20 MHz (50.0 ns)
     - tester pad
     - both controllers and the ring mux
     - every flop in shift, the ring domain in capture

Each controller sits beside its pins at south mid-edge. It switches its domain
between the functional clock and ``scan_clk`` through two kit clock-gate cells
merged by an OR gate. The ``scan_clk`` gate opens only after the controller has
seen the functional gate stop, and the functional gate opens only after
``scan_mode`` or ``scan_en``, which close the ``scan_clk`` gate at once, have been
seen low. The functional gate also gives the capture pulses. The controller's
own 14 flops run on the raw functional clock or on ``scan_clk`` and are on no
scan chain. One tree per domain follows the controller and is the same in every
mode. The ring mux is a plain kit mux, so the ring clock can give a short pulse
when ``scan_mode`` changes while ``clk_ring`` is high. The reset after test (see
`Resets`_) clears what such a pulse leaves.

Gated clocks
~~~~~~~~~~~~

The register banks that load in few cycles get their clock through register
clock gates. Each gate is the kit's ``sdlclkp_4`` behind the
wrapper ``fbc_clock_gate``, with its enable on the condition under which its
word loads and its test enable on ``scan_en``. A gated word therefore loads in
exactly the cycles in which it would load without the gate. Run 37's layout
has 224 such gates and 13,201 registers. The free registers
are the state machines, pointers and counters, the synchronizers, the link and
reset flops, the pipeline and PHY stages, the controllers' own flops and the
banks of fewer than eight flops. The placement step splits each gate into
copies with the same enable, each driving at most 8 clock pins within 100 um,
and the tree step hangs the copies on taps of their own. Run 37 has 1,849 such
copies.

The 16 SRAM port clock pins, ``clk0`` and ``clk1`` of each of the eight macros,
are gated by their port's select inside the SRAM wrappers. A port's clock pin
therefore pulses only in the cycles in which the port is selected and rests low
between accesses. A deselected edge neither reads nor writes in the macro, so
no stored data changes. The select still reaches ``csb0`` and ``csb1``, and
each macro's read outputs hold their last value between accesses. With the
SRAM port gates the two trees hold 1,865 gates in run 37, against 2,118 in
run 35, because run 37's placement split fewer of the memory domain's gates.

.. list-table:: Clock pins behind gates (run 37, ``make clock-check``)
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Domain
     - Clock pins
     - Behind a gate
     - Gates
     - Tree cells
   * - core
     - 7,275
     - 4,764
     - 1,026
     - 696
   * - memory
     - 5,646
     - 3,648
     - 839
     - 358

The core domain's figures include the 16 SRAM port clock pins and their
gates, since every SRAM runs on ``clk_core``. Note these points when you
integrate the block:

- The gates are inside the block and its constraints, and you provide no
  enable, clock or constraint for them.
- Hold ``scan_en`` low in functional use, as `Test`_ gives. While ``scan_en`` is
  high every gate passes its clock, the SRAM port clocks included.
- In shift every register and SRAM port is clocked at every pulse, as in
  release 1.1. In capture a gate passes the launch and capture pulses only
  where its enable, computed from the shifted-in state, is 1.
- The SRAM port clock pins rest low between accesses. A chip-level simulation
  or power analysis that uses the kit's SRAM models sees their clock only in
  selected cycles.
- The SRAM clock pins are clocked a gate delay after the registers that drive
  their address, data and select. Their hold at ff rests on the SRAMs'
  typical views and is an estimate.

What your sources must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Requirement
     - ``clk_core``
     - ``clk_mem``
     - ``clk_ring``
     - ``scan_clk``
   * - Shortest period
     - 13.333 ns
     - 10.0 ns
     - 40.0 ns
     - 50.0 ns
   * - Setup uncertainty in the constraints, your jitter included
     - 0.40 ns
     - 0.30 ns
     - 1.0 ns
     - 1.0 ns
   * - Hold uncertainty
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
   * - Duty cycle assumed by the constraints
     - 50%
     - 50%
     - 50%
     - 50%
   * - Shortest high and low phase at the pin, slow func model of run 37's
       layout (estimate)
     - 1.33 and 1.82 ns
     - 1.32 and 1.82 ns
     - 0.51 and 1.35 ns
     - 0.52 and 1.82 ns
   * - Pin capacitance, same model
     - 8.9 fF
     - 12.8 fF
     - 3.7 fF
     - 19.7 fF
   * - In functional use
     - running
     - running
     - running
     - held low
   * - In shift and capture
     - running at 75 MHz
     - running at 100 MHz
     - not used
     - from the tester

The three functional clocks are asynchronous to each other, and ``scan_clk`` is
asynchronous to all three. They may stand in any phase relation, and you must
not assume one across the block in your own constraints. Every crossing inside
the block goes through a two-flop synchronizer, a Gray-coded FIFO pointer or
clear count, or a held bus qualified by a synchronized toggle. The clear count
is the memory side's count of finished clears, which crosses from ``clk_mem``
to ``clk_core`` and sets ``STATUS.clear`` (Kairouan-FBC specification, section
Merge and clear). The FIFO depths and the throughput
figures of the specification assume the nominal frequencies. ``clk_mem`` also
sets the SDRAM timing, whose registers count its cycles, so a slower
``clk_mem`` needs the refresh and timing registers set to match
(Kairouan-FBC ports and registers, section Timing registers).

The constraints hold no separate jitter term, so your source's period jitter
must fit inside the setup uncertainty. They also assume a 50% duty cycle on every
clock. This matters most on ``clk_core``, because SRAM read data leaves each
macro after the falling edge and is registered at the next rising edge
(Kairouan-FBC specification, section Sizes and margins). A shorter low phase at
the pin comes straight off that path. Its slack under duty-cycle distortion was
not measured, so you check it in your flat timing with your source's duty cycle.

Both fast clocks must run at their functional frequency in shift and capture.
Each controller sees the test controls through its functional clock before it
opens its ``scan_clk`` gate, and the capture pulses are pulses of the
functional clock. ``scan_clk`` is held low in functional use and whenever
``scan_mode`` or ``scan_en`` changes, as `Test`_ describes.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of each fast domain is measured from its clock pin,
controller included, with the constraints' 5% derates, by ``make clock-check``.
In shift both trees are driven from the ``scan_clk`` pin. The limits are 4.0 ns
of insertion and 0.6 ns of skew in every mode and corner, and the block holds
its insertion to 3.80 ns. Release 3.2 keeps that reserve in both domains, and
its latest is the core domain's 3.650 ns in shift at ss, so the clock check
passes. Release 3.1 missed the reserve with 3.889 ns in the same mode and
corner (run 35) and met only the 4.0 ns limit. The check counts every register
and SRAM clock pin of the domain, those behind the register clock gates
included.

The trees run through the gates. A gate stands where a leaf
buffer stands on a register tap, and the registers behind it are clocked one
gate delay after the gate's clock pin. The tree step balances the taps of gates
against the taps of registers. The check splits the path to the latest
register of each domain by stage. In func at ss, the pin wire and the
controller's gate and merge gate take 0.79 ns of the core domain's 3.539 ns
and 0.85 ns of the memory domain's 3.393 ns. The latest register of each domain
is behind a gate and is reached through a relay buffer on its spine with no
padding. In the core domain the relay takes 0.688 ns and the register clock
gate with its wires to the registers 0.491 ns of the path, and in the memory
domain 0.664 and 0.525 ns.

.. list-table:: Fast clock trees (run 37, ``make clock-check``)
   :header-rows: 1
   :widths: 12 12 16 16 14 16 14

   * - Domain
     - Mode
     - Clock at the pin
     - Corner
     - Earliest (ns)
     - Insertion (ns)
     - Skew (ns)
   * - core
     - func
     - ``clk_core``
     - ss, 1.60 V, 100 C
     - 3.189
     - 3.539
     - 0.350
   * - core
     - func
     - ``clk_core``
     - ff, 1.95 V, -40 C
     - 1.123
     - 1.261
     - 0.138
   * - core
     - shift
     - ``scan_clk``
     - ss
     - 3.299
     - 3.650
     - 0.350
   * - core
     - shift
     - ``scan_clk``
     - ff
     - 1.162
     - 1.300
     - 0.138
   * - core
     - capture
     - ``clk_core``
     - ss
     - 3.189
     - 3.539
     - 0.350
   * - core
     - capture
     - ``clk_core``
     - ff
     - 1.123
     - 1.261
     - 0.138
   * - memory
     - func
     - ``clk_mem``
     - ss
     - 3.062
     - 3.393
     - 0.331
   * - memory
     - func
     - ``clk_mem``
     - ff
     - 1.081
     - 1.198
     - 0.117
   * - memory
     - shift
     - ``scan_clk``
     - ss
     - 3.090
     - 3.421
     - 0.331
   * - memory
     - shift
     - ``scan_clk``
     - ff
     - 1.094
     - 1.211
     - 0.117
   * - memory
     - capture
     - ``clk_mem``
     - ss
     - 3.062
     - 3.393
     - 0.331
   * - memory
     - capture
     - ``clk_mem``
     - ff
     - 1.081
     - 1.198
     - 0.117

Against release 3.1 (run 35) the insertion at ss is up to 0.242 ns shorter in
the core domain and up to 0.025 ns longer in the memory domain, and the skew
falls by 0.087 ns in the core domain and by 0.094 ns in the memory domain.

.. list-table:: Trees at ss, release 3.2 against release 3.1 and 3.0 (runs 37, 35 and 32)
   :header-rows: 1
   :widths: 12 10 13 13 13 13 13 13

   * - Domain
     - Mode
     - Insertion, run 32 (ns)
     - Skew, run 32 (ns)
     - Insertion, run 35 (ns)
     - Skew, run 35 (ns)
     - Insertion, run 37 (ns)
     - Skew, run 37 (ns)
   * - core
     - func
     - 3.533
     - 0.346
     - 3.781
     - 0.437
     - 3.539
     - 0.350
   * - core
     - shift
     - 3.642
     - 0.346
     - 3.889
     - 0.437
     - 3.650
     - 0.350
   * - memory
     - func
     - 3.237
     - 0.335
     - 3.372
     - 0.425
     - 3.393
     - 0.331
   * - memory
     - shift
     - 3.264
     - 0.335
     - 3.396
     - 0.425
     - 3.421
     - 0.331

The port budgets below count from the mean clock arrival at the block's port
registers. To use the budgets as they stand, balance your clock tree so that
your interface registers are clocked when the block's port registers are, which
is the mean arrival below after the edge reaches the block's clock pin. If your
registers are clocked earlier or later, the difference comes off or adds to your
side of the budget. The ring tree is not covered by the clock check, and only
its mean arrival and the spread of its port registers around it were measured.
The last column gives the largest distance of a port register's clock from the
mean.

.. list-table:: Mean clock arrival at the port registers (run 37 sign-off)
   :header-rows: 1
   :widths: 14 26 14 14 14 18

   * - Clock
     - Mode
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Spread at ss (ns)
   * - ``clk_core``
     - func and capture
     - 3.193
     - 1.747
     - 1.155
     - 0.163
   * - ``clk_mem``
     - func and capture
     - 3.049
     - 1.665
     - 1.100
     - 0.103
   * - ``clk_ring``
     - func
     - 1.972
     - 1.093
     - 0.728
     - 0.023
   * - ``scan_clk``
     - shift, every domain
     - 3.177
     - 1.739
     - 1.150
     - 1.083
   * - ``scan_clk``
     - capture, ring domain
     - 2.076
     - 1.155
     - 0.771
     - 0.046

Against release 3.1 (run 35 sign-off) the port registers are clocked earlier
at ss on ``clk_core`` by 0.19 ns, on ``clk_ring`` by 0.44 ns and on
``scan_clk`` by 0.10 ns in shift and by 0.44 ns in capture, and later on
``clk_mem`` by 0.02 ns. The spread in shift grows from 0.753 to 1.083 ns.
Balance your tree to these figures and not to release 3.1's.

Resets
------

Each domain has its own asynchronous active-low reset, ``rst_core_n``,
``rst_mem_n`` and ``rst_ring_n``. A reset asserts at once and is released
through a two-flop synchronizer in its domain, so the domain's clock must run
for the release to take effect. In shift and capture the synchronized resets are
held inactive by ``scan_mode``. The block bounds each reset's path from its pin
to its synchronizers at 10 ns, and no other timing applies to the reset pins, so
you drive them without glitches and at any time.

.. list-table:: One domain in reset
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect
     - Ports
   * - ``rst_core_n``
     - All core-domain state is lost, including unwritten combining lines and
       buffered read data, and the core registers return to their reset
       values. The memory side completes the SDRAM command in progress,
       discards the core's queued requests and keeps refreshing. A running
       clear may stop at a burst boundary. SDRAM contents, memory registers
       and microcode are kept.
     - The pipeline, host and display ports hold ready and valid low and open
       within 32 ``clk_core`` cycles after the release. Ring frames for core
       registers are refused until the ring-to-core link runs again. The PHY
       port is not disturbed.
   * - ``rst_mem_n``
     - The sequencer drives deselect with ``dfi_cke`` low, forgets the open
       rows and initializes the SDRAM again. The memory registers and
       microcode return to their reset values. The core side discards its
       queued requests, combining lines and buffered read data, and
       ``STATUS.clear`` and ``STATUS.flush_busy`` read 0 until the link runs
       again. Core registers are kept.
     - The core ports close until the SDRAM is initialized, within 100
       ``clk_mem`` cycles after the release, and then open within 32
       ``clk_core`` cycles. Ring frames for memory registers and microcode are
       refused until the ring-to-memory link runs again.
   * - ``rst_ring_n``
     - Only the ring node and its handshakes are reset. An access whose
       handshake has not completed, a core write that waits for marker room
       included, is carried out or dropped, whole, and every register keeps
       its value.
     - ``ring_out_valid`` is 0 during the reset. Forwarding resumes within 4
       ``clk_ring`` cycles, and frames for this node are refused for up to 16.
       The client and PHY ports are not disturbed.

What each port shows during and after each reset, and what the SDRAM keeps, is
specified in Kairouan-FBC ports and registers, section Resets. You must keep
these sequences:

#. At power-up, hold all three resets low together while the clocks start. The
   link controllers between two domains are reset only while both of their
   domains' resets are low.
#. Hold ``rst_mem_n`` low, with ``clk_mem`` running, for the SDRAM's power-up
   time from its data sheet. The block's initialization sequence has no
   power-up pause of its own.
#. Release the resets in any order. A port opens only when every domain behind
   it is out of reset and the SDRAM is initialized, so ``clk_mem`` must run for
   any core port to open.
#. After power-up you may reset any one domain alone at any time. A
   ``rst_mem_n`` keeps the SDRAM contents only while the reset and the
   65-cycle initialization together last no more than 243,900 ``clk_mem``
   cycles (2.4 ms) at the reset values of the refresh registers
   (Kairouan-FBC specification, section Sizes and margins).
#. Hold all three resets high in shift and capture. The reset synchronizers'
   own flops are on the scan chains and clear from the pins.
#. After test, assert all three resets together again, as at power-up, because
   shift and capture leave every flop, the link controllers' included, in an
   arbitrary state.

Test
----

.. list-table:: Test ports by mode
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - func
     - shift
     - capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_domain``
     - 0
     - the fast domain to capture next, 0 for ``clk_core``, 1 for ``clk_mem``
     - held from the shift
   * - ``scan_clk``
     - held low
     - shift clock of every flop
     - one pulse for the ring domain
   * - ``scan_in[7:0]``
     - any value
     - chain inputs
     - any value
   * - ``scan_out[7:0]``
     - constant 0
     - chain outputs
     - chain ends, read in the next shift

There are eight chains, each inside one clock domain, so no lockup latch is
needed. ``scan_in[n]`` feeds chain n, and ``scan_out[n]`` is the chain's last
flop ANDed with ``scan_mode``. The chains of one domain are balanced by flop
count, and one load takes as many ``scan_clk`` cycles as the longest chain has
flops. The table gives the first and last flop of each chain as the routed
netlist names them. The script walks each chain from ``scan_in`` to
``scan_out`` through the buffers, inverters and hold delay cells that the
repair stages added. It finds the domain of every flop by walking its clock
back to the controller, through the register clock gate where the flop has
one, and fails a chain whose flops lie in two domains. The chains keep the
number and domains of release 2.0, and their flops, order and lengths are new.
They hold 13,173 flops in all, and one load takes 1,882 ``scan_clk`` cycles.

.. begin generated chains

.. csv-table:: Scan chains (run 37)
   :header: "Chain", "Domain", "Flops", "Inverts", "First flop", "Last flop"
   :widths: 6 10 8 8 34 34

   "0", "clk_core", "1,815", "no", "u_read_bufs.u_host.write_pointer[0]$_DFFE_PP0P_", "u_read_bufs.u_host.u_drain.out_data[18]$_DFFE_PP_"
   "1", "clk_core", "1,815", "no", "u_core_regs.acc_rdata[9]$_DFFE_PP0P_", "u_pipe_in.read_low_bits[0]$_DFF_P_"
   "2", "clk_core", "1,815", "no", "u_write_data.storage[583]$_DFF_P_", "u_pipe_in.write_skid_addr[17]$_DFFE_PP_"
   "3", "clk_core", "1,814", "no", "u_wcb.word_used$_DFF_P_", "u_wcb.line_evicting[0]$_DFFE_PP0P_"
   "4", "clk_ring", "268", "no", "u_ring.ring_out_data[3]$_DFF_PP0_", "u_ring.ring_out_valid$_DFF_PP0_"
   "5", "clk_mem", "1,882", "no", "u_read_return.storage[996]$_DFF_P_", "u_mem_side.u_microcode.words[47][2]$_DFFE_PP1P_"
   "6", "clk_mem", "1,882", "no", "u_read_return.storage[1116]$_DFF_P_", "u_mem_side.u_microcode.words[49][7]$_DFFE_PP0P_"
   "7", "clk_mem", "1,882", "no", "u_mem_side.u_returns.merge_data[54]$_DFF_PP0_", "u_mem_side.u_regs.acc_rdata[6]$_DFFE_PP0P_"

.. end generated chains

Reset all three domains, ``rst_ring_n`` included, when you leave the test
modes. The shift leaves scan data in every flop that no reset clears. In run
37's routed netlist the first ring read after the test modes returned 0 for a
register that held 750 when the core and memory domains alone were reset
(sign-off's gate-level scan test). The same test passed on that netlist when
``rst_ring_n`` was also held low for 200 ns after ``scan_mode`` fell.

Shift
~~~~~

#. Keep ``clk_core`` and ``clk_mem`` running at their functional frequencies
   and the three resets high. ``clk_ring`` is not used in test.
#. With ``scan_clk`` low, set ``scan_mode`` and ``scan_en`` to 1 and
   ``scan_domain`` to the domain that the next capture tests.
#. Give eight ``scan_clk`` pulses before the first shift. Each controller
   closes its functional gate a few functional cycles after it sees
   ``scan_mode``, and opens its ``scan_clk`` gate only after its ``scan_clk``
   side has seen that, so the first pulses do not reach the flops. The shift
   simulation waits 210 ns after raising ``scan_mode`` and gives these eight
   pulses.
#. Shift. Change ``scan_in`` and sample ``scan_out`` while ``scan_clk`` is low,
   because the flops take their data at the rising edge. The shift simulation
   does both a quarter period before each rising edge.

Capture
~~~~~~~

``scan_domain`` picks the fast domain whose controller gives the capture
pulses, and the other fast domain gets none, so one pattern tests one fast
domain. The ring domain captures on a ``scan_clk`` pulse that you give. Paths
between domains are crossings and are not tested at speed.

#. End the shift with ``scan_clk`` low and ``scan_domain`` set.
#. Lower ``scan_en`` with ``scan_clk`` low. The selected controller synchronizes
   the fall, lets the scan enable settle at every flop, and then gives a launch
   and a capture pulse one functional period apart.
#. Keep ``scan_en`` low for at least ten periods of the selected clock (133 ns
   for ``clk_core``, 100 ns for ``clk_mem``). To capture the ring domain, give
   one ``scan_clk`` pulse inside that window.
#. With ``scan_clk`` low, raise ``scan_en`` and shift the result out while the
   next pattern shifts in.

To leave test, lower ``scan_en`` and ``scan_mode`` with ``scan_clk`` low and
reset all three domains together as `Resets`_ describes.

A controller passes only whole pulses, and no phase at its output is shorter
than half the functional period at any mode change. The clock controller
simulation (``make clock-ctrl-sim``) checks both over 200 capture windows with
random phases between the clocks. The bench's scan run checks on the RTL and on
the routed netlist that the selected domain gets at most two pulses and the
other none. In run 37's sign-off the scan run passed on the RTL and on the
synthesized netlist. On the routed netlist each capture pulsed its own domain's
outputs twice and the other domain's not at all, but the run failed, because
``REFRESH_INTERVAL`` read 0 after the reset that ends test, where its reset
value is 750 (see `What was checked`_).
The shift simulation of the routed netlist (``make scan-shift-final``)
shifted a random pattern through all eight chains, 13,173 flops, of run 37's
routed netlist, with every register clock gate opened by ``scan_en``, and it
passed. No test patterns were generated, so fault coverage is not known.

A pattern generator must model the register clock gates. In capture each gate
latches its enable while its clock is low and passes a pulse only when the
latched enable or ``scan_en`` is 1. The gates' latches are on no chain and are
observed only through the registers they clock.

.. list-table:: Flops and state on no chain
   :header-rows: 1
   :widths: 34 14 52

   * - What
     - Count
     - Why
   * - Controller flops: the synchronizers of ``scan_mode``, ``scan_en`` and
       ``scan_domain``, the capture step counter, the gate enables, and the
       stopped flag with its ``scan_clk`` synchronizer
     - 28, 14 in each controller
     - They switch the clocks between modes, so shifting them would change the
       clocks under the chains.
   * - Latches of the clock-gate cells
     - 1,869 in run 37: 4 in the controllers, 1,849 in the register clock
       gates and 16 in the SRAM port gates
     - They are inside the kit's clock-gate cells.
   * - SRAM contents
     - 8 macros
     - The kit's macros have no scan or built-in self-test. Their read data
       registers are on chains and capture the macros' outputs, which your
       pattern generator must treat as unknown unless it models the macros.

Port timing
-----------

Every port is registered next to its pin, except ``scan_out``, which is a chain
end ANDed with ``scan_mode``. The constraints give each interface an external
delay, counted from the mean clock arrival at the block's port registers (see
`Insertion delay and skew`_). The maximum is the time that your side may use at
the slow corner. The minimum of 0 ns means that your inputs may change at that
clock edge and that the block's outputs change no earlier than it.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 14 20 20 16 16 14

   * - Interface
     - Ports
     - Clock
     - Your delay, max
     - Your delay, min
     - Block's part
   * - pipeline
     - ``pipe_*``
     - ``clk_core``
     - 5.3 ns
     - 0 ns
     - 7.6 ns
   * - display
     - ``disp_*``
     - ``clk_core``
     - 6.0 ns
     - 0 ns
     - 6.9 ns
   * - host
     - ``host_*``
     - ``clk_core``
     - 7.3 ns
     - 0 ns
     - 5.6 ns
   * - PHY
     - ``dfi_*``
     - ``clk_mem``
     - 5.0 ns
     - 0 ns
     - 4.7 ns
   * - register ring
     - ``ring_*``
     - ``clk_ring``, ``scan_clk`` in capture
     - 16 ns
     - 0 ns
     - 23 ns
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 25 ns
     - 0 ns
     - 24 ns

The same delay applies in both directions. For an input, your launch, wires and
logic must bring the signal to the pin within the maximum after the reference
edge. For an output, your wires, logic and setup from the pin must fit in the
maximum. The block's part is the period less your delay and the setup
uncertainty, and it is derived in the Kairouan-FBC specification, section Sizes
and margins. In shift every functional port is timed against ``scan_clk`` with
the same delays.

``scan_domain`` is timed from a ``scan_clk`` edge with no delay outside and is
bounded at 10 ns inside the block, with no hold check, because it changes only
while ``scan_clk`` is low and ends in the controllers' synchronizers. The
resets have no budget (see `Resets`_).

The block was timed with every input driven by ``sky130_fd_sc_hd__buf_2`` and
with 15 fF on every input and output. Drive each input at least as strongly, and
keep the load on each output at or under 15 fF, with a buffer near the pin where
your wire is longer. The timing models leave drive and load to you.

.. list-table:: Block's results at the ports (run 37 sign-off, release 3.2)
   :header-rows: 1
   :widths: 34 16 50

   * - Check
     - Slack
     - Worst path
   * - Output setup at ss
     - 1.514 ns
     - ``dfi_address[3]``, in func and capture
   * - Output hold at ff
     - 0.257 ns
     - ``pipe_rdata[55]``, in func and capture. In shift the worst is
       ``pipe_rdata[55]`` with 0.295 ns
   * - Input hold at ff
     - 0.081 ns
     - ``pipe_wr_be[1]``, in shift. In func and capture the worst is
       ``pipe_wr_be[1]`` with 0.122 ns
   * - Every setup path at ss, inputs included
     - 0.667 ns
     - inside the memory domain, from ``u_mem_side.u_sequencer.system_active``
       to ``u_mem_side.u_returns.credit_ok``, in func and capture
   * - Every hold path, every mode and corner
     - 0.081 ns
     - the input ``pipe_wr_be[1]`` to its port register, in shift at ff

These figures were read from the timing reports of run 37's sign-off. Release
3.0's figures (run 32 sign-off) are given below for comparison.

.. list-table:: Block's results at the ports (run 32 sign-off, release 3.0)
   :header-rows: 1
   :widths: 34 16 50

   * - Check
     - Slack
     - Worst path
   * - Output setup at ss
     - 1.825 ns
     - ``dfi_bank[1]``, in func and capture
   * - Output hold at ff
     - 0.300 ns
     - ``pipe_rdata[1]``, in func and capture. In shift the worst is
       ``pipe_rdata[1]`` with 0.352 ns
   * - Input hold at ff
     - 0.077 ns
     - ``pipe_rd_addr[17]``, in shift. In func and capture the worst is
       ``dfi_rddata[8]`` with 0.112 ns
   * - Every setup path at ss, inputs included
     - 1.046 ns
     - inside the memory domain, from the sequencer's open flag of bank 1 to
       the ready flag of bank 3's tRCD counter, in func and capture
   * - Every hold path, every mode and corner
     - 0.077 ns
     - the input ``pipe_rd_addr[17]`` to its port register, in shift at ff

The port figures of release 3.1 were not read out for this guide. Its
sign-off (run 35) gave +1.146 ns for every setup path at ss, inputs
included, in func and capture, and +0.098 ns for every hold path, in func at
ff. In release 2.0 (run 26 sign-off) the output setup slack at ss was 1.998 ns at
``dfi_address[2]``, the input hold slack at ff 0.138 ns at ``dfi_rddata[27]``,
and every setup path had 0.740 ns. Its worst hold path, with 0.098 ns, was a
reset removal check inside the block, where release 3.0's is a port input.

The block captures read data on ``dfi_rddata_valid`` alone. The read return
FIFO's depth assumes that the PHY returns data two cycles after
``dfi_rddata_en`` (Kairouan-FBC ports and registers, section Data timing).

Two rules of the ports set the pace on your side. The pipeline read port takes
one read at a time, about one in four core cycles alone and about one in nine
while writes stream at one a cycle (Kairouan-FBC ports and registers, section
Pipeline ports). A ring write of ``BIT_MASK_HI``, or of ``CONTROL`` with the
clear start set, is held while the queue of mask and clear markers is full,
which can last until a running clear ends. While it waits, the node refuses
frames for core registers and takes a frame for the memory registers or
microcode when that frame is resent after its refusal, so you can always reach
``REFRESH_INTERVAL``. Your configuration master must resend every refused frame
before it sends another. The one exception is that it may set a refused frame
for a core register aside while a core write waits and send a frame for the
memory block in its place (same document, section Register ring, rule 5).

Timing models and views
-----------------------

``make views`` writes the hand-off views of the routed block into
``build/views_out`` and reads each one back against the block's ports, modes
and constraints. ``make views-release`` copies the abstract, the constraints and
the timing models from there into ``views/``, and ``make gds`` writes the GDS
into ``build/final``. Release 3.2's views were written from run 37's layout and
passed that check. Release 3.2 keeps the pins of release 2.0, 2.1, 3.0 and 3.1
(see `Pins`_), but its cells, wires and timing are its own, so you must not mix
release 3.2's GDS or netlist with an abstract, model or constraint file of an
earlier release (see `Release 3.2`_).

.. list-table:: Timing model for each chip mode
   :header-rows: 1
   :widths: 14 30 30 26

   * - Chip mode
     - Setup
     - Hold
     - Constraints of the block
   * - func
     - ``kairouan_fbc_func_ss_100C_1v60.lib``
     - ``kairouan_fbc_func_ff_n40C_1v95.lib``
     - ``kairouan_fbc_func.sdc``
   * - shift
     - ``kairouan_fbc_shift_ss_100C_1v60.lib``
     - ``kairouan_fbc_shift_ff_n40C_1v95.lib``
     - ``kairouan_fbc_shift.sdc``
   * - capture
     - ``kairouan_fbc_capture_ss_100C_1v60.lib``
     - ``kairouan_fbc_capture_ff_n40C_1v95.lib``
     - ``kairouan_fbc_capture.sdc``

Each model was written in a session that loaded one corner and one mode's
constraints, with case analysis on ``scan_mode`` and ``scan_en`` as that mode
sets them, so you hold those ports at the mode's values. Port drive and load
are left out of every model, and you give your own.

In shift every ``scan_in`` bit has setup and hold checks against ``scan_clk``
and every ``scan_out`` bit a clock-to-output arc from it. In capture every
``scan_out`` bit carries the arc of its chain's clock, and ``scan_in`` carries
none, because the scan data pins are not timed in capture.

The model writer keeps no path exception with ``-to`` or ``-through``, and the
header of each model lists those of its mode that bound a path at a port. In
func and shift none does. In capture it is the false path from ``clk_core`` and
``clk_mem`` to ``scan_out``, so the capture models give those ``scan_out`` bits
arcs from the fast clocks that the block's own constraints leave untimed.
Declare the same false path at your level, or ignore ``scan_out`` in capture.
The other exceptions bound paths between registers inside the block, which the
models do not hold.

.. list-table:: Known limits of the views
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Limits
   * - GDS
     - ``kairouan_fbc.gds``
     - The SRAMs are the kit's own layouts, checked by DRC and LVS as black
       boxes at their edges only. Metal fill covers met1 to met4. Density was
       not checked.
   * - LEF
     - ``kairouan_fbc.lef``
     - met1 to met4 and the layers below are blocked over the whole outline.
       The supply pins are the met5 straps, and met5 is open between them. The
       signal pins carry the antenna figures of the nets behind them.
   * - Liberty
     - ``kairouan_fbc_MODE_ss_100C_1v60.lib``,
       ``kairouan_fbc_MODE_ff_n40C_1v95.lib`` for each mode
     - At ss and ff, with no typical model. The resets carry setup arcs only.
       Arcs through the SRAMs rest on their typical view with a 10% derate and
       are estimates. The shortest clock tree path of each clock is that of the
       controller's own registers, not of the domain's tree, so you balance
       against the tables under `Insertion delay and skew`_. Port drive and
       load are left out. The capture models time ``scan_out`` from the fast
       clocks, as above.
   * - Netlist
     - ``kairouan_fbc.v``
     - The routed netlist without taps, fill and decap cells, with antenna
       diodes. It holds the 1,008 spare cells with their ties, and their
       outputs are open. It has no supply ports.
   * - SPEF
     - ``kairouan_fbc_ss.spef``, ``kairouan_fbc_ff.spef``
     - Signal nets only, extracted with the kit's maximum rules for ss and its
       minimum rules for ff. There is no typical SPEF.
   * - SDC
     - ``kairouan_fbc_func.sdc``, ``kairouan_fbc_shift.sdc``,
       ``kairouan_fbc_capture.sdc``
     - Each file stands alone, with every port delay and exception written
       out and library cells named by pattern, so it reads at either corner.
       Port delays refer to one register clock pin at the mean arrival, and
       case analysis names pins inside the controllers, so these files serve
       only with the netlist and SPEF, not with the Liberty models.

Spare cells
-----------

The block holds 72 clusters of spare cells, 1,008 cells in all, so that a later
fix inside the block can be made in metal alone. Every cluster has the same
14 cells:

.. list-table:: Cells of one spare cluster (run 37)
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - polarity and buffering
   * - ``sky130_fd_sc_hd__nand2_2``, ``sky130_fd_sc_hd__nor2_2``
     - 2 each
     - any two-input function with the inverters
   * - ``sky130_fd_sc_hd__a21oi_2``, ``sky130_fd_sc_hd__o21ai_2``
     - 1 each
     - one more input on a path without another level
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - a select or a hold loop
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - a long or loaded net
   * - ``sky130_fd_sc_hd__dfrtp_2``
     - 2
     - a register bit with a reset
   * - ``sky130_fd_sc_hd__conb_1``
     - 2
     - the ties of the cluster's inputs

Each cluster ties its inputs low through its two ``conb_1``. One ties the 20
inputs of the twelve gates, and the other ties the data, clock and reset of the
two flops, so the flops are held cleared and are no clock sinks. Every output is
left open. The cells are fixed, kept out of the repair steps and off the scan
chains. With every input constant, no timed path starts or ends at a spare, and
the timing models hold no arc of them.

The clusters stand on three lines along the block. Each strip has 29 along its
middle, 200 um apart. The core's middle line, between the strips, has five in
the west end and two in the east end beyond the macro row, 100 um apart, and
one in the middle of each of the seven channels between the macros. The
floorplan check on run 37's placement found every point of the logic area (the
core outside the macros and their halos) within 243.0 um of a cluster, against
the 250 um allowed for a fix's wire (Kairouan-FBC specification, section Spare
cells).

The table gives each cluster's place as the mean of its cells' origins in run
37's routed DEF. In 47 of the 72 clusters every cell's origin lies within
9.1 um of that place. The other 25 stand between about 1250 and 4260 um, in
the middle of the block, where a cluster's cells lie up to 61 um from its place
(``spare_north_17``). Every spare is unused in run 37. Each of the 144 tie nets
joins one ``conb_1`` to inputs of its own cluster, and no spare output is
connected.

.. begin generated spares

.. csv-table:: Spare cell clusters (run 37)
   :header: "Cluster", "Where", "x (um)", "y (um)", "Cells"
   :widths: 20 14 10 10 8

   "spare_south_00", "south strip", "55.430", "125.314", "14"
   "spare_south_01", "south strip", "255.694", "126.091", "14"
   "spare_south_02", "south strip", "456.353", "125.314", "14"
   "spare_south_03", "south strip", "654.777", "124.926", "14"
   "spare_south_04", "south strip", "855.501", "125.120", "14"
   "spare_south_05", "south strip", "1055.470", "125.314", "14"
   "spare_south_06", "south strip", "1253.204", "125.703", "14"
   "spare_south_07", "south strip", "1455.900", "125.120", "14"
   "spare_south_08", "south strip", "1658.497", "118.126", "14"
   "spare_south_09", "south strip", "1853.603", "126.286", "14"
   "spare_south_10", "south strip", "2054.689", "126.869", "14"
   "spare_south_11", "south strip", "2252.751", "130.171", "14"
   "spare_south_12", "south strip", "2459.127", "126.091", "14"
   "spare_south_13", "south strip", "2653.379", "127.646", "14"
   "spare_south_14", "south strip", "2850.587", "124.343", "14"
   "spare_south_15", "south strip", "3055.287", "124.731", "14"
   "spare_south_16", "south strip", "3250.689", "124.149", "14"
   "spare_south_17", "south strip", "3451.051", "129.977", "14"
   "spare_south_18", "south strip", "3656.606", "123.954", "14"
   "spare_south_19", "south strip", "3855.687", "124.149", "14"
   "spare_south_20", "south strip", "4055.557", "124.149", "14"
   "spare_south_21", "south strip", "4256.051", "125.314", "14"
   "spare_south_22", "south strip", "4455.527", "125.314", "14"
   "spare_south_23", "south strip", "4656.087", "124.149", "14"
   "spare_south_24", "south strip", "4855.234", "125.120", "14"
   "spare_south_25", "south strip", "5056.123", "125.314", "14"
   "spare_south_26", "south strip", "5255.566", "125.314", "14"
   "spare_south_27", "south strip", "5456.126", "124.149", "14"
   "spare_south_28", "south strip", "5655.766", "124.731", "14"
   "spare_north_00", "north strip", "55.463", "824.160", "14"
   "spare_north_01", "north strip", "254.643", "824.354", "14"
   "spare_north_02", "north strip", "456.320", "824.160", "14"
   "spare_north_03", "north strip", "655.500", "823.966", "14"
   "spare_north_04", "north strip", "855.469", "823.966", "14"
   "spare_north_05", "north strip", "1054.813", "824.354", "14"
   "spare_north_06", "north strip", "1255.307", "824.160", "14"
   "spare_north_07", "north strip", "1456.459", "834.846", "14"
   "spare_north_08", "north strip", "1658.596", "825.131", "14"
   "spare_north_09", "north strip", "1857.250", "825.131", "14"
   "spare_north_10", "north strip", "2053.571", "823.966", "14"
   "spare_north_11", "north strip", "2260.769", "822.411", "14"
   "spare_north_12", "north strip", "2456.794", "823.966", "14"
   "spare_north_13", "north strip", "2655.383", "824.354", "14"
   "spare_north_14", "north strip", "2855.121", "827.269", "14"
   "spare_north_15", "north strip", "3053.841", "817.554", "14"
   "spare_north_16", "north strip", "3255.387", "823.966", "14"
   "spare_north_17", "north strip", "3453.417", "829.017", "14"
   "spare_north_18", "north strip", "3654.996", "826.103", "14"
   "spare_north_19", "north strip", "3861.076", "826.491", "14"
   "spare_north_20", "north strip", "4058.021", "826.103", "14"
   "spare_north_21", "north strip", "4260.717", "826.297", "14"
   "spare_north_22", "north strip", "4455.363", "824.160", "14"
   "spare_north_23", "north strip", "4656.120", "823.966", "14"
   "spare_north_24", "north strip", "4855.464", "823.966", "14"
   "spare_north_25", "north strip", "5055.926", "825.131", "14"
   "spare_north_26", "north strip", "5255.894", "824.549", "14"
   "spare_north_27", "north strip", "5456.159", "823.966", "14"
   "spare_north_28", "north strip", "5655.503", "823.966", "14"
   "spare_west_00", "west end", "55.463", "476.000", "14"
   "spare_west_01", "west end", "156.236", "476.194", "14"
   "spare_west_02", "west end", "255.431", "476.389", "14"
   "spare_west_03", "west end", "355.810", "476.194", "14"
   "spare_west_04", "west end", "456.320", "476.000", "14"
   "spare_channel_00", "channel", "1075.809", "476.000", "14"
   "spare_channel_01", "channel", "1655.901", "475.806", "14"
   "spare_channel_02", "channel", "2235.403", "476.000", "14"
   "spare_channel_03", "channel", "2855.056", "476.971", "14"
   "spare_channel_04", "channel", "3440.767", "476.194", "14"
   "spare_channel_05", "channel", "4020.630", "476.194", "14"
   "spare_channel_06", "channel", "4793.561", "475.806", "14"
   "spare_east_00", "east end", "5555.420", "476.000", "14"
   "spare_east_01", "east end", "5655.273", "476.194", "14"

.. end generated spares

A fix that uses spares is made on the block's routed database. The fix removes
the tie from each spare input that it needs, connects the inputs and outputs to
the logic, and routes the new wires on met1 to met4 with their vias. The cells,
the outline, the pins, the met5 straps and the abstract stay as they are, so the
base layers of the chip are not touched and you receive a new GDS, netlist,
SPEF and timing models of the block. A fix routed 250 um adds about 50 fF and
0.25 ns at ss, which a control path of 13.3 ns takes. A fix that needs more
cells of one kind than a cluster holds takes them from the next cluster.
Release 3.2 has used no spare, so every cluster holds all its 14 cells.

What was checked
----------------

Release 3.2's layout is run 37, the routed build of the RTL of commit
``1b5938f``. The pin, supply, scan chain and spare cluster tables were
generated from its routed DEF. The pin and supply tables were compared row by
row with those generated from run 35's DEF, and the pin shapes of release 3.2's
abstract with those of release 3.1, and all are equal. The counts of clock
gates, registers, chain flops, spare cells and spare tie nets, and the spread
of each spare cluster, were read from the same DEF. The floorplan check
(``make check-floorplan``) ran on its placement and passed. The views were
written from run 37's layout by ``make views-release`` and passed the view
check. The static drop comes from the sign-off of run 37, and so do the
utilization, the workload power, the mean clock arrival at the port registers
and the slack figures at the ports. The worst clock slew at the typical corner
in that sign-off was 122.9 ps, against the 150 ps allowed.

That sign-off, with ``--record``, ended in SIGNOFF FAIL with 29 checks passed
and one failed, so run 37's layout is not signed off. The drop, power, slack,
clocks, electrical, DRC, LVS, antenna, coverage and mutant checks passed. The
gate-level simulation check failed on one test, the scan test on the routed
netlist. In it ``REFRESH_INTERVAL`` read 0 after the reset that ends test,
where its reset value is 750, from each of the four initial states that the
check simulates. The same test passed on the synthesized netlist and in the
bench check on the RTL, and the other eleven tests passed on the routed
netlist. The release run of release 3.2 is described in the README's status.

The clock trees and their counts of pins, gates and tree cells come from ``make
clock-check`` on run 37's routed database, which passed. Its latest insertion
is the core domain's 3.650 ns in shift at ss, within the block's 3.80 ns, where
release 3.1's layout failed the check with 3.889 ns (run 35). The clock pin
phases and loads were read from the slow func model written from run 37's
layout. The shift simulation ran on run 37's routed netlist and passed. The
idle power was measured with ``make idle-power`` on run 37's routed database,
and ``make idle-target`` passed. Release 3.1's layout, whose figures stand
beside release 3.2's for comparison, passed sign-off in run 35. Run 36 rebuilt
it from a clean checkout of commit ``afda463``, and its sign-off with the
release bars passed while its own clock check failed at the same 3.889 ns.
Release 3.0's layout passed sign-off in run 32, and run 33 rebuilt it from a
clean checkout of commit ``3c4effd`` and signed it off with the release bars.

The views were not used in a chip-level timing or power analysis. The static
drop was analysed inside the block alone, with the strap ends as ideal sources,
and no drop of a chip grid was analysed. The slack of the SRAM read paths under
duty-cycle distortion was not measured. No test patterns were generated, and no
fix has used the spare cells. The slack figures at the ports were not read out
for release 3.1. Figures of release 3.1 come from run 35 and its sign-off,
those of release 3.0 from run 32 and its sign-off, those of release 2.0 from
run 26, and those of release 1.0 and 1.1 from run 12 and its sign-off and from
runs 17 and 20. Each is marked with its run.

Release 3.2
-----------

Release 3.2 is built again from its RTL on release 3.1's outline, pins,
floorplan and flow, so its cells and wires are new. No port or register
changes. Two rules of the arbiter change (Kairouan-FBC specification, sections
Arbitration and Display slices):

- A pipeline or host slice past its count goes on, and keeps staging lines in
  the line buffers, while no other source has a request. Once another source
  has a request, the slice stages no more lines and ends within 54 + 20 cycles
  of that request, so the display's worst wait stays 885 memory cycles at the
  reset values, 32% of its buffer.
- An owed refresh also starts when the command queue has emptied behind a line
  write that waited for a line buffer.

On a sustained stream of 64-bit writes with the whole bus, the pipeline write
port takes a write in 81.98% of offered cycles again in ``make write-rate`` on
release 3.2's RTL, where release 3.1 took 81.58%. If you program short display
slices or long pipeline and host slices, check the display's budget with the
figures of the specification.

Every view changes. Take the GDS, the abstract, the netlist, the SPEF, the six
timing models and the three constraint files together from release 3.2, and do
not mix any of them with a view of an earlier release. Release 3.2 uses no
spare cell.

Release 3.1
-----------

Release 3.1 is built again from its RTL on release 3.0's outline and pins, and
no port or register changes. In its arbiter a line write that waits for a line
buffer keeps its slice, a source stages a line only in its own slice and before
its count, and the first source in turn that has a request keeps its turn for
up to 12 cycles when it is the pipeline or the display and is blocked by
credits (Kairouan-FBC specification, section Arbitration). A pipeline or host
slice may therefore run up to 54 cycles past its count, and the display's
worst wait is 885 memory cycles at the reset values. Its layout
is run 35, whose core tree reaches 3.889 ns in shift at ss, over the block's
3.80 ns and within the 4.0 ns limit. Its views stay at commit ``afda463`` (see
the table under `Release 3.0`_). Take them together, and do not mix any of
them with a view of release 3.2 or of an earlier release. Release 3.1 uses no
spare cell.

Release 3.0
-----------

Release 3.0 is built again from its RTL, so its cells and wires are new while
its outline and pins are those of release 2.0. At the ports and registers it
differs from release 2.0 in the points below, and from release 2.1 in all but
the first.

.. list-table:: Changes of release 3.0 at the ports and registers
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Change
     - Specified in
   * - Display underrun flag
     - ``STATUS`` bit 5, ``display_underrun``, is a sticky flag that is set
       when the display asks for a word within a frame and none is offered.
       ``CONTROL`` bit 3 clears it. Release 2.1 added it in metal alone, and
       release 2.0 reads bit 5 as 0.
     - Kairouan-FBC ports and registers, section Display underrun flag
   * - Flush order
     - A pipeline read taken after ``CONTROL.flush`` is queued behind every
       line that the flush evicts, and a write held in the pipeline write port
       at the flush is evicted by that flush too. ``STATUS.flush_busy``
       covers the held write's line.
     - Kairouan-FBC ports and registers, sections Pipeline ports, Status and
       control bits, and Requests that meet
   * - ``STATUS.clear``
     - It is 1 from the core's receipt of a clear start until the memory side
       has issued that clear's last burst, and so also while the clear's
       marker waits in the pipeline queue, where earlier releases could read
       0. A clear with an empty rectangle is done when its marker leaves the
       queue.
     - Kairouan-FBC ports and registers, sections Status and control bits and
       Requests that meet
   * - Register ring
     - While a core register write waits for marker room, the node refuses
       frames for core registers and takes the resend of a refused frame for
       the memory registers or microcode.
     - Kairouan-FBC ports and registers, section Register ring, rule 5
   * - Slice choice
     - The arbiter reads the return FIFO credits when it chooses the next
       slice, so a source whose next read has no return space does not take
       the slice. No port or register changes.
     - Kairouan-FBC specification, section Arbitration

The count of finished clears behind ``STATUS.clear`` crosses from
``clk_mem`` to ``clk_core`` in Gray code, a crossing that earlier releases do
not have (see `What your sources must provide`_).

Every view changes: the GDS, the abstract, the netlist, the SPEF, the six
timing models and the three constraint files. Take them together from release
3.0, and do not mix any of them with a view of an earlier release. The pins,
the outline, the met5 straps and the edges are those of release 2.0 and 2.1
(see `Pins`_ and `Supply`_), so your floorplan and routes to the block stay as
they are. Release 3.0 uses no spare cell, and all 72 clusters are spare again.

The views of earlier releases stay at their commits:

.. list-table:: Views of earlier releases
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - Commit
     - Layout
   * - 1.0
     - ``28cc064``
     - run 12
   * - 1.1
     - ``46911a9``
     - run 17, an ECO in metal alone on release 1.0's layout
   * - 2.0
     - ``4e0e74c``
     - run 26
   * - 2.1
     - ``bf1cc85``
     - run 30, an ECO in metal alone on release 2.0's layout
   * - 3.0
     - ``3c4effd``
     - run 32
   * - 3.1
     - ``afda463``
     - run 35

Pin positions
-------------

Positions are pin centres in um from the block's origin, x on the north and
south edges and y on the west and east edges, from run 37's layout. They are
the positions of release 1.1, 2.0, 2.1, 3.0 and 3.1.

.. begin generated pins

.. csv-table:: Pipeline write pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "pipe_wr_addr[0]", "input", "north", "met2", "2643.390"
   "pipe_wr_addr[1]", "input", "north", "met2", "2645.230"
   "pipe_wr_addr[2]", "input", "north", "met2", "2646.150"
   "pipe_wr_addr[3]", "input", "north", "met2", "3849.510"
   "pipe_wr_addr[4]", "input", "north", "met2", "3848.590"
   "pipe_wr_addr[5]", "input", "north", "met2", "3682.070"
   "pipe_wr_addr[6]", "input", "north", "met2", "3618.590"
   "pipe_wr_addr[7]", "input", "north", "met2", "3626.870"
   "pipe_wr_addr[8]", "input", "north", "met2", "3669.190"
   "pipe_wr_addr[9]", "input", "north", "met2", "3653.550"
   "pipe_wr_addr[10]", "input", "north", "met2", "3359.150"
   "pipe_wr_addr[11]", "input", "north", "met2", "3372.950"
   "pipe_wr_addr[12]", "input", "north", "met2", "3385.830"
   "pipe_wr_addr[13]", "input", "north", "met2", "3428.150"
   "pipe_wr_addr[14]", "input", "north", "met2", "3407.910"
   "pipe_wr_addr[15]", "input", "north", "met2", "3398.710"
   "pipe_wr_addr[16]", "input", "north", "met2", "3389.510"
   "pipe_wr_addr[17]", "input", "north", "met2", "3373.870"
   "pipe_wr_addr[18]", "input", "north", "met2", "3576.270"
   "pipe_wr_addr[19]", "input", "north", "met2", "3547.750"
   "pipe_wr_addr[20]", "input", "north", "met2", "3589.150"
   "pipe_wr_addr[21]", "input", "north", "met2", "3559.710"
   "pipe_wr_addr[22]", "input", "north", "met2", "3481.510"
   "pipe_wr_addr[23]", "input", "north", "met2", "3508.190"
   "pipe_wr_addr[24]", "input", "north", "met2", "3473.230"
   "pipe_wr_addr[25]", "input", "north", "met2", "3492.550"
   "pipe_wr_be[0]", "input", "north", "met2", "3764.870"
   "pipe_wr_be[1]", "input", "north", "met2", "3757.510"
   "pipe_wr_be[2]", "input", "north", "met2", "3793.390"
   "pipe_wr_be[3]", "input", "north", "met2", "3786.950"
   "pipe_wr_be[4]", "input", "north", "met2", "3769.470"
   "pipe_wr_be[5]", "input", "north", "met2", "3731.750"
   "pipe_wr_be[6]", "input", "north", "met2", "3781.430"
   "pipe_wr_be[7]", "input", "north", "met2", "3751.070"
   "pipe_wr_data[0]", "input", "north", "met2", "2460.310"
   "pipe_wr_data[1]", "input", "north", "met2", "2461.230"
   "pipe_wr_data[2]", "input", "north", "met2", "2456.630"
   "pipe_wr_data[3]", "input", "north", "met2", "2457.550"
   "pipe_wr_data[4]", "input", "north", "met2", "2458.470"
   "pipe_wr_data[5]", "input", "north", "met2", "2459.390"
   "pipe_wr_data[6]", "input", "north", "met2", "2462.150"
   "pipe_wr_data[7]", "input", "north", "met2", "2472.270"
   "pipe_wr_data[8]", "input", "north", "met2", "2473.190"
   "pipe_wr_data[9]", "input", "north", "met2", "2474.110"
   "pipe_wr_data[10]", "input", "north", "met2", "2596.470"
   "pipe_wr_data[11]", "input", "north", "met2", "2479.630"
   "pipe_wr_data[12]", "input", "north", "met2", "2485.150"
   "pipe_wr_data[13]", "input", "north", "met2", "2487.910"
   "pipe_wr_data[14]", "input", "north", "met2", "2492.510"
   "pipe_wr_data[15]", "input", "north", "met2", "2595.550"
   "pipe_wr_data[16]", "input", "north", "met2", "2597.390"
   "pipe_wr_data[17]", "input", "north", "met2", "2594.630"
   "pipe_wr_data[18]", "input", "north", "met2", "2498.030"
   "pipe_wr_data[19]", "input", "north", "met2", "2506.310"
   "pipe_wr_data[20]", "input", "north", "met2", "2513.670"
   "pipe_wr_data[21]", "input", "north", "met2", "2519.190"
   "pipe_wr_data[22]", "input", "north", "met2", "2525.630"
   "pipe_wr_data[23]", "input", "north", "met2", "2532.990"
   "pipe_wr_data[24]", "input", "north", "met2", "2539.430"
   "pipe_wr_data[25]", "input", "north", "met2", "2546.790"
   "pipe_wr_data[26]", "input", "north", "met2", "2599.230"
   "pipe_wr_data[27]", "input", "north", "met2", "2554.150"
   "pipe_wr_data[28]", "input", "north", "met2", "2558.750"
   "pipe_wr_data[29]", "input", "north", "met2", "2565.190"
   "pipe_wr_data[30]", "input", "north", "met2", "2570.710"
   "pipe_wr_data[31]", "input", "north", "met2", "2578.990"
   "pipe_wr_data[32]", "input", "north", "met2", "3596.510"
   "pipe_wr_data[33]", "input", "north", "met2", "4213.830"
   "pipe_wr_data[34]", "input", "north", "met2", "4200.030"
   "pipe_wr_data[35]", "input", "north", "met2", "4180.710"
   "pipe_wr_data[36]", "input", "north", "met2", "3607.550"
   "pipe_wr_data[37]", "input", "north", "met2", "3616.750"
   "pipe_wr_data[38]", "input", "north", "met2", "4212.910"
   "pipe_wr_data[39]", "input", "north", "met2", "3635.150"
   "pipe_wr_data[40]", "input", "north", "met2", "3742.790"
   "pipe_wr_data[41]", "input", "north", "met2", "4196.350"
   "pipe_wr_data[42]", "input", "north", "met2", "3661.830"
   "pipe_wr_data[43]", "input", "north", "met2", "4211.070"
   "pipe_wr_data[44]", "input", "north", "met2", "4183.470"
   "pipe_wr_data[45]", "input", "north", "met2", "4177.030"
   "pipe_wr_data[46]", "input", "north", "met2", "4172.430"
   "pipe_wr_data[47]", "input", "north", "met2", "3680.230"
   "pipe_wr_data[48]", "input", "north", "met2", "4165.070"
   "pipe_wr_data[49]", "input", "north", "met2", "4211.990"
   "pipe_wr_data[50]", "input", "north", "met2", "4158.630"
   "pipe_wr_data[51]", "input", "north", "met2", "4202.790"
   "pipe_wr_data[52]", "input", "north", "met2", "4210.150"
   "pipe_wr_data[53]", "input", "north", "met2", "4171.510"
   "pipe_wr_data[54]", "input", "north", "met2", "3713.350"
   "pipe_wr_data[55]", "input", "north", "met2", "4193.590"
   "pipe_wr_data[56]", "input", "north", "met2", "4149.430"
   "pipe_wr_data[57]", "input", "north", "met2", "4195.430"
   "pipe_wr_data[58]", "input", "north", "met2", "4188.070"
   "pipe_wr_data[59]", "input", "north", "met2", "4215.670"
   "pipe_wr_data[60]", "input", "north", "met2", "3768.550"
   "pipe_wr_data[61]", "input", "north", "met2", "3753.830"
   "pipe_wr_data[62]", "input", "north", "met2", "4214.750"
   "pipe_wr_data[63]", "input", "north", "met2", "3784.190"
   "pipe_wr_ready", "output", "north", "met2", "2754.710"
   "pipe_wr_valid", "input", "north", "met2", "2752.870"

.. csv-table:: Pipeline read pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "pipe_rd_addr[0]", "input", "north", "met2", "2611.190"
   "pipe_rd_addr[1]", "input", "north", "met2", "2612.110"
   "pipe_rd_addr[2]", "input", "north", "met2", "2614.870"
   "pipe_rd_addr[3]", "input", "north", "met2", "1474.070"
   "pipe_rd_addr[4]", "input", "north", "met2", "1475.910"
   "pipe_rd_addr[5]", "input", "north", "met2", "3643.430"
   "pipe_rd_addr[6]", "input", "north", "met2", "3627.790"
   "pipe_rd_addr[7]", "input", "north", "met2", "3634.230"
   "pipe_rd_addr[8]", "input", "north", "met2", "3649.870"
   "pipe_rd_addr[9]", "input", "north", "met2", "3647.110"
   "pipe_rd_addr[10]", "input", "north", "met2", "3455.750"
   "pipe_rd_addr[11]", "input", "north", "met2", "3459.430"
   "pipe_rd_addr[12]", "input", "north", "met2", "3447.470"
   "pipe_rd_addr[13]", "input", "north", "met2", "3399.630"
   "pipe_rd_addr[14]", "input", "north", "met2", "3429.070"
   "pipe_rd_addr[15]", "input", "north", "met2", "3434.590"
   "pipe_rd_addr[16]", "input", "north", "met2", "3439.190"
   "pipe_rd_addr[17]", "input", "north", "met2", "3450.230"
   "pipe_rd_addr[18]", "input", "north", "met2", "3584.550"
   "pipe_rd_addr[19]", "input", "north", "met2", "3562.470"
   "pipe_rd_addr[20]", "input", "north", "met2", "3598.350"
   "pipe_rd_addr[21]", "input", "north", "met2", "3579.950"
   "pipe_rd_addr[22]", "input", "north", "met2", "3538.550"
   "pipe_rd_addr[23]", "input", "north", "met2", "3536.710"
   "pipe_rd_addr[24]", "input", "north", "met2", "3520.150"
   "pipe_rd_addr[25]", "input", "north", "met2", "3524.750"
   "pipe_rd_ready", "output", "north", "met2", "2766.670"
   "pipe_rd_valid", "input", "north", "met2", "2768.510"
   "pipe_rdata[0]", "output", "north", "met2", "1428.990"
   "pipe_rdata[1]", "output", "north", "met2", "1430.830"
   "pipe_rdata[2]", "output", "north", "met2", "1433.590"
   "pipe_rdata[3]", "output", "north", "met2", "1437.270"
   "pipe_rdata[4]", "output", "north", "met2", "1432.670"
   "pipe_rdata[5]", "output", "north", "met2", "1431.750"
   "pipe_rdata[6]", "output", "north", "met2", "1440.950"
   "pipe_rdata[7]", "output", "north", "met2", "1434.510"
   "pipe_rdata[8]", "output", "north", "met2", "1439.110"
   "pipe_rdata[9]", "output", "north", "met2", "1435.430"
   "pipe_rdata[10]", "output", "north", "met2", "1446.470"
   "pipe_rdata[11]", "output", "north", "met2", "1443.710"
   "pipe_rdata[12]", "output", "north", "met2", "1442.790"
   "pipe_rdata[13]", "output", "north", "met2", "1444.630"
   "pipe_rdata[14]", "output", "north", "met2", "1447.390"
   "pipe_rdata[15]", "output", "north", "met2", "1453.830"
   "pipe_rdata[16]", "output", "north", "met2", "1429.910"
   "pipe_rdata[17]", "output", "north", "met2", "1448.310"
   "pipe_rdata[18]", "output", "north", "met2", "1449.230"
   "pipe_rdata[19]", "output", "north", "met2", "1441.870"
   "pipe_rdata[20]", "output", "north", "met2", "1438.190"
   "pipe_rdata[21]", "output", "north", "met2", "1436.350"
   "pipe_rdata[22]", "output", "north", "met2", "1456.590"
   "pipe_rdata[23]", "output", "north", "met2", "1451.070"
   "pipe_rdata[24]", "output", "north", "met2", "1451.990"
   "pipe_rdata[25]", "output", "north", "met2", "1445.550"
   "pipe_rdata[26]", "output", "north", "met2", "1452.910"
   "pipe_rdata[27]", "output", "north", "met2", "1459.350"
   "pipe_rdata[28]", "output", "north", "met2", "1440.030"
   "pipe_rdata[29]", "output", "north", "met2", "1454.750"
   "pipe_rdata[30]", "output", "north", "met2", "1462.110"
   "pipe_rdata[31]", "output", "north", "met2", "1450.150"
   "pipe_rdata[32]", "output", "north", "met2", "1477.750"
   "pipe_rdata[33]", "output", "north", "met2", "1467.630"
   "pipe_rdata[34]", "output", "north", "met2", "1458.430"
   "pipe_rdata[35]", "output", "north", "met2", "1481.430"
   "pipe_rdata[36]", "output", "north", "met2", "1455.670"
   "pipe_rdata[37]", "output", "north", "met2", "1487.870"
   "pipe_rdata[38]", "output", "north", "met2", "1483.270"
   "pipe_rdata[39]", "output", "north", "met2", "1489.710"
   "pipe_rdata[40]", "output", "north", "met2", "1470.390"
   "pipe_rdata[41]", "output", "north", "met2", "1480.510"
   "pipe_rdata[42]", "output", "north", "met2", "1490.630"
   "pipe_rdata[43]", "output", "north", "met2", "1461.190"
   "pipe_rdata[44]", "output", "north", "met2", "1482.350"
   "pipe_rdata[45]", "output", "north", "met2", "1472.230"
   "pipe_rdata[46]", "output", "north", "met2", "1471.310"
   "pipe_rdata[47]", "output", "north", "met2", "1457.510"
   "pipe_rdata[48]", "output", "north", "met2", "1465.790"
   "pipe_rdata[49]", "output", "north", "met2", "1488.790"
   "pipe_rdata[50]", "output", "north", "met2", "1478.670"
   "pipe_rdata[51]", "output", "north", "met2", "1463.030"
   "pipe_rdata[52]", "output", "north", "met2", "1468.550"
   "pipe_rdata[53]", "output", "north", "met2", "1469.470"
   "pipe_rdata[54]", "output", "north", "met2", "1486.030"
   "pipe_rdata[55]", "output", "north", "met2", "1486.950"
   "pipe_rdata[56]", "output", "north", "met2", "1460.270"
   "pipe_rdata[57]", "output", "north", "met2", "1485.110"
   "pipe_rdata[58]", "output", "north", "met2", "1466.710"
   "pipe_rdata[59]", "output", "north", "met2", "1479.590"
   "pipe_rdata[60]", "output", "north", "met2", "1484.190"
   "pipe_rdata[61]", "output", "north", "met2", "1464.870"
   "pipe_rdata[62]", "output", "north", "met2", "1474.990"
   "pipe_rdata[63]", "output", "north", "met2", "1476.830"
   "pipe_rdata_ready", "input", "north", "met2", "1463.950"
   "pipe_rdata_valid", "output", "north", "met2", "1473.150"

.. csv-table:: Host pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "host_rd_data[0]", "output", "west", "met3", "717.060"
   "host_rd_data[1]", "output", "west", "met3", "723.860"
   "host_rd_data[2]", "output", "west", "met3", "736.100"
   "host_rd_data[3]", "output", "west", "met3", "704.820"
   "host_rd_data[4]", "output", "west", "met3", "691.220"
   "host_rd_data[5]", "output", "west", "met3", "698.020"
   "host_rd_data[6]", "output", "west", "met3", "730.660"
   "host_rd_data[7]", "output", "west", "met3", "722.500"
   "host_rd_data[8]", "output", "west", "met3", "742.900"
   "host_rd_data[9]", "output", "west", "met3", "737.460"
   "host_rd_data[10]", "output", "west", "met3", "693.940"
   "host_rd_data[11]", "output", "west", "met3", "715.700"
   "host_rd_data[12]", "output", "west", "met3", "744.260"
   "host_rd_data[13]", "output", "west", "met3", "725.220"
   "host_rd_data[14]", "output", "west", "met3", "692.580"
   "host_rd_data[15]", "output", "west", "met3", "696.660"
   "host_rd_data[16]", "output", "west", "met3", "734.740"
   "host_rd_data[17]", "output", "west", "met3", "703.460"
   "host_rd_data[18]", "output", "west", "met3", "702.100"
   "host_rd_data[19]", "output", "west", "met3", "741.540"
   "host_rd_data[20]", "output", "west", "met3", "729.300"
   "host_rd_data[21]", "output", "west", "met3", "738.820"
   "host_rd_data[22]", "output", "west", "met3", "700.740"
   "host_rd_data[23]", "output", "west", "met3", "707.540"
   "host_rd_data[24]", "output", "west", "met3", "718.420"
   "host_rd_data[25]", "output", "west", "met3", "710.260"
   "host_rd_data[26]", "output", "west", "met3", "706.180"
   "host_rd_data[27]", "output", "west", "met3", "721.140"
   "host_rd_data[28]", "output", "west", "met3", "695.300"
   "host_rd_data[29]", "output", "west", "met3", "712.980"
   "host_rd_data[30]", "output", "west", "met3", "714.340"
   "host_rd_data[31]", "output", "west", "met3", "733.380"
   "host_rd_ready", "input", "west", "met3", "719.780"
   "host_rd_valid", "output", "west", "met3", "711.620"
   "host_wr_data[0]", "input", "west", "met3", "190.740"
   "host_wr_data[1]", "input", "west", "met3", "196.180"
   "host_wr_data[2]", "input", "west", "met3", "126.820"
   "host_wr_data[3]", "input", "west", "met3", "102.340"
   "host_wr_data[4]", "input", "west", "met3", "130.900"
   "host_wr_data[5]", "input", "west", "met3", "197.540"
   "host_wr_data[6]", "input", "west", "met3", "200.260"
   "host_wr_data[7]", "input", "west", "met3", "257.380"
   "host_wr_data[8]", "input", "west", "met3", "246.500"
   "host_wr_data[9]", "input", "west", "met3", "174.420"
   "host_wr_data[10]", "input", "west", "met3", "232.900"
   "host_wr_data[11]", "input", "west", "met3", "250.580"
   "host_wr_data[12]", "input", "west", "met3", "41.140"
   "host_wr_data[13]", "input", "west", "met3", "251.940"
   "host_wr_data[14]", "input", "west", "met3", "42.500"
   "host_wr_data[15]", "input", "west", "met3", "95.540"
   "host_wr_data[16]", "input", "west", "met3", "128.180"
   "host_wr_data[17]", "input", "west", "met3", "125.460"
   "host_wr_data[18]", "input", "west", "met3", "37.060"
   "host_wr_data[19]", "input", "west", "met3", "147.220"
   "host_wr_data[20]", "input", "west", "met3", "86.020"
   "host_wr_data[21]", "input", "west", "met3", "171.700"
   "host_wr_data[22]", "input", "west", "met3", "47.940"
   "host_wr_data[23]", "input", "west", "met3", "103.700"
   "host_wr_data[24]", "input", "west", "met3", "79.220"
   "host_wr_data[25]", "input", "west", "met3", "129.540"
   "host_wr_data[26]", "input", "west", "met3", "122.740"
   "host_wr_data[27]", "input", "west", "met3", "61.540"
   "host_wr_data[28]", "input", "west", "met3", "57.460"
   "host_wr_data[29]", "input", "west", "met3", "148.580"
   "host_wr_data[30]", "input", "west", "met3", "35.700"
   "host_wr_data[31]", "input", "west", "met3", "72.420"
   "host_wr_ready", "output", "west", "met3", "760.580"
   "host_wr_valid", "input", "west", "met3", "766.020"

.. csv-table:: Display pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "disp_data[0]", "output", "east", "met3", "711.620"
   "disp_data[1]", "output", "east", "met3", "714.340"
   "disp_data[2]", "output", "east", "met3", "708.900"
   "disp_data[3]", "output", "east", "met3", "699.380"
   "disp_data[4]", "output", "east", "met3", "719.780"
   "disp_data[5]", "output", "east", "met3", "771.460"
   "disp_data[6]", "output", "east", "met3", "726.580"
   "disp_data[7]", "output", "east", "met3", "774.180"
   "disp_data[8]", "output", "east", "met3", "775.540"
   "disp_data[9]", "output", "east", "met3", "725.220"
   "disp_data[10]", "output", "east", "met3", "707.540"
   "disp_data[11]", "output", "east", "met3", "749.700"
   "disp_data[12]", "output", "east", "met3", "759.220"
   "disp_data[13]", "output", "east", "met3", "706.180"
   "disp_data[14]", "output", "east", "met3", "763.300"
   "disp_data[15]", "output", "east", "met3", "702.100"
   "disp_data[16]", "output", "east", "met3", "722.500"
   "disp_data[17]", "output", "east", "met3", "718.420"
   "disp_data[18]", "output", "east", "met3", "756.500"
   "disp_data[19]", "output", "east", "met3", "715.700"
   "disp_data[20]", "output", "east", "met3", "761.940"
   "disp_data[21]", "output", "east", "met3", "733.380"
   "disp_data[22]", "output", "east", "met3", "752.420"
   "disp_data[23]", "output", "east", "met3", "764.660"
   "disp_data[24]", "output", "east", "met3", "742.900"
   "disp_data[25]", "output", "east", "met3", "744.260"
   "disp_data[26]", "output", "east", "met3", "766.020"
   "disp_data[27]", "output", "east", "met3", "753.780"
   "disp_data[28]", "output", "east", "met3", "738.820"
   "disp_data[29]", "output", "east", "met3", "717.060"
   "disp_data[30]", "output", "east", "met3", "730.660"
   "disp_data[31]", "output", "east", "met3", "741.540"
   "disp_data[32]", "output", "east", "met3", "737.460"
   "disp_data[33]", "output", "east", "met3", "727.940"
   "disp_data[34]", "output", "east", "met3", "700.740"
   "disp_data[35]", "output", "east", "met3", "710.260"
   "disp_data[36]", "output", "east", "met3", "703.460"
   "disp_data[37]", "output", "east", "met3", "704.820"
   "disp_data[38]", "output", "east", "met3", "734.740"
   "disp_data[39]", "output", "east", "met3", "723.860"
   "disp_data[40]", "output", "east", "met3", "760.580"
   "disp_data[41]", "output", "east", "met3", "751.060"
   "disp_data[42]", "output", "east", "met3", "755.140"
   "disp_data[43]", "output", "east", "met3", "740.180"
   "disp_data[44]", "output", "east", "met3", "698.020"
   "disp_data[45]", "output", "east", "met3", "721.140"
   "disp_data[46]", "output", "east", "met3", "748.340"
   "disp_data[47]", "output", "east", "met3", "757.860"
   "disp_data[48]", "output", "east", "met3", "745.620"
   "disp_data[49]", "output", "east", "met3", "746.980"
   "disp_data[50]", "output", "east", "met3", "767.380"
   "disp_data[51]", "output", "east", "met3", "729.300"
   "disp_data[52]", "output", "east", "met3", "768.740"
   "disp_data[53]", "output", "east", "met3", "712.980"
   "disp_data[54]", "output", "east", "met3", "696.660"
   "disp_data[55]", "output", "east", "met3", "770.100"
   "disp_data[56]", "output", "east", "met3", "736.100"
   "disp_data[57]", "output", "east", "met3", "695.300"
   "disp_data[58]", "output", "east", "met3", "693.940"
   "disp_data[59]", "output", "east", "met3", "692.580"
   "disp_data[60]", "output", "east", "met3", "691.220"
   "disp_data[61]", "output", "east", "met3", "732.020"
   "disp_data[62]", "output", "east", "met3", "689.860"
   "disp_data[63]", "output", "east", "met3", "772.820"
   "disp_frame", "input", "east", "met3", "776.900"
   "disp_ready", "input", "east", "met3", "688.500"
   "disp_valid", "output", "east", "met3", "687.140"

.. csv-table:: PHY pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "dfi_address[0]", "output", "south", "met2", "2103.350"
   "dfi_address[1]", "output", "south", "met2", "2774.030"
   "dfi_address[2]", "output", "south", "met2", "2176.950"
   "dfi_address[3]", "output", "south", "met2", "2238.590"
   "dfi_address[4]", "output", "south", "met2", "2581.750"
   "dfi_address[5]", "output", "south", "met2", "2574.390"
   "dfi_address[6]", "output", "south", "met2", "2061.950"
   "dfi_address[7]", "output", "south", "met2", "2162.230"
   "dfi_address[8]", "output", "south", "met2", "1935.910"
   "dfi_address[9]", "output", "south", "met2", "2248.710"
   "dfi_address[10]", "output", "south", "met2", "2796.110"
   "dfi_address[11]", "output", "south", "met2", "2222.950"
   "dfi_address[12]", "output", "south", "met2", "1905.550"
   "dfi_bank[0]", "output", "south", "met2", "2659.950"
   "dfi_bank[1]", "output", "south", "met2", "2621.310"
   "dfi_cas_n", "output", "south", "met2", "2219.270"
   "dfi_cke", "output", "south", "met2", "1928.550"
   "dfi_cs_n", "output", "south", "met2", "2084.950"
   "dfi_ras_n", "output", "south", "met2", "2222.030"
   "dfi_rddata[0]", "input", "south", "met2", "2343.470"
   "dfi_rddata[1]", "input", "south", "met2", "1920.270"
   "dfi_rddata[2]", "input", "south", "met2", "1923.950"
   "dfi_rddata[3]", "input", "south", "met2", "2345.310"
   "dfi_rddata[4]", "input", "south", "met2", "2627.750"
   "dfi_rddata[5]", "input", "south", "met2", "2613.030"
   "dfi_rddata[6]", "input", "south", "met2", "2693.070"
   "dfi_rddata[7]", "input", "south", "met2", "2436.390"
   "dfi_rddata[8]", "input", "south", "met2", "2336.110"
   "dfi_rddata[9]", "input", "south", "met2", "2805.310"
   "dfi_rddata[10]", "input", "south", "met2", "1919.350"
   "dfi_rddata[11]", "input", "south", "met2", "1908.310"
   "dfi_rddata[12]", "input", "south", "met2", "2355.430"
   "dfi_rddata[13]", "input", "south", "met2", "1913.830"
   "dfi_rddata[14]", "input", "south", "met2", "2806.230"
   "dfi_rddata[15]", "input", "south", "met2", "2335.190"
   "dfi_rddata[16]", "input", "south", "met2", "1918.430"
   "dfi_rddata[17]", "input", "south", "met2", "1910.150"
   "dfi_rddata[18]", "input", "south", "met2", "2329.670"
   "dfi_rddata[19]", "input", "south", "met2", "1909.230"
   "dfi_rddata[20]", "input", "south", "met2", "2358.190"
   "dfi_rddata[21]", "input", "south", "met2", "1924.870"
   "dfi_rddata[22]", "input", "south", "met2", "2326.910"
   "dfi_rddata[23]", "input", "south", "met2", "1911.990"
   "dfi_rddata[24]", "input", "south", "met2", "1906.470"
   "dfi_rddata[25]", "input", "south", "met2", "1927.630"
   "dfi_rddata[26]", "input", "south", "met2", "2808.070"
   "dfi_rddata[27]", "input", "south", "met2", "2315.870"
   "dfi_rddata[28]", "input", "south", "met2", "1929.470"
   "dfi_rddata[29]", "input", "south", "met2", "1907.390"
   "dfi_rddata[30]", "input", "south", "met2", "2403.270"
   "dfi_rddata[31]", "input", "south", "met2", "1911.070"
   "dfi_rddata[32]", "input", "south", "met2", "2803.470"
   "dfi_rddata[33]", "input", "south", "met2", "2325.070"
   "dfi_rddata[34]", "input", "south", "met2", "1915.670"
   "dfi_rddata[35]", "input", "south", "met2", "2327.830"
   "dfi_rddata[36]", "input", "south", "met2", "2362.790"
   "dfi_rddata[37]", "input", "south", "met2", "2341.630"
   "dfi_rddata[38]", "input", "south", "met2", "2342.550"
   "dfi_rddata[39]", "input", "south", "met2", "2486.990"
   "dfi_rddata[40]", "input", "south", "met2", "2808.990"
   "dfi_rddata[41]", "input", "south", "met2", "2809.910"
   "dfi_rddata[42]", "input", "south", "met2", "1921.190"
   "dfi_rddata[43]", "input", "south", "met2", "1917.510"
   "dfi_rddata[44]", "input", "south", "met2", "2495.270"
   "dfi_rddata[45]", "input", "south", "met2", "1934.070"
   "dfi_rddata[46]", "input", "south", "met2", "2353.590"
   "dfi_rddata[47]", "input", "south", "met2", "2797.030"
   "dfi_rddata[48]", "input", "south", "met2", "1926.710"
   "dfi_rddata[49]", "input", "south", "met2", "1922.110"
   "dfi_rddata[50]", "input", "south", "met2", "2385.790"
   "dfi_rddata[51]", "input", "south", "met2", "1914.750"
   "dfi_rddata[52]", "input", "south", "met2", "2337.950"
   "dfi_rddata[53]", "input", "south", "met2", "1930.390"
   "dfi_rddata[54]", "input", "south", "met2", "2318.630"
   "dfi_rddata[55]", "input", "south", "met2", "1925.790"
   "dfi_rddata[56]", "input", "south", "met2", "1912.910"
   "dfi_rddata[57]", "input", "south", "met2", "1916.590"
   "dfi_rddata[58]", "input", "south", "met2", "2333.350"
   "dfi_rddata[59]", "input", "south", "met2", "2297.470"
   "dfi_rddata[60]", "input", "south", "met2", "2321.390"
   "dfi_rddata[61]", "input", "south", "met2", "2593.710"
   "dfi_rddata[62]", "input", "south", "met2", "2332.430"
   "dfi_rddata[63]", "input", "south", "met2", "1923.030"
   "dfi_rddata_en", "output", "south", "met2", "2263.430"
   "dfi_rddata_valid", "input", "south", "met2", "2231.230"
   "dfi_we_n", "output", "south", "met2", "2147.510"
   "dfi_wrdata[0]", "output", "south", "met2", "2130.030"
   "dfi_wrdata[1]", "output", "south", "met2", "1948.790"
   "dfi_wrdata[2]", "output", "south", "met2", "1953.390"
   "dfi_wrdata[3]", "output", "south", "met2", "2148.430"
   "dfi_wrdata[4]", "output", "south", "met2", "2241.350"
   "dfi_wrdata[5]", "output", "south", "met2", "2190.750"
   "dfi_wrdata[6]", "output", "south", "met2", "2183.390"
   "dfi_wrdata[7]", "output", "south", "met2", "2107.950"
   "dfi_wrdata[8]", "output", "south", "met2", "2091.390"
   "dfi_wrdata[9]", "output", "south", "met2", "2194.430"
   "dfi_wrdata[10]", "output", "south", "met2", "1955.230"
   "dfi_wrdata[11]", "output", "south", "met2", "1980.070"
   "dfi_wrdata[12]", "output", "south", "met2", "2080.350"
   "dfi_wrdata[13]", "output", "south", "met2", "2021.470"
   "dfi_wrdata[14]", "output", "south", "met2", "2184.310"
   "dfi_wrdata[15]", "output", "south", "met2", "2116.230"
   "dfi_wrdata[16]", "output", "south", "met2", "2024.230"
   "dfi_wrdata[17]", "output", "south", "met2", "2077.590"
   "dfi_wrdata[18]", "output", "south", "met2", "2210.070"
   "dfi_wrdata[19]", "output", "south", "met2", "1991.110"
   "dfi_wrdata[20]", "output", "south", "met2", "2249.630"
   "dfi_wrdata[21]", "output", "south", "met2", "2016.870"
   "dfi_wrdata[22]", "output", "south", "met2", "2143.830"
   "dfi_wrdata[23]", "output", "south", "met2", "2032.510"
   "dfi_wrdata[24]", "output", "south", "met2", "2005.830"
   "dfi_wrdata[25]", "output", "south", "met2", "1992.950"
   "dfi_wrdata[26]", "output", "south", "met2", "2243.190"
   "dfi_wrdata[27]", "output", "south", "met2", "2130.950"
   "dfi_wrdata[28]", "output", "south", "met2", "2053.670"
   "dfi_wrdata[29]", "output", "south", "met2", "2004.910"
   "dfi_wrdata[30]", "output", "south", "met2", "2252.390"
   "dfi_wrdata[31]", "output", "south", "met2", "1979.150"
   "dfi_wrdata[32]", "output", "south", "met2", "2127.270"
   "dfi_wrdata[33]", "output", "south", "met2", "2039.870"
   "dfi_wrdata[34]", "output", "south", "met2", "1952.470"
   "dfi_wrdata[35]", "output", "south", "met2", "2160.390"
   "dfi_wrdata[36]", "output", "south", "met2", "2233.070"
   "dfi_wrdata[37]", "output", "south", "met2", "2206.390"
   "dfi_wrdata[38]", "output", "south", "met2", "2156.710"
   "dfi_wrdata[39]", "output", "south", "met2", "2159.470"
   "dfi_wrdata[40]", "output", "south", "met2", "2163.150"
   "dfi_wrdata[41]", "output", "south", "met2", "2195.350"
   "dfi_wrdata[42]", "output", "south", "met2", "1980.990"
   "dfi_wrdata[43]", "output", "south", "met2", "1998.470"
   "dfi_wrdata[44]", "output", "south", "met2", "2046.310"
   "dfi_wrdata[45]", "output", "south", "met2", "2047.230"
   "dfi_wrdata[46]", "output", "south", "met2", "2172.350"
   "dfi_wrdata[47]", "output", "south", "met2", "2141.990"
   "dfi_wrdata[48]", "output", "south", "met2", "2038.950"
   "dfi_wrdata[49]", "output", "south", "met2", "2010.430"
   "dfi_wrdata[50]", "output", "south", "met2", "2226.630"
   "dfi_wrdata[51]", "output", "south", "met2", "2023.310"
   "dfi_wrdata[52]", "output", "south", "met2", "2223.870"
   "dfi_wrdata[53]", "output", "south", "met2", "2066.550"
   "dfi_wrdata[54]", "output", "south", "met2", "2118.070"
   "dfi_wrdata[55]", "output", "south", "met2", "1972.710"
   "dfi_wrdata[56]", "output", "south", "met2", "1969.030"
   "dfi_wrdata[57]", "output", "south", "met2", "1993.870"
   "dfi_wrdata[58]", "output", "south", "met2", "2201.790"
   "dfi_wrdata[59]", "output", "south", "met2", "2074.830"
   "dfi_wrdata[60]", "output", "south", "met2", "2092.310"
   "dfi_wrdata[61]", "output", "south", "met2", "2104.270"
   "dfi_wrdata[62]", "output", "south", "met2", "2216.510"
   "dfi_wrdata[63]", "output", "south", "met2", "1961.670"
   "dfi_wrdata_en", "output", "south", "met2", "2240.430"
   "dfi_wrdata_mask[0]", "output", "south", "met2", "2291.950"
   "dfi_wrdata_mask[1]", "output", "south", "met2", "2279.990"
   "dfi_wrdata_mask[2]", "output", "south", "met2", "2295.630"
   "dfi_wrdata_mask[3]", "output", "south", "met2", "2291.030"
   "dfi_wrdata_mask[4]", "output", "south", "met2", "2286.430"
   "dfi_wrdata_mask[5]", "output", "south", "met2", "2292.870"
   "dfi_wrdata_mask[6]", "output", "south", "met2", "2296.550"
   "dfi_wrdata_mask[7]", "output", "south", "met2", "2289.190"

.. csv-table:: Register ring pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "ring_in_data[0]", "input", "west", "met3", "708.900"
   "ring_in_data[1]", "input", "west", "met3", "763.300"
   "ring_in_data[2]", "input", "west", "met3", "732.020"
   "ring_in_data[3]", "input", "west", "met3", "755.140"
   "ring_in_data[4]", "input", "west", "met3", "727.940"
   "ring_in_data[5]", "input", "west", "met3", "756.500"
   "ring_in_data[6]", "input", "west", "met3", "726.580"
   "ring_in_data[7]", "input", "west", "met3", "745.620"
   "ring_in_valid", "input", "west", "met3", "753.780"
   "ring_out_data[0]", "output", "west", "met3", "757.860"
   "ring_out_data[1]", "output", "west", "met3", "740.180"
   "ring_out_data[2]", "output", "west", "met3", "761.940"
   "ring_out_data[3]", "output", "west", "met3", "746.980"
   "ring_out_data[4]", "output", "west", "met3", "759.220"
   "ring_out_data[5]", "output", "west", "met3", "752.420"
   "ring_out_data[6]", "output", "west", "met3", "749.700"
   "ring_out_data[7]", "output", "west", "met3", "751.060"
   "ring_out_valid", "output", "west", "met3", "748.340"

.. csv-table:: Clock and reset pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "clk_core", "input", "south", "met2", "2857.290"
   "clk_mem", "input", "south", "met2", "2877.070"
   "clk_ring", "input", "south", "met2", "2847.170"
   "rst_core_n", "input", "south", "met2", "2837.510"
   "rst_mem_n", "input", "south", "met2", "2887.190"
   "rst_ring_n", "input", "south", "met2", "2827.390"
   "scan_clk", "input", "south", "met2", "2867.410"

.. csv-table:: Test pins (run 37)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "scan_domain", "input", "west", "met3", "12.580"
   "scan_en", "input", "west", "met3", "194.820"
   "scan_in[0]", "input", "west", "met3", "279.140"
   "scan_in[1]", "input", "west", "met3", "243.780"
   "scan_in[2]", "input", "west", "met3", "277.780"
   "scan_in[3]", "input", "west", "met3", "281.860"
   "scan_in[4]", "input", "west", "met3", "284.580"
   "scan_in[5]", "input", "west", "met3", "291.380"
   "scan_in[6]", "input", "west", "met3", "287.300"
   "scan_in[7]", "input", "west", "met3", "288.660"
   "scan_mode", "input", "west", "met3", "318.580"
   "scan_out[0]", "output", "west", "met3", "276.420"
   "scan_out[1]", "output", "west", "met3", "242.420"
   "scan_out[2]", "output", "west", "met3", "275.060"
   "scan_out[3]", "output", "west", "met3", "280.500"
   "scan_out[4]", "output", "west", "met3", "283.220"
   "scan_out[5]", "output", "west", "met3", "292.740"
   "scan_out[6]", "output", "west", "met3", "285.940"
   "scan_out[7]", "output", "west", "met3", "290.020"

.. end generated pins
