Kairouan-FBC protocol models
============================

Two Murphi models check the protocols of Kairouan-FBC before and beside the
RTL. The message model covers what crosses between the core and memory domains:
the combining buffer's line states, the pipeline queue with its markers, the
memory side executing it, read return, the link controller and a reset of either
domain at any time. The pipeline model covers the combining buffer cycle by
cycle: the pipeline port registers, the tag CAM with its write and read compare
ports, allocation, the byte-mask flops, the write stage into port 0 of the
macros, the seal of a line that a read hits, the choice of eviction, the drain
through port 1, and the marker queue with its stop and flush. Both run at the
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
     - a read that leaves the port while an older write is still held there
   * - ``READ_SEAL``
     - pipeline
     - a sealed line that the write compare still matches
   * - ``READ_FIRST``
     - pipeline
     - a write that merges into the line a read of the same lookup cycle hits
   * - ``READ_ONE_AT_A_TIME``
     - pipeline
     - a port that takes a second read while the buffer serves the first
   * - ``WRITE_GATE_FREE``
     - pipeline
     - writes held while a read is offered or in service (bench finding B1)
   * - ``VICTIM_WAITS``
     - pipeline
     - a stalled miss that takes a victim while a line is leaving (bench
       finding B2)
   * - ``MARKER_HOLD``
     - pipeline
     - a marker queue that folds a request into its last entry when it is
       full, with no hold of the register write (design review finding F1)
   * - ``READ_AFTER_CLEAR``
     - pipeline
     - a read queued ahead of a clear that started before the port took it

Results
-------

The message model ran with two threads (``MODEL_THREADS=2``) and the pipeline
model with three, on the project machine while other jobs were loading it.
Times include only checking. Generating and compiling a verifier takes 10 to
20 s more. With the default of four threads each configuration runs in under
five minutes.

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
     - 113 s
     - pass
   * - ``link_markers``
     - 1 address, 1 read, 1 marker, 1 reset, random power-up pointers
     - 18,098,222
     - 249 s
     - pass
   * - ``wcb_masks``
     - 3 writes of any byte enables, 1 tag
     - 978,694
     - 32 s
     - pass
   * - ``wcb_reads``
     - 3 full-beat writes, 1 read
     - 1,715,190
     - 185 s
     - pass
   * - ``wcb_two_reads``
     - 2 full-beat writes, 2 reads
     - 210,312
     - 22 s
     - pass
   * - ``wcb_full``
     - 4 full-beat writes
     - 1,284,804
     - 102 s
     - pass
   * - ``wcb_any_two_reads``
     - 2 writes of any byte enables, 2 reads
     - 1,752,904
     - 179 s
     - pass
   * - ``wcb_short_lines``
     - lines of 2 beats, 3 writes of any byte enables, 2 reads, 1 tag
     - 792,644
     - 33 s
     - pass
   * - ``wcb_markers``
     - lines of 1 beat, 2 writes, 1 read, 3 mask commits or clears, 1 tag
     - 949,640
     - 73 s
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

Every broken variant of ``make model-broken`` fails. Most fail within five
seconds of checking. ``MARKER_HOLD=0`` runs at the size of ``wcb_markers``
without the read and fails after 8 s, and ``READ_AFTER_CLEAR=0`` fails within
a second. The variant with a later write merged into the read's line
takes about 20 s, and the variant without the MASK marker after a round from 12
to 106 s, as the threads share the search differently from run to run.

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
enables, data), a pipeline read, a flush from the idle timer or the ring,
whether the pipe queue and write-data FIFO drain an entry, which of two
candidate lines the eviction register takes, a mask commit with a one-bit mask
or a clear start, and whether the return buffer grants space to the read in
service. The idle timer and the ring flush
arrive in cycles without a write. The size is 2 lines, 2 tags, 4 beats of 2
bytes, a pipe queue of 2 entries, a write-data FIFO of 2 lines and a marker
queue of 2 entries. Lines and
tags are symmetric and Rumur reduces by that symmetry. Every decision in a cycle
reads the registers as they stand at the start of the cycle, as in the RTL.

Stages
~~~~~~

A write taken by the port in cycle t is in the port register in t+1, where the
write compare looks it up. It merges into an open, unsealed line of its tag or
allocates a free line, and updates the line's flop copy of the byte mask. In
t+2 the write stage writes the data bytes under their enables into port 0 of the
data macro and the merged mask into port 0 of the mask macro. Without room the
write stays in the port register and the port takes no other write.

A read taken by the port waits in the read register until the write that the
port held at that time has been taken by the buffer. It is then offered to the
read compare, and the buffer takes it in the same cycle. A hit seals the line.
The port takes the next read only after the buffer has queued the last one. A
write that meets a read of its own tag in the lookup does not merge into the
line the read hits.

