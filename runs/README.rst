====
Runs
====

``runs.csv`` holds one row per run that reached a stage worth recording: stage reached, worst setup slack
(WNS) and total negative slack (TNS) at SS in ``func`` with the flow's constraints, worst hold slack, global
route overflow, DRC count and standard-cell area. Empty fields were not measured by that run. The records
below say what each run decided. Logs are not committed; the figures are copied from the run's own reports.

Tracker depth at the first synthesis
====================================

The plan leaves ``TRACKER_DEPTH`` between 16 and 48, set to come nearest 50,000 cells at the first synthesis
of the whole block. We synthesized the block at each end and at the planned 32, at RTL commit 702d145, with
the project's synthesis script at 8 threads (``make synth TRACKER_DEPTH=N``).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (with 11 macros)
     - Logic cells
     - Registers
     - Area (um2)
     - SLVT
   * - 16
     - 35,154
     - 35,125
     - 9,707
     - 11,966
     - 1.6%
   * - 32
     - 54,923
     - 54,775
     - 13,984
     - 14,690
     - 2.4%
   * - 48
     - 81,032
     - 80,758
     - 19,599
     - 18,391
     - 3.5%

The tracker alone grows from about 9,300 cells at 16 to 23,600 at 32 and 42,500 at 48 (unit synthesis). Depth
32 comes nearest 50,000, at 10% over, so it stays as planned. The planned size in the specification needs no
correction.

First placement of the whole block
==================================

Run ``place-1`` (RTL 3a068a0, ``make place``, 8 threads, 27 s from netlist to detailed placement) gave a
worst setup slack of -54.3 ps and a total of -73.0 ps at SS, with 5% OCV, uncertainty and the scan flops in.
All failing paths started at ``cpl_ready``::

    480.0  480.0 v input external delay
     15.7  495.7 v cpl_ready (in)
    ...    four full adders of u_flush's output buffer fill count
    -54.3   slack (VIOLATED)   endpoint u_flush.buffer_fill[0][3]

The ready input entered the fill-count arithmetic of the completion buffer behind the 480 ps port budget. The
register-to-register paths met. The run showed the floorplan working at full size: core 220.5 x 138.2 um at
51.99%, 13,965 flops swapped to scan flops and stitched in 16 chains of 872 or 873.

Placement after the RTL fixes
=============================

Run ``place-2`` (RTL 9110884) placed the block from a new synthesis at 55,193 cells: core 221.94 x 138.24 um
(aspect 1.605) at 52.00%, 14,117 flops in 16 chains of 882 or 883, 6,738 clock pins re-hung to the gate of
their slice. Worst setup slack +32.5 ps, no negative slack. The worst ``clk`` path now runs inside the
tracker (``chain_issue_kind`` to ``chain_issue_desc``, +45.1 ps). The ready inputs still reach the output
buffers' fill logic in u_flush; they met here only through placement buffering, which we list as a weakness
to remove in the RTL.

Equivalence of the layout netlists
==================================

The synthesized netlist is proved equal to the RTL (``make equivalence``, about 30 s). For the layout we
wrote the netlist of each stage from its database and proved it in functional mode, with the scan flops' SE
and SI tied low, ``scan_out`` off both designs and ``test_mode`` and ``scan_en`` held at 0 (the layout
netlist job of the tool notes).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - Floorplan stage (scan flops swapped, not stitched)
     - equivalent, about 20 s
   * - Scan stage (stitched, clock pins re-hung by slice)
     - no answer after 14 min, 7,397 registers left unpaired
   * - Scan stage, with the resets named
     - stopped after 32 min with no answer

The stitch stage moves 6,738 clock pins from the group gate of their unit to the gate of their slice. Both
gates are open in functional mode, but the checker then pairs none of the moved registers. The record
Equivalence of the stitched netlist finds the cause in the gates' power-up and proves the stitched placement
netlist in 13 s, with the first core clock tick after power-up taken as power-up (run
``equivalence-stitched-1``). CI now runs that proof and its bad input beside the floorplan-stage proof.

Model checking
==============

``make model`` (4 threads, C compiled with -O2 -mcx16): the message model explored 11,622,928 states in 163 s
and the pipeline model 14,079,312 states in 150 s, both without an error or a stuck state. The three faulty
variants (waiting only for the youngest match, in both models, and the first no-candidate rule in the pipeline
model) were caught. The pipeline model's counterexample to the first no-candidate rule changed the tracker:
an enqueue now waits while the free map is empty and a candidate is still claimed.

Testbench
=========

At bench commit 79ce64a on RTL 9110884 all twelve runs pass in the sign-off bench check (16 of 16 items), and in
the simulator's four-state mode. The workload run prints ``intake_events_per_cycle`` 1.091,
``flush_descriptors_per_cycle`` 1.000 and ``enqueue_sustained_per_cycle`` 0.323. The mutant check caught 23
of 30 mutants over all modules (bar 26) and 17 of 20 in control logic (bar 14); the open item stands in
``tb/pending``.

First route to GDS and the first full sign-off run
==================================================

Run ``route-1`` took the placement of ``place-2`` through the clock trees, global and detailed routing, fill
and the GDS merge (``make gds``, 8 threads, 2 min). Global routing had no edge over capacity (the busiest
layer, M6, peaked at 87% in its busiest tile, from the pass-through bus), and detailed routing left no
violation. The flow's own extracted timing read +91.8 ps setup and +25.6 ps hold at SS, +318.4 ps and +6.3 ps
at FF.

