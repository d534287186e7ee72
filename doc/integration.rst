Kairouan-FBC integration notes
==============================

Kairouan-FBC is the frame-buffer memory controller of the cluster graphics
processor and the chip's only path to its 64-bit SDR SDRAM. It is delivered as
one flat hard block, ``kairouan_fbc``, in sky130hd, with eight kit SRAMs in one
row across a 6:1 outline. It runs on four clocks (``clk_core``, ``clk_mem``,
``clk_ring`` and ``scan_clk``) in three modes (func, shift and capture). Its
function is given in the Kairouan-FBC specification and its ports and registers
in Kairouan-FBC ports and registers.

The figures below come from run 08, the last signed-off build of the block.
Every table that holds figures of a build names the run that made them in its
caption or in a source column. Figures that rest on the SRAMs' typical-only
timing and power views, or on a hand estimate, are marked as estimates.

Outline and placement
---------------------

.. list-table:: Outline (run 08)
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Value
     - Source
   * - Outline
     - 5663.06 by 943.84 um, 5.345 mm², origin at the lower left corner
     - run 08
   * - Core (rows of cells)
     - 5642.82 by 922.08 um, from (10.12, 10.88) um, 339 rows of ``unithd``
     - run 08
   * - Utilization
     - 47.6%
     - run 08
   * - met5 inside the outline
     - supply straps only, 10.5% of the area, no fill
     - run 08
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

The block has 532 signal pins and two supply pins. Every signal pin is one
rectangle on the outline edge. On the north and south edges it is on met2,
0.14 um wide and 0.485 um deep (0.49 um for the seven clock and reset pins). On
the west and east edges it is on met3, 0.3 um wide and 0.8 um deep. A position
is the pin's centre in um from the block's origin, measured along its edge,
which is x on the north and south edges and y on the west and east edges. The pin placer chose the
order of the pins within each edge's region, so the bits of a bus are not in
order. `Pin positions`_ at the end of this guide gives every pin. The clock and
reset pins are fixed by the floorplan script at south mid-edge, 10 um apart.

The pin, supply and scan chain tables of this guide were generated from run
08's layout by ``scripts/integration_tables.py``, which reads a routed DEF and
rewrites every generated table in place::

   python3 scripts/integration_tables.py --def build/final/6_final.def --run "run 08" --update doc/integration.rst

.. begin generated buses

.. csv-table:: Signal pins by bus (run 08)
   :header: "Interface", "Bus", "Dir", "Edge", "Layer", "From (um)", "To (um)"
   :widths: 16 26 7 8 8 10 10

   "Pipeline write", "pipe_wr_addr[25:0]", "input", "north", "met2", "2351.750", "3667.350"
   "Pipeline write", "pipe_wr_be[7:0]", "input", "north", "met2", "3625.950", "3651.710"
   "Pipeline write", "pipe_wr_data[63:0]", "input", "north", "met2", "2408.790", "3675.630"
   "Pipeline write", "pipe_wr_ready", "output", "north", "met2", "2790.590", "2790.590"
   "Pipeline write", "pipe_wr_valid", "input", "north", "met2", "2788.750", "2788.750"
   "Pipeline read", "pipe_rd_addr[25:0]", "input", "north", "met2", "2375.670", "3470.470"
   "Pipeline read", "pipe_rd_ready", "output", "north", "met2", "2792.430", "2792.430"
   "Pipeline read", "pipe_rd_valid", "input", "north", "met2", "2789.670", "2789.670"
   "Pipeline read", "pipe_rdata[63:0]", "output", "north", "met2", "1416.110", "1476.830"
   "Pipeline read", "pipe_rdata_ready", "input", "north", "met2", "1450.150", "1450.150"
   "Pipeline read", "pipe_rdata_valid", "output", "north", "met2", "1454.750", "1454.750"
   "Host", "host_rd_data[31:0]", "output", "west", "met3", "630.020", "717.060"
   "Host", "host_rd_ready", "input", "west", "met3", "239.700", "239.700"
   "Host", "host_rd_valid", "output", "west", "met3", "232.900", "232.900"
   "Host", "host_wr_data[31:0]", "input", "west", "met3", "15.300", "190.740"
   "Host", "host_wr_ready", "output", "west", "met3", "200.260", "200.260"
   "Host", "host_wr_valid", "input", "west", "met3", "202.980", "202.980"
   "Display", "disp_data[63:0]", "output", "east", "met3", "681.700", "767.380"
   "Display", "disp_frame", "input", "east", "met3", "364.820", "364.820"
   "Display", "disp_ready", "input", "east", "met3", "503.540", "503.540"
   "Display", "disp_valid", "output", "east", "met3", "500.820", "500.820"
   "PHY", "dfi_address[12:0]", "output", "south", "met2", "2154.870", "2826.470"
   "PHY", "dfi_bank[1:0]", "output", "south", "met2", "2172.350", "2765.750"
   "PHY", "dfi_cas_n", "output", "south", "met2", "2141.070", "2141.070"
   "PHY", "dfi_cke", "output", "south", "met2", "1888.070", "1888.070"
   "PHY", "dfi_cs_n", "output", "south", "met2", "2138.310", "2138.310"
   "PHY", "dfi_ras_n", "output", "south", "met2", "2149.350", "2149.350"
   "PHY", "dfi_rddata[63:0]", "input", "south", "met2", "2725.270", "2813.590"
   "PHY", "dfi_rddata_en", "output", "south", "met2", "2163.150", "2163.150"
   "PHY", "dfi_rddata_valid", "input", "south", "met2", "2758.390", "2758.390"
   "PHY", "dfi_we_n", "output", "south", "met2", "2153.950", "2153.950"
   "PHY", "dfi_wrdata[63:0]", "output", "south", "met2", "2173.270", "2656.270"
   "PHY", "dfi_wrdata_en", "output", "south", "met2", "2348.070", "2348.070"
   "PHY", "dfi_wrdata_mask[7:0]", "output", "south", "met2", "2426.270", "2446.510"
   "Register ring", "ring_in_data[7:0]", "input", "west", "met3", "158.100", "219.300"
   "Register ring", "ring_in_valid", "input", "west", "met3", "196.180", "196.180"
   "Register ring", "ring_out_data[7:0]", "output", "west", "met3", "175.780", "197.540"
   "Register ring", "ring_out_valid", "output", "west", "met3", "198.900", "198.900"
   "Clock and reset", "clk_core", "input", "south", "met2", "2831.530", "2831.530"
   "Clock and reset", "clk_mem", "input", "south", "met2", "2851.310", "2851.310"
   "Clock and reset", "clk_ring", "input", "south", "met2", "2821.410", "2821.410"
   "Clock and reset", "rst_core_n", "input", "south", "met2", "2811.750", "2811.750"
   "Clock and reset", "rst_mem_n", "input", "south", "met2", "2861.430", "2861.430"
   "Clock and reset", "rst_ring_n", "input", "south", "met2", "2801.630", "2801.630"
   "Clock and reset", "scan_clk", "input", "south", "met2", "2841.650", "2841.650"
   "Test", "scan_domain", "input", "west", "met3", "23.460", "23.460"
   "Test", "scan_en", "input", "west", "met3", "370.260", "370.260"
   "Test", "scan_in[7:0]", "input", "west", "met3", "96.900", "173.060"
   "Test", "scan_mode", "input", "west", "met3", "102.340", "102.340"
   "Test", "scan_out[7:0]", "output", "west", "met3", "92.820", "171.700"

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

