=======================================
Mutants of the further sign-off draws
=======================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and ``--seed N`` draws
others. On release 1.1 (the bench and RTL of commit c0d09d5) the default draw passed, but two further draws
failed the bar of 85% over all modules. Both control draws passed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Run
     - All modules
     - Control logic
     - Survivors (all modules)
   * - ``mutants-seed-1``
     - 25 of 30, 83.3%
     - 20 of 20
     - 3, 19, 21, 22, 30
   * - ``mutants-seed-2``
     - 21 of 30, 70.0%
     - 100%
     - 2, 4, 9, 12, 14, 19, 20, 23, 27

Cause
=====

Each survivor was read in the RTL and in the mutated netlist of its draw, where the gate that the check changes
names the entry or bit. Eight of the fourteen change what the ports show, and the bench missed them for three
reasons.

- Four tracker mutants touch one dependency bit between two given entries. The bench never had dependent
  events in those entries at the moment that matters, and the random runs rarely put them there.
- The return queue of walked chains overflows only when more than eight short chains end behind a long flush.
  The ``late_ack`` run reached five pending returns on the RTL, and eight in the mutant (in the simulator).
- Three mutants change only a timing that no check measured: the core's alive level rising after 32 cycles
  in place of 64, group 2 taking three edges per capture frame in place of one, and an injection unit
  re-armed for a few cycles after its use.

Fix
===

The bench gained these checks (tb/eru_tb.sv). The tracker cases hold ``conn_ready`` low with the connect queue
full, so that enqueues and retryable errors wait in their entries, which fill from entry 0 in the order of
entry.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Survivor
     - Run
     - Check
   * - seed 1, 3
     - ``late_ack``
     - 40 one-descriptor drains behind a 300-descriptor flush, then the whole store refilled and flushed
   * - seed 1, 19
     - ``stall``
     - An enqueue in entry 31 must not connect while the teardown's flush in entry 4 is held, when a
       retryable error in entry 30 resolves to another destination
   * - seed 2, 4
     - ``secded``
     - Writes to the armed context bank every other cycle behind the injection's use, four phases, one
       corrected error each
   * - seed 2, 9
     - ``registers``
     - The capture-mode enqueue must reach TX in 15 capture pulses, the functional latency
   * - seed 2, 14
     - ``core_reset``
     - A second configuration write after each core reset, ending about 70 core cycles after release, must
       end with ``apb_pslverr``
   * - seed 2, 20
     - ``stall``
     - A late acknowledgment in entry 27 behind a retryable error of its context in entry 13
   * - seed 2, 23
     - ``stall``
     - A fatal error that takes entry 3 after entry 9 holds an enqueue to its destination
   * - seed 2, 27
     - ``stall``
     - With MAX_RETRY at 0, a drain in entry 25 must leave on TX within 400 cycles while the flush of entry
       16 is held

The other six survivors change no port value, or only a few cycles of timing (seed 1, 30). The arguments are
in the specification (Verification, Surviving mutants). They were written from the RTL and are not proofs,
so nothing is set aside with ``mutants.keep``, which names whole modules anyway.

Copies of the RTL
=================

For each survivor a copy of the RTL was made with the mutant, outside the repository, and all twelve bench
runs ran on it in the simulator without the RTL's assertions, since sign-off strips them from its netlist. Before the
new checks thirteen copies passed every run, as the netlists had. The copy of seed 2, 20 failed ``normal`` on
the dropped-event count, which the netlist run in Verilator, with other random draws, had passed, so that
survivor was visible but left to chance. ``make mutant-cases`` now keeps the eight copies that a check
catches (run ``mutant-cases-1``, 5 s)::

    mutant-cases: return-credit caught in late_ack: ERROR cycle 7901: completion word 5a6904addc4fe98e for destination 210 out of order, expected descriptor a66902b5e6e579e8
    mutant-cases: entry-31-destination caught in stall: ERROR cycle 5129: enqueue in entry 31 connected while the flush in entry 4 is held
    mutant-cases: errinj-wait caught in secded: ERROR cycle 33846: ERRINJ arm for macro 0 still set after a write to it
    mutant-cases: group-2-gate caught in registers: ERROR cycle 7533: capture mode: enqueue to TX in 40 test-clock cycles, expected 15 capture pulses of four
    mutant-cases: alive-delay caught in core_reset: ERROR cycle 1791: configuration write ends without pslverr 71 core cycles after the core reset
    mutant-cases: entry-27-context caught in stall: ERROR cycle 8086: COUNT 3 reads 8, expected 9 to 145
    mutant-cases: entry-3-destination caught in stall: ERROR cycle 6397: unexpected connect request 03226141 to destination 401
    mutant-cases: entry-25-resolve caught in stall: ERROR cycle 7566: drain in entry 25 held behind the flush of another destination in entry 16

