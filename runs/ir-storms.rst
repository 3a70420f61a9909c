============================
Static IR drop of the storms
============================

All runs here are on the ``route-5`` layout of the frozen RTL. Sign-off's runs are ``signoff run
signoff/eru.toml --only power,ir`` with the ``-D`` settings given and the configuration of commit 06adae3 (the
storms' windows and the bench of commit 1f0203d). Drops are static, at TT and 0.7 V, against the
specification's 2.4% at the workload's power.

The worst VDD pin with the bumps shifted
========================================

Run ``ir-shifted-2`` read 2.18% on VDD with both bump arrays shifted by half a pitch, against 1.95% with the
planned arrays in ``signoff-5``, at the same pass-through flop in the south-west corner::

    signoff-5     drop/VDD 1.9471 % (at most 2.4), 13.6 mV at u_passthru.stage1_data[52]$_DFF_P_ (0.783, 0.27)
    ir-shifted-2  drop/VDD 2.1754 % (at most 2.4), 15.2 mV at u_passthru.stage1_data[52]$_DFF_P_ (0.783, 0.27)

To split that drop we solved VDD by hand with OpenROAD's solver on the database of ``signoff-5``, with its
instance powers and layer resistances, the macros' 3.5 mW and the feed points as sources (run ``ir-split-1``).
Holding every M9 strap at 0.7 V, at each crossing with an M8 strap of its rail, leaves only the drop below M9.

.. list-table:: VDD drop at the corner flop, ``signoff-5`` powers
   :header-rows: 1
   :widths: 70 30

   * - Sources and resistances
     - mV
   * - Planned feed points (sign-off read 13.63)
     - 13.46
   * - Feed points shifted by half a pitch (sign-off read 15.23)
     - 15.24
   * - Every M9 strap held at the supply
     - 11.89
   * - The same, with M5 at a tenth of its resistance
     - 4.81
   * - The same, with M6, M7 and their vias at a tenth
     - 9.17
   * - The same, with M1, M2 and their vias at a tenth
     - 11.05

So 11.9 of the 13.5 mV lie below M9, the same for both alignments, and the bumps add 1.6 mV with the planned
arrays and 3.4 mV with the shifted ones. The part below M9 comes from the grid at the south edge. The M6 and M7
straps start with VSS, at 3.2 um from the south edge, so the first VDD strap on M6 runs at 9.6 um. The cells of
the bottom 35 rows reach it only through the 0.12 um M5 straps, from one side and over up to 9.3 um, while rows
further in have an M6 strap of each rail within 6.4 um on both sides. Lowering M5's resistance removes most of
it, as the table shows. Most of the south edge reads 7 to 12 mV below M9, against 2 to 3 mV inside the block,
and the corner, where the first pass-through stage sits, is the worst of it.

The bumps' part is the feed lost by the shift. The die is 138.24 um high, which holds three rows of VDD bumps at
the planned alignment (y = 19, 69 and 119 um) but two when shifted (44 and 94 um); the rows at -6 and 144 um
reach the die with one point row each. The VDD array goes from 12 whole bumps and 156 feed points to 8 whole
bumps and 130 feed points, and the nearest whole VDD bump to the corner moves from (23.7, 19.1) to (48.7,
44.1). The cut bump at the corner gives one feed point at (3.52, 0.12), on a single strap, which does not make
up for it.

Neither is a fault of the shift itself. The shift shows a weak south edge that the planned alignment hides,
and the next section shows that other alignments expose it further.

Alignment of the bump arrays
============================

``flow/pdn.tcl`` centres both arrays on the die: VDD bumps at x = 23.66 + 50 i and y = 19.12 + 50 j um from the
lower left corner, VSS bumps at x = 48.66 + 50 i and y = 44.12 + 50 j. Where the NIC's bumps fall is set by the
block's place in the NIC, so the arrays may sit anywhere within one pitch of this, and the half-pitch shift is
only one such place. Run ``ir-align-1`` wrote the feed points by the rule of ``flow/pdn.tcl`` for both arrays
moved by (dx, dy), east and north positive, in steps of 6.25 um over a whole pitch, and solved each rail as
above with the powers of the storm over 512 destinations (run ``ir-storm512-1``), 128 solves. VDD drop in mV,
against 16.8 mV:

.. list-table:: VDD drop (mV) by the move of both arrays, ``ir-align-1``
   :header-rows: 1
   :stub-columns: 1

   * - dy \\ dx
     - -18.75
     - -12.5
     - -6.25
     - 0
     - 6.25
     - 12.5
     - 18.75
     - 25
   * - 25
     - 14.37
     - 13.61
     - 14.25
     - 14.80
     - 15.41
     - 16.26
     - 18.18
     - 15.28
   * - 18.75
     - 16.61
     - 15.87
     - 16.13
     - 16.43
     - 16.84
     - 17.57
     - 19.35
     - 17.23
   * - 12.5
     - 15.50
     - 14.82
     - 15.04
     - 15.40
     - 15.84
     - 16.68
     - 18.53
     - 16.16
   * - 6.25
     - 13.71
     - 13.16
     - 13.45
     - 13.91
     - 14.47
     - 15.51
     - 17.49
     - 14.50
   * - 0
     - 12.89
     - 12.50
     - 12.92
     - 13.48
     - 14.12
     - 15.23
     - 17.29
     - 13.87
   * - -6.25
     - 12.54
     - 12.22
     - 12.81
     - 13.46
     - 14.18
     - 15.34
     - 17.46
     - 13.75
   * - -12.5
     - 12.38
     - 12.16
     - 12.77
     - 13.43
     - 14.11
     - 15.23
     - 17.27
     - 13.63
   * - -18.75
     - 13.06
     - 12.61
     - 13.28
     - 13.94
     - 14.64
     - 15.66
     - 17.67
     - 14.20

Every place fails on VDD where the arrays move by 18.75 um east, and most where they move by 18.75 um north:
11 of 64 exceed 16.8 mV in these solves. With dx at 18.75 um the VDD columns stand at x = -7.6 and 42.4 um, and
the first one's pad ends at 0.4 um, short of the first VDD strap at 3.5 um, so the west margin has no VDD feed
within 38 um. With dy at 18.75 um the rows stand at -12.1 and 37.9 um, and the south edge has none within 31
um. The worst pin is the corner flop at every place. VSS stays under 16.8 mV everywhere, at most 16.52 mV at
(-6.25, -6.25).

Sign-off then ran three of the places, with ``-D bumps=`` feed point files written for them by the same rule
(in ``build/analysis``, not committed): the worst (run ``ir-align-2``), the highest place below the band
(``ir-align-3``) and the worst for VSS (``ir-align-4``)::

    ir-align-2 (18.75, 18.75)   fail drop/VDD: 2.7917 % (at most 2.4), 19.5 mV at u_passthru.stage1_data[52]$_DFF_P_ (0.783, 0.27)
    ir-align-3 (12.5, 12.5)     fail drop/VDD: 2.4024 % (at most 2.4), 16.8 mV at u_passthru.stage1_data[52]$_DFF_P_ (0.783, 0.27)
    ir-align-4 (-6.25, -6.25)   pass drop/VSS: 2.3597 % (at most 2.4), 16.5 mV at load_slew13228 (76.923, 0)

At these places and at the planned one our solves read 0.14 to 0.19 mV below sign-off on VDD and within 0.02
mV of it on VSS. At the half-pitch place they read 0.01 mV above on VDD and 0.27 mV below on VSS. So (12.5,
12.5), at 16.68 mV here, fails by a hair in sign-off. The block
meets the limit only for part of the possible alignments: with the arrays within -25 to +6.25 um of the
planned centres in each direction, or with one move at +12.5 um and the other in that range (at most 2.32%
in our solves). The grid or the bump feed has to change, and which is a decision still open: a grid change
reruns the layout, while a bound on the alignment is a requirement on the NIC.

To size a grid change we added, in the solver only, one VDD strap on M6 along the south edge (0.544 um wide at
y = 0.6 um), tied to every VDD M5 strap and to the VDD M7 straps extended down to it (run ``ir-split-2``, storm
over 512 destinations). The layout was not changed.

.. list-table:: VDD drop with a VDD M6 strap along the south edge, solver only
   :header-rows: 1
   :widths: 40 20 20 20

   * - Feed
     - Grid as built (mV)
     - With the strap (mV)
     - Worst pin with the strap
   * - Every M9 strap held at the supply
     - 11.90
     - 8.08
     - deadline SRAM
   * - Planned
     - 13.48
     - 9.19
     - deadline SRAM
   * - Shifted by half a pitch
     - 15.28
     - 11.51
     - destination SRAM ``u_state_b0``
   * - Moved by (18.75, 18.75)
     - 19.35
     - 14.40 (2.06%)
     - deadline SRAM

The strap would cost the M6 tracks of the bottom 1.2 um, where the west and east edges carry pass-through pins,
and the north edge has the same pattern for VSS (its first M6 strap 7 um from the edge). Neither was tried in
the layout.

The two storms
==============

The bench's workload run now ends with a second flush storm, over all 512 destinations with one descriptor
each, and prints each storm's window (``FIGURE storm64_start_ns`` to ``storm512_end_ns``, 16109 to 16676 ns and
22442 to 23809 ns). ``signoff/eru_storm512.toml`` and ``signoff/eru_storm64.toml`` set the power window to
either, and ``signoff/eru.toml`` takes one with ``-D storm=``, by default the storm over 512.

