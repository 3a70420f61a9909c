=============================
Fulgurite-ERU design review
=============================

Each row is a fault found in the plan before the design work, with the case that shows it, its severity, the fix
that the specification now holds, and the test or run that covers it. Rows R1 to R15 come from the first review
of the plan and rows C1 to C5 from a second one. Rows M1 to M4 are counterexamples of the Murphi models,
rows D1 to D5 were found while the specification was written, rows B1 to B4 while the bench cases of this
table were built, rows P1 to P5 while release 1.1 was prepared, and rows Q1 to Q9 in the review of release
1.2's quiesce change. Rows Q10 to Q14 were found or added while that change was built: Q10 by the four-state
simulation of the patched netlist, Q11 to Q14 for the change's own cases. Rows G1 to G11 come from the review
of the groundwork for the 1.09375 GHz grade (release 1.3), G10 and G11 from its trial layout, G12 from the
bench's change. Rows K1 to K7 and L4 belong to release 1.3's closure. A test or run
marked *planned* does not exist yet.
Bench runs are named as in the specification (Verification). A named bench run exists, and its result is
recorded with the run that made it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A timeout for C enters at cycle 100 with only a context key, an enqueue to C's destination at 101 with
       only a destination key. They do not hit. The enqueue raises the count from 5 to 6, the teardown flushes
       5, and the sixth descriptor is never freed.
     - serious
     - An entry whose destination is not yet known matches every destination until its context read fills
       it in.
     - Message and pipeline models, whose youngest-only variants fail (M2, M3). Bench ``races``, enqueues to
       one destination in every cycle around its timeout.
   * - R2
     - Handshake 0, port register 1, hit check 2, issue 3 and a write at issue + 6 give 9 cycles, against
       the limit of 8.
     - serious
     - Write-back exactly 4 cycles after issue, 7 after the handshake.
     - Issue-to-write assertions in the chain manager and in the context pipeline, which also accepts a dropped
       event or a released candidate where no write comes, on every bench run.
   * - R3
     - An acknowledgment queues its 5 descriptors behind a 300-descriptor flush and retires. A later enqueue
       finds the destination connected and reaches TX 280 cycles before the earlier 5.
     - serious
     - Every descriptor leaves through its chain, one walk per destination, and the acknowledgment keeps its
       entry until its walk ends.
     - Message model, enqueue order per destination at the output. Bench ``normal``, enqueues during a
       drain.
   * - R4
     - After three configuration writes the APB toggle is 1. ``presetn`` clears it, and the core sees an edge
       and loads the defaults. A core reset likewise raises false interrupts, and a counter read across it
       hangs.
     - serious
     - Alive levels in both directions, receivers re-based while the other side is not alive, the core asks
       for its configuration after initialization, and a waiting read ends with ``apb_pslverr``.
     - Bench ``core_reset`` and ``apb_reset``, each after odd and even write counts.
   * - R5
     - The functional constraints hold ``test_mode`` at 0, so every root gate's enable is 1 and the timer
       passes no edge through it. The whole core is untimed in the flow, and shift hops get no hold repair.
     - serious
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, the sign-off mode files set them, and
       the test clocks hang from a combinational generated clock at each gate output.
     - CI step ``signoff-placed``: ``signoff run --early`` on the placed DEF finds no unconstrained endpoint,
       unclocked register or unmatched constraint in ``func``, ``shift`` or ``capture`` (run ``early-placed-1``).
   * - R6
     - With one teardown per cycle in a storm, read-modify-writes for arming stop the sweep. A deadline not
       visited for 4,096 ticks reads as future, and a sweep write and an arm of the partner deadline in one
       word can re-arm or lose a deadline.
     - serious
     - No disarm on acknowledgment or teardown, an arm queue with back-pressure, one sweep read in every four
       cycles, write forwarding, PRESCALE at least 3 and TIMEOUT at most 2,047 so that a pass is at most 256
       ticks.
     - Bench ``sweeper`` and ``workload``, timeouts that must fire on time. Assertion of one sweep read in
       every four cycles in the sweeper.
   * - R7
     - During a 100-cycle ``rst_n`` pulse the pass-through drops about 102 beats. A ready flop with a
       synchronous reset stays high to the next edge and completes a handshake into a buffer being cleared.
     - serious
     - No reset in the pass-through. Each ready is the port flop ANDed with the asynchronously asserted
       reset.
     - Bench ``core_reset``, reset asserted in the middle of a cycle during traffic, with the bench's check
       of no handshake in reset.
   * - R8
     - At 2.2 W/mm2 with one bump per rail per 5,000 um2 fed at one point, scaling the kit's measured 2.7% at
       1.6 W/mm2 gives about 7%, against 2.4%.
     - serious
     - Bumps of each rail on a 50 um pitch, offset by half a pitch, each fed over its 16 um pad, dense M8 and
       M9, SRAM clusters under bumps, and a second run with the arrays shifted.
     - Sign-off IR check on the flush storm at every full run. The project's shift-workload drop,
       ``make ir-shift``, in every ``make signoff`` (run ``ir-shift-2``).
   * - R9
     - In shift, the ``pclk`` flops are clocked through the mux and a tree built in functional mode, which
       nothing balances against group 3. Trees of 1,000 and 3,000 flops can differ by more than 80 ps.
     - serious
     - Build the ``pclk`` tree first and give the mux's test input the balancing delay.
     - The project's group skew check in shift, with the ``pclk`` flops in group 3.
   * - R10
     - A 10 um channel with 2 um halos keeps 6 um rows, which get no taps. Its 252 um2 are half used by
       interface registers and hold buffers, so the flush engine (about 520 um2) does not fit.
     - moderate
     - Channels sized from their cells, at least 14 um wide, and the flush engine in the free part of the north
       row.
     - The project's floorplan check in CI. Sign-off placement check at every full run: every cell placed,
       legal and within 30 um of a tap (run ``signoff-5``: 12.42 um at most).
   * - R11
     - With 28 host entries of 32, a teardown with a 300-descriptor chain and three late acknowledgments to
       its context, the acknowledgments wait for the whole flush, and acknowledgments for healthy
       destinations cannot enter.
     - moderate
     - A teardown drops its context key at the context write-back and keeps its destination key until the
       flush ends.
     - Message model, late events never waiting behind a flush. Bench ``late_ack``.
   * - R12
     - A pop reads the free head's next pointer, which the budget left out. A chain spliced behind the free
       tail is overwritten by a pop's delayed write (40 descriptors leak), and with an empty list the splice
       writes a live tail.
     - moderate
     - The free list is a stack with its head and next pointer in registers, and a chain is pushed whole by
       one write of its last descriptor's high word.
     - Message model, with the free list as a stack and every descriptor in exactly one place. Bench
       ``workload``, all 512 descriptors free at the end. Free-list assertions in the chain manager.
   * - R13
     - Group 3 shifts at 3.75 ns and capture comes at 5.0 ns, while ``scan_en`` also selects the gate
       pattern. Case analysis times neither.
     - moderate
     - The gate pattern follows ``scan_en`` registered at the frame boundary, and the tester changes
       ``scan_en`` a frame ahead. Extended by C3.
     - The scan shift check, shift then capture then shift through every chain.
   * - R14
     - A TX drain at the head of a single walk queue, with ``tx_ready`` low, stops completion flushes while
       ``cpl_ready`` is high.
     - moderate
     - One walk queue per output stream, the walker taking the next chain whose stream is ready. A stall in
       the middle of a chain still stops the walker, as the specification says.
     - Bench ``stall``.
   * - R15
     - An acknowledgment is accepted at cycle 0 and the sweeper emits the context's timeout at 4 from a stale
       read. The timeout waits behind the acknowledgment, then finds the context connected with the same
       generation and tears it down.
     - moderate
     - A timeout acts only on a context that is still connecting with matching generation bits.
     - Message model, with deadline expiry at any time after arming. Bench ``races``, acknowledgments spread
       over the timeout window.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Entry 1 is flushing destination 1. Entry 3 is a timeout with an unknown destination. Entry 4, an
       enqueue to destination 1, matches both but records only the youngest, entry 3. Once entry 3 turns out
       to belong to destination 3, entry 4 goes ahead and can connect while entry 1 still flushes.
     - serious
     - The hit check records all older matches as a bit vector. A bit clears when that entry finishes with the
       resource or resolves to another destination, and a newly known destination is compared with every
       older entry before destination work.
     - Message model, whose youngest-only variant fails (M2, M4). Bench ``races``.
   * - C2
     - An enqueue issues at cycle 10 and allocates free context 7, writing it at 14. A late acknowledgment for
       7 has its hit check at 10 and does not hit, since the enqueue has only a destination key. It reads the
       old free word at 11, is dropped, but writes it back at 15 over the connecting state. The destination
       then waits forever.
     - serious
     - The candidate context is claimed at issue and becomes the entry's context key. Dropped events and
       released candidates never write.
     - Pipeline model, no context written by an operation that read it before another write landed. Bench
       ``races``, late acknowledgment to the context that the next enqueue claims.
   * - C3
     - The tester lowers ``scan_en`` a frame early, but only the gate pattern uses the registered copy. In
       the last shift frame the groups pulse in turn while their scan muxes already select functional data,
       which corrupts the pattern with untimed 1.25 ns captures. On the way back all groups are pulsed
       together while shifting, beyond the peak current that the stagger protects.
     - serious
     - The frame-registered ``scan_en`` drives the scan enables, the SRAM wrappers and the unit clock gates,
       and all four group gates stay closed for one frame after each change.
     - The scan shift check, which lowers ``scan_en`` within the last shift frame and models the closed
       frame after each change.
   * - C4
     - Context 5, generation 1, is connecting to destination 1 when ``rst_n`` alone is pulsed. After
       initialization a new connection to destination 2 takes context 5 and again sends generation 1. The
       old acknowledgment from destination 1 then matches, and destination 2 is drained although it never
       answered.
     - serious
     - A 2-bit epoch in the generation's upper bits, held in the core through its reset and advanced at each
       release of the core reset (row N2).
     - Message model, with one core reset and no event taken from an older epoch. Bench ``core_reset``, with
       an old acknowledgment that names the first new connection's context and count.
   * - C5
     - The configuration toggle is 1 when ``presetn`` falls. Toggle and alive are cleared together, but their
       synchronizers can resolve a cycle apart. If the toggle arrives first, the core sees an edge from a live
       sender and loads the defaults. The same race can raise a false interrupt on a core reset.
     - serious
     - Alive falls with the asynchronously asserted reset, the core's alive stays low for at least 64 core
       cycles, and received toggles pass through two more flops than alive.
     - Bench ``apb_reset``, release swept over the ``pclk`` phase, and ``presetn`` falling 0.2 ns before a
       ``pclk`` edge with the toggle at 1 and at 0, on an edge chosen so that the core takes the fall of alive
       and the toggle's clear at the same core edge. ``make alive-late``, the same run with the core's alive
       synchronizer one stage longer, and ``make alive-late-negative``, three stages longer, which must fail.

