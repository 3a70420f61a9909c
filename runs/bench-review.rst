=====================================
Bench cases of the design review
=====================================

The design review marked the covering test of eight rows *planned*: R2, C5, M1 to M4, D2 and D4. We built each
one from the specification and the interface, on the frozen RTL, and checked that both resets have a case
alone in mid-traffic and an access in the first cycle after they end. Run ``bench-review-1`` is
``signoff run signoff/eru.toml --only lock,design,bench,mutants,coverage -j 3`` at commit b2c0e0f (8 min 16 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 493 s
            note: survivor 20 (all): rtl/eru_chain.sv:815: 'linker_request && linker_tail[0] == bank[0]' stuck at 1 ...
            note: survivor 25 (all): rtl/eru_flush.sv:280: u_flush.walk_head[1] stuck at 1 ...
            note: survivor 107 (control): rtl/eru_chain.sv:787: u_chain.init_running stuck at 1 ...
    SIGNOFF PARTIAL eru (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The same twelve runs also pass in the simulator's four-state mode, on the files of ``design.json`` with the
macro models (one call each, 0.7 to 2.7 s with its build on the shared machine). The gate-level runs, which
the function check leaves out, were not made.

What was added
==============

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Row
     - Where
     - Case
   * - R2
     - context pipeline
     - Assertion ``write_after_issue``: every read at issue ends four cycles later in a write of the same word
       at the macro pins, a dropped event, or an enqueue's released candidate
   * - M1
     - ``races``
     - Every context but one held by live destinations, an enqueue to a connected destination with an empty
       chain and, in the next cycle, one to the last idle destination, which must connect with the context that
       the first one released
   * - M2
     - ``races``
     - A 24-descriptor flush held by ``cpl_ready`` low, the old context's timeout held in the tracker by a full
       connect queue (``conn_ready`` low), then an enqueue to the destination, which must not connect while the
       flush is held
   * - M3
     - ``races``
     - An acknowledgment, a stale one of the same context a cycle later, and an enqueue 1 to 8 cycles after
   * - M4
     - ``races``
     - MAX_RETRY 1, TIMEOUT 1, two timeouts of one context with an enqueue to another destination between them
   * - D4
     - ``core_reset``
     - A one-cycle ``rst_n`` pulse with a COUNT read waiting, and a half-cycle pulse with no clock edge
   * - C5
     - ``apb_reset``
     - ``presetn`` falling 0.2 ns before a ``pclk`` edge during traffic, with the configuration toggle at 1
       and at 0
   * - D2
     - ``apb_reset``
     - ``presetn`` falling 20, 100, 230, 250, 258, 266 and 280 cycles after ``rst_n`` rises
   * - C5
     - ``make alive-late``
     - The ``apb_reset`` run on a copy of the RTL with the core's APB alive synchronizer one stage longer, and
       three stages longer in ``make alive-late-negative``

For the resets, ``core_reset`` had a reset in mid-traffic and an APB access in the first ``pclk`` cycle after
release, but its stream transfers were offered from inside the reset. It now also offers a host enqueue and a
transport event from the cycle in which ``rst_n`` rises, with every output ready. ``apb_reset`` had both of its
cases, a reset during traffic with a COUNT read cut off and an ID read in the first cycle after release. It now
also cuts off a configuration write in its access phase.

We read the tracker and the register block with probes bound into a four-state build of our own (not
committed) to see that each case reaches the state of its trace. In M1 the enqueue to the idle destination
enters a cycle after the first, which claims the last context, and issues about eight cycles later with that
context. In M2 the enqueue enters with the teardown and the timeout (destination unknown) among its waits, and
the timeout issues only when ``conn_ready`` rises, about 40 cycles later. In M3 the enqueue at offset 1 enters
ahead of the stale acknowledgment, offsets 2 to 4 see both acknowledgments unknown, offset 5 has its hit check
in the cycle in which the current acknowledgment resolves, and offsets 6 to 8 see only the stale one unknown.
In D2 the core's configuration request is made once, after the APB side's alive level rises, at offsets 20
to 230, and at 250 to 280 it is made before ``presetn`` falls, lost, and made again after the rise.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``signoff-5``)
     - ``bench-review-1``
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Cycles of ``races``, ``core_reset``, ``apb_reset``
     - 4,634, 5,881, 10,112
     - 14,343, 10,497, 20,074
   * - Cycles of all twelve runs
     - 111,916
     - 136,203
   * - RTL simulation time of the twelve runs
     - 3.2 s
     - 4.1 s
   * - Coverage, lines and branches
     - 98.7%, 99.7%
     - 98.741% (1,725 of 1,747), 99.687% (636 of 638)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same three survivors

Synthesis of the RTL with the new assertion (``make synth``, 3 threads) gives a netlist identical byte for
byte to that of the frozen RTL in the main build (55,589 cells with the 11 macros). To see the assertion fail,
we ran ``normal`` on a copy of ``eru_ctx.sv``, not committed, in which an acknowledgment that acts does not
write. Both simulators fail the run at the first such acknowledgment::

    [3944000] %Error: eru_ctx.sv:643: Assertion failed in eru_tb.dut.u_ctx.write_after_issue: 'assert' failed.

The assertion that was there before checks only that a write has an issue four cycles earlier. On that copy
it holds, and the run fails later, at the counter check (COUNT 3 reads 8, expected 56 to 683).

``make alive-late`` passes (``apb_reset`` with the alive synchronizer at three stages), and
``make alive-late-negative`` catches the copy with five, whose core loads the registers' reset values after
the reset that finds the toggle at 1::

    alive-late: caught the APB alive level three stages late: ERROR cycle 11968: context 29 did not time out by cycle 11936

With two stages more the run still passes, since alive and the toggle then arrive in the same cycle and the
edge is masked. Each target takes about a second. Whether this reset caught the copy depended on the clock
phase at the reset, and after the walk change it no longer did (see The C5 reset on a chosen clock phase).

The planned M2 case fails
=========================

The specification planned M2 with one descriptor: ``cpl_ready`` low, a teardown, the deadline expiring, an
enqueue, and no connect request before the flushed descriptor. The walk of that one descriptor ends when it
enters the completion buffer, and the walk's end releases the destination, as the specification describes.
The enqueue then connects at once, the remote target acknowledges, and its descriptor leaves on TX while the
flushed one still waits for ``cpl_ready``. The interface never lets two enqueues to one destination be
reordered, so the cause is in the RTL and the plan it follows, not in the bench. We made no RTL change. The case
runs on its own as ``make walk-order`` (``+test=races +walk_order``), listed in ``signoff/pending``::

    ERROR cycle 3497: TX word 3b48800238d7e953 for destination 145 out of order, expected descriptor f748800128197699
    ERROR cycle 3734: connect request for destination 145 left while its flushed descriptor waits for cpl_ready
    ERROR cycle 3735: completion word 3e48800128197699 is no descriptor the block holds
    BENCH FAIL: 5 check(s) failed, first: TX word 3b48800238d7e953 for destination 145 out of order, ...

The enqueue entered the tracker at about cycle 3,432 and the new descriptor left on TX at 3,497. The flushed one
left at 3,735, when ``cpl_ready`` rose. The 24-descriptor case in ``races`` passes, because there the walk
itself waits, and the buffer drains before a new connection can be acknowledged. The design review lists the
fault as B2.

Weaknesses found and cases left out
===================================

- The planned M1 case needs 513 descriptors (B1). The first enqueue now goes to a connected destination.
- Of the seven APB resets that ``apb_reset`` made before, all but one found the configuration toggle at 0,
  because the core's first configuration request also flips it (read with the probe), and that one fell
  5.6 ns before a ``pclk`` edge. The bench before these changes (commit b865c02) passed with the alive
  synchronizer at five stages (B3).
- In M4 the second timeout needs the deadline that the first one's reconnect arms, and a sweep visit after
  it, so it comes a pass (about 520 cycles) later, when the first has left the tracker. The bench checks the
  outcome only.
- D2 leaves out an APB reset that falls while the configuration is crossing back to the core, whose outcome
  depends on which side wins.
- ``make alive-late`` delays only the APB alive level into the core. The core's alive level into the APB side
  (the false-interrupt case of C5) has no such copy.

The walk now ends at the port
=============================

The RTL change (design review B2) ends a walk when its last descriptor leaves the port. Each word in the
output buffers carries a last bit and its tracker entry, and the handshake of a last word reports the entry to
the tracker, one report per stream and cycle. The planned M2 case then runs inside ``races``, which also waits
for the new connection's descriptor on TX, and ``make walk-order`` and its pending row are gone. On the changed
RTL the ``races`` run passes in the simulator's four-state mode. On the RTL frozen at 5ef5931 the same run
fails::

    ERROR cycle 3497: TX word 3b48800238d7e953 for destination 145 out of order, expected descriptor f748800128197699
    ERROR cycle 3734: connect request for destination 145 left while its flushed descriptor waits for cpl_ready
    ERROR cycle 6734: the new connection's descriptor for destination 145 did not leave after the flushed one

Synthesis gives 55,774 cells (14,257 registers) in place of 55,578, and the netlist fills 52.14% of the frozen
outline.

The C5 reset on a chosen clock phase
====================================

After the walk change (RTL at 7645f58), ``make alive-late-negative`` failed, because the ``apb_reset`` run
passed on the copy with the core's APB alive synchronizer at five stages. The same bench on the RTL frozen at
5ef5931 still failed that copy. We printed the core's alive input, the configuration toggle and both
synchronizer outputs from a copy of ``eru_regs_core.sv`` with display lines, not committed. The run's first
APB reset, which falls during traffic and cuts off a COUNT read, finds the toggle at 0 on both RTLs (three
writes and the core's first request). Of the resets before the D2 case, only the C5 reset and the reset of the
injection case find it at 1, and the injection case falls 5.6 ns before its ``pclk`` edge, so alive leads by
five core cycles there. The catch on 5ef5931 came from the C5 reset, in the check of destination 45.

In the C5 reset the APB side's alive level falls with ``presetn``, and the toggle clears 0.2 ns later at the
``pclk`` edge. Where the core's edges fall against that window was left to the traffic before the case, and
the walk change moved the reset by one ``pclk`` cycle, 0.406 ns later in the core's phase:

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - RTL
     - ``presetn`` falls
     - Nearest core edges
     - Copy with five stages
   * - 5ef5931
     - 9,418.1 ns
     - 9,417.577 and 9,418.643 ns
     - Alive and the toggle taken at one edge. The toggle's edge shows at 9,421.841 ns while alive is still
       high, and the core loads PRESCALE 99, TIMEOUT 1000 and MAX_RETRY 3 at 9,422.907 ns. Context 29 never
       times out.
   * - 7645f58
     - 9,428.1 ns
     - 9,428.237 ns, inside the window
     - Alive taken one edge ahead of the toggle. Both synchronizer outputs fall at 9,432.501 ns, the edge is
       masked and the run passes.

The case now picks its ``pclk`` edge. It measures both clock periods on the bench's own clocks and drops
``presetn`` 0.2 ns before the first ``pclk`` edge that has no core edge in the 0.35 ns before it or the
0.15 ns after it, so that the core takes the fall of alive and the toggle's clear at the same edge. That is
the order in which the toggle has the least margin. The case also reads STATUS before its writes and fails
if the core is not ready, because the toggle follows the write count only while the core asks for nothing.
After each of its two resets the case's destination must be torn down after its timeouts, and a failure names
the toggle level. On 7645f58 the reset with the toggle at 1 now falls at 9,488.1 ns, 0.367 ns after a core
edge. With the real synchronizer, alive falls out of it at 9,490.065 ns and the toggle at 9,492.197 ns, two
core cycles later. With five stages the core loads the reset values at 9,493.263 ns.

Run ``c5-phase-1`` is the ``apb_reset`` run in the simulator's four-state mode, with the C5 case delayed by 0
to 95 core cycles in steps of 5 through a wait added to a copy of the bench, not committed. Each cell counts
the offsets at which the copy of the RTL was caught:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Four stages (two more)
     - Five stages (three more)
   * - Before (bench at 7645f58)
     - 0 of 20
     - 16 of 20, missed at offsets 0, 5, 75 and 80
   * - Now
     - 0 of 20
     - 20 of 20

Offsets 0 to 15 in steps of 1 with the earlier bench were missed from 0 to 6 and caught from 7 to 15. With
the core clock at 1.0 ns and at 1.2 ns (offsets 0 to 15 in steps of 3) the case now catches the five-stage copy
at every offset and passes with four stages. On 5ef5931 the new case also catches the five-stage copy at
destination 45 and passes with the real RTL. A build of the five-stage copy in Verilator fails the same way
at cycle 17,468.

``make alive-late`` passes, and ``make alive-late-negative`` now also requires the case's own message::

    alive-late: caught the APB alive level three stages late: ERROR cycle 17475: destination 45 not torn down: the core lost its configuration across the APB reset with the configuration toggle at 1

The two new guards were each seen to fail once. With the core clock at 1.25 ns, a phase to ``pclk`` that
never changes and never fits, the run fails with "no pclk edge in eight with the core clock phase that the
C5 reset needs". With a core reset just before the case, in a copy of the bench, it fails with "STATUS
00000004 before the C5 reset: the core is not configured, so the toggle level is unknown". The
``apb_reset`` run grows from 21,069 to 21,106 cycles.

Run ``bench-c5-1`` is ``signoff run signoff/eru.toml --only lock,design,bench -j 3`` at commit 60479e8
(37 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    FAIL  bench        15 of 16 items passed, 36 s
            fail run/test=sweeper: BENCH FAIL: 1 check(s) failed, first: timeout of context 24 seen at cycle 6091, later than cycle 6089

``apb_reset`` passes there in 0.6 s. The ``sweeper`` run fails on the bench's allowance for a late timeout,
which this change does not touch. The bench at 7645f58, built in Verilator on its own, fails it at the same
cycle, and in the simulator's four-state mode both pass it. It stays open. The gate-level runs, mutants and coverage were not run. The
case times its reset from the clocks at the ports, so clock insertion delays in a netlist run would take from
its margins of 0.15 ns. The order in which a core edge falls between alive and the toggle is no longer made on
purpose, since it only gives alive more margin.