.. list-table:: Power and drop of both storms (sign-off)
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Run
     - Storm, bumps
     - Power
     - SRAMs
     - VDD drop
     - VSS drop
   * - ``ir-storm512-1``
     - 512, planned
     - 102.36 mW
     - 68.00 mW
     - 1.951% (13.7 mV)
     - 1.862% (13.0 mV)
   * - ``ir-storm512-2``
     - 512, shifted
     - 102.36 mW
     - 68.00 mW
     - 2.182% (15.3 mV)
     - 1.907% (13.4 mV)
   * - ``ir-storm64-1``
     - 64, planned
     - 100.66 mW
     - 67.88 mW
     - 1.963% (13.7 mV)
     - 1.892% (13.2 mV)
   * - ``ir-storm64-2``
     - 64, shifted
     - 100.66 mW
     - 67.88 mW
     - 2.192% (15.3 mV)
     - 1.936% (13.5 mV)

The storm over 512 draws 1.7 mW more, most of it in the logic (9.16 against 7.68 mW), and sign-off's
configuration now takes it. The storm over 64 still reads up to 0.03 points more drop, at the same two pins,
because those pins sit by the pass-through and the context store, which switch alike in both storms. Every
pin had its activity from the run (278,212 pins). The worst pins are those of ``signoff-5``, whose window was the
whole workload run (100.4 mW).

