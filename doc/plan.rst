Kairouan-FBC specification
==========================

Kairouan-FBC is the frame-buffer memory controller of the cluster graphics
processor. It is the chip's only path to one 64-bit SDR SDRAM at 100 MHz, built
from two x32 devices of 256 Mbit with 4 banks, 4096 rows and 512 columns each,
64 MB in all. Four clients share the memory: pipeline reads and writes from the
rasterizer, a host stream, the display refresh stream and the SDRAM refresh
timer. The block is one hardened level, ``kairouan_fbc``, in sky130hd with eight
kit SRAMs. It is implemented flat, because about 35,000 cells lay out in minutes
and a partition would only add boundary budgets along the strip.

The ports, the registers and the outcome of requests that meet are specified
in Kairouan-FBC ports and registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 18 36

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``clk_core``
     - chip PLL A
     - 13.333 ns (75 MHz)
     - 0.40 / 0.05 ns
     - client ports, write-combining buffer, read buffers, display, host, core
       registers, all eight SRAMs
   * - ``clk_mem``
     - chip PLL B
     - 10.0 ns (100 MHz)
     - 0.30 / 0.05 ns
     - arbiter, sequencer, microcode, merge and clear engine, PHY port, memory
       registers
   * - ``clk_ring``
     - configuration master
     - 40.0 ns (25 MHz)
     - 1.0 / 0.05 ns
     - register ring node
   * - ``scan_clk``
     - tester pad
     - 50.0 ns (20 MHz)
     - 1.0 / 0.05 ns
     - every flop in shift, the ring domain in capture

The three functional clocks are asynchronous to each other. Inside the block,
the clock controllers give ``core_clk`` and ``mem_clk`` and the ring mux gives
``ring_clk``. All logic runs on these internal clocks.

The block has three modes, each with its own constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - Each domain runs on its functional clock.
   * - shift
     - 1
     - 1
     - Every flop runs on ``scan_clk``, the fast domains through their
       controllers and the ring domain through its mux.
   * - capture
     - 1
     - 0
     - The controller of the domain that ``scan_domain`` selects (0 for
       ``clk_core``, 1 for ``clk_mem``) gives one launch and one capture pulse at
       the functional period. The other fast domain stays stopped. The ring
       domain captures on ``scan_clk``.

Tester protocol
~~~~~~~~~~~~~~~

The tester holds ``scan_clk`` low while ``scan_mode`` or ``scan_en`` changes,
because both controllers switch their glitch-free mux and pulse gate on these
levels. The capture is triggered by the fall of ``scan_en``, synchronized into
the selected fast domain. The two pulses follow within six functional periods
(up to three for the synchronizer, one to arm the gate and two pulses), so the
tester keeps ``scan_en`` low for at least ten periods of the selected clock
(133 ns for ``clk_core``) before it raises ``scan_en`` again. The ring domain's
capture edge is a ``scan_clk`` pulse given by the tester in that window.

Each capture window carries exactly two pulses at the functional period in the
selected domain and none in the other. No high or low phase at a controller
output is shorter than half the functional period at any mode change. The
clock controller simulation checks both over 200 capture windows with random
phases between the three clocks.

``scan_out`` is the chain end ANDed with ``scan_mode``, so it is constant 0 in
func. In both test modes the synchronized resets are forced inactive by
``scan_mode``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Domain
     - Function
   * - ``fbc_pipe_in``
     - core
     - Registers the pipeline write and read requests at the pins, holds
       ``ready`` low until the port is open, passes one read at a time behind
       the writes taken before it and records misaligned addresses.
   * - ``fbc_wcb``
     - core
     - Write-combining buffer of ``WCB_LINES`` lines of 32 bytes with a tag
       CAM of a write and a read compare port. It allocates lines, keeps a flop
       copy of each live line's byte mask, seals the lines that reads hit,
       evicts lines into the pipeline queue, serves pipeline reads in order
       after earlier writes, and inserts the clear and mask markers.
   * - ``fbc_read_bufs``
     - core
     - Pipeline return (2 KB), display prefetch (4 KB) and host (1 KB) buffers,
       filled from the read return FIFO, with the space reservations that every
       read request takes before it is sent.
   * - ``fbc_display``
     - core
     - Display address generator over the frame base, pitch, width and height,
       and prefetch control.
   * - ``fbc_host``
     - core
     - Host transfer control, packing of 32-bit host words into beats and
       lines, host queue push.
   * - ``fbc_core_regs``
     - core
     - Core-domain registers.
   * - ``fbc_clear_count``
     - core
     - Count of clear markers pushed into the pipeline queue, compared with
       the memory side's Gray count of finished clears for ``STATUS.clear``.
   * - ``fbc_cdc_fifo``
     - core and mem
     - Gray-pointer FIFO, five instances between the core and memory domains.
   * - ``fbc_link_ctrl``
     - two domains
     - Reset handshake between the halves of each crossing (core and mem, ring
       and core, ring and mem).
   * - ``fbc_reg_handshake``
     - two domains
     - Register access from the ring node into the core or memory domain by a
       held bus and a toggle.
   * - ``fbc_arbiter``
     - mem
     - Time slices for the pipeline, host and display queues, refresh
       postponement and preemption.
   * - ``fbc_sequencer``
     - mem
     - Command queue, address translation, open-row table, bank and shared
       timers, row-open timers, refresh timer, microsequencer and SDRAM
       initialization.
   * - ``fbc_microcode``
     - mem
     - 64 words of 16 bits in flops, loaded with the SDRAM program at reset and
       writable from the ring.
   * - ``fbc_merge_clear``
     - mem
     - Bit-mask read-modify-write merge, active bit mask, rectangle clear
       generator and clear color.
   * - ``fbc_phy_if``
     - mem
     - DFI-style command, write data and mask registers at the pins, read data
       capture.
   * - ``fbc_mem_regs``
     - mem
     - Memory-domain registers.
   * - ``fbc_ring``
     - ring
     - Node of the 8-bit register ring, frame decoding, posted reads.
   * - ``fbc_clock_ctrl``
     - root
     - One per fast domain. Glitch-free mux between the functional clock and
       ``scan_clk``, and the capture pulse gate.

Kit cells and synchronizers appear in the RTL only inside wrappers. These are
the SRAMs (``fbc_sram_*``), the clock gate, clock mux and OR, the ``scan_out``
AND, the two-flop synchronizer ``fbc_sync`` and the reset synchronizer
``fbc_reset_sync``.

Data flow
---------

Write path
~~~~~~~~~~

A pipeline write is registered at the port, looked up in the tag CAM in the
next cycle and written into the line's data words and byte-mask entry in the
cycle after. Merging and full-line detection read the flop copy of the line's
byte mask, so the mask macro is only written on this path.

Combining buffer
~~~~~~~~~~~~~~~~

The tag CAM has two compare ports. One compares the write at the head of the
port register, the other the pipeline read, and each compares the 21-bit line
address with every open line that is not sealed. At most one open line per
address is unsealed, so each match is one-hot.

The buffer has room for a write when an unsealed open line holds the write's
32-byte line, or when a line is free. A line is free from reset, and again from
the cycle after its eviction has read its last beat out of the macros. A write
is held only for lack of room, during a flush for a marker and while the port
is closed. A pipeline read holds a write back only through the room rule. A
line written again after a pipeline read has hit it counts as a new line, and so
does a write that meets a read of its own line in the read's lookup cycle, so
such a write waits when no line is free. Starting from an empty buffer, the port
therefore takes one 64-bit write every core cycle as long as the writes open
fewer than ``WCB_LINES`` lines.

A pipeline read leaves the port register only after the buffer has taken every
write that the port took in the same cycle or earlier. The port takes the next
read only after the buffer has queued the last one, so ``pipe_rd_ready`` is low
from the edge that takes a read until the cycle after the read's queue entry is
pushed. The buffer therefore looks up each read in the cycle it arrives, and
every write that the buffer takes in that cycle or later was taken at the port
after the read.

A read that hits an open line seals it. From the next cycle the write compare
skips the sealed line, and writes to its 32 bytes open a new line. A write that
meets a read of its own line in the read's lookup cycle opens a new line too, or
waits for a free one, because the port took the read first. The sealed line is
evicted ahead of the read, whose queue entry follows the line's write entry.
The read also waits for every line that a flush received before it has marked.
The buffer notes these lines when it takes the read, and while the read waits
for them, with no earlier clear or mask marker to wait for, only they and its
sealed line are evicted. No line holding a later write to the read's own line
is among them, since such a write opens a new line. A read that waits for an
earlier marker lets every eviction go on, since the flush and the markers pass
it. The seal is cleared when the line's eviction is decided. An eviction is
decided only when the pipeline queue has room for its entry and the write data
FIFO for its four words, and its entry is pushed in the next cycle, in which no
read is pushed. A read is therefore queued behind the entries of those lines,
once the pipeline queue and the read's return buffer have room. A line already
on its way out at the flush has its entry in the queue already.

A line is evicted when all 32 bytes are written, when a pipeline read hits it,
on a flush, on a marker, after ``WCB_IDLE`` core cycles without an accepted
pipeline write, and as the victim of a write that misses without a free line.
A flush marks every open line and also the line that each write held in the
port at the flush joins or opens when the buffer takes it, so a write that
waits for a victim's line is evicted by that flush as well.
A line is on its way out from the decision of its eviction until its last beat
has been read, and it then becomes free. A stalled miss takes exactly one
victim, the oldest open line in allocation order, and only while no line is free
and none is on its way out. While a line is on its way out the stalled write
waits for it. A read's eviction comes first, then a full or flushed line, then
the victim.

An eviction starts only after the last write accepted for its line has reached
the mask macro's write stage. It then reads the four beats and their byte masks
through port 1 of the data and mask macros and pushes one line-write entry into
the pipeline queue and four words into the write-data FIFO.

The pipeline queue carries reads, line writes and markers, and the memory side
executes it in order. Reads enter it in the order the port took them, so
responses return in request order. The queue keeps the port's order between a
read and the writes to its own line, and between a marker and every write. A
pipeline read that hits a combining line is queued behind that line's write, so
a read that follows a write to the same address returns the written data.
Across lines the order is free. A write taken after a read can join a line of
another address that is evicted ahead of the read, so its line write is queued
first.