Found by the models
===================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An enqueue to a live destination claims the last free context as its candidate, which it will release.
       An enqueue to an idle destination in the next cycle finds no free context, and the rule that such an
       enqueue issues without one (its destination cannot be idle) fails.
     - serious
     - An enqueue does not issue while the free map is empty and a candidate is still claimed. With nothing
       claimed and the map empty, all 512 contexts belong to distinct live destinations.
     - Pipeline model, with the rule removed it fails. Candidate assertion in the tracker. Bench ``races``,
       every context but one held by live destinations, an enqueue to a connected one and one to the last idle
       destination in the next cycle, which must connect with the returned context.
   * - M2
     - With youngest-only matching, an enqueue to a destination whose teardown is flushing matches the
       teardown and the timeout of its old context, keeps only the timeout, and connects once the timeout is
       dropped, while the flush runs.
     - serious
     - C1's bit vector of all older matches.
     - Message model, youngest-only variant. Bench ``races``, a 24-descriptor flush held by ``cpl_ready`` low
       and the old context's timeout held in the tracker by a full connect queue when the enqueue arrives. The
       planned case with one descriptor is in ``races`` too (B2).
   * - M3
     - With youngest-only matching, an enqueue to a destination keeps only a stale acknowledgment of unknown
       destination and misses the current acknowledgment, which has just resolved to the same destination.
       The enqueue's destination write overwrites the acknowledgment's, and an update of the destination word
       is lost.
     - serious
     - C1's bit vector, and a hit check that applies the resolutions of its own cycle.
     - Pipeline model, youngest-only variant. Bench ``races``, the stale acknowledgment a cycle after the
       current one and the enqueue 1 to 8 cycles after them, all three descriptors on TX in order.
   * - M4
     - With youngest-only matching, the second of two back-to-back timeouts of one context keeps only an
       enqueue to another destination between them. It tears down and flushes before the first timeout's
       reconnect reaches the destination, which then finds it IDLE.
     - serious
     - C1's bit vector.
     - Message model, youngest-only variant. Bench ``races``, MAX_RETRY 1, TIMEOUT 1 and two timeouts of one
       context with an enqueue to another destination between them. The second timeout comes a sweep pass
       after the first has left the tracker, so the bench checks the outcome and not the model's interleaving.

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - After an APB reset alone the epoch register restarts at 0 while the core keeps epoch 1. A later core
       reset advances it to 1, and the old connections' responses match again, as in C4.
     - serious
     - After its own reset the APB side takes the epoch back from the core, which reports the epoch it
       applies.
     - Bench ``apb_reset``, which checks that STATUS shows the core's epoch after the APB reset. It passes
       (run ``signoff-5``).
   * - D2
     - The core finishes initialization while the APB side is in reset. Its configuration request is ignored,
       and the core never becomes ready.
     - serious
     - A core that is not configured repeats its request each time the APB side's alive level rises.
     - Bench ``apb_reset``, ``presetn`` falling at seven points from 20 to 280 cycles after ``rst_n`` rises,
       before, during and after the core's configuration request.
   * - D3
     - An enqueue to a connected destination queues its walk before the old tail's link write has reached the
       macro, and the walk follows the stale next pointer.
     - serious
     - A chain is queued only after its link writes are done, and the walker never reads a word with a write
       pending.
     - Assertion in the chain manager that a walk never reads a word with a write pending. Bench
       ``normal``.
   * - D4
     - A one-cycle ``rst_n`` pulse drops the core's alive level for a few core cycles, which the APB side can
       miss. The epoch then does not advance and a waiting counter read hangs.
     - serious
     - The core's alive level rises only 64 core cycles after its reset is released.
     - Bench ``core_reset``, a one-cycle ``rst_n`` pulse with a COUNT read waiting, and a half-cycle pulse
       with no clock edge in it.
   * - D5
     - A tracker held full for more than 3,840 ticks keeps the timeout queue full, and an expired deadline
       then reads as future.
     - minor
     - None. The deadline fires one wrap (8,192 ticks) late and is never lost. It needs the completion
       stream stalled for over 15,000 cycles.
     - None. Listed in the specification (Timeout sweeper).

