Kairouan-FBC design review
==========================

The plan was reviewed before any design work by reviewers who had taken no
part in it and saw only the requirements, the plan and the limits. They worked
concrete cases through it and recomputed its budgets, and they reported only
faults they could show. Each finding below has its failing case, its severity,
the fix made in the specification or the reason for none, and the test or run
that covers it. Bench runs are named by their ``test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAM supply rings lie inside an obstruction band on met1 to met4,
       0.62 to 0.76 um in from each edge, so only via4 from met5 reaches them.
       A grid on met1 to met4 leaves all 16 macro supply pins open and 64 mW
       unfed.
     - serious
     - Horizontal met5 straps across the block, drawn as the chip grid's straps
       at the pitch that the integration notes give, are the block's supply
       pins and carry nothing else. Signals stay on met1 to met4.
     - ``signoff run --only macros,grid,ir`` on the first placed and gridded
       database
   * - R2
     - The byte-mask read-modify-write had two or three writes in flight.
       Writes to one beat with bytes 0x0F, then another, then 0xF0, or two
       writes to a beat followed by an eviction of its line, read a mask before
       the earlier write had landed, and bytes never reached SDRAM.
     - serious
     - The mask pipeline is stated stage by stage. Merges read the flop copy of
       the masks (S4). An eviction starts only after its line's last accepted
       write has reached the mask macro's write stage.
     - Murphi pipeline model, then ``mask_beat`` (writes to one beat at
       distances of 0 to 3 cycles, then an eviction) on the RTL and netlists
   * - R3
     - Eight postponed refreshes at an interval of 1560 give a row
       4104 × 1560 + 10 = 6,402,250 cycles between refreshes, more than 64 ms.
       A ``rst_mem_n`` with refreshes owed loses them.
     - serious
     - The interval resets to 1500 with at most eight postponed, and the bound
       (4096 + postponed) × interval + latency ≤ 6,400,000 is stated for both
       registers. The initialization after ``rst_mem_n`` issues eight
       refreshes.
     - The device model records each row's last refresh and fails a gap over
       64 ms. ``refresh`` (postponement at its limit) and ``reset_mem`` (reset
       with eight owed)
   * - R4
     - No row-open timer existed. A pipeline slice of 20,000 cycles on one row
       keeps it open for 200 us, beyond tRAS(max).
     - serious
     - A row-open timer for each bank forces a precharge, reset to 10,000
       cycles.
     - The device model checks tRAS(max). ``refresh`` runs a long single-row
       slice
   * - R5
     - ``rst_core_n`` cleared the core write pointer at once while the memory
       side still sampled the old Gray value. Three bits changed together, the
       synchronizer could resolve to any code, and the sequencer popped a stale
       line write. Clearing the storage instead let the burst in progress write
       zeros with all bytes enabled.
     - serious
     - Link controllers hold both halves of each crossing and clear their
       pointers synchronously in one round, and ports open only when both sides
       run (S2). The sequencer stages a whole line before its WRITE. The same
       holds for ``rst_mem_n``.
     - ``reset_core`` and ``reset_mem``, each reset alone at 40 or more phases
       of the other clock in mid-traffic, with the SDRAM image compared with
       the model and an access in the first cycle after release. The link
       controller's unit bench and the Murphi message model
   * - R6
     - A row-hit flag computed at enqueue went stale. With row 5 open in bank
       0, writes to row 0x105 and then row 5 were queued. The first reopened the
       bank at 0x105, and the second, still marked as a hit, wrote into row
       0x105. A refresh with hits queued sent column commands to idle banks.
     - serious
     - Each entry's hit flag is recomputed every cycle from the open-row table
       and registered, so ACT, PRE and REFRESH clear it.
     - ``banks`` (two rows of one bank alternating in the queue, a refresh
       forced with three entries queued). The device model flags a column
       command to an idle bank or a wrong row
   * - R7
     - Nothing enforced rules that span banks or the data bus. A READ to bank
       0 at CAS latency 3 and then a WRITE to bank 1 four cycles later cut the
       read short. A look-ahead ACT one cycle after another broke tRRD.
     - serious
     - The decision also takes registered flags of the shared timers (tRRD,
       tRC, tMRD, read-to-write turnaround with DQM, data-bus occupancy).
     - The device model checks who drives the data bus each cycle, tRRD, tRC
       and tMRD. ``mixed`` (pipeline reads among line writes to other banks,
       and a refresh at a row end during a clear)
   * - R8
     - A 10.0 ns bound on a Gray pointer launched on ``clk_mem`` let bit 0
       arrive 9.9 ns late and bit 1 early, so the receiver sampled a code two
       steps ahead and read an unwritten entry.
     - moderate
     - Gray pointer buses are bounded at 8.0 ns. Held buses and toggles keep
       10.0 ns, which is also the limits' ceiling.
     - ``signoff run --only crossings,constrained,slack`` on the max-delay
       paths in every mode and corner
   * - R9
     - The host buffer is one 32-bit macro and takes a 64-bit beat in two core
       cycles. Host beats at the head of the shared return FIFO stalled it, the
       READ gate closed, and the host slice idled the bus. With host reads
       during a clear about 18% of cycles were idle and the clear fell under
       85%.
     - moderate
     - A 64-bit skid register at the host fill, at most one host burst in the
       return FIFO, and a slice that ends early when its head is blocked by
       credits.
     - ``host`` (host reads during a clear with the display running) checks
       the clear figure and counts display underflow
   * - R10
     - The limits' ceiling of 70,000 cells lets synthesis reach 105,000, three
       times the planned 35,000.
     - moderate
     - None. The ceiling is twice the planned size because synthesis settings
       alone move the count by half. The planned size is held by the
       project's own count of placed cells against 35,000.
     - ``placed_cells`` reported after each placement in ``runs/`` and the
       README
   * - R11
     - The unit estimates summed to about 24,000 cells, which reaches 35,000
       placed only with 35% or more growth at 64 lines.
     - moderate
     - The first synthesis replaces the estimate, and ``WCB_LINES`` is set
       within 32 to 64 to come nearest 35,000 placed cells. If it is still off,
       the planned size is corrected in the specification. No logic is added
       or removed for size.
     - Cell counts at the first synthesis and placement, recorded in ``runs/``