Bit mask and clear markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of bit mask and the start of a clear both reach the memory side as a
marker in the pipeline queue. On either event the core stops accepting pipeline
writes, evicts every line, pushes the marker (a mask marker carries the new mask
as its one write-data word) and resumes. The merge engine replaces its active
mask only when a mask marker reaches the queue head, so every pipeline write is
merged with the mask that stood when it was accepted. The clear starts when its
marker reaches the head, and queue entries behind it wait until it is done.

Markers wait in a marker queue of four entries until the buffer is flushed and
the pipeline queue has room. Each entry counts the writes that the port held
when its request arrived, and those writes go ahead of its marker. Every mask
commit and clear start takes an entry of its own, with one exception. A mask
commit for which the port has taken no write since the last queued request,
where that request is a mask commit too, replaces that entry's mask, because
the replaced mask would apply to no write. A register write to ``BIT_MASK_HI``,
or to ``CONTROL`` with the clear start set, is held in the core domain while the
entries in use and the requests on their way leave none free. The ring
handshake waits for it, and the ring node refuses further frames for core
registers meanwhile but still serves the memory registers. While a clear runs,
the pipeline queue fills behind it, so once its room and the four marker
entries are taken, such a write can wait until the clear ends.
Two requests never share an entry across a write, which would let the write
pass the earlier marker.

A pipeline read is ordered against clears as against writes. A read that the
port held when a clear's request arrived is queued ahead of that clear, and the
clear marker waits for it. A read that the port took later waits for every
such clear. While it waits, the flush and the markers pass it, since every line
then holds only writes taken before the clear.

Read path
~~~~~~~~~

Every read starts in the core domain, which reserves space in its destination
buffer before it sends the request. A display or host read reserves a whole
line. The pipeline return buffer keeps only the requested word of each burst,
so a pipeline read reserves one of its 256 words, and a second count bounds the
pipeline reads that wait for their data from memory at 32. The memory side
issues a READ only when the return FIFO can take the whole burst and every beat
already in flight. Return data is tagged with its destination and written into
that buffer through the macro's read-write port. The pipeline and display
buffers take 64 bits a core cycle, which is 75% of the memory's peak read rate,
so long read streams are throttled by the return FIFO and nothing is lost. The
host buffer is one 32-bit macro and takes a beat in two core cycles, so host
beats pass a 64-bit skid register, and the memory side keeps at most one host
burst in the return FIFO.

Memories
--------

All eight macros run on ``clk_core``. Port 0 (read-write) has its pins on the
macro's bottom edge in R0 and port 1 (read) on its top edge. Each macro is
turned so that each port faces the logic that drives it.

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 14 14 10

   * - Role
     - Macro
     - Count
     - Port 0
     - Port 1
     - Orientation
   * - combining data
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - pipeline write, north
     - eviction read, south
     - MX
   * - combining byte masks
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1
     - mask write, north
     - eviction read, south
     - MX
   * - pipeline return
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - fill, south
     - drain, north
     - R0
   * - display prefetch
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - fill, south
     - drain, north
     - R0
   * - host buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - fill, south
     - drain, north
     - R0

The wrappers register read data at the rising edge after the macro gives it,
with no logic in between. Inputs presented in cycle t are sampled at the edge
that ends cycle t, and the read data is valid during cycle t+2. A write through
port 0 in cycle t is visible to a port 1 read presented in cycle t+1. A port 1
read of the address that port 0 writes in the same cycle is undefined in these
macros, and the design never issues one.

The mask macro is addressed by {line, beat}. Its upper address bits are held at
zero, since 32 lines use 128 of its 1024 words. Port 0 writes the merged mask of
each written beat and port 1 serves evictions alone, in step with the data
macros' port 1. The macros have typical Liberty only, so every figure that rests
on them is an estimate, timed with a 10% derate.

Address map
-----------

Pipeline addresses are byte addresses of 64-bit words. The memory is addressed
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Address bits
     - Use
   * - byte in word
     - [2:0]
     - must be zero on the ports, selected by byte enables
   * - word
     - [25:3]
     - 64-bit word address (``DISP_BASE``, ``CLEAR_BASE``)
   * - beat
     - [4:3]
     - word within a line and within a BL4 burst
   * - line
     - [25:5]
     - 32-byte line, one BL4 burst, the unit of every queue entry
   * - column
     - [11:3]
     - SDRAM column, a burst starts at {addr[11:5], 00}
   * - bank
     - [13:12]
     - SDRAM bank
   * - row
     - [25:14]
     - SDRAM row

An SDRAM row holds 512 columns of 8 bytes, so each 4 KB of address space is one
row, and consecutive 4 KB blocks fall in consecutive banks. A stream that
crosses a row boundary finds the next row in another bank, where it can be
opened while the current row is still in use.

Arbitration
-----------

The arbiter gives each of three slices (pipeline read and write together, host,
display) a programmable number of memory cycles, ``SLICE_PIPE``,
``SLICE_HOST`` and ``SLICE_DISP``. Slices are taken in turn, pipeline, host,
display, among those whose queue has a request. A slice ends at the first burst
boundary at or after its count, unless a line of its source is still staged or
no other source has a request, or early at a burst boundary when its queue is
empty or its head is blocked by return FIFO credits, after up to 12 cycles of
waiting for a pipeline or display head and at once for the host (section
Display slices). A burst boundary is the end of a queue entry's microprogram,
or of one burst of a clear.

A line write at the head of the pipeline or host queue is staged in one of the
merge engine's two line buffers before the arbiter can accept it. A line is
staged from the allocation of its buffer until the arbiter accepts it, and the
buffer is freed after the line's last write beat in whatever slice is running.
A source allocates a buffer only during its own slice, before the slice
reaches its count and not in the cycle in which the slice ends, so that a line
never waits in a buffer through the other source's slice. A slice that reaches
its count while a line of its source is staged goes on until the line is
accepted, but waits no more than 12 cycles for each beat of the line, because
host words can stop in the middle of a line. A slice that has granted nothing
by its count goes on until its first grant and may allocate a buffer for it, so
a slice of any count takes a request of its source. A pipeline or host slice
past its count also goes on, and keeps allocating buffers, in every cycle in
which neither other source has a request, counting requests of that cycle and
of the one before. Its next slice would be its own, and a slice change would
stop its staging for about two cycles. Once another source has a request, the
slice allocates no more and ends as a slice at its count does. A staged line counts as a request of its source while its queue is
empty, so a host slice whose words stop in the middle of a line keeps its slice
to its count and then for 12 more cycles.

A line write that waits at the queue head for a buffer counts as its source's
request unless both buffers hold lines staged for the other source, which only
that source's slice can accept. That is rare. For example, it happens when host
words stop for more than 12 cycles while two host lines are staged.

A source is blocked by credits whenever its next request is a read for which
the return FIFO has no space, whether or not that read has reached the
arbiter's head register yet. The display's next request is always a read. The
choice of the next slice passes over blocked sources and reads the credit flags
in the cycle in which it is made. The first source in turn that has a request
is the exception when it is the pipeline or the display. It keeps its turn for
up to 12 cycles of credit block, because otherwise a display slice that ends
with the return FIFO full would hand the pipeline's turn to the host in every
round. In a cycle in which a read is granted the choice also passes over every
source whose next request is a read, because the grant takes return space that
the flags show only a cycle later, and a pipeline or display source passed over
for that reason keeps its turn in the same way. While every source with a
request is blocked, no slice starts and the bus idles until space returns.
Pipeline read and write share a slice so that a read-modify-write stays in one
slice and one open row.

The refresh timer adds an owed refresh every ``REFRESH_INTERVAL`` memory
cycles. Owed refreshes are carried out at once when the command queue is empty
and, in the cycle before, no source had a request that credits let through,
not counting a line write that waited for a buffer. Such a write waits for the
WRITEs already issued to free a buffer. Once the queue has emptied behind them,
the refresh starts while the write's line is being staged, and the line's WRITE
waits for the refresh to end.
While slices run, up to ``REFRESH_POSTPONE`` refreshes may be owed, and the next
one preempts the running slice at its next burst boundary. A refresh is a
precharge of all banks followed by REFRESH and ``T_RFC`` cycles.

Sequencer
---------

The sequencer holds a command queue of four entries. The address is translated
at enqueue. Each entry's row-hit flag is recomputed every cycle from the
open-row table and registered, so an ACT, PRE or REFRESH issued for an earlier
entry clears it. For entries behind the head, the sequencer issues a
look-ahead ACT, or a PRE on a conflict, when the command slot is free and the
timers allow, so a clear or a stream keeps the data bus busy across row
changes.

The decision at the queue head is made in one memory cycle from registered
inputs only. They are the entry's row-hit flag, the zero flags of its bank's
tRCD, tRAS, tRP and tWR counters, the flags of the shared timers (tRRD, tRC,
tMRD, tRFC, read-to-write turnaround with DQM, and data-bus occupancy), and the
next microword select. A command leaves the PHY port three cycles after its
entry reaches the queue head on an open row without contention (decision
register, command register, port register).

Line writes are staged whole. The sequencer takes all four beats and masks of a
line from the write-data FIFO (or the host queue) before it issues the WRITE,
so a burst never reads a FIFO that a reset has cleared. Timing parameters are
registers whose reset values fit a 100 MHz part. Burst length is fixed at 4,
which is one combining line.

After ``rst_mem_n`` the sequencer drives deselect with ``dfi_cke`` low, forgets
every open row and runs the initialization sequence: precharge all, eight
refreshes, and a mode register set with burst length 4, sequential order and
the CAS latency of ``CAS_LATENCY``. It reports the memory initialized when it
decides the MRS, two registers ahead of the PHY port. The
sequence has no power-up pause, so at power-up the chip holds ``rst_mem_n``
with ``clk_mem`` running for the device's power-up time.

Row-open timer
~~~~~~~~~~~~~~

Each bank has a row-open timer, loaded by its ACT. When it reaches
``ROW_OPEN_LIMIT`` the sequencer starts no further column command to that row
and precharges the bank at the next burst boundary. Its sizing against
tRAS(max) is derived under `Sizes and margins`_.

Microprogram
------------

Each queue entry runs as a short microprogram, after the layout in An Advanced
3D Frame Buffer, section 4.4, recast for SDRAM commands. The cycle type selects
a group of words, the variation selects a sequence within the group, and the
step counts through it. The store is 64 words of 16 bits, addressed as below.

.. list-table:: Microprogram address
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Values
   * - [5:4]
     - cycle type
     - 0 line read, 1 line write (pipeline, host or clear), 2 masked line
       write, 3 system
   * - [3:2]
     - variation
     - 0 row hit, 1 row closed, 2 row conflict. For the system type, 0 refresh
       and 1 initialization
   * - [1:0]
     - step
     - 0 to 3

