==============================
IR drop over bump alignments
==============================

Where the NIC places the block decides where its bumps land, so the drop limit must hold with both bump
arrays moved together anywhere within one pitch. ``make ir-sweep`` solves each rail at every alignment at
which a feed point lands on or leaves a strap (along x) or the die (along y), and at samples between them
along y, where the points slide along the straps. Between x events nothing changes, so the 88 events of each
rail give 88 distinct feed sets along x. Each rail has 8 events along y. Around the three worst places of each
rail and workload, y is sampled again at a fifth of the step, and then every 0.2 um within 1 um of the three
worst places by cell drop and the three worst by SRAM drop. The layout tool's solver does all of this, at
about 1 s a solve.

Confirmation with sign-off's solver model
=========================================

OpenROAD then solves again, with sign-off's solver model (the same feed boxes, instance powers and layer
resistances as the sweep, which are sign-off's), the 20 worst places of each rail and workload by cell drop,
the 20 worst by SRAM drop, the local peaks along y of the 0.2 um round, the planned place (0, 0) and the
place shifted by half a pitch (25, 25). Around the worst confirmed place by cell drop and the worst by SRAM
drop, both solvers then sample y every 0.04 um within 0.2 um, and OpenROAD confirms those places too. It
takes 40 to 55 s a solve. ``IR_SWEEP_CONFIRM_COUNT``, ``IR_SWEEP_FINE_UM`` and ``IR_SWEEP_CONFIRM_FINE_UM``
set the 20, the 0.2 um and the 0.04 um.

Before the verdict, bar rounds confirm every place that is not confirmed yet and whose layout-tool cell figure
lies over its bar (below), or whose SRAM figure ranks within the 20 worst, and repeat, up to three times
(``--bar-rounds``), since a new confirmation can widen the band. The verdict holds every confirmed figure, at
cells and at SRAMs, to the 2.4% limit. At places that were not
confirmed, the layout tool's cell figure is held to the limit less a band, the largest amount by which the
layout tool read a confirmed place's cells below OpenROAD, for that rail and workload. The layout tool's SRAM
figures are far from sign-off's (see the record on the IR drop solvers at the SRAMs), so at unconfirmed places
they are judged by ranking only: every place that the layout tool ranks within the 20 worst SRAM figures must
have been confirmed. The report gives, per rail and workload, the worst confirmed figures and the offsets of
OpenROAD against the layout tool at the confirmed places.

The sweep also writes a ``[power]`` sources file, as the grid stage writes ``flow/eru_power_sources.toml``,
into ``feeds/`` of its folder for the worst confirmed place of each rail and for every confirmed place whose
figure lies within the band of the limit. Sign-off's own ``ir`` check runs on one with ``-D bumps=FILE``.

The final layout of release 1.1
===============================

