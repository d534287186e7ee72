Kairouan-FBC protocol models
============================

Two Murphi models check the protocols of Kairouan-FBC before and beside the
RTL. The message model covers what crosses between the core and memory domains:
the combining buffer's line states, the pipeline queue with its markers, the
memory side executing it, read return, the link controller and a reset of either
domain at any time. The pipeline model covers the combining buffer cycle by
cycle: tag CAM, allocation, the byte-mask flops, the write stage into port 0 of
the macros, the eviction through port 1 and the read hit. Both run at the
smallest size at which requests collide. Rumur generates a C verifier from each
model, and the verifier explores every reachable state.

The rules that the RTL follows are stated in the specification (Kairouan-FBC
specification, sections Link controller and Combining buffer). This document
says what each model covers and leaves out, what it found, and which decisions
it forced.

Running the models
------------------

The models run outside CI. You need the ``rumur`` package and a C compiler.

.. code-block:: sh

   make model           # both models at their default sizes
   make model-broken    # every deliberately broken rule, each must fail
   make model-link LINK_DEFINES=-DLINK_RULES=0

``make model`` prints the state count and run time of each configuration and
fails on any counterexample, on a deadlock and on the time limit. Verifiers and
logs go to ``build/model`` (``MODEL_BUILD``). A failing run leaves its
counterexample trace in the log. Each configuration is a set of preprocessor
defines (``LINK_RESET_SIZE`` and the others in ``model/model.mk``), so you can
enlarge a model from the command line. The rule variants are defines too, and
each is 1 for the rules that hold.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Define
     - Model
     - Value 0 gives
   * - ``LINK_RULES``
     - message
     - the level handshake planned first (hold, request, acknowledge, reset level)
   * - ``MASK_RESEND``
     - message
     - no MASK marker after a round
   * - ``READ_FLUSH``
     - message
     - a read hit that does not flush its line
   * - ``MASK_STAGE_WAIT``
     - pipeline
     - an eviction that starts while a write to its line is in the write stage
   * - ``MASK_GATE``
     - pipeline
     - eviction byte enables taken from the mask macro alone
   * - ``READ_BEHIND_WRITE``
     - pipeline
     - a read lookup that runs on while a write lookup stalls

Results
-------

Runs with four threads on the project machine, which other jobs were loading
at the time. Times include only checking. Generating and compiling a verifier
takes 10 to 20 s more.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 10 12

   * - Configuration
     - Size
     - States
     - Time
     - Result
   * - ``link_resets``
     - 1 address, 1 read, 2 resets, random power-up pointers
     - 8,359,242
     - 54 s
     - pass
   * - ``link_markers``
     - 1 address, 1 read, 1 marker, 1 reset, random power-up pointers
     - 18,098,222
     - 127 s
     - pass
   * - ``wcb_masks``
     - 3 writes of any byte enables
     - 2,622,362
     - 52 s
     - pass
   * - ``wcb_reads``
     - 3 full-beat writes, 1 read
     - 947,466
     - 22 s
     - pass
   * - ``wcb_full``
     - 4 full-beat writes
     - 1,021,284
     - 24 s
     - pass

Larger message-model runs were made once by hand with the same model and are
too slow for ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 64 14 10 12

   * - Size
     - States
     - Time
     - Result
   * - 1 address, 1 read, 1 marker, 2 resets
     - 42,293,906
     - 292 s
     - pass
   * - 2 addresses, 1 read, 1 reset
     - 52,977,232
     - 410 s
     - pass

The full size of the message model (2 addresses, 2 reads, 2 markers, 2 resets)
did not finish in 10 minutes and was not completed.

Every broken variant of ``make model-broken`` fails. Most fail within two seconds
of checking, and the variant without the MASK marker after a round fails after
45 s and 7.1 million states.

Message model
-------------