.. csv-table:: Supply pins (run 08)
   :header: "Net", "Layer", "Width (um)", "Straps", "First centre y (um)", "Last centre y (um)", "Pitch (um)"
   :widths: 10 8 10 8 16 16 10

   "VGND", "met5", "3.200", "15", "50.880", "890.880", "60.000"
   "VPWR", "met5", "3.200", "16", "20.880", "920.880", "60.000"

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
rail, 54 mV. The drops of the block and of your grid add at the cells, so the
limit is shared between the two levels, and what the block does not use is left
for your grid. Sign-off judged the block's part from its met5 pins, held at the
ideal supply along their whole length, at the workload's power in the typical
corner. Because the SRAMs' power rests on their typical view and on the
8 mW that the specification counts for each, these figures are estimates.

.. list-table:: Static drop on each rail (run 08)
   :header-rows: 1
   :widths: 12 12 36 18 22

   * - Rail
     - Limit
     - Block, from its met5 pins
     - Left for the chip
     - Source
   * - ``VPWR``
     - 54 mV
     - 1.66 mV (0.092%), worst at the east display SRAM
     - 52.3 mV
     - run 08 sign-off, estimate
   * - ``VGND``
     - 54 mV
     - 0.53 mV (0.030%), worst at the same SRAM
     - 53.5 mV
     - run 08 sign-off, estimate

The block's figure treats each strap as ideal over its whole length, but you can
feed a strap only at its ends. The drop along the straps from their ends to the
middle of the block therefore falls in your part of the limit. The table below
estimates it by hand from met5 alone at the kit's 0.0285 ohm per square, with
the workload's current spread evenly along the block and fed from both ends,
which drops I × R / 8 at the middle. The block's met1 rails also carry some
current along the block, so the estimate is on the high side. It was not
simulated, and your own drop analysis must feed the block at its strap ends
only.

.. list-table:: Drop along the met5 straps, fed at both ends only (run 08, hand estimate)
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - ``VPWR``
     - ``VGND``
   * - Straps
     - 16
     - 15
   * - One strap, end to end
     - 50.4 ohm
     - 50.4 ohm
   * - All straps in parallel
     - 3.15 ohm
     - 3.36 ohm
   * - Current at the workload's power
     - 100 mA
     - 100 mA
   * - Drop at the block's middle
     - 39.4 mV
     - 42.1 mV
   * - Left for your grid outside the block (54 mV less the block's drop and
       this one)
     - 12.9 mV
     - 11.4 mV

Power
~~~~~

.. list-table:: Power at the typical corner (run 08)
   :header-rows: 1
   :widths: 26 12 28 18 16

   * - Condition
     - Total
     - SRAMs
     - Method
     - Source
   * - Workload (pipeline writes and a full-screen clear with the display
       running, at 75, 100 and 25 MHz)
     - 180.2 mW
     - 89.6 mW, of which 64 mW are the 8 mW counted for each SRAM and
       25.6 mW come from their typical view
     - simulated activity of the routed netlist, extracted wires
     - run 08 sign-off, estimate
   * - Idle (the three functional clocks running, no port toggling,
       ``scan_clk`` low)
     - 54.1 mW
     - 12.2 mW from their typical view alone
     - clocks only, nothing else toggles
     - run 08, ``make idle-power``, estimate
   * - Idle with 8 mW counted for each SRAM, as in the workload figure
     - 118.1 mW
     - 76.2 mW
     - as above
     - run 08, estimate

.. list-table:: Idle power by group (run 08, ``make idle-power``, estimate)
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - Clock pins of the registers
     - 25.3 mW
   * - Clock trees
     - 16.6 mW
   * - SRAMs, from their typical view alone
     - 12.2 mW
   * - Total
     - 54.1 mW

The idle figure was computed with ``make idle-power`` (``IDLE_DB`` names
another routed database), which reads the database on the
typical views, extracts the wires with the kit's nominal rules, runs
``clk_core``, ``clk_mem`` and ``clk_ring`` at their periods, holds ``scan_clk``,
``scan_mode`` and ``scan_en`` at 0 and every other input still, and reports the
power. In a real idle period the refresh and row-open timers still count, which
this leaves out, so it is a lower bound. The workload and idle figures come
from different methods, and you should not compare them group by group.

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
   * - Shortest high and low phase at the pin, slow model (run 08,
       estimate)
     - 1.58 and 1.82 ns
     - 1.46 and 1.82 ns
     - 0.67 and 1.39 ns
     - 0.60 and 1.82 ns
   * - Pin capacitance, slow model (run 08)
     - 19.8 fF
     - 22.4 fF
     - 9.2 fF
     - 37.7 fF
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
the block goes through a two-flop synchronizer, a Gray-coded FIFO pointer or a
held bus qualified by a synchronized toggle. The FIFO depths and the throughput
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
of insertion and 0.6 ns of skew in every mode and corner.

.. list-table:: Fast clock trees (run 08, ``make clock-check``)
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
     - 3.473
     - 3.838
     - 0.366
   * - core
     - func
     - ``clk_core``
     - ff, 1.95 V, -40 C
     - 1.242
     - 1.355
     - 0.113
   * - core
     - shift
     - ``scan_clk``
     - ss
     - 3.605
     - 3.970
     - 0.366
   * - core
     - shift
     - ``scan_clk``
     - ff
     - 1.284
     - 1.397
     - 0.113
   * - core
     - capture
     - ``clk_core``
     - ss
     - 3.473
     - 3.838
     - 0.366
   * - core
     - capture
     - ``clk_core``
     - ff
     - 1.242
     - 1.355
     - 0.113
   * - memory
     - func
     - ``clk_mem``
     - ss
     - 3.156
     - 3.560
     - 0.404
   * - memory
     - func
     - ``clk_mem``
     - ff
     - 1.126
     - 1.260
     - 0.134
   * - memory
     - shift
     - ``scan_clk``
     - ss
     - 3.277
     - 3.682
     - 0.404
   * - memory
     - shift
     - ``scan_clk``
     - ff
     - 1.163
     - 1.297
     - 0.134
   * - memory
     - capture
     - ``clk_mem``
     - ss
     - 3.156
     - 3.560
     - 0.404
   * - memory
     - capture
     - ``clk_mem``
     - ff
     - 1.126
     - 1.260
     - 0.134

The port budgets below count from the mean clock arrival at the block's port
registers. To use the budgets as they stand, balance your clock tree so that
your interface registers are clocked when the block's port registers are, which
is the mean arrival below after the edge reaches the block's clock pin. If your
registers are clocked earlier or later, the difference comes off or adds to your
side of the budget. The ring tree is not covered by the clock check, and only
its mean arrival and the spread of its port registers around it were measured.
The last column gives the largest distance of a port register's clock from the
mean.