The review also noted two smaller points. The clock controller's mux and gate
take 1.0 to 1.2 ns at ss, so the insertion budget was rebalanced to
1.1 + 1.5 + 0.9 ns. Pins addr1[7:4] of the 32x256 macro lie on its bottom edge,
so the drain addresses cross a channel.

The reviewers found these parts sound: the macro area and 45% utilization in
about 5.3 by 0.9 mm, the macro row and strip heights, the pins per edge, the port
budgets, the SRAM falling-edge read path (about 5.4 ns), the sequencer decision
(about 8.9 ns after derates), one write per core cycle through the data macros,
the clear at 85% without host reads, the 3-stage path from queue head to port,
in-order execution of the pipeline queue, return-space reservation, and scan
chains kept within one domain.

Second review
-------------

The decisions taken after the first review were reviewed the same way, and four
further cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bit mask written from the ring took effect in the memory domain at
       once. A pipeline write taken under the old mask but still in the
       combining buffer was merged with the new mask.
     - serious
     - A write to ``BIT_MASK_HI`` stops pipeline writes, flushes the buffer,
       queues a mask marker with the new mask and resumes. The merge engine
       takes the new mask only when the marker reaches the queue head. A clear
       start uses the same sequence with a clear marker.
     - ``collide`` (mask change against pipeline traffic), ``mask_beat``
       (bit-mask writes), the Murphi message model
   * - S2
     - A reset of one domain cleared pointer, toggle and held-bus flops
       asynchronously while the other domain was reading them, so the reader
       could see a pointer jump and pop or push a stale entry.
     - serious
     - No raw or synchronized reset clears a flop that another domain reads.
       The link controller of each pair of domains clears them synchronously
       while the other side is held. Each side steps around a four-state
       cycle and sends its state as a 2-bit Gray code, so the other side sees
       every step in order, and both halves restart empty together.
     - ``reset_core``, ``reset_mem``, the link controller's unit bench, the
       Murphi message model
   * - S3
     - After a reset of one domain, a request toggle left at its old value
       against a cleared copy on the other side replayed a register write from
       before the reset, for example a second clear start.
     - serious
     - The toggles, held buses and last-seen copies of the ring handshakes are
       cleared while their link is not in RUN. A clear start reaches memory
       only as a marker in the pipeline queue, which either reset discards.
     - ``reset_ring``, ``reset_core`` (ring accesses at the reset), the Murphi
       message model
   * - S4
     - The byte-mask macro needed three accesses in one cycle (a merge read, a
       mask write and an eviction read) but has two ports, so either full-rate
       writes or evictions failed.
     - serious
     - The combining buffer keeps a flop copy of each live line's byte mask for
       merging and full-line detection. Port 0 of the mask macro writes the
       merged mask of each written beat, and port 1 serves evictions alone.
     - Murphi pipeline model, ``mask_beat``, and ``workload`` with its
       ``write_accept_pct`` figure at 100

Findings of the protocol models
-------------------------------

