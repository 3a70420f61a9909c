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

The synthesized netlist is proved equal to the RTL (``make eqcheck``, about 30 s). For the layout we wrote
the netlist of each stage from its database and proved it in functional mode, with the scan flops' SE and SI
tied low, ``scan_out`` off both designs and ``test_mode`` and ``scan_en`` held at 0
(``tools/eqcheck_placed.sh``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - Floorplan stage (scan flops swapped, not stitched)
     - EQUIVALENT, about 20 s
   * - Scan stage (stitched, clock pins re-hung by slice)
     - INCONCLUSIVE (exit 2) after 14 min, 7,397 registers without a partner
   * - Scan stage, with the resets named
     - stopped after 32 min with no answer

The stitch stage moves 6,738 clock pins from the group gate of their unit to the gate of their slice. Both
gates are open in functional mode, but the checker then pairs none of the moved registers. The floorplan-stage
proof is what CI runs; the proof of the stitched netlist is open and listed in ``signoff/pending``.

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