.. list-table:: Mean clock arrival at the port registers (run 08 sign-off)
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
     - 3.409
     - 1.873
     - 1.244
     - 0.159
   * - ``clk_mem``
     - func and capture
     - 3.104
     - 1.712
     - 1.139
     - 0.092
   * - ``clk_ring``
     - func
     - 2.565
     - 1.430
     - 0.944
     - 0.011
   * - ``scan_clk``
     - shift, every domain
     - 3.376
     - 1.857
     - 1.231
     - 0.598
   * - ``scan_clk``
     - capture, ring domain
     - 2.755
     - 1.534
     - 1.010
     - 0.042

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
       discards the core's queued requests and keeps refreshing. SDRAM
       contents, memory registers and microcode are kept.
     - The pipeline, host and display ports hold ready and valid low and open
       within 32 ``clk_core`` cycles after the release. The PHY port is not
       disturbed.
   * - ``rst_mem_n``
     - The sequencer drives deselect with ``dfi_cke`` low, forgets the open
       rows and initializes the SDRAM again. The memory registers and
       microcode return to their reset values. The core side discards its
       queued requests, combining lines and buffered read data. Core registers
       are kept.
     - The core ports close until the SDRAM is initialized, within 100
       ``clk_mem`` cycles after the release, and then open within 32
       ``clk_core`` cycles.
   * - ``rst_ring_n``
     - Only the ring node and its handshakes are reset. An access whose
       handshake has not completed is dropped whole, and every register keeps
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
repair stages added, and finds its domain by walking the first flop's clock
back to its controller.

.. begin generated chains

.. csv-table:: Scan chains (run 08)
   :header: "Chain", "Domain", "Flops", "Inverts", "First flop", "Last flop"
   :widths: 6 10 8 8 34 34

   "0", "clk_core", "1,800", "no", "u_read_bufs.u_host.write_pointer[1]$_DFFE_PP0P_", "u_read_bufs.u_host.u_drain.out_data[16]$_DFFE_PP_"
   "1", "clk_core", "1,800", "no", "u_wcb.u_marker.entry_value[3][32]$_DFFE_PP1P_", "u_display_queue.storage[1][2]$_DFFE_PP_"
   "2", "clk_core", "1,800", "no", "u_host.low_word[20]$_DFFE_PP_", "u_wcb.store_data[22]$_DFF_P_"
   "3", "clk_core", "1,799", "no", "u_read_bufs.u_disp.fill_data[60]$_DFF_P_", "u_wcb.line_flush[30]$_DFF_PP0_"
   "4", "clk_ring", "263", "no", "u_ring.ring_out_valid$_DFF_PP0_", "u_mem_access.held_wdata[5]$_DFFE_PP_"
   "5", "clk_mem", "1,874", "no", "u_mem_access.held_rdata[4]$_DFFE_PP_", "u_mem_access.acc_wdata[7]$_DFFE_PP_"
   "6", "clk_mem", "1,874", "no", "u_mem_side.u_regs.acc_rdata[18]$_DFFE_PP0P_", "u_mem_side.u_sequencer.entry_row[35]$_DFFE_PP0P_"
   "7", "clk_mem", "1,874", "no", "u_read_return.storage[31][5]$_DFFE_PP_", "u_read_return.storage[4][9]$_DFFE_PP_"

.. end generated chains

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
the routed netlist of run 08 that the selected domain gets at most two pulses
and the other none. The shift simulation (``make scan-shift``) shifted a random
pattern through all eight chains of run 08's placed netlist. No test patterns
were generated, so fault coverage is not known.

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
     - 4, 2 in each controller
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

.. list-table:: Block's results at the ports (run 08 sign-off)
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Slack
     - Worst path
   * - Output setup at ss
     - 1.706 ns
     - ``dfi_address[8]``
   * - Output hold at ff
     - 0.254 ns
     - ``dfi_wrdata[60]``
   * - Every setup path at ss, inputs included
     - 0.796 ns
     - inside the memory domain

The block captures read data on ``dfi_rddata_valid`` alone. The read return
FIFO's depth assumes that the PHY returns data two cycles after
``dfi_rddata_en`` (Kairouan-FBC ports and registers, section Data timing).

Timing models and views
-----------------------

``make views`` writes the hand-off views of the routed block into
``build/views_out`` and reads each one back against the block's ports, modes
and constraints. ``make views-release`` copies the abstract, the six timing
models and the three constraint files into ``views/``, where they are
committed. ``make gds`` writes the GDS into ``build/final``.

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
       diodes. It has no supply ports.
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

What was checked
----------------

The figures of this guide were read from run 08's sign-off report, its clock
check and its run record, or generated from its routed layout and database as
the tables say. A rebuild of the same sources gave a layout identical to run
08's. The views committed under ``views/`` were written from a full build of
the current sources and read back by ``make views`` against the block's ports
and edges, the met5 straps, every mode's scan arcs, and the timing of every
endpoint under the source constraints at both corners. The failing cases of
that check are in ``tests/cases/views``. The views were not used in a
chip-level timing or power analysis. The drop along the met5 straps is a hand estimate that no tool
has checked. The slack of the SRAM read paths under duty-cycle distortion was
not measured. No test patterns were generated.

Pin positions
-------------

Positions are pin centres in um from the block's origin, x on the north and
south edges and y on the west and east edges, from run 08's layout.

.. begin generated pins

