=========================
Fulgurite-ERU IR results
=========================

The ``eru`` block (222.318 x 138.24 um, ASAP7) has one supply, VDD at 0.7 V, and one ground, VSS. Both are fed
from the NIC's bumps straight down onto the block's own M9 straps, with no parent grid in between. This document
gives the static IR drop of the block for the two workloads of the statement of work, the flush storm and scan shift
with random fill, at the workload's power and at 1.25 times it, for chip integration. Each figure names the run
that made it, and the runs are described in the project's run records (IR drop over bump alignments, Static IR
drop solvers at the SRAMs).

Every figure is a static drop at the typical corner (TT, 0.7 V). Release 1.3's layout, built at 1.09375 GHz
and signed off at both speed grades, comes first, below. The later sections give release 1.2's ECO layout
(run ``eco-2``), which sign-off run ``signoff-10`` passed. It keeps release 1.1's grid and bumps, and the ECO
adds 370 cells to release 1.1's layout, so the figures of release 1.1 (runs ``signoff-9`` and ``ir-sweep-5``)
are given beside them. The drop of VDD is the supply less the lowest voltage at
a supply pin of a cell or an SRAM, and the drop of VSS is the highest voltage on it. The drop at 1.25 times the
power is the solved drop times 1.25, since a static solution is linear in the cell currents.

Release 1.3
===========

Release 1.3's grid has M5 straps every 2.16 um and M7 straps every 3.2 um per rail over the whole block, twice as
dense as release 1.2's, with the same M6, M8 and M9 and the same bumps (Fulgurite-ERU specification, Power grid
and IR drop). The storm is judged at each grade's power, with each SRAM at 4.0834 mW accessed at 1.09375 GHz and
3.5 mW at 937.5 MHz, and the shift workload, which runs on the tester's clocks, is the same for both.

.. list-table:: Static drop of release 1.3's layout, limit 2.4% at the workload's power
   :header-rows: 1
   :widths: 34 12 24 10 10 10

   * - Workload, bumps
     - Power
     - Run
     - VDD
     - VSS
     - Worse at 1.25 times
   * - Storm at 1.09375 GHz, planned
     - 120.8 mW
     - ``signoff-fast-5``
     - 1.013%
     - 1.167%
     - 1.46%
   * - Storm at 937.5 MHz, planned
     - 103.8 mW
     - ``signoff-bin937-1``
     - 0.871%
     - 1.003%
     - 1.25%
   * - Shift with random fill, planned
     - (own run)
     - ``ir-shift-fast-1``
     - 0.176%
     - 0.201%
     - 0.25%
   * - Same, both arrays shifted by half a pitch
     - (own run)
     - ``ir-shift-fast-1``
     - 0.218%
     - 0.166%
     - 0.27%

Run ``ir-sweep-fast-1`` swept the layout with both workloads at 1.09375 GHz over 9,358 alignments within one
pitch, 128 of them confirmed in sign-off's solver model. Every alignment passes.

.. list-table:: Worst drop over every alignment within one pitch, ``ir-sweep-fast-1``, limit 2.4%
   :header-rows: 1
   :widths: 22 14 26 38

   * - Rail, workload
     - Drop
     - Move (dx, dy) of both arrays
     - Worst pin
   * - VDD, storm
     - 1.943%
     - (5.861, 23.68) um
     - the state SRAM ``u_chain.u_state_b1`` in the south-east corner
   * - VSS, storm
     - 1.793%
     - (28.341, 49.76) um
     - the state SRAM ``u_chain.u_state_b1``
   * - VDD, shift
     - 0.384%
     - (5.861, 23.68) um
     - a decap cell in the south-east corner
   * - VSS, shift
     - 0.358%
     - (28.341, 49.76) um
     - a cell in the south-east corner

The VDD place is release 1.2's worst, where the trial layout at 1.09375 GHz on release 1.2's grid read 2.413%.
The drop maps at the two worst places are ``doc/ir_map_sweep_VDD.png`` and ``doc/ir_map_sweep_VSS.png``, and
those of the planned bumps ``doc/ir_map_storm.png`` (the storm at 1.09375 GHz) and ``doc/ir_map_shift.png``.
The 937.5 MHz storm was not swept; it draws 14% less power on the same grid and bumps.