The sequencer fetches the four variations of the current step together and
picks one with the entry's registered row-hit and conflict flags, so the
variation is chosen afresh at every step. A PRE or ACT step names step 0 as its
next step, where the changed bank state selects the next variation. The
microword fields are fixed by ``fbc_microcode.sv`` as follows.

.. list-table:: Microword format
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Function
   * - [3:0]
     - command
     - {cs_n, ras_n, cas_n, we_n}, where NOP and deselect make a step without
       a command
   * - [5:4]
     - address source
     - 0 none, 1 row, 2 column, 3 mode register value
   * - [6]
     - all banks
     - A10 of a precharge
   * - [7]
     - wait for merge
     - the step waits until the line buffer holds merged data
   * - [8]
     - merge read
     - read data goes to the merge, not to the return FIFO
   * - [9]
     - last
     - the step ends the sequence, which is a burst boundary
   * - [11:10]
     - next step
     - step fetched after this one
   * - [15:12]
     - repeat
     - the step issues this many times plus one

The reset program gives these command sequences. Every command waits for the
bank and shared timers that apply to it. Unused words hold a NOP.

.. list-table:: Reset program
   :header-rows: 1
   :widths: 22 22 24 32

   * - Cycle type
     - Row hit
     - Row closed
     - Row conflict
   * - line read
     - READ
     - ACT, READ
     - PRE, ACT, READ
   * - line write
     - WRITE
     - ACT, WRITE
     - PRE, ACT, WRITE
   * - masked line write
     - READ, WRITE after the merge
     - ACT, READ, WRITE
     - PRE, ACT, READ, WRITE

The system type's refresh variation issues PRE (all) and REFRESH. Its
initialization variation issues PRE (all), REFRESH eight times and the MRS.

Merge and clear
---------------

The merge engine holds the active 64-bit bit write mask. While it is all ones a
line write is a plain WRITE with byte masks. Otherwise the line write becomes a
4-beat READ, a merge of ``(old & ~mask) | (new & mask)`` on the enabled bytes,
and a 4-beat WRITE to the same open row.

The clear engine writes the 64-bit color over a rectangle given by base, width
and pitch in 64-bit words and height in lines. It issues consecutive BL4 WRITE
commands along each SDRAM row, masks the words of a burst that lie outside the
rectangle, and opens the next bank while the current row is still written. The
clear writes the rectangle line by line from its first line, each line from its
lowest address. The bit mask does not apply to a clear. A clear starts from a
ring register write into the core domain, which reaches memory only as a clear
marker in the pipeline queue.

A clear is done when its last burst has left the command queue, and a clear
with an empty rectangle when its marker leaves the pipeline queue. A clear
marker at the queue head waits until the clear before it is done, so the bursts
still queued belong to one clear. The memory side counts finished clears and sends
the count to the core in Gray code through a synchronizer. The core counts the
clear markers it pushes into the pipeline queue, and ``STATUS.clear`` is 1 while
a clear waits in the marker queue or the two counts differ. The counts have
five bits, more than the nine clears that can be past the marker queue (eight
pipeline queue entries and the running clear). Both counts and the core's copy
are cleared with the FIFO pointers in every link round, which discards the
queued clears and stops a running one, and the status bit is 0 while the core
side is out of RUN.

Resets
------

Each domain has its own asynchronous active-low reset (``rst_core_n``,
``rst_mem_n``, ``rst_ring_n``), asserted at once and released through a
synchronizer in its domain. A register lives in the domain that uses it and
resets with it. No port accepts a transfer while the logic behind it, or the far
side of its crossing, is in reset.

Link controller
~~~~~~~~~~~~~~~

Raw and synchronized resets never clear a flop that another domain reads.
Instead, each pair of domains has a link controller with a master side and a
slave side. The pairs are core and mem (master core), ring and core (master
ring) and ring and mem (master ring). The pointer flops of the FIFOs, their
synchronized copies, and the toggles and held buses of the register handshakes
have no asynchronous reset. The controller clears them synchronously, and only
while the other side is held.

Each side steps around a cycle of four states and sends its state to the other
side as a 2-bit Gray code through one 2-bit synchronizer. Exactly one bit
changes per step, so the receiver never sees a state that was not sent.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Master state
     - Code
     - Leaves when
   * - RUN
     - 00
     - its own reset is active, or the slave is seen outside RUN (to HOLD)
   * - HOLD
     - 01
     - the slave is seen in HELD (to CLEARED)
   * - CLEARED
     - 11
     - one cycle has passed, in which its pointers are cleared (to RELEASE)
   * - RELEASE
     - 10
     - its own reset is released and the slave is seen in RUN or WAIT (to
       RUN)

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Slave state
     - Code
     - Leaves when
   * - RUN
     - 00
     - its own reset is active, or the master is seen in HOLD or CLEARED (to
       WAIT)
   * - WAIT
     - 01
     - the master is seen in HOLD or CLEARED (to HELD)
   * - HELD
     - 11
     - the master is seen in RELEASE (to LEAVE); its pointers are cleared here
   * - LEAVE
     - 10
     - its own reset is released (to RUN)

A master that leaves RELEASE on seeing WAIT goes back to HOLD at once, so the two
cycles stay in step when the slave is reset again right after a round. Each side
pushes or pops only in RUN and out of reset, and the master also only while it
sees the slave in RUN. Each side holds its copies of the other side's pointers
at 0 outside RUN.

A reset of one domain acts only through these steps. The state flops and the
code synchronizers are reset only while both domains are in reset, by a link
reset that asserts when both raw resets are low and is released through each
side's own reset synchronizer. Power-up always has both resets low, so every
flop is defined after it. Both halves of every FIFO come back empty together, no
pointer changes while its reader runs, and no request or toggle from before a
reset replays. The Murphi message model proves these rules with arbitrary
synchronizer delays, and found the counterexamples against an earlier rule set
that are listed in the design review table.

After every round the combining buffer pushes a MASK marker with the committed
bit mask ahead of any write, because either reset returns one of the two copies
of the mask to all ones. Core ports open only when the core side is in RUN and
its copy of the memory side's initialized flag, held at 0 outside RUN, is set.

A reset at a transfer
~~~~~~~~~~~~~~~~~~~~~

A reset asserts at any time, so it can meet the edge at which its domain pushes
a FIFO word or holds a register access for the other domain. The push and issue
enables depend on the synchronized reset and on flops that the reset clears, so
they change inside the sampling window of the flops they drive. Each of those
flops may keep its old value or take the new one, and the word, the binary
write pointer or the held bus may be left half written. The message model
treats a push as one step and does not show this.

The other domain never reads such a flop. A FIFO loads its Gray write pointer
from the binary pointer a cycle after the word, and only while ``wr_run`` is
high. A register handshake toggles its request a cycle after it holds the bus,
and its acknowledge a cycle after it holds the read data, each only while its
side runs (``ring_run``, ``target_run``). These run flags fall with the reset
itself. The table follows a push from the last clean edge to the round.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Writer's edge
     - Word and binary pointer
     - Gray pointer that the reader sees
   * - last edge before the reset
     - written whole
     - covers the words written before this edge
   * - edge that the reset meets
     - may be half written
     - its old value, or one Gray step that covers the word of the previous
       edge, because its inputs were settled and ``wr_run`` alone changes
   * - later edges
     - unchanged, since ``wr_run`` is low
     - held, since ``wr_run`` is low
   * - CLEARED or HELD
     - cleared
     - cleared while the reader is stopped

A word caught at the reset edge is therefore discarded whole by the round, and
the reader sees no pointer move over it. The request and acknowledge toggles
follow the same table, with the held bus or read data in place of the word. A
reset of the reader at its pop edge can leave its read pointer half written.
The running writer then sees more or less room than there is, and may
overwrite words that the reader would never read, because the round discards
them all. A reset release cannot meet a transfer, because the run flags rise
only after the round. The link benches race each reset against these edges.

One domain in reset
~~~~~~~~~~~~~~~~~~~

``rst_core_n``
   All core-domain state is lost, including unwritten combining lines and
   buffered read data, and the core registers return to their reset values.
   The memory side sees the link leave RUN. It completes the SDRAM command in
   progress from data it has already staged, discards queued core requests,
   staged partial lines and read data for the core, returns its active bit mask
   to all ones, and keeps refreshing. SDRAM contents, the memory registers and
   the microcode are kept.

``rst_mem_n``
   The sequencer drives deselect, forgets open rows and restarts with the
   initialization sequence. The memory registers and the microcode return to
   their reset contents. The core side sees the link leave RUN and discards its
   queued requests, combining lines, outstanding reservations and buffered read
   data. The core notices the reset when its link side leaves RUN, within one
   ``clk_mem`` cycle and four ``clk_core`` cycles after ``rst_mem_n`` falls.
   Writes and reads accepted before then may be lost, whole lines at a time,
   and a read in flight may still be answered with correct data until then,
   never afterwards. Core registers are kept. SDRAM contents survive a reset
   that, with the initialization, stays within the refresh margin derived
   below.

``rst_ring_n``
   Only the ring node and its handshakes are reset. A register access whose
   handshake has not completed is carried out or dropped, whole, so no register
   is ever half written. Every register keeps its value.

What each port shows during and after each reset, and when it reopens, is
tabled in the interface document (Kairouan-FBC ports and registers, section
Resets).

Floorplan
---------

The outline is 6:1 and is sized for 45% starting utilization (cells, taps and
macros over the core) from the measured cell area of the frozen RTL after the
scan swap. To redo it for a new netlist, replace the cell area in the first
row and follow the steps down. The floorplan step prints the same derivation
for the netlist that it reads (``derived outline`` in its log).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - cell area after synthesis and the scan swap
     - 0.600 mm² (35,942 cells)
   * - macro area
     - 5 × 479.78 × 397.5 + 455.3 × 446.46 + 2 × 683.1 × 416.54 um² = 1.726 mm²
   * - taps every 14 um
     - 1.1% of the core
   * - core area
     - (0.600 + 1.726) / (0.45 − 0.011) = 5.298 mm²
   * - core height h at a 6:1 die, with margins of 10.12 um (22 sites) and
       10.88 um (4 rows)
     - (6 h + 110.32) × h = 5.298 mm², so h = 930.6 um, 342 rows of 2.72 um,
       930.24 um
   * - core width
     - 5.298 mm² / 930.24 um = 5695.6 um, 12,382 sites of 0.46 um, 5695.72 um
   * - die
     - 5715.96 × 952.00 um, 5.442 mm², 6.004:1
   * - macro row width
     - 5 × 479.78 + 455.3 + 2 × 683.1 = 4,220 um
   * - channels
     - 120, 80, 120, 160, 100, 100 and 80 um, 760 um
   * - left for the two ends
     - 5,696 − 4,980 = 716 um, about 529 um west and 187 um east, since the
       160 um channel is centred on the die
   * - strip height beside the mask macro
     - (930.24 − 446.5) / 2 = 242 um, 88 rows
   * - strip height beside a 32x256 macro
     - (930.24 − 397.5) / 2 = 266 um

