=====================================================
Bench: flush storms, intake figure and bench gaps
=====================================================

Run ``bench-workload`` covers the bench commits from 4f0d996 to the end of branch ``bench-workload`` on the
frozen RTL (5ef5931). Each run was simulated in Verilator, as sign-off builds it, and in the simulator's
four-state mode. Then ``signoff run signoff/eru.toml --only lock,design,bench,mutants,coverage -j 3`` ran in the
working copy (``build/signoff_function``, 4 minutes). Gate-level runs, power and IR were not run.

Flush storms
============

The workload run now ends with a flush storm over all 512 destinations, one descriptor each, torn down back to
back by target errors while 64 new enqueues connect with the contexts that the teardowns free. The storm over
64 destinations of eight descriptors stays. Each storm prints its window, so that the power analysis can take
either one by name.

.. list-table:: Storm figures (Verilator, sign-off's bench check)
   :header-rows: 1

   * - Figure
     - Storm over 64 destinations
     - Storm over 512 destinations
   * - Window, ns
     - 16,109 to 16,676 (``storm64_start_ns``, ``storm64_end_ns``)
     - 22,442 to 23,809 (``storm512_start_ns``, ``storm512_end_ns``)
   * - Descriptors per cycle on both streams
     - 1.000 (``flush_descriptors_per_cycle``)
     - 0.456 (``storm512_descriptors_per_cycle``)

The storm over 512 destinations is paced by the teardowns, two tracker issues each, not by the walker. The
windows moved from 2,777 and 9,151 ns at commit 4f0d996 when the intake window was put at the start of the run.
``bench_cycles`` went from 6,435 to 23,358.

Intake figure
=============

The old figure counted port handshakes of 24 events on two streams and read 1.091, above the intake's limit
of one event per cycle, because each port stream's buffer takes two events more than the tracker receives. The
figure now counts events entering the tracker, from an idle block until the tracker is full, with both port
streams offered back to back and timeouts arriving in the same window. Connect requests are held during the
window, so that no event leaves the tracker. The bench derives the port entries from the readies by the
intake's ready rule, and the timeouts from the tracker's 32 entries, checked against COUNT 2. The rule, the
window and the one case that the bench cannot resolve are in the specification (Verification, The intake
figure)::

    intake: 12 host and 12 transport events and 8 timeouts entered, port entries over 32 cycles,
    intake: first cycle without a port entry 11, COUNT 2 went from 257 to 267
    FIGURE intake_events_per_cycle 1.000
    FIGURE intake_timeouts 8

.. list-table::
   :header-rows: 1

   * - Definition
     - Events
     - Result
   * - Port handshakes over the first to the last handshake (before)
     - 24 on two streams
     - 1.091
   * - Entries into the tracker from idle until it is full (after)
     - 12 host, 12 transport, 8 timeouts
     - 1.000

Two damaged inputs, made in a local copy of the bench, were rejected: one transport ready inverted in the
recorded window (``two port events enter in cycle 15`` and a COUNT 2 mismatch), and both streams' readies
delayed by two cycles (figure 0.941 and a COUNT 2 mismatch).

Bench gaps
==========

Errors in the descriptor store
------------------------------

The ``secded`` run adds three cases, each from a fresh free list after a core reset, and all pass:

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - Double error in the next pointer of slot 0, read by the walk
     - COUNT 9 is 1, COUNT 8 stays 0, the uncorrectable cause set and the corrected one clear, no word that
       the block does not hold leaves
   * - Single error in the free-list link that a chain return writes, read by the next pop's prefetch
     - COUNT 8 rises by one with the corrected cause, and seven later enqueues leave on TX in order
   * - Double error in the same link
     - COUNT 9 is 1, COUNT 8 stays 0, the uncorrectable cause set and the corrected one clear

The specification says that the block's state is not trusted after a double error and that software recovers
with a core reset. It does not say what the ports show after a double error in a free-list link, so the bench
checks only the counters, the causes and that nothing wrong leaves. In the RTL the free list stops popping.

ERRINJ write crossing an injection's use
----------------------------------------

Injection A is armed for context macro 0, and the write of injection B for context macro 2 is made while a
connect writes a context of bank 0, at 14 offsets across the cycles in which B reaches the core. Both orders
occurred (5 trials with A used first, 9 with B first). The trials with B first all give the outcome that the
interface allows. The trials with A used first do not. The arm bit clears with A's use, as allowed, but B is
still applied to the next write to macro 2, while the interface says that it is never applied::

    ERROR cycle 39896: crossing at offset 2: injection A used first with the arm bit cleared, and then macro 2
                       took B's flip (COUNT 8 2, expected 1), which the interface does not allow
    crossing: 5 trials with A used first, 9 with B first
    BENCH FAIL: 5 check(s) failed, first: crossing at offset 2: ...

The cause is in the register block. The core loads B's fields with its arm bit, while A's use, reported just
before, clears bit 0 of the APB register, which by then holds B. B is then armed in the core with the arm bit
reading 0. This record's runs left the RTL unchanged and listed the failing case in ``signoff/pending``.

The RTL was then changed (specification, Error injection across the crossing). An ERRINJ write carries the used
toggle as the APB side had seen it, the core disarms the units at once and arms the new injection three cycles
later, when every use of the old one has been reported, and only if the APB side had seen them all. A first
try that only ignored a crossing use on the APB side still failed at 3 offsets, because a use reaches the
register block two cycles after the unit makes it. With the change the ``secded`` run passes in the sign-off
bench check and in the simulator's four-state mode, and the four pending rows are gone.

Timeout latency
---------------

The specification (Timeout sweeper, Worst-case latency) now derives the latest timeout as TIMEOUT ticks plus
5,178 cycles after the connect or reconnect request, with every output stream ready. The ``sweeper`` run holds
every timeout to that bound and adds its worst case: all 512 contexts connecting at TIMEOUT 2,047 and PRESCALE
3, and 256 retryable errors arriving back to back as the first 256 deadlines expire::

    sweeper: slowest of 256 timeouts took effect 1886 cycles after its deadline (context 135), bound 5178

The slowest timeout of the whole run came in its first part, about 2,300 cycles after its nominal time (2,304 in
an instrumented local copy of the model, four-state simulator), where the old allowance of TIMEOUT ticks plus
2,308 cycles had left it only a few cycles (4 in that copy). With a bound of 1,800 cycles in a local copy the
run failed (``context 26 did not time out by cycle 5592``). The bound holds, so nothing points at the RTL. It is
loose, and the model's default allowance, which the other runs keep, is below it.

Sign-off checks
===============

With the ``secded`` run failing, sign-off can judge neither coverage nor mutants::

    FAIL  bench        15 of 16 items passed
            fail run/test=secded: BENCH FAIL: 5 check(s) failed, first: crossing at offset 2: ...
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=secded of eru_tb does not pass ...

For their figures we ran the same checks once more on a copy of commit d1d72b8 in which the failing crossing
check prints its message instead of failing (``build/signoff_diag``, 10 minutes). Later commits changed only
messages and documents.

.. list-table::
   :header-rows: 1

   * - Check
     - Signed-off RTL, run ``signoff-5``
     - This bench, crossing check not failing
   * - Bench on the RTL
     - 16 of 16
     - 16 of 16 (15 of 16 with the crossing check)
   * - Coverage, lines and branches
     - 98.7%, 99.7%
     - 98.741%, 99.687%
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same three survivors
   * - RTL simulation time of all runs
     -
     - 3.6 s

Not checked: the runs on the synthesized and final netlists, the power and IR of the new storm window, and the
ERRINJ crossing beyond context macros 0 and 2.