Run ``signoff-1`` is the first whole ``signoff run`` on that database
(42 minutes, most of it in the timing audits of the test modes). Verdict FAIL, 24 checks passed. The lines that
decided the next changes::

    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  crossings    10 of 11 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_regs.u_core.epoch[1] (clk) to u_regs.u_apb.config_epoch[1] (pclk)
    FAIL  equiv        4 of 6 items passed
            fail registers: 6738 of 14140 registers' next states differ from the synthesised netlist
            fail macros: 7 of 733 macro inputs differ from the synthesised netlist: u_sweep.u_deadline.u_macro/clk, ...
    FAIL  rtl          4 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for eru

The 6,738 registers are exactly the flops whose clock pins the stitch stage moved to the gate of their slice.
With ``test_mode`` free the four gates differ in the test modes, so the layout's group assignment is a change
of function there. Sign-off compares inserted test structure in functional mode, so ``test_mode`` joined the
held inputs of ``[[inserted]]``, with the scan shift simulation covering the test modes. A rerun of equiv, rtl
and crossings alone (``build/signoff_equiv``) then passed every register of equiv and all 12 crossing items,
and left the seven macro clock pins: the tree stage had hung each macro on the nearest leaf of any group.
It now keeps each macro on the leaf nets of its own group's gate, at 42 to 84 ps behind the mean of its
registers (target 50). The epoch's return to the APB side is held data, taken only when the synchronized
alive and ready levels rise, and is listed as a qualified crossing.

.. list-table:: ``signoff-1`` figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / FF
     - +100.9 / +312.6 ps
   * - Setup slack, shift and capture SS / FF
     - +207.0 / +438.9 ps
   * - Hold slack, func SS / FF, shift FF
     - +25.1 / +6.0 / +6.0 ps
   * - Clock skew, latency, clock-pin slew
     - 27.9 ps, 278 ps, 32.1 ps
   * - Power on the workload run (TT)
     - 62.5 mW, of which 29.4 mW in the macros by their Liberty alone
   * - Static IR drop (worst rail, VSS)
     - 1.96% (13.7 mV)
   * - Router violations, DRC violations
     - 0, 0
   * - Placed cells, utilization
     - 68,077, 56.4%
   * - Coverage, lines and branches
     - 98.4%, 99.2%
   * - Mutants
     - 86.7% over all modules, 85% in control logic

The IR figure of ``signoff-1`` leaves out the 3.5 mW per accessed SRAM that the specification asks for in the
flush storm; ``[power] macro_mw`` now adds it.

Second full sign-off run
========================

Run ``route-2`` rebuilt the clock trees and routing of the same placement with each macro kept on its own
group gate (2 min, no overflow, no router violation; flow timing +107.5 ps setup and +26.1 ps hold at SS,
+316.1 ps and +5.7 ps at FF). Run ``signoff-2`` is the whole ``signoff run --record`` on it, with
``test_mode`` held in ``[[inserted]]``, the epoch crossing listed and the SRAMs counted at 3.5 mW each in the
flush storm::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 37 of 43904 compare points rest on 20000 random cycles
    PASS  crossings    12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: fails from seed1, seed3: BENCH FAIL: 2 check(s) failed,
                 first: completion handshake during core reset
    SIGNOFF FAIL eru (not signed off): 27 passed; failed: gatesim

Its figures: setup slack +118.3 ps (func SS), hold slack +5.5 ps (func FF), power 100.8 mW on the workload
run, 67,568 placed cells at 56.2%, clock skew 24.9 ps, mutants 90% and 85%. The run was recorded
(``runs/signoff.csv``).

The static drop with the SRAM power added is 1.84% on VDD and 1.99% on VSS, against 2.4%. The SRAMs' 3.5 mW
comes on top of what their Liberty already gives them (29.4 mW for the eleven), so the figure is pessimistic;
it is an estimate in any case, since the fakeram views are typical only.

Every run of the bench fails on the final netlist from two of the three random starts, and passes on the
synthesized netlist and from all ones. At the second edge of the core reset ``cpl_valid`` and ``tx_valid``
are still high. The same runs passed in ``signoff-1``, whose final netlist differs only in the macros' clock
nets, so the random start decides it. Our reading of the cause: the port flops were cleared only by an edge,
and a flop behind a group gate whose clock-gate latch powers up closed misses the first edge, so its valid
can stay high into the second edge of the reset. The readies were already masked by the asynchronously
asserted reset; the valids of the completion, TX and connect streams now are too (RTL commit 23b96e7).

With that change (``route-3``: the same flow on a new synthesis of 54,937 cells, flow timing +95.0 ps setup
and +20.9 ps hold at SS, +301.1 ps and +6.2 ps at FF), the gate-level check alone passed all 24 items,
synthesized and final netlist from three random starts and from all ones (``signoff run --only gatesim`` on
the ``route-3`` database). The other checks have not been run on ``route-3``.

Third full sign-off run
=======================

Run ``route-4`` is ``make gds`` at commit d2163cb (RTL 23b96e7, the same netlist and flow as ``route-3``),
rebuilt into the main build folder in 2 min 50 s at 8 threads. Its flow figures equal those of ``route-3``:
no global-route edge over capacity before or after repair, 0 router violations, +95.0 ps setup and +20.9 ps
hold at SS, +301.1 ps and +6.2 ps at FF, every row filled.

Run ``signoff-3`` is the whole ``signoff run --record`` on it (``-j 10``, 37 minutes, about 27 GB). Verdict
SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record not applicable::

    PASS  slack        72 of 72 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       42 of 42 items passed
    SIGNOFF PASS eru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ``signoff-3`` worst slack by mode and corner (ps); every total negative slack is 0
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +105.6
     - +248.3
     - +304.8
     - +21.0
     - +10.6
     - +4.9
   * - shift
     - +231.2
     - +369.6
     - +447.1
     - +21.0
     - +10.6
     - +6.0
   * - capture
     - +231.2
     - +369.6
     - +447.1
     - +21.0
     - +10.6
     - +4.9