The Murphi models found these cases after the reviews. Each is fixed in the
specification and the RTL, and each counterexample is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 25 25

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - L1
     - At power-up the memory side reset into RUN and read an unwritten entry
       through its unreset copy of the write pointer before the first round.
     - The link state flops reset only while both domains are in reset, the
       slave to WAIT, and pointer copies are held at 0 outside RUN.
     - Message model (``link_resets``), four-state check
   * - L2
     - ``rst_mem_n`` pulsed during a round, and the core acted on an
       acknowledge from before it. A second pulse left the memory side
       executing an entry queued before that reset.
     - The four-state cycle with Gray-coded states, which replaced the hold,
       request and acknowledge levels.
     - Message model, ``reset_mem``, the link unit bench (no word pushed
       before a reset is popped after it)
   * - L3
     - In the same sequence the memory side cleared its read pointer while the
       core was running.
     - As L2.
     - Message model, the link unit bench with a randomised synchronizer
   * - L4
     - The core saw the acknowledge fall before the request, ran, held again
       and discarded writes without any reset.
     - As L2. One synchronizer carries both bits of a state.
     - Message model, the link unit bench (every round follows a reset)
   * - M1
     - A bit mask commit, then ``rst_mem_n`` dropped its marker with the
       queue, and the next write merged with all ones. ``rst_core_n`` gave the
       mirror case.
     - After every round the combining buffer queues a MASK marker with the
       committed mask ahead of any write.
     - Message model (``link_markers``), ``collide``
   * - P1
     - A flush at the lookup of a write one cycle behind another started the
       eviction while the second write was in the macro write stage, so its
       beat never reached the queue (review finding R2).
     - An eviction starts only when no write to its line is in the write
       stage.
     - Pipeline model, ``mask_beat``
   * - P2
     - The mask macro alone gave stale or power-up masks for beats the line's
       current owner never wrote.
     - The evicted byte enables are the macro's mask ANDed with the flop copy
       of the line's mask.
     - Pipeline model, ``mask_beat``
   * - P3
     - With both lines evicting, a write stalled at lookup and a later read
       passed it and missed its data.
     - A read leaves the pipeline port only after every older write has
       entered the combining buffer.
     - Pipeline model, ``collide``

Findings of the bench
---------------------

The bench found these cases while its checks were sharpened against surviving
mutants and while the interface was settled for them. The interface now states
the rule that each one is judged by. B1 and B2 are fixed in the RTL, and the
fix of B1 changes the combining buffer's lookup (Kairouan-FBC specification,
section Combining buffer). B3 is closed in the interface, and B4 is open in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Item
     - Case
     - State
     - Evidence
   * - B1
     - A pipeline read offered among writes holds ``pipe_wr_ready`` low for
       about three cycles, because the combining buffer takes no write while a
       read is offered or in service. The interface says that a read never
       holds writes back, and the throughput target asks for one write a
       cycle while the buffer has room. The frozen RTL gave 48.7% in
       ``write_accept_reads_pct``.
     - Fixed. The read has its own compare port and seals the line it hits,
       and the port passes one read at a time.
     - ``workload``, goal ``bench_write_accept_reads_pct``. Unit bench of the
       combining buffer, reads among writes. Pipeline model,
       ``WRITE_GATE_FREE=0``
   * - B2
     - A miss that stalls at lookup evicts more lines than the rule names:
       33 partial lines gave 3 evictions where 1 was due, and 100 gave 69
       where 68 were due. The order stays oldest first and no data is lost.
     - Fixed. A stalled miss takes a victim only while no line is free and
       none is being evicted.
     - ``mask_beat``, which counts the line writes at the PHY port. Unit bench
       of the combining buffer, 100 partial lines. Pipeline model,
       ``VICTIM_WAITS=0``
   * - B3
     - The interface gave no lower bound for ``REFRESH_INTERVAL`` and did not
       say what the ring does with a run shorter or longer than six bytes.
       The RTL has branches for both that no documented use reached.
     - Closed in the interface. The specification derives a lower bound of
       43 cycles, and the interface states the behaviour below it and for
       runs of other lengths. The frozen RTL does what is stated.
     - ``refresh`` at the bound and at 14, 8 and 0 cycles, ``ring`` with
       runs of 1 to 5 and 7 to 14 bytes
   * - B4
     - The head-to-port path takes 4 memory cycles for every request timed on
       an open row without contention, where the specification gives three.
       It meets the requirements' limit of 4 with nothing to spare.
     - Open in the specification. The probe fails above 4.
     - ``make head-latency``, figures ``head_to_port_read_cycles`` and
       ``head_to_port_write_cycles``

Findings of the reset race benches
----------------------------------

