=======================
Fulgurite-ERU interface
=======================

The block talks to the host through an enqueue stream and a completion stream, to the transport through an
event stream, a TX stream and a connect stream, and to software through APB3 registers. All streams run on the
core clock ``clk`` (937.5 MHz) and the registers on ``pclk`` (100 MHz, asynchronous). The receive parser's bus
to DMA passes through the block with two cycles of latency. The behaviour behind the ports is given in the
Fulgurite-ERU specification, which this document cites by section.

Every port is registered next to its pin, except the clocks, resets and test ports, and ``cpl_ready``,
``tx_ready`` and ``conn_ready``, which drive the enables of their output registers directly. A stream transfers
a word at a rising edge of ``clk`` at which valid and ready are both high. A source holds valid and its data
until the transfer. The block's ready outputs may fall in any cycle.

Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, and the tester's clock in the test modes
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, asynchronous, active low
   * - ``rxp_data``, ``rxp_side``, ``rxp_valid``
     - in
     - 512, 64, 1
     - ``clk``
     - Receive parser bus
   * - ``dma_data``, ``dma_side``, ``dma_valid``
     - out
     - 512, 64, 1
     - ``clk``
     - The same bus, two cycles later. No ready, no reset.
   * - ``host_valid``, ``host_desc``, ``host_dest``
     - in
     - 1, 64, 9
     - ``clk``
     - Host enqueue, descriptor and destination
   * - ``host_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 64
     - ``clk``
     - Completion of a flushed descriptor
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``tev_valid``, ``tev_data``
     - in
     - 1, 64
     - ``clk``
     - Transport event
   * - ``tev_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``tx_valid``, ``tx_data``
     - out
     - 1, 64
     - ``clk``
     - Descriptor to the TX scheduler
   * - ``tx_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``conn_valid``, ``conn_data``
     - out
     - 1, 32
     - ``clk``
     - Connect request to the transport
   * - ``conn_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB3 requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 completer signals
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, level, active high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Test mode select and scan enable (see the specification, Clocks, modes and test)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_g*``
     - Scan chains, four per group

Port timing
-----------

Each budget is the external delay, counted from the mean clock arrival at the registers. Every port is driven
by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table:: External delays in functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rxp_*``, ``dma_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``host_*``, ``cpl_*``
     - ``clk``
     - 480 ps
     - 480 ps
   * - ``tev_*``, ``tx_*``, ``conn_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns

With a 1,067 ps period, a 400 ps budget leaves about 640 ps inside the block for one wire and one register,
less the 30 ps of uncertainty. In the test modes the scan ports are timed on their group's clock with budgets
set in the constraints.

Stream formats
==============

Host enqueue
------------

``host_desc`` is a 64-bit descriptor and ``host_dest`` its 9-bit destination. The block does not look inside the
descriptor. It returns bits 55:0 unchanged on the completion stream and the whole word unchanged on TX. The host
must keep bits 55:0 of every descriptor that the block holds distinct if it wants to match completions to
requests, since bits 63:56 are overwritten on completion.

Transport event
---------------

.. list-table:: ``tev_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 4'h1 CONNECT_ACK, 4'h2 TARGET_ERROR. Any other value is dropped and counted.
   * - 59:51
     - context
     - Initiator context, 0 to 511
   * - 50:43
     - generation
     - {epoch[1:0], count[5:0]} as sent in the connect request being answered
   * - 42
     - retryable
     - TARGET_ERROR only
   * - 41:34
     - error code
     - TARGET_ERROR only. 0 is treated as 8'h01.
   * - 33:10
     - remote id
     - CONNECT_ACK only
   * - 9:0
     - reserved
     - Ignored

Connect request
---------------

.. list-table:: ``conn_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - kind
     - 2'd0 connect, 2'd1 reconnect
   * - 29:26
     - attempt
     - 0 for a connect, the context's retry count after the increment for a reconnect
   * - 25:17
     - destination
     -
   * - 16:8
     - context
     -
   * - 7:0
     - generation
     - {epoch, count} after the increment. The transport returns it in every response.

