Kairouan-FBC ports and registers
================================

Kairouan-FBC presents four client interfaces on ``clk_core`` (pipeline write,
pipeline read, host and display), the SDRAM command and data interface on
``clk_mem``, and an 8-bit register ring on ``clk_ring``. Every output is driven
from a register next to its pin, and every input is registered at once. The one
exception is ``scan_out``, which is the scan chain end ANDed with ``scan_mode``.

The structure behind the ports, and the derivation of every size, are in the
Kairouan-FBC specification.

Transfers
---------

The client interfaces use valid and ready.

#. A transfer happens at a rising edge of the port's clock at which valid and
   ready are both high.
#. valid must not depend on ready, in either direction.
#. Once the block raises one of its own valid outputs, it keeps valid and the
   data unchanged until the transfer. Only a reset, ``disp_frame`` or setting
   ``DISP_CONTROL.enable`` withdraws a word that has been offered.
#. The block samples a request only at a transfer edge, so your sources may
   change or withdraw valid between transfers.
#. Every ``*_ready`` output is low while the logic behind the port or the far
   side of its crossing is in reset, and until the SDRAM is initialized. The
   block's valid outputs are low during the same time. With ``clk_mem`` slower
   than its rated 100 MHz, a port can open up to one memory cycle before the
   MRS reaches the PHY port. Requests taken then are carried out after the MRS
   and ``T_MRD``.

A full buffer or queue only delays a transfer. The block holds ready low, or
valid low, and loses nothing.

Pipeline ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pipe_wr_valid``
     - in
     - 1
     - clk_core
     - write request
   * - ``pipe_wr_ready``
     - out
     - 1
     - clk_core
     - the block takes a write at this edge
   * - ``pipe_wr_addr``
     - in
     - 26
     - clk_core
     - byte address of a 64-bit word, bits [2:0] zero
   * - ``pipe_wr_data``
     - in
     - 64
     - clk_core
     - write data, byte i in bits [8i+7:8i]
   * - ``pipe_wr_be``
     - in
     - 8
     - clk_core
     - byte enables, bit i = 1 writes byte i
   * - ``pipe_rd_valid``
     - in
     - 1
     - clk_core
     - read request
   * - ``pipe_rd_ready``
     - out
     - 1
     - clk_core
     - the block takes a read at this edge
   * - ``pipe_rd_addr``
     - in
     - 26
     - clk_core
     - byte address of a 64-bit word, bits [2:0] zero
   * - ``pipe_rdata_valid``
     - out
     - 1
     - clk_core
     - read response
   * - ``pipe_rdata_ready``
     - in
     - 1
     - clk_core
     - you take the response at this edge
   * - ``pipe_rdata``
     - out
     - 64
     - clk_core
     - read data

The write port takes one write per core cycle while the write-combining buffer
has room for it. The buffer holds ``WCB_LINES`` lines of 32 bytes, 32 in this
design. A line opens with a write taken for a 32-byte line that no open line
holds, and it stays open until its eviction starts. A line is free from reset,
and again once its eviction has read it out of the buffer. A write has room
when an open line holds its 32-byte line and no pipeline read has hit that line
since it opened, or when a line is free. On a sustained stream of 64-bit writes
the lines are freed more slowly than the port fills them, so the port takes a
write in about 82% of core cycles (Kairouan-FBC specification, section Pipeline
write throughput).

``pipe_wr_ready`` is low only while the write offered has no room, while the
buffer is flushed for a marker, and while the port is closed. A pipeline read
holds writes back only through the room rule, since a write taken after a read
that hits its line needs a line of its own and waits if none is free. Starting
from an empty buffer, the port therefore takes a write in every cycle in which
one is offered, as long as the writes since then open at most ``WCB_LINES``
lines. A
write opens a line when it is the first write to its 32-byte line, the first
after a pipeline read hit that line, or the first after that line was filled,
since a full line is evicted.

A write that finds no room waits at the port. If no line is being evicted at
that moment, exactly one line, the oldest open one, is evicted for it, and the
write takes the first line that becomes free. No further line is evicted for
that write. With ``WCB_IDLE`` at 0, N partial lines written from an empty
buffer with no read, flush or marker among them therefore give exactly
N − ``WCB_LINES`` line writes at the PHY port, and each further miss gives one
more.