The worst setup path in ``func`` at SS runs inside the tracker (``u_intake.event_data[85]`` to
``u_tracker.entry_ready[22]``). At TT and FF, and in the test modes, the worst setup path starts at
``cpl_ready`` or ``tx_ready`` and ends in u_flush's buffer fill count, the port path that we list as a
weakness. The worst hold path is the context SRAM's chip enable at FF (+4.9 ps).

.. list-table:: ``signoff-3`` other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, placed cells, utilization
     - 54,926, 67,013 (fill, taps and buffers included), 56.0%
   * - Die and core
     - 221.832 x 138.24 um = 30,666 um2
   * - Router violations, opens, shorts, DRC markers judged
     - 0, 0 of 68,889 nets, 0, 0
   * - LVS
     - pass, 1,583 ports on their nets, no open or short (the kit has no device-level deck)
   * - Clock latency, skew, clock-pin slew, port skew
     - 232 ps, 23.2 ps, 34.7 ps, 12.6 ps (limit 53.3 ps)
   * - Power on the workload run (TT), of it in the macros
     - 100.7 mW, 67.9 mW (with 3.5 mW per SRAM added)
   * - Static IR drop, flush storm
     - VDD 1.56%, VSS 2.02% (14.2 mV), limit 2.4%
   * - Coverage, lines and branches
     - 98.4%, 99.2%
   * - Mutants
     - 27 of 30 over all modules, 17 of 20 in control logic

The mutant check passes its bars with six survivors (three in each draw), which the bench does not yet catch.
They are listed in the specification under Verification.

Static IR drop with the bump arrays shifted
===========================================

``signoff run signoff/eru.toml -D bumps=flow/eru_power_sources_shifted.toml --only power,ir`` (the configuration
of commit d75b4db, run from an identical working copy) on the
``route-4`` database (``build/signoff_ir_shifted``, 15 minutes) fed VDD at 130 and VSS at 168 points of the
shifted arrays. The flush storm's drop is 1.83% on VDD (12.8 mV, at ``u_chain.u_state_b0``) and 1.97% on VSS
(13.8 mV), against 2.4%. With the planned arrays (``signoff-3``) it is 1.56% and 2.02%.

Shift workload IR drop
======================

Run ``ir-shift-1`` is ``make ir-shift`` on the ``route-4`` database (1 minute). The gate-level simulation of
the final netlist fills every chain with random data for 900 frames and dumps the next 100 frames (400 test
clock cycles at 800 MHz). Every one of 280,293 pins took its activity from the dump. At TT with the routed
parasitics the shift workload draws 25.7 mW, of which 10.3 mW in the idle SRAMs' clock pins by their Liberty
(0.94 mW each, more than the 0.3 mW the plan allows an idle SRAM), 8.3 mW in the flops and 2.5 mW in the
clock tree.

::

    case       net     pins  drop mV  drop %  x1.25 %  worst pin
    planned    VDD   171623     4.11   0.587    0.733  u_chain.u_state_b1.u_macro at (201.4570, 21.1680)
    planned    VSS   171623     4.20   0.600    0.750  PHY_EDGE_ROW_511_2_Right_479 at (124.6320, 138.2400)
    shifted    VDD   171623     4.58   0.654    0.817  u_sweep.u_deadline.u_macro at (19.3000, 21.1680)
    shifted    VSS   171623     4.12   0.589    0.736  _066728_ at (26.9190, 0.0000)
    ir_shift: PASS

The drop at 1.25 times the workload's power is the solved drop scaled by 1.25, since the static solution is
linear in the cell currents; it was not solved separately. The layer resistances are the flow's (the
platform's values, with M8 and M9 from the extraction rules), which may differ slightly from those sign-off
uses. Glitches are not counted, since the simulation has no cell delays. ``make ir-shift-negative`` shows that
the judgement fails a pin 10% below the supply and a pin without simulated activity.

Own checks on the final layout
==============================

On the ``route-4`` database, at commit 1b3156b and later:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make group-skew`` (SS / FF, limit 80 ps)
     - groups 0 to 3: 15.9 / 15.2, 9.0 / 9.2, 19.3 / 15.4, 21.7 / 18.4 ps; the 1 ps negative case is rejected
   * - ``make final-floorplan``
     - 11 checks pass: macro orientation and channels, pin sides, pass-through heights, routing layers M2 to
       M7, 16 chains with four per group and a length spread of 1
   * - ``make final-vt``
     - SLVT 2.68% of the 67,013 logic cells (2.39% of all 171,612 cells with fill and taps), limit 35%
   * - ``make final-scan-shift``
     - pass: 14,117 flops captured, 42,395 bits compared at ``scan_out`` over shift, capture and shift
   * - ``make four-state``
     - pass: 2,849 core and 300 APB clock edges, no control output unknown after either reset

The scan shift check had never elaborated on the final netlist: clock tree repair had resized four clock
gates to ICGx3 and ICGx5 SLVT cells, for which the bench had no model. The models of every size were added
(commit 1b3156b). The SLVT share was counted over all cells, so fill and taps (61% of the final cells) hid a
part of it; the check now judges the share of logic cells.

Sign-off from a clean checkout
==============================

Run ``signoff-4`` is ``make signoff`` in a fresh clone of commit 42f32f5 with an empty build folder and a
bare environment (36.5 minutes in all: synthesis to GDS, the whole sign-off command, then the project's own
scripts). The sign-off figures equal those of ``signoff-3`` to the last digit, so the flow repeats exactly at
its pinned thread counts::

    SIGNOFF PASS eru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: PASS group-skew
    signoff: PASS group-skew-negative
    signoff: PASS final-floorplan
    signoff: PASS final-vt
    signoff: PASS final-scan-shift
    signoff: PASS four-state
    signoff: PASS ir-shift
    signoff: PASS ir-shift-negative
    signoff: verdict PASS, 0 own scripts failed