The context's deadline is armed when the connect or reconnect is written back and its request is queued, not
when the request leaves the port. A request held by a low ``conn_ready`` can therefore outlive its connection,
which then times out or is torn down. The request still leaves, with its old generation, so its answer is late
and is dropped.

Completion and TX
-----------------

``cpl_data`` is {status[7:0], descriptor[55:0]}. The status is the error code of the target error that tore the
destination down (never 0), or 8'hF0 for a connect timeout with the retries used up. ``tx_data`` is the
descriptor, unchanged.

Registers
=========

The registers are APB3 with a 12-bit byte address and 32-bit data. ``apb_paddr[1:0]`` are ignored. Bits outside
a register's fields read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4552_5501
     - Constant
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] core alive, [1] core ready (initialized and configured), [3:2] epoch, [4] quiesced
   * - 0x008
     - PRESCALE
     - RW
     - 99
     - [15:0] time base prescaler. A tick is PRESCALE + 1 core cycles. A write below 3 stores 3.
   * - 0x00C
     - TIMEOUT
     - RW
     - 1000
     - [10:0] connect timeout in ticks. A write of 0 stores 1.
   * - 0x010
     - MAX_RETRY
     - RW
     - 3
     - [3:0] reconnects allowed before a teardown
   * - 0x014
     - ERRINJ
     - RW
     - 0
     - [0] arm, [3:1] macro, [9:4] bit A, [15:10] bit B, [16] double
   * - 0x018
     - CONTROL
     - RW
     - 0 after a core reset
     - [0] QUIESCE: no host enqueue is accepted while it is set. Reads the core's value.
   * - 0x020
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] uncorrectable error, [1] corrected error, [2] teardown with a flush, [3] quiesce reached
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enable for each IRQ_STATUS bit
   * - 0x040 + 4n
     - COUNT n
     - RO
     - 0 after a core reset
     - 32-bit event counter n (0 to 9), wrapping

All other addresses read 0, ignore writes and complete without error. Writes to ID, STATUS and COUNT are
ignored and complete without error.

Access timing
-------------

The APB inputs and outputs are registered at the pins, so every access has one wait state. ``apb_pready`` is
high in the second cycle of the access phase, together with ``apb_prdata`` and ``apb_pslverr``. A COUNT read
waits longer, until the core has answered through two synchronizers, about eight ``pclk`` cycles after the
setup phase. A write
takes effect on the APB side at the edge at which ``apb_pready`` rises.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - Write to PRESCALE, TIMEOUT, MAX_RETRY or ERRINJ while the core is not alive
     - ``apb_pslverr``, no effect
   * - Write to CONTROL while the core is not ready (STATUS bit 1 reads 0)
     - ``apb_pslverr``, no effect
   * - Read of COUNT while the core is not alive
     - ``apb_pslverr``, ``apb_prdata`` 0
   * - Read of COUNT when the core goes down while the read waits
     - ``apb_pslverr``, ``apb_prdata`` 0
   * - Any other access
     - No error

"The core is not alive" means that STATUS bit 0 reads 0: from a fall of the core's alive level, seen within
four ``pclk`` cycles of ``rst_n`` falling, to its rise, 64 core cycles after ``rst_n`` rises plus the
synchronizer. Reads of PRESCALE, TIMEOUT, MAX_RETRY and ERRINJ never need the core.

Configuration
-------------

PRESCALE, TIMEOUT, MAX_RETRY and ERRINJ form the configuration. Each accepted write to one of the four
registers sends all four to the core, which applies it about five core cycles after the write (see the
specification, Resets). A new PRESCALE changes the tick length from the next tick. A new TIMEOUT applies to
deadlines armed after it arrives. A new MAX_RETRY applies to the next error or timeout. The core takes the
injection fields only from a write to ERRINJ, so that no other write re-arms an injection that has been used.
The epoch is the core's own (specification, Epoch), and no write changes it.