``model/domain_link.m`` is an asynchronous model. Each rule is one step of one
domain, and the steps of the two domains interleave freely, so no clock ratio is
assumed. A synchronizer is a copy of its source that the receiving domain
samples at an arbitrary later time. All synchronizers of one receiving domain
sample at the same edge. The copies of pointers are held at 0 outside RUN, so
the skew of one cycle between two synchronizers of one domain cannot carry a
value from before a clear, and the model leaves it out.

Coverage
~~~~~~~~

The core side has two combining lines (free, open, evicting) with a serial
eviction engine. Pipeline writes open or merge into lines. Any open line may
start its eviction at any time, which stands for a full line, a miss without a
free line, the idle timer and the ring flush. Pipeline reads may hit a line. A
bit mask commit and a clear start each stop the ports, flush every line and
push a marker. The pipeline queue (depth 2) carries READ, WRITE, CLEAR and MASK
entries. The write-data FIFO carries one word per line write or mask, and the
read return FIFO carries one word per read. Both are of depth 1 in the model.
The memory side takes the queue head in order, stages a line write until its
data word arrives, writes the memory image under its active mask, executes a
clear over the whole image, and returns read data. Either domain can be reset
at any time within a budget of resets, and each reset is held until the
domain's own link state has reacted, as the two-flop reset synchronizer ensures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - How the model checks it
   * - ownership
     - At most one open line per address, and an open line holds only writes
       of the committed bit mask.
   * - data
     - A read returns the value of the last write accepted before it. A
       reference image records each accepted write and marks a byte unknown
       while a reset may still drop a write to it. Only one write of a run
       carries the value 1, which suffices because the protocol never looks at
       the data.
   * - bit mask
     - Every line write executes under the mask that stood when it was
       accepted.
   * - order
     - The memory side takes data words in queue order and checks that each
       word belongs to the entry it completes.
   * - no replay
     - An entry or read data from before a reset is never used once its reader
       has left RUN since that reset.
   * - no loss
     - A write or read is dropped only if a memory reset asserted before the
       core side left RUN.
   * - pointers
     - While a side runs, its copy of each other-side pointer is a past value
       of that pointer, and no FIFO holds more than its depth.
   * - ports
     - A port accepts only while the memory side is initialized, or before the
       core side has learned of a memory reset.
   * - deadlock
     - Once requests and resets stop, no state is without a next step before
       the quiet state: both sides in RUN, all lines free, all FIFOs empty and
       every read answered. A loop of states that never reaches it is not
       checked.

Left out
~~~~~~~~

The model has no host queue, display queue or ring links. The ring links use
the same controller, and a toggle handshake behaves as a FIFO of depth one. A
line is one beat of one byte, so partial lines and byte merging are left to
the pipeline model. SDRAM timing, refresh, read reservations of the display and
host, and the clear rectangle are left out. The default runs use one address,
which covers every ordering hazard of one address but not the eviction of one
line to make room for another. The larger run with two addresses covers that
case.

Findings
~~~~~~~~

The level handshake planned first fails in four ways, and each is a bench case
for the link controller. The model finds L1 to L3 within a second of checking.
L4 was found in an earlier version of the model in which every synchronizer
sampled on its own. The corrected controller has a single synchronizer per
direction for its state, so that skew no longer matters and the final model
leaves it out.

L1, power-up
   The slave resets into RUN. At power-up the memory side's copy of the pipe
   queue's write pointer holds 1 against a read pointer of 0, neither having a
   reset. The memory side comes out of reset in RUN and reads an entry that
   was never written, before the first round begins.

L2, stale acknowledge after ``rst_mem_n``
   The memory side enters HELD and acknowledges. ``rst_mem_n`` then pulses,
   which puts the slave back in RUN with its request set. The core still holds
   the acknowledge in its synchronizer and goes on to CLEARED. It sees a stale
   reset level of 0 and goes to RELEASE, then sees the acknowledge low and
   enters RUN, and pushes an entry. A second ``rst_mem_n`` pulse follows, and
   the memory side, again in RUN after its reset, executes the entry that was
   queued before that reset.