Found while building the bench
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The planned bench case for M1 keeps 511 destinations connecting and adds an enqueue to one of them and
       one to the last idle destination. That is 513 descriptors against a store of 512, so the intake holds
       the second enqueue until a descriptor is freed, and it never meets the claimed candidate.
     - minor
     - The first enqueue goes to a connected destination whose chain has drained.
     - Bench ``races`` (M1).
   * - B2
     - A teardown flushes one descriptor while ``cpl_ready`` is low. Its walk ends when the descriptor enters
       the completion buffer, which releases the destination. An enqueue to the destination then connects, is
       acknowledged, and its descriptor leaves on TX while the flushed one still waits, although the interface
       never lets two enqueues to one destination be reordered.
     - serious
     - A walk ends when its last descriptor leaves the port. Each buffered word carries a last bit and its
       tracker entry, and each stream reports its walk ends to the tracker (RTL change after the freeze).
     - Bench ``races``, the planned M2 case: the flushed descriptor first, then the new connect request and
       its descriptor on TX. The RTL frozen at 5ef5931 fails it.
   * - B3
     - All APB resets of the ``apb_reset`` run but one found the configuration toggle at 0, because the core's
       first configuration request also flips it, and that one came 5.6 ns before a ``pclk`` edge. The run
       passed with the core's alive synchronizer three stages longer, with alive falling behind the toggle.
       The reset added for it then caught that copy only when no core edge fell in its 0.2 ns between the fall
       of alive and the toggle's clear, which the traffic before it decided.
     - moderate
     - ``presetn`` also falls 0.2 ns before a ``pclk`` edge, once after an odd and once after an even number of
       writes since the last APB reset, which sets the toggle to 1 and to 0. The bench picks a ``pclk`` edge
       with no core edge in the 0.35 ns before it, and checks that the core is configured before the writes.
     - Bench ``apb_reset``, ``make alive-late-negative``.
   * - B4
     - Injection A is armed, and a write of injection B crosses A's use. A's use clears the arm bit, which
       already holds B, while the core loads B armed. B is then applied to a later write with the arm bit
       reading 0, an outcome that the interface does not allow.
     - moderate
     - The write carries the used toggle as the APB side saw it. The core disarms the units, waits until every
       use of A is reported, and arms B only if the APB side had seen them all (RTL change after the freeze).
     - Bench ``secded``, the ERRINJ write swept across A's use at 14 offsets. The RTL frozen at 5ef5931 fails
       5 of them.