The runs in this section are on ``route-7``, release 1.1's final layout (M7 at 6.4 um per rail), which sign-off
run ``signoff-9`` passed: the layout tool's ``route/8_final.odb`` and the routed DEF of the same layout for
OpenROAD, both from the main build of commit 3c7badf, with the storm's instance powers of ``signoff-9`` (each
SRAM 3.5 mW more, 103.103 mW in all) and the shift workload's of ``make ir-shift`` on the same layout
(29.22 mW with each SRAM's idle 0.3 mW).

Runs
----

- ``ir-sweep-5``: ``make ir-sweep IR_SWEEP_PROCS=6`` at commit 3c7badf, both workloads, beside ``signoff-9``
  and two DRC draws (1 h 37 min). It ended in FAIL on the VSS storm: 35 places read over 2.4% in the layout
  tool. The 28 of them that the confirmation and close rounds had taken read 2.294% to 2.306% in sign-off's
  model; the other 7 (2.407% to 2.417% in the layout tool) had not been confirmed, and the verdict counts them
  as over their bar, since the band of that rail is 0. The bar rounds were added for that (commit 0b34804), and
  the same sweep went on with ``--resume``: it solved only the 7 places (292 s), and they read 2.289% to
  2.297% in sign-off's model. The verdict is PASS. The table of all 9,536 alignments is ``runs/ir-sweep-5.csv``, written
  by the sweep.

Results
-------

.. code-block:: text

    5171 solves over 9536 alignments, 211 of them confirmed with sign-off's solver model; limit 2.40% of 0.7 V
    rail workload places  cells %  place (dx, dy)      SRAMs %  place (dx, dy)         cell offset     SRAM offset
    VDD  storm        30    2.032  (5.8610, 23.6800)     1.948  (5.8610, 23.6800)   -1.04 to +0.23  -3.00 to -1.36
         0 confirmed over 2.40%; band 0.032%, 0 unconfirmed cell figures over 2.368%; 0 unconfirmed SRAM figures over rank 20 (2.144%)
    VDD  shift        58    0.510  (20.5810, 25.6800)    0.430  (5.8610, 23.6800)   -0.42 to +0.04  -0.63 to -0.24
         0 confirmed over 2.40%; band 0.006%, 0 unconfirmed cell figures over 2.394%; 0 unconfirmed SRAM figures over rank 20 (0.464%)
    VSS  storm        65    2.306  (28.3410, 1.0800)     1.686  (28.3410, 46.2800)  -2.58 to -0.46  -5.24 to -2.50
         0 confirmed over 2.40%; band 0.000%, 0 unconfirmed cell figures over 2.400%; 0 unconfirmed SRAM figures over rank 20 (2.338%)
    VSS  shift        58    0.584  (28.3410, 1.0800)     0.378  (28.3410, 46.2800)  -0.29 to -0.10  -0.99 to -0.48
         0 confirmed over 2.40%; band 0.000%, 0 unconfirmed cell figures over 2.400%; 0 unconfirmed SRAM figures over rank 20 (0.497%)
    ir_sweep: PASS

.. list-table:: Worst confirmed drop (OpenROAD, sign-off's model) over all alignments, ``ir-sweep-5``, at 0.7 V
   :header-rows: 1

   * - Rail and workload
     - Cells (%)
     - Place (dx, dy) and pin
     - SRAMs (%)
     - Place (dx, dy) and SRAM
     - At 1.25 times (%)
   * - VDD, storm
     - 2.032
     - (5.861, 23.68), ``FILL_12_3850`` at (207.93, 3.51)
     - 1.948
     - (5.861, 23.68), ``u_chain.u_state_b1``
     - 2.540
   * - VSS, storm
     - 2.306
     - (28.341, 1.08), ``u_chain_u_desc_b0_hi_u_macro_clock_buffer`` at (125.25, 137.70)
     - 1.686
     - (28.341, 46.28), ``u_chain.u_state_b1``
     - 2.883
   * - VDD, shift
     - 0.510
     - (20.581, 25.68), ``clkbuf_0_clk``
     - 0.430
     - (5.861, 23.68), ``u_chain.u_state_b1``
     - 0.638
   * - VSS, shift
     - 0.584
     - (28.341, 1.08), ``u_chain_u_desc_b0_hi_u_macro_clock_buffer``
     - 0.378
     - (28.341, 46.28), ``u_chain.u_state_b1``
     - 0.730

Doubling M7 took 0.37 points off the worst VDD place of ``route-6`` (2.403% at the same place) and left VSS
about where it was (2.255% there at (28.341, 3.16), now 2.306% at (28.341, 1.08)); VSS is now the worse rail. Its
worst pin is the clock buffer of the bank 0 descriptor macro in the top row, which is also sign-off's worst
VSS pin at the planned place. With the arrays at dy near 1 um the VSS bumps of the top row sit 7 um above the
die, so the top edge is fed from the row below, 43 um lower. No place of any rail and workload lies within its
band of the limit (2.368% on VDD, the limit itself elsewhere), so sign-off's own ``ir`` check was run at the
two worst places only (below).

The offsets measured here are those of item 3 of the release's plan: at the 30 to 65 confirmed places of each
rail and workload, OpenROAD with sign-off's model less the layout tool reads -1.04 to +0.23 mV at VDD cells
and -2.58 to -0.46 mV at VSS cells in the storm, and -3.00 to -1.36 and -5.24 to -2.50 mV at the SRAMs, where
the layout tool reads high (Fulgurite-ERU run record of the IR solvers). At the planned place OpenROAD reads
7.024 mV at ``u_chain.u_state_b1`` on VDD, sign-off's own ``ir`` check of ``signoff-9`` 7.02 mV at the same
SRAM; on VSS it reads 12.565 mV at the clock buffer against sign-off's 12.43 mV (1.7751%), the 0.14 mV of the
clipped feed boxes described below.

Sign-off at the worst places
----------------------------

Sign-off's own ``ir`` check ran at each rail's worst confirmed place, with the feed file that the sweep wrote
for it: ``signoff run signoff/eru.toml -j 4 --only ir -D bumps=FILE`` with its own ``--out``, at commit
3c7badf on the main build of ``signoff-9`` (runs ``ir-worst-vdd-1`` and ``ir-worst-vss-1``, 18 minutes each,
side by side)::

    (5.861, 23.68): drop/VDD | 2.0324 % (at most 2.4), 14.2 mV at clkbuf_leaf_54_u_test_u_pclk_mux_clk1 (207.9, 3.51)
                    drop/VSS | 1.6984 % (at most 2.4), 11.9 mV at u_chain_u_desc_b0_hi_u_macro_clock_buffer (125.253, 137.7)
    (28.341, 1.08): drop/VDD | 1.0129 % (at most 2.4), 7.09 mV at u_chain.u_state_b0.u_macro (178.561, 21.168)
                    drop/VSS | 2.3061 % (at most 2.4), 16.1 mV at u_chain_u_desc_b0_hi_u_macro_clock_buffer (125.253, 137.7)

Both pass, and both equal the sweep's OpenROAD figures at those places (2.032% and 2.306%). At (5.861, 23.68)
sign-off names a clock buffer at the same place as the sweep's ``FILL_12_3850``, (207.9, 3.51); the two pins
share the rail there. Sign-off's check fed VDD at 192 points and VSS at 108 at the first place, and VDD at 108
and VSS at 204 at the second, as the feed files list.

The shift workload is not run by sign-off's ``ir`` check, which takes the bench's functional workload only,
so its figures rest on the sweep's OpenROAD solves above, with the offsets measured there. At the planned place
the sweep reads 2.735 mV (VDD) and 3.399 mV (VSS), where ``make ir-shift``, which solves with the flow's M8
and M9 resistances, reads 2.69 and 3.33 mV.

The drop maps at each rail's worst confirmed place in the storm are ``doc/ir_map_sweep_VDD.png`` and
``doc/ir_map_sweep_VSS.png`` (``make ir-sweep-maps`` from the sweep's folder):

.. figure:: ../doc/ir_map_sweep_VDD.png

   Storm at (5.861, 23.68), VDD left and VSS right, red at 2.4%, ``ir-sweep-5``

.. figure:: ../doc/ir_map_sweep_VSS.png

   Storm at (28.341, 1.08), ``ir-sweep-5``

.. list-table:: Run times of ``ir-sweep-5`` (6 processes)
   :header-rows: 1

   * - Round
     - Solves
     - Seconds
   * - Grid, layout tool
     - 4,576
     - 1,982
   * - Refinement, fine and anchors, layout tool
     - 320
     - 162
   * - Confirmation, OpenROAD
     - 148
     - 2,386
   * - 0.04 um round, layout tool and OpenROAD
     - 64 and 56
     - 26 and 1,051
   * - Bar round, OpenROAD (resumed run)
     - 7
     - 292

Not run or not checked on ``route-7``
-------------------------------------

- The negative with the bar rounds (``ir-sweep-negative-3``, release 1.0's layout rebuilt and the storm's powers
  of ``power-r10-1``) failed as it must, with 35 confirmed places over the limit, the worst again 2.514% at
  (20.581, 23.68); the run record gives its summary (Fulgurite-ERU run records, CI and the sweep's negative).
- The clipping of feed boxes at strap ends and the steps between 0.04 um samples, listed for ``route-6``
  below, hold here too. The worst VSS place has its nearest feed point 1.2 um from the south end of its
  straps, so no box is clipped there.

The first grid of release 1.1
=============================

All runs in this section are on ``route-6``, the layout with release 1.1's edge straps and M5 over the macros
but M7 still at 12.8 um per rail (the layout tool's ``route/8_final.odb`` of commit 29e2d68, with sign-off's own ``layout/final.odb`` of the same layout for OpenROAD),
with the storm's instance powers of sign-off run ``signoff-8`` and each SRAM at 3.5 mW more (102.993 mW in
all). The trial run before ``signoff-8`` wrote the same power table byte for byte.

Runs
----

- ``ir-sweep-3``: the storm alone, at commit 59d8314, in 3 processes beside ``signoff-8`` (42 min 37 s). It
  had no 0.04 um round yet.
- ``ir-sweep-check-2``: OpenROAD alone, by hand with ``flow/ir_sweep.tcl``, on VDD at dx 5.861 and dy 23.60 to
  23.84 um in steps of 0.04 um, around the worst confirmed place of ``ir-sweep-3``.
- ``ir-sweep-4``: both workloads, at commit 2c329bc, in 6 processes, with the shift workload's powers from
  ``make ir-shift`` of the same layout (29.213 mW with each SRAM's idle 0.3 mW). The run was terminated from
  outside after 48 min, during its last confirmations, and went on with ``--resume`` (commit f7e75b2, 3 min),
  which reran only the unfinished jobs and the drop maps.
- ``ir-sweep-negative-2``: ``make ir-sweep-negative`` at commit 2c329bc on release 1.0's layout, with the
  main build's copy of it (DEF md5 b02b2b36d0cedfef3a041b3f2623adb3, that of the release) and the storm's
  powers of run ``release-1``, in 2 processes (29 min 22 s). It failed, as it must.

Results
-------

``ir-sweep-4`` fails on one place, VDD in the storm at (5.861, 23.68), where OpenROAD reads 16.824 mV
(2.403%) at cell ``_062518_`` (207.87, 6.75) in the south-east corner. Every other confirmed figure is under the
limit, and no unconfirmed figure is over its bar::

    rail workload places  cells %  place (dx, dy)      SRAMs %  place (dx, dy)         cell offset     SRAM offset
    VDD  storm        30    2.403  (5.8610, 23.6800)     2.162  (5.8610, 23.6800)   -0.96 to +0.84  -3.42 to -1.44
         1 confirmed over 2.40%; band 0.120%, 0 unconfirmed cell figures over 2.280%; 0 unconfirmed SRAM figures over rank 20 (2.370%)
    VSS  storm        61    2.255  (28.3410, 3.1600)     2.220  (28.3410, 49.7600)  -1.47 to -0.03  -5.56 to -2.34
         0 confirmed over 2.40%; band 0.000%, 0 unconfirmed cell figures over 2.400%; 0 unconfirmed SRAM figures over rank 20 (2.821%)
    ir_sweep: FAIL, 1 alignments over their bar

.. list-table:: Worst confirmed drop (OpenROAD, sign-off's model) over all alignments, ``ir-sweep-4``, at 0.7 V
   :header-rows: 1

   * - Rail and workload
     - Cells (%)
     - Place (dx, dy) and pin
     - SRAMs (%)
     - Place (dx, dy) and SRAM
   * - VDD, storm
     - 2.403
     - (5.861, 23.68), ``_062518_``
     - 2.162
     - (5.861, 23.68), ``u_chain.u_state_b1``
   * - VSS, storm
     - 2.255
     - (28.341, 3.16), ``u_chain_u_desc_b0_hi_u_macro_clock_buffer``
     - 2.220
     - (28.341, 49.76), ``u_chain.u_state_b1``
   * - VDD, shift
     - 0.585
     - (5.861, 23.68), ``_062518_``
     - 0.478
     - (5.861, 23.68), ``u_chain.u_state_b1``
   * - VSS, shift
     - 0.570
     - (28.341, 3.16), ``u_chain_u_desc_b0_hi_u_macro_clock_buffer``
     - 0.492
     - (28.341, 49.76), ``u_chain.u_state_b1``

At the planned place OpenROAD reads what sign-off's ``ir`` check of ``signoff-8`` reads on VDD, 8.137 mV at
``rebuffer785`` and 7.855 mV at ``u_chain.u_state_b1``. On VSS it reads 11.579 mV against sign-off's 11.427
mV at the same clock buffer (see below). The shift workload stays under a quarter of the limit everywhere.

.. list-table:: OpenROAD less the layout tool at the confirmed places, mV (``ir-sweep-4``)
   :header-rows: 1

   * - Rail and workload
     - Cells, min
     - Cells, max
     - SRAMs, min
     - SRAMs, max
   * - VDD, storm
     - -0.96
     - +0.84
     - -3.42
     - -1.44
   * - VSS, storm
     - -1.47
     - -0.03
     - -5.56
     - -2.34
   * - VDD, shift
     - -0.24
     - +0.20
     - -0.72
     - -0.25
   * - VSS, shift
     - -0.60
     - -0.03
     - -1.06
     - -0.46

The layout tool read the worst VDD cell figure at (5.861, 24.72), 2.335%, rising steadily along y up to the
feed event at 24.88 um, while OpenROAD reads 2.258% there and peaks at 23.68 um. OpenROAD's figure moves in
steps along y that the layout tool's does not show. ``ir-sweep-check-2`` found one of 0.128 mV between 23.64
and 23.68 um, which the 0.2 um samples of ``ir-sweep-3`` had missed (2.399% at 23.72 um)::

    dy (um)   23.60   23.64   23.68   23.72   23.76   23.80   23.84
    mV       16.698  16.696  16.824  16.793  16.781  16.768  16.759

That is why the sweep now samples every 0.04 um around the worst confirmed places. The figure falls by
about 0.3 mV per um after the step, so a place between two 0.04 um samples can read about 0.01 mV above the
higher of them.

.. list-table:: Run times of ``ir-sweep-4`` (6 processes) and ``ir-sweep-3`` (3 processes)
   :header-rows: 1

   * - Round
     - ``ir-sweep-4`` solves
     - Seconds
     - ``ir-sweep-3`` solves
     - Seconds
   * - Grid, layout tool
     - 4,576
     - 1,107
     - 2,288
     - 1,294
   * - Refinement, fine and anchors, layout tool
     - 236
     - 72
     - 118
     - 88
   * - Confirmation, OpenROAD
     - 132
     - 1,288
     - 66
     - 1,029
   * - 0.04 um round, layout tool and OpenROAD
     - 46 and 50
     - 14 and about 460
     - (none)
     -

The last confirmations of ``ir-sweep-4`` were cut off, so the 460 s of its 0.04 um round are the 6 minutes
before the cut and the 98 s of the resumed run. The drop maps at each rail's worst confirmed place in the
storm are ``doc/ir_map_sweep_VDD.png`` and ``doc/ir_map_sweep_VSS.png`` (``make ir-sweep-maps`` from the
sweep's folder).

.. figure:: ../doc/ir_map_sweep_VDD.png

   Storm at (5.861, 23.68), VDD left and VSS right, red at 2.4%, ``ir-sweep-4``

.. figure:: ../doc/ir_map_sweep_VSS.png

   Storm at (28.341, 3.16), ``ir-sweep-4``

Feed files for sign-off
-----------------------

``ir-sweep-4`` wrote 20 feed files into ``feeds/`` of its folder, which are not committed: the worst
confirmed places (5.861, 23.68) for VDD and (28.341, 3.16) for VSS, and 18 VDD storm places within 0.120% of
the limit, at dx 5.861 (dy 23.52 to 23.92, and 24.12), 7.141 (dy 23.52 to 24.12) and 7.341 (dy 23.72 to 24.12). Sign-off's ``ir``
check has not been run on them here.

The negative
------------

On release 1.0's grid ``ir-sweep-negative-2`` confirmed 28 VDD places over the limit, the worst at 2.514%
(17.600 mV at ``FILL_0_2``) at (20.581, 23.68), again just after a step. That is above the 2.474% that
``ir-sweep-check-1`` read at (20.581, 24.12), which this run reads again (17.321 mV). There the layout tool read
the cells high at every confirmed place (offsets -0.97 to -0.21 mV), so the band is 0, and its SRAM figures
read 15.8 to 17.5 mV high::

    VDD  storm        30    2.514  (20.5810, 23.6800)    2.398  (20.5810, 23.6800)  -0.97 to -0.21 -17.46 to -15.80
         28 confirmed over 2.40%; band 0.000%, 28 unconfirmed cell figures over 2.400%; 0 unconfirmed SRAM figures over rank 20 (4.786%)
    ir_sweep: FAIL, 56 alignments over their bar
    ir_sweep failed the first release's grid, as it must

Not run or not checked
----------------------

- The sweep clips a feed box that overhangs the end of a strap to the strap, and sign-off does not. At the
  planned place its VSS sources are 135 boxes for the 150 points: the 15 at y 0.12 um are left out and the 15
  at 138.12 um are moved to lie inside the strap. That is why OpenROAD reads 0.15 mV more than sign-off on VSS
  there. The worst places above have no feed point within 0.76 um of a strap end, and there the two agree
  (VDD at the planned place to 0.001 mV), but places with such points are solved with other boxes than
  sign-off's.
- The steps of OpenROAD's figure were sampled at 0.04 um only within 0.2 um of the worst confirmed places.
  Elsewhere the band covers them only as far as the confirmed places measured the offset.
- The ranking rule for the SRAMs assumes that the layout tool ranks the SRAM drop as OpenROAD does. It was
  not checked beyond the confirmed places.
- Sign-off's own ``ir`` check was not run at any swept place. ``make ir-sweep-negative`` ran on the main
  build's copy of release 1.0's layout, so its ``make release-1.0-start`` prerequisite was not exercised.
- Of the verdict's three rules only the first (a confirmed figure over the limit) was seen to fail on a real
  layout. The band and the ranking rules failed only on stand-in solver results in a scratch run.

Release 1.0
===========

The runs in this section are on the final layout of the first release (commit 9f0f025, the main build's
``8_final.odb``), with the layout tool's solver unless said otherwise, and were made with the sweep of commit
3f73f6f, before the confirmation round.

Runs
----

- ``ir-sweep-1``: the sweep script with a 25 um y step, both workloads (3,216 solves, 13 min 27 s in 8
  processes). The shift powers were taken per instance from the activity of ``make ir-shift`` by a scratch
  script in the same columns as sign-off's power table (25.906 mW by Liberty, as ``ir-shift`` reads), because
  that run does not write the table yet.
- ``ir-sweep-2``: ``make ir-sweep IR_SWEEP_WORKLOADS=storm`` with the default 5 um step (2,336 solves over
  4,624 alignments, 8 min 23 s in 8 processes on a shared machine, about 1.7 s a solve per process).
- ``ir-sweep-negative-1``: ``make ir-sweep-negative IR_SWEEP_STEP_UM=25`` on the same database. It failed, as
  it must (2 min 38 s).
- ``ir-sweep-check-1``: the sweep script run in OpenROAD on sign-off's own database of the same layout, at
  the planned place and at (18.75, 18.75), and at the worst cell places of ``ir-sweep-2``.

The storm's powers are sign-off's instance table with every SRAM at 3.5 mW more, 102.909 mW in all, as in
sign-off's IR check. The layer resistances come out equal to sign-off's (1.268 ohm on M1 to 0.401 ohm on M9).

Results
-------

.. list-table:: Worst drop over all alignments (``ir-sweep-2`` storm, ``ir-sweep-1`` shift), at 0.7 V
   :header-rows: 1

   * - Rail and workload
     - Cells (%)
     - Place (dx, dy) and pin
     - Macros (%)
     - Place (dx, dy) and macro
   * - VDD, storm
     - 2.558
     - (20.581, 24.12), hold10122 at (0.78, 0.27)
     - 4.800
     - (20.581, 24.12), u_sweep.u_deadline
   * - VSS, storm
     - 2.661
     - (43.061, 3.88), the top-row clock buffer at (125.12, 137.70)
     - 3.492
     - (28.341, 49.12), u_chain.u_state_b1
   * - VDD, shift
     - 0.602
     - (10.701, 21.12)
     - 0.990
     - (20.581, 21.12)
   * - VSS, shift
     - 0.756
     - (28.341, 1.12)
     - 0.719
     - (28.341, 46.12)

The summary of ``ir-sweep-2``::

    rail workload  worst %  cells %  macros %  dy step %  worst place (dx, dy) and pin
    VDD  storm       4.800    2.558     4.800      0.486  (20.5810, 24.1200) u_sweep.u_deadline.u_macro
         2312 alignments over 2.40%, 0 within 0.20% below it
    VSS  storm       3.492    2.661     3.492      0.635  (28.3410, 49.1200) u_chain.u_state_b1.u_macro
         1746 alignments over 2.40%, 566 within 0.20% below it
    ir_sweep: FAIL, 4058 rail alignments over 2.40%

The storm fails on both rails at the cells alone (27 VDD and 375 VSS alignments over 2.4%), and the shift
workload passes everywhere with more than half the limit to spare. The VDD cell worst lies in the south-west
corner, as in the earlier aligned runs, and the VSS cell worst at the clock delay buffer in the top row between
two north macros.

The solver
----------

The sweep solves with sign-off's sources (a square of the strap's width at each feed point, as the net's pin)
and resistances. In OpenROAD it reproduces sign-off's figures, while the layout tool's solver reads a little
more at the cells and far more at the macros:

.. list-table:: VDD storm drop (mV), ``ir-sweep-check-1`` against the layout tool
   :header-rows: 1

   * - Place
     - OpenROAD, cells
     - Layout tool, cells
     - OpenROAD, macros
     - Layout tool, macros
   * - Planned (sign-off: 11.4 mV, 1.63%)
     - 11.44
     - 12.09
     - 10.78
     - 26.58
   * - (18.75, 18.75) (sign-off ``ir-align-5``: 2.34%)
     - 16.41
     - 16.96
     - 15.69
     - 32.58
   * - (20.581, 24.12), the worst VDD cell place of ``ir-sweep-2``
     - 17.32
     - 17.91
     - 16.52
     - 33.60

On VSS at the worst cell place of ``ir-sweep-2``, (43.061, 3.88), OpenROAD read 16.69 mV (2.384%) against
18.63 mV in the layout tool, so the VSS cell figures read about 12% high there. With OpenROAD the first
release's grid still fails on VDD, at 2.474% (17.32 mV) at (20.581, 24.12), above the 2.34% of the worst
place known before.

The macro figures of the layout tool are therefore not to be trusted until that difference is explained, and
the cell figures read 3% to 6% high on VDD. OpenROAD takes about 40 to 90 s a solve against 1 to 2 s, so a
whole sweep there would need a coarser step or many hours. The confirmation round described above came from
this.

What was not done
-----------------

- The full sweep of the shift workload ran at a 25 um y step only (``ir-sweep-1``), with its own scratch power
  table. The shift run's own table is not yet written, so ``make ir-sweep`` with both workloads was not run.
- Along y the samples are 5 um apart at most (about 2 um between close events), with five times that density
  around the three worst places of each rail. The largest change between neighbouring samples at one dx is
  given (``dy step %``), but no bound between samples is proved.
- OpenROAD ran the sweep script on a database only, never on a DEF, and only at the places named above.
- The SRAM allowance of the shift workload (0.3 mW each) is added by the sweep. A shift table that already
  holds it would count it twice.