The eight macros stand in one row across the middle of the core height, because
their two ports lie on opposite edges. From west to east they are the host
buffer, the two pipeline return macros, combining data, combining masks,
combining data, and the two display prefetch macros. Channels between macros are
at least 60 um wide. The channel of at least 100 um near mid-die carries the core
clock trunk and the north-south control signals.

Cells take only about 17% of the area outside the macros (0.6 of 3.6 mm²), so
the strips are limited by wire length along the block rather than by density.
Macros obstruct met1 to met4 over their whole area, so signals and supplies
cross the row only in the channels and at the ends.

The north strip holds the client side of the core domain: the pipeline ports,
the tag CAM and the buffer drains, with host and display logic at their ends.
The south strip holds the core halves of the FIFOs, eviction and fill logic,
and, in its middle third opposite the PHY pins, the memory domain. The ring node
sits at the west end.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Pins
     - Count
     - Span
   * - north
     - ``pipe_*``
     - 194
     - middle half, 2.86 mm
   * - south
     - ``dfi_*``
     - 159
     - middle third, 1.91 mm
   * - south
     - ``clk_core``, ``clk_mem``, ``clk_ring``, ``scan_clk`` and the three
       resets
     - 7
     - mid-edge
   * - west
     - ``host_*``, ``ring_*``, ``scan_*`` except ``scan_clk``
     - 105
     - 0.952 mm
   * - east
     - ``disp_*``
     - 67
     - 0.952 mm

Floorplan, pin and macro placement are scripts that find objects by query.

Clock trees
-----------

Both clock controllers sit at south mid-edge next to the clock pins. Each holds
a glitch-free mux between its functional clock and ``scan_clk``, built from two
kit clock gates whose enables are cross-coupled through synchronizers, and the
capture pulse gate. The controllers' own flops run on the raw functional clock
or on ``scan_clk``. After each controller there is one tree per domain, the same
in every mode.

The ``clk_core`` tree runs a trunk north through the central channel and spines
east and west in both strips. It reaches every SRAM. One root buffer for each
strip sits beside the controller; each spine driver at the trunk serves up to
four taps, and a spine that reaches more than 1500 um from the trunk gets a
relay buffer halfway to its farthest tap. The trunk runs on met4 and the spines
on met3, both at single width and double spacing. The ``clk_mem`` tree is built
the same way over the registers of the memory domain. ``clk_ring`` and
``scan_clk`` reach the west end and the three muxes.

The clock gates, merge gates, register buffers and root buffers of both
controllers are fixed in the first four rows over the clock pins, and each
controller's registers and the gates between them are placed beside them. For
each fast domain, in every mode and corner, skew is at most 0.6 ns and insertion
delay at most 4.0 ns from the clock pin, controller included, and the block
holds its insertion delay to 3.80 ns. The project's own script measures both and
splits the latest and earliest clock path of each domain by stage.

Crossings
~~~~~~~~~

Every crossing goes through a two-flop synchronizer wrapper, a Gray-coded FIFO
pointer or clear count, or a held bus qualified by a synchronized toggle. Every
crossing path carries a maximum delay that ignores clock latency and has no hold
check. No clock groups are declared between functional clocks. A Gray bus is
bounded at 8.0 ns and a held bus or toggle at 10.0 ns, as derived below.

Power grid
----------

The grid uses met1 rails under the cells, met4 straps over both strips and in
the channels, and horizontal met5 straps across the whole block. The macros'
supply rings lie inside an obstruction band on met1 to met4 and can be reached
only by via4 from met5. The met5 straps are therefore the chip grid's own straps
over this block, drawn at the pitch, width and offset that the integration notes
give, and they are the block's supply pins. met5 carries nothing else, and every
signal stays on met1 to met4.

The static drop is at most 3% of the supply on each rail, counting 8 mW for each
SRAM. The chip's grid above this block has its own share of the drop, since
the drops of the two levels add.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement. There are eight chains, each within one clock
domain, balanced by flop count: about five in ``clk_core``, two in ``clk_mem``
and one in ``clk_ring``. Since no chain crosses domains, no lockup latch is
needed. No chain ends on a synchronizer's first stage, and the controllers' own
flops stay out of the chains. Clock gates are the kit's ``sdlclkp`` behind a
wrapper, with the test enable on ``scan_en``.

Power
-----

Release 1.1's workload power is 179.6 mW (run 17). Of the standard cells'
90 mW, the 13,125 registers take 54.1 mW and the clock trees 30.2 mW, against
about 6 mW in the combinational cells, so nearly all of it is clocking. Run 19
breaks it down by cell kind and unit, and measures from the workload how often
each register bank loads. The SRAMs' typical views charge 9.59 pJ for every
clock edge whatever ``csb`` is, so their 25.6 mW is all clock, whether a port is
selected or not.

Gated registers
~~~~~~~~~~~~~~~

A register bank is gated where its words load in few cycles and a word has at
least eight flops, so that one gate serves many flops. The RTL gives each word
one gate, since one enable loads it. Each gate is the kit's ``sdlclkp_4``
behind the wrapper ``fbc_clock_gate``, with its test enable on ``scan_en``.
The enable is the condition under which the word loads today, so the gated
word loads in exactly the cycles in which it loaded before, and any enable
inside the word that covers only some of its bits stays as a hold mux. The
placement step splits each gate into copies with the same enable, each driving
at most 8 clock pins within 100 um (section Trees through the gates). The
table counts the gates of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 12 16

   * - Bank
     - Enable of one gate
     - Gates
     - Flops a gate
     - Run 17 power (mW)
   * - read return queue storage
     - push at that write index
     - 32
     - 66
     - 10.70
   * - write data queue storage
     - push at that write index
     - 16
     - 72
     - 4.27
   * - host queue storage
     - push at that write index
     - 8
     - 95
     - 2.81
   * - pipeline queue storage
     - push at that write index
     - 8
     - 23
     - 0.68
   * - display queue storage
     - push at that write index
     - 4
     - 21
     - 0.31
   * - microcode store
     - ring write to that word
     - 64
     - 16
     - 4.72
   * - combining line tags
     - allocation of that slot
     - 32
     - 21
     - 2.48
   * - combining line masks
     - allocation of, write to or eviction of that slot
     - 32
     - 32
     - 3.79
   * - merge line buffer
     - fill or merge of that beat
     - 8
     - 64
     - 2.53
   * - read buffer drains, hold words
     - store at that hold index
     - 12
     - 64 (display, pipeline) or 32 (host)
     - 2.43
   * - SRAM read captures, port 1
     - read completing on that port
     - 8
     - 32, or 8 for the mask macro
     - 1.2
   * - total
     -
     - 224
     - 8,396 flops
     - 35.9

The other 4,729 registers stay on free clocks. They are the state machines,
pointers and counters, the synchronizers and the link and reset flops (which
must sample in every cycle), the pipeline and PHY stages that load in most
cycles, the clock controllers' own flops, and banks narrower than eight flops,
where a gate costs about what it saves.

The microcode store resets its words asynchronously to the program, so a reset
reloads them without a clock edge, gated or not.

SRAM clocks
~~~~~~~~~~~

Each SRAM port's clock pin is gated by that port's select inside the SRAM
wrapper, one gate for ``clk0`` and one for ``clk1`` of each of the eight
macros, 16 gates. A deselected edge does nothing in the macro, since it
registers ``csb`` high and neither reads nor writes, so leaving it out changes
no stored data. The gate latches its enable while the clock is low and passes
the whole high phase and the falling edge of a selected cycle, so every access
ends as it did. Between accesses the clock rests low, in the macro's precharge
phase, which is where it rests between any two edges. No simulation of the
macro's transistors checks that rest, since the kit's models are behavioural. The read outputs then hold their last value in place of going
unknown after each edge, and the wrapper's capture register loads only in the
cycle in which a read completes, as before. The select is still driven to the
macro, so each port keeps its own ``csb`` setup and hold checks.

Test and reset
~~~~~~~~~~~~~~

In shift mode ``scan_en`` is 1 and every gate passes its clock, so every
chain shifts through every register. In capture mode ``scan_en`` is 0 and a
gate passes the launch and capture pulses only if its enable, computed from
the shifted-in state, is 1 at each pulse, as in functional use. The gates'
latches are not in the chains and are observed through the registers they
clock.

Every enable is a function of registers that a reset clears: a queue's push
needs its side's ``run`` flag, a ring write needs a ring frame, and a slot
allocation, a merge and a drain store need a valid request. The ``run`` flag
falls at once with its own side's reset and a few cycles after the far side's
(section Link controller), so a queue gate can still open in those cycles. The
words it then loads are dropped by the link's reset round, as they were before
gating. While either domain of a queue is in reset its ``run`` flags stay low,
so a reset of ``rst_mem_n`` alone closes the memory side's gates and, within
those cycles, the core side's queue gates too. Each enable puts its ``run`` or
valid term last, so that it is known as soon as the reset is. At a crossing, the queue storage is written on the writer's clock
through gates of the writer's domain and read through the read mux as before.
A word still changes only in the cycle of its push, so the qualified crossing
argument (section Crossings) holds unchanged. The four-state check requires
every gate enable to be known after each reset.

Trees through the gates
~~~~~~~~~~~~~~~~~~~~~~~

After global placement a script splits each gate's clock pins into groups of
at most 8 pins within 100 um (width plus height), gives each further group a
copy of the gate with the same clock, enable and test enable, and places every
gate at the centroid of its group. A queue's storage is laid out by bit, so a
word can spread over half the die, and a single gate would need a tree of its
own as long as a spine. A group of 8 pins stays under the 25 fF that a
``sdlclkp_4`` drives alone within sign-off's 150 ps of clock slew at the
typical corner, so no word needs a buffer behind its gate. Groups of 10 within
120 um reached 160 ps once routed (run 25). The 224 gates of the netlist with
registers behind them become 1,781 copies (run 26), about five clock pins each,
besides the 16 gates of the SRAM port clocks.