Two benches race each reset against a transfer across the link:
``reset_race`` against FIFO pushes and pops, and ``handshake_race`` against
register accesses. A flop whose input changes inside its sampling window is
modelled by letting each bit keep its value from before or after the reset.
Both benches failed on the RTL before the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 23 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``rst_core_n`` falls inside the setup window of the ``clk_core`` edge
       at which the combining buffer pushes a word into the write-data FIFO.
       The push drops at once, because ``wr_run`` holds the synchronized
       reset and ``wr_push`` comes from flops that the reset clears. Each flop
       of the word and of ``write_binary`` keeps its old value or takes the
       new one, and ``write_gray`` may advance over a half-written word.
       ``write_binary`` may also take a value that is neither, such as 1111
       between 0111 and 1000, which ``write_gray`` takes up at the next edge as
       a jump of several steps. The memory side runs until it sees the master
       leave RUN. That state crosses in its own synchronizer and leaves at the
       same edge, or one edge later when the step resolves late. The memory
       side can therefore pop the torn word, or words from an earlier lap.
       ``rst_mem_n`` does the same to the read-return FIFO.
     - serious
     - ``write_gray`` is loaded from ``write_binary``, a cycle after the word
       is written, and only while ``wr_run`` is high. The reader then sees only
       words written at edges that the reset did not reach, and a push at the
       reset edge is discarded whole by the round.
     - ``reset_race`` at four clock ratios, with a run that must fail
       (``+race=publish``)
   * - C2
     - ``rst_ring_n`` falls inside the setup window of the ring edge at which
       a register access is issued. ``request_toggle`` may flip while the held
       bus keeps part of the previous access, since ``issue`` drops and the
       ring node's access fields are cleared at the same time. The target runs
       until it sees the ring leave RUN, which can be one ring cycle (40 ns)
       later. It then writes a register with a value that is half old and half
       new, or repeats the previous write, such as a second clear start. A
       target reset at the edge that holds read data and toggles the
       acknowledge likewise completes a ring read with a word that is half the
       register and half its reset value.
     - serious
     - The request toggles a cycle after the bus is held, only while
       ``ring_run`` is high, and ``done`` waits for that cycle. The
       acknowledge toggles a cycle after the read data is held, only while
       ``target_run`` is high. Each access takes one more cycle on each side.
     - ``handshake_race`` with the target at 13.333 and 10.0 ns, with a run
       that must fail (``+race=toggle``)

Review of the combining-buffer change
-------------------------------------