The lock check is not applicable in the clone, because the specification's locked copy lies outside it.

Surviving mutants and error injection
=====================================

The mutant check of ``signoff-3`` left six survivors. Bench commit f4ae1a0 added three checks, and the same
draw then gave 28 of 30 over all modules and 19 of 20 in control logic (``signoff run --only bench,mutants``).
The other three change no value at the ports. The specification lists them with the reason.

While writing the check for mutant 109 we found that an ERRINJ write with the arm bit clear did not reach the
units. The register's arm bit then read 0 while the old injection still flipped the next word written to its
macro, which the interface's rule (a write replaces an armed injection) forbids. RTL commit 5ef5931 loads
both units at every ERRINJ write, with the arm bit beside the fields, and the interface now states both cases.
Bench commit 4dcddbe checks a cancelling write and a re-arm on another macro. The RTL before the fix fails the
``secded`` run::

    ERROR cycle 30778: COUNT 8 reads 1, expected 0 to 0
    BENCH FAIL: 6 check(s) failed, first: COUNT 8 reads 1, expected 0 to 0

This is the last RTL change, made after the freeze was first declared, with this finding as its reason.
Synthesis of the changed RTL gave 55,578 cells (54,926 before, one register more). The change itself is a
few gates, and the rest is synthesis taking another path through the same logic (for example 451 fewer
OA332 cells and more of other kinds). The outline grows to 222.318 x 138.24 um.

Sign-off of the frozen RTL
==========================

Run ``route-5`` is the layout of the frozen RTL (``make gds`` at commit 5ef5931, 2 min 5 s at 8 threads):
55,578 netlist cells, core 222.318 x 138.24 um at 52.00%, placed setup slack +79.2 ps at SS, no global-route
edge over capacity before or after repair (busiest tiles M4 63%, M3 52%), 0 router violations, every row
filled. The flow's own extracted timing reads +89.6 ps setup and +22.1 ps hold at SS, +319.8 ps and +6.2 ps at
FF.

