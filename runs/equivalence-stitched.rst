===================================
Equivalence of the stitched netlist
===================================

CI's flow ends with the stitched, detailed-placed netlist (``4_dpl``), and that is the netlist that CI has
to prove equal to the RTL. Until now CI proved only the floorplan-stage scan netlist, in which every flop
still hangs on the group gate of its unit. The stitch stage then moves each core flop to the group gate of
its location slice, 5,938 clock pins on the current layout, and the proof of the stitched netlist gave no
answer (run ``equivalence-stitched-0``, 19 minutes).

All runs below used the layout stages of the frozen RTL (placed worst setup slack +79.2 ps, as in
``route-5``), which ``make place`` at 4 threads rebuilt to byte-identical DEF files. Each holds what sign-off's equivalence holds, that is
``test_mode`` and ``scan_en`` at 0 and the scan flops' SE low, and takes ``scan_out`` off both designs. The
equivalence tool's job keys and its own lines for each run are in the tool notes (Tools, section
Equivalence of the stitched netlist).

Cause
=====

With ``test_mode`` at 0 all four group gates are enabled, so after the first core clock edge every flop sees
the same clock whichever gate it hangs on. Before that edge the gates' latches hold whatever they powered up
in. The checker's default claim covers that power-up too: every start of the layout netlist must act like
some start of the RTL, with the macro pins compared from the first cycle. A moved flop whose new gate powers
up open while the gate of its RTL group powers up closed takes the first edge alone, so the checker can't
pair it with the RTL's flop from power-up on. It found a relation whose step holds for every later cycle,
but not one that the power-up leads into.

We narrowed this down on a reduced case, the floorplan-stage netlist with 20 of the stitch stage's 5,938
moves applied (every 296th in order of instance name). It is proved in 10 s without the moves and gave no
answer after 834 s with them (run ``equivalence-reduced-1``). Small designs written for the diagnosis, and
not kept, showed the same split: two group gates and four flops pass with a flop moved between the gates,
and adding one macro fed by the moved flop makes the default claim fail. A synchronous reset in the small
design mends it, because the reset's clock ticks load the latches before the comparison starts.

Runs
====

Runs ``reduced-2`` to ``reduced-6`` took 3 threads each, two at a time, with budgets of 300 s to 420 s.
The others took 6 threads, with the job's usual budget of 3,600 s (600 s for the last two).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - What changed in the job
     - Result
     - Time
   * - ``equivalence-stitched-0``
     - stitched
     - nothing (the former job)
     - no answer: 11,087 registers without a partner, no relation that the power-up leads into
     - 19 min
   * - ``equivalence-reduced-1``
     - reduced
     - nothing
     - no answer: no relation that the power-up leads into
     - 834 s
   * - ``equivalence-reduced-2``
     - reduced
     - clock gates taken as enables
     - no answer at the budget
     - 288 s
   * - ``equivalence-reduced-3``
     - reduced
     - outputs unseen for the first 4 ticks
     - no answer at the budget
     - 283 s
   * - ``equivalence-reduced-4``
     - reduced
     - compared only after 4 cycles of ``rst_n`` and ``presetn`` at 0
     - no answer at the budget
     - 284 s
   * - ``equivalence-reduced-5``
     - reduced
     - as ``reduced-4``, and registers without reset chosen after it
     - no answer at the budget
     - 401 s
   * - ``equivalence-reduced-6``
     - reduced
     - search limited to moved registers
     - no answer: the moves are not of that kind
     - 17 s
   * - ``equivalence-reduced-7``
     - reduced
     - first ``clk`` tick after power-up counted as power-up
     - equivalent
     - 13 s
   * - ``equivalence-stitched-1``
     - stitched
     - as ``reduced-7``
     - equivalent
     - 13 s
   * - ``equivalence-stitched-negative-1``
     - stitched, one gate changed
     - as ``reduced-7``
     - not equivalent, as it must be
     - 2 min 9 s

Taking the clock gates as enables (``reduced-2``) did not help. In the small designs the checker still
kept the gates' latches as state under that setting. Leaving the outputs unseen for a few ticks (``reduced-3``) did not either, because the
macro pins are still compared from the first cycle. The reset (``reduced-4`` and ``reduced-5``) acts at
once, since ``rst_n`` and ``presetn`` clear their synchronizers asynchronously, so the checker counted no
clock tick in it and the latches kept their power-up value. The same reset keys on the floorplan-stage
netlist, where nothing moved, proved it in 15 s and reported that no tick was counted. One run of
``reduced-1``'s job with a 300 s budget, started by mistake, ended the same way and is not counted.

Fix
===

The fix is one setting of the job: the first ``clk`` tick after power-up counts as part of the power-up.
In that tick the layout netlist runs alone, and the RTL may then start in whatever state serves. The
reduced case passed in 13 s (``equivalence-reduced-7``), and the whole stitched netlist in 13 s on 6
threads at 1.5 GB (``equivalence-stitched-1``). The APB clock reaches its flops only through the clock
mux, so the window is counted in core clock ticks alone, which the checker reports.

What this lets off is the power-up, which sign-off's equivalence does not judge either: it compares the
final netlist register by register from matching start states and lists power-up state among what it
leaves out. In detail:

.. list-table::
   :header-rows: 1

   * - Let off
     - Why that stays within sign-off's equivalence
   * - outputs and macro inputs in the first core clock tick after power-up
     - power-up state is not judged by sign-off; the gates' latches settle in that tick
   * - a reset that ends within that tick, and a power-on reset of registers that no reset sets
     - both belong to power-up, which sign-off does not judge
   * - registers paired by behaviour rather than one to one
     - as before; sign-off also accepts renamed, merged and cloned registers
   * - glitches on clocks and resets
     - as before; sign-off does not judge glitches, and the clock-domain crossings have their own check

The stitched proof and its bad input now run in CI: ``make equivalence-stitched`` (about 15 s with the netlist
written) and ``make equivalence-stitched-negative``, which changes the gate in front of the first port
register that has a swappable gate (``u_ctx.conn_data[0]``, an OAI21 made an AOI21) and passes only when
the checker finds the copy different. The negative run on the unchanged netlist fails, as it should. The
floorplan-stage proof stays in CI, where nothing has moved yet and no setting of this kind is needed.

Run ``check-stitched-1`` is ``make check`` at commit d2bfc4f in a working copy whose synthesis and layout
were up to date, at 6 threads for equivalence and 4 for layout. All 15 steps passed in 764 s: the stitched
proof took 15 s and its bad input 101 s, so the two add about 2 minutes to CI.

What is not checked
===================

The proof says nothing about the first core clock cycle after power-up, nor about the test modes, which the
scan shift simulation covers. The negative case is a single gate on a port register's input. Its run takes
longer than the proof, about 2 minutes, since the checker searches for the difference.