The tree step cuts each side of each strip into squares of 300 um and gives
the gates of a square taps of their own, of at most 24 gates, which drive the
gates' clock pins directly. A gate then stands where a leaf buffer stands on a
register tap, and its registers are clocked a gate delay after the gate's
clock pin. The tree step balances every tap, of registers or of gates, at its
latest register, and pads the early taps by whole stages. Groups of 32 pins
with a ``clkbuf_16`` behind the gate were 0.2 ns later than a tap's tree, and
balancing took the core tree to 3.94 ns (run 23). With groups of 8, the
latest core register sits behind a gate and is clocked at 3.725 ns in shift
mode at ss, within the block's 3.80 ns, with 0.394 ns of skew (run 26). The
project's clock check measures the registers behind the gates among the rest.

A gate's clock pin is clocked about one buffer level before the registers it
clocks, so an enable launched by a free register at the leaf arrives about
0.4 ns later against the gate than against a register. The gate's latch closes
at the rising edge, so the enable must settle before it. The enables are a
push (a compare of Gray pointers after the synchronizer, then the full flag)
and a four to six bit decode, about 3 ns at ss, within 13.3 and 10 ns less the
0.4 ns of early clock and the uncertainty. Sign-off checks them as clock gating
checks in every mode and corner. The microcode store's enables decode the
memory side's copy of a ring write, after its synchronized toggle, so no
crossing ends at a gate. The sequencer's decision reads the microcode words,
which are now launched up to a gate delay later, out of the 1.1 ns left in
that path (section Sequencer decision). The gated registers are clocked up to one gate
delay after the free ones, so paths into them gain setup and lose hold, which
the flow repairs at ff, and paths out of them lose setup. The SRAM clock pins
come a gate delay after the registers that drive their address, data and
select, so their hold at ff rests on the SRAMs' typical views and is an
estimate. The flow repairs it with 50 ps of margin beyond the other pins'.

Expected savings
~~~~~~~~~~~~~~~~

From run 17's breakdown: the gated banks take 35.9 mW, of which about 1.5 mW
remains (their loads, the data pins and leakage), less the gates' own
1.2 mW. The taps' trees lose about two thirds of their sinks, which should save
about a third of the 30.2 mW of the trees. The SRAM clocks save their power in
every cycle in which a port is not selected, about 15 mW at the selects that
run 19 measures. That is about 55 mW in all, against the 24.6 mW that bring
the workload to release 2.0's 155.0 mW. In the idle period every gate is closed,
so the gated banks and all SRAM clocks stop, which leaves the free registers,
the trees above the gates, the gates and leakage, about 40% of release 1.1's
idle power by the method below.

Run 26 measured 114.84 mW in the workload, 64.8 mW below release 1.1: 35.3 mW
from the registers, 10.4 mW from the trees and 23.2 mW from the SRAM clocks,
less 4.3 mW in the gates, whose 1,781 copies take the trees' place at the
leaves. Its idle power is 45.0 mW, 40% of release 1.1's.

Idle power
~~~~~~~~~~

Idle power is measured the same way on both releases' routed databases. The
final netlist is simulated through its resets and the SDRAM initialization,
and then over an idle period with no port traffic, display refresh stopped,
and the refresh and row-open timers counting. The power tool reads the
activity of that period with the extracted wires at the typical corner. The
figure counts the cells and the SRAMs' typical views. It leaves out the 8 mW
that sign-off adds for each SRAM to the workload power, because that fixed
allowance does not follow activity and would hide half of the idle figure
from any change in the design. The project's measurement also prints the
figure with the 64 mW added.

Spare cells
-----------

Spare cells let a later fix be made in metal alone. They stand in clusters of
the same mix, because a fix near any register may need a gate of any kind and
possibly a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``inv_2``
     - 2
     - polarity and buffering
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - any two-input function with the inverters
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - a gate more on a path without adding a level
   * - ``mux2_2``
     - 1
     - a select or a hold loop
   * - ``buf_4``
     - 1
     - a long or loaded net
   * - ``dfrtp_2``
     - 2
     - a register bit with a reset
   * - ``conb_1``
     - 2
     - the ties for the cluster's inputs

A cluster covers about 160 um². Its inputs are tied low through two
``conb_1``, one for the 20 inputs of the gates and one for the 6 of the
flops. The flops' reset and clock are tied low too, so they stay
cleared and are no clock sink for the tree builder. With every input constant,
no timing path starts or ends at a spare. Outputs are left open, and the cells
are fixed, kept from repair and outside the scan chains.

A fix is routed on met1 to met4, so distances are Manhattan. A fix routed
250 um adds about 50 fF and 0.25 ns at ss, which a control path of 13.3 ns
takes, so every point of the logic area, the core outside the macros and their
halos, must lie within 250 um of a cluster. A strip is 242 to 266 um high, so
one line of clusters along its middle, 200 um apart, is within 100 + 133 =
233 um of every point of the strip. Along 5,696 um that is 29 clusters a strip.

The rest of the logic area lies between the strips' two lines, which stand
about 700 um apart, so a point there can be 350 um from both. It takes a third
line along the core's middle wherever there is room for cells on it:

- The ends beyond the macro row are the core's full height, 518 um wide in the
  west and 176 um in the east up to the row's halo. Their middle line has a
  cluster every 100 um on the strips' grid, five in the west and two in the
  east. A point between the lines is then within 50 + 175 = 225 um of a
  cluster, and the corners beside the row's halo within 246 um.
- The seven channels between the macros, 80 to 160 um wide, hold logic
  (about 300 cells in the 80 um channel between the display prefetch macros).
  Each takes one cluster at its middle, within 70 + 175 = 245 um of every
  point of the channel outside the halos.

That is 72 clusters, 1,008 cells and about 11,500 um², 0.2% of the core. The
script finds a free spot near each target point by query of rows, macros,
halos, hard blockages and cells placed so far. The channels' soft blockages
only keep global placement out, so spares may stand under them. The
integration notes list where the clusters are.

Sizes and margins
-----------------

All figures are at ss, 1.60 V, 100 C unless stated.

Port budgets
~~~~~~~~~~~~

Every port is registered next to its pins. Port delays count from the mean
clock arrival at the port registers. Drivers are ``sky130_fd_sc_hd__buf_2`` and
loads are 15 fF. The budget is what is left inside the block between the
register and the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 32

   * - Port
     - External delay
     - Budget
     - Result
   * - ``pipe_*``
     - 5.3 ns
     - 13.333 − 5.3 − 0.4
     - 7.6 ns
   * - ``disp_*``
     - 6.0 ns
     - 13.333 − 6.0 − 0.4
     - 6.9 ns
   * - ``host_*``
     - 7.3 ns
     - 13.333 − 7.3 − 0.4
     - 5.6 ns
   * - ``dfi_*``
     - 5.0 ns
     - 10.0 − 5.0 − 0.3
     - 4.7 ns
   * - ``ring_*``
     - 16 ns
     - 40 − 16 − 1.0
     - 23 ns
   * - ``scan_*``
     - 25 ns
     - 50 − 25 − 1.0
     - 24 ns

The host budget is the tightest on the core clock, and the host pins sit on the
west edge close to their registers at the west end.

SRAM read path
~~~~~~~~~~~~~~

Read data leaves the macro after the falling edge of ``clk_core`` and is
registered at the next rising edge. The slowest macro (32x512) gives data
0.529 ns after the falling edge in its typical view, 0.58 ns with the 10% derate.
With about 0.2 ns of setup, the path from macro pin to register has
6.667 − 0.4 − 0.58 − 0.2 = 5.5 ns. This is an estimate, since the macros have no
slow-corner view.

Sequencer decision
~~~~~~~~~~~~~~~~~~

The decision takes registered flags and sets the decision register in one
memory cycle. 10.0 ns less 0.3 ns of uncertainty and about 0.3 ns of setup leaves
9.4 ns, and the 5% late derate brings that to 9.4 / 1.05 = 8.9 ns of logic and
wire delay. The path from a request at the head of the command queue to its
command at the PHY port is three cycles (decision, command and port registers)
against a limit of four.

Crossing bounds
~~~~~~~~~~~~~~~

All bits of one Gray pointer step must arrive within one ``clk_mem`` period, the
fastest receiver, so that a receiver never samples a code two steps ahead. Less
0.6 ns of launch skew, 0.6 ns of capture skew and 0.3 ns of uncertainty, that is
10.0 − 0.6 − 0.6 − 0.3 = 8.5 ns, rounded down to 8.0 ns. A held bus is stable for
at least two receiver cycles before its toggle is seen, so it and its toggle are
bounded at one ``clk_mem`` period, 10.0 ns, which is also the limits' ceiling.

FIFO depths
~~~~~~~~~~~

A push is seen by the reader within one writer cycle and three reader cycles (the
8.0 ns crossing fits inside the first synchronizer cycle). A pop is seen by the
writer likewise. A writer therefore learns of a freed entry about four writer
and five reader cycles after its push, 4 × 13.333 + 5 × 10 = 103 ns for the
core-to-memory FIFOs and 4 × 10 + 5 × 13.333 = 107 ns for the read return. Each
depth covers that round trip at the rate of its stream, with the staging that
the stream needs.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - FIFO
     - Depth
     - Derivation
   * - pipeline queue
     - 8
     - The memory side takes at most one entry per burst of 4 cycles, so a round
       trip of 103 ns drains 103 / 40 ≈ 3 entries. Keeping the sequencer's four
       look-ahead entries supplied across it needs 4 + 3 = 7.
   * - write data
     - 16
     - Evictions push one word per core cycle. A staged line (4 words) plus the
       words pushed in one round trip (103 / 13.333 ≈ 8) make 12. With 16 the
       combining buffer can start an eviction (it waits for 4 free words) while
       three lines are in flight.
   * - host queue
     - 8
     - Host beats arrive one per two core cycles. A staged line (4 beats) plus
       103 / 26.7 ≈ 4 beats in a round trip make 8.
   * - display queue
     - 4
     - A display line is delivered every 4 / 0.75 = 5.3 memory cycles at the
       return FIFO's drain rate, so 103 / 53 ≈ 2 requests are in flight, plus
       the head and one look-ahead entry.
   * - read return
     - 32
     - A READ's four words of space are reserved when it enters the command
       queue. They come back only after the decision and command registers (3
       cycles), the CAS latency and PHY (5 cycles), capture and push (2
       cycles), the crossing to the core (about 4 cycles), the drain of four
       words at one a core cycle (about 5 cycles) and the crossing of the read
       pointer back (3 cycles), about 25 memory cycles in all. Keeping the drain
       at 0.75 words a memory cycle needs 0.75 × 25 ≈ 19 words in flight plus
       the burst being reserved, so the depth is 32. With 16, a display slice
       carried data in only 56% of its cycles and the display ran dry during a
       clear.