Release 1.2's ECO layout
========================

.. list-table:: Static drop of the signed-off layout, limit 2.4% at the workload's power
   :header-rows: 1
   :widths: 30 12 22 12 12 12

   * - Workload, bumps
     - Power
     - Run
     - VDD
     - VSS
     - Worse at 1.25 times
   * - Storm over 512 destinations, planned
     - 103.7 mW
     - ``signoff-10``
     - 1.00%
     - 1.79%
     - 2.23%
   * - Same, both arrays shifted by half a pitch
     - 103.7 mW
     - ``ir-shifted-eco-1``
     - 1.24%
     - 1.68%
     - 2.10%
   * - Shift with random fill, planned
     - 29.3 mW
     - ``make ir-shift`` in ``signoff-10``
     - 0.39%
     - 0.46%
     - 0.57%
   * - Same, both arrays shifted
     - 29.3 mW
     - ``make ir-shift`` in ``signoff-10``
     - 0.44%
     - 0.42%
     - 0.55%

In the storm the worst VSS pin is the clock buffer of the bank 0 descriptor macro ``u_desc_b0_hi``
(``u_chain_u_desc_b0_hi_u_macro_clock_buffer``, 12.5 mV at (125.25, 137.70)), in the second row from the top
in the channel between the two north descriptor macros of bank 0. The worst VDD pin is the state SRAM
``u_chain.u_state_b1`` in the south-east corner (7.03 mV). The half-pitch figures of the storm are sign-off's
own ``ir`` check with the shifted feed file (``-D bumps=flow/eru_power_sources_shifted.toml``). In shift
the worst pins are clock tree buffers in the middle of the block, the root buffer ``clkbuf_0_clk`` on VDD at
(113.78, 113.67) and ``clkbuf_3_0__f_clk`` on VSS at (173.07, 108.00). The shift drop is 0.06 to 0.11 points
above that of ``route-6`` on each rail and place, although the grid is stronger. The clock tree builder made the
root a ``BUFx12`` on this layout, where ``route-6`` had a ``BUFx6f``, and in shift it draws 20.7 uW against
5.8 uW. This was not analysed further.

.. figure:: ir_map_storm.png
   :width: 100%
   :alt: Drop map of the flush storm over 512 destinations, VDD left and VSS right

   Flush storm over 512 destinations with the planned bumps on release 1.3's layout at 1.09375 GHz (run
   ``signoff-fast-5``, ``make ir-maps GRADE=1094``), VDD left and VSS right,
   drawn by ``scripts/ir_map.py`` (``make ir-maps``). Each square micron shows its largest drop, from dark blue
   at 0 to red at 16.8 mV (2.4%), and the macros show the drop at their own pin. White dots are the rail's feed
   points, and a black ring marks the worst pin.

.. figure:: ir_map_shift.png
   :width: 100%
   :alt: Drop map of the shift workload, VDD left and VSS right

   Shift with random fill with the planned bumps on release 1.3's layout (run ``ir-shift-fast-1``), on the same
   scale. Release 1.2's maps are in its commit.

Grid and bumps
==============

The specification describes the grid layer by layer, with the reason for each change of release 1.1 (Power
grid and IR drop).

Each rail has its own bumps on a 50 um pitch, and the VSS array is offset from the VDD array by 25 um in both
directions. A bump feeds the M9 straps of its rail under its 16 um pad, at four points along each strap, 2 um
and 6 um either side of its centre (``flow/bump_feeds.tcl``). The grid script assumes both arrays centred on the
block, which puts the bump centres at these places, measured from the block's lower left corner:

.. list-table:: Planned bump centres
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 23.659 + 50 i
     - 19.12 + 50 j
   * - VSS
     - 48.659 + 50 i
     - 44.12 + 50 j

