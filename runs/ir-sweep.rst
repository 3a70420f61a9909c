==============================
IR drop over bump alignments
==============================

Where the NIC places the block decides where its bumps land, so the drop limit must hold with both bump
arrays moved together anywhere within one pitch. ``make ir-sweep`` solves each rail at every alignment at
which a feed point lands on or leaves a strap (along x) or the die (along y), and at samples between them
along y, where the points slide along the straps. Between x events nothing changes, so the 88 events of each
rail give 88 distinct feed sets along x. Each rail has 8 events along y. Around the three worst places of each
rail and workload, y is sampled again at a fifth of the step. All runs below are on the final layout of the
first release (commit 9f0f025, the main build's ``8_final.odb``), with the layout tool's solver unless said
otherwise.

Runs
====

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
=======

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
==========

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
the cell figures read 3% to 6% high on VDD. ``IR_SWEEP_BAND_PCT`` takes the offset once it is measured, and
``IR_SWEEP_RUN`` can name OpenROAD, which takes about 40 to 90 s a solve against 1 to 2 s, so a whole sweep
there needs a coarser step or many hours.

What was not done
=================

- The full sweep of the shift workload ran at a 25 um y step only (``ir-sweep-1``), with its own scratch power
  table. The shift run's own table is not yet written, so ``make ir-sweep`` with both workloads was not run.
- Along y the samples are 5 um apart at most (about 2 um between close events), with five times that density
  around the three worst places of each rail. The largest change between neighbouring samples at one dx is
  given (``dy step %``), but no bound between samples is proved.
- OpenROAD ran the sweep script on a database only, never on a DEF, and only at the places named above.
- The SRAM allowance of the shift workload (0.3 mW each) is added by the sweep. A shift table that already
  holds it would count it twice.