Refresh
~~~~~~~

Every row must be refreshed within the part's refresh period, 64 ms for the
part first planned (6,400,000 memory cycles) and 32 ms for the part that the
chip now uses at the top of its temperature range (3,200,000 cycles). Each
REFRESH covers one row in every bank, so a row is refreshed once in 4096
refreshes. A refresh may be owed for up to ``REFRESH_POSTPONE`` intervals and
then waits for the preemption latency L, the burst in progress plus a precharge
of all banks, which is at most 30 cycles. With a refresh period of P memory
cycles the bound is

   (4096 + ``REFRESH_POSTPONE``) × ``REFRESH_INTERVAL`` + 30 ≤ P

The configuration master writes ``REFRESH_INTERVAL`` only once the SDRAM is
initialized and in use, so the reset value must meet the bound of the part on
its own. Release 1.0 resets the interval to 1500, for the 64 ms part. Release
1.1 resets it to 750, for the 32 ms part.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Result
   * - 32 ms part, release 1.1 reset values (8 and 750)
     - 4104 × 750 + 30 = 3,078,030 cycles, a margin of 121,970 cycles (1.22 ms)
   * - 32 ms part, largest ``REFRESH_INTERVAL`` with ``REFRESH_POSTPONE`` at 0, 8, 15
     - 781, 779, 778
   * - 32 ms part, largest ``REFRESH_POSTPONE`` with ``REFRESH_INTERVAL`` at 750
     - 170, so every value of the 4-bit register holds
   * - 32 ms part, release 1.0 reset values (8 and 1500)
     - 6,156,030 cycles, 2,956,030 cycles (29.6 ms) over the bound
   * - 64 ms part, release 1.0 reset values (8 and 1500)
     - 4104 × 1500 + 30 = 6,156,030 cycles, a margin of 243,970 cycles (2.44 ms)
   * - 64 ms part, largest ``REFRESH_INTERVAL`` with ``REFRESH_POSTPONE`` at 0, 8, 15
     - 1562, 1559, 1556
   * - 64 ms part, largest ``REFRESH_POSTPONE`` with ``REFRESH_INTERVAL`` at 1500
     - 170, so every value of the 4-bit register holds

A ``REFRESH_INTERVAL`` of 778 or less is safe for any postponement with the
32 ms part, and 1556 or less with the 64 ms part.

The interval also has a lower bound, below which refresh can leave the slices
no room to make progress. A refresh requested before the head of a slice has
issued its first READ or WRITE takes the head's place, and its precharge of all
banks closes the row that the head has just opened. Each interval must
therefore hold the preemption latency L, the REFRESH with ``T_RFC``, and the
next burst's ACT, ``T_RCD`` and the head-to-port path of its column command,
which the requirements limit to 4 cycles.

   ``REFRESH_INTERVAL`` ≥ L + ``T_RFC`` + ``T_RCD`` + 4 = 30 + 7 + 2 + 4 = 43 cycles

This holds for the reset timing values, and it rises by as much as you raise
``T_RFC`` or ``T_RCD``. At 43 cycles a row waits at most
4104 × 43 + 30 = 176,502 cycles between refreshes, far inside 3,200,000, so
retention is limited by the upper bound alone.
What the block does with a smaller value is given in Kairouan-FBC ports and
registers, section Requests that meet.

A ``rst_mem_n`` stops refreshes for its own length and the initialization, which
then pays back up to eight owed refreshes. With the release 1.1 reset values and
the 32 ms part, SDRAM contents survive a reset that lasts at most 121,900 memory
cycles (1.2 ms) including the 65-cycle initialization. With release 1.0 and the
64 ms part the figure is 243,900 cycles (2.4 ms).

Row-open limit
~~~~~~~~~~~~~~

tRAS(max) is 100 us, 10,000 memory cycles. The precharge follows the timer's
expiry within one burst and tWR, at most 20 cycles (a masked line write on a row
hit). A row is therefore open at most ``ROW_OPEN_LIMIT`` + 20 cycles. At the
reset value of 10,000 that is 10,020 cycles (100.2 us), 0.2 us more than
tRAS(max). The reset value therefore suits only a part whose tRAS(max) is at
least 100.2 us. For a part with tRAS(max) of exactly 100 us you set
``ROW_OPEN_LIMIT`` to 9,980 or less before traffic starts.

Display slices
~~~~~~~~~~~~~~

The display shows 1280 × 480 pixels of 32 bits at 60 Hz. That is
1280 × 480 × 60 × 4 = 147.5 MB/s, or 18.43 million 64-bit words a second, one word
every 54.25 ns or 0.184 words per memory cycle. The 4 KB prefetch buffer holds
512 words, which last 512 × 54.25 ns = 27.8 us.

The display's worst wait starts when its slice ends and lasts until its first
word of the next slice reaches the buffer. It is the two other slices, each of
which may run past its count to finish a staged line and then 20 cycles to
reach a burst boundary, 12 cycles in which the pipeline may keep its turn at
the choice, up to nine refreshes back to back (T_RP + 9 × T_RFC = 65 cycles),
and 20 cycles from the display's first command to its first word in the buffer.
Finishing a line takes at most its four beats, each waited for up to 12
cycles, and two cycles to be accepted, 54 cycles in all. A slice that runs on
past its count because no other source had a request allocates nothing from
the cycle of the display's request on, so it ends within the same 54 + 20
cycles of that request.

   ``SLICE_PIPE`` + ``SLICE_HOST`` + 2 × (54 + 20) + 12 + 65 + 20 = 512 + 128 + 245 = 885 cycles = 8.85 us

The wait is 32% of the 27.8 us that the buffer holds. The buffer must also be
refilled each round. Pipeline beats arrive one per core cycle, so a pipeline
slice finishes its line within 6 cycles of its count, and host beats one per
two core cycles, so a host slice finishes within 12. A round at the reset
values then lasts at most 512 + 128 + 256 + 6 + 12 + 3 × 20 + 2 × 12 = 998
cycles plus refresh, which takes 9 cycles in every 1500 on average, about 1,004
cycles in all. The display consumes 1,004 × 0.184 = 185 words in that time, and
its 256-cycle slice delivers 256 × 0.75 = 192 words at the return FIFO's drain
rate. The slice is thus 4% ahead when all three ports are saturated, and it
ends early once the buffer is full. A round in which both other slices run to
54 cycles past their counts lasts about 1,095 cycles, and the display falls 10
words behind in it, which the 512-word buffer can absorb for 50 such rounds in
a row. A display or pipeline slice whose head waits for return space
keeps its slice for up to 12 cycles, because space comes back at the drain rate
within a few cycles. The host gives up its slice at once.

After a ``disp_frame`` the buffer starts empty and fills in 512 / 192 ≈ 3 rounds,
about 29 us, while the display is still in vertical blanking.

Clear bandwidth
~~~~~~~~~~~~~~~

A full-screen clear of 1280 × 480 pixels of 32 bits has width and pitch of 640
words, so it is one contiguous block of 307,200 words, 600 SDRAM rows of 128
bursts. Each row change lands in the next bank, which was opened during the
current row, so a pipeline slice spent on the clear carries data in every cycle.
With the display running, each round holds the 512-cycle clear slice, the display
reads at 0.184 words per cycle, each costing 1 / 0.75 bus cycles at the drain
rate, about 9 cycles of read-write turnaround and row opening, and 0.7% for
refresh. Solving R = 512 + 0.2458 R + 9 + 0.0073 R gives R = 698 cycles, in which
512 + 0.184 × 698 = 641 cycles carry data, 92% against the target of 85%. The
host slice takes no time in this case. When host reads run during the clear, the
host slice ends as soon as its head is blocked by credits, so it costs little
more than its own beats.

Pipeline write throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

The write pipeline (port register, CAM lookup, macro write) takes one 64-bit
write per core cycle, 600 MB/s. Port 0 of the data and mask macros takes a write
every cycle, and the flop copy of the byte masks needs no read of the mask macro
(S4 in the design review). From an empty buffer the port therefore accepts every
write of a burst up to 32 lines of 4 words, 128 words in 1.71 us. Beyond that,
each write waits for a line that an eviction frees. Evictions drain one word
per core cycle through port 1, but on an open row the line WRITEs leave the PHY
port every 6 and 7 memory cycles in turn, where one write per core cycle needs
a line every 5.33. The port therefore does not keep its full rate on a
sustained stream of 64-bit writes, even with the whole bus, and takes a write
in about 82% of core cycles (81.98% in ``make write-rate``, run 37), and the
bench fails below 81.98%. A stream
of 32-bit halves fills a line in eight core cycles and keeps the full rate. In
a burst that starts from an empty buffer and opens at most ``WCB_LINES`` lines,
pipeline reads among the writes do not lower the rate, but each read that hits
an open line costs a line, because the writes to that line after the read open
it again. A sustained stream with reads that miss is slower, since each such
read moves a whole line over the bus that the writes use. A write that meets a
read of its own line in the read's lookup cycle opens a new line too, and waits
if no line is free.

Cell count
~~~~~~~~~~

The plan's size was 35,000 placed cells, from unit estimates that summed to about
24,000 before placement. The first synthesis replaced the estimates. Each unit
below was synthesized alone at the slow corner without port budgets, so the
figures show the split and are a little smaller than in the whole block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Estimated cells
     - Synthesized cells
   * - ``fbc_pipe_in``
     - 600
     - 661
   * - ``fbc_wcb`` at 48 lines
     - 6,000
     - 16,974
   * - ``fbc_read_bufs``
     - 2,000
     - 3,704
   * - ``fbc_display``
     - 600
     - 402
   * - ``fbc_host``
     - 500
     - 690
   * - ``fbc_core_regs``
     - part of 1,200
     - 665
   * - ``fbc_mem_side`` (arbiter, sequencer, microcode, merge and clear, PHY,
       registers)
     - 6,400
     - 11,132
   * - ``fbc_ring``
     - 1,400
     - 281