Error injection
---------------

A write to ERRINJ with the arm bit set flips bit A (and bit B too if double is set) of the next word written
to the selected macro after the write reaches the core. The arm bit reads 1 until the core reports that it used
the injection, and 0 after that, or after a core reset, which discards an unused injection. Initialization
writes are never affected, because the configuration arrives after them. An APB reset clears the arm bit, but
the core keeps an injection that it holds. That injection is applied at the next write to its macro, while
ERRINJ reads 0, unless an ERRINJ write replaces it first.

.. list-table:: ERRINJ macro select
   :header-rows: 1
   :widths: 10 30 60

   * - Value
     - Macro
     - Bits and their effect
   * - 0, 1
     - Context bank 0 low, high
     - Any bit of the 128-bit codeword half. One flip is a corrected error, two an uncorrectable one.
   * - 2, 3
     - Context bank 1 low, high
     - As above
   * - 4, 6
     - Descriptor bank 0, bank 1 low
     - Descriptor bits, checked by the descriptor's SEC-DED when the walk reads it
   * - 5, 7
     - Descriptor bank 0, bank 1 high
     - Bits 8:0 and 13:9 hit the next pointer's code, bits 21:14 the descriptor's check bits. Bits 63:22 are
       covered by no code, and a flip there has no effect. A flip in bits 13:0 of a descriptor written as the
       last of its chain is not seen, since that pointer is never checked (specification, Flush engine and the
       chain walk).

If bit A equals bit B, a double injection flips that bit once, as a single injection does.

Interrupts
----------

A cause from the core sets its IRQ_STATUS bit. Writing 1 to a bit clears it. A cause that arrives at the same
edge as the clearing write leaves the bit set. ``apb_irq`` is the registered OR of IRQ_STATUS AND IRQ_ENABLE
and follows a change one ``pclk`` cycle later. Bit 0 is set by every read of a word with an uncorrectable
error, and bit 1 by every read with a corrected error (COUNT 9 and 8). Bit 2 is set by every teardown that
flushes at least one descriptor, and the teardown comes before its first completion. The core gathers these
three causes and sends them once every 32 core cycles, and they then pass a four-stage synchronizer and the
edge detector. An IRQ_STATUS bit is therefore set at most about 33 core cycles plus five ``pclk`` cycles after
its event. Bit 3 is set when the APB side sees STATUS bit 4 (quiesced) rise while the core is alive, within
three ``pclk`` cycles of the rise in the core.

Quiesce
-------

QUIESCE stops host enqueues so that the block can drain before a core reset, which would otherwise discard
every queued descriptor. Firmware's sequence before a port reset is:

1. Write CONTROL with bit 0 set. The write ends without error if the core is ready.
2. Wait for STATUS bit 4 (quiesced), by polling or by IRQ_STATUS bit 3 with IRQ_ENABLE bit 3 set.
3. Assert ``rst_n``. Nothing is lost, since no descriptor is held.
4. After the reset the core starts with QUIESCE clear and accepts enqueues once it is configured.

QUIESCE is state of the core. Only a CONTROL write changes it, and it crosses to the core on its own, apart
from the configuration, so a configuration write or an APB reset neither sets nor clears it. A core reset
clears it. CONTROL bit 0 reads the core's value as the APB side last received it, and 0 while the core is not
alive, so a read that starts three or more ``pclk`` cycles after the write's ``apb_pready`` returns the written
value. A CONTROL write while the core is not ready (STATUS bit 1 reads 0) ends with ``apb_pslverr`` and has no
effect, because the core takes QUIESCE only once it is configured (see the specification, Quiesce). A CONTROL
write of the value that the core already holds changes nothing.