.. csv-table:: Pipeline write pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "pipe_wr_addr[0]", "input", "north", "met2", "2352.670"
   "pipe_wr_addr[1]", "input", "north", "met2", "2351.750"
   "pipe_wr_addr[2]", "input", "north", "met2", "2354.510"
   "pipe_wr_addr[3]", "input", "north", "met2", "3661.830"
   "pipe_wr_addr[4]", "input", "north", "met2", "3667.350"
   "pipe_wr_addr[5]", "input", "north", "met2", "3505.430"
   "pipe_wr_addr[6]", "input", "north", "met2", "3572.590"
   "pipe_wr_addr[7]", "input", "north", "met2", "3590.990"
   "pipe_wr_addr[8]", "input", "north", "met2", "3544.990"
   "pipe_wr_addr[9]", "input", "north", "met2", "3557.870"
   "pipe_wr_addr[10]", "input", "north", "met2", "3281.870"
   "pipe_wr_addr[11]", "input", "north", "met2", "3257.030"
   "pipe_wr_addr[12]", "input", "north", "met2", "3268.990"
   "pipe_wr_addr[13]", "input", "north", "met2", "3286.470"
   "pipe_wr_addr[14]", "input", "north", "met2", "3487.950"
   "pipe_wr_addr[15]", "input", "north", "met2", "3372.950"
   "pipe_wr_addr[16]", "input", "north", "met2", "3480.590"
   "pipe_wr_addr[17]", "input", "north", "met2", "3387.670"
   "pipe_wr_addr[18]", "input", "north", "met2", "3253.350"
   "pipe_wr_addr[19]", "input", "north", "met2", "3276.350"
   "pipe_wr_addr[20]", "input", "north", "met2", "2802.550"
   "pipe_wr_addr[21]", "input", "north", "met2", "3262.550"
   "pipe_wr_addr[22]", "input", "north", "met2", "3322.350"
   "pipe_wr_addr[23]", "input", "north", "met2", "3313.150"
   "pipe_wr_addr[24]", "input", "north", "met2", "3296.590"
   "pipe_wr_addr[25]", "input", "north", "met2", "3303.030"
   "pipe_wr_be[0]", "input", "north", "met2", "3651.710"
   "pipe_wr_be[1]", "input", "north", "met2", "3625.950"
   "pipe_wr_be[2]", "input", "north", "met2", "3628.710"
   "pipe_wr_be[3]", "input", "north", "met2", "3627.790"
   "pipe_wr_be[4]", "input", "north", "met2", "3635.150"
   "pipe_wr_be[5]", "input", "north", "met2", "3642.510"
   "pipe_wr_be[6]", "input", "north", "met2", "3648.030"
   "pipe_wr_be[7]", "input", "north", "met2", "3637.910"
   "pipe_wr_data[0]", "input", "north", "met2", "2408.790"
   "pipe_wr_data[1]", "input", "north", "met2", "2409.710"
   "pipe_wr_data[2]", "input", "north", "met2", "2410.630"
   "pipe_wr_data[3]", "input", "north", "met2", "2411.550"
   "pipe_wr_data[4]", "input", "north", "met2", "2412.470"
   "pipe_wr_data[5]", "input", "north", "met2", "2413.390"
   "pipe_wr_data[6]", "input", "north", "met2", "2414.310"
   "pipe_wr_data[7]", "input", "north", "met2", "2480.550"
   "pipe_wr_data[8]", "input", "north", "met2", "2418.910"
   "pipe_wr_data[9]", "input", "north", "met2", "2424.430"
   "pipe_wr_data[10]", "input", "north", "met2", "2426.270"
   "pipe_wr_data[11]", "input", "north", "met2", "2481.470"
   "pipe_wr_data[12]", "input", "north", "met2", "2434.550"
   "pipe_wr_data[13]", "input", "north", "met2", "2440.990"
   "pipe_wr_data[14]", "input", "north", "met2", "2444.670"
   "pipe_wr_data[15]", "input", "north", "met2", "2451.110"
   "pipe_wr_data[16]", "input", "north", "met2", "2458.470"
   "pipe_wr_data[17]", "input", "north", "met2", "2482.390"
   "pipe_wr_data[18]", "input", "north", "met2", "2483.310"
   "pipe_wr_data[19]", "input", "north", "met2", "2472.270"
   "pipe_wr_data[20]", "input", "north", "met2", "2479.630"
   "pipe_wr_data[21]", "input", "north", "met2", "2488.830"
   "pipe_wr_data[22]", "input", "north", "met2", "2492.510"
   "pipe_wr_data[23]", "input", "north", "met2", "2499.870"
   "pipe_wr_data[24]", "input", "north", "met2", "2504.470"
   "pipe_wr_data[25]", "input", "north", "met2", "2509.990"
   "pipe_wr_data[26]", "input", "north", "met2", "2515.510"
   "pipe_wr_data[27]", "input", "north", "met2", "2521.950"
   "pipe_wr_data[28]", "input", "north", "met2", "2526.550"
   "pipe_wr_data[29]", "input", "north", "met2", "2532.990"
   "pipe_wr_data[30]", "input", "north", "met2", "2540.350"
   "pipe_wr_data[31]", "input", "north", "met2", "2545.870"
   "pipe_wr_data[32]", "input", "north", "met2", "3555.110"
   "pipe_wr_data[33]", "input", "north", "met2", "3568.910"
   "pipe_wr_data[34]", "input", "north", "met2", "3579.030"
   "pipe_wr_data[35]", "input", "north", "met2", "3588.230"
   "pipe_wr_data[36]", "input", "north", "met2", "3595.590"
   "pipe_wr_data[37]", "input", "north", "met2", "3607.550"
   "pipe_wr_data[38]", "input", "north", "met2", "3603.870"
   "pipe_wr_data[39]", "input", "north", "met2", "3608.470"
   "pipe_wr_data[40]", "input", "north", "met2", "3612.150"
   "pipe_wr_data[41]", "input", "north", "met2", "3616.750"
   "pipe_wr_data[42]", "input", "north", "met2", "3619.510"
   "pipe_wr_data[43]", "input", "north", "met2", "3622.270"
   "pipe_wr_data[44]", "input", "north", "met2", "3626.870"
   "pipe_wr_data[45]", "input", "north", "met2", "3631.470"
   "pipe_wr_data[46]", "input", "north", "met2", "3636.990"
   "pipe_wr_data[47]", "input", "north", "met2", "3639.750"
   "pipe_wr_data[48]", "input", "north", "met2", "3641.590"
   "pipe_wr_data[49]", "input", "north", "met2", "3647.110"
   "pipe_wr_data[50]", "input", "north", "met2", "3653.550"
   "pipe_wr_data[51]", "input", "north", "met2", "3652.630"
   "pipe_wr_data[52]", "input", "north", "met2", "3657.230"
   "pipe_wr_data[53]", "input", "north", "met2", "3658.150"
   "pipe_wr_data[54]", "input", "north", "met2", "3654.470"
   "pipe_wr_data[55]", "input", "north", "met2", "3669.190"
   "pipe_wr_data[56]", "input", "north", "met2", "3673.790"
   "pipe_wr_data[57]", "input", "north", "met2", "3671.950"
   "pipe_wr_data[58]", "input", "north", "met2", "3670.110"
   "pipe_wr_data[59]", "input", "north", "met2", "3674.710"
   "pipe_wr_data[60]", "input", "north", "met2", "3671.030"
   "pipe_wr_data[61]", "input", "north", "met2", "3675.630"
   "pipe_wr_data[62]", "input", "north", "met2", "3672.870"
   "pipe_wr_data[63]", "input", "north", "met2", "3666.430"
   "pipe_wr_ready", "output", "north", "met2", "2790.590"
   "pipe_wr_valid", "input", "north", "met2", "2788.750"