Release 1.1
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - On a slower host of the same kind, sign-off's clock and constraint audits of shift and capture at SS were
       still running at their 60-minute time-out, where the functional one took 29 minutes. Four checks ended in
       error and the run failed. The test modes declared nine clocks, a combinational copy of ``tclk`` and a group
       clock at each gate, and the audits walk every pair of clocks.
     - serious
     - The group clocks are generated from ``clk`` at the gate outputs, five clocks in all, with the same slack and
       clock reach. ``patience = 3`` triples every time-out, to more than twice the longest audit seen.
     - Each audit's time in the run records (Sign-off time), from runs ``audit-1``, ``signoff-8`` and ``signoff-9``.
   * - P2
     - A VDD strap on M6 across the whole south edge, as first solved, would short the pass-through pins on M6
       within 1.1 um of the south edge at both ends.
     - serious
     - Each edge strap stops at the first M5 strap of its rail, like the other M6 straps of the macro rows, so the
       pins on its tracks leave M6 within 3.18, 3.02 or 1.02 um of the edge.
     - Sign-off's routing and lvs checks (no short or open), its frozen check of the pins, and the router's
       violation count (runs ``signoff-8`` and ``signoff-9``).
   * - P3
     - Feed points appear and vanish in steps as the bump arrays move, so a sweep on a regular grid can miss the
       worst place. On release 1.0 the 6.25 um grid gave 2.34% at (18.75, 18.75) um, and the worst place was
       (20.581, 24.12) um at 2.47%.
     - moderate
     - The sweep solves every alignment at which a feed point lands on or leaves the die or a strap, on either
       side, with samples between them and a finer round around the worst places.
     - ``make ir-sweep`` on the final layout (run ``ir-sweep-5``), sign-off's ``ir`` check at each rail's worst
       place (runs ``ir-worst-vdd-1`` and ``ir-worst-vss-1``) and ``make ir-sweep-negative``, which fails on
       release 1.0's grid (run ``ir-sweep-negative-2``; Fulgurite-ERU IR results, Bump alignment).
   * - P4
     - The layout tool's solver read 26.6 mV at the deadline SRAM where sign-off's read 10.8 mV, with the cells
       within 1.5 mV, so its SRAM figures could neither pass nor fail the limit.
     - moderate
     - The solvers model an SRAM differently: the layout tool spreads its current over the M4 stripes and reports
       the worst node, sign-off's feeds one node joined to all stripes. The shift workload is solved in
       sign-off's model, and the sweep confirms its worst places in it.
     - Runs ``ir-solver-1`` to ``ir-solver-7`` and the confirmation round of ``ir-sweep-5``, which gives the offset
       at cells and at SRAMs on the final layout.
   * - P5
     - The frozen pin comparison leaves out VDD and VSS, so a moved M9 strap, where the NIC's bumps land, would
       pass it.
     - serious
     - Sign-off's frozen check also holds every M9 shape of release 1.0, and the grid change stays on M8 and
       below.
     - Sign-off's frozen check, item ``layer/M9`` (runs ``frozen-1``, ``signoff-8`` and ``signoff-9``).