Each cycle the eviction register decides at most one line, in this order: the
sealed line of the read in service, the candidate registered in the previous
cycle (a full or flushed open line), and the oldest open line for a write that
stalled in the previous cycle. A victim is taken only while no line is free and
none is leaving. No decision follows another directly, and while a read is in
service only its own line is decided. The decision closes the line and pushes
its WRITE entry. The drain takes the decided line in the next cycle, or in the
cycle that reads the last beat of the line before it, and reads one beat per
cycle through port 1 of the data and mask macros from the cycle after. Each
beat's byte enables are the mask macro's data, gated off for a beat the flop
copy shows unwritten. The line is free from the cycle after its last beat. The
read enters the pipe queue once no line is sealed, not in the cycle after a
WRITE entry, and only in a cycle in which the return buffer grants it space.

A mask commit or clear start is a request to the marker queue in the cycle it
arrives. Its entry counts the write that the port holds then, less the writes
that earlier entries count, and notes whether the port holds a read or the
buffer serves one. A mask commit with no write counted and a last entry that is
a mask commit replaces that entry's mask. Otherwise it takes a free entry, and
a request arrives only while one is free, as the register hold allows. The
head entry's counted writes are taken, then the port stops, every open line is
flushed, and the marker enters the pipe queue once every line is drained, no
WRITE entry is due, and no read that came before it is still in service. A
read waits for every clear in the queue that came before it, and the flush and
the markers pass it meanwhile.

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
     - No write stage writes a beat of a line whose drain has not yet read
       that beat. A read and a write of one address in one cycle give an
       unknown value, which fails the data check.
   * - ownership
     - At most one open, unsealed line per tag and at most one sealed line.
       A sealed line is open while its read is in service. The flop copy of a
       line equals the bytes written to it.
   * - read order
     - One write of a run carries the value 1. When a read of its tag enters
       the pipe queue, that write's line write must already be queued exactly
       when the port took the write in the same cycle as the read or earlier.
   * - room
     - A write waits only while no line is free and no open, unsealed line
       holds its tag, apart from the line of a read in the same lookup cycle.
   * - one victim
     - A stalled write takes a victim only while every line is open.
   * - markers
     - Every write notes the mask and the number of clears requested when the
       port took it. A line never holds writes with different notes, and its
       WRITE entry enters the pipe queue when the last mask queued is that
       mask and exactly that many clears are queued.
   * - reads and clears
     - A read enters the pipe queue when exactly the clears requested before
       the port took it are queued.
   * - deadlock
     - Once requests stop, with the flush and drains on, no cycle leaves the
       state unchanged before the buffer is empty. A loop of several cycles is
       not checked.

Left out
~~~~~~~~

Each run is bounded to a few writes and reads. The model's default size (3
writes of any byte enables, 1 read, 2 tags, lines of 4 beats) runs past five
minutes. The review of the combining-buffer change measured 370 s for it, and
783 s with two reads. Each size that ``make model`` runs leaves out part of it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Left out
   * - ``wcb_masks``
     - Reads, a second tag and so victims, and markers. One tag still reuses
       lines after a flush, which is what the mask checks need.
   * - ``wcb_reads``
     - Partial beats, and markers.
   * - ``wcb_two_reads``
     - Partial beats, a third write and so a stalled miss, and markers.
   * - ``wcb_full``
     - Partial beats, reads and markers.
   * - ``wcb_any_two_reads``
     - A third write, so no stalled miss, victim or full line, and markers.
   * - ``wcb_short_lines``
     - A second tag and so victims, beats 2 and 3 of a line, and markers.
   * - ``wcb_markers``
     - Partial lines, since a line is one beat, a second tag and so victims,
       and a second read.

``wcb_masks`` took 293 s and 4,652,902 states on two threads with two tags and
passed once by hand. Three writes with two reads on lines of two beats and two
tags were stopped at the limit of five minutes with 4,900,000 states explored
on three threads, so ``wcb_short_lines`` uses one tag. Three writes with two
reads on full lines were checked once by hand (3,277,860 states, 258 s, pass).

The model has no resets, and the mask is one bit, which is enough to tell two
masks apart. The return buffer's space is a free input in each cycle with a
read in service, and its counters are left out. The message model covers
resets and reservations. The pipeline port holds one write and one read, without
the skid register, which changes when the port takes a request but not the
order in which the buffer sees it. The write-data FIFO counts whole lines, and
the drain pushes a line's four words at once. The model pushes a WRITE entry in
the cycle of its decision, one cycle before the RTL, and the RTL's rule that a
read is not queued in the cycle of a WRITE entry keeps the same order.

Findings
~~~~~~~~

P1, eviction before the write stage (R2)
   Found with ``MASK_STAGE_WAIT=0``, in which the drain reads beat 0 in the
   cycle it takes the line. A flush closes a line in the cycle a write merges
   into it, and the drain reads beat 0 while that write is in the write stage.
   The beat never reaches the queue. In the RTL the eviction register and the
   drain register keep two cycles between the last write and the first read.

P2, stale masks in the mask macro
   Found with ``MASK_GATE=0``. One write to byte 0 of beat 0 is flushed. The
   eviction reads beats 1 to 3 of the mask macro, which hold power-up contents
   or the masks of the line's previous owner, and enables bytes that were never
   written. The merged mask is written only for the beats a line writes, so the
   macro alone cannot tell which beats belong to the current owner. The fix is
   to gate each beat's macro mask with the flop copy taken when the drain
   starts.

