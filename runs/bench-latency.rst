======================================
Port latencies and the core-ready time
======================================

The specification marked the first output of each operation and the time from a core reset to a ready core
*planned*. We measured both at the ports in the bench, on the RTL in which a walk ends at the port (design review
B2), and made the bench fail when one of them moves. Run ``bench-latency-1`` is ``signoff run signoff/eru.toml
--only lock,design,bench,mutants,coverage -j 3`` at commit a2ccfa8 (185 s), with the four-state runs, the probe
and the checks below.

Latencies
=========

The ``normal`` run now begins in the idle, configured block with every ready high. A figure counts clock edges
from the input handshake (edge 0) to the edge at which the first output word transfers. Each figure is taken four
times, on contexts 0 to 7, destinations 480 to 487 and descriptor slots of both banks, with the handshake on each
cycle of every four and so on each phase of the deadline frame. All four samples of each figure agreed, in both
simulators.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Figure
     - Case
     - Cycles
   * - ``latency_connect_idle_cycles``
     - Host enqueue to an idle destination, to its connect request
     - 8
   * - ``latency_reconnect_error_cycles``
     - Retryable TARGET_ERROR, to the reconnect request
     - 8
   * - ``latency_transmit_acknowledge_cycles``
     - CONNECT_ACK with one queued descriptor, to that descriptor on TX
     - 18
   * - ``latency_transmit_connected_cycles``
     - Host enqueue to a connected destination, to the descriptor on TX
     - 15
   * - ``latency_completion_teardown_cycles``
     - Fatal TARGET_ERROR with two queued descriptors, to the first completion
     - 18

A timeout's handshake lies between the sweeper and the intake, so the ports cannot show it. For the timeout
column we ran a copy of the bench, not committed, whose probe watched that handshake in the four-state simulator,
with PRESCALE 3 and TIMEOUT 1. Four timeouts that reconnected (MAX_RETRY 3) and four that tore down (MAX_RETRY 0),
each of context 0 and alone in the block, gave the TARGET_ERROR's figures::

    probe latency timeout_reconnect 8 (timeout at 804, output at 812)
    probe latency timeout_teardown 18 (timeout at 2868, output at 2886)

The bench does not check these two.

Core-ready time
===============