The change that gave the combining buffer its read compare port, the seal and
the one-victim rule was reviewed the same way. The reviewer was given only the
requirements, the plan and the change, and wrote its own benches of the buffer,
which are now unit benches of the project (``tests/unit/wcb``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The marker queue of four entries folded a request into its last entry
       when all were taken, so writes taken after that entry passed its
       marker. A write to line 0x10 is taken, the pipeline queue is full, and
       mask commits M0 to M3 fill the queue. A write to line 0x20 is offered
       and held, and M4 is folded into M3's entry. M3 never reaches memory and
       the write to 0x20 is merged with M2. With a clear in place of M3, the
       clear overwrites the write to 0x20. A full-screen clear keeps the
       pipeline queue full for milliseconds, so the case is reachable from the
       ring.
     - serious
     - No request is folded across a write. A write of ``BIT_MASK_HI``, or of
       ``CONTROL`` with the clear start, is held in the core domain while the
       entries in use and the requests on their way leave none free, and the
       ring refuses frames for core registers meanwhile. A mask commit with no write taken since
       a last queued mask commit replaces that entry's value. An assertion
       fails on a request that finds no entry.
     - ``tb_fold`` with the review's two cases and one that fills every
       entry, ``tb_wcb_random`` with mask commits in 4% to 5% of cycles over
       200 seeds, half of them with clears, both failing with the old queue
       restored
       (``tests/cases/wcb``), ``collide``, pipeline model ``wcb_markers`` and
       ``MARKER_HOLD=0``
   * - F2
     - The pipeline model left out the marker path (the stop, the flush of
       every line, the wait for a read in service, the marker queue) and the
       read push's wait for return space, so it could not have found F1.
     - moderate
     - The model has a marker queue of two entries, a one-bit mask and a clear,
       checks each line write against the mask and clears that stood when its
       writes were taken, and takes the return-space grant as an input.
     - ``make model`` (``wcb_markers``), ``make model-broken``
       (``broken_marker_fold``, ``broken_read_clear``)
   * - F3
     - The pipeline model's default size ran for 370 s, and 783 s with two
       reads, past the limit of five minutes.
     - minor
     - ``make model`` runs two smaller sizes, two writes with two reads, and
       three writes with two reads on lines of two beats with one tag. The
       protocol models document says what each size leaves out.
     - ``make model`` run times in the protocol models document
   * - F4
     - The plan said that a pipeline read never holds a write back. A write
       that meets a read of its own line in the read's lookup cycle counts as
       a new line and waits when no line is free.
     - minor
     - The plan's Combining buffer section and throughput paragraph, and the
       interface's room rule, state the exception.
     - ``tb_same``
   * - F5
     - The plan said that the pipeline queue keeps acceptance order. A write
       taken after a read of another line can join a line that is evicted
       ahead of the read.
     - minor
     - The plan states the order that holds: between a read and the writes of
       its own line, and between markers and all writes.
     - ``tb_later``

The review's random bench, extended to model a clear as an overwrite of every
line, then found that a pipeline read taken after a clear start could be queued
ahead of the clear marker and return the old data, which the interface rules
out. Each marker now notes whether the one read held in the port or in service
came before it. A marker waits for such a read, and a later read waits for every
clear ahead of it. ``tb_wcb_random`` with clears and the pipeline model with
``READ_AFTER_CLEAR=0`` fail with the old rule.

Review of the power plan
------------------------

The plan's Power and Spare cells sections for release 2.0 were reviewed before
any RTL changed, by a reviewer who was given only the requirements with the
release's targets and the plan, and who worked the cases by hand. Three
findings were serious. The plan was fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The idle target was judged without saying how. Sign-off's workload
       power adds a fixed 8 mW for each SRAM, 64 mW in all. Counted in the
       idle figure, release 1.1's 179.6 mW against about 110 mW after gating
       is 62%, and no gating can bring the 64 mW down. Left out, it is about
       40%.
     - serious
     - The plan defines one idle method for both releases: a simulated idle
       period of the final netlist, with the power tool reading its activity
       and the extracted wires at the typical corner, counting cells and the
       SRAMs' views, without the fixed allowance, which does not follow
       activity. The measurement prints the figure with it too.
     - ``make idle-power`` on both releases' routed databases
   * - P2
     - A gate's clock pin is balanced as a register. Its registers then come a
       gate delay later: 3.62 ns for release 1.1's latest register plus 0.45 ns
       is 4.07 ns, over 3.80 and 4.0 ns, and skew 0.79 ns, over 0.6 ns. A word
       of 66 to 95 flops makes the gate slower still.
     - serious
     - A gate drives at most 36 flops, wider words take two or three gates,
       the gate replaces a leaf buffer, the tree step balances at the
       registers, and the gate may cost at most 0.18 ns more than the buffer
       it replaces, or it is driven from one level higher.
     - ``make clock-check`` on the routed database, every mode and corner,
       gated registers among the sinks
   * - P3
     - Clusters 300 um apart on one line per strip leave points 283 um away
       by Manhattan distance, against the plan's 150 um, and the ends beyond
       the macro row have none.
     - serious
     - The rule is 250 um Manhattan (50 fF, 0.25 ns at ss), with one line per
       strip at 200 um pitch and four clusters at the ends, 62 clusters.
     - the floorplan check, which counts the clusters and their distances
   * - P4
     - Gating an SRAM port by its select was thought to drop the edge that
       ends the last access.
     - moderate
     - No change. The gate passes the whole high phase and the falling edge of
       a selected cycle, so every access ends, and the clock rests low, the
       macro's precharge phase. The rest is not simulated at transistor level,
       since the kit's models are behavioural.
     - the bench on RTL and on the final netlist
   * - P5
     - One tie cell drove all 26 inputs of a cluster, and the spare flops
       could be read as unclocked endpoints.
     - moderate
     - Two tie cells a cluster, at most 14 pins each, and every input of a
       spare constant, clock and reset included, so that no path starts or
       ends there.
     - the flow's check of every mode through global placement
   * - P6
     - The table counted two SRAM read captures a macro, where only port 1 is
       read, and its totals did not add up.
     - moderate
     - The table is recounted from the gated netlist.
     - synthesis of the gated RTL
   * - P7
     - The reset text said that a far side's reset closes the gates at once,
       where ``run`` falls a few cycles later, and that a reset of one domain
       stops only its own gates.
     - moderate
     - The text says what happens in those cycles (the link's round drops the
       words) and that the queue gates of both sides close.
     - the four-state check, which requires every gate enable known after
       each reset, and the bench's reset runs
   * - P8
     - The microcode gates might decode the ring's held bus and so end a
       crossing at a gate. The sequencer's decision reads gated microcode
       words, launched later.
     - moderate
     - The enables decode the memory side's copy. The decision path is timed
       with the late launch.
     - sign-off's crossings and slack
   * - P9
     - The SRAM clocks come a gate delay after the registers that drive their
       pins, so hold there rests on typical-only views.
     - moderate
     - The flow repairs those pins with 50 ps more margin, and the figure is
       marked as an estimate.
     - sign-off's slack at ff

Three fixes changed when they were built. For P2, the RTL gives each word one
gate, as one enable loads it, and the placement step splits each gate into
copies with the same enable that drive groups of at most 8 clock pins within
100 um, each gate on a tap of gates (Kairouan-FBC specification, section
Trees through the gates). For P3, the floorplan check found on the first
placed block of the gated RTL a point in a channel between macros 441 um from
the nearest of the 62 clusters, and points in the west end 299 um away. The
channels and ends now take a line along the core's middle (section Spare
cells), 72 clusters, and the farthest point is 241.2 um away in run 26. For P5, the
two ties of a cluster drive 20 and 6 pins, not 14 each as the fix said: the
gates of the mix have 20 inputs between them and the two flops 6.

The reviewer checked and found sound the workload target's arithmetic, the
test enable in shift and the capture pulses through the gates, the gate
enables' setup against an early gate clock, a reset meeting a push, the Gray
pointer and held-bus bounds with gated storage, and the port budgets.

Surviving mutants
-----------------