With the planned alignment VDD has 12 whole bumps and three cut by the east edge (156 feed points), and VSS has
8 whole bumps and 12 cut by an edge (150 feed points). Moving both arrays by half a pitch, 25 um in x and in y,
swaps the places of the two rails (VDD 130 and VSS 180 feed points).

Power by rail
=============

VDD delivers the whole power of the block and VSS returns the same current.

.. list-table:: Power at TT and current per rail
   :header-rows: 1
   :widths: 32 14 28 13 13

   * - Workload
     - Power
     - Of it
     - Current
     - At 1.25 times
   * - Flush storm over all 512 destinations (run ``signoff-10``)
     - 103.7 mW
     - SRAMs 68.1 mW, the rest 35.6 mW
     - 148.1 mA
     - 185.1 mA
   * - Shift with random fill (``make ir-shift`` in ``signoff-10``)
     - 29.3 mW
     - SRAMs 13.6 mW, the rest 15.7 mW
     - 41.8 mA
     - 52.3 mA

The storm is the power window of the bench's workload run over the flush storm that tears down all 512
destinations, one descriptor each, while new enqueues connect. Every SRAM counts at its Liberty power and
3.5 mW more. The shift workload is a gate-level scan shift of the final netlist with every chain filled with
random data, and every SRAM counts at its Liberty power and 0.3 mW more, since shift holds the SRAMs' enables
low. The specification explains both (Power grid and IR drop).

The limit and the block's share
===============================

The statement of work allows 3% of the supply per rail at 1.25 times the power of each workload, which is
2.4% (16.8 mV) at the workload's own power. In a hierarchy the drops of the levels add, so the limit is shared
out between them. The block is fed directly by the bumps over it and no NIC-level metal carries its current, so
it takes the whole 3%. The analysis holds each feed point at exactly 0.7 V, so whatever lies in series with a
bump at the NIC level (the bump, its pad and the via stack down to M9) must fit in what the block leaves. With
the planned alignment the storm uses 2.23% on VSS at 1.25 times its power, which leaves 0.77 points. At the
worst alignment of the sweep it uses 2.90% on VSS (2.320% at (28.341, 1.08) um), which leaves 0.10 points, and
2.54% on VDD (2.034% at (5.861, 23.68) um), which leaves 0.46 points.

Bump alignment
==============

Where the NIC's bump arrays fall on the block is set by the block's place in the NIC, so the limit must hold
with both arrays moved together by any dx and dy within one pitch (east and north positive). ``make ir-sweep``
solves each rail at every alignment where a feed point lands on or leaves a strap or the die, and at samples
between them, with the layout tool's solver, and then solves again the worst places, the planned and the
half-pitch place in OpenROAD with sign-off's solver model (the same feed boxes, instance powers and layer
resistances as sign-off). Every confirmed figure, at cells and at SRAMs, is held to 2.4%, and the places that
were not confirmed are held to the limit less the largest amount by which the layout tool read low.

Run ``ir-sweep-6`` swept release 1.2's ECO layout with both workloads: 9,536 alignments of both rails, of which
214 were confirmed in sign-off's solver model. Every alignment passes, and the worst places are release 1.1's
(run ``ir-sweep-5``: 2.032% on VDD and 2.306% on VSS). The worst confirmed figures:

.. list-table:: Worst drop over every alignment within one pitch, ``ir-sweep-6``, limit 2.4%
   :header-rows: 1
   :widths: 22 14 26 38

   * - Rail, workload
     - Drop
     - Move (dx, dy) of both arrays
     - Worst pin
   * - VDD, storm
     - 2.034% (14.24 mV)
     - (5.861, 23.68) um
     - ``FILL_12_3850`` at (207.93, 3.51), a decap cell in the south-east corner
   * - VSS, storm
     - 2.320% (16.24 mV)
     - (28.341, 1.08) um
     - the clock buffer of ``u_desc_b0_hi`` at (125.25, 137.70), north edge
   * - VDD, shift
     - 0.511%
     - (20.581, 25.80) um
     - the clock root buffer ``clkbuf_0_clk``
   * - VSS, shift
     - 0.585%
     - (28.341, 1.08) um
     - the clock buffer of ``u_desc_b0_hi``