Shift workload with idle SRAMs
==============================

The shift script took the SRAMs' Liberty power alone, 0.94 mW each from the clock pin and leakage. It now adds
the 0.3 mW of an idle SRAM to each macro before the solve, and its report fails a macro without it. Run
``ir-shift-3`` is ``make ir-shift`` at commit d7a8bc9 on the ``route-5`` layout, with a fresh gate-level
simulation::

    shift workload: 28.85 mW at TT (25.55 mW by Liberty, 11 SRAMs idle at 0.3 mW more each), 279793 pins with simulated activity
    case       net     pins  drop mV  drop %  x1.25 %  worst pin
    planned    VDD   171701     5.37   0.767    0.958  u_sweep.u_deadline.u_macro at (19.3000, 21.1680)
    planned    VSS   171701     3.82   0.545    0.682  PHY_EDGE_ROW_0_2_Right_1632 at (77.1120, 0.0000)
    shifted    VDD   171701     5.95   0.849    1.062  u_sweep.u_deadline.u_macro at (19.3000, 21.1680)
    shifted    VSS   171701     3.88   0.555    0.693  PHY_EDGE_ROW_0_2_Right_1632 at (77.1120, 0.0000)
    ir_shift: PASS

.. list-table:: Shift workload before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ir-shift-2``
     - ``ir-shift-3``
   * - Power at TT
     - 25.55 mW
     - 28.85 mW
   * - Worst drop, planned bumps
     - 0.589% (VDD)
     - 0.767% (VDD)
   * - Worst drop, shifted bumps
     - 0.660% (VDD), 0.825% at 1.25 times
     - 0.849% (VDD), 1.062% at 1.25 times

``make ir-shift-negative`` rejects all three damaged inputs, the new one being an SRAM counted at its Liberty
power alone::

    ir_report: FAIL SRAM u_chain.u_desc_b0_hi.u_macro counted at 0.9359 mW, without the idle power of 0.3 mW on its Liberty 0.9359 mW
    ir_report caught all three damaged inputs

The drop maps of the storm over 512 and of the shift workload, both with the planned bumps, are written by
``make ir-maps`` (``doc/ir_map_storm.png`` from ``ir-storm512-1``, ``doc/ir_map_shift.png`` from
``ir-shift-3``).

Not run or not checked
======================

- The alignment runs cover only the storm over 512 destinations, and five of the 64 places went through
  sign-off (the planned, the half-pitch and three others). The shift workload was not moved.
- The worst VSS pin, a buffer at (76.92, 0) beside the context store, reads 12.35 of its 13.0 mV with every M9
  strap held at the supply, so it too is local to the south edge. A tenth of the rails' resistance moves it away,
  but we have not analysed it further.
- The layout tool's solver, which the shift script used, puts far more drop on the macros than sign-off's:
  solved with the storm's powers it read 26.7 mV at the deadline SRAM against 10.9 mV, while the cells agree
  within 1.3 mV. The shift figures at the macros here are therefore the more pessimistic. The record Static IR
  drop solvers at the SRAMs finds the cause in the solver's SRAM model and moves the shift solve to sign-off's
  solver.
- Dynamic drop and current density were not analysed.