P3, read passes an older write
   Found with ``READ_BEHIND_WRITE=0``. A write and a read of one tag are taken
   by the port in the same cycle, and the read is looked up in the cycle that
   the write allocates its line. The read misses and is queued ahead of the
   line, so it misses the write. The fix is that a read leaves the port only
   after the buffer has taken every write that the port took with or before it.

S1, later write merged into the sealed line
   Found with ``READ_SEAL=0``. W1 of tag A opens a line, and a read of tag A
   hits and seals it. In the next cycle W2 of tag A merges into the sealed line
   while its eviction is decided, and the line write carries W2 ahead of the
   read. The fix is that the write compare skips a sealed line, so W2 opens a
   new line. The seal also keeps every match one-hot, since a write that meets
   the read in its lookup cycle opens a second line of the same tag.

S2, later write merged into the read's line
   Found with ``READ_FIRST=0``. W1 and a read of tag A are taken by the port
   together, and W2 of tag A follows in the next cycle. The read waits for W1
   and reaches the lookup in the same cycle as W2. W2 merges into W1's line,
   which the read hits, the line is evicted ahead of the read, and the read
   returns W2's data although the port took W2 after it. The fix is that such a
   write opens a new line.

S3, second read overtaken by a write
   Found with ``READ_ONE_AT_A_TIME=0``. W1 of tag A is taken, and a read R1 of
   tag A hits and seals its line. The port takes a second read R2 of tag A at
   once, which waits while R1 is served, and then W2 of tag A, which opens a
   new line. When R2 is looked up it hits W2's line and returns W2's data. The
   fix is that the port takes the next read only after the buffer has queued
   the last one, so a read is always looked up in the cycle it arrives.

B1, writes held behind a read
   Found with ``WRITE_GATE_FREE=0``, the rule of the first RTL. A read of tag A
   is offered with both lines free, and a write of tag A waits while the read is
   served. The model stops at the first such cycle.

B2, second victim for one stalled write
   Found with ``VICTIM_WAITS=0``, the rule of the first RTL. W1 of tag B opens
   line 1, which a flush closes. W2 of tag A opens line 0. W3 of tag B misses
   and stalls. Line 1 moves from the eviction register into the drain, and the
   old rule, which waited only for the register, takes line 0 as a victim
   while line 1 is still draining and about to become free.

F1, marker folded across a write
   Found with ``MARKER_HOLD=0``, the rule of the RTL before the review of the
   combining-buffer change. A write opens a line, and a mask commit and a clear
   fill the marker queue while the line is evicted. A second clear arrives in
   the cycle in which the port takes a second write, and folds into the first
   clear's entry. The second clear never reaches the pipe queue, and the second
   write's line is queued behind one clear instead of two. The fix is the
   register hold and the merge of a mask commit only into a last mask entry
   that no write has passed.

C1, read ahead of an earlier clear
   Found with ``READ_AFTER_CLEAR=0``, the rule of the same RTL, in which a
   marker waits only for a read in service. A mask commit is queued, and a
   clear is requested in the cycle in which the port takes a read. The read is
   served while the mask marker leaves, and it is queued ahead of the clear
   marker, so it returns the data from before the clear. The fix is that a
   read waits for every clear that came before it.

The unit bench of the combining buffer has a directed case for each: P1 and P2
with two writes to one beat at distances 0 to 3 followed by a read hit, P3
with a write and a read of one word in one port cycle, S1 with a read of a
partial line while the queue is held and more writes to it, S2 with a later write that meets a read
of its line in the lookup, S3 with a second read and a later write while the
first read waits for its line, B1 with reads among writes, and B2 with 100
partial lines that must give exactly 68 evictions, oldest first. F1 has its
own bench of the marker queue, and the random ordering bench of the buffer
covers F1 and C1.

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
#. While a marker is pending, the pipeline write port holds ``ready`` low. A
   read that the port held when the marker's request arrived enters the queue
   before the marker, and a read taken later waits for every clear before it.
#. A mask commit or clear start never shares an entry of the marker queue
   across a write. Its register write is held while no entry is free.
#. The CAM matches open lines only. A write to an address whose line is
   evicting opens a new line.
#. A read that hits seals its line. The write compare skips a sealed line, and
   the line is evicted ahead of the read, whose entry follows its line write.
   While a read is in service no other line is evicted.
#. A write that meets a read of its own line in the read's lookup cycle opens a
   new line.
#. The port takes the next read only after the buffer has queued the last one.
#. An eviction starts only in a cycle in which no write to its line is in the
   write stage.
#. Eviction byte enables are the mask macro's data, gated off for a beat that
   the flop copy shows unwritten when the drain starts.
#. A line is free from the cycle after its eviction reads its last beat.
#. A read leaves the port only after the buffer has taken every write that the
   port took with or before it.
#. A stalled miss takes one victim, the oldest open line, and none while a line
   is free or leaving.