The combining buffer costs about 340 cells a line, not the planned 110. The flop
copy of every live line's byte mask (S4 in the design review) takes most of it.
The memory side is larger mainly because the 64-word microcode store is 1,024
flops with a reset value and a write enable each.

``WCB_LINES`` was then set within 32 to 64 to come nearest 35,000 placed cells.
The whole block synthesized to 39,975 cells at 32 lines, 45,384 at 48 and 50,191
at 64, so 32 lines were chosen. At 32 lines the block synthesizes to 35,305
cells and places to 44,812 (``placed_cells``, without taps and fill), with the
32-word read return FIFO. The count is still off at the end of the range, so the
planned size is corrected to 45,000 placed cells, and no logic was added or
removed to reach it. The limits' cell ceiling of 70,000 applies to synthesis
only.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay of each fast domain is budgeted at 1.1 ns for the
controller's mux and gate, 1.5 ns for the trunk and spines, and 0.9 ns for the
leaf levels. The sum of 3.5 ns leaves 0.5 ns against the 4.0 ns limit, and the
block holds itself to 3.80 ns. The core trunk and spines cover up to
0.9 + 2.8 = 3.7 mm from the pins at south mid-edge.

Every root, spine and relay buffer is a buf_16, which at ss adds about 1.0 ns
for each pF that it drives, while the resistance of a met3 or met4 wire costs
little beside that. The trunk and spines therefore run at single width and
double spacing, where a spine measures 0.19 fF/um against 0.27 fF/um at double
width. Each clock pin drives 15 fF of board load through a buf_2, so the gates
sit right over their pins and keep the wire on the pin short.

On the routed block of run 10 at ss in shift mode, the latest core register
that no padding delays is clocked at these times after the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Delay (ns)
     - Budget (ns)
   * - clock pin to gate, gate and merge gate
     - 0.90
     - 1.1
   * - root buffer, trunk, spine and relay
     - 1.59
     - 1.5
   * - leaf levels
     - 1.06
     - 0.9
   * - total
     - 3.55
     - 3.5

The trunk and spines still take a little more than their budget, and this tap's
leaves more than theirs, which the controller's margin only partly covers. The
latest register of all sits behind a tap that kept one stage of padding and is
clocked at 3.62 ns. Balancing lifts the early taps to the latest one, so skew
stays within 0.34 ns. In shift mode ``scan_clk``, which feeds both controllers
and the ring mux, adds 0.11 ns on the core tree and 0.03 ns on the memory tree.

IR drop
~~~~~~~

3% of the 1.8 V supply is 54 mV on each rail, at the workload's power in the
typical corner, and it is shared between this block and the chip's grid, since
their drops add. The chip's met5 grid meets the block's straps only at its west
and east edges, because the block obstructs met1 to met4 and nothing lies above
met5. Each strap is therefore fed at its two ends, and the drop is largest in
the middle of the block, 2.86 mm from either end.

The block takes half of the 3%, 27 mV, and leaves the other half to the chip's
grid up to the block's edges. Sign-off judges the block's drop with the two
ends of every strap as its sources, against that half. Each SRAM counts 8 mW,
4.4 mA, and all eight draw 35.6 mA through via4 from the met5 straps. On run
08's layout, with straps 3.2 um wide and fed so, the workload's 100 mA dropped
37 mV (2.05%) in the middle, so the straps are 6.4 um wide. A strap of met5 at 0.0285 ohm per square is
then about 25 ohm end to end, and the 16 power straps in parallel about 1.6
ohm, so a current spread evenly along them drops about I R / 8, 20 mV.

Release 1.1 reset value change
------------------------------

Release 1.1 changes only the reset value of ``REFRESH_INTERVAL``, from 1500 to
750 (section Refresh). It is made as an ECO on release 1.0's routed database,
so that everything else stays as signed off.

Registers
~~~~~~~~~

Two registers follow the reset value. The interval register itself changes in
six bits (1500 is 0x5DC and 750 is 0x2EE, bits 1, 4, 5, 8, 9 and 10). The
arbiter's refresh countdown is loaded with the interval less two, at reset as
after each tick, so it resets to 748 in place of 1498 (0x2EC against 0x5DA) and
changes in seven bits (1, 2, 4, 5, 8, 9 and 10). Thirteen flops change their
reset value, six from reset to set and seven from set to reset. Every one is a
scan flop with an asynchronous clear or preset, ``sdfrtp_1`` or ``sdfstp_1``.

Flop swap or inverter pair
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each changed flop is swapped for its twin with the other reset kind, on the
same reset net. An inverter pair around the flop (one on D, one on Q, so that
the stored value is the complement) was the other choice, and loses on every
count.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Concern
     - Swap
     - Inverter pair
   * - cells added
     - none; 13 resized
     - 26 inverters
   * - site space
     - ``sdfstp_1`` is 12.42 um wide against 11.50, two sites more. The
       placement padding left fill on both sides of every flop, and each of
       the six flops that become set flops has two to eight fill sites on its
       right, so it grows to the right in place
     - two ``inv_1`` need six sites beside the flop, more than the fill next
       to most of them, so neighbours would move
   * - setup and hold
     - the same data path, with the twin's own setup and clock-to-output
       times
     - an inverter delay on the counter's decrement path and on the
       register's read path, and one more on D
   * - scan chain
     - order and polarity unchanged, since SCD, SCE and Q keep their nets
     - either the chain inverts at the flop, or the next scan input must be
       rewired to the flop's own Q pin
   * - four-state check
     - Q takes the new value at reset
     - Q's inverter gives the new value one gate later
   * - equivalence
     - each register keeps its name and pairs with the new RTL, which proves
       its reset value directly
     - the register holds the complement, which the checker must find

The flops keep their names, which end in synthesis's mark of the release 1.0
reset kind (``$_DFF_PP0_`` on a flop that now presets, for instance).

Routing bounds
~~~~~~~~~~~~~~

Every pin of a swapped flop moves, so each net on one is routed again: 13 data
inputs, 13 outputs, 13 scan inputs, 4 scan-enable nets, 3 clock leaf nets and
5 reset nets, 51 in all, counted from release 1.0's netlist. Left to itself,
the detailed router also moves neighbours to clear its own violations: the
first ECO run changed 16 more nets, a clock trunk among them. The ECO stage
therefore holds every other net in the area, with its wires copied as fixed
special wires while the router runs. A net whose met1 or met2 wire covers a
moved pin (within 0.2 um) is left free, since it would shut the pin in. In
release 1.0's layout there are 60 such nets, so at most 111 nets change.
Nothing is added, removed or moved, and 13 cells are resized. These are the
ECO configuration's bounds.

Fill cells are taken out and put back by the flow's finishing step. Their names
follow their row and site, so only the fill beside the swapped flops changes,
and sign-off's placement comparison counts no fill.

Release 2.1 display underrun flag
---------------------------------

Release 2.1 adds ``STATUS.display_underrun`` (Kairouan-FBC interface,
section Display underrun flag). It is made on release 2.0's routed database in
metal alone: the logic uses spare cells, and no cell is added, removed, moved
or resized, fill cells included. The RTL change is a patch that make applies to
a copy of the sources. Release 3.0 takes the flag into the RTL and lays the
block out again, so this section applies to release 2.1's database alone,
which commit ``bf1cc85`` rebuilds with the scripts in ``eco/``.

Logic
~~~~~

The patch adds two registers to the core register unit, both on ``clk_core``
and the core domain's synchronized reset:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Next value
   * - ``underrun_armed``
     - enable & ~restart & (armed | disp_valid & disp_ready)
   * - ``display_underrun``
     - enable & ~restart & armed & disp_ready & ~disp_valid | flag &
       ~(write of ``CONTROL`` & data bit 3)

Here enable is ``DISP_CONTROL.enable``, restart is the display address
generator's restart (its frame pulse register, or ``running`` without
``running_before``), disp_valid is the port register and disp_ready the port.
``STATUS`` bit 5 reads the flag. Synthesis of the patched RTL maps each next
value into four gates (``nand3`` and ``nor3b`` ahead of a ``nand2b`` for the
flag, ``nand3`` and ``nand4`` ahead of a ``nand2`` for the watch) and the
clear into an ``o21ai`` with the flag on B1, and folds the flag into the read
multiplexer of ``acc_rdata[5]``. The spares offer two-input gates, so the ECO
splits the same terms:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Net
     - Function
   * - enabled_n, enabled
     - ~(enable & ~restart), and its inverse
   * - idle_or_transfer_n
     - ~(disp_valid & disp_ready | armed)
   * - armed_next
     - enabled & ~idle_or_transfer_n, through enabled_east_n at the port
   * - ready_armed_n, starved
     - ~(armed & disp_ready), and armed & disp_ready & ~disp_valid
   * - seen_n
     - ~(starved & enabled)
   * - write_data_n, clear, clear_n
     - ~(data bit 3), write of ``CONTROL`` & data bit 3, and its inverse
   * - kept_n, flag_next
     - ~(flag & clear_n), and ~(seen_n & kept_n)
   * - read_select_n, read_hit
     - ~(STATUS select & flag), and acc_valid & STATUS select & flag
   * - held, read_hold_n
     - the inverse of the old hold term, and ~(old hold | read_hit)

The read data flop ``acc_rdata[5]`` holds while no access is valid, through
an ``o21ai`` whose A2 is acc_valid inverted and whose B1 is a ``nand2`` of
that A2 and the flop's Q. The ECO leaves both gates where they are and gives
the ``o21ai`` a new B1, so that the flop also loads 1 on a read of ``STATUS``
while the flag is set:

   B1 = ~(~(~acc_valid & Q) | acc_valid & STATUS select & flag)

Nets by query
~~~~~~~~~~~~~