Quiesce change
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A destination connected with an empty chain gets a retryable error after QUIESCED has risen. The error takes
       a tracker entry and the reconnect waits on the connect stream, so a QUIESCED that needs an empty tracker
       falls again, and an invariant "QUIESCED implies an empty tracker" fails at once.
     - serious
     - QUIESCED means that no descriptor is held and every accepted enqueue has left. Nothing undoes that under
       QUIESCE, while transport work goes on.
     - The message model's quiesce runs (``make eco-model``), and bench ``retry``: a retryable error on a
       connected context with an empty chain after QUIESCED, its reconnect, late acknowledgments and a fatal
       error, with STATUS bit 4 staying 1 (run ``signoff-10``).
   * - Q2
     - The registers run writes 0x018 as an unmapped address and expects 0. On the patched RTL that write sets
       QUIESCE, the read returns 1, and the counters that follow enqueue with ``host_ready`` low.
     - moderate
     - The bench patch changes that address list and the interrupt expectations. No other earlier case changes.
     - Bench ``registers`` on the patched RTL (run ``signoff-10``).
   * - Q3
     - With QUIESCE in the configuration word, an APB reset alone returns CONTROL to 0 while the core stays
       quiesced, the next TIMEOUT write sends QUIESCE = 0 and lets enqueues in, and the following core reset
       discards them.
     - serious
     - QUIESCE is core state on a toggle of its own, changed only by a CONTROL write and cleared by a core reset.
       CONTROL reads the core's value back.
     - Bench ``apb_reset``: a configuration write after an APB reset alone while quiesced leaves the beat held
       until QUIESCE is cleared (run ``signoff-10``).
   * - Q4
     - After the tree is built, a group gate's net drives only the tree's first buffers. A new flop connected there
       is clocked at the root, earlier than its group's registers by the whole tree, far past the 80 ps group skew,
       and a ``pclk`` flop put on a core gate changes clock domain.
     - serious
     - Each new flop hangs on a nearby leaf net of its own tree, chosen by arrival.
     - ``make group-skew`` (at most 21.5 ps at SS) and sign-off's equiv on the ECO layout (run ``signoff-10``).
   * - Q5
     - Every ``pclk`` flop counts into group 3, so about ten new APB-side flops lengthen group 3's chains by two or
       three while the others stay, against chains within one flop, and the frozen clock tree bars moving sinks
       between groups.
     - serious
     - Each group's new flops are planned from the synthesized patch. The fewest boundary flops move onto the
       neighbouring group's tree, the chains are stitched again, and the moved sinks are listed in the frozen
       check's exceptions and its goals.
     - ``make final-floorplan`` and ``make final-scan-shift`` on the ECO layout (chains of 891 or 892, groups of
       3,565 and 3,566), and sign-off's frozen check with the moved sinks excepted (run ``signoff-10``).
   * - Q6
     - Fill and decap fill every row of the routed layout, so each new cell displaces start cells that an
       exception list and a cells_removed goal taken from the patch alone leave out. The router also moves
       neighbouring nets and clock trunks, which a nets_rerouted goal from the patch misses.
     - moderate
     - The exceptions and goals count the displaced fill and the router's neighbours.
     - Sign-off's frozen check and goals on the ECO configuration (run ``signoff-10``). The frozen check turned
       out to leave fill and decap out of its counts and to reject exceptions that match no change, so the
       displaced fill is counted in the change logs (specification, Release 1.2 ECO, Goals).
   * - Q7
     - The bench already has sign-off's maximum of twelve runs, so the new cases cannot be runs of their own.
     - moderate
     - The new cases join existing runs.
     - Sign-off's bench check on the patched design, 16 of 16 items in twelve runs (run ``signoff-10``).
   * - Q8
     - The work order allowed CI 25 minutes, against the statement of work's aim of 20, while the last CI run
       already took 22.
     - minor
     - CI aims at 20 minutes, runs its steps in three lanes and adds the patched design's bench.
     - The CI run's time in the run records: ``check-07b4e32``, 20 of 20 in 17 min 49 s, and ``check-065c98e``, 20 of 20 in 13 min 24 s.
   * - Q9
     - ``host_ready`` low exactly one cycle after ``apb_pready``, as first asked, cannot be given across an
       asynchronous crossing.
     - moderate
     - A bound: ``host_ready`` is low from the seventh ``clk`` edge after the ``pclk`` edge at which
       ``apb_pready`` rises, within one ``pclk`` cycle.
     - A check in every bench run from the seventh edge, and the figure ``bench_quiesce_ready_low_edges`` (6,
       goal at most 7) over eight phases in ``registers`` (run ``signoff-10``).
   * - Q10
     - At power-up the core's reset ends first, while the APB side is still unreset with its toggle and alive level
       at any value. An edge of the quiesce toggle seen then loads a random QUIESCE, which nothing sends again,
       so the block can come up quiesced. The four-state simulation of the patched netlist showed it as an unknown
       ``host_ready`` after configuration. The configuration is not exposed, since the core takes it only after
       its initialization.
     - serious
     - The core takes the quiesce toggle only once it is configured, and a CONTROL write while the core is not
       ready ends with ``apb_pslverr``.
     - ``make four-state-netlist`` on the patched netlist, now among the own scripts of ``make signoff``, and
       bench ``core_reset``: every CONTROL write until 250 cycles after the release is refused, also while STATUS
       shows the core alive and not ready.
   * - Q11
     - A host beat accepted in the cycle in which QUIESCE reaches the core is counted four cycles later, so a
       QUIESCED computed from the counters alone rises for a few cycles while the beat's descriptor is not yet
       held, and falls again. The message model shows the same without the counter term (M5).
     - serious
     - QUIESCED also needs QUIESCE held for seven cycles and the enqueue counter equal to the completion and TX
       counters added.
     - Bench ``registers`` (beats offered from the 2nd to the 10th edge after the write, and a beat taken just
       before quiesce held by ``tx_ready``) and ``workload`` (QUIESCE in mid-storm with beats offered every
       cycle); the STATUS rule of every quiesce case.
   * - Q12
     - Each reset during quiesce: a core reset discards the queue and must clear QUIESCE, an APB reset alone must
       keep it and raise no interrupt again.
     - serious
     - As specified under Quiesce and resets (interface).
     - Bench ``core_reset`` (quiesced and drained, and in mid-drain with a drain stalled) and ``apb_reset``
       (quiesced and drained, in mid-drain, with QUIESCE clear, and CONTROL writes cut off by ``presetn``).
   * - Q13
     - The new crossings: a toggle and a held bit to the core and two levels back, each of which must be declared
       with its scheme, and a level synchronizer without reset.
     - moderate
     - Declared in the ECO's configuration with their schemes and reasons.
     - Sign-off's crossings check on the ECO layout (run ``signoff-10``).
   * - Q14
     - New cells against the frozen pins and M9: a cell or wire of the ECO moving a pin, the pin order, the
       outline or an M9 shape would break the NIC's placement.
     - serious
     - New cells are placed with every start cell locked and routed on M2 to M7 only.
     - Sign-off's frozen check (pins, pin order, outline, layer M9: 0 changes) on the ECO layout (run
       ``signoff-10``), and ``make handoff-check-pins`` against release 1.0's table.