The ``core_reset`` run ends with twenty core resets of the idle block. Each counts the edges from the rise of
``rst_n`` to the first edge at which ``host_ready`` and ``tev_ready`` are both high, the first edge after the
rise being edge 1. The count depends on where the release falls against ``pclk``, because the configuration
request and its answer each cross between the clocks. In the bench the clk period comes to 1,066 ps at the 1 ps
precision (sign-off's bench check reports "the runs applied 1.066 ns"), so the two clocks repeat their relation
every 5,000 clk cycles. The resets start in slots of 553 cycles from a multiple of 5,000, and each slot moves the
release 502 ps earlier against ``pclk``. The twenty releases then cover the period in steps of about 0.5 ns and
read the same in both simulators::

    slot    0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18   19
    cycles 314  314  315  315  306  307  307  308  308  308  309  309  310  310  311  311  312  312  313  313

The figure is 306 to 315 cycles, against about 320 estimated. A denser sweep of our own in the four-state
simulator (100 releases 0.1 ns apart, not committed) gave the same range, with 306 over about 0.5 ns of the
``pclk`` period and each of 307 to 315 over about 1 ns.

Our first sweep chose each release by its time after the last ``pclk`` edge and started wherever the run stood.
Its phases then depended on the random traffic before it, which differs between the simulators, and sign-off's
bench check read 307 to 315 where the four-state run read 306 to 315. Reading the time of a ``pclk`` edge did
not help either, because ``$realtime`` in the sign-off simulator gave whole nanoseconds. The sweep now rests
on the clocks' own period alone.

The checks fail on a wrong value
================================

A copy of the bench, not committed, expected 9 cycles for the connect to an idle destination and 316 as the
largest core-ready time. Both runs failed in both simulators. In four-state mode::

    ERROR cycle 416: latency_connect_idle_cycles: 8 cycles after the handshake at cycle 408, the specification states 9
    BENCH FAIL: 4 check(s) failed, first: latency_connect_idle_cycles: 8 cycles after the handshake at cycle 408, ...
    ERROR cycle 25919: core ready 306 to 315 cycles after rst_n rises, the specification states 306 to 316
    BENCH FAIL: 1 check(s) failed, first: core ready 306 to 315 cycles after rst_n rises, the specification states ...

A mutant that the new traffic let through
=========================================

With the latencies at its start, the rest of ``normal`` ran later, and a mutant that it had caught by chance
survived: ``rtl/eru_tracker.sv:427``, ``u_tracker.context_valid[9]`` stuck at 0, which drops tracker entry 9's
context key a cycle after it is set. Before, a duplicate acknowledgment in the random traffic happened to meet it
and the run failed on COUNT 3. ``normal`` now sends a second acknowledgment two cycles behind the first, with the
first held in each entry from 0 to 28 in turn by enqueues to a connected destination while ``tx_ready`` is low.
The second must wait for the first one's key and be dropped. On copies of the RTL with the key of one entry
dropped, ``normal`` fails for each of entries 0 to 30 and passes for entry 31, which the new case cannot reach
because host enqueues hold at most 28 entries::

    ERROR cycle 17241: COUNT 3 reads 85, expected 86 to 749

Results
=======

The sign-off run passes lock and design and fails the bench on the ``sweeper`` run alone. Coverage and mutants
then cannot run, since they need every run to pass::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    ERROR coverage     1 of 2 items passed, 149 s
    FAIL  bench        15 of 16 items passed, 180 s
            fail run/test=sweeper: BENCH FAIL: 1 check(s) failed, first: timeout of context 24 seen at cycle 6091,
                 later than cycle 6089
    ERROR mutants      0 of 1 items passed, 183 s

The same run fails in the same way at commit 7645f58, before any of these changes (``--only design,bench`` on an
export of that commit), and passes in four-state mode there and here. Its cause lies outside the runs that we
changed and was not looked into. To compare coverage and mutants, we ran ``--only design,bench,mutants,coverage
-j 3`` on exports of 7645f58 and a2ccfa8 whose ``design.json`` leaves the ``sweeper`` run out (not committed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (7645f58)
     - ``bench-latency-1`` (a2ccfa8)
   * - Bench items, sign-off simulator
     - 15 of 16, ``sweeper`` fails
     - 15 of 16, ``sweeper`` fails
   * - Twelve runs in four-state mode
     - pass
     - pass
   * - Cycles of ``normal`` and ``core_reset``
     - 8,405 and 10,534
     - 17,720 and 26,904
   * - Cycles of all twelve runs
     - 139,834
     - 165,519
   * - Simulation time of the eleven passing runs, shared machine
     - 5.0 s
     - 5.1 s
   * - Coverage without ``sweeper``, lines and branches
     - 98.749% (1,737 of 1,759), 99.690% (644 of 646)
     - 98.749%, 99.690%
   * - Mutants without ``sweeper``, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors

The survivors without ``sweeper`` are the three listed in the specification and ``rtl/eru_sweep.sv:136``
(``u_sweep.arm_count[2]`` stuck at 0), which is not among the survivors of ``bench-review-1``, whose bench had
the ``sweeper`` run.

Not done
========

- The gate-level runs were not made. The new checks read only ports and cycle counts, so the netlists should
  give the same figures, but that has not been seen.
- The sign-off coverage and mutant checks did not run on the full bench, because ``sweeper`` fails.
- The timeout column rests on the probe and is not checked by the bench.
- A dropped context key in tracker entry 31 is still caught by no run.
- The core-ready sweep relies on the bench's clk period of 1,066 ps. Another period would keep each run's own
  figures repeatable but would change them.