.. list-table:: Quiesce timing
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bound
   * - CONTROL write setting QUIESCE to ``host_ready`` low
     - ``host_ready`` is low from the seventh rising edge of ``clk`` after the ``pclk`` edge at which the
       write's ``apb_pready`` rises, which is within one ``pclk`` cycle. A host beat offered while
       ``host_ready`` is still high is accepted.
   * - CONTROL write clearing QUIESCE to ``host_ready`` high
     - From the same edge on, ``host_ready`` follows the intake's room again, at the full intake rate.
   * - QUIESCE reaching the core to STATUS bit 4
     - Given in the specification (Quiesce), from TIMEOUT, PRESCALE, MAX_RETRY and the chains' lengths, with
       every output stream ready.

STATUS bit 4 reads 1 once the core has received QUIESCE, no descriptor is held (all 512 are free) and every
host enqueue that was accepted has left on TX or on completion. Transport events and timeouts are still taken
while QUIESCE is set, so every accepted descriptor leaves exactly once, as it would without QUIESCE, and
reconnects, retries, teardowns and late acknowledgments run as before. Nothing can bring a descriptor back
while QUIESCE is set, so bit 4 stays 1 until QUIESCE is cleared or the core is reset, even while transport work
goes on, such as a retryable error on a connected context with an empty chain and its reconnect. Bit 4 falls
within two ``pclk`` cycles after the core clears QUIESCE.

Counters
--------

.. list-table:: Event counters
   :header-rows: 1
   :widths: 8 30 62

   * - n
     - Name
     - Counts
   * - 0
     - Host enqueues
     - Handshakes on the host stream
   * - 1
     - Transport events
     - Handshakes on the transport stream, of any kind
   * - 2
     - Timeouts fired
     - Timeouts that the sweeper hands to the intake, whether they act or not
   * - 3
     - Dropped events
     - Transport events of an unknown kind, acknowledgments, errors and timeouts that find their context in
       another state or generation, and events dropped on an uncorrectable context word
   * - 4
     - Connect requests
     - Handshakes on the connect stream
   * - 5
     - Teardowns
     - Contexts freed by an error or by a timeout with the retries used up
   * - 6
     - Descriptors to completion
     - Handshakes on the completion stream
   * - 7
     - Descriptors to TX
     - Handshakes on the TX stream
   * - 8
     - Corrected errors
     - Reads of a word with a single-bit error (context, descriptor or next pointer)
   * - 9
     - Uncorrectable errors
     - Reads of a word with a double-bit error

