===============================
The power grid of release 1.1
===============================

Release 1.0 met the IR limit only with the NIC's bump arrays within a window of the planned centres (Static IR
drop of the storms, Alignment of the bump arrays). The grid change for release 1.1 was sized by solves on release
1.0's routed layout before it was built, then built by the flow, and the built layout was solved again.

Sizing on release 1.0's layout
==============================

The solves took sign-off's database of the release run (``release-1``, equal to ``signoff-7``), the storm's
instance powers from its power check with 3.5 mW more on each SRAM, the kit's sheet and cut resistances as
sign-off sets them, and feed points by the rule of ``flow/bump_feeds.tcl`` as squares of the strap width on M9.
Each solve ran OpenROAD's solver, which sign-off uses. The new shapes were added to the database by a scratch
script, with the vias that the grid builder puts at each crossing, and the connectivity check found every shape
of both rails joined. Eleven alignments were solved: the planned place, the half-pitch shift and nine around
release 1.0's worst, (18.75, 18.75) um.

.. list-table:: Worst drop over the eleven alignments, storm over 512 destinations
   :header-rows: 1
   :widths: 16 36 24 24

   * - Run
     - Grid
     - VDD
     - VSS
   * - ``ir-grid-1``
     - Release 1.0
     - 16.33 mV at (18.75, 18.75), a corner fill cell
     - 15.12 mV at (18.75, 12.5), north row
   * - ``ir-grid-2``
     - VDD M6 strap at y = 0.6 um, VSS M6 strap at y = 136.6 um
     - 15.57 mV at (18.75, 18.75), deadline SRAM
     - 13.27 mV at (-6.25, -6.25), state SRAM
   * - ``ir-grid-3``
     - The same, and M5 over the macros at 2.16 um per rail
     - 11.88 mV at (12.5, 18.75)
     - 11.60 mV at (-6.25, -6.25)

``ir-grid-1`` equals sign-off at the planned place (11.43 against 11.4 mV on VDD, 14.20 against 14.1 mV on VSS)
and at (18.75, 18.75) (16.33 against 16.4 mV, run ``ir-align-5``), so the method reads as sign-off does.

After the edge straps the worst pin was the deadline SRAM. Each layer's resistance was cut to a tenth in turn at
that pin, at (18.75, 18.75), to see where its drop lies (``ir-grid-2``, 15.57 mV with nothing cut):

.. list-table:: Deadline SRAM, VDD, one layer at a tenth of its resistance
   :header-rows: 1
   :widths: 50 50

   * - Cut
     - mV
   * - M5
     - 11.23
   * - M6
     - 11.44
   * - M7
     - 13.82
   * - M8
     - 12.33
   * - M9 and V8
     - 12.33
   * - V4 to V7
     - 13.13

M5 and M6 each hold about 4 mV of it. An SRAM's current leaves its M4 stripes through the M5 straps above it,
two per rail on a 8.4 um wide macro, and runs along them to the M6 straps. M6 carries the pass-through over the
macro rows and has no room for more straps there, while M5 over a macro carries little, so the M5 pitch over the
macros was halved (``ir-grid-3``). A solve with a wider M8 was not run: M8 is at 1.52 um with the 1.0 um
spacing of wide straps, and a 2.0 um strap, the widest allowed, would add a tenth to its conductance.

The built grid
==============

``flow/pdn.tcl`` builds both changes with the grid builder: one stripe on M6 for each edge strap, and M5 stripes
in the macro grid with connections from M4 to M5 and from M5 to M6. The builder replaces the core straps over
each macro and its 1 um halo with those of the macro grid. The flow then laid out the block again from the
netlist of release 1.0 (run ``route-6``, 3 min 35 s):

.. list-table:: Flow figures, release 1.0 and ``route-6``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ``route-6``
   * - Slow setup, flow's extraction
     - 101.1 ps
     - 83.0 ps
   * - Slow hold / fast hold
     - 25.0 / 7.0 ps
     - 20.9 / 6.0 ps
   * - Busiest tile M5 / M6
     - 34% / 84%
     - 40% / 79%
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The first build of the grid found a piece of the bottom VSS rail between the deadline SRAM and the context store
cut off, and the builder joined it with a short M5 strap, as release 1.0's grid had at a nearby place. Its
messages are in the tools' notes. Sign-off's power and IR check on ``route-6`` with the planned bumps (run
``ir-route6-1``) read::

    drop/VDD 1.1624 % (at most 2.4), 8.14 mV at rebuffer785 (113.481, 137.43)
    drop/VSS 1.6324 % (at most 2.4), 11.4 mV at u_chain_u_desc_b0_hi_u_macro_clock_buffer (125.253, 137.7)

against 1.63% and 2.02% for release 1.0 (``signoff-7``). Sign-off's frozen check on ``route-6`` against release
1.0's rebuilt layout (run ``frozen-1``) found no change to the pins, their order, the outline or M9.

The third change
================

The sweep of every alignment on ``route-6`` (run ``ir-sweep-3``, Fulgurite-ERU IR results, Bump alignment) found
the worst VDD place away from the eleven above: with the arrays at (5.861, 23.72) um a cell in the south-east
corner, ``_062518_`` at (207.9, 6.75) um, read 16.79 mV (2.399%) in sign-off's solver model, and a sample
0.04 um away read 2.403%. The nearest whole VDD bump then stands at (179.5, 42.8) um, 46 um away, and the east
column and the south row fall off the die. Cutting each layer to a tenth at that cell (at (5.861, 24.879) um,
15.82 mV with nothing cut) gave 8.90 mV for M9 and V8, 12.02 for M8, 12.26 for M7, 13.34 for M5, 14.13 for M6
and 14.80 mV for the vias V4 to V7. Most of it is the spread of the current over M9, M8 and M7 from bumps far
away, and M9 is frozen with the abstract.

Run ``ir-grid-4`` solved that place on ``route-6`` with one change at a time in the resistances:

.. list-table:: South-east corner cell, VDD, arrays at (5.861, 23.72) um, ``route-6``
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - mV
     - %
   * - None
     - 16.68
     - 2.383
   * - M7 at half its resistance (twice the straps)
     - 15.68
     - 2.241
   * - M7 and its vias V6 and V7 at half
     - 15.48
     - 2.211
   * - M5 at half (twice the straps everywhere)
     - 15.88
     - 2.269
   * - M8 at 0.9 (its widest strap, 2.0 um, at the wide spacing)
     - 16.39
     - 2.341
   * - M7 at half and M8 at 0.9
     - 15.41
     - 2.201

Twice the M5 straps everywhere would also double the via stacks from M2, which cross M3 and M4, where routing
is busiest (M4 up to 59%), and M8 at its widest gains little. M7 carries north-south signals but its busiest
tile was at 43%, so its pitch was halved to 6.4 um per rail (commit 7add905). The flow laid the block out again
(run ``route-7``, 9 min 49 s beside other runs):

.. list-table:: Flow figures, ``route-6`` and ``route-7``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-6``
     - ``route-7``
   * - Slow setup, flow's extraction
     - 83.0 ps
     - 102.1 ps
   * - Slow hold / fast hold
     - 20.9 / 6.0 ps
     - 20.1 / 5.6 ps
   * - Busiest tile M4 / M6 / M7
     - 55% / 79% / 43%
     - 59% / 84% / 36%
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The grid builder joined every rail piece at the first build this time.

Not run or not checked
======================

- The sizing solves cover eleven alignments, and the third change one; the built grids were swept at every
  alignment.
- Only the storm was used for sizing. The shift workload draws a quarter of its power.
- No grid with M8 at its widest was built.
