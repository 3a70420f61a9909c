=========================
Fulgurite-ERU IR results
=========================

The ``eru`` block (222.318 x 138.24 um, ASAP7) has one supply, VDD at 0.7 V, and one ground, VSS. Both are fed
from the NIC's bumps straight down onto the block's own M9 straps, with no parent grid in between. This document
gives the static IR drop of the block for the two workloads of the statement of work, the flush storm and scan
shift with random fill, at the workload's power and at 1.25 times it, for chip integration. Each figure names
the run that made it. The runs are recorded in the project's run records (Static IR drop of the storms).

All figures are static drops at the typical corner (TT, 0.7 V). The first section gives the signed-off layout
(run ``signoff-7``, commit 9f0f025). The sections after it analyse the routed layout of the frozen RTL (run
``route-5``), on the same grid, before the RTL changes after the freeze and before the edge rows were kept
free of logic. The drop of VDD is the supply less the lowest voltage at a cell's supply pin, and the drop of VSS
is the highest voltage on it. The drop at 1.25 times the power is the solved drop times 1.25, since a static
solution is linear in the cell currents.

Signed-off layout
=================

.. list-table:: Static drop of the signed-off layout, limit 2.4% at the workload's power
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Workload, bumps
     - Power
     - Run
     - VDD
     - VSS
     - Worse at 1.25 times
   * - Storm over 512 destinations, planned
     - 102.9 mW
     - ``signoff-7``
     - 1.63%
     - 2.02%
     - 2.52%
   * - Same, both arrays shifted by half a pitch
     - 102.9 mW
     - ``ir-edge-2``
     - 1.85%
     - 1.83%
     - 2.31%
   * - Same, both arrays moved 18.75 um east and north
     - 102.9 mW
     - ``ir-align-5``
     - 2.34%
     - 1.96%
     - 2.93%
   * - Same, both arrays moved 12.5 um east and north
     - 102.9 mW
     - ``ir-align-6``
     - 1.96%
     - 2.13%
     - 2.67%
   * - Shift with random fill, planned
     - 28.9 mW
     - ``signoff-7`` (``make ir-shift``)
     - 0.76%
     - 0.61%
     - 0.95%
   * - Same, both arrays shifted
     - 28.9 mW
     - ``signoff-7`` (``make ir-shift``)
     - 0.85%
     - 0.56%
     - 1.06%

The worst storm pin is on VSS at (125.17, 137.70), in the second row from the top in the channel between the
two north descriptor macros of bank 0, and the shift workload's worst VDD pin is the deadline SRAM. The top and
bottom rows hold no logic, because their outer VSS rails lie on the die edge, where no via from the M5 straps can
land. Before that, a macro's clock delay buffer in the top row dropped VSS by 3.74% (run ``signoff-6``). Keeping
those rows free also moved the south-west pass-through flop, the worst VDD pin below, one row up: the worst place
of the alignment sweep below reads 2.34% on this layout against 2.79% on ``route-5``, and the place that was
just over the limit there, 12.5 um on both axes, reads 2.13% (VSS). The other 62 places of the sweep were not
solved on this layout, so the alignment window below still stands as the requirement. The drop
maps ``doc/ir_map_storm.png`` and ``doc/ir_map_shift.png`` (``make ir-maps``, drawn by ``scripts/ir_map.py``)
show this layout.

Grid and bumps
==============

.. list-table:: Power grid, each rail
   :header-rows: 1
   :widths: 16 26 58

   * - Layers
     - Straps
     - Use
   * - M1, M2
     - 0.018 um rails on every row
     - cell supply pins
   * - M5
     - 0.12 um every 4.32 um
     - ties the rails and the macros' M4 supply pins to M6
   * - M6, M7
     - 0.544 um every 12.8 um
     - sparse, to leave the tracks to signals
   * - M8, M9
     - 1.52 um every 5.04 um
     - dense meshes under the bumps, no signals

Each rail has its own bumps on a 50 um pitch, and the VSS array is offset from the VDD array by 25 um in both
directions. A bump feeds the M9 straps of its rail under its 16 um pad, at four points along each strap. The
grid script (``flow/pdn.tcl``) assumes both arrays centred on the block, which puts the bump centres at these
places, measured from the block's lower left corner:

.. list-table:: Planned bump centres
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 23.66 + 50 i
     - 19.12 + 50 j
   * - VSS
     - 48.66 + 50 i
     - 44.12 + 50 j

With the planned alignment VDD has 12 whole bumps and three cut by the east edge (156 feed points), and VSS has
8 whole bumps and 12 cut by an edge (150 feed points). The second case of every analysis moves both arrays by
25 um in x and in y, which swaps the places of the two rails (VDD 130 and VSS 180 feed points).

The limit and the block's share
===============================

The statement of work allows 3% of the supply per rail at 1.25 times the power of each workload, which is
2.4% (16.8 mV) at the workload's own power. In a hierarchy the drops of the levels add, so the limit is shared
out between them. The block is fed directly by the bumps over it and no NIC-level metal carries its current, so
it takes the whole 3%. Our analysis holds each feed point at exactly 0.7 V, so whatever lies in series with a
bump at the NIC level (the bump, its pad and the via stack down to M9) must fit in what the block leaves. With
the planned alignment the storm uses 2.44% on VDD at 1.25 times its power, which leaves 0.56 points. With the
arrays moved by half a pitch it uses 2.73%, which leaves 0.27 points.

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
   * - Flush storm over all 512 destinations (run ``ir-storm512-1``)
     - 102.4 mW
     - SRAMs 68.0, flops 18.4, logic 9.2, clock tree 6.8 mW
     - 146.2 mA
     - 182.8 mA
   * - Shift with random fill (run ``ir-shift-3``)
     - 28.9 mW
     - SRAMs 13.6, flops 8.3, logic 4.6, clock tree 2.3 mW
     - 41.2 mA
     - 51.5 mA

The storm is the power window of the bench's workload run over the flush storm that tears down all 512
destinations, one descriptor each, while new enqueues connect. Every SRAM counts at its Liberty power and
3.5 mW more. The bench's other storm, over 64 destinations of eight descriptors, draws 100.7 mW (run
``ir-storm64-1``). The shift workload is a gate-level scan shift of the final netlist with every chain filled
with random data, and every SRAM counts at its Liberty power and 0.3 mW more, since shift holds the SRAMs'
enables low. The specification explains both (Power grid and IR drop).

Drop
====

.. list-table:: Static drop, limit 2.4% at the workload's power and 3% at 1.25 times it
   :header-rows: 1
   :widths: 18 10 8 10 10 12 32

   * - Workload, bumps
     - Run
     - Rail
     - Drop
     - Drop %
     - At 1.25 %
     - Worst pin (x, y in um)
   * - Storm, planned
     - ``ir-storm512-1``
     - VDD
     - 13.7 mV
     - 1.95
     - 2.44
     - pass-through flop ``u_passthru.stage1_data[52]`` (0.78, 0.27), south-west corner
   * - 
     - 
     - VSS
     - 13.0 mV
     - 1.86
     - 2.33
     - buffer ``load_slew13228`` (76.92, 0.00), south edge beside the context store
   * - Storm, shifted by half a pitch
     - ``ir-storm512-2``
     - VDD
     - 15.3 mV
     - 2.18
     - 2.73
     - the same flop
   * - 
     - 
     - VSS
     - 13.4 mV
     - 1.91
     - 2.38
     - the same buffer
   * - Shift, planned
     - ``ir-shift-3``
     - VDD
     - 5.4 mV
     - 0.77
     - 0.96
     - deadline SRAM ``u_sweep.u_deadline`` (19.30, 21.17)
   * - 
     - 
     - VSS
     - 3.8 mV
     - 0.55
     - 0.68
     - end cap of row 0 (77.11, 0.00), south edge beside the context store
   * - Shift, shifted by half a pitch
     - ``ir-shift-3``
     - VDD
     - 6.0 mV
     - 0.85
     - 1.06
     - the same SRAM
   * - 
     - 
     - VSS
     - 3.9 mV
     - 0.55
     - 0.69
     - the same end cap

The storm over 64 destinations reads up to 0.03 points more than the storm over 512 at the same pins, although
it draws less power: 1.96% and 1.89% with the planned bumps, 2.19% and 1.94% shifted (runs ``ir-storm64-1``
and ``ir-storm64-2``). Both storms switch the pass-through alike, and it sets the worst pins.