At the worst VSS place the top row of VSS bumps sits 7 um above the die, so no feed point of it lands on the
block, and the north edge is fed from the next row, 43 um lower. The drop maps of the storm at the two worst
places of release 1.1 are in the project's run records (IR drop over bump alignments, The final layout of
release 1.1), and those of release 1.2 are in its commit.
Sign-off's own ``ir`` check, run on the ECO layout with the sweep's feed file of each place (runs
``ir-worst-vdd-2`` and ``ir-worst-vss-2``), reads the same: 2.034% on VDD at (5.861, 23.68) um and 2.3199% on VSS
at (28.341, 1.08) um, both within the limit. On release 1.1's layout it read 2.0324% and 2.3061% (runs
``ir-worst-vdd-1`` and ``ir-worst-vss-1``).

Release 1.0 needed a window of alignments; release 1.1 needs none, and the integration notes no longer give
one.

Release 1.0
===========

Release 1.0 (run ``signoff-7``, commit 9f0f025) had the same bumps and M8 and M9 meshes, but no edge straps,
M5 over the macros at the core pitch and M7 at 12.8 um per rail. Sign-off read 1.63% on VDD and 2.02% on VSS in
the storm with the planned bumps, and ``make ir-shift``, then solved with the layout tool's own solver, read
0.76% at most. The project's solves of 64 alignments 6.25 um apart on the layout of the frozen RTL (run ``ir-align-1``)
and sign-off at the worst of them (``ir-align-2``, 2.79% at (18.75, 18.75)) put VDD over the limit wherever
either move was +18.75 um, so release 1.0 held the limit only with the arrays within about -25 to +6.25 um of
the planned centres, a window that the NIC had to respect. The sweep of its final layout later found the worst
VDD place at (20.581, 23.68), 2.514% in sign-off's solver model (run ``ir-sweep-negative-2``). The grid of
release 1.1 was sized from these places and from the sweep of the layout before M7 was changed (``route-6``,
runs ``ir-sweep-3`` and ``ir-sweep-4``, 2.403% on VDD at (5.861, 23.68)).

What the figures rest on
========================

- The SRAM views are typical only. Their Liberty power, and so every figure above, is an estimate. The storm
  counts each SRAM's accesses twice (by Liberty and in the 3.5 mW), so its SRAM power is conservative, while the
  idle SRAMs in shift count only their clock pin, leakage and 0.3 mW.
- Power is at TT from simulations without cell delays, so glitches are not counted.
- Only static drop was analysed. Dynamic drop and current density were not.
- The storm's drops at the planned place are sign-off's. The shift workload's come from the project's own script, which
  solves each rail in OpenROAD's solver, the one that sign-off runs, with the same SRAM model, the same feed
  points and the flow's M8 and M9 resistances, which are 11 to 16% below sign-off's (Static IR drop solvers at
  the SRAMs). The sweep solves the shift workload with sign-off's resistances, and reads 2.74 mV (VDD) and
  3.40 mV (VSS) at the planned place, 0.05 and 0.07 mV more.
- The SRAM abstracts have no internal grid. OpenROAD's solver joins an SRAM's supply stripes through one node and
  reports that node, while the layout tool's solver leaves the stripes apart and reports the worst of them, up
  to 2.5 times as high. Which is nearer the truth is not known, so the drops at the SRAMs are estimates.
- The sweep clips a feed box that overhangs the end of an M9 strap to the strap, and sign-off does not, so at
  places with a feed point within 0.76 um of a strap end the two solve with different boxes (IR drop over bump
  alignments, Not run or not checked). At the planned place this makes the sweep read VSS 0.14 mV above
  sign-off; at the worst VSS place no feed point lies that close to a strap end.
- Sign-off's own ``ir`` check ran at the planned place and at the worst place of each rail in the storm. Every
  other place was solved by the project's sweep in sign-off's solver model. Sign-off's check runs the bench's
  functional workload only, so the shift workload rests on the sweep alone.