Every existing net that the logic reads is found in release 2.0's database by
query, never by its generated name. Two of them are found by function:
``scripts/eco_nets.py`` evaluates the routed netlist's cones over the named
registers that feed them and lists every net that carries the given function
or its inverse (``eco/queries.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Signal
     - Query
     - Net in release 2.0
   * - enable
     - Q of register ``u_core_regs.disp_enable``
     - ``u_core_regs.disp_enable``
   * - restart inverted
     - the net in the cone of ``u_display.column[0]`` that carries
       ~(frame_request | running & ~running_before), nearest
       ``acc_rdata[5]`` among those on met1 to met3
     - ``net4402``
   * - STATUS select
     - the net in the cone of ``acc_rdata[0]`` that carries
       acc_addr == 0x84
     - ``net9224``
   * - CONTROL write inverted
     - the one input shared by the gates in front of ``flush_request`` and
       ``misaligned_clear``
     - ``_21720_``
   * - data bit 3
     - Q of register ``u_core_access.acc_wdata[3]``
     - ``u_core_access.acc_wdata[3]``
   * - acc_valid inverted, old hold
     - A2 and B1 of the ``o21ai`` in front of ``acc_rdata[5]``
     - ``_04645_``, ``_04736_``
   * - disp_valid, disp_ready
     - the input of the port's output buffer, and the output of its input
       buffer
     - ``net10674``, ``net10349``
   * - clock
     - the ``clk_core`` leaf with a sink nearest the flop, among the 265
       nets that drive sinks alone and have no clock gate above them
     - ``clknet_leaf_3_clock_core_tap_north_east_39_net``,
       ``clknet_0_clock_core_tap_south_east_23_net``
   * - reset
     - the nearest reset net of a core domain register (core registers,
       display address generator, display read buffer)
     - ``net8377``, ``net11290``
   * - chain link
     - the scan input net of the nearest core domain register whose scan
       input comes straight from another flop's Q, on the flop's own clock
       leaf where there is one
     - ``net1535``, ``u_display.running_before``
   * - scan enable
     - the nearest scan enable net of a core domain scan flop
     - ``net932``, ``net688``

Every net that changes must have wires on met1 to met3 only, because the
router lays a changed net anew. A candidate with wires on met4 is passed over,
and the stage stops if a net that it changes has any.

Placement
~~~~~~~~~

The logic cannot stand in one place. ``disp_ready`` comes 6.0 ns into the
13.33 ns period, which leaves 7.33 ns at the port, and the ``CONTROL`` write
strobe comes out of the access logic by the core registers 10.7 ns after the
clock edge, 2,700 um from the port. A repeated wire on met1 to met3 takes
about 3.5 ns across that distance at ss (0.8 to 1.1 ns for each buffer and
600 to 800 um), so neither signal can cross and still reach a flop in time.
The watch and the armed flop therefore stand at the display port, the flag
flop halfway along, by the display address generator's frame register among
``clk_core`` sinks, and the clear and the read of ``STATUS`` by the core
registers. Each gate takes the nearest free spare of its kind to the point
that it serves: the port's input buffer, the frame register, the middle of the
``CONTROL`` strobe's loads (whose ``nand2_2`` driver had 0.46 ns of slew, and
1.07 ns once a gate 210 um away was added), and the drivers of the nets that
it reads.

A spare whose output pin has no point 0.2 um clear of other nets' met1 has no
room for a contact and stays unused: release 2.0 routed over the open
outputs, and the router cannot reach such a pin while the nets over it are
held. The test finds six such pins, three of them on tie cells, so three
``nor2_2`` of the 864 spare gates and flops stay unused.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Function
     - Spare cell
     - Reads
   * - idle_or_transfer_n
     - ``spare_north_28_a21oi_2_0``
     - disp_valid, disp_ready, armed
   * - enabled_east_n
     - ``spare_north_28_inv_2_0``
     - enabled, repeated
   * - armed_next
     - ``spare_north_28_nor2_2_0``
     - enabled_east_n, idle_or_transfer_n
   * - armed mux, flop
     - ``spare_north_28_mux2_2_0``, ``spare_north_28_dfrtp_2_0``
     - armed_next, chain link, scan enable
   * - ready_armed_n
     - ``spare_north_28_nand2_2_0``
     - armed, disp_ready
   * - starved
     - ``spare_north_28_nor2_2_1``
     - ready_armed_n, disp_valid
   * - seen_n
     - ``spare_south_20_nand2_2_0``
     - starved and enabled, repeated
   * - flag_next
     - ``spare_south_20_nand2_2_1``
     - seen_n, kept_n
   * - flag mux, flop
     - ``spare_south_20_mux2_2_0``, ``spare_south_20_dfrtp_2_0``
     - flag_next, chain link, scan enable
   * - kept_n
     - ``spare_channel_05_nand2_2_0``
     - flag, clear_n repeated
   * - write_data_n
     - ``spare_south_13_inv_2_1``
     - data bit 3
   * - clear
     - ``spare_south_15_nor2_2_0``
     - CONTROL write inverted, write_data_n
   * - clear_n
     - ``spare_south_15_inv_2_0``
     - clear
   * - enabled_n
     - ``spare_south_15_nand2_2_0``
     - enable, restart inverted repeated
   * - enabled
     - ``spare_south_15_inv_2_1``
     - enabled_n
   * - read_select_n
     - ``spare_south_14_nand2_2_0``
     - STATUS select, flag repeated
   * - read_hit
     - ``spare_south_13_nor2_2_1``
     - acc_valid inverted, read_select_n
   * - held
     - ``spare_south_13_inv_2_0``
     - old hold
   * - read_hold_n
     - ``spare_south_13_nor2_2_0``
     - held, read_hit, to B1 of the hold gate

Repeaters
~~~~~~~~~

A long net is repeated by a ``buf_4`` or by a pair of ``inv_2`` in one
cluster. The first repeater stands within 100 um of the driver where a
cluster is that near (within 300 or 450 um otherwise), so that no driver of
release 2.0 gets a long wire, and each later one gains at least 100 um
toward the load, up to 800 um for a ``buf_4`` and 500 um for a pair. The
stage placed 21 repeater cells:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Repeaters, driver first
   * - clear_n
     - ``buf_4`` in south_15 and south_19
   * - restart inverted
     - ``buf_4`` in south_17
   * - disp_valid
     - ``buf_4`` in north_27
   * - flag
     - ``buf_4`` in south_20 and south_16
   * - starved
     - ``buf_4`` in north_28, south_28, south_25 and south_22
   * - enabled
     - ``inv_2`` pair in south_16, ``buf_4`` in south_18
   * - enabled toward the port
     - ``inv_2`` pairs in south_18, south_20 and south_22, ``buf_4`` in
       south_24 and north_24

The ECO uses 42 spares in 16 clusters. The stage lists them in
``spares_used.txt`` among its results, and the integration notes give what is
left in each cluster.

Timing
~~~~~~

Every new path is register to register in ``clk_core`` apart from those from
``disp_ready``. The ECO stage's own timing after extraction, which reads the
same views as sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Endpoint
     - Worst start
     - Setup (ns)
     - Hold (ns)
   * - flag flop D
     - enable and restart, via the east
     - +1.96
     - +0.59
   * - armed flop D
     - ``disp_ready``
     - +1.80
     - +0.22
   * - ``acc_rdata[5]`` D
     - flag flop, repeated
     - +4.15
     - +0.61

Setup is at ss and hold at ff, in the functional and capture modes, with the
uncertainties of the clocks. Shift runs the same flops on ``scan_clk`` at
50 ns, and sign-off times the new scan links in shift at both corners.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The two flops are ``clk_core`` sinks on clock nets that drive only sinks and
lie below no clock gate, since the flag must sample every cycle. Each takes
the leaf with a sink nearest it: 173 um away for the armed flop and 152 um for
the flag flop. Both take the core domain's synchronized reset, the reset net
of a neighbouring core domain register. Each flop joins a ``clk_core`` chain
through its spare ``mux2`` (S on scan enable, A1 the chain link): the link
ahead of the nearest core domain register whose scan input comes straight from
a flop is cut, the flop's mux takes that link on A1, and the register's scan
input moves to the flop's Q. The flag flop cuts the link ahead of
``u_display.frame_request``, whose source is on the flop's own leaf, so the new
link has no skew to cover in hold, and the armed flop the link ahead of
``u_read_bufs.u_disp.u_drain.out_data[47]``. Both links are on chain 3, which
grows from 1,800 to 1,802 flops.

Cuts, layers and routing bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins leave four kinds of net: the spares' inputs leave their clusters' tie
nets, B1 of the hold gate leaves the old hold net, and the two scan inputs
leave the chain links that are cut. The changed nets are routed on met1 to
met3, with the contacts and vias up to via2. The spares' pins are on li1
already, so the masks that change are mcon, met1, via, met2, via2 and met3,
and the integration notes give the XOR of the two GDS files that shows it.
Every other net is held, with its wires copied as fixed special wires
while the router runs. A net on met1 to met3 whose met1 or met2 wire lies over
a wired spare output is left free, so that the router can move it aside, and
its wires on the held layers are compared before and after. Antennas are
cured by metal bridges alone. Metal fill on met1 to met3 within 1 um of a new
wire is taken out, and the fill on met4 and met5 stays.

The bound on rerouted nets follows from that:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets
     - Count
   * - new nets, one for each output of the 42 spares
     - 42
   * - existing nets that gain or lose a pin: enable, restart inverted,
       CONTROL write inverted, data bit 3, acc_valid inverted, old hold,
       STATUS select, disp_valid, disp_ready, two clocks, two resets, two
       scan enables and the two cut links
     - 17
   * - tie nets of the 16 clusters, and the flop tie nets of the two
       clusters whose flops are used
     - 18
   * - free nets over the wired spare outputs
     - 26
   * - bound
     - 103

Release 2.1's sign-off configuration holds the ECO to that bound, to no cell
added, removed, moved or resized, and to unchanged wires, vias and fill on
met4, via3, met5 and via4.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL. The
model holds the memory image, the ordering rules and an SDRAM device model that
checks every timing parameter of the register map, tRAS(max), a column command
only to the open row of an active bank, which side drives the data bus in each
cycle, and the retention of every row within the part's refresh period (64 ms
in release 1.0's bench, 32 ms in the patched bench of release 1.1). The ordering of the combining
buffer and the pipeline queue, and the link controller, are model-checked in
Murphi. The testbench runs and what each covers are listed in the design review
(Kairouan-FBC design review). The ``workload`` run measures the pipeline write
acceptance, without and with pipeline reads among the writes, and the clear's
bus share over a full-screen clear with the display running. The head-to-port
latency is measured by a probe of the sequencer's queue in the ``banks`` run,
which reads the RTL by name and so runs outside sign-off (``make
head-latency``).

The bench writes ``CLEAR_COLOR_HI`` as the last register before each clear. A
color bit that a later register write disturbs is then seen only in the
``ring`` run, and only where its random register values expose that bit. A
second bench (``fbc_clear_color_tb``) writes ``CLEAR_COLOR_HI`` first and then
``CLEAR_COLOR_LO`` and the rectangle, clears a second rectangle in the color
already held, and compares the SDRAM with the reference image after each clear.
Sign-off runs it as an extra bench in its coverage and mutant checks, which do
not count it at a release (``make clear-color``).