.. figure:: ir_map_storm.png
   :width: 100%
   :alt: Drop map of the flush storm over 512 destinations, VDD left and VSS right

   Flush storm over 512 destinations with the planned bumps on the signed-off layout (run ``signoff-7``), VDD
   left and VSS right,
   drawn by ``scripts/ir_map.py`` (``make ir-maps``). Each square micron shows its largest drop, from dark blue
   at 0 to red at 16.8 mV (2.4%); macros show the drop at their own pin. White dots are the rail's feed points,
   and a black ring marks the worst pin.

.. figure:: ir_map_shift.png
   :width: 100%
   :alt: Drop map of the shift workload, VDD left and VSS right

   Shift with random fill with the planned bumps on the signed-off layout (``make ir-shift`` in run
   ``signoff-7``), on the same scale, drawn by
   ``scripts/ir_map.py`` (``make ir-maps``).

The drop is highest along the south edge. The M6 and M7 straps start with VSS, so the first VDD strap on M6 runs
9.6 um above the south edge, and the bottom rows reach it only through the thin M5 straps. The first stage of
the pass-through sits in the south-west corner, where this costs most.

Bump alignment
==============

The two alignments above are not the extremes. Where the NIC's bump array falls on the block is set by the
block's place in the NIC, and any move up to one pitch gives a different feed. We moved both arrays together
by dx and dy from the planned alignment (east and north positive), in steps of 6.25 um over a whole pitch, and
solved the storm over 512 destinations at each of the 64 places (run ``ir-align-1``). On VDD 11 places exceed
2.4%, all with dx or dy at +18.75 um, where no VDD bump pad reaches the straps of the west margin (dx) or of
the south edge (dy). Sign-off's own check confirms the worst, dx = dy = 18.75 um, at 2.79% (19.5 mV, run
``ir-align-2``), which is 3.49% at 1.25 times the power, and finds one more just over the limit, dx = dy =
12.5 um at 2.402% (run ``ir-align-3``). VSS stays within the limit at every place, at most 2.36% at dx = dy =
-6.25 um (run ``ir-align-4``). The worst VDD pin is the south-west corner flop at every place.

.. list-table:: Drop of the storm by the move of both bump arrays from the planned centres
   :header-rows: 1
   :widths: 40 30 30

   * - Move (dx, dy)
     - Worst VDD drop
     - Worst VSS drop
   * - Each of dx and dy from -25 to +6.25 um
     - 2.20% at (6.25, 25)
     - 2.36% at (-6.25, -6.25)
   * - One of dx and dy at +12.5 um, the other from -25 to +6.25 um
     - 2.32% at (12.5, 25)
     - 2.25%
   * - Both at +12.5 um
     - 2.40% (sign-off), over the limit
     - 1.85%
   * - One of dx and dy at +18.75 um
     - 2.79% at (18.75, 18.75), 11 of 15 places over 2.4%
     - 2.26%

Until the grid is changed, the drop holds only with the bump arrays placed within -25 to +6.25 um of the
planned centres in each direction (a move of +25 um is the same as one of -25 um), or with one of the two moves
at +12.5 um. The places were sampled at 6.25 um, so the edges of the band that fails are known only to within
one step. Figures other than sign-off's come from our own solves, which read within 0.3 mV of sign-off at the
five places that both ran. This is open, and listed with the runs.

What the figures rest on
========================

- The SRAM views are typical only. Their Liberty power, and so every figure above, is an estimate. The storm
  counts each SRAM's accesses twice (by Liberty and in the 3.5 mW), so its SRAM power is conservative, while the
  idle SRAMs in shift count only their clock pin, leakage and 0.3 mW.
- Power is at TT from simulations without cell delays, so glitches are not counted.
- Only static drop was analysed. Dynamic drop and current density were not.
- The storm's drops are sign-off's. The shift workload's come from our own script, which solves each rail on the
  same grid with the same feed points but with the layout tool's solver and the flow's M8 and M9 resistances
  (11 to 16% lower than sign-off's, worth about 0.2 mV). Given the storm's powers and sign-off's resistances,
  that solver agrees with the one that sign-off runs within 1.3 mV at every cell pin but puts far more drop on
  the macros (26.7 against 10.9 mV at the deadline SRAM), so the shift figure at the deadline SRAM is the more
  pessimistic.
- The alignment figures of run ``ir-align-1`` are our own solves with OpenROAD's solver on sign-off's database,
  powers and layer resistances. Sign-off ran five of the 64 places.
