===========================
Fulgurite-ERU specification
===========================

The Fulgurite-ERU is the error-recovery unit of the dynamically connected transport in a 400 Gb/s RDMA NIC.
Host requests wait here, in one chain per destination, while an initiator context connects to the remote
target. When the target accepts, the chain goes to the TX scheduler. When the target reports an error or does
not answer in time, we either reconnect with the same context or tear the connection down, return the queued
requests to the host on the completion stream with an error status, and recycle the context under a new
generation. The NIC carries two copies of the block, one for each 400 Gb/s port. The receive parser's bus to
DMA also crosses the block through two register stages and has no other connection to it.

The block is one hardened level, ``eru``, laid out flat in ASAP7. The core clock is 937.5 MHz (1.0667 ns) at
the SS corner (0.63 V, 100 C), and the APB registers run on their own asynchronous 100 MHz clock. The block
holds about 50,000 cells and 11 SRAM macros.

The ports, the stream formats, the registers and the outcome of every race that can be seen at the ports are
given in the Fulgurite-ERU interface document. This document gives the behaviour behind them, the internal word
formats and the implementation plan. Figures that come from runs which do not exist yet are marked
*planned*.

Normal operation
================

An example
----------

We follow destination 0x023 through a connection, starting from a block that has just been initialized and
configured.

1. The host offers descriptor A for destination 0x023. The intake accepts it and the tracker gives it an
   entry. When the entry issues, it claims the lowest free context (here 0x000) as its candidate and reads the
   destination word of 0x023, which is IDLE.
2. Descriptor A becomes the head and tail of the chain of 0x023, and the destination becomes CONNECTING.
   Context 0x000 is written CONNECTING with destination 0x023, its generation count raised from 0 to 1,
   retry count 0 and the current time. The context's deadline is armed for now plus TIMEOUT ticks, and a
   connect request (kind connect, attempt 0, destination 0x023, context 0x000, generation {epoch, 1}) is queued
   for the connect stream, from which it leaves once ``conn_ready`` is high.
3. Descriptors B and C for 0x023 arrive while it connects. They are appended to the chain, and their candidate
   contexts are released unused.
4. The transport delivers CONNECT_ACK for context 0x000 with generation {epoch, 1}. The context becomes
   CONNECTED and stores the remote id. The destination, read from the context, becomes CONNECTED, and its
   chain (head A, count 3) is queued for a walk to TX. A, B and C leave on the TX stream unchanged and in this
   order, and their slots go back on the free list.
5. Descriptor D for 0x023 then finds the destination CONNECTED. It is appended to the empty chain and walked to
   TX straight away.

The deadline armed in step 2 is not disarmed by the acknowledgment. When it expires, the sweeper emits a
timeout for context 0x000, which finds the context CONNECTED and is dropped.

Operations
----------

Four kinds of event enter the tracker. Host enqueues and transport events come from the ports, and timeouts
from the sweeper. The kind field of a transport event selects CONNECT_ACK (4'h1) or TARGET_ERROR (4'h2).
Every other kind is dropped and counted as a dropped event. The table gives the effect of each event when its
context and generation match. An event that does not match is described under special cases.

.. list-table:: Effect of each event
   :header-rows: 1
   :widths: 16 24 30 30

   * - Event
     - Condition
     - Context
     - Destination and outputs
   * - Host enqueue (D, descriptor)
     - D is IDLE
     - Candidate C written CONNECTING with destination D, count + 1, retry 0, connect time, deadline armed
     - Descriptor appended, D becomes CONNECTING, connect request (kind 0, attempt 0)
   * - Host enqueue
     - D is CONNECTING
     - Candidate released, no write
     - Descriptor appended
   * - Host enqueue
     - D is CONNECTED
     - Candidate released, no write
     - Descriptor appended, then the whole chain walked to TX and D's count set to 0
   * - CONNECT_ACK (C, generation, remote id)
     - C is CONNECTING
     - C becomes CONNECTED, remote id stored
     - D becomes CONNECTED, its chain (if any) walked to TX
   * - TARGET_ERROR (C, generation, retryable, code)
     - C is CONNECTING or CONNECTED, retryable and retry count below MAX_RETRY
     - C stays, count + 1, retry + 1, last error = code, CONNECTING, deadline re-armed
     - D becomes CONNECTING, chain kept, connect request (kind 1, attempt = new retry count)
   * - TARGET_ERROR
     - C is CONNECTING or CONNECTED, not retryable or retries used up
     - C becomes FREE (count kept, last error = code) and returns to the free map
     - D becomes IDLE, chain walked to completion with status = code, D's count set to 0
   * - Timeout (C, count bits 1:0)
     - C is CONNECTING and its count bits 1:0 match
     - As a retryable TARGET_ERROR with code 8'hF0
     - As a retryable TARGET_ERROR, status 8'hF0 on a teardown

A TARGET_ERROR with code 0 is treated as code 8'h01, so a completion status is never 0. MAX_RETRY is a
register (reset value 3). With MAX_RETRY at 0 the first error or timeout tears the connection down. An
acknowledgment leaves the retry count as it is, so the retry count limits the reconnects over the whole life
of a connection, not only those of one connect attempt.

Teardown and flush
------------------

A teardown frees the context at its write-back and makes the destination IDLE. The chain that was queued to the
destination is walked to the completion stream, each descriptor with bits 63:56 replaced by the status, and
the slots return to the free list. Descriptors that the host enqueues for the destination after the teardown
start a new connection with a new context and never join the flush. A reconnect, in contrast, keeps both the
context and the chain, and the chain is walked to TX after the next acknowledgment.

Every descriptor of a destination leaves through its chain, in the order in which the host enqueues were
accepted. A destination has at most one walk in flight, so two walks of one destination never interleave.

Special cases
-------------

Generation and epoch
   Each context has a 6-bit generation count, raised by every connect and reconnect. The generation that goes
   out in a connect request, and that every response must carry, is {epoch, count}. The 2-bit epoch is kept in
   the core and advanced each time the core comes out of reset (Epoch). An acknowledgment or error whose
   generation differs from the context's, or that names a FREE context, is a late response. It is dropped,
   counted as a dropped event and writes nothing. A late response is told apart from a current one across 63
   increments of the count and across three core resets.

Timeouts
   A timeout carries only the two low bits of the count that was current when the deadline was armed. It acts
   only on a context that is still CONNECTING with those bits, and is dropped otherwise. Acknowledgments and
   teardowns therefore never need to disarm a deadline. The two bits are enough as long as a timeout is
   checked before its context has been reconnected or reallocated four times. Once a timeout leaves the
   sweeper, the intake gives it a tracker entry after at most seven other events while the tracker has room
   (the three timeouts that can be ahead of it in the queue, and a transport event before each of the four),
   since host enqueues wait while a timeout waits. Each reconnect or reallocation, in contrast, needs a new connect
   request and the answer to it from the network.

No free context
   An enqueue issues with a candidate context only if the free map has one. While the free map is empty and
   a candidate claimed by an earlier enqueue is still in flight, the enqueue waits. Once the free map is empty
   and no candidate is in flight, all 512 contexts belong to live connections, so every destination is
   CONNECTING or CONNECTED. The enqueue then issues with no candidate, and an assertion checks that its
   destination is not IDLE. Without the wait the assertion fails, because a candidate hides a context that is
   about to be released. The pipeline model found this case (see the design review, M1).

Descriptor store full
   The intake accepts a host enqueue only with a free-descriptor credit, so the free list never runs dry.
   ``host_ready`` stays low while all 512 descriptors are queued or in a walk.

Uncorrectable errors
   Every context word, descriptor and next pointer carries SEC-DED. A single-bit error is corrected, counted
   and raises the corrected-error interrupt cause. The context write-back re-encodes the word, so a corrected
   context is also repaired in the macro. A double-bit error is counted and raises the uncorrectable-error
   cause. In a context word it makes the event a dropped event that writes nothing. In a next pointer or a
   descriptor it stops the walker. The block's state is then no longer trusted, and software recovers with a
   core reset.

Units and hierarchy
===================

The top module ``eru`` holds the units below. The cell figures are planning estimates. The real count comes
from the first synthesis, after which ``TRACKER_DEPTH`` (32 planned, 16 to 48 accepted) is set to come nearest
50,000 cells. If 48 entries still fall short, the planned size here is corrected and nothing is padded.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 40 22 12 12

   * - Instance
     - Function
     - Macros
     - Group clock
     - Cells (estimate)
   * - ``u_passthru``
     - Receive parser to DMA bus, two register stages, no reset
     -
     - 0 and 3
     - 2,500
   * - ``u_intake``
     - Port registers and skid buffers of the host, transport and timeout streams, round-robin arbiter,
       free-descriptor credit, host-entry count
     -
     - 0
     - 2,000
   * - ``u_tracker``
     - In-flight tracker, ``TRACKER_DEPTH`` entries, one-cycle hit check, issue, candidate context allocation
       from the 512-bit free map
     -
     - 1
     - 14,000 at 32
   * - ``u_ctx``
     - Context pipeline with SEC-DED, connect request queue
     - 4 x 256x64
     - 2
     - 6,000
   * - ``u_chain``
     - Destination state, descriptor store, free list
     - 2 x 256x34, 4 x 256x64
     - 2
     - 6,000
   * - ``u_flush``
     - Walk queues, chain walk, completion and TX outputs
     - uses the descriptor store
     - 3
     - 4,000
   * - ``u_sweep``
     - Time base, deadline sweep, arm queue, timeout queue
     - 1 x 256x32
     - 2
     - 1,000
   * - ``u_regs``
     - APB3 registers on ``pclk``, crossings to and from the core, counters
     -
     - 3
     - 5,000
   * - ``u_test``
     - Ring counter, four group clock gates, frame-registered ``scan_en``, ``pclk`` test mux
     -
     -
     - 100
   * - ``u_reset``
     - One reset synchronizer per clock domain
     -
     -
     - 20

The group clock column is the static assignment in the RTL. In the layout every flop is moved to the gate of
the slice that it is placed in (see Scan chains). Every SRAM, clock gate, clock mux and synchronizer sits
behind a wrapper: ``eru_sram_256x64``, ``eru_sram_256x34``, ``eru_sram_256x32``, ``eru_clock_gate``,
``eru_clock_mux`` and ``eru_sync``. Each SRAM wrapper holds one macro as ``u_macro`` and keeps its chip enable
and write enable low while the frame-registered scan enable is high.

The kit's simulation models of the macros merge each write into the old word, so the project has its own
models. In them a write replaces the whole word, a read returns the word in the next cycle, a read in the
cycle of a write to the same word returns the old word, and ``rd_out`` is unknown in every cycle that does
not follow an access. The logic never uses ``rd_out`` except in the cycle after its own read.

Data flow and pipeline
======================

Every accepted event holds one tracker entry from its entry into the tracker until its last
write, or until the walk that it started has ended. A transport event of an unknown kind is dropped at the
intake and takes no entry. The intake moves one event per cycle from its three streams
into the tracker, in round-robin order (transport, timeout, host, starting at transport after a reset and
rotating past each winner). A host enqueue also needs a free tracker entry, fewer than ``TRACKER_DEPTH - 4``
host entries and a free-descriptor credit, and waits while a timeout is in the intake's buffer, in the
sweeper's timeout queue or held in a stalled sweep. No host enqueue thus enters ahead of a timeout that is
due, which keeps the timeout bound under a sustained host load (Timeout sweeper). The other two streams need
only a free tracker entry.

Each port stream lands in its port register and then, if the arbiter does not take it at once, in a buffer of
two events. The stream's ready flop is set for the next cycle only if the buffer, after this cycle's arrival
and grant, still leaves room for the event that the ready now high may bring in. A stream offered in every cycle
therefore runs at one event per cycle while the arbiter takes it in every cycle, and holds at most two events
otherwise. At the start of a burst on two streams the ports take two events in a cycle until the buffers fill,
although the tracker receives only one.

The tracker checks the new event against every valid entry in one cycle and records which older entries it must
wait for. The oldest entry that waits on nothing and whose bank is free issues, one per cycle. Issue sends the
context work to the context pipeline and the destination work to the chain manager, in the same cycle for an
enqueue, and in two steps for the other events, whose destination is known only after their context has been
read.

Latency
-------

Acceptance is the port handshake, the rising edge at which valid and ready are both high (cycle 0). The table
counts clock edges from there, for an event that waits on nothing. Rows marked *fixed* are rules checked by
assertions. The first output on each stream depends on the output pipelines, so it is measured rather than
fixed. The bench's ``normal`` run times it at the ports of an idle block with every ready high, up to the edge
at which the output word transfers, four times for each figure over both banks and every cycle of the deadline
frame (run ``bench-latency-1``). The run fails when a figure differs from this table.

.. list-table:: Pipeline of each operation, in cycles after the handshake
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - Host enqueue
     - CONNECT_ACK
     - TARGET_ERROR
     - Timeout
   * - Port register, arbitration into the tracker (fixed)
     - 1
     - 1
     - 1
     - 1
   * - Hit check (fixed)
     - 2
     - 2
     - 2
     - 2
   * - Issue, context read (fixed)
     - 3
     - 3
     - 3
     - 3
   * - Destination read (fixed for the enqueue)
     - 3
     - after the decode
     - after the decode
     - after the decode
   * - Enqueue result from the chain manager (fixed)
     - 5
     -
     -
     -
   * - Decode, destination known and drop decided (fixed bound)
     -
     - 7 at the latest
     - 7 at the latest
     - 7 at the latest
   * - Context write-back (fixed, 4 after issue)
     - 7
     - 7
     - 7
     - 7
   * - Destination write-back (fixed, 4 after the destination read)
     - 7
     - 4 after the read
     - 4 after the read
     - 4 after the read
   * - First connect request on ``conn_valid`` (measured)
     - 8 (D idle)
     -
     - 8 (reconnect)
     - 8 (reconnect, probe)
   * - First descriptor on ``tx_valid`` or ``cpl_valid`` (measured)
     - 15 (D connected, TX)
     - 18 (TX)
     - 18 (teardown, completion)
     - 18 (teardown, probe)

A timeout's handshake lies inside the block, so the bench cannot time it at the ports. For the timeout column we
read the handshake at the intake with a probe in a four-state build of our own, which is not part of the
bench, for four reconnects and four teardowns of context 0 (run ``bench-latency-1``). The bench does not
check these two figures. They equal the TARGET_ERROR's, as expected, since a timeout takes the same pipeline
from the intake on.

The statement of work asks for the context write-back within 8 cycles of acceptance without contention. We
write it back 7 cycles after the handshake, one cycle inside the limit. The issue-to-write distance is exactly
4 cycles for every context and destination access, and an assertion in each pipeline checks it. An event is
later only when something else holds it: an older entry that it must wait for, a lost arbitration round, a
bank whose read slot is reserved by an earlier write-back, a full arm or connect queue, or a stalled walk.
For a timeout, acceptance is the handshake between the sweeper's timeout queue and the intake.

The in-flight tracker
=====================

Each entry has a destination key (valid, known, value) and a context key (valid, value). A host enqueue
enters with a known destination key and no context key. It takes its candidate context as context key at issue.
A transport event or a timeout enters with a context key and a destination key that is valid but unknown.

The rules are:

- An entry's context work waits for every older entry that holds the same context key.
- An entry's destination work waits for every older entry whose destination key is the same value or unknown.
- The hit check records all older entries that match, as a bit vector, not only the youngest one.
- A bit clears when the older entry has finished with that resource (its write-back for the context, its
  destination write-back or the end of its walk for the destination), when the older entry drops the key, or
  when the older entry's destination becomes known and differs.
- When an entry's destination becomes known from its context read, it is compared at once against all older
  entries, and the entry waits for those with the same or an unknown destination before its destination work
  issues. Younger entries that waited on it as unknown drop that bit if their destination differs.
- A teardown drops its context key at its context write-back and keeps its destination key until its flush
  walk ends. An acknowledgment, and an enqueue that finds its destination CONNECTED, keep the destination key
  until their walk ends.
- Every context operation holds its context key through its write slot (issue + 4), whether it writes or
  not, so a younger operation on the context reads the word at the earliest in the cycle after that slot. A
  dropped event and a released candidate give the key up there.
- The destination and the drop decision are known at the decode, at most four cycles after issue. A dropped
  event then gives up its unknown destination key. Any other entry holds its destination key through its
  destination write-back, or until the end of its walk if it queued one, so a younger operation on the
  destination reads the word at the earliest in the cycle after that.
- The destination work of an acknowledgment, reconnect or teardown is a second issue of the same entry, after
  the decode.
- The hit check applies the key releases and destination resolutions of its own cycle to the new entry, so
  that it never waits on a key that has just been given up.
- The candidate context of an enqueue is claimed in the free map at issue and becomes the entry's context key.
  The hit check in the issue cycle does not see that claim. A younger event that names the context in that
  cycle reads it as FREE and is dropped without a write, which is correct, because no current response can
  name a context before its connect request has left. The pipeline model checks that such a drop never
  loses an event that the new word would have taken.
- If no older entry blocks it and its bank's read slot is reserved by a write-back, an entry is skipped, and
  the oldest entry that can issue in that cycle issues instead.

The hit check compares one registered key pair against every entry and registers the bit vector and the
stall decision, which is about ten gate levels (see The two one-cycle paths). The free entry is found a
cycle ahead.

An example shows why one link to the youngest match is not enough. Entry 1 tears down destination 1 and is still
flushing a long chain. Entry 3 is a timeout for context 9, destination unknown. Entry 4 is an enqueue to
destination 1. It matches entries 1 and 3. If it recorded only entry 3, it would be free to go once the context
read shows that context 9 belongs to destination 3, and could start a connect to destination 1 while entry 1 is
still flushing. With the bit vector it still waits for entry 1.