.. csv-table:: Pipeline read pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "pipe_rd_addr[0]", "input", "north", "met2", "2375.670"
   "pipe_rd_addr[1]", "input", "north", "met2", "2376.590"
   "pipe_rd_addr[2]", "input", "north", "met2", "2378.430"
   "pipe_rd_addr[3]", "input", "north", "met2", "2825.550"
   "pipe_rd_addr[4]", "input", "north", "met2", "2824.630"
   "pipe_rd_addr[5]", "input", "north", "met2", "3468.630"
   "pipe_rd_addr[6]", "input", "north", "met2", "3470.470"
   "pipe_rd_addr[7]", "input", "north", "met2", "3467.710"
   "pipe_rd_addr[8]", "input", "north", "met2", "3469.550"
   "pipe_rd_addr[9]", "input", "north", "met2", "3466.790"
   "pipe_rd_addr[10]", "input", "north", "met2", "3250.590"
   "pipe_rd_addr[11]", "input", "north", "met2", "3245.990"
   "pipe_rd_addr[12]", "input", "north", "met2", "3265.310"
   "pipe_rd_addr[13]", "input", "north", "met2", "3247.830"
   "pipe_rd_addr[14]", "input", "north", "met2", "3441.950"
   "pipe_rd_addr[15]", "input", "north", "met2", "3355.470"
   "pipe_rd_addr[16]", "input", "north", "met2", "3411.590"
   "pipe_rd_addr[17]", "input", "north", "met2", "3365.590"
   "pipe_rd_addr[18]", "input", "north", "met2", "3249.670"
   "pipe_rd_addr[19]", "input", "north", "met2", "3256.110"
   "pipe_rd_addr[20]", "input", "north", "met2", "3241.390"
   "pipe_rd_addr[21]", "input", "north", "met2", "3270.830"
   "pipe_rd_addr[22]", "input", "north", "met2", "3280.950"
   "pipe_rd_addr[23]", "input", "north", "met2", "3257.950"
   "pipe_rd_addr[24]", "input", "north", "met2", "3333.390"
   "pipe_rd_addr[25]", "input", "north", "met2", "3261.630"
   "pipe_rd_ready", "output", "north", "met2", "2792.430"
   "pipe_rd_valid", "input", "north", "met2", "2789.670"
   "pipe_rdata[0]", "output", "north", "met2", "1418.870"
   "pipe_rdata[1]", "output", "north", "met2", "1420.710"
   "pipe_rdata[2]", "output", "north", "met2", "1416.110"
   "pipe_rdata[3]", "output", "north", "met2", "1417.030"
   "pipe_rdata[4]", "output", "north", "met2", "1419.790"
   "pipe_rdata[5]", "output", "north", "met2", "1424.390"
   "pipe_rdata[6]", "output", "north", "met2", "1421.630"
   "pipe_rdata[7]", "output", "north", "met2", "1422.550"
   "pipe_rdata[8]", "output", "north", "met2", "1417.950"
   "pipe_rdata[9]", "output", "north", "met2", "1423.470"
   "pipe_rdata[10]", "output", "north", "met2", "1425.310"
   "pipe_rdata[11]", "output", "north", "met2", "1429.910"
   "pipe_rdata[12]", "output", "north", "met2", "1426.230"
   "pipe_rdata[13]", "output", "north", "met2", "1427.150"
   "pipe_rdata[14]", "output", "north", "met2", "1428.070"
   "pipe_rdata[15]", "output", "north", "met2", "1428.990"
   "pipe_rdata[16]", "output", "north", "met2", "1430.830"
   "pipe_rdata[17]", "output", "north", "met2", "1431.750"
   "pipe_rdata[18]", "output", "north", "met2", "1433.590"
   "pipe_rdata[19]", "output", "north", "met2", "1432.670"
   "pipe_rdata[20]", "output", "north", "met2", "1435.430"
   "pipe_rdata[21]", "output", "north", "met2", "1434.510"
   "pipe_rdata[22]", "output", "north", "met2", "1437.270"
   "pipe_rdata[23]", "output", "north", "met2", "1439.110"
   "pipe_rdata[24]", "output", "north", "met2", "1441.870"
   "pipe_rdata[25]", "output", "north", "met2", "1436.350"
   "pipe_rdata[26]", "output", "north", "met2", "1443.710"
   "pipe_rdata[27]", "output", "north", "met2", "1440.950"
   "pipe_rdata[28]", "output", "north", "met2", "1445.550"
   "pipe_rdata[29]", "output", "north", "met2", "1438.190"
   "pipe_rdata[30]", "output", "north", "met2", "1440.030"
   "pipe_rdata[31]", "output", "north", "met2", "1446.470"
   "pipe_rdata[32]", "output", "north", "met2", "1472.230"
   "pipe_rdata[33]", "output", "north", "met2", "1442.790"
   "pipe_rdata[34]", "output", "north", "met2", "1447.390"
   "pipe_rdata[35]", "output", "north", "met2", "1474.990"
   "pipe_rdata[36]", "output", "north", "met2", "1458.430"
   "pipe_rdata[37]", "output", "north", "met2", "1460.270"
   "pipe_rdata[38]", "output", "north", "met2", "1463.030"
   "pipe_rdata[39]", "output", "north", "met2", "1463.950"
   "pipe_rdata[40]", "output", "north", "met2", "1452.910"
   "pipe_rdata[41]", "output", "north", "met2", "1455.670"
   "pipe_rdata[42]", "output", "north", "met2", "1449.230"
   "pipe_rdata[43]", "output", "north", "met2", "1451.070"
   "pipe_rdata[44]", "output", "north", "met2", "1473.150"
   "pipe_rdata[45]", "output", "north", "met2", "1471.310"
   "pipe_rdata[46]", "output", "north", "met2", "1468.550"
   "pipe_rdata[47]", "output", "north", "met2", "1444.630"
   "pipe_rdata[48]", "output", "north", "met2", "1464.870"
   "pipe_rdata[49]", "output", "north", "met2", "1451.990"
   "pipe_rdata[50]", "output", "north", "met2", "1469.470"
   "pipe_rdata[51]", "output", "north", "met2", "1448.310"
   "pipe_rdata[52]", "output", "north", "met2", "1459.350"
   "pipe_rdata[53]", "output", "north", "met2", "1475.910"
   "pipe_rdata[54]", "output", "north", "met2", "1457.510"
   "pipe_rdata[55]", "output", "north", "met2", "1476.830"
   "pipe_rdata[56]", "output", "north", "met2", "1456.590"
   "pipe_rdata[57]", "output", "north", "met2", "1465.790"
   "pipe_rdata[58]", "output", "north", "met2", "1462.110"
   "pipe_rdata[59]", "output", "north", "met2", "1461.190"
   "pipe_rdata[60]", "output", "north", "met2", "1466.710"
   "pipe_rdata[61]", "output", "north", "met2", "1470.390"
   "pipe_rdata[62]", "output", "north", "met2", "1474.070"
   "pipe_rdata[63]", "output", "north", "met2", "1453.830"
   "pipe_rdata_ready", "input", "north", "met2", "1450.150"
   "pipe_rdata_valid", "output", "north", "met2", "1454.750"