Run ``signoff-5`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit 4dcddbe on it (35 minutes in all, the
layout being up to date)::

    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS eru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: PASS group-skew
    signoff: PASS group-skew-negative
    signoff: PASS final-floorplan
    signoff: PASS final-vt
    signoff: PASS final-scan-shift
    signoff: PASS four-state
    signoff: PASS ir-shift
    signoff: PASS ir-shift-negative
    signoff: verdict PASS, 0 own scripts failed

.. list-table:: ``signoff-5`` worst slack by mode and corner (ps); every total negative slack is 0
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +107.9
     - +254.1
     - +320.0
     - +23.0
     - +13.6
     - +6.1
   * - shift
     - +220.7
     - +366.6
     - +447.2
     - +23.0
     - +13.4
     - +5.9
   * - capture
     - +220.7
     - +366.6
     - +447.2
     - +23.0
     - +13.4
     - +5.9

.. list-table:: ``signoff-5`` and the own scripts on its layout
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-5``
   * - Cells after synthesis, placed cells
     - 54,926, 67,013
     - 55,578, 67,061
   * - Die = core, utilization final
     - 221.832 x 138.24 um, 56.0%
     - 222.318 x 138.24 um, 55.9% (own script 55.49%, taps left out)
   * - Worst setup, worst hold
     - +105.6 ps, +4.9 ps
     - +107.9 ps (func SS), +5.9 ps (shift and capture FF)
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (68,935 nets, no open or short)
   * - Clock latency, skew, clock-pin slew, port skew
     - 232, 23.2, 34.7, 12.6 ps
     - 261, 26.0, 49.3, 13.5 ps
   * - Skew within shift groups 0 to 3, SS / FF
     - 15.9 / 15.2, 9.0 / 9.2, 19.3 / 15.4, 21.7 / 18.4 ps
     - 17.6 / 18.8, 8.8 / 8.7, 23.0 / 12.3, 25.7 / 17.7 ps
   * - Flush storm power, IR drop
     - 100.7 mW, VDD 1.56% VSS 2.02%
     - 100.4 mW, VDD 1.95% VSS 1.82%
   * - Shift workload power, IR drop planned / shifted bumps
     - 25.7 mW, 0.60% / 0.65%
     - 25.6 mW, 0.59% / 0.66% (0.74% / 0.83% at 1.25 times)
   * - SLVT share of logic cells
     - 2.68%
     - 2.22%
   * - Coverage, lines and branches
     - 98.4%, 99.2%
     - 98.7%, 99.7%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20

The three survivors are those the specification lists. The scan shift check captured 14,118 flops and
compared 42,394 bits at ``scan_out``, 34 of them unknown as predicted.

The flush storm with both bump arrays shifted by half a pitch (run ``ir-shifted-2``, ``--only power,ir`` with
``-D bumps=flow/eru_power_sources_shifted.toml`` on the ``route-5`` layout) drops 2.18% on VDD (15.2 mV, at a
pass-through flop in the south-west corner) and 1.86% on VSS, against 2.4%. The planned arrays give 1.95% and
1.82%. In both runs the worst VDD pin is the same flop. The shifted VDD array has 130 feed points against 156
planned. Why this costs 0.23 points there is analysed in the run record Static IR drop of the storms,
with the storms that now set the power window and the alignments of the bump arrays.

Fixed outline and the early check of the placed design
======================================================

Since the freeze the floorplan stage takes the outline as fixed figures, 4,117 sites by 512 rows
(222.318 x 138.24 um), and stops when the netlist's starting utilization in it is more than one point from
52%. On the frozen netlist it reports 52.00% and writes the same floorplan as before, so no later stage ran
again (``make place``, 14 s). With the netlist of the ``TRACKER_DEPTH`` 16 trial synthesis (35,143 cells) the
stage stops, as it should::

    floorplan: core (frozen)                      222.318 x 138.240 um = 30733.2 um2, aspect 1.608
    floorplan: utilization (frozen)               41.69%
    floorplan: ERROR the netlist fills 41.69% of the frozen outline, more than one point from 52%; derive a new outline

Run ``early-placed-1`` is CI's ``make signoff-placed`` on the same placement (2 min 48 s). It covers review row
R5: every mode is read and none has an unconstrained endpoint, an input or output without a delay, an
unclocked register or an exception that matches nothing::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  26 of 26 items passed, 165 s
    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  sdc          30 of 30 items passed, 167 s
    figures: timed_endpoints=89124 exceptions=18 excepted_endpoints=450 max_delays_ns=1

The two one-cycle paths on the routed block
===========================================

Run ``loops-1`` (``make report-loops`` on layout ``route-5``, the layout's own extraction, functional
constraints, one corner a session) reports the worst chain walk and tracker check paths::

    report_loops: SS chain walk slack 194.0 ps, u_chain.u_desc_b0_hi.u_macro/rd_out[0] -> u_chain.u_desc_b1_hi.u_macro/addr_in[2]
    report_loops: SS tracker check slack 303.2 ps, u_tracker.free_index[0]$_SDFF_PP0_/QN -> u_tracker.dest_dep[3][3]$_SDFF_PP0_/D
    report_loops: FF chain walk slack 452.3 ps, u_chain.u_desc_b0_hi.u_macro/rd_out[0] -> u_chain.u_desc_b1_hi.u_macro/addr_in[2]
    report_loops: FF tracker check slack 624.7 ps, u_intake.event_valid$_SDFF_PP0_/QN -> u_tracker.dest_dep[2][21]$_SDFF_PP0_/D

The walk's six hold buffers on the next read's address (222 ps) take more than the budget's 160 ps, and the
walk still keeps 194 ps at SS. Both paths rest on the typical-only SRAM view and are estimates.

Sign-off of the closure work
============================

Run ``signoff-6`` was ``make signoff SIGNOFF_FLAGS=--record`` at commit adee33e, with both RTL changes of this
round (the walk's end at the port, review row B2, and the ERRINJ crossing, row B4), the new bench cases and the
storm over all 512 destinations as the power window. A first start at 4d02cdc was stopped when its crossings
check named two entries that the ERRINJ change had made stale (the load now crosses into ``errinj_wait``, and
``errinj_armed`` is set from the core's own registers), which adee33e corrected. ``signoff-6`` then failed one
check::

    FAIL  ir           1 of 2 items passed, 666 s
            fail drop/VSS: 3.7434 % (at most 2.4), 26.2 mV at u_chain_u_desc_b0_hi_u_macro_clock_delay7169 (125.118, 138.24)

The 37 pins over 16 mV all lay in the top row of the channel between the two north descriptor macros of bank 0.
The top row's outer VSS rail lies on the die edge, and the M5 straps there end at the last rail inside it
(137.70 um): no via can land on a rail that the die edge cuts, so that rail segment was fed only along M1 and
M2. The layout of ``route-5`` had the same rails, but no clock buffer in that row. We stopped the run during its
clock audits, since every later layout differs.

The fix keeps logic out of the top and bottom rows until fill (flow/taps.tcl places blockages between the taps
and end caps of both rows, and flow/stage_fill.tcl removes them before filling). Sign-off's power and IR alone
on that layout (run ``ir-edge-1``) read VDD 1.63% and VSS 2.02%, with both bump arrays shifted by half a pitch
1.85% and 1.83% (``ir-edge-2``), and with them moved 18.75 um east and north, the worst place of the sweep on
``route-5``, VDD 2.34% and VSS 1.96% (``ir-align-5``). The place that was just over the limit there, 12.5 um
on both axes, reads VDD 1.96% and VSS 2.13% (``ir-align-6``). The worst VDD pin of the storm is no longer the south-west
pass-through flop, which now sits one row up.

Run ``signoff-7`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit 9f0f025 (41 min, most of it in the clock
and constraint audits of the test modes)::

    SIGNOFF PASS eru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: PASS group-skew
    signoff: PASS group-skew-negative
    signoff: PASS final-floorplan
    signoff: PASS final-vt
    signoff: PASS final-scan-shift
    signoff: PASS four-state
    signoff: PASS ir-shift
    signoff: PASS ir-shift-negative
    signoff: verdict PASS, 0 own scripts failed

.. list-table:: ``signoff-5`` against ``signoff-7``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-5`` (4dcddbe)
     - ``signoff-7`` (9f0f025)
   * - Cells after synthesis, placed
     - 55,578, 67,061
     - 55,990, 68,332
   * - Die = core, utilization at the floorplan, final
     - 222.318 x 138.24 um, 52.00%, 55.9%
     - 222.318 x 138.24 um (goal met), 52.19%, 56.4%
   * - Worst setup: func SS, shift and capture SS
     - +107.9 ps, +220.7 ps
     - +114.0 ps, +239.2 ps
   * - Worst hold: func FF, shift and capture FF
     - +6.1 ps, +5.9 ps
     - +6.6 ps, +6.6 ps
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (70,204 signal nets)
   * - Clock latency, skew at the registers
     - 261, 26.0 ps
     - 245, 23.1 ps
   * - Skew within shift groups 0 to 3, SS / FF
     - 17.6 / 18.8, 8.8 / 8.7, 23.0 / 12.3, 25.7 / 17.7 ps
     - 13.5 / 13.2, 8.3 / 9.4, 17.3 / 12.3, 11.4 / 9.3 ps
   * - Storm power (window), IR drop VDD and VSS
     - 100.4 mW (whole workload run), 1.95%, 1.82%
     - 102.9 mW (storm over 512), 1.63%, 2.02%
   * - Shift workload, worst drop planned / shifted bumps
     - 0.59% / 0.66% (SRAMs by Liberty only)
     - 0.76% / 0.85% (idle SRAMs at 0.3 mW more)
   * - SLVT share of logic cells
     - 2.22%
     - 2.19%
   * - Coverage, lines and branches
     - 98.7%, 99.7%
     - 98.8%, 99.7%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Bench cycles of the workload run, longest run
     - 6,435, 33,292
     - 23,377, 56,003