Per destination, work is strictly serial. The next entry on a destination reads the destination word at the
earliest in the cycle after the older entry's write-back. Enqueues to one CONNECTING destination therefore go
at one per five cycles at most. Enqueues to one CONNECTED destination each wait for the walk of the one before.
Throughput comes from work on many destinations at once.

Context pipeline
================

The context pipeline reads both macros of the context's bank (bank = context bit 0, address = context bits
8:1) at issue, checks and corrects SEC-DED, applies the event, encodes, and writes both macros back exactly
four cycles after issue. The issue logic reserves that write slot when it issues and never issues a read into
a reserved slot, so the write-back never waits and the pipeline has no bypass. Dropped events and released
candidates do not write. Two operations on one context never overlap, because the tracker orders them.

Each bank serves at most four operations in eight cycles (four reads, then their four writes), so a stream of
events to one bank runs at one every two cycles, and one to alternating banks at one per cycle.

.. list-table:: Context word (120 data bits, 8 check bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 2:0
     - state
     - 0 FREE, 1 CONNECTING, 2 CONNECTED
   * - 11:3
     - destination
     - Written at connect
   * - 17:12
     - generation count
     - Raised at each connect and reconnect, kept at teardown, 0 after initialization
   * - 21:18
     - retry count
     - 0 at connect, raised at each reconnect
   * - 45:22
     - remote id
     - From the acknowledgment
   * - 53:46
     - last error code
     - Status of the last error or timeout that acted on the context
   * - 66:54
     - connect time
     - Time base at the last connect or reconnect request
   * - 119:67
     - reserved
     - Written 0

The 8 check bits are an extended Hamming code over the 120 data bits. The 128-bit codeword is split into the
low macro (bits 63:0) and the high macro (bits 127:64), and its layout is fixed by the package functions
``ctx_encode`` and ``ctx_decode``.

The context pipeline sends connect requests through a connect queue in front of the ``conn`` output, because
its write-back cannot wait for ``conn_ready``. The queue, like the arm queue, holds four entries. An entry is
reserved at issue for every operation that may connect and is released at the write-back if unused. The tracker
does not issue such an operation while fewer than two entries are free, because the free count it sees is one
cycle old.

Context allocation
------------------

Free contexts are kept in a 512-bit free map, all free after initialization. An enqueue claims the lowest free
context at issue. If the destination turns out to be IDLE the context is used, and otherwise it is returned
at its write slot, four cycles after issue. A teardown returns its context at its write-back. The free map
that offers the candidate is registered, so a returned context is offered two cycles later, and after a claim
no candidate is offered for two cycles. Enqueues therefore issue at most one in three cycles. An enqueue that
finds the free map empty waits until no claim has been outstanding for six cycles, which covers the claims in
flight and the free map's own delay.

Chain manager and descriptor store
==================================

The chain manager keeps a destination word for each of the 512 destinations in two 256x34 macros (bank =
destination bit 0, address = bits 8:1). It reads the word at the destination issue and writes it back exactly
four cycles later, under the same reserved-slot rule as the context pipeline. The tracker keeps that
reservation, and the chain manager writes without a conflict check.

.. list-table:: Destination word (34 bits, no SEC-DED)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 8:0
     - head
     - First descriptor of the chain
   * - 17:9
     - tail
     - Last descriptor of the chain
   * - 27:18
     - count
     - Descriptors in the chain, 0 to 512
   * - 30:28
     - state
     - 0 IDLE, 1 CONNECTING, 2 CONNECTED
   * - 33:31
     - spare
     - Written 0

Descriptors live in two banks of two 256x64 macros, addressed by a 9-bit pointer (bank = bit 0, address =
bits 8:1). The low macro holds the 64-bit descriptor. The high macro holds the next pointer, its own check
bits and the descriptor's check bits, so linking a new tail rewrites only the high word of the old tail.

.. list-table:: Descriptor high word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Next pointer
   * - 13:9
     - SEC-DED of the next pointer (5 bits)
   * - 21:14
     - SEC-DED of the descriptor (8 bits)
   * - 63:22
     - Written 0, not covered by any code

The free list is a stack threaded through the same next pointers. Its head and the head's next pointer are
held in registers. A pop takes the head, moves the next pointer up and prefetches the new next pointer with one
read of a high macro. A chain that has been walked is pushed back whole by one write of its last descriptor's
high word, with the old free head as next pointer. The walk has already read that word, so the descriptor's
check bits are known, and the push touches no live descriptor, even when the free list is empty. The chain's
head becomes the free head, and the head's next pointer, which the walk read first, goes into the register.

An enqueue appends its descriptor in the slot that it pops. It writes the new slot's low and high words and,
if the chain was not empty, reads and rewrites the old tail's high word with the new next pointer. A chain is
queued for a walk only after every link write of its descriptors is done, and the walker never reads a word
that has a write pending. An assertion checks both.

Free-descriptor credit and host-entry cap
-----------------------------------------

The intake keeps a credit counter of free descriptors. It is 512 after initialization, drops by one at every
accepted host enqueue and rises by the count of each chain that returns to the free list. A host enqueue is
accepted only while the credit is above zero, counting the enqueue in the port register, so every pop finds a
slot. An assertion checks that the free list is never popped empty.

Host enqueues may hold at most ``TRACKER_DEPTH - 4`` tracker entries (28 at the planned depth), again counting
the one in the port register. The remaining four entries are always open to transport events and timeouts,
which are the events that free contexts and descriptors. A flood of enqueues therefore cannot lock out the
teardown that would let them drain.

Flush engine and the chain walk
===============================

Chains wait in two walk queues of (head, count, status, entry) records, one for the completion stream and one
for TX. The walker takes the next chain whose output stream is ready and reads one descriptor per cycle. The
next chain starts in the cycle after the last descriptor of the one before, so chains leave without a gap when
each is in a walk queue by the time the one before ends. A teardown that is still waiting in the tracker for
its destination issue, for instance behind enqueues, can leave one idle cycle after the chain before it. The
walk stops on the count, never on a null pointer. A stall in the middle of a chain stops the walker until that
stream is ready again, and chains for the other stream wait with it.

The walk checks a next pointer only when it follows it, so the last descriptor's next pointer is not checked.
The walk stops on the count, and the chain's return to the free list, or a link that appends to the chain,
writes that pointer again with a fresh code. A flip in bits 13:0 of a descriptor written as the last of its
chain is therefore never checked or counted, and an uncorrectable one does not stop the walker. When the last
descriptor of a chain reaches the check stage, the chain goes back to the free list. The walk itself
ends when that descriptor leaves its port: each word in the output buffer carries a last bit and its tracker
entry, and the handshake of a last word reports the entry to the tracker, which releases the destination key.
The two streams can report one walk each in the same cycle. Ending the walk at the port keeps the order per
destination across the two streams. A flushed descriptor held in the completion buffer by a low ``cpl_ready``
would otherwise let the destination reconnect, and the new connection's descriptor could leave on TX first,
which the interface forbids (Same destination). The design review's M2 bench case found this in the RTL
frozen at 5ef5931 (row B2).

The walk goes from the descriptor macro's ``rd_out`` through the bank select to the ``addr_in`` and ``ce_in``
of the next read, in one cycle. It uses the raw next pointer. The pointer's SEC-DED is checked one stage later.
On a corrected error the speculative read is dropped and the walk is replayed from the corrected pointer. An
uncorrectable pointer or descriptor stops the walker and raises the uncorrectable-error cause. A corrected
descriptor leaves with its data corrected.

On the completion stream each descriptor leaves with bits 63:56 replaced by the status. On TX it leaves
unchanged.

Timeout sweeper
===============

The time base is a 13-bit counter that ticks every PRESCALE + 1 core cycles. A deadline is 16 bits: an armed
bit (15), the two low bits of the generation count (14:13) and the time at which it expires (12:0). Two
deadlines share a word of the 256x32 macro at address context bits 8:1, the even context in bits 15:0 and the
odd one in bits 31:16. After initialization every deadline is disarmed.

A connect or reconnect arms its context's deadline at now + TIMEOUT. Arming is a read-modify-write through a
four-entry arm queue, which back-pressures the tracker in the same way as the connect queue. The deadline macro
runs a fixed frame of four cycles with two read slots, each followed three cycles later by the write-back of
the word it read. The first read slot always reads the next word of the sweep. The second serves the arm queue,
or sweeps too when the queue is empty. A pass over the 256 words therefore takes between 512 and 1,024 cycles
while no deadline waits for the timeout queue, and at most one arm is taken every four cycles.

A deadline is expired when it is armed and (now - time) mod 8192 < 4096. An expired deadline is disarmed in
the write-back and becomes a timeout event through a four-entry timeout queue. When that queue is full, the
deadline stays armed and the sweep stalls at its word. The word is read again at each sweep slot until the
queue has room, and the sweep read of the next word that was made in the cycle of the stall fires nothing.
Deadlines therefore fire in sweep order, and none is passed over while later ones fire. While a timeout waits,
in the queue or in a stalled sweep, the intake takes no host enqueue (Intake). The last write is forwarded to a
read of the same word that missed it, so the two deadlines of a word never lose each other's update.

Bounds
------

The sweep visits every word at least once in 256 x 4 = 1,024 cycles. PRESCALE is at least 3, so a tick is at
least 4 cycles and a pass is at most 256 ticks. TIMEOUT is at most 2,047 ticks (11 bits). The comparison
reads a deadline as expired for 4,096 ticks after its time, and as future for the 4,096 ticks before it.

- A freshly armed deadline lies TIMEOUT ticks ahead, and 2,047 is below 4,096, so it never reads as expired
  when armed.
- A deadline is seen at most one pass (256 ticks) after its time while the timeout queue has room. A pass is
  thus under a quarter of the 4,096-tick half range.
- The remaining 3,840 ticks (at least 15,360 cycles) cover a full timeout queue. Only a tracker held full for
  longer than that, for instance by a completion stream stalled for that long, makes a deadline read as
  future again. It then fires one wrap (8,192 ticks) late and is never lost.

With the reset values (PRESCALE 99, TIMEOUT 1000) a tick is 100 cycles (106.7 ns) and, with the block otherwise
idle, a connect times out after 106.7 us, plus at most one tick and one pass (about 1.2 us).

Worst-case latency
------------------

We count a timeout's latency from its connect or reconnect request at the connect port to its effect at the
ports, which is the reconnect request that it causes or the first descriptor of its flush, with status 8'hF0.
The nominal part is TIMEOUT ticks of PRESCALE + 1 cycles. The rest is bounded below with every output stream
ready, because a stalled stream can hold the tracker full for as long as it stalls, and with a transport that
answers each connect request at most once.

.. list-table:: Latency beyond TIMEOUT ticks, worst case
   :header-rows: 1
   :widths: 22 63 15

   * - Step
     - Worst case
     - Cycles
   * - Arm
     - The arm queue full, with three arms ahead. One arm is taken per four-cycle frame, and the deadline is
       formed two cycles after its read.
     - 18
   * - First read of the word
     - One pass at the sweep's minimum share, with the arm queue taking every second read slot
     - 1,024
   * - Timeout queue full
     - The sweep stalls at the first word whose expired deadline finds the queue full, and host enqueues wait.
       The intake takes no timeout while the tracker is full. The tracker then drains at the pace of the arm
       queue, one operation that may connect per four cycles, of which at most 512 can be ahead (one connect,
       reconnect or timeout per context), and of the walker, one descriptor per cycle for at most 512
     - 2,048 + 512
   * - Read again after the stall
     - The stalled word is read at the next sweep slot once the queue has room
     - 4
   * - Intake, tracker, output
     - At most seven events ahead at the intake, the context read and write-back, the connect queue
     - 40
   * - Flush
     - For a timeout that tears down, the walks queued ahead of its own, at most 512 descriptors
     - 512
   * - Total
     -
     - 4,158

We state the bound with one more pass (1,024 cycles) of margin. A timeout therefore takes effect at most
TIMEOUT x (PRESCALE + 1) + 5,178 cycles after its request. With
PRESCALE at its minimum of 3 the extra part is 1,295 ticks, well inside the 3,840 ticks that the comparison
leaves after one pass (above), and with a larger PRESCALE it is fewer ticks. With TIMEOUT at 2,047 and PRESCALE
at 3 the bound is 8,188 + 5,178 = 13,366 cycles.

The ``sweeper`` run checks every timeout against this bound and drives its conditions: all 512 contexts
connecting with TIMEOUT 2,047 and PRESCALE 3, then 256 retryable errors for the later half arriving back to
back as the earlier half's deadlines expire. The 512 reconnects then compete for the arm queue, which stays
full, the sweep runs at its minimum share and the tracker fills with work waiting for arms. The bound is loose.
The slowest of those 256 timeouts took effect 1,886 cycles after its nominal time, and the slowest of the whole
run about 2,300 cycles, in its first part with 120 connections, half of them timing out and the rest dropping
their timeouts (run ``bench-workload``).

Memories and their access budget
================================

Each macro is its own single port, so the two macros of a bank can serve different operations in one cycle.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 28 20 30

   * - Macro
     - Instances
     - Word
     - Accesses
   * - 4 x fakeram_256x64
     - ``u_ctx/u_mem_b0_lo``, ``u_ctx/u_mem_b0_hi``, ``u_ctx/u_mem_b1_lo``, ``u_ctx/u_mem_b1_hi``
     - Context codeword, 64 bits of 128
     - 1 read at issue, 1 write at issue + 4, for each context operation
   * - 2 x fakeram7_256x34
     - ``u_chain/u_state_b0``, ``u_chain/u_state_b1``
     - Destination word
     - 1 read, 1 write 4 cycles later, for each destination operation
   * - 4 x fakeram_256x64
     - ``u_chain/u_desc_b0_lo``, ``u_chain/u_desc_b0_hi``, ``u_chain/u_desc_b1_lo``,
       ``u_chain/u_desc_b1_hi``
     - Descriptor, or next pointer and check bits
     - Walk: 1 read of both macros of a bank per descriptor. Enqueue: 1 low write, 1 high write of the new
       slot, 1 read and 1 write of the old tail's high word, 1 prefetch read of a high word. Chain return: 1
       high write.
   * - 1 x fakeram7_256x32
     - ``u_sweep/u_deadline``
     - Two deadlines
     - Four-cycle frame of two reads and their two write-backs, one read for the sweep and one for an arm or
       the sweep

The walk has first claim on the descriptor macros. Enqueues, links, prefetches and chain returns take the slots
that it leaves free.

Sustained enqueue rate
----------------------

The high descriptor macros set the sustained enqueue rate. An enqueue to a non-empty chain needs four accesses
of a high macro (new slot, old tail read and write, prefetch), and its descriptor later needs one more for the
walk and a share of the chain return. The two high macros give two accesses per cycle. We derive:

- Without a walk running and with the banks evenly used, about 0.5 enqueues per cycle.
- While the walker reads one descriptor every cycle, it holds one high macro in each cycle, which leaves about
  one access per cycle and about 0.25 enqueues per cycle.
- When every access falls in one bank, half of these figures.

The chain manager matches the first figure with a rule of its own. It takes at most one enqueue every two
cycles, and signals whether it can take one in the next cycle. It also refuses enqueues while a walked chain
waits to be pushed back and while its queue of descriptor operations is full. The candidate allocation is
tighter still (see Context allocation). It lets enqueues issue at most one in three cycles, so without a
walk the sustained rate is about 0.33 per cycle, and in the flush storm the walk's 0.25 applies. The
destination macros (one operation per bank every two cycles) and the tracker (one issue per cycle) allow
more. The intake still accepts one event per cycle into the tracker, and the tracker absorbs the difference
until it fills.

These rates are derived from the access budget and the allocation rule, for TRACKER_DEPTH 32. At
TRACKER_DEPTH 16 the flush storm gives 0.12 to 0.16 per cycle, because teardowns hold their entries until
their walks end. The workload run's flush storm
measures the sustained enqueue rate as ``FIGURE enqueue_sustained_per_cycle``, 0.259 per cycle against the
walk's 0.25 (run ``bench-workload``).

The two one-cycle paths
=======================

The statement of work fixes two paths at one cycle each: the chain walk and the tracker check.

Chain walk
----------

The loop runs from ``rd_out`` of a high descriptor macro through the bank select and address mux to
``addr_in`` and ``ce_in`` of the next read. Its budget at SS is:

.. list-table:: Chain walk budget at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,067
   * - Setup uncertainty
     - -30
   * - Macro clock to output (218 ps typical, plus the 10% derate of a typical-only view)
     - -240
   * - Bank select and address mux
     - -150
   * - Wire inside the descriptor cluster
     - -40
   * - Macro setup
     - -55
   * - 5% OCV on the 430 ps of data path
     - -22
   * - Left
     - 530
   * - Hold buffers on the shared address nets, unshared clock path
     - about -160
   * - Margin
     - about 370

The loop starts and ends on macros of one cluster on one branch of the clock tree, so their clock arrivals
nearly cancel. The macro figures rest on a typical-only SRAM model and are estimates. On the routed block
(``make report-loops`` on layout ``route-5``, run ``loops-1``, the layout's own extraction at SS) the worst walk
runs from ``rd_out`` of ``u_desc_b0_hi`` to ``addr_in`` of ``u_desc_b1_hi`` with 194.0 ps of slack. Its data
path is 764 ps: 240 ps in the macro, 302 ps in eight gates of select and mux, and 222 ps in six hold buffers on
the address net, more than the budget's 160 ps. The capture clock reaches the second macro 51 ps before the
launch clock reaches the first, of which 22 ps come back as common path pessimism. At FF the slack is 452.3 ps.

Tracker check
-------------

The hit check compares one registered key pair (9-bit destination with its known bit, 9-bit context) against
every entry and registers the dependency vector and the stall decision. A 9-bit equality is three levels
(XOR, then a two-level AND tree), masking with valid, known and older is two more, and the OR over 32 entries
for the stall decision is three. With the free entry found a cycle ahead, this is about ten levels against the
budget of 12 to 14 levels at SS that we use for every stage. On the routed block (run ``loops-1``) the worst
path into the dependency vectors starts at the free index and has 303.2 ps of slack at SS, and 624.7 ps at
FF.

Every port is registered next to its pin, so a port path is one wire and one register deep. The one
exception is ``cpl_ready``, ``tx_ready`` and ``conn_ready``, which drive the enables of their output
registers directly, because a registered ready cannot keep one transfer per cycle on a valid/ready stream.
Their path is a wire and a buffer tree to the enables (65 for completion and TX, 33 for connect), within the
same budget. The external delays are given in the interface
document.

Initialization
==============

When the core reset is released, an initialization pass writes every word of every macro in 256 cycles, one
address per cycle in all 11 macros at once:

- contexts FREE with count 0 and valid check bits,
- destinations IDLE with head, tail and count 0,
- descriptor low words 0 and high words with next pointer = own pointer + 1 and valid check bits, so that the
  free list threads all 512 slots from head 0,
- and deadlines disarmed (word 0).

The free map is all free, the credit counter is 512 and the tracker is empty. The core then requests its
configuration from the APB side and becomes ready when it arrives. The stream ports stay not ready until then.
The pass-through keeps running throughout.

Ready time after a core reset
-----------------------------

The ready time N is the count of ``clk`` edges from the rise of ``rst_n`` up to the first edge at which
``host_ready`` and ``tev_ready`` are both high, the first edge after the rise being edge 1. It depends on the
phase of ``pclk`` against ``clk``, and holds for any core period Tc from 0.914286 to 1.066667 ns with ``pclk`` at
Tp = 10 ns:

- The core toggles its configuration request at edge 262 (two reset synchronizer stages, the 256-cycle
  initialization and the request's edge detector).
- Let w be the time from that edge to the next rising edge of ``pclk``, with 0 < w <= Tp. A ``pclk`` edge at the
  same instant does not count, since the request synchronizer's first stage then takes the old value.
- The request passes four ``pclk`` stages, so the APB side flips its configuration toggle at the fifth ``pclk``
  edge, w + 4 Tp after the request.
- The core samples that toggle at the first ``clk`` edge after it and passes it through four ``clk`` stages. It
  sets ``configured`` one edge later, and the ready port registers rise one edge after that.

So

    N = 262 + 1 + floor((w + 4 Tp) / Tc) + 4 + 2 = 269 + floor((w + 40 ns) / Tc)

N is lowest when w is just above 0 and highest when w = Tp. Each end holds only inside a narrow window of w:

.. list-table:: Ready time at the three periods the bench runs
   :header-rows: 1
   :widths: 22 14 30 14 30

   * - Tc (simulated)
     - Fewest
     - Needs
     - Most
     - Needs
   * - 1.066 ns
     - 306
     - w < 0.508 ns
     - 315
     - w >= 9.036 ns
   * - 0.980 ns
     - 309
     - w < 0.180 ns
     - 320
     - w >= 9.980 ns
   * - 0.914 ns
     - 312
     - w < 0.216 ns
     - 323
     - w >= 9.356 ns

The simulator's clock runs at the period rounded to whole picoseconds (1.066 ns for 1.066667), and at 1.0 ns
the two clocks are locked together, so that w never moves. The bench's ``core_reset`` run therefore finds w of
each release from the clock edges it simulates and checks that release's N exactly against the formula. It
places releases inside both end windows and spreads the rest over the ``pclk`` period, and it runs at 1.066667,
0.98 and 0.914286 ns.

The formula counts each crossing with no wire delay. In the layout the request toggle and the configuration
toggle each reach their synchronizer's first stage within the crossing bound of the constraints, 1000 ps at
937.5 MHz and 730 ps at 1.09375 GHz, both under one core period. The request's delay is added to w before the
next ``pclk`` edge is found, and the toggle's delay to w + 4 Tp before the next ``clk`` edge is found, so each
crossing can move N by one cycle at most and the silicon's range is at most two cycles above the table's highest
count. A bound above one core period would let a single crossing cost two cycles.

Resets
======

Each domain has its own asynchronous reset input, ``rst_n`` for the core and ``presetn`` for the APB side.
``u_reset`` synchronizes each one with asynchronous assertion and synchronous release, and every other flop
takes a synchronous reset from that synchronizer, because the kit's scan flops have no reset pin. The
pass-through has no reset, since it is the NIC's receive path and must not stop with the ERU. Its output valid
is known two cycles after the first clock edges following power-up. Each stream ready output is its port flop
ANDed with the asynchronously asserted core reset, so a reset that starts in the middle of a cycle completes no
handshake at the next edge.

Core reset alone
----------------

.. list-table:: Core reset alone (``rst_n`` low, ``presetn`` high)
   :header-rows: 1
   :widths: 28 36 36

   * - Port or register
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``host_ready``, ``tev_ready``
     - Low from the moment ``rst_n`` falls
     - Low through initialization until the core is configured
   * - ``cpl_valid``, ``tx_valid``, ``conn_valid`` and their data
     - Cleared at the first clock edge with ``rst_n`` low. A beat that was offered when ``rst_n`` fell may
       still transfer at that edge.
     - Low until new output exists
   * - ``rxp_*`` to ``dma_*``
     - Keeps passing, two cycles of latency
     - Unchanged
   * - Tracker, contexts, chains, descriptors, deadlines
     - Discarded. Queued descriptors get no completion.
     - Initialized as above
   * - Counters
     - Cleared
     - Count from 0
   * - STATUS
     - Alive and ready read 0 once the fall has crossed (within four ``pclk`` cycles)
     - Alive reads 1 once the rise has crossed, ready once configured. The epoch, advanced by one at the
       core's release, is shown when alive rises.
   * - PRESCALE, TIMEOUT, MAX_RETRY
     - Keep their values. Writes end with ``apb_pslverr`` and have no effect.
     - Sent to the core when it requests its configuration
   * - ERRINJ
     - The arm bit clears, since the core's copy of the injection is gone. Writes end with ``apb_pslverr``.
     - Not sent again. A new injection needs a new write.
   * - COUNT reads
     - End with ``apb_pslverr``. A read already waiting ends with ``apb_pslverr``.
     - Served by the core, counting from 0
   * - ID, IRQ_STATUS, IRQ_ENABLE, ``apb_irq``
     - Unchanged, accesses as usual. No cause is raised by the reset itself.
     - Unchanged

The host learns of a core reset from STATUS (alive falls, the epoch changes) and must treat every descriptor
that was queued as lost.

APB reset alone
---------------

.. list-table:: APB reset alone (``presetn`` low, ``rst_n`` high)
   :header-rows: 1
   :widths: 28 36 36

   * - Port or register
     - While ``presetn`` is low
     - After ``presetn`` rises
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, ``apb_irq``
     - Cleared at the first ``pclk`` edge. No access completes.
     - The first access may start in the first cycle
   * - PRESCALE, TIMEOUT, MAX_RETRY, ERRINJ, IRQ_STATUS, IRQ_ENABLE
     - Reset values
     - Reset values until written. The core keeps its last applied configuration, so software must write
       every configuration register again. The first write sends PRESCALE, TIMEOUT and MAX_RETRY. Only an
       ERRINJ write sends an injection, and the core keeps one that it holds (interface, Error injection).
   * - STATUS
     - Reads 0
     - Alive, ready and epoch follow the core within four ``pclk`` cycles. The epoch is taken from the core.
   * - Stream ports, pass-through, tracker, counters
     - Running on the last applied configuration
     - Unchanged
   * - Interrupt causes
     - Causes raised in the core are lost
     - Collected again

What each side sees of the other's reset follows from three rules for the crossings. Each side sends an alive
level, which falls at once when that side's reset is asserted. The core's alive level rises 64 core cycles after
its reset is released, so even a one-cycle ``rst_n`` pulse holds it low for at least six ``pclk`` cycles and the
APB side never misses a core reset. A receiver ignores toggles and re-bases its edge
detector on the synchronized input while either side is not alive. Received toggles pass through two more flops
than alive, so the fall of alive always arrives first, even when two synchronizers resolve one cycle apart.
The data that goes with a toggle (the configuration, the QUIESCE bit and the counter answer) is held in
registers without reset, loaded with the toggle and kept until the next one. A reset of the sending side while
a toggle crosses therefore leaves the data as it was sent. A reset of one side never loads defaults, raises a
false interrupt or leaves an access hanging on the other side.

A core that is not configured repeats its configuration request each time it sees the APB side's alive level
rise, so a request made during an APB reset is not lost.

Error injection across the crossing
-----------------------------------

The core reports each use of an armed injection with a toggle, and the APB side clears the arm bit on it. An
ERRINJ write carries the used toggle as the APB side had seen it when the write was made. In the core the write
first disarms the units, with its fields, and three cycles later the new injection is armed, once every use of
the old one has been reported. If the core has reported a use that the APB side had not seen when it wrote,
the old injection was used while the write crossed. The new injection then stays disarmed, and the arm bit
clears as that use arrives, which is the second outcome that the interface allows. Otherwise the write takes
effect as usual. The core's used toggle restarts at 0 while the APB side is in reset, where the receiver
restarts too, so that both agree on the uses seen when it comes back.

Epoch
-----

The epoch is two bits held in the core. The core reset does not clear it. It advances by one when the core
reset is released, 64 core cycles before the core's alive level rises, and the APB side takes it from the core
at every rise of that level and shows it in STATUS. Because the remote targets are not reset with the core, an
acknowledgment for a connection made before a core reset can arrive after it. It then carries the old epoch and
is dropped, even when the context and the count match.

An APB reset alone, at any time, therefore finds the advanced epoch in the core, also while the core is still
initializing after a core reset. With core resets alone, an epoch comes back only at every fourth reset.

Both domains are reset together when ``rst_n`` and ``presetn`` are low at the same time, and the epoch then
restarts at 1, as at power-up. The core sees the APB side's reset level through the APB reset synchronizer,
whose output rises at the second ``pclk`` edge after ``presetn`` rises, and then through a two-stage
synchronizer on ``clk``. It counts a core reset as together when that level is still low at a ``clk`` edge at
which the core reset is applied. This gives two bands near the resets' edges, whose bounds hold to within a
flop's setup time:

- A core reset whose ``rst_n`` falls less than one ``pclk`` period plus one ``clk`` period after ``presetn``
  rises counts as together, although the resets do not overlap. One whose ``rst_n`` falls two ``pclk``
  periods plus two ``clk`` periods or more after that rise acts alone. Between the two, the clocks' phases
  decide. With ``pclk`` at 10 ns and ``clk`` between 0.914 and 1.067 ns, the band runs from about 11 ns to
  22 ns after ``presetn`` rises.
- Resets that overlap by one ``clk`` period or more count as together. A shorter overlap may count as two
  resets alone. When ``rst_n`` rises before ``presetn`` falls, the two resets always act alone.

A restart at 1 can bring back the epoch of connections that are still open. After any pair of resets that the
core may count as together, the NIC must therefore let stale responses drain (one network round trip) before
it sends new connections through the block. At power-up the two resets must overlap. If the core reset ends
before ``presetn`` falls, the epoch starts at an unknown value, which is harmless at power-up but shows in
STATUS until both domains are reset together.

Quiesce
=======

A core reset discards every queued descriptor without a completion, so the NIC drains the block before a port
reset. Firmware sets QUIESCE (CONTROL bit 0), waits for QUIESCED (STATUS bit 4, or IRQ_STATUS bit 3) and only
then resets the core. The registers and the firmware's sequence are in the interface document (Registers,
Quiesce).

Operation
---------

While the core holds QUIESCE the intake keeps ``host_ready`` low, whatever its room. Nothing else changes.
Transport events and timeouts are taken as before, so every descriptor that was accepted leaves exactly once, on
TX or on completion, as it would without QUIESCE, and reconnects, retries, teardowns and late acknowledgments
run as before. QUIESCE gates only ``host_ready``, so with QUIESCE clear the block is the release 1.1 design, and
the intake and flush figures of the workload run stand.

The core computes QUIESCED every cycle as the AND of three terms:

- QUIESCE has been held for at least seven cycles. A host beat accepted in the cycle after QUIESCE arrives
  reaches the host-enqueue counter four cycles later, and the delay keeps QUIESCED from rising before it is
  counted.
- No descriptor is held. The chain manager's free count reads 512.
- Every accepted host enqueue has left. The low ten bits of the host-enqueue counter (COUNT 0) equal those of
  the completion and TX counters (COUNT 6 and 7) added. Each accepted enqueue leaves exactly once and the block
  holds at most 512 descriptors and a few beats in the intake and output registers, fewer than 1,024, so ten bits
  tell zero apart from any other number outstanding.

Under QUIESCE no enqueue is accepted, so none of the three terms can fall back until QUIESCE is cleared or the
core is reset, and QUIESCED stays 1 while transport work goes on. A connected destination with an empty chain
that gets a retryable error takes a tracker entry and reconnects after QUIESCED has risen, and QUIESCED stays 1,
because it counts descriptors, not tracker entries or contexts (design review, Q1). The message model checks
that QUIESCED implies that no descriptor is held (Murphi models).

Crossing
--------

QUIESCE crosses on its own, apart from the configuration word. A CONTROL write stores bit 0 on the APB side as
held data and flips a quiesce toggle, and the core loads the held bit on the toggle's edge through four stages,
two more than the alive level, as for every toggle (Resets). The core's QUIESCE and QUIESCED come back as two
levels, each through two stages. Their synchronizers have no reset, so that they follow the core through an APB
reset, and the edge detector of QUIESCED, which sets IRQ_STATUS bit 3, sees no rise after one.

An APB reset returns the toggle to 0 and keeps the held bit. The core's alive filter masks the toggle's fall,
which arrives two stages after the APB side's alive level falls, so the core keeps QUIESCE. A configuration write
after the APB reset moves only the configuration toggle and cannot clear QUIESCE (design review, Q3).

The core takes the quiesce toggle only once it is configured, and the APB side refuses a CONTROL write while
the core is not ready. At power-up the core's reset can end while the APB side is still unreset, with its
toggle, held bit and alive level at any value. A toggle edge seen then would load a random QUIESCE, which, unlike
the configuration, is never sent again, so the core would come up quiesced for good. The configuration is safe
in that window because the core takes it only after its initialization, about 300 cycles, and asks for it again
when the APB side comes alive. The four-state simulation of the patched netlist found this: without the
condition, ``host_ready`` stayed unknown after the block was configured (design review, Q10).

From the ``pclk`` edge at which the write's ``apb_pready`` rises, the toggle needs at most five ``clk`` edges
through its synchronizer, one more to load QUIESCE and one more to load the ``host_ready`` register. So
``host_ready`` is low from the seventh edge (7.5 ns at 937.5 MHz, 6.4 ns at 1.09375 GHz), within one ``pclk``
cycle. Beats offered before then are accepted and are drained like any other (design review, Q9).

The five edges rest on the crossing bound. The toggle leaves its register at the ``pclk`` edge and must reach the
first synchronizer stage before the second ``clk`` edge after it, so its path must be shorter than one core
period. The constraints bound every ``clk``/``pclk`` crossing at 1000 ps at 937.5 MHz and at 730 ps, 0.8 of the
period, at 1.09375 GHz. A path of 950 ps would meet a 1000 ps bound at 1.09375 GHz and could still reach the first
stage after the second edge, so that ``host_ready`` fell at the eighth edge, one later than the interface states.

Time to QUIESCED
----------------

We count from QUIESCE reaching the core to QUIESCED rising in the core, with every output stream ready and a
transport that answers each connect request at most once. A descriptor waits for its destination:

- CONNECTED: it is walked to TX behind at most 512 descriptors.
- CONNECTING: the attempt ends with an acknowledgment (walk to TX), an error or a timeout that reconnects, or a
  teardown (walk to completion). The retry count is raised by every reconnect and limits them over the life of
  the connection, so at most MAX_RETRY + 1 attempts are made, and the last ends in a teardown. Each attempt
  ends at most T = TIMEOUT x (PRESCALE + 1) + 5,178 cycles after its request, the timeout bound of the sweeper
  (Worst-case latency). Acknowledgments and errors only end an attempt sooner.

The last beat accepted reaches its connect request within about 42 cycles (the intake and tracker part of that
bound). After the teardown's first descriptor the rest of its chain follows, one descriptor per cycle, and the
counters and QUIESCED take another five cycles. So QUIESCED rises at most

    64 + (MAX_RETRY + 1) x (TIMEOUT x (PRESCALE + 1) + 5,178) + L

cycles after QUIESCE, where L (at most 512) is the longest chain, and STATUS bit 4 follows within two ``pclk``
cycles. With the reset values (PRESCALE 99, TIMEOUT 1,000, MAX_RETRY 3) and full chains this is 421,288 cycles
(449 us). With TIMEOUT 8, PRESCALE 3 and MAX_RETRY 1 it is 10,996 cycles, which the bench checks with a
destination that never answers. The bound is loose for the same reasons as the sweeper's.

A destination that never answers is torn down after MAX_RETRY + 1 timeouts, and its descriptors leave on
completion with status 8'hF0, so QUIESCED is reached. A stream held not ready stops the drain for as long as it
is held, and no bound then holds. A core reset in mid-drain discards what is left, as any core reset does.

Clocks, modes and test
======================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 40 20 20

   * - Clock
     - Source
     - Modes
     - Period
   * - ``clk``
     - Port ``clk``
     - func
     - 1.0667 ns
   * - ``pclk``
     - Port ``pclk``, asynchronous to ``clk``
     - func
     - 10 ns
   * - ``tclk``
     - Port ``clk``, driven by the tester
     - shift, capture
     - 1.25 ns
   * - ``scan_g0`` to ``scan_g3``
     - The four group clock gates in ``u_test``
     - shift, capture
     - 5 ns

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Group gates
   * - func
     - 0
     - 0
     - All enabled
   * - shift
     - 1
     - 1
     - Group g enabled when ring bit g is set, so group g shifts 1.25 ns after group g - 1
   * - capture
     - 1
     - 0
     - All four enabled together when ring bit 0 is set, one pulse every 5 ns

The ring counter is four one-hot flops on the ungated clock. It runs while ``test_mode`` is high and rests at
bit 0 otherwise. The four group gates sit at the root of the core clock, and their outputs ``clk_group[3:0]``
clock the whole core. In shift, group g is the generated clock with ``-edges {1+2g 2+2g 9+2g}`` on ``tclk``,
and in capture all four use ``-edges {1 2 9}``. Each group clock is generated from ``clk`` at its gate's
output. The gate cell has timing arcs from its clock pin alone, so the group clock's latency runs from ``clk``
through the gate's clock pin and never through the flops that drive its enable, and ``tclk`` stops at the gate
output. Release 1.0 put a combinational copy of ``tclk`` at each gate output as the group clock's master. That
described the same clocks with nine clocks in place of five, and sign-off's audits of the test modes, which
walk every pair of clocks, took twice as long as the functional one.
The ``pclk`` domain is clocked through ``eru_clock_mux`` by ``pclk`` in functional mode and by group 3's clock
in the test modes, and all of its flops belong to group 3.

The timer passes no edge through a clock gate whose enable is held at 1. The flow's constraints therefore leave
``test_mode`` and ``scan_en`` free and time every register, and only the sign-off mode files set them by case
analysis.

``u_test`` registers ``scan_en`` on the ungated clock at each frame boundary, as the ring returns to bit 0.
This frame-registered copy, not the port, selects the gate pattern and drives the SRAM wrappers, the test
enable of unit clock gates and, once stitched, the scan enable of every scan flop. When it changes, all four
group gates stay closed for one whole frame (four ring steps, 5 ns) before the new pattern starts. Every group
therefore shifts and captures with a settled scan enable, no frame pulses all groups at once while they shift,
and the copy has a whole frame to reach its loads. The tester changes ``scan_en`` at least one frame ahead of
the frame in which it should apply.

Scan chains
-----------

There are sixteen chains, four per group, with lengths within one flop of each other. The four groups hold
equal numbers of scan flops. They are assigned in the layout by location, as four vertical slices from west to
east after a first global placement, with the ``pclk`` domain counted into group 3. Every flop is then clocked
by the gate of its group, and a chain is stitched by location inside its slice. A chain never leaves its group,
so no chain hop crosses the 1.25 ns stagger and no lockup latch is needed. A chain never ends on the first
stage of a synchronizer. The ring counter (``u_test/ring*``) and the reset synchronizers (``u_reset/*``) are not
scanned. The kit's scan flop has only a QN output, so chains invert at every flop, and the shift test allows
for that.

The RTL declares ``scan_in[15:0]``, ``scan_out[15:0]`` (tied to 0), ``scan_en`` and ``test_mode``. The flops are
swapped for scan flops after the floorplan, and the chains are stitched in the layout database. The scan ports
of each group are timed on that group's clock. Nineteen flops stay unscanned: the ring counter, the frame
registers and the reset and alive synchronizers.

Release 1.1's layout has 14,243 scan flops in chains of 890 or 891. The ECO of release 1.2 adds 19 and stitches
them in (Release 1.2 ECO), so the final layout has 14,262 scan flops, chains of 891 or 892 and groups of 3,565,
3,565, 3,566 and 3,566 (``build/eco/route/scan_chains.rpt``, checked by ``make final-floorplan`` and flushed by
``make final-scan-shift`` on the ECO layout).

Clock tree
----------

Skew within each shift group is at most 80 ps, with the ``pclk`` flops counted in group 3. The ``pclk`` tree is
built first, and the mux's test input gets the insertion delay that balances it within group 3. The macros'
clock pins are clocked about 50 ps after the registers that drive them, so that most of the 50 ps hold into the
fakeram pins is met by skew rather than by some 3,000 hold buffers. Hold is closed in every mode at both the SS
and FF corners.

On the final layout of the frozen RTL the macros' clock pins arrive 47 to 59 ps after the mean of the
registers that drive them (the tree stage's report). On release 1.2's ECO layout, with the new and moved flops on
leaves chosen by arrival, the skew within each shift group at SS is 15.2, 7.2, 21.5 and 18.8 ps, and 16.3,
10.0, 14.5 and 15.1 ps at FF (``make group-skew`` on ``build/eco/route/9_final.odb``, commit 9fba2ab).

Floorplan
=========

Outline
-------

The core area is the placed area at 52% starting utilization, counting the standard cells of the scan netlist
and the macros, and the outline is 1.6:1 with the long side east-west:

.. math::

   A = \frac{A_{cells} + A_{macros}}{0.52}, \qquad W = \sqrt{1.6\,A}, \qquad H = W / 1.6

The macros cover 6,719 um2: eight fakeram_256x64 at 16.72 x 42 um (5,618 um2), two fakeram7_256x34 at
8.93 x 42 um (750 um2) and one fakeram7_256x32 at 8.36 x 42 um (351 um2). The planning figure assumes
6,516 um2 of standard cells (50,000 cells at about 0.13 um2 each), which gives A = 25,450 um2 and an outline
of about 202 x 126 um of core. These are planning figures. The first synthesis at ``TRACKER_DEPTH`` 32 gave 55,182
netlist cells of 8,205 um2, which the scan swap raises to 9,234 um2. With the macros that is 15,953 um2, so
A = 30,679 um2 and the core is 221.94 x 138.24 um (aspect 1.605, after snapping the height to the rows and
the macro pins to the tracks), at 52.00%. The die is the core. CI holds the floorplan stage to 52 +- 1%.

Since the RTL freeze the outline is fixed at 4,117 sites by 512 rows (see RTL freeze), so that the pins, the
macros and the bump feed points that chip integration plans with stay where they are through any later ECO or
area recovery. The floorplan stage no longer derives the outline. It reports the netlist's starting utilization
in the frozen outline and stops when that is more than one point from 52%, because such a netlist calls for a
new outline by the rule above. A netlist at ``TRACKER_DEPTH`` 16 fills 41.69% of it and is stopped there.

Macro rows and channels
-----------------------

The macros sit in two rows along the north and south edges, 42 um deep each, which leaves a middle band of
about 42 um. They stand in facing pairs. A fakeram has all its pins on M4 on one vertical side, so one macro of
each pair is mirrored (MY) and both pin sides face a shared channel. No macro is rotated. Each channel holds its
pair's interface registers, hold buffers and, for the descriptor store, the walk's select and address path.

A channel is sized from its cells and rows and is at least 14 um wide, because rows under 14 um beside a macro
can be left without taps. The rows of a 14 um channel are 12 um long once the 1 um macro halos are cut from
them, and they are tapped because the layout uses the tap cell as the end cap of every row. A pair's interface
is about 280 flops (address, write data and enables in, read data out, for two macros) plus about 300 hold
buffers, roughly 110 um2. A 14 um channel keeps 12 um of rows over 42 um, 504 um2, so it is about a fifth full.
Larger logic stays out of the channels. Neighbouring pairs stand back to back, since the backs of the macros
carry no pins.

.. list-table:: Macro rows, west to east
   :header-rows: 1
   :widths: 15 85

   * - Row
     - Contents
   * - North
     - 15 um free for the pass-through, the APB registers and the rest of the flush engine under the north
       pins, then the descriptor store as two facing pairs (bank 0 low and high, bank 1 low and high), then
       15 um free for the pass-through
   * - Middle band
     - Intake and tracker at the centre, the chain manager between the tracker and the descriptor store, the
       context pipeline's logic above the context store
   * - South
     - 15 um free, the context store as two facing pairs (bank 0, bank 1), the destination-state pair, the
       deadline macro with a channel of its own, 15 um free

The south row needs 4 x 16.72 + 2 x 8.93 + 8.36 = 93.1 um of macros and four channels of 14 um, about 150 um,
plus the two free ends, about 180 um of the 202 um. The north row needs about 95 um for the descriptor store,
which leaves about 75 um (3,100 um2) of the row for the flush engine and the APB registers, whose cells need
about 1,200 um2. The completion output is a short hop north of the flush engine, and the TX output crosses the
middle band to the south pins.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - West
     - Pass-through in
     - 577
     - M4, M6
   * - East
     - Pass-through out
     - 577
     - M4, M6
   * - North
     - Host, completion, APB, test, clocks and resets
     - 261
     - M5
   * - South
     - Transport, TX, connect
     - 166
     - M5

Every signal pin stays where release 1.0 put it. The chip integrator has placed release 1.0's abstract, so each
pin keeps its layer, shape and position exactly, whatever a later change does to the macros or the netlist. The
pin stage places the pins from the frozen pin table, ``flow/pins.tsv``, which ``make pin-table`` writes from
release 1.0's routed DEF as ``make release-1.0-start`` rebuilds it from commit c3eebf0. The stage stops when a
port of the netlist is missing from the table or the table names a port that the netlist lacks, and it reads
every placed pin back against its row. CI's floorplan check holds the placed design to the table, and the
hand-off checks hold the abstract to it.

A row gives the pin's layer, its location as DEF gives it and its shape about that location. For example,
``host_valid`` is on M5 at (89.340, 138.198) with a shape from (-0.012, -0.042) to (0.012, 0.042), so the pin
is 0.024 um wide and reaches the north edge at 138.24 um.

The table was first made by rules that derived the pins from the macro places, and these still explain it.
The pass-through pins are spread evenly over the whole west and east edges, and bit i enters and leaves at the
same height, so each of the 577 wires runs straight across. A pin at the height of a macro row is on M6, which
the macros leave free, and one in the middle band is on M4. Other pins sit over logic rather than over macros,
at least the 1 um macro halo away from them, spread evenly along their stretch of edge on M5 tracks:

- North, host and completion over the flush engine's stretch west of the descriptor store, the core clock,
  reset and test controls over the first descriptor channel, and APB over the register stretch east of the
  store.
- North, the scan ports of each shift group on the free stretch nearest the middle of its quarter of the
  width, at the end facing that quarter, since the group's chains start and end there.
- South, transport, connect and TX over the sweeper's stretch, the widest free one.

Because the north stretches were sized from the cells beside them, a netlist change once moved the north pins
0.432 um east. The table ends such drift, and a new netlist leaves the pins alone.

Routing layers
--------------

Signals use M1 to M7, and M8 and M9 carry only power. M2, M4 and M6 are horizontal. The macros block M1 to M4,
so over them the pass-through runs on M6. The block has about 2,600 M4 tracks and 1,970 M6 tracks across its
height, and the 577 pass-through wires take about 13% of them. Over the two macro rows only M6 is open, and
about 385 of the wires share its 1,310 tracks there, about 29%. North-south traffic between the macro rows and
the middle band uses M5 and M7 and does not compete with the pass-through. M6 and M7 carry only sparse power
straps to keep their tracks for signals.

Power grid and IR drop
======================

The grid uses M1, M2 and M5 to M9. Rails are on M1 and M2, and M5 straps (0.12 um) meet them every 2.16 um per
rail, over the cells and the macros alike, where they also reach the macros' M4 supply stripes. M6 carries
sparse straps (0.544 um every 12.8 um per rail) and M7 four times as many (every 3.2 um per rail), and M8 and M9
are dense meshes, each rail a 1.52 um strap every 5.04 um. This is release 1.3's grid. Releases 1.0 to 1.2 had
M5 every 4.32 um per rail over the cells and M7 every 12.8 um (1.0) or 6.4 um (1.1 and 1.2); release 1.3 halved
both pitches for the faster grade's storm (Release 1.3: the 1.09375 GHz grade, Closure). Each rail has its own
bumps on a 50 um pitch over the block, about ten per rail,
with the VDD and VSS arrays offset by half a pitch in both directions. A bump is modelled as feed points on the
M9 straps under its 16 um pad, not as one point, because M9 is thin. Where the NIC puts the block decides where
the bumps land, so the limit must hold with both arrays anywhere within one pitch of the planned centres
(Fulgurite-ERU IR results, Bump alignment).

.. list-table:: Grid by layer
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.54 (rows)
     - Rails on every row edge
   * - M5
     - 0.12
     - 2.16
     - Joins the rails and the macros' M4 stripes
   * - M6
     - 0.544
     - 12.8
     - Plus a VDD strap along the south edge and a VSS strap along the north edge
   * - M7
     - 0.544
     - 3.2
     - Reaches the south edge strap
   * - M8, M9
     - 1.52
     - 5.04
     - M9 is where the bumps land, and is frozen with the abstract

Release 1.0 met the limit only with the arrays within about -25 to +6.25 um of the planned centres. At the
worse places the drop was local to the edges and to the macros, which sit along the north and south edges. The
first M6 strap of VDD ran 9.6 um from the south edge and the first of VSS 7 um from the north edge, so the
cells of those rows reached M6 only through the thin M5 straps, up to 9.3 um long. Once an edge strap was added
in a solve, the worst pin moved to the SRAMs, whose current rose through two M5 straps per rail and macro to
the M6 straps above. Release 1.1 therefore adds three things. The first two were sized by solves on release
1.0's layout before they were built (runs ``ir-grid-1`` to ``ir-grid-3``, Fulgurite-ERU run records), and the
third by solves on the layout built with them (``ir-grid-4``):

- One VDD strap on M6 along the south edge, centred 0.6 um from it, and one VSS strap on M6 centred 1.64 um
  inside the north edge (at y = 136.6 um). The M5 and M7 straps of each rail connect to them.
- M5 straps over every macro at 2.16 um per rail instead of 4.32 um, joined to the macro's M4 stripes and to the
  M6 straps above.
- M7 straps at 6.4 um per rail instead of 12.8 um. The sweep of the layout with the first two changes found its
  worst place away from the places solved before: with the arrays at (5.861, 23.72) um a cell in the south-east
  corner read 2.40%, 46 um from the nearest whole VDD bump. There most of the drop lies in the spread of the
  current over M9, M8 and M7 from bumps far away. M9 is frozen with the abstract. Halving M7's resistance took
  1.0 mV off that cell in a solve, and M8 at its widest strap (2.0 um) only 0.3 mV.

.. list-table:: Worst static drop of the storm over 512 destinations over eleven alignments (the planned place,
   the half-pitch shift and nine around release 1.0's worst), solved on release 1.0's layout with sign-off's
   solver model
   :header-rows: 1
   :widths: 46 27 27

   * - Grid
     - VDD
     - VSS
   * - Release 1.0 (``ir-grid-1``)
     - 16.33 mV (2.33%), corner cells
     - 15.12 mV (2.16%), north row
   * - With the two edge straps (``ir-grid-2``)
     - 15.57 mV (2.22%), deadline SRAM
     - 13.27 mV (1.90%), state SRAM
   * - With the edge straps and M5 over the macros (``ir-grid-3``)
     - 11.88 mV (1.70%)
     - 11.60 mV (1.66%)

The new shapes clear the frozen pins and their access. Like every M6 strap of the macro rows, the edge straps
stop at the first M5 strap of their rail, 3.18 um from the west edge and 3.02 um from the east edge for VDD and
1.02 um from either edge for VSS, because the pass-through pins are on M6 there. A 0.544 um strap with its
spacing takes 11 M6 tracks (64 nm pitch). So along the south edge the tracks from 0.24 to 0.96 um and along the
north edge those from 136.24 to 136.96 um are closed across the block, and the pass-through pins on them
(``rxp_data[1]`` to ``[3]`` and ``dma_data[1]`` to ``[3]`` in the south, ``rxp_side[57]`` to ``[59]`` and their
``dma_side`` twins in the north) leave M6 within those 3.18, 3.02 or 1.02 um. The north and south pins are on M5
and run north or south under the M6 straps. Over the macros the M5 straps now take 24 of the 90 M5 tracks in
each 4.32 um, up from 12, and M7's straps now take 22 of its 100 tracks in each 6.4 um, up from 11. No pin is on
M7. No signal pin lies over a macro, and the nearest M5 pin, ``tev_data[0]``, is 1.4 um
from the new strap over the deadline SRAM. The router left no violation, and the global route has no overflow
(run ``signoff-9``).

The top and bottom rows hold no logic, only taps, end caps, decap and fill. Their outer VSS rails lie on the
die edge, where no via from the M5 straps can land, so those rails are fed only along M1 and M2. The layout keeps
placement blockages over both rows until fill. Before that, a macro's clock delay buffer placed in the top row
between two north macros dropped VSS by 3.74% (run ``signoff-6``).

The static drop limit is 3% per rail at 1.25 times the power of each workload. Static drop is linear in
current, so the limit at the workload's own power is 3% / 1.25 = 2.4%, which is the figure we check. The block
is fed directly from its own bumps, so this level holds the whole budget.

.. list-table:: IR workloads
   :header-rows: 1
   :widths: 20 50 30

   * - Workload
     - Activity
     - SRAMs
   * - Flush storm (sign-off)
     - Every destination torn down with the descriptor store full, while acknowledgments and new enqueues
       arrive, from the bench's workload run (either storm's window, see Verification)
     - All 11 accessed, Liberty power and 3.5 mW each
   * - Shift with random fill
     - One group per 800 MHz edge, half of its flops toggling, from a gate-level shift simulation
     - All 11 idle, Liberty power and 0.3 mW each

The statement of work counts each SRAM at 3.5 mW when accessed and 0.3 mW when idle. The SRAM views are
typical only, and their Liberty power holds the clock pin, the accesses that the simulation makes and leakage,
so each workload adds the statement of work's figure to the Liberty power of every macro. In the flush storm
the Liberty power already includes the storm's own accesses, about 2.7 mW per macro, and sign-off's power
settings add 3.5 mW on top, so an accessed SRAM counts at about 6.2 mW. This counts the accesses twice, and
we keep it because it is conservative. In shift the enables are held low, so Liberty gives only the clock pin
and leakage, 0.94 mW per macro, and our shift script adds the 0.3 mW of an idle SRAM to each, 1.24 mW in all.

A first estimate gave about 55 mW for the storm on 0.0255 mm2. Sign-off measures 102.4 mW at TT for the storm
over all 512 destinations and 100.7 mW for the one over 64, of which 68.0 and 67.9 mW are in the SRAMs.
Sign-off's configuration takes the storm over 512, which draws more. The shift workload draws 28.9 mW, of which
13.6 mW is in the SRAMs. These powers come from the layout of the frozen RTL (runs ``ir-storm512-1``,
``ir-storm64-1`` and ``ir-shift-3``). On release 1.0's final layout the storm over 512 drew 102.9 mW (run
``signoff-7``), and on release 1.1's 103.1 mW (``signoff-9``). The final layout is now release 1.2's ECO layout,
with release 1.1's grid: there the storm over 512 draws 103.7 mW and the shift workload 29.28 mW (run
``signoff-10``). The drops, each the worse rail:

.. list-table:: Static drop (limit 2.4% at the workload's power)
   :header-rows: 1
   :widths: 40 30 30

   * - Workload and layout
     - Planned bumps
     - Bumps shifted by half a pitch
   * - Flush storm over 512 destinations, release 1.2's ECO layout, 103.7 mW (sign-off)
     - 1.79% (VSS), run ``signoff-10``
     - 1.68% (VSS), run ``ir-shifted-eco-1``
   * - Flush storm over 512 destinations, release 1.0's final layout, 102.9 mW (sign-off)
     - 2.02% (VSS), run ``signoff-7``
     - 1.85% (VDD), run ``ir-edge-2``
   * - Flush storm over 512 destinations, layout of the frozen RTL, 102.4 mW (sign-off)
     - 1.95% (VDD), run ``ir-storm512-1``
     - 2.18% (VDD), run ``ir-storm512-2``
   * - Flush storm over 64 destinations, layout of the frozen RTL, 100.7 mW (sign-off)
     - 1.96% (VDD), run ``ir-storm64-1``
     - 2.19% (VDD), run ``ir-storm64-2``
   * - Shift with random fill, release 1.2's ECO layout, 29.28 mW (``make ir-shift``)
     - 0.46% (VSS), 0.57% at 1.25 times, run ``signoff-10``
     - 0.44% (VDD), 0.55% at 1.25 times, run ``signoff-10``
   * - Shift with random fill, release 1.0's final layout, with the layout tool's solver
     - 0.76% (VDD), 0.95% at 1.25 times, run ``signoff-7``
     - 0.85% (VDD), 1.06% at 1.25 times, run ``signoff-7``

The shift figures come from our own script. It takes the activity from a gate-level shift simulation of the
final netlist with every chain filled with random data, and OpenROAD solves each rail on the layout's grid with
the same bump feed points in sign-off's solver model, which feeds each SRAM at one node joined to all its supply
stripes. Release 1.0's shift figures came from the layout tool's own solver, which spreads an SRAM's current over
its stripes and read up to 2.5 times sign-off's drop at the SRAMs (Fulgurite-ERU IR results), so they are not
comparable with the later ones.

Threshold voltages
==================

LVT is the base flavour and gives the flops and clock buffers. SLVT is used only where timing needs it, at most
35% of cells, counted by the project's own script in the final netlist. The script judges the share of the
logic cells, because fill and taps are most of the final cells and would dilute it.

Verification
============

The specification and a SystemVerilog reference model come first. The model works at transaction level and
serves as the scoreboard of the top-level testbench, which is self-checking, written from this specification
apart from the RTL, and ends in ``BENCH PASS``. Where this specification leaves an order free, the model
accepts each of the allowed outcomes and settles which one happened from what the ports show next.

Bench runs
----------

The bench has twelve runs, under 40 seconds together. Their results are recorded in the project's run records,
and each figure given here names the run that made it.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content
     - Review rows
   * - ``normal``
     - The latencies of an idle block (see Latency), then connect, acknowledge and drain on many destinations,
       enqueues during a drain and during a flush, order of every destination's descriptors, and a second
       acknowledgment two cycles behind the first with the first in each tracker entry from 0 to 28
     - R3
   * - ``workload`` (also ``storm``)
     - From an idle, configured block, first the intake window (see The intake figure), then the flush storm
       over 64 destinations (8 descriptors each, every destination torn down while acknowledgments and new
       enqueues arrive), arms during the storm, a refill and flush of the whole store, and last the flush storm
       over all 512 destinations (one descriptor each, torn down back to back while new enqueues connect). All
       512 descriptors free at the end. Power workload. TIMEOUT is set to 2,047 before the four held connect
       requests of the intake window, so that no deadline armed with the earlier settings expires inside it
       at any clock period (at 0.98 ns one did, and the model, which arms with the later settings, disagreed).
     - R6, R12
   * - ``races``
     - Timeout and enqueue to one destination in adjacent cycles, timeout against acknowledgment, all-older
       matches with an unknown destination, late acknowledgment against a new allocation, two deadlines of one
       word, events with unknown kinds, and the models' counterexamples M1 to M4 (see Murphi models)
     - R1, R15, C1, C2, M1 to M4, B1
   * - ``late_ack``
     - Late acknowledgments to a torn-down context during a 300-descriptor flush, while other destinations
       connect, then 40 one-descriptor drains behind another 300-descriptor flush, whose returns fill the
       return queue, and a refill and flush of the whole store
     - R11
   * - ``stall``
     - ``tx_ready`` low during a flush and ``cpl_ready`` low during a drain, stalls in the middle of a chain,
       then four fills of the tracker with ``conn_ready`` low, each placing two dependent events in chosen
       entries (see Surviving mutants), and last a retryable error in entry 0 and a fatal one in entry 1 on the
       connecting context of destination 450, with an enqueue to 450 in entry 3 that must not pass the
       teardown's flush (default draw's mutant 2, which random traffic caught at 1.066 ns only)
     - R14
   * - ``sweeper``
     - PRESCALE at 3, short timeouts that must fire on time while arms arrive, full timeout queue, pass-length
       assertion, the worst case of Timeout sweeper (Worst-case latency), and timeouts under a sustained host
       load with one connect request in four never answered, every timeout checked against its bound
     - R6, N4
   * - ``retry``
     - Retryable errors up to MAX_RETRY, retries used up, MAX_RETRY 0, timeouts with retries left and used up
     - 
   * - ``core_reset``
     - ``rst_n`` alone in the middle of a cycle during traffic, after odd and even numbers of configuration
       writes, an access on every port in the first cycle after release (host and transport valid from the
       cycle in which ``rst_n`` rises, outputs ready), a COUNT read across the reset, an old acknowledgment
       after the reset, a one-cycle pulse and a half-cycle pulse with no clock edge, pass-through beats
       throughout, a configuration write ending about 70 cycles after each release, which must be refused,
       then the core-ready time over 20 releases of an idle block, each checked against its own phase (see
       Ready time after a core reset), COUNT reads with ``rst_n`` falling at every other cycle of their wait,
       and 40 one-edge ``rst_n`` pulses in traffic on 24 destinations
     - R4, R7, C4, D4, N1, N3
   * - ``apb_reset``
     - ``presetn`` alone during traffic, after odd and even numbers of configuration writes, release swept
       over the ``pclk`` phase, ``presetn`` falling 0.2 ns before a ``pclk`` edge with the configuration
       toggle at 1 and at 0, a COUNT read and a configuration write cut off, an access in the first cycle after
       release, configuration kept by the core, an APB reset during the core's initialization after a core
       reset (the epoch advances, and an acknowledgment from before the resets is dropped), and both resets
       together, which restart the epoch at 1
     - R4, C5, D1, D2, B3, N2
   * - ``secded``
     - Single and double errors in each of the eight 256x64 macros through ERRINJ, walk replay on a corrected
       pointer, a double error in a next pointer that the walk reads, single and double errors in a free-list
       link that a pop reads, interrupt causes and counters, a new ERRINJ write swept across the use of an
       armed injection, and writes to the armed macro every other cycle behind its use, each outcome checked
       against the interface
     -
   * - ``registers``
     - Reset values, read-only and unmapped addresses, the ``apb_pslverr`` cases, IRQ_STATUS set against clear,
       every counter, and an enqueue in capture mode, which must reach TX in 15 capture pulses
     -
   * - ``random``
     - Random traffic on 64 destinations with random acknowledgments, retryable and fatal errors, random
       ready on the three output streams and dropped events, then a drain to idle and a check of every
       counter
     -

The bench prints these figures, the throughput and storm figures from the ``workload`` run. The latencies
and the core-ready range are checked against the values under Latency and Initialization, and a run fails
when one of them changes.

.. list-table:: Figures
   :header-rows: 1
   :widths: 35 50 15

   * - Figure
     - Definition
     - Goal
   * - ``FIGURE intake_events_per_cycle``
     - From an idle block, the host and transport streams offered back to back while timeouts fire, with no
       event able to leave the tracker. Events entering the tracker divided by the cycles from the first
       entry until the tracker is full, both counted (see The intake figure)
     - at least 1.0
   * - ``FIGURE intake_timeouts``
     - Timeouts among the events counted by ``intake_events_per_cycle``
     - at least 1
   * - ``FIGURE flush_descriptors_per_cycle``
     - In the flush storm over 64 destinations with ``cpl_ready`` and ``tx_ready`` held high, descriptors
       leaving on both streams divided by the cycles from the first of them to the last, both counted
     - at least 1.0
   * - ``FIGURE enqueue_sustained_per_cycle``
     - Accepted host enqueues divided by cycles over the storm's enqueue phase, once the tracker has filled
     - reported, no goal
   * - ``FIGURE storm512_descriptors_per_cycle``
     - The same count as ``flush_descriptors_per_cycle``, in the flush storm over all 512 destinations
     - reported, no goal
   * - ``FIGURE storm64_start_ns``, ``storm64_end_ns``, ``storm512_start_ns``, ``storm512_end_ns``
     - Window of each storm in simulation time, from the edge at which its first target error is offered to
       just after the edge of its last descriptor on the completion or TX stream
     - none
   * - ``FIGURE latency_connect_idle_cycles``
     - ``normal`` run. Host enqueue to an idle destination, to its connect request
     - 8, checked
   * - ``FIGURE latency_reconnect_error_cycles``
     - ``normal`` run. Retryable TARGET_ERROR, to the reconnect request
     - 8, checked
   * - ``FIGURE latency_transmit_acknowledge_cycles``
     - ``normal`` run. CONNECT_ACK of a destination with one queued descriptor, to that descriptor on TX
     - 18, checked
   * - ``FIGURE latency_transmit_connected_cycles``
     - ``normal`` run. Host enqueue to a connected destination with an empty chain, to the descriptor on TX
     - 15, checked
   * - ``FIGURE latency_completion_teardown_cycles``
     - ``normal`` run. Fatal TARGET_ERROR of a connecting destination with two descriptors, to the first
       completion
     - 18, checked
   * - ``FIGURE core_ready_min_cycles``, ``FIGURE core_ready_max_cycles``
     - ``core_reset`` run. Fewest and most ``clk`` edges from the rise of ``rst_n`` to the first edge at which
       ``host_ready`` and ``tev_ready`` are both high, over 20 releases: one in the lowest-count window of w, one
       in the highest and 18 spread over the ``pclk`` period. Each release is checked exactly against its phase.
     - the formula's ends at the simulated period, checked: 306 and 315 at 1.066 ns, 309 and 320 at 0.98 ns, 312
       and 323 at 0.914 ns
   * - ``FIGURE checks_NAME``
     - Every run. The number of checks the run made against the model and the scoreboard, every pass or fail
       condition counted at one function. The counts depend on the period, since checks made every cycle
       dominate them
     - recorded

Because both ends are counted, a figure of 1.0 means a transfer in every cycle with no gap. The storms also
give the switching activity for the power and IR analysis, whose window can be set to either storm by the
names of its window figures.

Quiesce cases (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch (``eco/tb.patch``) adds no run, since the bench already has sign-off's twelve. Each quiesce case
joins an existing run and follows that run's earlier cases, so that those run as before. The one earlier case
that changes is in the ``registers`` run: 0x018 is now CONTROL, so the unmapped addresses read back are
0x01C, 0x028, 0x02C, 0x03C, 0x068 and 0xFFC, and IRQ_ENABLE keeps four bits (a write of 0xFFFF_FFFA reads
0xA).

One check holds in every run. From the seventh ``clk`` edge after the ``pclk`` edge at which a CONTROL
write's ``apb_pready`` rises, ``host_ready`` must read low for as long as the bench expects QUIESCE in the core.
The bench expects QUIESCE from every CONTROL write that ends without ``apb_pslverr`` and sets bit 0, until a
write clears it or ``rst_n`` falls. Every STATUS read of a quiesce case follows three rules. Bit 4 may read 1
only when the scoreboard holds no descriptor and every accepted enqueue has left exactly once. Once it has read
1, it must stay 1 while QUIESCE is held and bit 0 reads 1. It must read 1 when the read starts 12 + S ``clk``
cycles after both the last descriptor's exit and the seventh edge: seven cycles of QUIESCE, five for the
counters, and S, the ``clk`` cycles in two ``pclk`` cycles rounded up (19 at 937.5 MHz, 21 at 0.98 ns and 22 at
1.09375 GHz), for QUIESCED's synchronizer.

.. list-table:: Quiesce cases
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Case and what it checks
   * - ``registers``
     - CONTROL reset value, a write of 0xFFFF_FFFE, and bits 31:1 reading 0. QUIESCE set on an idle intake at
       eight phases of ``clk`` against ``pclk``, with ``host_ready`` low from the seventh edge (figure
       ``quiesce_ready_low_edges``), CONTROL read back three ``pclk`` cycles after the write, and after the
       clearing write ``host_ready`` high from the seventh edge and CONTROL and STATUS bit 4 reading 0 three
       ``pclk`` cycles after it. IRQ_STATUS bit 3 set when STATUS bit 4 rises, ``apb_irq`` following IRQ_ENABLE
       bit 3, write-1-to-clear, and a second write of 1 that changes nothing. A beat offered at each edge from the
       3rd to the 11th after a setting write, taken or held until the clear and then taken by the seventh edge,
       and a beat offered at each edge from the 3rd to the 11th after a clearing write, taken by the later of its
       own edge and the seventh. A beat taken in the last cycles before ``host_ready`` falls and then held by ``tx_ready``
       low, over 32 phases, with STATUS bit 4 and IRQ_STATUS bit 3 staying 0 until it has left, so that
       QUIESCED cannot rise before the beat reaches the counters (model counterexample M5). Beats to four idle
       destinations offered after STATUS bit 4 reads 1, which stay out while no connect request leaves and bit
       4 stays 1 (M6). Sixteen beats held through QUIESCE, taken in sixteen consecutive cycles after the clear.
   * - ``workload``
     - QUIESCE set and cleared on the idle block ahead of the intake window, so that the intake and flush
       figures are measured with QUIESCE clear after a clear. At the end of the run, QUIESCE written in the
       middle of a storm over 64 destinations with six descriptors each, half acknowledged and half torn down
       back to back with late acknowledgments, while beats to 16 further destinations are offered in every
       cycle. STATUS is read throughout the storm. Then sixteen held beats at the full rate after the clear.
   * - ``retry``
     - TIMEOUT 8, PRESCALE 3 and MAX_RETRY 1, destinations that never answer with chains of 4 and up to 48,
       QUIESCE set while the longest chain's beats are still offered. STATUS bit 4 must read 1 within the bound
       of Time to QUIESCED, from the sixth edge, plus two ``pclk`` cycles (figure
       ``quiesce_unanswered_cycles``), and every descriptor must leave on completion with status 8'hF0 (M7).
       Then transport work after QUIESCED with every chain empty (design review, Q1): a retryable error on a
       connected context and its answered reconnect, late acknowledgments, a fatal error on a connected
       context, and a retryable error whose reconnect is not answered, its timeout's reconnect and a fatal error.
       STATUS bit 4 stays 1 and IRQ_STATUS bit 3 is not set again.
   * - ``core_reset``
     - ``rst_n`` alone while quiesced and drained, and again in mid-drain with a drain to TX stalled and a
       chain connecting. While the core is in reset, CONTROL and STATUS bit 4 read 0 and a CONTROL write ends
       with ``apb_pslverr``. The first access after release is a CONTROL write, and every CONTROL write up to
       250 cycles after release must end with ``apb_pslverr``, including those made while STATUS shows the core
       alive and not ready (design review, Q10). A beat offered from the release is taken once the core is
       configured, with QUIESCE clear. No interrupt cause is raised, and no discarded descriptor leaves. Then a
       CONTROL write setting QUIESCE with ``rst_n`` falling from 62 ns before to 3 ns after the edge at which
       its ``apb_pready`` would rise, eight times. Either outcome is allowed, and QUIESCE must be clear after the
       reset with no cause raised.
   * - ``apb_reset``
     - ``presetn`` alone while quiesced and drained, with a beat held. The first access after release is a
       CONTROL write of 0, which must end with ``apb_pslverr`` and leave QUIESCE set. STATUS bit 4 reads 1 in
       the first read that shows the core alive, CONTROL reads 1, IRQ_STATUS bit 3 stays 0, and after the
       configuration is written again (design review, Q3) the beat is still held until QUIESCE is cleared.
       Then ``presetn`` alone in mid-drain, with a chain connecting. The core stays quiesced, and when the chain
       drains after the configuration write, STATUS bit 4 rises and sets IRQ_STATUS bit 3. With QUIESCE clear,
       a CONTROL write of 1 as the first access after release must end with ``apb_pslverr`` and set nothing.
       Last, CONTROL writes whose access phase has begun when ``presetn`` falls never complete, and neither the
       one that would set QUIESCE nor the one that would clear it has an effect.
   * - ``random``
     - After the earlier random traffic, QUIESCE set during random traffic with random readies and answers,
       STATUS read until quiesced and for about 30 reads more while transport work goes on, then cleared, and
       the traffic drained with every counter checked.

Two figures join the Figures table:

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Figure
     - Definition
     - Goal
   * - ``FIGURE quiesce_ready_low_edges``
     - ``registers`` run. The latest, over eight phases, of the ``clk`` edge at which ``host_ready`` falls
       after a CONTROL write sets QUIESCE on an idle intake, counting the first edge after the ``pclk`` edge
       at which ``apb_pready`` rises as edge 1
     - at most 7, checked
   * - ``FIGURE quiesce_unanswered_cycles``
     - ``retry`` run. Core cycles from the sixth edge after the setting write's ``apb_pready`` to the last
       descriptor's completion, with destinations that never answer
     - within the bound of Time to QUIESCED, checked

The intake figure
~~~~~~~~~~~~~~~~~

The intake's limit is one event per cycle into the tracker. Its ports can take more for a few cycles, because
of the buffers behind them, so a count of port handshakes overstates it. The earlier definition did, and read
1.091 over 24 handshakes. The figure is therefore counted at the tracker's input, which the bench cannot see,
so it derives the entries from what the ports show:

- Port events. For a stream offered in every cycle, the ready rule under Data flow and pipeline fixes from the
  stream's readies in two cycles in a row whether the intake moved one of its events into the tracker. The
  bench fails the run on readies that no buffer of two events can give.
- Timeouts. They enter without a handshake, and their number follows from the tracker's size. While the window
  runs, ``conn_ready`` is low and four connect requests wait, so no enqueue, retryable error or timeout can
  issue, and every event that enters stays. Once both streams are refused for good the tracker holds exactly
  32 events, and those that the port streams do not account for are timeouts. COUNT 2 must have risen by that
  number, or by up to two more that wait in the intake.
- The window. The first entry is one cycle after the first handshake. The tracker is full at the last port
  entry, or one cycle later when a timeout may have followed a transport event there.

The figure is 32 divided by the cycles of that window. A cycle in which nothing entered makes the port entries
span more than 32 cycles and lowers it. The bench cannot tell one idle cycle from a timeout entering right
after the last port entry, so one idle cycle can hide that way.

For timeouts to fire inside a window of about 32 cycles, every even context is connected with its deadline due
at one time base tick, so that the sweep finds an expired deadline in each word it reads from that tick on. The
run sets PRESCALE to 2,047 (a tick of 2,048 cycles) and TIMEOUT to 1, re-arms the even contexts just after a tick
found from one of them, and takes the first reconnect request of the next tick as its reference. The window
opens 16 cycles before the same point one tick later, so the first timeout reaches the intake about eight
cycles into the window, after the port streams, and none reaches it before. The bench fails the run if no
timeout entered or if one entered in the first two cycles of the window.

The statement of work's power workload tears down every destination with full chains while connects arrive.
The store holds 512 descriptors, so the only way to give each of the 512 destinations a chain is one
descriptor each, and that is the storm that ends the workload run. It is also the storm with the most work
per descriptor. Every descriptor then costs a whole teardown: a read and a write of both context macros of a
bank, a read and a write of the destination word, a walk and a chain return. A descriptor deeper in a long
chain costs only its walk read. The teardowns set the pace here, since each one issues twice from the tracker
(context, then destination), so the flush runs at just under half a descriptor per cycle. The storm over 64
destinations of eight descriptors keeps the walker reading in every cycle instead, so it is the one that
measures the flush engine's rate. Which of the two draws more power is left to the power analysis, which can
take either window.

Assertions
----------

The RTL carries assertions for the rules that the ports cannot show: the issue-to-write distance of 4 in the
context pipeline and the chain manager, in both directions (every context read at issue ends four cycles later
in a write of the same word, a dropped event or a released candidate), no read into a reserved write slot, the
candidate assertion (no enqueue to an IDLE destination without a candidate), no pop of an empty free list,
link writes before a walk and no walk read of a word with a write pending, the sweeper's pass length of at
most 1,024 cycles, and no handshake while the core reset is asserted.

Murphi models
-------------

The destination and context protocol is the block's main job, so it was model-checked ahead of the tracker
and context pipeline RTL. ``make model`` runs two models outside CI, each at the smallest size at which
requests collide. The C that the model checker generates is compiled with ``-O2 -mcx16`` and runs on four
threads.

.. list-table:: Models
   :header-rows: 1
   :widths: 15 45 40

   * - Model
     - Scope
     - Checks
   * - Message model
     - 2 destinations, 2 contexts, 3 descriptors, a 2-bit count, one core reset with a 2-bit epoch, a tracker
       of 3 entries (one host entry), one network slot that may acknowledge, fail or lose a request at any
       time, deadline expiry at any time after arming, both walk queues and the walker, and the free list as
       a stack through next pointers
     - Every descriptor in exactly one place, free list length against credits, enqueue order per
       destination at the output, no connect while a teardown of the destination is unfinished, no event
       taken from an older generation or epoch, at most one context per live destination, one walk per
       destination, late events never waiting behind a flush, unexpected messages as errors, no state without
       a next step, and that some tracker entry can always move once no walk is left
   * - Pipeline model
     - A tracker of 3 entries (two host entries), issue of the oldest ready entry per cycle, context and
       destination reads at issue and writes at issue + 4 with reserved slots, all contexts and destinations
       in one bank so that every read competes with every write, decode at issue + 2 (the earliest that the
       rules allow, so that keys are released as early as possible), candidates from the registered free
       map, every error and timeout tearing down
     - No context written by an operation that read it before another write landed, no event dropped on stale
       data that would have taken it, one destination operation per destination in flight, no connect while a
       teardown is unfinished, ownership, and that some entry can always issue once the pipeline is empty and
       no walk is pending
   * - Message model with quiesce (release 1.2, two runs)
     - As the message model, with a tracker of 2 entries (one host entry), a core reset that empties the
       network, QUIESCE set and cleared at any time, no enqueue while it is set, QUIESCE cleared by a core
       reset, and retryable errors after an acknowledgment. The drain run holds QUIESCE once it is set.
     - QUIESCED only under QUIESCE, QUIESCED implying every descriptor free and no accepted enqueue
       outstanding, QUIESCED never falling while QUIESCE is held, six kinds of transport work seen after
       QUIESCED, and QUIESCED reachable from every state (drain run)

``make model`` also builds three faulty variants and expects each to fail: both models with a hit check that
records only the youngest match, and the pipeline model with the candidate wait removed. A liveness property
(a drained state reachable from every state) was tried in the message model and dropped, because its proof did
not finish in five minutes.

.. list-table:: Results of ``make model`` (four threads, shared machine)
   :header-rows: 1
   :widths: 25 20 15 40

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 11,622,928
     - 163 s
     - No error
   * - Pipeline model
     - 14,079,312
     - 150 s
     - No error
   * - Pipeline model, youngest match only
     - 443,842 at the first error
     - under 5 s
     - Caught, two operations on one destination in flight
   * - Message model, youngest match only
     - 1,441 at the first error
     - under 1 s
     - Caught, a reconnect for an IDLE destination
   * - Pipeline model, no candidate wait
     - 43,162 at the first error
     - under 1 s
     - Caught, an enqueue to an IDLE destination without a free context

Release 1.2's models are a patch in ``eco/`` on a copy of ``model/``, run by ``make eco-model``, which also runs
the models above unchanged. QUIESCE is set and cleared by rules at any time, no host enqueue is accepted while
it is set, and a core reset clears it. QUIESCED rises once its terms hold, and the model counts accepted host
enqueues whose descriptors have not left. Four things had to be decided. QUIESCED does not imply an empty
tracker, because a retryable error on a connected destination with an empty chain can still take an entry and
reconnect after it (design review, Q1), and the quiesce runs fail unless such transport work is seen after
QUIESCED. The seven-cycle hold of QUIESCE is left out, since acceptance and counting are one step at the message
level. Reaching QUIESCED is checked as liveness in a run that holds QUIESCE once it is set. QUIESCE changes only
the intake, so every state with QUIESCE set in the quiesce run is reached in that run too. The property shows
that no state traps the drain, not that every run drains, since a failing transport can delay it within the
bound under Time to QUIESCED. To keep each run under five minutes, the quiesce runs use a tracker of two
entries instead of three and a core reset that empties the network. Under QUIESCE the protocol runs as without
it, with fewer enqueues, so the three-entry run covers quiesce too, except for retryable errors after an
acknowledgment, which only the two-entry runs have. The counter term is needed: without it, an enqueue accepted
just before QUIESCE waits in the tracker while every descriptor is still free, and QUIESCED rises too early.

.. list-table:: Results of ``make eco-model`` (four threads, shared machine, load about 11)
   :header-rows: 1
   :widths: 25 20 15 40

   * - Model
     - States
     - Time
     - Result
   * - Message model (as above)
     - 11,622,928
     - 253 s
     - No error
   * - Pipeline model (as above)
     - 14,079,312
     - 219 s
     - No error
   * - Message model, quiesce run
     - 4,175,560
     - 78 s
     - No error, every cover hit
   * - Message model, drain run
     - 4,171,752
     - 142 s
     - No error, QUIESCED reachable from every state
   * - Message model, QUIESCED without the enqueue term
     - 14 at the first error
     - under 1 s
     - Caught, QUIESCED before an accepted enqueue left
   * - Message model, intake ignoring QUIESCE
     - 14 at the first error
     - under 1 s
     - Caught, QUIESCED before an accepted enqueue left
   * - Message model, sweeper stopped under QUIESCE (drain run)
     - 4,171,496
     - 222 s
     - Caught, QUIESCED not reachable

The drain run has 3,808 states fewer than the quiesce run, which the argument above does not explain. It may
come from the model checker's symmetry reduction, and it was not traced. The message model's own stall check
can never fire, because the core reset rule, and now the QUIESCE rules, are always enabled. The real progress
checks are the invariant that some tracker entry can always move and the drain run's liveness property.

The models found the following, and each case is a bench case:

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Trace
     - Bench case
   * - M1
     - Pipeline model with enqueues allowed to issue without a candidate while one is claimed. An enqueue to a
       live destination claims the last free context, and an enqueue to an idle destination in the next cycle
       finds none.
     - Every context but one held by live destinations, then an enqueue to a connected destination with an
       empty chain and in the next cycle one to the last idle destination. Its connect request must leave with
       the context that the first one released. With 511 connecting chains the two enqueues would need 513
       descriptors (design review, B1).
   * - M2
     - Message model, youngest-only variant. A teardown of destination 1 is flushing, its context's deadline
       expires, and a later enqueue to destination 1 matches both but keeps only the timeout. The timeout is
       dropped, and the enqueue connects while the flush runs.
     - ``cpl_ready`` low, a teardown of a destination with 24 descriptors, its deadline expiring while the
       connect queue is full, so that the timeout waits in the tracker, then an enqueue to the destination. No
       connect request for it may leave while the flush is held. Then the case as first planned, with one
       descriptor, which found that a walk must end at the port (design review, B2).
   * - M3
     - Pipeline model, youngest-only variant. An acknowledgment resolves its destination in the cycle in which
       an enqueue to that destination has its hit check together with a stale acknowledgment of unknown
       destination. The enqueue keeps only the stale one and overwrites the destination word while the
       acknowledgment's write is in flight.
     - A destination connecting with two descriptors, its acknowledgment, a stale acknowledgment a cycle
       later, and an enqueue two to four cycles later. All three descriptors must leave on TX in order.
   * - M4
     - Message model, youngest-only variant. Two timeouts of one context follow each other with an enqueue to
       another destination between them. The second timeout keeps only the enqueue, tears down, and its
       flush overtakes the first timeout's reconnect, which then finds the destination IDLE.
     - MAX_RETRY 1 and TIMEOUT 1, an enqueue that gets no answer, two timeouts of its context with an
       enqueue to another destination between them. The destination must end IDLE with its chain on the
       completion stream and no connect request after the teardown. The second timeout needs the deadline
       that the first one's reconnect arms and a sweep visit, so it comes a pass later, when the first has
       left the tracker. The bench checks the outcome, and the interleaving stays with the message model.
   * - M5
     - Quiesce run, QUIESCED without the enqueue term. An enqueue is accepted, QUIESCE is set and QUIESCED
       rises while the enqueue still waits in the tracker with every descriptor free.
     - QUIESCE set while host beats are offered, so that the last beats are accepted within the
       ``host_ready`` bound. STATUS bit 4 must read 0 until each of them has left once on TX or completion.
   * - M6
     - Quiesce run, intake ignoring QUIESCE. QUIESCE is set on an empty block, QUIESCED rises, and an
       enqueue is accepted.
     - After STATUS bit 4 reads 1, host beats offered for a while. ``host_ready`` must stay low, no connect
       request may leave, and bit 4 must stay 1.
   * - M7
     - Drain run, sweeper stopped under QUIESCE. A destination reconnects after a timeout and its request is
       lost in a full network, an enqueue to it is accepted just before QUIESCE, and no timeout ends the
       attempt, so the descriptor never leaves.
     - Quiesce with a destination that never acknowledges (TIMEOUT 8, PRESCALE 3, MAX_RETRY 1). Its
       descriptors must leave on completion with status 8'hF0 and QUIESCED must rise within 10,996 cycles.

The models leave out descriptor contents, status bytes, remote ids, SEC-DED, the sweeper's shared words and
arm queue, stream stalls other than as interleavings, the APB side, unknown event kinds and more than one core
reset. The message model takes an enqueue's issue and write-back as one step (the pipeline model covers that
window), lets any free context be the candidate, allows no retry after an acknowledgment, and leaves out the
wrap of the epoch. The pipeline model counts chain length only as empty or not, ends walks at any time after
they are queued, lets events carry the current or the previous generation at any time, and leaves out
reconnects (MAX_RETRY is 0) and resets. A 2-bit count aliases after four recycles, and the
message model allows a response of that age. The bound that makes this safe in the design is given under
Special cases (Timeouts).

Other checks
------------

- Mutants of the RTL join CI once the bench passes, and a surviving mutant gets a better test.
- Coverage is collected on every sign-off run, at 90% of lines and branches.
- The bench runs on the RTL and on the netlists.
- A scan shift simulation runs shift, capture and shift again through every chain, with the chains' inversion
  allowed for.
- A short four-state simulation checks that no control output is unknown after reset.
- ``make alive-late`` runs the ``apb_reset`` run on a copy of the RTL whose synchronizer of the APB alive level
  in the core has one stage more, as when it resolves a cycle late, and must pass. With three stages more,
  alive falls behind the configuration toggle, and ``make alive-late-negative`` must see the run fail.
- ``make mutant-cases`` builds a copy of the RTL with each of the eight mutants under Surviving mutants that
  a new check catches, runs that check's bench run on it without the RTL's assertions, as sign-off runs its
  mutated netlist, and must see the run fail.
- The project's own scripts check skew within each shift group (the ``pclk`` flops in group 3), utilization,
  SLVT share, pin sides, macro orientation, channel widths, chains, routing layers and the shift workload's
  IR drop.

Surviving mutants
-----------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. On the RTL of
commit 23b96e7 the bench caught 27 and 17 of them. New checks then caught three more (a burst that fills the
arm queue, a long flush held in a later tracker entry, and an ERRINJ write without the arm bit after an APB
reset).

Further draws with seeds 1 and 2 (runs mutants-seed-1 and mutants-seed-2) left 5 and 9 of the 30 mutants
over all modules alive. Eight of them change what the ports show, and a new check catches each:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Draw, number
     - Mutant and its effect
     - Check (run)
   * - seed 1, 3
     - ``return_credit[1]`` inverted in the flush engine. The walker starts chains beyond the eight slots of
       the return queue, which overflows and corrupts the free list.
     - 40 one-descriptor drains behind a 300-descriptor flush, then the whole store refilled and flushed
       (``late_ack``)
   * - seed 1, 19
     - Entry 31 drops its dependency on entry 4 whenever another entry resolves to a destination other than
       entry 31's, so an enqueue can overtake an older teardown of its destination.
     - An enqueue in entry 31 must not connect while the teardown's flush in entry 4 is held, when a retryable
       error in entry 30 resolves (``stall``)
   * - seed 2, 4
     - The ERRINJ wait counter runs on after a write, and its periodic loads re-arm a unit right after the
       injection's use, so a second word is flipped.
     - Writes to the armed macro every other cycle behind its use, one corrected error (``secded``)
   * - seed 2, 9
     - Group 2's gate enable inverted in the test modes. In capture, the context pipeline, sweeper and chain
       manager take three edges per frame in place of one.
     - An enqueue in capture mode must reach TX in 15 pulses, the functional latency (``registers``)
   * - seed 2, 14
     - ``alive_delay[5]`` stuck at 1, so the core's alive level rises 32 cycles after release in place of 64.
     - A configuration write ending about 70 core cycles after release must end with ``apb_pslverr``
       (``core_reset``, ``registers``, ``secded``)
   * - seed 2, 20
     - Entry 27's context dependency on entry 13 inverted, so an acknowledgment can overtake an older error of
       its context.
     - A late acknowledgment in entry 27 behind a retryable error of its context in entry 13 (``stall``)
   * - seed 2, 23
     - Entry 3's destination dependency on entry 9 inverted, so a teardown can overtake an older enqueue.
     - A fatal error that takes entry 3 after entry 9 holds an enqueue to its destination (``stall``)
   * - seed 2, 27
     - Entry 25 keeps its dependency on entry 16 after entry 16 resolves to another destination, so a drain
       waits behind another destination's flush.
     - A drain in entry 25 must leave on TX while the flush of entry 16 is held by ``cpl_ready`` (``stall``)

The tracker cases hold ``conn_ready`` low with the connect queue full. Enqueues and retryable errors then wait
in their entries, which fill from entry 0 in the order of entry, so the bench can place an event in a chosen
entry. ``make mutant-cases`` shows each check failing on a copy of the RTL with its mutant, and the reruns of
both draws show it on the mutated netlists (runs mutants-seed-1-b and mutants-seed-2-b).

The survivors below change no value at the ports, so no test can catch them, except the last, which changes
only a few cycles of timing that no requirement bounds (line numbers of the frozen RTL). The arguments are
written from the RTL and are not proofs. The check's configuration can set aside a whole module with a reason
(``mutants.keep``), which fits none of these single mutants, so nothing is set aside.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sees it
   * - ``eru_chain.sv`` line 815, linker condition stuck at 1 in the high macros' early enable
     - Only the chip enable changes, giving extra reads of the descriptor store's high macro. The write
       enables are set apart from it, and every use of the macro's read data follows a read of its own.
   * - ``eru_chain.sv`` line 787, ``init_running`` stuck at 1 in the low macros' early enable
     - The same for the low macros, whose read data is used only after a walk read.
   * - ``eru_flush.sv`` line 280, ``walk_head[1]`` stuck at 1 in the halted branch
     - ``walk_head`` changes only while the engine is halted, which lasts until a core reset. Every tag that
       could carry it is invalid then, and a reset rewrites ``walk_head`` before a valid tag reads it.
   * - ``eru_tracker.sv`` line 552, ``resolve_drop`` stuck at 0 in the write enable of entry 1's
       ``dest_key`` and ``entry_action`` (seed 1, 21)
     - A dropped event in entry 1 takes the resolve's destination and chain kind. Only events other than
       enqueues are resolved, and their destination stays unknown until a resolve that is not dropped, while
       the drop clears ``dest_valid``. The key is read only where the entry's destination is known or valid,
       or where the entry is ready, which a finished entry never is, and the next allocation writes it first.
       The chain kind is read only at the issue of a resolved event, whose own resolve wrote it, and never for
       an enqueue.
   * - ``eru_flush.sv`` line 429, no reset of ``fix_valid`` (seed 1, 22)
     - ``fix_valid`` then follows ``check_valid``, which the reset clears at its first edge, so the two
       versions differ only up to the second edge. The synchronizer holds a core reset for at least two
       edges, and at the second one every register that ``fix_valid`` drives is held in reset. The buffer
       word that it may write is rewritten before any read.
   * - ``eru_chain.sv`` line 648, ``free_count != '0`` stuck at 1 in ``free_available`` (seed 2, 2)
     - With the free list empty, the other terms are false. The pop that empties it clears
       ``free_next_known``, a prefetch starts only with two or more slots free and no pop follows while it is
       in flight (an assertion of the chain manager), and a push sets ``free_next_known`` only as it refills
       the count.
   * - ``eru_sync.sv`` line 26, last stage of the third interrupt-cause synchronizer inverted (seed 2, 12)
     - Its only reader is the edge detector on the APB side, which compares it with its own value a cycle
       earlier, so every edge stays in place. The synchronizer has no reset, and edges are ignored until the
       core is alive.
   * - ``eru_tracker.sv`` line 300, bit 0 of the issue phase stuck at 0 (seed 2, 19)
     - Only ready entries are picked, and a ready entry waits in ``PHASE_WAIT`` (0) or ``PHASE_DEST_WAIT``
       (2), both with bit 0 clear.
   * - ``eru_tracker.sv`` line 315, entry 17 never claims the candidate when picked (seed 1, 30)
     - Entry 17 keeps the enqueue's context field (0) as its key for the three cycles until its context key
       is released. An event on the claimed context in those cycles can only be a late response, dropped
       whether it reads the context before or after the claim's write-back. An event on context 0 waits up to
       three cycles longer. Only that timing shows at the ports.

RTL freeze
==========

The RTL is frozen at commit 5ef5931. The freeze was first declared at 23b96e7, after the third full sign-off
run. From then on an RTL change needs a reason from a report, a review finding or a failing test, and is
recorded in the run records. Four changes followed:

- An ERRINJ write with the arm bit clear now cancels an armed injection, as the interface requires (5ef5931,
  found by a failing bench check).
- An assertion in the context pipeline checks that every read at issue ends in a write 4 cycles later, a
  dropped event or a released candidate (design review R2). Synthesis gives the same netlist.
- A walk ends when its last descriptor leaves the port, not at its pointer check (design review B2, found by
  the planned M2 bench case). Synthesis gives 55,774 cells in place of 55,578, and the netlist fills 52.14% of
  the frozen outline, so the outline stands.
- An ERRINJ write that crosses the use of the armed injection no longer arms its injection while the arm bit
  clears with the old one's use (found by the ``secded`` run's crossing sweep, which the RTL frozen at 5ef5931
  fails at 5 of 14 offsets). See Error injection across the crossing.

The outline follows from the frozen netlist by the rule under Floorplan. Synthesis gives 55,578 cells of
8,231.7 um2. Swapping 14,118 flops for scan flops raises that to 9,260.9 um2, and the macros add 6,719.2 um2:

.. math::

   A = \frac{9260.9 + 6719.2}{0.52} = 30731.0\ \mathrm{um^2}, \qquad
   W = \sqrt{1.6\,A} = 221.74\ \mathrm{um}, \qquad H = W / 1.6 = 138.59\ \mathrm{um}

The height is snapped down to 512 rows of 0.27 um, 138.24 um, and the width is then A / H rounded up to the
0.054 um site, 222.318 um. The die is the core: 222.318 x 138.24 um = 30,733.2 um2 (aspect 1.608), at
52.00% starting utilization.

Release 1.2 ECO
===============

Release 1.2 adds the quiesce control (Quiesce) as a functional ECO on release 1.1's routed layout, which the NIC
has already placed. The RTL, bench and scripts of release 1.1 stay as they are, so that make still rebuilds its
layout (routed DEF md5 8bd105e9, as in run ``route-7``). The RTL and bench changes are patches in ``eco/`` that
make applies to a copy under ``build/eco``, and the ECO is a chain of layout stages on release 1.1's routed
database, signed off with a configuration of its own with the same limits.

The patch
---------

No tool computes a functional patch, so we take it from synthesis. The patched RTL is synthesized with release
1.1's script and settings (``make eco-synth``). It has 19 registers more, 14,281 in all. Synthesis restructures
logic far from the change, so a structural comparison of the two netlists flags 11,761 registers whose cones
differ in form, and it cannot pick out the change. The registers whose next state the patch changes are
therefore listed by hand from the RTL change (``eco/changed_registers.txt``): the intake's ``host_ready``
register, bits 0, 3 and 4 of the APB read data, the APB error response and the interrupt output. For each of
them and for each of the 19 new registers, ``scripts/eco_cones.py`` takes the new netlist's gates in front of
its inputs, back to registers, clock gates, macros, ties and ports. These cones are copied into the routed
database with new names, the old cones' gates that then drive nothing are swept, and sign-off's equiv proves
the result against the new netlist, so a changed register left off the list would fail there.

.. list-table:: Size of the ECO (stages 9_1_edit to 9_final, run ``signoff-10``)
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Cells
     - Note
   * - New flops
     - 19
     - 9 on ``pclk`` (CONTROL, its toggle, IRQ bit 3, two two-stage synchronizers and an edge register), 10 on
       the core clock (the four-stage toggle synchronizer, its edge register, QUIESCE, a 3-bit age counter,
       QUIESCED)
   * - Copied gates
     - 298
     - Of the 300 gates of the cones, the copies of the APB clock mux and its select inverter are left out,
       since the new flops hang on leaves of the built trees
   * - Repair buffers
     - 53
     - 49 on the new paths at placement (9_2_repair), 4 hold buffers after routing (9_3)
   * - Swept gates
     - 29
     - The six changed registers' old cones, where no other logic reads them
   * - Scan hop cells
     - 7
     - Buffers and inverters of chain hops that drive nothing once the chains are stitched again
   * - Fill and decap displaced
     - 496
     - Under the new cells and buffers. The other 98,335 fill cells stay in place under their own names.
   * - Fill and decap added
     - 569
     - In the gaps that the new cells left, named ``ECO_FILL_*``

Each new cell starts at the centroid of the pins that it connects and is legalized there, so the cells sit next
to the logic that they read (``doc/eco_cells.png``, drawn by ``make eco-picture``: new cells red, removed cells
blue, sinks moved to another group's tree green, macros grey, the scan groups' slice edges dotted). About 185 of
the 370 added cells lie in the north-east corner beside the APB pins and the register block (x above 155 um,
y above 90 um): the APB side's new flops and the read data, error and interrupt cones. About 85 lie south of
them, beside the event counters, where the core's quiesce logic and its counter compare go. About 40 are the
copy of the intake's ``host_ready`` cone, the credit and entry count compare in front of that register, which
lies in the south-west at (74.7, 28.6) um. The rest are repair buffers along the new nets and the removed and
moved cells of the scan restitching near the slice edges.

.. image:: eco_cells.png
   :width: 600
   :alt: The ECO's cells on the die

Scan and clock
--------------

Every ``pclk`` flop counts into group 3, and 9 of the 10 new core flops were placed in group 3's slice, so group 3
would gain 18 flops against none for groups 0 and 1. The sixteen chains must stay within one flop of each other
and the groups equal as far as the count allows (Scan chains), which with 14,262 scan flops means groups of 3,565
or 3,566. The ECO therefore moves the fewest boundary flops across each slice edge onto the neighbouring group's
tree: 12 from group 3 to group 2, 7 from group 2 to group 1 and 2 from group 1 to group 0, 21 in all. Keeping only
the chains within one flop would have needed 16. Each new or moved flop is stitched in between its two nearest
chain neighbours, and 50 flops then pass to another chain of their group to even the chains. No chain end
changes, so none ends on a synchronizer's first stage.

.. list-table:: Scan groups (build/eco/scan_plan.rpt)
   :header-rows: 1
   :widths: 12 16 16 18 18 20

   * - Group
     - Release 1.1
     - New flops
     - Moved in
     - Moved out
     - Release 1.2
   * - 0
     - 3,563
     - 0
     - 2
     - 0
     - 3,565
   * - 1
     - 3,560
     - 0
     - 7
     - 2
     - 3,565
   * - 2
     - 3,560
     - 1
     - 12
     - 7
     - 3,566
   * - 3
     - 3,560
     - 18
     - 0
     - 12
     - 3,566

A group gate's net drives only the first buffers of its tree, so a flop hung there would be clocked at the root,
a whole tree ahead of its group (design review, Q4). Each new or moved flop instead takes a leaf net of its own
tree within about 10 um whose sinks' mean arrival at SS is nearest the group's mean. The core flops' leaves lie
within 3.8 ps of their group's mean, and the ``pclk`` flops' between 3,992.2 and 4,001.5 ps against group 3's
3,997.6 ps.

Goals
-----

Sign-off's frozen check compares the ECO layout with release 1.1's routed DEF and gives five figures. It counts
logic cells only: on the edited database, with 393 fill and decap cells taken out from under the new cells, it
gave 36 cells removed (trial run ``frozen-trial-1``). It also rejects an exception that matches no change, so the
exceptions (``signoff/eru_eco_frozen.toml``, written from the stages' change logs by ``scripts/eco_except.py``)
list the removed cells, the new flops and the sinks moved between group trees, and the change logs count the
added gates and the fill and decap that the ECO displaces and adds. The goals are derived from the patch before
the run as follows.

- ``cells_added``: the patch's 298 copied gates and 19 flops, 317 cells, and the repair's buffers on the new
  paths. The copied cones come unsized, so repair sizes them and buffers their longest nets, and a new flop's D
  from a synchronizer stage may need a hold buffer. We allow one buffer for every four new cells. The first
  layout of the patch, before the power-up condition of Crossing was added, needed 58 for 305 cells. Goal 317
  to 400.
- ``cells_removed``: the old cones' gates that nothing else reads, which the sweep takes (29 on this layout),
  and the buffers and inverters of the scan hops that the restitching replaces (7). Goal at most 40.
- ``cells_moved`` and ``cells_resized``: every start cell is locked and held, so both are 0.
- ``nets_rerouted``: the router rewires every touched net and moves some neighbours. The touched nets are the
  patch's new nets, about 340 with the repair's, and the start nets whose pins change, about 400 (the cone
  leaves that gain loads, the changed registers' D nets, the clock leaves that gain sinks and the scan hops).
  On the first layout of the patch the router moved 213 neighbour signal nets for 763 touched ones, 28%, and no
  clock trunk beyond the 26 touched leaves. That gives about 740 x 1.3 + 26, near 1,000. Goal at most 1,200.

Hand-off views
==============

Chip integration places two copies of the block on the NIC. ``make handoff`` writes their views into
``build/handoff`` from the routed database that the last sign-off run judged, and ``make handoff-check`` checks
the abstract against the block. Both run after the release sign-off, best with ``make -j2``. ``HANDOFF_RUN``
names the sign-off run and defaults to the last ``signoff-N`` in the table of runs. The views are rebuilt when
the content of the database or of the constraints changes, and none of them is committed.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``eru.gds``
     - The merged layout, as sign-off reads it. The fakeram macros stay black boxes, since the kit has no
       layout for them.
   * - ``eru.v``
     - The final netlist without fill, decap and tap cells.
   * - ``eru.lef``
     - Signal pins as placed, VDD and VSS as their M9 straps, where the parent's grid meets them, and
       obstructions covering M1 to M8 whole and M9 between the straps. The kit has no antenna rules, and its
       cells and macros no antenna areas, so the abstract carries no antenna data.
   * - ``eru.spef``
     - Parasitics extracted as sign-off extracts them, with the kit's via resistances. The kit has one rule
       set, so this one file goes with SS, TT and FF.
   * - ``eru_SS.lib``, ``eru_FF.lib``
     - Timing model of the functional mode, each written in a session of one corner and without the ports'
       driving cell.
   * - ``eru_func.sdc``, ``eru_shift.sdc``, ``eru_capture.sdc``
     - Each mode's constraints written back by the timer from an SS session. Every port budget counts from a
       named register inside the block, case values are resolved, and nothing is sourced.
   * - ``manifest.txt``
     - The commit, the sign-off run, the checksum of the DEF the views come from, and each view's checksum.

The parent applies its own 5% derates to the model, since its delay arcs are nominal, while its setup and hold
checks already carry the block's derates. Two limits of the model matter at the parent. Its input pins carry
the port wires as lumped loads. Driven by the constraints' BUFx2, the model read up to 15.3 ps less setup slack
and 15.2 ps more hold slack than the block on the longest pass-through wires in run ``handoff-1``. The reset
inputs and the group 3 scan pins are bounded without clock latency in the block's constraints, which a model
check cannot carry, so these inputs need flat timing or the hand-off constraints. For flat timing in OpenSTA,
the kit's clock gates are read without the condition on their CLK to GCLK arcs, as sign-off reads them, because
OpenSTA passes no clock edge through a gate whose enable is held.

The checks compare the abstract with the block, each within 5 ps, half the hold uncertainty, which is the
margin the parent keeps against such errors:

- The model in a one-instance wrapper gives each port's worst setup and hold slack, at SS and at FF, within 5 ps
  of the block's, under the functional budgets and loads and a 30 ps input transition on both sides.
- Every pin of the abstract stands on the side, layer and position of the DEF's pin, the size equals the die,
  and every shape of the layout up to M7 lies under the abstract's obstruction.
- Each mode's constraints, read back on the hand-off netlist and SPEF in a fresh session at each corner, match
  every name, leave no endpoint unconstrained, and give sign-off's worst setup and hold slack within 5 ps.

Each check rejects a damaged copy of its view (the ``handoff-check-*-negative`` targets). In run
``handoff-1`` the abstract and the constraints passed, the latter within 1.7 ps of sign-off. The model missed on
one port on that layout: ``conn_ready`` read 10.8 ps less setup slack at SS than in the block (5.6 ps at FF),
because the model follows the delay calculation of the layout tool that writes it. On the release's views (run
``handoff-2``) every check passed, the model within 1.38 ps of the block on all 1,543 compared ports at SS and
FF, and the constraints within 1.4 ps of sign-off.

Results
=======

The figures below name the run that made them. Runs are recorded in the project's run records.

.. list-table:: Results
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Result
   * - Cells at ``TRACKER_DEPTH`` 32
     - about 50,000
     - 55,990 after synthesis of release 1.1's RTL (run ``signoff-9``); the ECO adds 370 cells to it and removes
       36, and the patched RTL alone synthesizes to 55,076 (run ``signoff-10``)
   * - Outline
     - 1.6:1 at 52%
     - die = core 222.318 x 138.24 um, 52.19% at the floorplan, 56.6% final on the ECO layout (run ``signoff-10``)
   * - Worst setup slack, routed, every mode, SS, TT and FF
     - 0 ps or better
     - +107.1 ps (func SS) on the ECO layout in run ``signoff-10`` (release 1.1: +114.5 ps, ``signoff-9``)
   * - Worst hold slack, routed, every mode, SS, TT and FF
     - 0 ps or better
     - +5.4 ps (shift and capture at FF) on the ECO layout in run ``signoff-10`` (release 1.1: +5.6 ps)
   * - ``FIGURE intake_events_per_cycle``
     - at least 1.0
     - 1.000, with 8 timeouts among the 32 events (run ``bench-workload``)
   * - ``FIGURE flush_descriptors_per_cycle``
     - at least 1.0
     - 1.000 (run ``bench-workload``)
   * - ``FIGURE enqueue_sustained_per_cycle``
     - about 0.25 in the storm (derived)
     - 0.259 (run ``bench-workload``)
   * - ``FIGURE storm512_descriptors_per_cycle``
     - reported
     - 0.456 (run ``bench-workload``)
   * - Timeout latency beyond TIMEOUT ticks
     - at most 5,178 cycles (derived)
     - 1,886 in the driven worst case, about 2,300 over the ``sweeper`` run (run ``bench-workload``)
   * - Message model
     - no error, no deadlock
     - no error, 11,622,928 states (``make model``)
   * - Pipeline model
     - no error, no deadlock
     - no error, 14,079,312 states (``make model``)
   * - Message model with quiesce
     - no error, QUIESCED reached
     - no error, 4,175,560 states, and QUIESCED reachable from every state in the drain run (``make eco-model``)
   * - ``FIGURE quiesce_ready_low_edges``
     - at most 7
     - 6 (run ``signoff-10``)
   * - ``FIGURE quiesce_unanswered_cycles``
     - at most 10,520 for the bench's case (Time to QUIESCED)
     - 937 (run ``signoff-10``)
   * - ECO against release 1.1 (frozen check)
     - pins, pin order, outline, placement, clock tree and M9 unchanged but for the listed cells; the goals
     - 0 changes outside the 36 removed cells and 40 clock-tree sinks listed; 370 cells added, 0 moved, 0
       resized, 1,041 nets rerouted (run ``signoff-10``)
   * - Static IR drop, flush storm
     - at most 2.4%
     - 1.79% (VSS) and 1.00% (VDD) with the planned bumps on the ECO layout in run ``signoff-10``; at most
       2.320% (VSS) and 2.034% (VDD) over every alignment of both arrays within one pitch (run ``ir-sweep-6``)
   * - Static IR drop, shift with random fill
     - at most 2.4%
     - 0.46% (VSS) and 0.39% (VDD) planned (``make ir-shift`` in run ``signoff-10``), at most 0.585% over every
       alignment (run ``ir-sweep-6``)
   * - Skew within each shift group
     - at most 80 ps
     - 21.5 ps at SS and 16.3 ps at FF, the worst groups (``make group-skew`` on the ECO layout in run
       ``signoff-10``)
   * - SLVT share
     - at most 35%
     - 1.51% of the final logic cells (``make final-vt`` on the ECO layout in run ``signoff-10``)
   * - Coverage, lines and branches
     - at least 90%
     - 98.8% and 99.7% on the patched RTL (run ``signoff-10``)
   * - Mutants, all modules and control logic
     - 26 of 30 and 14 of 20
     - 28 of 30 and 19 of 20 on the patched design (run ``signoff-10``); on the patched design's draws of
       seeds 1 and 2, 28 and 27 of 30 and 20 of 20, every new-logic mutant caught (the bench's mutant runs of
       release 1.2)
   * - Router violations, DRC, LVS
     - clean
     - 0 router violations, DRC and LVS pass on the ECO layout (run ``signoff-10``); DRC passes in ten further
       draws of windows there (runs ``drc-eco-seed-1`` to ``-10``), which with the default draw cover 170 of the
       206 windows holding an ECO cell or a rerouted wire, all 52 with cells; on release 1.1's layout ten further draws passed (runs
       ``drc-seed-1`` to ``-10``)
   * - Chain walk and tracker check slack at SS
     - 0 ps or better
     - 194.0 and 303.2 ps (``make report-loops`` on layout ``route-5``, run ``loops-1``)

Release 1.3: the 1.09375 GHz grade
==================================

The faster speed grade is the same block with the core clock at 1.09375 GHz (0.914286 ns), 1.4 times the beat
rate. Function, ports, pins, outline, test modes and every other target stay those of the 937.5 MHz grade, and
its limits are locked on their own. The tree's RTL is release 1.2's, with the quiesce patches applied and the
four repairs of Repairs below. Either
grade is built from the same sources with ``GRADE=937`` (under ``build/``) or ``GRADE=1094`` (under
``build/fast/``), and ``signoff/eru_fast.toml`` signs off the faster one.

Constraints of the faster grade
-------------------------------

Only the functional constraints change. The external delays stay those of the interface in nanoseconds, since
the NIC's wires and neighbouring registers do not speed up with the block, so each port path keeps what is left
of the shorter period.

.. list-table:: Figures that depend on the grade (``constraints/eru_grade_937.sdc`` and ``eru_grade_1094.sdc``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 937.5 MHz
     - 1.09375 GHz
   * - Core clock period
     - 1066.667 ps
     - 914.286 ps
   * - Bound on every ``clk``/``pclk`` crossing path, functional mode
     - 1000 ps
     - 730 ps
   * - Bound on the reset tree from ``rst_n`` and ``presetn``, functional mode
     - 1000 ps
     - 730 ps
   * - Reset tree bound in shift and capture (``clk`` carries the 1.25 ns tester clock)
     - 1000 ps
     - 1000 ps
   * - Port budgets (pass-through, host and completion, transport, TX and connect, APB)
     - 530, 480, 400 ps, 4.5 ns
     - 530, 480, 400 ps, 4.5 ns

Both bounds must stay under one core period. The synchronizer counts of ``host_ready``'s fall after a CONTROL
write (Quiesce, Crossing) and of the core's ready time (Ready time after a core reset) assume that a toggle
reaches its synchronizer's first stage within the cycle that launched it. At 1.09375 GHz a 1000 ps bound would be
1.09 periods, so a path of 950 ps would pass it and still cost a synchronizer an edge. The bound is set at 0.8 of
the period, which leaves 184 ps for the two clocks' latencies and the first stage's setup.

The bench at both grades
------------------------

One bench serves both grades and any core period between them. It reads its clock period from the edges it
simulates, not from the nominal figure, because its clock runs at the period rounded to whole picoseconds. The
figures that depend on the period are:

.. list-table:: Period-dependent figures of the bench
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - How the bench finds it
   * - Core ready time after a core reset
     - From the phase w of each release, by the formula of Ready time after a core reset, checked exactly for
       every release. Releases are placed inside both end windows of w and spread over the ``pclk`` period.
   * - Clock phase for the APB reset run's C5 case
     - The run looks for a ``pclk`` edge with the needed ``clk`` phase over as many ``pclk`` cycles as the
       measured phase step needs to cover a whole core period, and fails when the two clocks are locked.
   * - QUIESCED's settling time
     - 12 + S ``clk`` cycles, S the cycles in two ``pclk`` cycles rounded up (Quiesce cases)
   * - The ``retry`` run's quiesce deadline
     - The same S in place of a fixed 19 cycles
   * - The core's alive level after a core reset, latest edge
     - 64 edges plus two ``pclk`` cycles, in measured ``clk`` periods
   * - Storm window figures (``storm64_*``, ``storm512_*``)
     - Edge times read from the simulation; from the nominal period they came out about 14 ns off at 937.5 MHz

Each run prints ``FIGURE checks_NAME N``, the number of checks it made against the model and the scoreboard.
CI runs the bench at 1.066667 ns, at 0.914286 ns (``make bench-fast``) and at 0.98 ns (``make bench-period``).
0.98 ns is there because it divides 10 ns by no whole number, so the phase of ``clk`` against ``pclk`` moves
from release to release, whereas at 1.0 ns the two clocks are locked together.

Trial layout
------------

The trial implements the tree's RTL at 1.09375 GHz with no change for speed: synthesis at the new clock,
release 1.2's floorplan and grid, scan, placement, clock trees, the flow's timing and hold repair, routing and
fill (``make route GRADE=1094``, run ``trial-fast-1``, 5 min 29 s at 8 threads). Only the global-route floor for
starting detailed routing was lowered for it, to -150 ps, so that a trial that misses timing still reaches the
routed layout. Sign-off then judged the routed block with the faster grade's configuration (run
``signoff-fast-1``).

.. list-table:: Trial layout at 1.09375 GHz (runs ``trial-fast-1`` and ``signoff-fast-1``)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Trial
   * - Cells
     - 56,822 after synthesis (sign-off's count; the synthesis log reads 56,833), 69,198 placed with taps,
       fill and buffers
   * - Utilization, SLVT share
     - 56.4%; SLVT 1.89% of the final logic cells (limit 35%)
   * - Functional setup at SS
     - WNS -15.9 ps, TNS -15.9 ps: one endpoint, ``scan_in[14]`` into the APB register ``apb_pready``'s scan
       input
   * - Functional setup at SS, functional paths
     - +37.5 ps and up at sign-off: ``conn_ready`` +37.5 ps, the register block's counter carry +37.7 ps,
       ``cpl_ready`` +38.6 ps, the flush engine's walk count +43.5 ps, ``tx_ready`` +50.7 ps, intake to tracker
       +54.3 ps, ``host_ready`` cone +56.7 ps (the flow's extraction reads 5 to 10 ps less)
   * - Shift and capture setup at SS
     - +272.0 ps
   * - Hold at FF
     - +5.3 ps functional, +1.5 ps shift, -5.1 ps capture (four endpoints, the core's QUIESCED level into its
       APB synchronizer)
   * - Chain walk and tracker check at SS
     - +101.9 and +169.3 ps, with the walk's hold buffer (74.3 ps) and the two descriptor macros' clocks
       (launch at 299.0 ps, capture at 262.2 ps) in
   * - Global-route overflow, router violations, DRC, LVS
     - 0, 0, pass, pass; busiest tiles M4 69%, M6 76%, M7 36%
   * - Flush storm power, each SRAM at 4.0834 mW, clock tree in
     - 120.6 mW (clock 8.9 mW, SRAMs 79.2 mW)
   * - Storm drop, planned bumps
     - VDD 1.166%, VSS 1.378% (sign-off's ir)
   * - Storm drop at ``ir-sweep-6``'s worst places
     - VDD 2.413% at (5.861, 23.68) um, a cell in the south-east corner, over the 2.4% limit; VSS 1.872% at
       (28.341, 1.08) um (sign-off's ir and the project's solver agree to the third decimal)
   * - Skew within each shift group
     - 32.4 ps at SS, 19.5 ps at FF (limit 80 ps)

Closure plan
------------

The trial closes on its functional paths with 37.5 ps to spare at SS in sign-off's timing (27.1 ps in the
flow's extraction), so no RTL change is needed for speed. The
traffic paths that the plan expected to fail were repaired by the flow itself: a fresh implementation at the new
clock is not the 937.5 MHz layout scaled. What fails are two test-mode details and the grid.

.. list-table:: Failing classes and their fixes
   :header-rows: 1
   :widths: 22 14 32 32

   * - Class
     - Trial
     - Cause
     - Fix
   * - Scan input into an APB flop's scan pin, functional mode
     - -15.9 ps, one endpoint
     - Chain 14 starts on an APB register. Its scan input keeps the tightest functional budget, 400 ps from
       the mean ``clk`` arrival, and reaches a ``pclk`` register, so the 730 ps crossing bound applies, of
       which the input delay takes 649 ps. No sizing can mend it.
     - Layout: stitch so that no chain begins on a ``pclk`` register (the scan input then feeds a ``clk``
       register within its 400 ps budget, as in release 1.2).
   * - Hold at FF in capture mode into the APB synchronizers of the core's levels
     - -5.1 ps, four endpoints
     - In capture both sides run on the group clocks, so ``quiesced`` to ``u_quiesced_sync.stage[0]`` is a
       short same-clock path. The flow repairs hold in the functional and shift modes only.
     - Layout: a hold repair stage in capture mode at FF, as for shift.
   * - Storm drop at the worst bump alignment
     - VDD 2.413%
     - The storm draws 120.6 mW, 16% more than release 1.2's 103.7 mW, on release 1.2's grid.
     - Grid: more metal on M7 and M5 (below). M9 stays as it is.
   * - Functional paths within 60 ps
     - +37.5 to +56.7 ps
     - Counter carry, flush walk count, connect, completion and TX ready inputs, intake to tracker
     - None needed. They are watched at each stage of the push, since the grid change moves the clock latency.

The grid was sized on the trial's routed layout with the project's solver at ``ir-sweep-6``'s VDD place,
where the trial fails, by cutting one layer's resistance at a time (run ``ir-scale-fast-1``).

.. list-table:: VDD drop at (5.861, 23.68) um, trial layout, one change at a time (run ``ir-scale-fast-1``)
   :header-rows: 1
   :widths: 60 40

   * - Change
     - VDD drop
   * - None
     - 2.413%
   * - M8 at 0.9 of its resistance (its widest strap)
     - 2.370%
   * - M6 at half
     - 2.345%
   * - M5 at half (twice the straps)
     - 2.286%
   * - M7 at half (twice the straps)
     - 2.204%
   * - M7 and M5 at half
     - 2.090%, 13% less

M7 and M5 together give the 12% less drop per milliwatt that the plan asks for. The grid that the push takes is
therefore M7 straps every 3.2 um per rail (from 6.4 um) and M5 straps over the cells every 2.16 um per rail
(from 4.32 um, the pitch already used over the macros), with M6, M8 and M9 unchanged. A wider M5 strap (0.216 um)
was tried first and left a piece of the bottom VSS rail unjoined, so the pitch is halved instead. The trial grid
was built and measured on a scratch branch (run ``grid-trial-1``), below.

.. list-table:: Release 1.2's grid and the trial grid on the 1.09375 GHz trial (runs ``ir-places-fast-1`` and ``grid-trial-1``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2's grid
     - Trial grid
   * - Storm power
     - 120.6 mW
     - 120.1 mW
   * - Drop at the planned bumps, VDD / VSS
     - 1.166% / 1.382%
     - 1.012% / 1.169%
   * - VDD drop at (5.861, 23.68) um
     - 2.413%
     - 1.943%
   * - VSS drop at (28.341, 1.08) um
     - 1.872%
     - 1.416%
   * - Busiest global-route tile, M3 / M5 / M7
     - 49% / 42% / 36%
     - 55% / 41% / 29%
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Functional paths at SS (flow's extraction)
     - +27.1 ps and up
     - +21.6 ps and up
   * - ``scan_in[14]`` to ``apb_pready``'s scan input
     - -13.9 ps
     - -52.0 ps (mean ``clk`` arrival 30 ps later)

The built grid cuts the drop at the failing place by 19%, more than the resistance cuts forecast, since it also
doubles the vias between the layers; sign-off's own ir check there reads 1.9426% (run ``ir-grid-vdd-1``). The worst place of the trial grid moves to a state SRAM (1.943% there), so
the push must sweep every alignment again on its own layout. The denser M5 costs some routing on M3 and 5 ps
on the worst functional path, and moves the mean clock arrival later by about 30 ps, which widens the scan
input's miss; the stitching fix of that class does not depend on it.

Closure
-------

Each failing class of the trial was fixed in the flow at its cause, and the layout was built again from
synthesis with no RTL change. It was built once more from synthesis for the repairs below.

- Stitching. When a chain's first flop is an APB register, the stitch stage swaps it with the chain's first
  core register, so every scan input reaches a ``clk`` register within its 400 ps. One chain was changed. The
  floorplan and scan check fails a chain that starts on a ``pclk`` register.
- Capture hold. A hold repair in capture mode at FF follows the shift repair before routing, and again on the
  extracted wires. Before routing it placed 270 buffers: 132 on the SRAMs' address and write data pins, whose
  hold in capture rests on the macros' clock arrivals, and one in front of the first stage of each of the eight
  synchronizers between the core and the APB side. Those crossings now take 34.8 to 56.4 ps from the launching
  clock at SS and keep at least 580 ps of their 730 ps bound.
- Test-mode hold margin. Sign-off refers a test-mode input's delay to its reference register's early arrival with
  the 5% derate, about 7 ps earlier at FF than the tester clock's propagated latency that the layout tool takes,
  so the routed shift and capture repairs work to 12 ps instead of 5 ps. That added 1,444 buffers, mostly on
  scan hops, and left setup unchanged.
- Grid. M5 every 2.16 um and M7 every 3.2 um per rail, as sized above. The frozen pins, which are on M5 at the
  north and south edges and on M6 at the west and east edges, keep their access: sign-off's frozen check found no
  change and its DRC and LVS pass.

.. list-table:: Release 1.3's layout before the repairs, in sign-off's timing (runs ``signoff-fast-5`` and ``signoff-bin937-1``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.09375 GHz
     - 937.5 MHz
   * - Worst functional setup
     - +26.6 ps
     - +179.0 ps
   * - Test-mode setup
     - +295.0 ps
     - +295.0 ps
   * - Hold at FF, func and test modes
     - +8.0 ps, +3.1 ps
     - +8.0 ps, +3.1 ps
   * - Storm power
     - 120.81 mW
     - 103.83 mW
   * - Worst storm drop over every bump alignment, VDD / VSS
     - 1.943% / 1.793%
     - not swept (lower power)

On that layout, before the repairs below, the worst functional path was the descriptor macro's read data into
the free list's next pointer, +26.6 ps, and the register block's counter carry +34.0 ps. After global route no
class was under +20 ps in the flow's estimates. The chain walk and the tracker check kept +73.9 and +218.3 ps at
SS.

Repairs
-------

Four faults at the ports were repaired in the RTL after the first 1.3 layout (design review, Release 1.3
repairs). Data sent beside a toggle is held without reset (Resets), the epoch is the core's own (Epoch), an
assertion of the chain manager looks at the reset in every cycle of its window, and the sweep stalls at an
expired deadline that finds the timeout queue full while the intake holds host enqueues (Timeout sweeper). The
layout was built again from synthesis with the same flow, and both grades' sign-offs passed on it (runs
``route-fast-3``, ``signoff-fast-7``, ``signoff-bin937-3``). The worst setup path is now ``conn_ready`` into the
connect port register, +24.6 ps at SS in sign-off's timing, and hold at FF is +10.1 ps.