L3, pointer cleared under a running peer
   In the same sequence the memory side keeps a stale hold of 1 in its
   synchronizer while the core has already returned to RUN. It then enters
   HELD and clears its read pointer while the core writes, so the core sees the
   pointer jump back.

L4, spurious second round
   Request and acknowledge travel on separate synchronizers. The core sees the
   acknowledge fall before the request falls, enters RUN, and then leaves it
   again on the old request. Writes accepted in between are discarded
   although no reset asserted after them.

Patches of the level handshake each failed in the model with another pulse seen
late. The patches tried were gating the slave on its request, a safe reset
value for the request synchronizer, and letting RELEASE return to HOLD. A reset forced a state that the other side had
not acknowledged. The corrected controller therefore steps each side around a
cycle of four states, sends each state as a 2-bit Gray code, and lets a reset
act only through those steps. It is the controller of the specification
(Kairouan-FBC specification, section Link controller), and both configurations
of ``make model`` prove it.

M1, bit mask after a round
   Found with ``MASK_RESEND=0``. A clear and a bit mask commit are accepted,
   and their markers enter the queue. ``rst_mem_n`` drops both markers with the
   queue and returns the merge engine's active mask to all ones, while the
   core's committed mask stays at the new value. The next line write is merged
   with all ones. ``rst_core_n`` gives the mirror case. The fix is a MASK marker
   with the committed mask as the first queue entry after every round.

F1, read without flush
   Found with ``READ_FLUSH=0``. A write opens a line, and a read of the same
   address enters the queue without flushing it. The read returns the old value.

Pipeline model
--------------

``model/wcb_pipeline.m`` is synchronous. One rule is one core clock cycle, and
its parameters are that cycle's inputs: a pipeline write (tag, beat, byte
enables, data), a pipeline read, a flush from the idle timer or the ring, and
whether the pipe queue and write-data FIFO drain a word. The idle timer and the
ring flush arrive in cycles without a write. The size is 2 lines, 2 tags, 4
beats of 2 bytes, a pipe queue of 2 entries and a write-data FIFO of 4 words.
Lines and tags are symmetric and Rumur reduces by that symmetry.

Stages
~~~~~~

A write accepted in cycle t is in the port register in t+1 and in lookup in
t+2. Lookup searches the open lines for its tag, or allocates a free line and
clears its flop copy, merges its byte enables into the flop copy, and queues
the line's eviction when the line is full. With no free line and no hit the
lookup stalls, the port register holds, ``pipe_wr_ready`` is low, and the oldest
open line is queued for eviction. In t+3 the write stage writes the data bytes
under their enables into port 0 of the data macro and the merged mask into port
0 of the mask macro.

The eviction engine takes the oldest queued line when the pipe queue has room,
the write-data FIFO has four free words and no write to that line is in the
write stage. In its first cycle it pushes the WRITE entry and reads beat 0
through port 1 of the data and mask macros. Beats 1 to 3 follow in the next
three cycles. Each beat's byte enables are the mask macro's data ANDed with the
flop copy taken when the eviction started. The line is free for a new lookup in
the cycle that reads beat 3.

A read accepted in cycle t reaches its lookup in t+2, after a write accepted in
the same cycle. A hit closes the open line and queues its eviction. The read
then waits for the last queued line of its tag and enters the pipe queue in the
cycle after that line's WRITE entry, ahead of any later line write. While the
write lookup stalls, the read lookup holds as well.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - How the model checks it
   * - bytes reach the queue
     - Every line write enables exactly the bytes written since the line was
       allocated, each with its last value.
   * - line reuse
     - No write stage writes a beat of a line whose eviction has not yet read
       that beat. A read and a write of one address in one cycle give an
       unknown value, which fails the data check.
   * - ownership
     - At most one open line per tag, and the flop copy of an open line equals
       the bytes written to it.
   * - read order
     - A read enters the pipe queue after every line write holding a write
       accepted in the same or an earlier cycle, and no line write ahead of it
       holds a write accepted later.
   * - deadlock
     - Once requests stop, with the flush and drains on, no cycle leaves the
       state unchanged before the buffer is empty. A loop of several cycles is
       not checked.