COUNT 8 and COUNT 9 count reads, so a word that is read again counts again. A corrected read repairs a context
word at its write-back, but not a word of the descriptor store, so such a word counts at every read (by the walk
and by the free list's prefetch) until it is written again.

A COUNT read returns the counter as the core samples it when the request arrives, a few core cycles after the
setup phase. Events in those cycles may or may not be included.

Where requests meet
===================

This section gives the outcome, or says that the order is free and lists each allowed outcome, wherever two
requests can meet on one address or resource. The bench's reference model accepts exactly the outcomes listed.

Order of entry
--------------

Events of one stream enter the tracker in the order of their handshakes. Events of different streams enter in
the intake's round-robin order over transport, timeout and host, which starts at transport after a core reset
and rotates past each winner. Two events of different streams that wait in the intake at the same time may
therefore enter in either order, and this document treats that order as free. Timeouts are not visible at the
ports, so the order between a timeout and a port event is free as well. After entry, all work on one
destination, and all work on one context, takes effect in entry order, and each operation on a destination
finishes, including its walk, before the next one on that destination reads the destination.

Same destination
----------------

.. list-table:: Two requests on one destination D
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two enqueues to D
     - The descriptors leave in the order in which they were accepted, on one stream or split by a teardown
       between them, never reordered.
   * - Enqueue during a drain of D to TX
     - The enqueue waits until the drain's walk ends. Its descriptor then leaves on TX after every descriptor of
       the drain.
   * - Enqueue during a flush of D
     - The enqueue waits until the flush's walk ends. It then finds D IDLE and starts a new connection with a
       new context (connect request, kind 0, attempt 0). Its descriptor is never part of the flush.
   * - Enqueue and a fatal TARGET_ERROR of D's context waiting in the intake together (order free)
     - If the enqueue enters first, its descriptor is flushed with the error status. If the error enters
       first, the enqueue starts a new connection.
   * - Enqueue and a timeout of D's context (order free)
     - If the enqueue enters first, the descriptor joins the chain, and the timeout then reconnects (the chain
       leaves on TX after the next acknowledgment) or tears down (the descriptor is flushed with status
       8'hF0). If the timeout enters first, the descriptor joins the kept chain after a reconnect, or starts a
       new connection after a teardown. In every case each descriptor leaves exactly once.
   * - Acknowledgment of D's context and an enqueue to D
     - Order free. Either the enqueue joins the chain that the acknowledgment drains, or it finds D CONNECTED
       and is walked after the drain. Its descriptor leaves on TX after the drained ones in both cases.

Same context
------------

.. list-table:: Two requests on one context C
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - CONNECT_ACK and TARGET_ERROR with the current generation
     - Entry order. If the acknowledgment enters first, C connects and its chain is drained, and the error
       then reconnects or tears down. If the error enters first, it reconnects (raising the count) or frees C,
       and the acknowledgment is then late and dropped.
   * - Two CONNECT_ACK with the current generation
     - The first connects C. The second finds C CONNECTED and is dropped.
   * - A late response and a new allocation of C
     - The late response is dropped and writes nothing, whether it is checked before or after the new
       connection's write-back. The new connection is unaffected.
   * - A response naming C in the cycle in which an enqueue claims C
     - The response is dropped, since no current response can exist for a connection whose request has not
       left.
   * - Timeout and CONNECT_ACK of a connecting C (order free)
     - If the acknowledgment enters first, C connects and drains, and the timeout is dropped. If the timeout
       enters first, C reconnects (connect request kind 1) or, with the retries used up, is torn down with
       status 8'hF0, and the acknowledgment is late and dropped. Exactly one of the two acts. A timeout never
       acts on a CONNECTED context.
   * - Timeout and TARGET_ERROR of a connecting C (order free)
     - The first acts, as described in the specification. The second then finds a raised count or a FREE
       context and is dropped.

Same deadline word
------------------

Contexts 2k and 2k+1 share one deadline word. Arms, the sweep's disarm of an expired deadline and the sweep
reads of that word are serialized with write forwarding. The order between the two contexts' operations is
free, and neither ever changes the other's deadline. Every armed deadline of a context that is still connecting
fires once, within the bound given in the specification (Timeout sweeper). No deadline fires twice.

Same descriptor bank
--------------------

The walk, enqueue writes, link rewrites, free-list prefetches and chain returns all use the macros of one
descriptor bank. The walk has first claim, and the others take the free slots in an order that is free and
not visible at the ports. The descriptors' contents, streams and order are the same for every such order, and
the walk never waits for them. Only the sustained enqueue rate depends on it.

APB access during a core reset
------------------------------

The specification (Resets) gives every register during a core reset. At its edges the order between the access
and the reset is free:

- A write to PRESCALE, TIMEOUT, MAX_RETRY or ERRINJ near the fall of ``rst_n`` either ends with
  ``apb_pslverr`` and has no effect, or ends without error and is stored. A stored value of PRESCALE, TIMEOUT or
  MAX_RETRY is applied after the core's initialization. A stored ERRINJ arm is cleared. A write never ends
  without error and is lost.
- An access in the first ``pclk`` cycle after ``rst_n`` rises sees the core not alive and ends as above.
- The stream ports are not ready in the first cycle after ``rst_n`` rises. A transfer offered then waits
  until the core is ready. The pass-through passes a beat offered in that cycle.

Configuration write during a reset
----------------------------------

During a core reset, see above. During an APB reset no access completes, the registers return to their reset
values, and the core keeps running on its last applied configuration. After ``presetn`` rises, an access may
start in the first cycle. The first configuration write after an APB reset sends PRESCALE, TIMEOUT and
MAX_RETRY, including the reset values of those that were not written again. It sends no injection unless it is
a write to ERRINJ, so an injection that the core holds stays armed in the core (Error injection). A write that
ended before ``presetn`` fell is applied with the values it sent, or, if ``presetn`` falls within about four
``clk`` cycles of its ``apb_pready``, is lost. It is never applied with reset values.

Quiesce and resets
------------------

.. list-table:: Quiesce at resets and at the host port
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB reset alone while quiesced
     - The core stays quiesced and ``host_ready`` stays low. CONTROL bit 0 and STATUS bit 4 read 1 again from
       the first access after ``presetn`` rises at which STATUS bit 0 reads 1. IRQ_STATUS returns to 0 and bit
       3 is not set again, because QUIESCED does not rise. The first configuration write after the reset sends
       the configuration and leaves QUIESCE set.
   * - Core reset alone while quiesced, drained or in mid-drain
     - Every descriptor still queued is discarded without a completion, as in any core reset. QUIESCE is
       cleared. CONTROL bit 0 and STATUS bit 4 read 0 once the fall of alive has crossed. No interrupt cause is
       raised. ``host_ready`` rises once the core is configured.
   * - QUIESCE set in the cycle in which a host beat is offered
     - The beat is accepted if ``host_ready`` is high at that edge, and its descriptor then counts as accepted
       before quiesce. It leaves exactly once, and STATUS bit 4 waits for it.
   * - QUIESCE cleared in the cycle in which a host beat is offered
     - The beat waits while ``host_ready`` is low. It is accepted at the first edge at which ``host_ready`` is
       high again.
   * - CONTROL write in the first ``pclk`` cycle after ``presetn`` rises
     - The APB side does not yet see the core alive and ready, so the write ends with ``apb_pslverr`` and has
       no effect.
   * - CONTROL write in the first ``pclk`` cycle after ``rst_n`` rises, or before the core is ready again
     - The core is not ready, so the write ends with ``apb_pslverr`` and has no effect. QUIESCE stays clear.
   * - CONTROL write whose ``apb_pready`` rises just before ``presetn`` falls (order free)
     - The write ends without error. If ``presetn`` falls within about four ``clk`` cycles of that edge, the
       toggle's fall can reach the core's alive filter before its rise has crossed, and the write is lost.
       Otherwise it takes effect. Firmware that resets the APB side reads CONTROL back afterwards.
   * - CONTROL write near the fall of ``rst_n`` (order free)
     - Either it ends with ``apb_pslverr`` and has no effect, or it ends without error and the core reset then
       clears QUIESCE. In both cases QUIESCE is clear after the reset.
   * - Host beat in the first ``clk`` cycle after ``rst_n`` rises
     - ``host_ready`` is low until the core is configured, with QUIESCE clear, so the beat waits.

Counter read across a core reset
--------------------------------

A COUNT read that is waiting when ``rst_n`` falls ends either with the value from before the reset, if the
core's answer crossed first, or with ``apb_pslverr``. It never hangs and never returns a value counted after
the reset. Counters restart at 0 after a core reset.

Interrupt and error injection
-----------------------------

A cause and a clearing write at the same edge leave the bit set. An ERRINJ write while an earlier injection is
armed replaces it. A write with the arm bit set replaces it with the new injection, and a write with the arm
bit clear cancels it, so that no word is flipped until the next arming write. If the earlier injection is used
while the write crosses, the order is free. Either the new write takes effect as above, or the earlier
injection is applied, the arm bit clears with its use, and the new write's injection is never applied.