Release 1.3 groundwork
======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tree is made release 1.2's by applying the quiesce patches to rtl/, tb/ and model/. A patch applied
       differently, or a file left out of the design JSON, would change the function of every later release.
     - serious
     - The main build applies no patch. Releases 1.0 to 1.2 rebuild from their own commits.
     - ``make synth-equals-1.2`` in CI: the tree's synthesis at 937.5 MHz equals the one that release 1.2's own
       make produces, byte for byte (md5 0530929d), with a damaged netlist as bad input; every bench run at
       1.066667 ns; ``make release-1.0``, ``-1.1`` and ``-1.2`` each equal their routed DEF's md5.
   * - G2
     - Port budgets scaled with the period (411 ps for completion, 343 ps for TX) pass ``cpl_ready`` and
       ``tx_ready`` at about +46 and +39 ps where the interface's 480 and 400 ps leave about -22 and -18 ps.
     - serious
     - The faster grade's limits keep the interface's delays in ns; the ready inputs are a class of the closure
       plan.
     - Sign-off's slack check on the trial layout (run ``signoff-fast-1``): ``cpl_ready`` +38.6 ps and
       ``tx_ready`` +50.7 ps at SS against 480 and 400 ps.
   * - G3
     - The core's ready time at 0.914 ns ranges from 312 to 323 cycles, and a sweep of releases in fixed steps
       laid out for 1.066 ns measured 312 to 322 and failed the fixed range 306 to 315.
     - serious
     - The specification gives the count as a function of the ``pclk`` phase; the bench computes each release's
       phase from its simulated edges, checks each release exactly and places releases in both end windows.
     - Bench ``core_reset`` at 1.066667, 0.98 and 0.914286 ns (CI: ``signoff-function``, ``bench-period``,
       ``bench-fast``).
   * - G4
     - A trial that stops at placement has no clock tree, no walk hold buffers and no macro clock offsets, so
       the chain walk and the storm's power would read too well.
     - moderate
     - The trial runs through clock trees, hold repair and routing with the faster grade's constraints.
     - Runs ``trial-fast-1``, ``loops-fast-1`` and ``signoff-fast-1``.
   * - G5
     - The ``clk``/``pclk`` crossings and the reset tree are bounded at 1000 ps, 1.09 periods at 0.914 ns, so a
       950 ps toggle path passes and can move ``host_ready``'s fall to the eighth edge.
     - serious
     - 730 ps at 1.09375 GHz; the ``host_ready`` and ready-time derivations state the bound they rest on.
     - Sign-off's constrained and exceptions checks on the faster configuration (runs ``early-fast-1`` and
       ``signoff-fast-1``); the crossing paths meet 730 ps except the scan input of G10.
   * - G6
     - Locking tb/ alone lets a later change drop a run or change the cell and SRAM models that the bench
       relies on.
     - moderate
     - Each run prints the number of checks it made, to become a locked floor; the bench passes gate-level
       simulation on the trial's netlists at the new period.
     - ``FIGURE checks_NAME`` in every run (runs ``bench-937-1``, ``bench-0.98-1``, ``bench-fast-1``); sign-off's
       gatesim on the trial's netlists at 0.914286 ns, 24 of 24 (run ``gatesim-fast-1``).
   * - G7
     - The APB reset run gives up its search for a usable clock phase after eight ``pclk`` cycles, while at
       0.914 ns the phase moves about 54 ps a cycle; QUIESCED's settling time holds two ``pclk`` cycles of the
       old period as 19 core cycles.
     - moderate
     - Both derive from the simulated edges (The bench at both grades).
     - Bench ``apb_reset`` and the quiesce cases at the three periods.
   * - G8
     - The SRAMs' access power must follow the clock, 4.0834 mW each at 1.09375 GHz, or the storm's power and
       drop read low.
     - moderate
     - Locked in the faster grade's limits; its configuration sets no macro power.
     - Sign-off's power check on the trial (run ``signoff-fast-1``, 120.6 mW, 79.2 mW of it in the SRAMs).
   * - G9
     - The plan's drop projection: the storm at about 121 mW on release 1.2's grid exceeds 2.4% at the worst
       bump alignment.
     - serious
     - M7 and M5 straps at twice the density (Closure plan).
     - Sign-off's ir on the trial at ``ir-sweep-6``'s VDD place, 2.4131% (run ``ir-fast-vdd-1``); the grid
       trial, 1.943% there with the project's solver (run ``grid-trial-1``) and 1.9426% in sign-off's ir (run
       ``ir-grid-vdd-1``); the 1.3 layout's sweep of every alignment, at most 1.943% (run ``ir-sweep-fast-1``).
   * - G10
     - Chain 14 begins on an APB register, so ``scan_in[14]`` reaches a ``pclk`` register under the 730 ps
       crossing bound with 649 ps of input delay: -15.9 ps at SS in functional mode.
     - moderate
     - Stitch so that no chain begins on a ``pclk`` register.
     - Sign-off's slack check on the 1.3 layout (run ``signoff-fast-5``), and the floorplan and scan check with
       its negative (CI).
   * - G11
     - Capture-mode hold at FF on the core's QUIESCED level into its APB synchronizer, -5.1 ps on four
       endpoints, which the flow does not repair.
     - moderate
     - A capture-mode hold repair stage at FF.
     - Sign-off's slack check on the 1.3 layout, hold +3.1 ps in capture at FF (run ``signoff-fast-5``).
   * - G12
     - The bench took the nominal period for the alive level's latest edge after a core reset and for the storm
       window figures, which then stood about 14 ns off at 937.5 MHz, since its clock runs at the period rounded to
       1 ps.
     - moderate
     - Both from the simulated edges (The bench at both grades).
     - Bench ``core_reset`` and ``workload`` at the three periods (runs ``bench-937-1``, ``bench-0.98-1``,
       ``bench-fast-1``).