Sign-off's mutant draw of run 08 caught 28 of 30, and 19 of 20 in its control
group. Each of the three survivors is kept as a patch in ``tests/cases/mutants``,
and ``make mutant-proofs`` checks it against the original module. The equivalence
checker compares the two from a reset, with every other input of the module free.
Where it gives no answer, or where the mutant is known to differ, a SymbiYosys
miter of the two copies decides the claim instead, with its PDR engine. Each
proof is also run on a second mutant of the same module that does change its
ports, and fails there as it must: ``entry_conflict[1]`` held at 0 in the
look-ahead precharge, the slave's compare with HOLD in RUN changed, and
``clear_pending`` without the registered clear request.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - What was checked
     - Why no port can see it
   * - ``fbc_sequencer.sv``: ``entry_conflict[1]`` held at 0 in the look-ahead
       activate
     - Proved. The equivalence checker proves the mutated module equal to the
       original at every port, from a reset of ``rst_n``, in about 15 seconds.
     - It differs only when the flag is 1 while the bank's ``activate_ready`` is
       1. The flag comes from the open-row table one cycle earlier. A bank that
       was open then and is closed now was precharged in that cycle, and
       ``bank_touched`` then holds ``activate_ready`` at 0. An entry that keeps
       a stale flag while the link is down is invalid, and is written afresh
       when it becomes valid.
   * - ``fbc_link_ctrl.sv``: the ring to memory link's slave no longer sees the
       master in CLEARED while in RUN
     - Proved with ``scan_mode`` held at 0. The equivalence checker gives no
       answer, because it finds no relation between the registers of the two
       copies. The miter, with both clocks, all four reset inputs and their
       order free, proves that the four outputs stay equal after a reset of
       both domains. k-induction to depth 24 does not close, because its
       induction step may start in a state that is never reached and free
       clocks can hold that state for any number of steps. With ``scan_mode``
       free the checker finds a difference, which starts with ``scan_mode`` at
       1 during the reset, so the link resets are bypassed and the state flops
       keep the values that scan would load.
     - The master enters CLEARED only after it sees the slave in HELD. The slave
       leaves HELD only after it sees RELEASE, which follows CLEARED. The
       one-bit-per-step code keeps that order through the synchronizer, and the
       link reset puts the slave in WAIT, not RUN, so no reachable state
       reaches the changed compare. The mutant was drawn in the ring to memory
       instance, and the proof covers every instance.
   * - ``fbc_wcb_marker.sv``: the marker barrier compare held at 1 in
       ``stop_writes`` (control group)
     - Not equivalent at the module's ports. The equivalence checker finds
       ``stop_writes`` high in the mutant and low in the original in a cycle
       where the head marker still has writes ahead of it. The miter proves
       that the mutant raises ``stop_writes`` in every cycle in which the
       original does, and that its other outputs stay equal, with marker
       requests sent one at a time after the queue showed room, as the
       register block sends them. What this does at the block's ports
       remains an argument.
     - ``pipe_wr_ready`` may fall a cycle earlier ahead of a marker. The order
       of the writes and their results do not change, and the interface gives
       no cycle for that fall.

Review of the release 2.1 ECO
-----------------------------