The scan shift check captured 14,243 flops and compared 42,781 bits at ``scan_out``, 68 of them unknown as
predicted. The mutants that survive are the three the specification lists. A fourth survivor of an earlier
function check on this RTL, the disarming load of an ERRINJ write made an arming one, is caught by the
``secded`` run's cancel sweep since commit be9471a.

Release run
===========

Run ``release-1`` is the release 1.0 run: a clean clone of commit c3eebf0 with an empty build folder and a bare
environment (an empty ``HOME``, only ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``QT_QPA_PLATFORM`` and
``TMPDIR`` set), then ``make signoff SIGNOFF_FLAGS=--release`` (47 min 23 s from RTL to the last own script,
beside a CI run), then ``make -j2 handoff handoff-check HANDOFF_RUN=release-1``. The clone sat beside the
specification's lock, so the lock check compared it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS eru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: verdict PASS, 0 own scripts failed

The release bars passed. The one row of ``signoff/pending``, ``handoff-model``, is a project row under a key of
its own and stands as open in the README. All 169 figures of the report equal those of ``signoff-7`` to the
last digit, and the record check found the 32 recorded ones within 2% of ``runs/signoff.csv``. The rtl check
noted that 37 of its 44,282 compare points, write data pins of one context macro, rest on 20,000 random cycles
rather than a full proof.

The hand-off of the release run (``make -j2 handoff handoff-check HANDOFF_RUN=release-1``, 7 min) built every
view and passed every check of the abstract, each negative rejecting its damaged view::

    check_model: SS setup: 1543 ports compared, largest difference +1.29 ps at dma_data[402]
    check_model: SS hold: 1543 ports compared, largest difference -1.38 ps at tx_data[52]
    check_model: FF setup: 1543 ports compared, largest difference +0.69 ps at dma_data[95]
    check_model: FF hold: 1543 ports compared, largest difference -1.01 ps at dma_data[421]
    check_abstract: PASS (1581 signal pins)
    check_sdc: func FF: setup +306.831 ps (sign-off +308.209, -1.378), hold +6.624 ps (sign-off +6.624, +0.000)
    check_sdc: PASS (6 read-backs, tolerance 5 ps)
    handoff-check: failed: none

The timing model's miss of ``handoff-1`` at ``conn_ready`` (10.8 ps at SS on ``route-5``) does not occur on
the final layout, where every compared port agrees within 1.38 ps, so its pending row is gone. Nothing is left
in ``signoff/pending``.

Release 1.1 sign-off
====================