Release 1.3
===========

Rows K1 to K5 and L4 come from the review of the plan that closes the 1.09375 GHz grade and releases it
as 1.3, and rows K6 and K7 were found while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Judged at 1.25 times its power, each workload's drop against 2.4% fails the trial grid's own 1.943%
       (2.43%), since 2.4% is already the statement of work's 3% at 1.25 times; and sign-off's ir check takes
       only the bench's functional workload, so it cannot judge shift.
     - serious
     - Each workload at its own power against 2.4%. Sign-off's ir check confirms the storm's worst places, and
       the project's solver in sign-off's model judges the shift workload (Power grid and IR drop).
     - Sweep of every bump alignment in both workloads on the 1.3 layout (run ``ir-sweep-fast-1``), sign-off's
       ir check at the storm's worst place of each rail (runs ``ir-worst-fast-vdd-1``, ``ir-worst-fast-vss-1``),
       ``make ir-shift`` (run ``ir-shift-fast-1``).
   * - K2
     - The limits hold a ``die_area_um2`` goal that only the placement check measures, so ``--only
       lock,design,bench,goals`` fails its goals check, and CI, which left goals out, never judged the check
       floors: a run dropped from both design JSONs would pass every landing.
     - serious
     - The layout's DEF is a variable of both configurations (``def``), and CI runs the bench of each grade with
       the placement and goals checks on the DEF that it places.
     - ``make signoff-function`` and ``make bench-fast`` in CI; runs ``floors-fast-1`` and ``floors-937-1``
       (every floor met at both periods).
   * - K3
     - A configuration that only includes the 937.5 MHz limits gets no SRAM access power, so the storm reads
       about 38.5 mW light, and a configuration without its own record rows either fails the record check or
       overwrites the tree's rows.
     - serious
     - ``signoff/eru_bin937.toml``: the 937.5 MHz limits, 3.5 mW for each SRAM, the 1.09375 GHz build's files,
       the frozen table and rows of its own in the record.
     - That configuration's SIGNOFF PASS on the 1.3 layout (runs ``signoff-bin937-1`` and ``release-13-1``).
   * - K4
     - The path and loop reports read the routed database only, so asking for them at global route ran detailed
       routing first, after the point that the +10 ps bar is meant to guard.
     - moderate
     - ``REPORT_DB`` chooses the database; a globally routed one is estimated from its guides, as the global
       route stage does. ``make report-stage`` adds hold per mode, skew per shift group and the SLVT share.
     - Stage reports of runs ``route-fast-1`` (global route) and ``route-fast-2`` (routed): no class under
       +20 ps.
   * - K5
     - ``make synth-equals-1.2`` stops unless GRADE is 937, so moving CI's placement to the faster build breaks
       the comparison with release 1.2, and the draft CI list left out the 0.98 ns bench, coverage and mutants.
     - moderate
     - CI runs its layout steps at ``CI_GRADE`` 1094; every bench period, coverage and mutants stay in. The
       comparison ran at 937 until the RTL repairs below changed the synthesis; it now stays out of CI.
     - CI runs ``check-682f1e5`` to ``check-671c21c`` with the comparison, later ones without it (README,
       Building and testing).
   * - L4
     - Whether the frozen north and south pins on M5 clear the denser M5 straps was not settled, and the trial
       grid ran no frozen, DRC or LVS check.
     - moderate
     - The grid generator leaves the pins' access free; the pins are placed from the frozen table.
     - Sign-off's frozen (0 changes on pins, pin order, outline and M9), DRC and LVS checks on the 1.3 layout
       (runs ``signoff-fast-3``, ``signoff-fast-5``); the router left no violation.
   * - K6
     - Sign-off refers a test-mode input's delay to its reference register's early arrival with the 5% derate
       (131.2 ps at FF), the layout tool to the tester clock's propagated latency (138.7 ps), so a pass-through
       input that the tool repaired to +9.1 ps missed hold by 0.55 ps in shift and capture at FF.
     - moderate
     - The routed shift and capture hold stages repair to 12 ps (5% of about 140 ps on top of 5 ps).
     - Run ``signoff-fast-3`` (the miss) and ``signoff-fast-5`` (hold met in every mode at both corners).
   * - K7
     - A capture hold repair inserts buffers in front of the synchronizers' first stages, which delay the
       crossings that the 730 ps bound holds.
     - minor
     - The buffers' delay is counted against the bound in sign-off's functional timing. On the 1.3 layout the
       eight synchronizers' first stages take 34.8 to 56.4 ps from the launching register's clock, and keep
       at least 580 ps of the 730 ps bound at SS.
     - Run ``sync-fast-1`` (the flow's extraction at SS on route-fast-2) and sign-off's slack, constrained and
       exceptions checks (run ``signoff-fast-5``).

Release 1.3 repairs
===================

Four faults were seen at the ports of the first 1.3 layout in simulation of its RTL. Each is now a bench case
that failed on that RTL at 0.914, 0.98 and 1.067 ns on every seed tried, and passes on the repaired one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A COUNT read waiting when ``rst_n`` falls ended without ``apb_pslverr`` and returned 0 (9 to 11 of 40
       reads), since the core reset cleared the answer word while its toggle crossed.
     - major
     - The answer word has no reset. The same cause in the other direction: the configuration copies and the
       QUIESCE bit sent to the core are held without reset through an APB reset.
     - ``count_read_swept_across_reset`` in the ``core_reset`` run; sign-off's crossings check.
   * - N2
     - An APB reset during the core's initialization after a core reset brought back the epoch of before the
       core reset, and an old acknowledgment connected a new destination.
     - major
     - The core owns the epoch, holds it through its reset and advances it at the release, or restarts it at 1
       when the APB side was in reset too. The APB side takes it at each rise of the core's alive level.
     - ``old_ack_after_apb_reset_in_init``, ``resets_together`` and the corrected D2 case in the ``apb_reset``
       run; the four-state check's last step (both resets together).
   * - N3
     - A one-edge ``rst_n`` pulse in traffic failed ``state_write_after_issue`` in ``eru_chain``, whose window
       looked at the reset only in the issue cycle.
     - minor
     - The property requires the reset high in every cycle of its window, as its twin in ``eru_ctx`` does. No
       logic changed. The bench's own checks do not see this case; only the assertion does, so gatesim cannot.
     - ``one_edge_resets_in_traffic`` in the ``core_reset`` run.
   * - N4
     - Under a sustained host load a timeout took effect up to 16,542 cycles after its request, against 5,222,
       since an expired deadline that found the timeout queue full waited for a later pass while later ones
       and host enqueues went ahead.
     - major
     - The sweep stalls at such a word until the queue has room, and the intake takes no host enqueue while a
       timeout waits. The slowest timeout of the case now takes 2,741 to 3,138 cycles. The case offers far less
       than the 80% host load of the first report, since it offers only to destinations whose order the model
       can check.
     - ``timeouts_under_host_load`` in the ``sweeper`` run.