.. csv-table:: Host pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "host_rd_data[0]", "output", "west", "met3", "636.820"
   "host_rd_data[1]", "output", "west", "met3", "712.980"
   "host_rd_data[2]", "output", "west", "met3", "706.180"
   "host_rd_data[3]", "output", "west", "met3", "672.180"
   "host_rd_data[4]", "output", "west", "met3", "646.340"
   "host_rd_data[5]", "output", "west", "met3", "711.620"
   "host_rd_data[6]", "output", "west", "met3", "684.420"
   "host_rd_data[7]", "output", "west", "met3", "691.220"
   "host_rd_data[8]", "output", "west", "met3", "717.060"
   "host_rd_data[9]", "output", "west", "met3", "661.300"
   "host_rd_data[10]", "output", "west", "met3", "710.260"
   "host_rd_data[11]", "output", "west", "met3", "683.060"
   "host_rd_data[12]", "output", "west", "met3", "649.060"
   "host_rd_data[13]", "output", "west", "met3", "678.980"
   "host_rd_data[14]", "output", "west", "met3", "631.380"
   "host_rd_data[15]", "output", "west", "met3", "634.100"
   "host_rd_data[16]", "output", "west", "met3", "689.860"
   "host_rd_data[17]", "output", "west", "met3", "669.460"
   "host_rd_data[18]", "output", "west", "met3", "630.020"
   "host_rd_data[19]", "output", "west", "met3", "642.260"
   "host_rd_data[20]", "output", "west", "met3", "658.580"
   "host_rd_data[21]", "output", "west", "met3", "708.900"
   "host_rd_data[22]", "output", "west", "met3", "677.620"
   "host_rd_data[23]", "output", "west", "met3", "714.340"
   "host_rd_data[24]", "output", "west", "met3", "699.380"
   "host_rd_data[25]", "output", "west", "met3", "666.740"
   "host_rd_data[26]", "output", "west", "met3", "693.940"
   "host_rd_data[27]", "output", "west", "met3", "653.140"
   "host_rd_data[28]", "output", "west", "met3", "698.020"
   "host_rd_data[29]", "output", "west", "met3", "715.700"
   "host_rd_data[30]", "output", "west", "met3", "704.820"
   "host_rd_data[31]", "output", "west", "met3", "700.740"
   "host_rd_ready", "input", "west", "met3", "239.700"
   "host_rd_valid", "output", "west", "met3", "232.900"
   "host_wr_data[0]", "input", "west", "met3", "16.660"
   "host_wr_data[1]", "input", "west", "met3", "179.860"
   "host_wr_data[2]", "input", "west", "met3", "170.340"
   "host_wr_data[3]", "input", "west", "met3", "120.020"
   "host_wr_data[4]", "input", "west", "met3", "129.540"
   "host_wr_data[5]", "input", "west", "met3", "87.380"
   "host_wr_data[6]", "input", "west", "met3", "188.020"
   "host_wr_data[7]", "input", "west", "met3", "35.700"
   "host_wr_data[8]", "input", "west", "met3", "174.420"
   "host_wr_data[9]", "input", "west", "met3", "50.660"
   "host_wr_data[10]", "input", "west", "met3", "61.540"
   "host_wr_data[11]", "input", "west", "met3", "140.420"
   "host_wr_data[12]", "input", "west", "met3", "181.220"
   "host_wr_data[13]", "input", "west", "met3", "182.580"
   "host_wr_data[14]", "input", "west", "met3", "15.300"
   "host_wr_data[15]", "input", "west", "met3", "34.340"
   "host_wr_data[16]", "input", "west", "met3", "58.820"
   "host_wr_data[17]", "input", "west", "met3", "134.980"
   "host_wr_data[18]", "input", "west", "met3", "145.860"
   "host_wr_data[19]", "input", "west", "met3", "94.180"
   "host_wr_data[20]", "input", "west", "met3", "190.740"
   "host_wr_data[21]", "input", "west", "met3", "130.900"
   "host_wr_data[22]", "input", "west", "met3", "30.260"
   "host_wr_data[23]", "input", "west", "met3", "19.380"
   "host_wr_data[24]", "input", "west", "met3", "22.100"
   "host_wr_data[25]", "input", "west", "met3", "81.940"
   "host_wr_data[26]", "input", "west", "met3", "88.740"
   "host_wr_data[27]", "input", "west", "met3", "45.220"
   "host_wr_data[28]", "input", "west", "met3", "20.740"
   "host_wr_data[29]", "input", "west", "met3", "18.020"
   "host_wr_data[30]", "input", "west", "met3", "54.740"
   "host_wr_data[31]", "input", "west", "met3", "27.540"
   "host_wr_ready", "output", "west", "met3", "200.260"
   "host_wr_valid", "input", "west", "met3", "202.980"

.. csv-table:: Display pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "disp_data[0]", "output", "east", "met3", "696.660"
   "disp_data[1]", "output", "east", "met3", "714.340"
   "disp_data[2]", "output", "east", "met3", "708.900"
   "disp_data[3]", "output", "east", "met3", "691.220"
   "disp_data[4]", "output", "east", "met3", "718.420"
   "disp_data[5]", "output", "east", "met3", "729.300"
   "disp_data[6]", "output", "east", "met3", "721.140"
   "disp_data[7]", "output", "east", "met3", "763.300"
   "disp_data[8]", "output", "east", "met3", "764.660"
   "disp_data[9]", "output", "east", "met3", "706.180"
   "disp_data[10]", "output", "east", "met3", "756.500"
   "disp_data[11]", "output", "east", "met3", "732.020"
   "disp_data[12]", "output", "east", "met3", "725.220"
   "disp_data[13]", "output", "east", "met3", "723.860"
   "disp_data[14]", "output", "east", "met3", "766.020"
   "disp_data[15]", "output", "east", "met3", "707.540"
   "disp_data[16]", "output", "east", "met3", "767.380"
   "disp_data[17]", "output", "east", "met3", "687.140"
   "disp_data[18]", "output", "east", "met3", "700.740"
   "disp_data[19]", "output", "east", "met3", "748.340"
   "disp_data[20]", "output", "east", "met3", "761.940"
   "disp_data[21]", "output", "east", "met3", "752.420"
   "disp_data[22]", "output", "east", "met3", "753.780"
   "disp_data[23]", "output", "east", "met3", "736.100"
   "disp_data[24]", "output", "east", "met3", "717.060"
   "disp_data[25]", "output", "east", "met3", "737.460"
   "disp_data[26]", "output", "east", "met3", "685.780"
   "disp_data[27]", "output", "east", "met3", "738.820"
   "disp_data[28]", "output", "east", "met3", "755.140"
   "disp_data[29]", "output", "east", "met3", "749.700"
   "disp_data[30]", "output", "east", "met3", "704.820"
   "disp_data[31]", "output", "east", "met3", "699.380"
   "disp_data[32]", "output", "east", "met3", "742.900"
   "disp_data[33]", "output", "east", "met3", "715.700"
   "disp_data[34]", "output", "east", "met3", "689.860"
   "disp_data[35]", "output", "east", "met3", "693.940"
   "disp_data[36]", "output", "east", "met3", "695.300"
   "disp_data[37]", "output", "east", "met3", "684.420"
   "disp_data[38]", "output", "east", "met3", "733.380"
   "disp_data[39]", "output", "east", "met3", "711.620"
   "disp_data[40]", "output", "east", "met3", "746.980"
   "disp_data[41]", "output", "east", "met3", "751.060"
   "disp_data[42]", "output", "east", "met3", "726.580"
   "disp_data[43]", "output", "east", "met3", "710.260"
   "disp_data[44]", "output", "east", "met3", "740.180"
   "disp_data[45]", "output", "east", "met3", "703.460"
   "disp_data[46]", "output", "east", "met3", "759.220"
   "disp_data[47]", "output", "east", "met3", "698.020"
   "disp_data[48]", "output", "east", "met3", "741.540"
   "disp_data[49]", "output", "east", "met3", "745.620"
   "disp_data[50]", "output", "east", "met3", "712.980"
   "disp_data[51]", "output", "east", "met3", "730.660"
   "disp_data[52]", "output", "east", "met3", "757.860"
   "disp_data[53]", "output", "east", "met3", "688.500"
   "disp_data[54]", "output", "east", "met3", "727.940"
   "disp_data[55]", "output", "east", "met3", "702.100"
   "disp_data[56]", "output", "east", "met3", "722.500"
   "disp_data[57]", "output", "east", "met3", "760.580"
   "disp_data[58]", "output", "east", "met3", "734.740"
   "disp_data[59]", "output", "east", "met3", "692.580"
   "disp_data[60]", "output", "east", "met3", "719.780"
   "disp_data[61]", "output", "east", "met3", "683.060"
   "disp_data[62]", "output", "east", "met3", "744.260"
   "disp_data[63]", "output", "east", "met3", "681.700"
   "disp_frame", "input", "east", "met3", "364.820"
   "disp_ready", "input", "east", "met3", "503.540"
   "disp_valid", "output", "east", "met3", "500.820"