Run ``signoff-8`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit 29e2d68 on layout ``route-6``, release 1.0's
netlist laid out again with release 1.1's grid and constraints (66 min, beside other runs; the configuration
then had ``patience = 2``, now 3). ``make signoff`` first rebuilt release 1.0's layout as the frozen start::

    release-1.0-start: PASS build/release_1_0/8_final.def equals release 1.0's routed DEF (md5 b02b2b36d0cedfef3a041b3f2623adb3)
    PASS  frozen       4 of 4 items passed, 290 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS eru: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: PASS group-skew
    signoff: PASS group-skew-negative
    signoff: PASS final-floorplan
    signoff: PASS final-vt
    signoff: PASS final-scan-shift
    signoff: PASS four-state
    signoff: PASS ir-shift
    signoff: PASS ir-shift-negative
    signoff: verdict PASS, 0 own scripts failed

The frozen check found no change to the pins, their order, the outline or the M9 shapes (``layer/M9``), and
the outline goal held at 30,733 um2. The shift figures below are from ``make ir-shift``, which now solves the
grid in sign-off's solver model (Fulgurite-ERU run record of the IR solvers). The worst alignments are those of
the sweep (Fulgurite-ERU IR results, Bump alignment).

.. list-table:: ``signoff-7`` (release 1.0) against ``signoff-8`` (release 1.1)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-7`` (9f0f025)
     - ``signoff-8`` (29e2d68)
   * - Setup, func SS / TT / FF
     - +114.0 / +240.4 / +308.2 ps
     - +96.5 / +243.1 / +305.6 ps
   * - Setup, shift and capture SS / TT / FF
     - +239.2 / +372.8 / +443.1 ps
     - +220.7 / +361.6 / +432.1 ps
   * - Hold, func SS / TT / FF
     - +24.7 / +12.9 / +6.6 ps
     - +20.6 / +10.7 / +6.0 ps
   * - Hold, shift and capture SS / TT / FF
     - +22.9 / +12.2 / +6.6 ps
     - +20.6 / +10.7 / +6.0 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Routing check, DRC (default draw of 65 windows), LVS
     - 0 violations, pass, pass
     - 0 violations, pass, pass (69,864 signal nets)
   * - Skew within shift groups 0 to 3, SS / FF
     - 13.5 / 13.2, 8.3 / 9.4, 17.3 / 12.3, 11.4 / 9.3 ps
     - 12.9 / 12.8, 6.2 / 7.0, 26.3 / 17.8, 18.7 / 15.6 ps
   * - Placed cells, utilization
     - 68,332, 56.4%
     - 67,992, 56.2%
   * - Storm over 512 destinations: power, drop at the planned place VDD / VSS
     - 102.9 mW, 1.63% / 2.02%
     - 103.0 mW, 1.16% / 1.63%
   * - Storm, worst alignment VDD / VSS
     - 2.47% / 2.38% (``ir-sweep-check-1``)
     - 2.33% / 2.12% (sweep, sign-off's solver model)
   * - Shift workload: power, drop at the planned place VDD / VSS
     - 28.9 mW, 0.76% / 0.55% (the layout tool's solver)
     - 29.2 mW, 0.31% / 0.40%
   * - Shift workload, worst alignment
     - 0.99% (``ir-sweep-1``, the layout tool's solver)
     - see the sweep
   * - Mutants (default draw), coverage
     - 28 of 30, 19 of 20; 98.8%, 99.7%
     - 28 of 30, 19 of 20; 98.8%, 99.7%

Setup at SS lost 17.5 ps in the functional mode and 18.5 ps in the test modes. The worst functional path is
now the context store's write data, from ``u_ctx.write_word_data[48]`` through five hold buffers and the check-bit
encoder's full adders to ``wd_in[63]`` of ``u_ctx.u_mem_b0_hi``, where release 1.0's was the tracker check. The
layout moved 66,367 of its cells (sign-off's frozen figures), and the loss was not traced further. Skew in group
2 rose from 17.3 to 26.3 ps at SS, within the limit of 80 ps.

Release 1.0 as the frozen start
===============================

The chip integrator has placed release 1.0's abstract, so later layouts must keep its pins and outline. Sign-off
compares a final layout with a start layout for that, and the start must come from committed files. ``make
release-1.0-start`` exports commit c3eebf0 with ``git archive`` into ``build/release_1_0/src``, runs that
commit's own ``make gds`` there with a build folder inside the export, and copies the routed DEF and database
to ``build/release_1_0``. The target fails unless the DEF's md5 is the release run's.

Run ``start-1`` was a fresh clone of commit f08250e with a bare environment (an empty ``HOME``, only
``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set), then ``make release-1.0-start``, which took 4 min 8 s
from the export to the GDS on a busy machine. Its routed DEF and database equal those of ``release-1`` byte for
byte. An earlier rebuild in the working tree gave a GDS that differs from the release run's only in the dates
of its library and cell headers::

    release-1.0-start: PASS build/release_1_0/8_final.def equals release 1.0's routed DEF (md5 b02b2b36d0cedfef3a041b3f2623adb3)

Given a wrong expected md5, the same target printed a FAIL line with both digests and stopped.

The pin stage used to derive the pins from the macro places, which moved the north pins 0.432 um after a
netlist change. It now places every signal pin from ``flow/pins.tsv``, a table that ``make pin-table`` writes
from the start's DEF with ``scripts/pin_table.py``. Written from the rebuilt DEF and from the release run's own,
the table is the same. Run ``pins-1`` (the flow of commit 96d1f1b) rebuilt the block with ``make gds`` in
3 min 42 s from the same netlist as the release. The pin stage reported ``pins: 1581 placed from
flow/pins.tsv, each equal to its row``, and the routed DEF again has md5 b02b2b36d0cedfef3a041b3f2623adb3, so
its pins, pin order and die equal release 1.0's. A table written from that DEF equals ``flow/pins.tsv`` below
its first line.

.. list-table::
   :header-rows: 1

   * - Check on ``pins-1``, at commit f08250e
     - Result
   * - ``check-floorplan``, new item ``pin_table``
     - PASS, 1581 pins equal to their rows
   * - ``check-floorplan-negative``
     - ``pin_table`` FAILs on ``rxp_valid`` moved to the north edge
   * - ``pins-negative``
     - the pin stage stops on a table without ``host_valid`` and ``tx_valid`` that names ``tx_valid_spare``
   * - ``handoff-check-pins``
     - PASS, 1581 signal pins of ``eru.lef`` equal to the table, 0 differences
   * - ``handoff-check-pins-negative``
     - FAIL on ``host_valid`` moved 0.048 um east, the one difference found

The abstract of ``pins-1`` (``make build/handoff/eru.lef``) has the same md5 as that of ``release-1``. Only
the abstract was built, so the rest of ``handoff-check`` was not run on it. Sign-off's frozen check was not run
on these layouts.

Integration tables from the release run
=======================================

The integration notes quoted tables from three sources: ``signoff-5`` on ``route-5`` (insertion delay, port
slack, clock table, layer use), the DEF of ``route-5`` (pass-through and south pins) and ``signoff-7`` with the
runs it names (north pins, chains, power, drop, mean arrival). None of them had a generator. ``make
integration-tables`` now writes every figure table from one sign-off run folder, and ``make handoff-changes``
writes the comparison of two releases' views.

Run ``tables-1`` is ``make -j2 integration-tables`` on the release run's folder (``RUN_NAME=release-1``, the
run that reproduced ``signoff-7`` figure for figure), six OpenROAD sessions at 2 threads, 7 to 10 minutes a
pair. Each session reads the run's database, its SPEF of the corner and the mode's constraints, after a check
that the three mode files equal those the run read. All 36 figures that the generator holds against the run's
report agree to the printed 0.001 ps, for example::

    integration_tables: worst setup func SS: 114.017 ps, the run's 114.017 ps, agrees
    integration_tables: mean arrival clk func FF: 142.329 ps, the run's 142.329 ps, agrees
    integration_tables: mean arrival scan_g2 shift SS: 244.870 ps, the run's 244.870 ps, agrees

With the FF sessions given as SS (``make integration-tables-negative``) it stops::

    integration_tables: 4 figures differ from the run's by more than 0.5 ps: worst setup func SS, worst hold func SS, mean arrival clk func SS, mean arrival pclk func SS

Against the figures that the notes took from ``signoff-7`` and its runs:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Notes before
     - ``tables-1``
   * - North pins, first and last of each row
     - as in the table
     - equal in every row
   * - North pitch, controls and scan 12 to 15
     - 1.03 and 0.336 um
     - 1.024 and 0.329 um, the mean of each row
   * - Scan chains, lengths, parity, pin x
     - 3 of 891 inverted, 13 of 890
     - equal
   * - Mean arrival ``clk`` and ``pclk``, SS and FF
     - 242.1, 142.3, 119.5, 69.2 ps
     - equal
   * - Skew in shift groups 0 to 3 at SS
     - 13.5, 8.3, 17.3, 11.4 ps
     - 13.9, 8.8, 17.6, 11.6 ps
   * - Skew in shift groups 0 to 3 at FF
     - 13.2, 9.4, 12.3, 9.3 ps
     - 13.4, 9.6, 12.7, 9.7 ps
   * - Storm power, SRAMs, leakage
     - 102.9, 68.0, 1.5 mW
     - equal
   * - Shift workload power
     - 28.9 mW (``ir-shift-3``)
     - 29.2 mW
   * - Storm drop VSS, shift drop VDD planned and shifted
     - 2.02%, 0.76%, 0.85%
     - equal

Three differences have a cause. The north pitches of the notes were nominal steps, and the tables give the
mean. The group skew of the notes comes from the project's own group skew check, which times the layout in the
layout tool with that tool's extraction and sets the group clocks' source latency itself, where the tables use
sign-off's SPEF in OpenROAD. The spread moves by 0.2 to 0.5 ps between the two, which we did not trace further.
The shift power of the notes was that of ``ir-shift-3`` on ``route-5``, while the release run's own shift
workload on the final layout reads 29.21 mW. Its drops equal the notes', which already came from that run.

The tables that came from ``signoff-5`` and ``route-5`` change as the layout did: 14,095 registers on ``clk``
and 167 on ``pclk`` (14,262 in all, the run's register count) against 13,971 and 166, group clocks with 3,563,
3,560, 3,560 and 3,562 registers, and new worst port slacks, for example +116.2 ps setup at ``cpl_ready`` where
``signoff-5`` read +133.7 ps. The tables also list 27 inputs that reach no register (``apb_paddr[1:0]``,
``apb_pwdata[31:17]`` and ``tev_data[9:0]``, which the RTL leaves unused) and, in functional mode, five scan
pins of group 3 whose only paths cross to ``pclk`` under a delay bound. The M4 pass-through pins are 4 or 5
tracks apart, not 5 as the notes said.

Run ``changes-1`` is ``make handoff-changes`` with release 1.0's views on both sides: the abstract is identical,
and every one of the 6,202 timing tables at each corner changes by 0.00 ps. ``make handoff-changes-negative``
finds ``host_valid`` moved one track in the abstract and the 20 ps longer ``host_valid`` setup and ``tx_valid``
clock-to-output at SS, and fails. Compared with the older view set in the main build folder, written on
20 December from an earlier layout, the script finds 249 north pins moved east on M5, supply pins drawn with
2,287 shapes where the release has 88, other obstructions, and timing arcs up to 223.8 ps apart at SS, and
fails as it should. That comparison was not analysed further.

Not checked: the constraint files that the mode files source are not in the run's list of inputs, so the check
of the constraints covers the three mode files alone. A change in a sourced file shows only where it moves the
worst slacks or the mean arrivals. The pin and layer tables are read from the DEF and not compared with the
abstract, which ``handoff-check`` does.

Integration tables and hand-off changes of release 1.1
======================================================

Run ``tables-2`` wrote the integration tables from sign-off run ``signoff-8``, release 1.1's grid, which gave
SIGNOFF PASS. Its six timing sessions were started while the run was still in its clock audits, by hand with
the commands of ``flow/integration.mk`` and a copy of the constraints that the run read, and ``make
integration-tables`` then took them with ``-o`` on the run's report, so it did not time them again. The
constraint check passed, and all 36 checked figures equal the run's to the printed 0.001 ps. Pins, chains and
register counts are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tables-1`` (``release-1``)
     - ``tables-2`` (``signoff-8``)
   * - Mean ``clk`` arrival, SS and FF
     - 242.1, 142.3 ps
     - 232.5, 136.9 ps
   * - Worst functional port setup, SS
     - +116.2 ps at ``cpl_ready``
     - +124.1 ps at ``cpl_ready``
   * - Worst functional port hold, FF
     - +10.0 ps at ``rxp_data[165]``
     - +7.3 ps at ``rxp_data[460]``
   * - Skew in shift groups 0 to 3 at SS
     - 13.9, 8.8, 17.6, 11.6 ps
     - 13.2, 6.4, 24.9, 17.6 ps
   * - M6 supply straps per rail
     - 11
     - 12
   * - Storm drop VDD, VSS (planned bumps)
     - 1.63%, 2.02%
     - 1.16%, 1.63%
   * - Shift drop, worst of both rails and both bump places
     - 0.85%
     - 0.40%

Run ``changes-2`` is ``make handoff-changes`` with release 1.0's views against those that ``make handoff`` wrote
from ``signoff-8``. The abstract is identical, and every timing arc of one view has its match in the other.
The models moved far more than the grid alone would suggest, because the block was placed and routed again::

    handoff_changes: abstract identical
    handoff_changes: SS timing model: 6202 tables, largest change 116.91 ps, 0 arcs in one view only
    handoff_changes: FF timing model: 6202 tables, largest change 52.73 ps, 0 arcs in one view only

The largest change, ``tx_data[17]``'s clock-to-output at SS (391.3 to 506.2 ps late, rising), matches the block:
that output's own setup slack in the timing sessions fell from +445.7 to +354.9 ps. The TX outputs leave the
flush engine in the north row and cross the middle band to the south pins, and the new placement made that
way longer. Every port still meets its budget. The shift drop of ``signoff-8`` comes from the solver that
sign-off runs, where release 1.0's came from the layout tool's, so its change is not the grid's alone. The
hand-off checks of the new views were not run here.