The plan's section for release 2.1 was reviewed with only the requirements
and the plan at hand, and the cases were worked by hand. Two of the four
findings were serious. The figures in the table come from the ECO stage's own
timing report after extraction on the final layout and from sign-off, as the
last column says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ``CONTROL`` write strobe, 10.7 ns after the clock at the core
       registers, reaches a flag flop halfway to the port at about 12.45 ns
       and its D pin past 13.05 ns, later than the 12.73 ns required, so the
       clear would miss setup. The plan's budget for ``disp_ready`` was also
       misstated (the port's input delay is 6.0 ns, which leaves 7.33 ns).
     - serious
     - The flag flop stands by the display address generator's frame
       register, and the clear's gates stand by the middle of the strobe's
       loads, so the clear term is repeated toward the flop from there. The
       plan gives the port's budget as 7.33 ns after its 6.0 ns input delay.
       The worst path into the flag flop now has +1.96 ns at ss in the
       functional and capture modes.
     - the ECO stage's timing of every path through the spare cells; sign-off
       ``slack``
   * - E2
     - The new scan links are timed in no mode, and a link from a gated
       register with a late clock into a new flop on an ungated leaf can miss
       hold in shift, with no repair cells to mend it.
     - serious
     - Each flop cuts the chain link ahead of a register on its own clock
       leaf where there is one (the flag flop does, ahead of the frame
       register, whose source is on that leaf too). Hold is judged in every
       mode at ss and ff by sign-off, and the shift simulation runs through
       every chain of the ECO's netlist at its new length.
     - sign-off ``slack`` (shift at ss and ff); ``make eco-scan-shift``
   * - E3
     - The flag flop in channel_05 added more than 200 um of wire to a two
       register clock net, with no clock check of the ECO.
     - moderate
     - The clock net is the ungated ``clk_core`` leaf with a sink nearest the
       flop, and the flag flop moved to south_20 (152 um from its leaf's
       nearest sink, 173 um for the armed flop). The clock check names both
       flops among the tree's sinks and fails if either is missing.
     - ``make eco-clock-check`` and ``eco-clock-check-negative``; sign-off
       ``clocks``
   * - E4
     - The new flops keep their spare cluster names, so nothing pairs them
       with ``underrun_armed`` and ``display_underrun`` of the patched RTL,
       and nothing proves the flag or ``acc_rdata[5]``.
     - moderate
     - Sign-off's equivalence pairs renamed registers by itself and compares
       the ECO's netlist with the resynthesized patched RTL, with ``scan_en``
       held at 0. The project's own equivalence run of the ECO's netlist
       against the patched RTL ends without an answer, and so does that of
       release 2.0's netlist, which must be refuted: the clock gates that
       layout split into copies have no partner in the RTL. Both stand as
       listed misses.
     - sign-off ``equiv``; ``make eco-equiv`` and ``eco-equiv-negative``
       (listed misses)

Review of the release 3.0 changes
---------------------------------

Release 3.0 changes the flush ordering of the combining buffer, the source of
``STATUS.clear``, the ring node's handling of frames while a core write waits,
and the arbiter's judgement of credit at the slice choice. The changed sections
of the specification and of Kairouan-FBC ports and registers were reviewed with
only the requirements and those two documents at hand, and the cases were
worked by hand. Each finding was then checked against the RTL. Every one of
the nine was a gap or an error of the documents, which were fixed, and none
needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A read taken after a flush may be queued once the evictions of its
       noted lines are decided, before their entries are pushed if the write
       data FIFO lacks room, so its data returns ahead of a flushed write.
     - serious as written
     - No fault in the RTL: an eviction is decided only when the queue and
       the write data FIFO have room, and its entry is pushed in the next
       cycle, in which no read is pushed. The specification now says so.
     - ``fbc_flush_tb``; unit bench ``tb_flush``
   * - G2
     - A read that waits for a clear received before it lets only its noted
       lines be evicted, so the clear's flush never ends and both wait.
     - serious as written
     - No fault in the RTL: the restriction holds only while no earlier
       marker is awaited, and otherwise every eviction goes on. The
       specification now says so.
     - not covered by a bench of its own
   * - G3
     - A pipeline read issued right after the ``CONTROL.flush`` frame can be
       taken before the core receives the flush.
     - minor
     - The flush procedure in Requests that meet now asks for the read once
       a later frame for a core register or an unmapped address is not
       refused.
     - ``fbc_flush_tb`` follows that procedure
   * - G4
     - A flush with lines open, then ``rst_mem_n``, could leave
       ``flush_busy`` at 1 for good.
     - moderate as written
     - No fault in the RTL: the link round discards the lines and the held
       writes and clears the count of held writes. The ``STATUS`` row now
       says that the bit is 0 while the core side is out of RUN.
     - not covered by a bench of its own
   * - G5
     - A clear with ``CLEAR_WIDTH`` or ``CLEAR_HEIGHT`` at 0 has no last
       burst, so by the text it is never done and ``STATUS.clear`` stays 1.
     - serious as written
     - No fault in the RTL: such a clear is done when its marker leaves the
       pipeline queue. Both documents now say so.
     - not covered by a bench
   * - G6
     - ``rst_core_n`` during a long clear clears both counts while the clear
       may go on and be counted afterwards.
     - moderate as written
     - No fault in the RTL: the link round also stops the running clear. The
       specification now says so.
     - not covered by a bench of its own
   * - G7
     - The width of the clear counts was not given.
     - minor
     - The specification gives five bits against nine clears past the marker
       queue.
     - ``fbc_clear_status_tb`` with several clears queued
   * - G8
     - With ``REFRESH_INTERVAL`` at 10 and a mask commit waiting, a refused
       ``STATUS`` read must be resent for ever by the documented rule, so the
       interval can never be written back.
     - moderate
     - The node already takes a frame for the memory block sent in place of
       a refused core frame and resent once. Register ring now allows that
       exception.
     - ``fbc_refresh_ring_tb`` writes the interval back after refused core
       frames
   * - G9
     - The arbiter's new judgement of credit was in neither document, so by
       the Arbitration section the display still wins every choice, and the
       12-cycle grace of Display slices contradicted Arbitration.
     - serious
     - Arbitration now states the blocked test from the next request, the
       credit read in the cycle of the choice, the pass over reads in a cycle
       that grants one, and the grace. The choice stays within one
       ``clk_mem`` cycle (sign-off ``slack``).
     - ``make unit`` (memory-side slice turn bench); ``fbc_slice_turn_tb``

Review of the release 3.1 change
--------------------------------

Release 3.1 changes when a line write that waits for a line buffer keeps its
source's slice, and with it when a source may stage a line, how a slice ends
at its count, and how the choice treats a reader blocked by credits. The
Arbitration section was reviewed three times, each time with the
requirements, the specification and the RTL at hand, and the cases were
worked in a simulation harness around the memory side with ideal queues,
20,000 memory cycles each, which is not part of the project. The cases that
the top-level benches cannot reach were then written into the memory-side
bench ``tests/unit/mem/slice_rules_tb.sv`` of ``make unit``. Each round found
faults of the rule as it then stood, and the RTL and the section were changed
before the next. Line counts below are lines in 20,000 memory cycles from that
harness.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Either source could stage a line in any slice. A host line staged
       during the pipeline slice held one buffer through it, so the pipeline
       ran on the other at one line in 13 cycles, and in the host slice the
       pipeline restaged both buffers, so the host slice ended after one or
       two lines (pipeline 1528, host 55, against 2013 and 927 for release
       3.0).
     - serious
     - A source allocates a line buffer only during its own slice.
     - ``fbc_slice_share_tb`` case d; the waiting write's condition by the
       memory-side bench ``slice_rules_tb`` (host stall) and the case
       ``fbc_merge_clear.wait_other_buffer``
   * - H2
     - The words did not define a staged line, said that a buffer was freed
       by a write in the command queue although the entry leaves the queue
       when its WRITE is decided, and gave two conditions that disagreed when
       one buffer was staged for each source.
     - minor
     - A staged line is defined from allocation to acceptance, and the
       condition is given once.
     - none, a change of the words
   * - H3
     - A line allocated in the last cycle of a slice held its buffer through
       the other source's slice (pipeline 1542, host 461).
     - serious
     - No allocation at or past the count, and a slice at its count goes on
       until its staged line is accepted, waiting up to 12 cycles for each
       beat.
     - ``fbc_slice_share_tb`` case d
   * - H4
     - A slice of 1 to 8 cycles ended before it could stage a line, so that
       source starved (host 4, 21 and 39 lines at ``SLICE_HOST`` 1, 4 and 8).
     - moderate
     - A slice that has granted nothing by its count goes on until its first
       grant.
     - ``fbc_slice_share_tb`` case f and the case
       ``fbc_arbiter.short_slice``
   * - H5
     - A pipeline read blocked by credits after a display slice that filled
       the return FIFO was passed over, the host was chosen, and the display
       came first again, so the pipeline had no slice for 11,907 cycles.
     - serious
     - The first source in turn with a request keeps its turn for 12 cycles
       of credit block when it is the pipeline or the display.
     - ``fbc_slice_share_tb`` case g; ``slice_rules_tb`` (pipeline reads)
       and the case ``fbc_arbiter.credit_turn``
   * - H6
     - A display slice that reached its count in a cycle that granted a read
       passed over the pipeline for that grant before the credit flags showed
       it blocked, so the turn was not kept (3,111 cycles without a pipeline
       grant, in rounds of about 390).
     - serious
     - A pipeline or display source passed over for a read grant counts as
       blocked at the choice.
     - ``slice_rules_tb`` (pipeline reads) and the case
       ``fbc_arbiter.read_grant_turn``
   * - H7
     - A host slice that ended early because its queue ran dry for a cycle
       still allocated a buffer in that cycle, so the pipeline again ran on
       one buffer (1467 pipeline lines against 2849 with the fix, host words
       every four cycles).
     - serious
     - No allocation in the cycle in which a slice ends.
     - ``slice_rules_tb`` (line spacing) and the case
       ``fbc_arbiter.end_cycle_alloc``
   * - H8
     - Display slices still allowed each slice 20 cycles past its count, but
       finishing a staged line can take more (43 cycles seen with data words
       12 cycles apart), so the stated worst wait did not hold.
     - moderate
     - Display slices derives 54 cycles to finish a line, a worst wait of 885
       cycles and a round 4% ahead of the display.
     - ``fbc_slice_share_tb`` case g measures the display's longest gap
       against 885 cycles

Review of the release 3.2 change
--------------------------------

Release 3.2 lets a pipeline or host slice run on past its count while no other
source has a request, and leaves a line write that waits for a buffer out of
the refresh timer's idle test. The Arbitration section and the RTL were
reviewed once, with the requirements and the specification at hand, and the
cases were worked in a simulation harness around the memory side with ideal
queues, which is not part of the project, and in the top-level benches. The
display's worst wait of 885 cycles, the 54 cycles to finish a line, the
refresh postponement and the retention bound were recomputed and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A run-on pipeline slice ended in the cycle a host or display request
       appeared, while the slice choice still read the registered requests
       without it, so the pipeline started a fresh slice of 512 cycles and
       the request waited up to 532 cycles (60 requests, one at a time).
     - moderate
     - The end of a run-on slice reads the registered requests alone, as the
       choice does. Staging still stops on this cycle's requests. The worst
       wait fell to 17 cycles for the display and 23 for the host.
     - ``slice_rules_tb`` (run-on pipeline and host streams with single
       requests) and the case ``fbc_arbiter.run_on_end``
   * - J2
     - The Arbitration section said that an owed refresh fills the wait of a
       line write for a buffer. The RTL starts it in the cycle after the
       command queue empties behind such a write, from registered flags,
       while the write's line is already being staged, and the write rate of
       81.98% rests on that timing (81.91% when the wait must also hold in
       the cycle the refresh is requested).
     - moderate
     - The section states the timing that the RTL has.
     - ``make write-rate`` and the case ``fbc_arbiter.refresh_behind_wait``
       of ``make bench-negative``
   * - J3
     - Display slices said that a run-on slice ends within 74 cycles of the
       display's request, "less than either count", which is false for
       slices under 74 cycles.
     - minor
     - The phrase is dropped. The bound charges each slice its count and 74
       cycles already.
     - none, a change of the words