The entry-27 copy fails there on the dropped-event count at the end of the run. With the simulator's seeds
3 to 5, and in the netlist run, it fails in the case itself ("TX word ... for destination 334, which has no
walk due"), and with seeds 1 and 2 again on the count. The alive-delay copy also fails ``registers`` and
``secded``, which reset the core too. A copy of one case with the unmutated file passes its run, so the
loop's other branch was seen as well. The ``stall`` run passes on the RTL with the simulator's seeds 1 to 5,
and each of its four tracker copies fails with each seed.

What failed on the way
======================

The first tracker case for seed 1, 19 put a fatal error in entry 31 behind an enqueue in entry 4 and caught
our copy of the mutant, but run ``mutants-seed-1-a``, whose bench had that case (commit 3125189, built
while the next case was being written), kept the survivor. The
mutated netlist drops entry 31's dependency on entry 4 when another entry resolves to a different
destination, not at entry 31's own resolve. The copy and the case were rebuilt from the netlist's gates
(commit f71bbd4), and the other copies were checked against their gates in the same way.

Reruns
======

Run ``mutants-seed-1-b`` is ``signoff run signoff/eru.toml --only mutants --seed 1 --out build/mutants_seed_1``
at commit f71bbd4 (213 s)::

    PASS  mutants      2 of 2 items passed, 213 s
            note: survivor 21 (all): rtl/eru_tracker.sv:552: u_ctx.resolve_drop stuck at 0 in '!resolve_drop', in the logic of u_tracker.dest_key
            note: survivor 22 (all): rtl/eru_flush.sv:429: u_reset.u_core_sync.stage[1] stuck at 1 in 'fix_valid <= 1'b0;', in the logic of u_flush.fix_valid
            note: survivor 30 (all): rtl/eru_tracker.sv:315: bit 2 of 'entry_phase[i]' stuck at 1, in the logic of u_tracker.claim_select (Yosys's $memrd_v2, pin DATA, bit 2 of 3)

27 of 30 over all modules (90.0%) and 20 of 20 in control logic. Survivor 3 is caught in ``late_ack`` and 19
in ``stall``.

Run ``mutants-seed-2-b`` is the same with ``--seed 2 -j 4 --out build/mutants_seed_2``, at commit dc368b9,
whose bench is that of f71bbd4 (231 s)::

    PASS  mutants      2 of 2 items passed, 231 s
            note: survivor 2 (all): rtl/eru_chain.sv:648: 'free_count != '0' stuck at 1 in 'init_done && !free_broken && free_count != '0', in the logic of u_chain.free_available
            note: survivor 12 (all): rtl/eru_sync.sv:26: u_regs.u_apb.u_irq_sync_2.stage[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 19 (all): rtl/eru_tracker.sv:300: bit 0 of 'issue_phase | (entry_phase[i] & {3{pick[i]}})' stuck at 0, in the logic of u_tracker.issue_phase (Yosys's $or, pin Y, bit 0 of 3)

27 of 30 over all modules (90.0%, one more proved equivalent) and 100% in control logic. Survivor 4 is caught
in ``secded``, 9 and 14 in ``registers``, and 20, 23 and 27 in ``stall``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Before
     - After
     - Survivors after
   * - Seed 1, all modules
     - 25 of 30, 83.3%
     - 27 of 30, 90.0%
     - 21, 22, 30
   * - Seed 2, all modules
     - 21 of 30, 70.0%
     - 27 of 30, 90.0%
     - 2, 12, 19

Bench and coverage
==================

Run ``bench-mutants-1`` is ``signoff run signoff/eru.toml -j 4 --only bench,coverage`` at commit db02499::

    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 86 s

Lines are covered at 98.763% and branches at 99.695%. The figures that the runs print are unchanged, since the
new cases leave the ``workload`` and ``normal`` runs and the latency and core-ready measurements alone. The
twelve runs take 231,381 cycles in place of 218,467 and 5.2 s of simulation there (``stall`` 5,253 to 8,592
cycles, ``late_ack`` 3,301 to 9,418, ``secded`` 56,003 to 59,361). The gate-level runs of the bench
(``gatesim``) were not made.