Byte i of a write goes to byte address
``{pipe_wr_addr[25:3], 3'b000} + i``. A write with all byte enables at 0 is taken
and writes nothing. Each write is merged with the bit mask that stands when it
is taken (see `Registers`_). Where the mask bit is 0 the memory keeps its old
bit, on the enabled bytes only.

The read port takes one read at a time. ``pipe_rd_ready`` is low from the edge
that takes a read until the cycle after the combining buffer has put that read
into the pipeline queue, behind the eviction of any line that it hit and of
every line that an earlier flush evicts. Alone, the port takes about one read
in four core cycles. While writes stream, each read also waits for room in the
pipeline queue, and at one write a cycle the port takes about one read in nine.

Each read request returns exactly one response on ``pipe_rdata``, and responses
come in request order.

Address bits [2:0] must be zero on both ports. A nonzero value sets the sticky
``STATUS.misaligned`` bit, and the block then accesses the aligned word as if
the bits were zero.

Host port
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``host_wr_valid``
     - in
     - 1
     - clk_core
     - a write word is offered
   * - ``host_wr_ready``
     - out
     - 1
     - clk_core
     - the block takes the word at this edge
   * - ``host_wr_data``
     - in
     - 32
     - clk_core
     - write word
   * - ``host_rd_valid``
     - out
     - 1
     - clk_core
     - a read word is offered
   * - ``host_rd_ready``
     - in
     - 1
     - clk_core
     - you take the word at this edge
   * - ``host_rd_data``
     - out
     - 32
     - clk_core
     - read word

A host transfer is set up through the ring. You write the byte address to
``HOST_ADDR`` (a multiple of 32), the number of 32-bit words to ``HOST_LENGTH``,
and then ``HOST_CONTROL`` with the direction and the start bit. The start takes
the address, length and direction as they stand, and later writes to these
registers do not change the transfer in progress. ``STATUS.host_busy`` is 1
from the start until the transfer has finished at the port.

In a write transfer, ``host_wr_ready`` rises and the block takes exactly
``HOST_LENGTH`` words. Word k goes to byte address ``HOST_ADDR + 4k``, so the
first word fills bits [31:0] of the first 64-bit beat. Lines are written whole
with byte enables. When the length is not a multiple of 8 words, the last line
is written with the bytes past the end disabled, and memory keeps them.
``host_wr_ready`` is low whenever no write transfer is active, and
``STATUS.host_busy`` falls once the last word has been taken.

In a read transfer, ``host_rd_valid`` offers exactly ``HOST_LENGTH`` words in
address order, starting at ``HOST_ADDR``. The block reads whole lines and drops
the words past the end of the last one. ``host_busy`` falls once the last word
has been taken.

A start is ignored while ``host_busy`` is 1, while ``STATUS.memory_ready`` is
0, or with ``HOST_LENGTH`` at 0. The address wraps at the end of the 64 MB
space.

Display port
------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``disp_valid``
     - out
     - 1
     - clk_core
     - a display word is offered
   * - ``disp_ready``
     - in
     - 1
     - clk_core
     - you take the word at this edge
   * - ``disp_data``
     - out
     - 64
     - clk_core
     - display word, two 32-bit pixels, the lower address in bits [31:0]
   * - ``disp_frame``
     - in
     - 1
     - clk_core
     - one-cycle pulse that restarts the frame

While ``DISP_CONTROL.enable`` is 1, the port streams the frame in raster order.
All quantities are in 64-bit words. For line y from 0 to ``DISP_HEIGHT`` − 1
and x from 0 to ``DISP_WIDTH`` − 1, the word at

   ``DISP_BASE`` + y × ``DISP_PITCH`` + x

is sent. ``DISP_BASE``, ``DISP_PITCH`` and ``DISP_WIDTH`` are whole lines of
4 words, so their bits [1:0] are not stored and read as 0. The address wraps at
the end of the 64 MB space. After the last word of the frame the stream wraps to
line 0.

``disp_frame`` discards every word that has been prefetched or is still on its
way from memory, and restarts at line 0 of ``DISP_BASE`` as it stands then.
Because both the pulse and ``disp_valid`` pass port registers, a word of the old
stream can still be transferred at the edge after the one that samples
``disp_frame``. Every transfer after that follows the new frame from its first
word. If you hold ``disp_ready`` low for that one cycle, you see only the new
frame. After a ``disp_frame`` the buffer starts empty, so you pulse it early in
vertical blanking. The fill time is derived in the specification
(Kairouan-FBC specification, section Sizes and margins).

Clearing ``DISP_CONTROL.enable`` stops new prefetch reads, and words already
buffered stay on offer. Setting it again discards what is left and restarts at
line 0 of the frame base, as ``disp_frame`` does. With ``DISP_WIDTH`` under 4
or ``DISP_HEIGHT`` at 0 nothing is sent. Writing 1 to ``DISP_CONTROL`` while the
enable is 1 changes nothing. The geometry registers should change only while
the display is disabled or just before a ``disp_frame``. A change in the middle
of a frame takes effect at a word that is not specified, and in full from the
next ``disp_frame`` or setting of the enable.

PHY port
--------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi_cke``
     - out
     - 1
     - clk_mem
     - clock enable, 0 while ``rst_mem_n`` is active
   * - ``dfi_cs_n``
     - out
     - 1
     - clk_mem
     - chip select, active low
   * - ``dfi_ras_n``
     - out
     - 1
     - clk_mem
     - row address strobe, active low
   * - ``dfi_cas_n``
     - out
     - 1
     - clk_mem
     - column address strobe, active low
   * - ``dfi_we_n``
     - out
     - 1
     - clk_mem
     - write enable, active low
   * - ``dfi_bank``
     - out
     - 2
     - clk_mem
     - bank address
   * - ``dfi_address``
     - out
     - 13
     - clk_mem
     - row, column or mode value
   * - ``dfi_wrdata_en``
     - out
     - 1
     - clk_mem
     - write data is on ``dfi_wrdata``
   * - ``dfi_wrdata``
     - out
     - 64
     - clk_mem
     - write data
   * - ``dfi_wrdata_mask``
     - out
     - 8
     - clk_mem
     - 1 = byte not written (DQM)
   * - ``dfi_rddata_en``
     - out
     - 1
     - clk_mem
     - the device drives read data in this cycle
   * - ``dfi_rddata_valid``
     - in
     - 1
     - clk_mem
     - read data from the PHY is valid
   * - ``dfi_rddata``
     - in
     - 64
     - clk_mem
     - read data

Commands
~~~~~~~~

The command is ``{dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n}`` in the SDRAM
encoding.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Command
     - Code
     - ``dfi_bank``
     - ``dfi_address``
   * - deselect
     - 1xxx
     - any
     - any
   * - NOP
     - 0111
     - any
     - any
   * - ACT
     - 0011
     - bank
     - row in [11:0], bit 12 zero
   * - READ
     - 0101
     - bank
     - column in [8:0] with bits [1:0] zero, bits [12:9] zero (A10 = 0, no auto
       precharge)
   * - WRITE
     - 0100
     - bank
     - as READ
   * - PRE
     - 0010
     - bank
     - A10 = 0 closes the bank given, A10 = 1 closes all banks
   * - REFRESH
     - 0001
     - any
     - any
   * - MRS
     - 0000
     - 00
     - A2:A0 = 010 (burst length 4), A3 = 0 (sequential), A6:A4 =
       ``CAS_LATENCY``, A8:A7 = 00, A9 = 0 (burst writes), A12:A10 = 000

While ``rst_mem_n`` is active, ``dfi_cke`` is 0 and the command is deselect.
After release, ``dfi_cke`` is 1 and the block sends precharge all, eight
REFRESH commands and an MRS, each spaced by its timing register, before any
other command. Row, bank and column come from the byte address as the
specification's address map gives (column [11:3], bank [13:12], row [25:14]).

Data timing
~~~~~~~~~~~

Write latency is 0. ``dfi_wrdata_en`` is 1 in the WRITE command's cycle and the
three cycles after it, which carry beats 0 to 3 of the line on ``dfi_wrdata``
with their masks on ``dfi_wrdata_mask``.

``dfi_rddata_en`` is 1 for four cycles starting ``CAS_LATENCY`` cycles after the
READ command, the cycles in which the device drives DQ. The PHY returns beats 0
to 3 with ``dfi_rddata_valid`` at 1 for four cycles, a fixed number of cycles
after ``dfi_rddata_en``. The block captures data on ``dfi_rddata_valid`` alone,
in order. The testbench PHY uses a delay of 2 cycles, which the specification's
budgets assume.

A WRITE follows a READ by at least ``CAS_LATENCY`` + 5 cycles, so one cycle lies
between the last read data and the first write data.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - ``ring_in_data`` carries a byte
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - ``ring_out_data`` carries a byte

A frame is six consecutive bytes with ``ring_in_valid`` at 1. Frames are
separated by at least one cycle with ``ring_in_valid`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Content
     - Meaning
   * - 0
     - {op[1:0], node[5:0]}
     - op 00 none, 01 write, 10 read, 11 refused. This node answers node
       0x2A (parameter ``NODE_ID``).
   * - 1
     - address[7:0]
     - register address
   * - 2
     - data[31:24]
     -
   * - 3
     - data[23:16]
     -
   * - 4
     - data[15:8]
     -
   * - 5
     - data[7:0]
     -

Every byte is forwarded to ``ring_out_*`` one cycle later, valid included, and
is changed only as follows.

#. A frame for another node, or with op 00 or 11, passes unchanged.
#. A write to this node starts a register write with the frame's data, and the
   frame passes unchanged.
#. A read of this node starts a read of the register. Bytes 2 to 5 of the
   forwarded frame carry the result of this node's previous completed read.
   The first read after a ring reset returns 0. You therefore read a register
   twice, or follow its read with a read of any address, to collect the value.
#. If this node's previous access has not completed its handshake when a new
   frame for it arrives, the forwarded byte 0 carries op 11, and the frame has
   no other effect. Whether a frame sent right after the previous one is
   refused depends on the clock ratio, so you resend a refused frame.
#. A write of a core register (0x80 to 0xBF) is the exception to rule 4,
   because the core domain can hold it without a time limit. While it waits,
   a frame for this node is refused unless the frame for this node before it
   was refused and addressed a memory register or microcode word (0x00 to
   0x7F). The resend of a refused frame for the memory block is therefore
   accepted, and frames for core registers and unmapped addresses are refused
   until the core write has completed.
#. An access to an unmapped address completes with no effect and reads 0.

A run of fewer than six bytes with ``ring_in_valid`` at 1 is not a frame. Its
bytes are forwarded as the first bytes of a frame would be, and it starts no
access, changes no register and leaves the posted read data as it was. The
frame after it is decoded afresh and is refused only as rules 4 and 5 say. A
run of more than six bytes is taken as one frame of its first six bytes. The
bytes after the sixth are forwarded unchanged and have no effect, even where
they look like the head of a frame for this node, so two frames sent with no
idle cycle between them carry out only the first.

A register access reaches the core or memory domain through a held bus and a
toggle and is acknowledged by a toggle back. A register is never half written.
Accesses to one domain take effect in the order of their frames. An access to
the memory block can take effect before a core write accepted ahead of it that
still waits. Resend a refused frame before you send this node another one,
with one exception. While a core write waits, you may set a refused frame for
a core register aside and send a frame for the memory block in its place,
which is refused once and taken when you resend it. If a frame for a core
register follows a refused frame for the memory block while a core write
waits, it is accepted and waits for that write, and every frame for this node
is refused meanwhile.

A write of ``BIT_MASK_HI``, or of ``CONTROL`` with the clear start set, can be
delayed. The combining buffer queues up to four mask and clear markers until it
has flushed and the pipeline queue has room, and such a write waits in the core
domain while no entry is free. A mask commit needs no entry of its own when no
pipeline write has been taken since the last mask commit queued before it.
While a clear runs, the pipeline queue fills behind it, so once its room and
the four marker entries are taken, such a write can wait until the clear ends,
and with ``REFRESH_INTERVAL`` below its lower bound it has no limit. Frames for
this node are handled meanwhile as rule 5 says, so you can always write
``REFRESH_INTERVAL`` back.

Test, clock and reset ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 75 MHz core clock
   * - ``clk_mem``
     - in
     - 1
     -
     - 100 MHz memory clock, asynchronous to ``clk_core``
   * - ``clk_ring``
     - in
     - 1
     -
     - 25 MHz ring clock, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - 20 MHz tester clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - memory domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - scan_clk
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 in shift
   * - ``scan_domain``
     - in
     - 1
     - scan_clk
     - capture domain, 0 for ``clk_core``, 1 for ``clk_mem``
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - scan chain outputs, 0 while ``scan_mode`` is 0

Tie ``scan_mode``, ``scan_en`` and ``scan_domain`` to 0 and hold ``scan_clk``
low in functional use. The tester protocol is given in the specification
(Kairouan-FBC specification, section Clocks and modes).

Registers
---------

Registers are 32 bits wide at 8-bit addresses. Bits outside a register's field
read 0 and are ignored on write. Writes to read-only registers and all accesses
to unmapped addresses have no effect, and such reads return 0. Each register
lives in the domain that uses it and resets with that domain. Access types are
RW (read and write), RO (read only), and W1 (write 1 to act, reads 0).

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 8 36

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00-0x3F
     - microcode word n
     - 15:0
     - SDRAM program
     - RW
     - microprogram store, memory domain
   * - 0x40
     - ``SLICE_PIPE``
     - 15:0
     - 512
     - RW
     - pipeline slice, memory cycles
   * - 0x41
     - ``SLICE_HOST``
     - 15:0
     - 128
     - RW
     - host slice, memory cycles
   * - 0x42
     - ``SLICE_DISP``
     - 15:0
     - 256
     - RW
     - display slice, memory cycles
   * - 0x43
     - ``T_RCD``
     - 3:0
     - 2
     - RW
     - ACT to READ or WRITE
   * - 0x44
     - ``T_RP``
     - 3:0
     - 2
     - RW
     - PRE to ACT
   * - 0x45
     - ``T_RAS``
     - 4:0
     - 5
     - RW
     - ACT to PRE, minimum
   * - 0x46
     - ``T_WR``
     - 3:0
     - 2
     - RW
     - last write data to PRE
   * - 0x47
     - ``T_RFC``
     - 4:0
     - 7
     - RW
     - REFRESH to next command
   * - 0x48
     - ``T_RRD``
     - 3:0
     - 2
     - RW
     - ACT to ACT in another bank
   * - 0x49
     - ``T_RC``
     - 4:0
     - 7
     - RW
     - ACT to ACT in one bank, REFRESH to ACT
   * - 0x4A
     - ``T_MRD``
     - 3:0
     - 2
     - RW
     - MRS to next command
   * - 0x4B
     - ``CAS_LATENCY``
     - 1:0
     - 3
     - RW
     - CAS latency, 2 or 3
   * - 0x4C
     - ``REFRESH_INTERVAL``
     - 15:0
     - 750
     - RW
     - memory cycles between refresh requests
   * - 0x4D
     - ``REFRESH_POSTPONE``
     - 3:0
     - 8
     - RW
     - refreshes that may be owed, one more preempts
   * - 0x4E
     - ``ROW_OPEN_LIMIT``
     - 15:0
     - 10000
     - RW
     - memory cycles after ACT at which a row is closed
   * - 0x50
     - ``CLEAR_BASE``
     - 22:0
     - 0
     - RW
     - word address of the rectangle's first word
   * - 0x51
     - ``CLEAR_WIDTH``
     - 15:0
     - 0
     - RW
     - words per line
   * - 0x52
     - ``CLEAR_PITCH``
     - 15:0
     - 0
     - RW
     - words between line starts
   * - 0x53
     - ``CLEAR_HEIGHT``
     - 15:0
     - 0
     - RW
     - lines
   * - 0x54
     - ``CLEAR_COLOR_LO``
     - 31:0
     - 0
     - RW
     - color bits 31:0
   * - 0x55
     - ``CLEAR_COLOR_HI``
     - 31:0
     - 0
     - RW
     - color bits 63:32
   * - 0x56
     - ``MEM_STATUS``
     - 7:0
     - 0
     - RO
     - memory domain status, below
   * - 0x80
     - ``BIT_MASK_LO``
     - 31:0
     - all ones
     - RW
     - staged bit write mask, bits 31:0
   * - 0x81
     - ``BIT_MASK_HI``
     - 31:0
     - all ones
     - RW
     - bits 63:32, a write commits {HI, LO}
   * - 0x82
     - ``WCB_IDLE``
     - 15:0
     - 1024
     - RW
     - core cycles without a pipeline write before every line is evicted, 0
       disables
   * - 0x83
     - ``CONTROL``
     - 3:0
     - 0
     - W1
     - flush, clear start, clear misaligned, clear underrun, below
   * - 0x84
     - ``STATUS``
     - 5:0
     - 0
     - RO
     - core domain status, below
   * - 0x88
     - ``DISP_BASE``
     - 22:2
     - 0
     - RW
     - frame base, word address; bits [1:0] read as 0
   * - 0x89
     - ``DISP_PITCH``
     - 15:2
     - 640
     - RW
     - words between line starts, a multiple of 4; bits [1:0] read as 0
   * - 0x8A
     - ``DISP_WIDTH``
     - 15:2
     - 640
     - RW
     - words per line, a multiple of 4; bits [1:0] read as 0
   * - 0x8B
     - ``DISP_HEIGHT``
     - 15:0
     - 480
     - RW
     - lines
   * - 0x8C
     - ``DISP_CONTROL``
     - 0
     - 0
     - RW
     - bit 0 enable
   * - 0x90
     - ``HOST_ADDR``
     - 25:5
     - 0
     - RW
     - byte address of a line; bits [4:0] read as 0
   * - 0x91
     - ``HOST_LENGTH``
     - 15:0
     - 0
     - RW
     - transfer length in 32-bit words
   * - 0x92
     - ``HOST_CONTROL``
     - 1:0
     - 0
     - RW, W1
     - bit 0 direction (RW, 1 reads memory), bit 1 start (W1)

Status and control bits
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bit
     - Meaning
   * - ``CONTROL``
     - 0
     - flush: evict every combining line into the pipeline queue
   * - ``CONTROL``
     - 1
     - clear start: flush, then queue a clear of the rectangle
   * - ``CONTROL``
     - 2
     - clear ``STATUS.misaligned``
   * - ``CONTROL``
     - 3
     - clear ``STATUS.display_underrun`` (release 2.1)
   * - ``STATUS``
     - 0
     - ``misaligned``, sticky, set by a pipeline address with bits [2:0] nonzero
   * - ``STATUS``
     - 1
     - ``clear``, 1 from the core's receipt of a clear start until the memory side
       has issued that clear's last burst
   * - ``STATUS``
     - 2
     - ``memory_ready``, the core link runs and the SDRAM is initialized
   * - ``STATUS``
     - 3
     - ``flush_busy``, 1 until every line present at the flush, and the line of
       every write taken before it, has been pushed into the pipeline queue,
       and also 1 while a ``WCB_IDLE`` time-out or a marker evicts lines. It is
       0 while the core side is out of RUN, which discards the lines
   * - ``STATUS``
     - 4
     - ``host_busy``
   * - ``STATUS``
     - 5
     - ``display_underrun``, sticky, set when the display asks for a word and
       none is offered (release 2.1)
   * - ``MEM_STATUS``
     - 0
     - ``initialized``
   * - ``MEM_STATUS``
     - 1
     - ``clear_busy``, the memory side is running a clear
   * - ``MEM_STATUS``
     - 3:2
     - reserved, read 0
   * - ``MEM_STATUS``
     - 7:4
     - ``refreshes_owed``

Display underrun flag
~~~~~~~~~~~~~~~~~~~~~

``STATUS.display_underrun`` tells a safety monitor that the display was
starved within a frame, so that the picture may be torn or stale. Release 2.1
adds it. Release 2.0 reads bit 5 as 0 and ignores ``CONTROL`` bit 3, and
nothing else differs between the two releases at the ports and registers.

The flag watches the current frame only once the frame has transferred a word.
The watch is armed at a ``clk_core`` edge at which ``DISP_CONTROL.enable`` is 1,
``disp_valid`` and ``disp_ready`` are both 1, and which is not a restart edge.
It stays armed until a restart edge, an edge at which the enable is 0, or the
core reset. A restart edge is the edge after the one that samples
``disp_frame``, and the edge after the one at which the display starts running
once ``DISP_CONTROL.enable`` is set and the memory link runs. The wrap from
the last word of a frame to line 0 is not a restart, and the watch stays armed.

The flag is set at a ``clk_core`` edge at which all of the following hold:

* ``DISP_CONTROL.enable`` is 1,
* the current frame is armed,
* the edge is not a restart edge,
* ``disp_ready`` is 1 and ``disp_valid`` is 0.

The fill after a ``disp_frame`` pulse, after the enable is set and after the
core reset therefore never sets it. The word of the old stream that can still
be transferred at the edge after the one that samples ``disp_frame`` does not
arm the new frame.

A register access that the core domain takes at a later edge reads the flag
as 1. That is the access of a ring read whose frame ends after the event, give
or take the two synchronizer stages of the ring to core handshake, and the
value comes back in the next read, as the ring rules say.

A write of ``CONTROL`` with bit 3 set clears the flag at the edge at which the
core domain takes the write. If an underrun is seen at that same edge, the set
takes effect and the flag stays 1. The clear is part of the write, so a write of
``CONTROL`` with the clear start set that waits for a marker entry clears the
flag only when it is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect on the flag
   * - ``rst_core_n``
     - clears the flag and disarms the watch, from the moment the reset is
       asserted. Every access taken after the reset ends reads 0 until a new
       underrun.
   * - ``rst_mem_n`` alone
     - leaves the flag as it is. The display is starved once its buffered
       words are taken, and if the frame is armed and you still ask for words,
       the flag is set as for any other underrun. When the link runs again the
       stream restarts, and the new frame is armed by its first transfer.
   * - ``rst_ring_n`` alone
     - leaves the flag and the watch as they are. The first read after it
       returns 0 by the ring rules, and the next returns the flag.

The flag samples every ``clk_core`` cycle, so its two flops stand on a branch
of the clock tree that no clock gate controls. In scan shift they are part of
a ``clk_core`` chain (the integration notes give the chain lengths).

Timing registers
~~~~~~~~~~~~~~~~

Timing values are in ``clk_mem`` cycles and give the earliest next command.
With ``T_RCD`` at 2, an ACT at cycle t allows a READ at t + 2 or later. The reset
values fit a 100 MHz part with tRCD and tRP of 20 ns, tRAS(min) of 42 ns, tRC of
70 ns and tRFC of 70 ns. ``ROW_OPEN_LIMIT`` must be at least ``T_RAS``. The
bounds on ``REFRESH_INTERVAL``, ``REFRESH_POSTPONE`` and ``ROW_OPEN_LIMIT`` are
derived in the specification (Kairouan-FBC specification, section Sizes and
margins). ``REFRESH_INTERVAL`` has a lower bound as well as an upper one, and
what the block does below it is given under `Requests that meet`_.

``REFRESH_INTERVAL`` resets to 750, which keeps the data of a part whose
refresh period is 32 ms at the top of its temperature range. This is the
release 1.1 value. Release 1.0 reset it to 1,500, which suits only a 64 ms part
unless the register is written before the SDRAM holds data. Nothing else
differs between the two releases at the ports and registers.

``CAS_LATENCY`` reaches the device only through the MRS of the initialization,
which follows ``rst_mem_n``, and that reset also returns the register to 3. You
must therefore leave it at 3.

Requests that meet
------------------

Commands to the SDRAM are issued one at a time, every burst is whole, and the
READ and WRITE of a masked line write are never split by another burst. A read
burst therefore sees each 32-byte line as it stood between two write bursts, and
where two write bursts cover one byte the later one decides it. The table gives
every case in which requests meet on one address or one resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Pipeline write, then a pipeline read of the same word taken in the same
       cycle or later
     - The read returns the written bytes, merged with the write's bit mask.
       Bytes the write did not enable hold their earlier value.
   * - Pipeline read, then a pipeline write of the same word in a later cycle
     - The read returns the value before the write.
   * - Two pipeline writes of one byte
     - The later write decides the byte, each merged with its own bit mask.
   * - Pipeline write against a host or display read of the same address
     - The order is free. A pipeline write reaches memory only when its
       combining line is evicted. For each line, a host or display read sees the
       pipeline writes to it up to some point in their order of acceptance.
       Across lines there is no order, and a write can wait in the buffer for
       ``WCB_IDLE`` core cycles after the last pipeline write, or until a flush
       when ``WCB_IDLE`` is 0. To make earlier writes visible, write
       ``CONTROL.flush`` and then issue a pipeline read once the flush write
       has completed its handshake, which a later frame for a core register
       or an unmapped address that is not refused shows. When the read's data
       returns, every pipeline write taken before the flush is in memory.
   * - Host write against a pipeline write or read of the same address
     - The order is free. Each byte ends with the value of whichever burst
       was issued last, and a pipeline read sees each line before or after each
       host burst.
   * - Host write against a display read
     - The order is free, line by line.
   * - Host write transfer, then a host read transfer of the same address
     - The read returns the written data, because host requests are carried
       out in order.
   * - Clear against pipeline writes
     - Pipeline writes taken before the core receives the clear start reach
       memory before the clear, and the clear overwrites them inside the
       rectangle. ``pipe_wr_ready`` is low from the start until the clear
       marker is queued. Writes taken after that are carried out after the
       clear. Pipeline reads of the rectangle taken after the start return the
       color or a later write, and reads taken before it return the data from
       before the clear.
   * - Clear against host or display traffic
     - The order is free. A read sees each line before or after the clear's
       burst for it, and a host write to the rectangle lands before or after
       that burst.
   * - Clear start while ``STATUS.clear`` is 1
     - A second clear of the rectangle is queued behind the first. The
       ``CLEAR_*`` registers must not change while ``STATUS.clear`` is 1, as
       the clear reads them while it runs.
   * - Clear rectangle contents
     - Every byte of every word inside the rectangle gets the color. Words
       outside it are masked. The bit mask does not apply to a clear. The
       address wraps at the end of the 64 MB space. A clear with
       ``CLEAR_WIDTH`` or ``CLEAR_HEIGHT`` at 0 writes nothing, and
       ``STATUS.clear`` falls once its marker has left the pipeline queue.
   * - Bit mask write against pipeline writes
     - A write to ``BIT_MASK_HI`` commits {``BIT_MASK_HI``, ``BIT_MASK_LO``}.
       Writes taken before the core receives it are merged with the old mask,
       and writes taken after with the new one. ``pipe_wr_ready`` is low while
       the buffer is flushed and the mask marker is queued. A write to
       ``BIT_MASK_LO`` alone changes nothing until the next commit.
   * - Markers among themselves
     - Flush, mask and clear markers enter the pipeline queue in the order in
       which their register writes reach the core domain.
   * - Microcode write against traffic
     - A sequence that starts after the write has completed uses the new word.
       A sequence already running may use the old or the new word at each later
       step. You rewrite the words of a cycle type only while no request of
       that type can start. The refresh sequence can start at any time, so each
       write to a refresh word must leave a working refresh sequence.
   * - Timing register write against traffic
     - A count started after the write has completed uses the new value, and a
       count already running ends with the old one. You change a timing value
       only while the memory is idle, or to a value that suits the part as well
       as the old one did. Raising a value is always safe.
   * - Slice register write against traffic
     - The new count applies from the next start of that slice.
   * - ``REFRESH_INTERVAL``, ``REFRESH_POSTPONE`` or ``ROW_OPEN_LIMIT`` write
     - The interval applies from the next refresh request, and the limit from
       each bank's next ACT. A lowered ``REFRESH_POSTPONE`` applies at once,
       and the refreshes owed beyond it preempt at the next burst boundary.
   * - Pipeline read that hits a combining line
     - The read returns the bytes of every pipeline write taken in the read's
       cycle or earlier, and of none taken later. The line is evicted ahead of
       the read, and pipeline writes to that line taken after the read open a
       new line. Responses stay in request order. Writes offered meanwhile are
       taken as the room rule of `Pipeline ports`_ allows.
   * - Pipeline write that finds no room
     - The write waits at the port. Exactly one line, the oldest open one, is
       evicted for it if no line is being evicted already, and none after
       that (see `Pipeline ports`_).
   * - Misaligned address
     - ``STATUS.misaligned`` is set, and the aligned word is accessed. A
       ``HOST_ADDR``, ``DISP_BASE``, ``DISP_PITCH`` or ``DISP_WIDTH`` that is not a
       whole line is stored and used with its low bits cleared, and reads back so.
   * - Full buffers
     - ``pipe_wr_ready`` is low only while the write offered has no room,
       during a flush for a marker, and while the port is closed. A pipeline
       read lowers it only through the room rule. ``pipe_rd_ready`` is
       low while the return buffer has no free word, while 32 reads wait for
       their data from memory or the pipeline queue is full, and while a read
       taken earlier has not yet been queued. ``host_wr_ready`` is low while
       the host queue is full.
       ``pipe_rdata_valid``, ``host_rd_valid`` and ``disp_valid`` are low while
       their buffer is empty. Nothing is lost.
   * - Display frame restart
     - See `Display port`_.
   * - Host transfer lengths
     - See `Host port`_.
   * - Refresh against traffic
     - Refresh adds only latency, while ``REFRESH_INTERVAL`` is at least its
       lower bound.
   * - ``REFRESH_INTERVAL`` below its lower bound
     - Refresh may take every command slot. Pipeline, host and display
       requests then wait, and each port holds ready low once its queue is
       full. Nothing is lost, refresh goes on at least as often as at the
       bound, also with a value of 0, and the register ring keeps working.
       Once the interval is shorter than one refresh, refreshes are owed
       faster than they can be carried out, so ``REFRESH_POSTPONE`` no longer
       holds and the count of owed refreshes stops at 31 (``MEM_STATUS``
       shows 15). When you write a value at or above the bound, the owed
       refreshes beyond ``REFRESH_POSTPONE`` are carried out first, and then
       the waiting requests.

Resets
------

Each reset is asynchronous and active low, and each domain can be reset alone.
The tables give what a reset of one domain keeps and loses, and when each port
reopens after the reset is released.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Lost
     - Kept
   * - ``rst_core_n``
     - Combining lines not yet evicted, buffered and outstanding read data,
       the display prefetch, a host transfer in progress, and the core
       registers (reset values, display disabled). In the memory domain, queued
       pipeline, host and display requests, staged partial lines, read data for
       the core, and the active bit mask, which returns to all ones. A clear in
       progress may stop at a burst boundary, and the bursts it has issued form
       a prefix of the clear in its order (Kairouan-FBC specification,
       section Merge and clear).
     - SDRAM contents written by every burst already issued, and the burst in
       progress. Refresh continues. Memory registers and microcode.
   * - ``rst_mem_n``
     - Open rows, memory registers and microcode (reset values). In the core
       domain, queued requests, combining lines, outstanding reservations and
       buffered read data. The core side leaves RUN within one ``clk_mem``
       cycle and four ``clk_core`` cycles after ``rst_mem_n`` falls, which
       covers the memory side's next edge, the two-flop synchronizer of the
       link state and the port register. Writes and reads accepted before then
       may be lost, whole lines at a time, and a read may still be answered
       with correct data until then. After it, pipeline reads whose response
       has not been transferred are never answered. A host transfer in progress
       ends, with an unspecified part of its data moved, and
       ``STATUS.host_busy`` falls. The display stream restarts at line 0 of the
       frame base once the ports reopen.
     - Core registers. SDRAM contents, if the reset and the initialization
       together stay within the refresh margin that the specification
       derives.
   * - ``rst_ring_n``
     - The ring node's state, the posted read data (the next read returns 0),
       an access whose handshake has not completed (carried out or dropped,
       whole), and frames that arrive during the reset, which are neither
       forwarded nor acted on.
     - Every register.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Ports
   * - ``rst_core_n``
     - The pipeline, host and display ports hold ready and valid low during
       the reset and open within 32 ``clk_core`` cycles after its release.
       Ring frames for core registers are refused until the ring-to-core link
       runs again. The PHY port is not disturbed.
   * - ``rst_mem_n``
     - The PHY port sends deselect with ``dfi_cke`` at 0 during the reset, then
       the initialization. The pipeline, host and display ports hold ready and
       valid low from the moment the core side sees the reset until the SDRAM
       is initialized, within 100 ``clk_mem`` cycles after the release, and
       then open within 32 ``clk_core`` cycles. Ring frames for memory
       registers and microcode are refused until the ring-to-memory link runs
       again.
   * - ``rst_ring_n``
     - ``ring_out_valid`` is 0 during the reset. Forwarding resumes within 4
       ``clk_ring`` cycles after the release, and frames for this node are
       refused until both ring links run again, within 16 ``clk_ring`` cycles.
       The client and PHY ports are not disturbed.

A port reopens only after every part behind it is out of reset, so the first
transfer you offer after a release waits for ready and is then carried out
normally.