.. csv-table:: PHY pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "dfi_address[0]", "output", "south", "met2", "2261.590"
   "dfi_address[1]", "output", "south", "met2", "2233.990"
   "dfi_address[2]", "output", "south", "met2", "2756.550"
   "dfi_address[3]", "output", "south", "met2", "2272.630"
   "dfi_address[4]", "output", "south", "met2", "2254.230"
   "dfi_address[5]", "output", "south", "met2", "2223.870"
   "dfi_address[6]", "output", "south", "met2", "2275.390"
   "dfi_address[7]", "output", "south", "met2", "2251.470"
   "dfi_address[8]", "output", "south", "met2", "2241.350"
   "dfi_address[9]", "output", "south", "met2", "2210.990"
   "dfi_address[10]", "output", "south", "met2", "2154.870"
   "dfi_address[11]", "output", "south", "met2", "2209.150"
   "dfi_address[12]", "output", "south", "met2", "2826.470"
   "dfi_bank[0]", "output", "south", "met2", "2765.750"
   "dfi_bank[1]", "output", "south", "met2", "2172.350"
   "dfi_cas_n", "output", "south", "met2", "2141.070"
   "dfi_cke", "output", "south", "met2", "1888.070"
   "dfi_cs_n", "output", "south", "met2", "2138.310"
   "dfi_ras_n", "output", "south", "met2", "2149.350"
   "dfi_rddata[0]", "input", "south", "met2", "2810.830"
   "dfi_rddata[1]", "input", "south", "met2", "2769.430"
   "dfi_rddata[2]", "input", "south", "met2", "2793.350"
   "dfi_rddata[3]", "input", "south", "met2", "2762.070"
   "dfi_rddata[4]", "input", "south", "met2", "2812.670"
   "dfi_rddata[5]", "input", "south", "met2", "2792.430"
   "dfi_rddata[6]", "input", "south", "met2", "2764.830"
   "dfi_rddata[7]", "input", "south", "met2", "2809.910"
   "dfi_rddata[8]", "input", "south", "met2", "2799.790"
   "dfi_rddata[9]", "input", "south", "met2", "2774.950"
   "dfi_rddata[10]", "input", "south", "met2", "2772.190"
   "dfi_rddata[11]", "input", "south", "met2", "2761.150"
   "dfi_rddata[12]", "input", "south", "met2", "2782.310"
   "dfi_rddata[13]", "input", "south", "met2", "2775.870"
   "dfi_rddata[14]", "input", "south", "met2", "2796.110"
   "dfi_rddata[15]", "input", "south", "met2", "2794.270"
   "dfi_rddata[16]", "input", "south", "met2", "2808.990"
   "dfi_rddata[17]", "input", "south", "met2", "2805.310"
   "dfi_rddata[18]", "input", "south", "met2", "2778.630"
   "dfi_rddata[19]", "input", "south", "met2", "2790.590"
   "dfi_rddata[20]", "input", "south", "met2", "2753.790"
   "dfi_rddata[21]", "input", "south", "met2", "2788.750"
   "dfi_rddata[22]", "input", "south", "met2", "2754.710"
   "dfi_rddata[23]", "input", "south", "met2", "2739.990"
   "dfi_rddata[24]", "input", "south", "met2", "2763.910"
   "dfi_rddata[25]", "input", "south", "met2", "2797.950"
   "dfi_rddata[26]", "input", "south", "met2", "2808.070"
   "dfi_rddata[27]", "input", "south", "met2", "2749.190"
   "dfi_rddata[28]", "input", "south", "met2", "2762.990"
   "dfi_rddata[29]", "input", "south", "met2", "2781.390"
   "dfi_rddata[30]", "input", "south", "met2", "2771.270"
   "dfi_rddata[31]", "input", "south", "met2", "2804.390"
   "dfi_rddata[32]", "input", "south", "met2", "2800.710"
   "dfi_rddata[33]", "input", "south", "met2", "2789.670"
   "dfi_rddata[34]", "input", "south", "met2", "2803.470"
   "dfi_rddata[35]", "input", "south", "met2", "2770.350"
   "dfi_rddata[36]", "input", "south", "met2", "2806.230"
   "dfi_rddata[37]", "input", "south", "met2", "2795.190"
   "dfi_rddata[38]", "input", "south", "met2", "2777.710"
   "dfi_rddata[39]", "input", "south", "met2", "2780.470"
   "dfi_rddata[40]", "input", "south", "met2", "2785.070"
   "dfi_rddata[41]", "input", "south", "met2", "2813.590"
   "dfi_rddata[42]", "input", "south", "met2", "2776.790"
   "dfi_rddata[43]", "input", "south", "met2", "2773.110"
   "dfi_rddata[44]", "input", "south", "met2", "2787.830"
   "dfi_rddata[45]", "input", "south", "met2", "2784.150"
   "dfi_rddata[46]", "input", "south", "met2", "2802.550"
   "dfi_rddata[47]", "input", "south", "met2", "2786.910"
   "dfi_rddata[48]", "input", "south", "met2", "2797.030"
   "dfi_rddata[49]", "input", "south", "met2", "2791.510"
   "dfi_rddata[50]", "input", "south", "met2", "2774.030"
   "dfi_rddata[51]", "input", "south", "met2", "2807.150"
   "dfi_rddata[52]", "input", "south", "met2", "2767.590"
   "dfi_rddata[53]", "input", "south", "met2", "2768.510"
   "dfi_rddata[54]", "input", "south", "met2", "2798.870"
   "dfi_rddata[55]", "input", "south", "met2", "2725.270"
   "dfi_rddata[56]", "input", "south", "met2", "2783.230"
   "dfi_rddata[57]", "input", "south", "met2", "2766.670"
   "dfi_rddata[58]", "input", "south", "met2", "2779.550"
   "dfi_rddata[59]", "input", "south", "met2", "2785.990"
   "dfi_rddata[60]", "input", "south", "met2", "2760.230"
   "dfi_rddata[61]", "input", "south", "met2", "2734.470"
   "dfi_rddata[62]", "input", "south", "met2", "2750.110"
   "dfi_rddata[63]", "input", "south", "met2", "2759.310"
   "dfi_rddata_en", "output", "south", "met2", "2163.150"
   "dfi_rddata_valid", "input", "south", "met2", "2758.390"
   "dfi_we_n", "output", "south", "met2", "2153.950"
   "dfi_wrdata[0]", "output", "south", "met2", "2650.750"
   "dfi_wrdata[1]", "output", "south", "met2", "2509.070"
   "dfi_wrdata[2]", "output", "south", "met2", "2583.590"
   "dfi_wrdata[3]", "output", "south", "met2", "2237.670"
   "dfi_wrdata[4]", "output", "south", "met2", "2636.950"
   "dfi_wrdata[5]", "output", "south", "met2", "2311.270"
   "dfi_wrdata[6]", "output", "south", "met2", "2266.190"
   "dfi_wrdata[7]", "output", "south", "met2", "2638.790"
   "dfi_wrdata[8]", "output", "south", "met2", "2458.470"
   "dfi_wrdata[9]", "output", "south", "met2", "2414.310"
   "dfi_wrdata[10]", "output", "south", "met2", "2388.550"
   "dfi_wrdata[11]", "output", "south", "met2", "2185.230"
   "dfi_wrdata[12]", "output", "south", "met2", "2406.030"
   "dfi_wrdata[13]", "output", "south", "met2", "2364.630"
   "dfi_wrdata[14]", "output", "south", "met2", "2641.550"
   "dfi_wrdata[15]", "output", "south", "met2", "2382.110"
   "dfi_wrdata[16]", "output", "south", "met2", "2548.630"
   "dfi_wrdata[17]", "output", "south", "met2", "2613.030"
   "dfi_wrdata[18]", "output", "south", "met2", "2483.310"
   "dfi_wrdata[19]", "output", "south", "met2", "2656.270"
   "dfi_wrdata[20]", "output", "south", "met2", "2341.630"
   "dfi_wrdata[21]", "output", "south", "met2", "2569.790"
   "dfi_wrdata[22]", "output", "south", "met2", "2369.230"
   "dfi_wrdata[23]", "output", "south", "met2", "2192.590"
   "dfi_wrdata[24]", "output", "south", "met2", "2451.110"
   "dfi_wrdata[25]", "output", "south", "met2", "2467.670"
   "dfi_wrdata[26]", "output", "south", "met2", "2398.670"
   "dfi_wrdata[27]", "output", "south", "met2", "2191.670"
   "dfi_wrdata[28]", "output", "south", "met2", "2350.830"
   "dfi_wrdata[29]", "output", "south", "met2", "2293.790"
   "dfi_wrdata[30]", "output", "south", "met2", "2333.350"
   "dfi_wrdata[31]", "output", "south", "met2", "2312.190"
   "dfi_wrdata[32]", "output", "south", "met2", "2591.870"
   "dfi_wrdata[33]", "output", "south", "met2", "2532.990"
   "dfi_wrdata[34]", "output", "south", "met2", "2557.830"
   "dfi_wrdata[35]", "output", "south", "met2", "2336.110"
   "dfi_wrdata[36]", "output", "south", "met2", "2649.830"
   "dfi_wrdata[37]", "output", "south", "met2", "2360.030"
   "dfi_wrdata[38]", "output", "south", "met2", "2195.350"
   "dfi_wrdata[39]", "output", "south", "met2", "2535.750"
   "dfi_wrdata[40]", "output", "south", "met2", "2626.830"
   "dfi_wrdata[41]", "output", "south", "met2", "2606.590"
   "dfi_wrdata[42]", "output", "south", "met2", "2351.750"
   "dfi_wrdata[43]", "output", "south", "met2", "2183.390"
   "dfi_wrdata[44]", "output", "south", "met2", "2600.150"
   "dfi_wrdata[45]", "output", "south", "met2", "2525.630"
   "dfi_wrdata[46]", "output", "south", "met2", "2624.990"
   "dfi_wrdata[47]", "output", "south", "met2", "2379.350"
   "dfi_wrdata[48]", "output", "south", "met2", "2627.750"
   "dfi_wrdata[49]", "output", "south", "met2", "2595.550"
   "dfi_wrdata[50]", "output", "south", "met2", "2618.550"
   "dfi_wrdata[51]", "output", "south", "met2", "2567.030"
   "dfi_wrdata[52]", "output", "south", "met2", "2317.710"
   "dfi_wrdata[53]", "output", "south", "met2", "2469.510"
   "dfi_wrdata[54]", "output", "south", "met2", "2487.910"
   "dfi_wrdata[55]", "output", "south", "met2", "2253.310"
   "dfi_wrdata[56]", "output", "south", "met2", "2423.510"
   "dfi_wrdata[57]", "output", "south", "met2", "2459.390"
   "dfi_wrdata[58]", "output", "south", "met2", "2439.150"
   "dfi_wrdata[59]", "output", "south", "met2", "2176.030"
   "dfi_wrdata[60]", "output", "south", "met2", "2279.070"
   "dfi_wrdata[61]", "output", "south", "met2", "2173.270"
   "dfi_wrdata[62]", "output", "south", "met2", "2181.550"
   "dfi_wrdata[63]", "output", "south", "met2", "2177.870"
   "dfi_wrdata_en", "output", "south", "met2", "2348.070"
   "dfi_wrdata_mask[0]", "output", "south", "met2", "2445.590"
   "dfi_wrdata_mask[1]", "output", "south", "met2", "2446.510"
   "dfi_wrdata_mask[2]", "output", "south", "met2", "2443.750"
   "dfi_wrdata_mask[3]", "output", "south", "met2", "2440.990"
   "dfi_wrdata_mask[4]", "output", "south", "met2", "2432.710"
   "dfi_wrdata_mask[5]", "output", "south", "met2", "2436.390"
   "dfi_wrdata_mask[6]", "output", "south", "met2", "2426.270"
   "dfi_wrdata_mask[7]", "output", "south", "met2", "2428.110"