Left out
~~~~~~~~

Each run is bounded to three or four writes and one read. ``wcb_masks`` uses any
byte enables, while ``wcb_reads`` and ``wcb_full`` use full-beat writes, so that
a full line and a stall fit in the budget. The model has no markers, resets,
bit mask or read reservations, which the message model covers. The write-data
FIFO takes a line's four words at once. The eviction picks the lowest open
line on a miss without a free line, which the symmetry makes the same as the
oldest of two.

Findings
~~~~~~~~

P1, eviction before the write stage (R2)
   Found with ``MASK_STAGE_WAIT=0``. Write W1 goes to beat 0 in cycle 0 and W2 to
   beat 1 in cycle 1. A flush in W2's lookup cycle queues the line, and the
   eviction starts in the next cycle while W2 is in the write stage. Beat 1 is
   written after the eviction started and never reaches the queue.

P2, stale masks in the mask macro
   Found with ``MASK_GATE=0``. One write to byte 0 of beat 0 is flushed. The
   eviction reads beats 1 to 3 of the mask macro, which hold power-up contents
   or the masks of the line's previous owner, and enables bytes that were never
   written. The merged mask is written only for the beats a line writes, so the
   macro alone cannot tell which beats belong to the current owner. The fix is
   to AND each beat's macro mask with the flop copy taken at the start of the
   eviction.

P3, read passes a stalled write
   Found with ``READ_BEHIND_WRITE=0``. W1 (tag A) and W2 (tag B) open both lines.
   W3 (tag A) is accepted, then a read of tag A arrives with a flush, which puts
   both lines in eviction. W3's lookup stalls without a free line. The read
   looks up on its own, waits only for A's old line, and enters the queue
   before W3 has joined any line, so it misses W3's data. The fix is to hold
   the read lookup whenever the write lookup stalls.

Decisions for the specification
-------------------------------

The models needed these rules. Each one has to stand in the specification and
the interface document.

#. The link controller is the 4-phase, Gray-coded one of the specification.
   Its state flops and code synchronizers reset only while both domains are in
   reset.
#. The core side pushes or pops only while it sees the slave in RUN. Each side
   holds its copies of the other side's pointers and of the memory ready flag
   at 0 outside RUN.
#. After every round the first pipe-queue entry is a MASK marker with the
   committed mask, and the merge engine's active mask resets with
   ``rst_mem_n``.
#. When the memory side leaves RUN it drops a popped WRITE or MASK that still
   waits for its data, and read data it has not pushed. A line whose words are
   all staged still completes.
#. Writes and reads accepted before the core side leaves RUN after
   ``rst_mem_n`` may be lost, whole lines at a time. Reads in flight may still
   be answered, with correct data, until then, and never afterwards. The
   interface document has to give this window in core cycles.
#. A clear or bit mask commit that has not yet pushed its marker survives
   ``rst_mem_n`` and is pushed after the round. ``rst_core_n`` drops it.
#. While a marker is pending, both pipeline ports hold ``ready`` low. The
   flush lets a read already accepted enter the queue before the marker.
#. The CAM matches open lines only. A write to an address whose line is
   evicting opens a new line.
#. A read that hits waits for the last queued line write of its address and
   enters the pipe queue next, ahead of any later line write.
#. An eviction starts only in a cycle in which no write to its line is in the
   write stage.
#. Eviction byte enables are the mask macro's data ANDed with the flop copy
   taken at the start of the eviction.
#. A line may be looked up again in the cycle that reads its last beat.
#. A stall of the write lookup holds the read lookup too.