.. csv-table:: Register ring pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "ring_in_data[0]", "input", "west", "met3", "160.820"
   "ring_in_data[1]", "input", "west", "met3", "159.460"
   "ring_in_data[2]", "input", "west", "met3", "201.620"
   "ring_in_data[3]", "input", "west", "met3", "186.660"
   "ring_in_data[4]", "input", "west", "met3", "219.300"
   "ring_in_data[5]", "input", "west", "met3", "193.460"
   "ring_in_data[6]", "input", "west", "met3", "192.100"
   "ring_in_data[7]", "input", "west", "met3", "158.100"
   "ring_in_valid", "input", "west", "met3", "196.180"
   "ring_out_data[0]", "output", "west", "met3", "175.780"
   "ring_out_data[1]", "output", "west", "met3", "185.300"
   "ring_out_data[2]", "output", "west", "met3", "178.500"
   "ring_out_data[3]", "output", "west", "met3", "183.940"
   "ring_out_data[4]", "output", "west", "met3", "177.140"
   "ring_out_data[5]", "output", "west", "met3", "197.540"
   "ring_out_data[6]", "output", "west", "met3", "194.820"
   "ring_out_data[7]", "output", "west", "met3", "189.380"
   "ring_out_valid", "output", "west", "met3", "198.900"

.. csv-table:: Clock and reset pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "clk_core", "input", "south", "met2", "2831.530"
   "clk_mem", "input", "south", "met2", "2851.310"
   "clk_ring", "input", "south", "met2", "2821.410"
   "rst_core_n", "input", "south", "met2", "2811.750"
   "rst_mem_n", "input", "south", "met2", "2861.430"
   "rst_ring_n", "input", "south", "met2", "2801.630"
   "scan_clk", "input", "south", "met2", "2841.650"

.. csv-table:: Test pins (run 08)
   :header: "Pin", "Dir", "Edge", "Layer", "Position (um)"
   :widths: 30 10 10 10 16

   "scan_domain", "input", "west", "met3", "23.460"
   "scan_en", "input", "west", "met3", "370.260"
   "scan_in[0]", "input", "west", "met3", "100.980"
   "scan_in[1]", "input", "west", "met3", "98.260"
   "scan_in[2]", "input", "west", "met3", "173.060"
   "scan_in[3]", "input", "west", "met3", "163.540"
   "scan_in[4]", "input", "west", "met3", "99.620"
   "scan_in[5]", "input", "west", "met3", "96.900"
   "scan_in[6]", "input", "west", "met3", "164.900"
   "scan_in[7]", "input", "west", "met3", "168.980"
   "scan_mode", "input", "west", "met3", "102.340"
   "scan_out[0]", "output", "west", "met3", "103.700"
   "scan_out[1]", "output", "west", "met3", "95.540"
   "scan_out[2]", "output", "west", "met3", "171.700"
   "scan_out[3]", "output", "west", "met3", "162.180"
   "scan_out[4]", "output", "west", "met3", "105.060"
   "scan_out[5]", "output", "west", "met3", "92.820"
   "scan_out[6]", "output", "west", "met3", "166.260"
   "scan_out[7]", "output", "west", "met3", "167.620"

.. end generated pins
