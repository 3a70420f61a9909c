===================================
Static IR drop solvers at the SRAMs
===================================

Sign-off's ``ir`` check solves the grid with OpenROAD's solver, while ``make ir-shift`` used the layout tool's
own. Given the same storm powers on the ``route-5`` layout, the layout tool read 26.7 mV at the deadline SRAM
where sign-off read 10.9 mV, with the cells within 1.3 mV. All runs here are on the release 1.0 layout (the
routed DEF of 9f0f025) with the flush storm's instance powers of run ``release-1``: every instance's power
from sign-off's power check, each SRAM with 3.5 mW more, 102.91 mW in all. Drops are static,
at 0.7 V.

Both solvers on the same inputs
===============================

In run ``ir-solver-1`` both solvers read the same DEF and LEFs, the storm's powers, sign-off's sheet and cut
resistances and the planned feed points as boxes of the M9 strap width (1.52 um), at commit 7917c7d. OpenROAD's
solve reproduced sign-off's voltage files within 0.30 mV at every cell and 0.06 mV at every SRAM. The layout
tool put far more drop on the SRAMs::

    u_sweep.u_deadline.u_macro   VDD  sign-off's solver 10.78 mV   layout tool 26.58 mV
    u_chain.u_state_b0.u_macro   VDD  sign-off's solver 10.20 mV   layout tool 24.87 mV
    cells, largest difference    VDD 0.97 mV, VSS 1.46 mV

The layout tool writes its network as a SPICE deck, which we solved in ngspice (run ``ir-solver-2``). The deck
reproduces the tool's cell voltages within 0.001 mV and shows how it loads an SRAM: the current is spread evenly
over the nodes of the SRAM's M4 supply stripes, which meet only through the M5 straps above, and the SRAM's
figure is the worst of those nodes::

    u_sweep.u_deadline.u_macro   reported 26.58  sink nodes 1870: min 6.25 mean 13.32 max 26.58  I 8.811 mA

OpenROAD's solver, by its source, puts an SRAM's current into one node that is joined by 1 mOhm to every pin
shape of the SRAM, which ties the stripes together inside it, and reports that node. We changed only this in
the deck, joining one node by 1 mOhm to the middle of each stripe and putting the SRAM's current there. The
deck then reads within 0.33 mV of OpenROAD at every SRAM on both rails, 10.66 against 10.78 mV at the deadline
SRAM on VDD. So the whole difference at the SRAMs is the SRAM model. The layout tool has no option for it.

The other ideas did not move the SRAMs. Feed boxes of 1 um instead of 1.52 um changed the worst pins by at most
0.14 mV in either solver. In the layout tool each SRAM is counted once: the deck of the shift workload's run
draws 29.205 mW, the Liberty total of 25.906 mW and 0.3 mW for each SRAM (run ``ir-solver-3``). With the SRAMs
unpowered the two solvers agree within 0.32 mV at the SRAMs, and the cells still differ by up to 1.36 mV.

The fix
=======

``make ir-shift`` now has the layout tool compute the shift workload's power and write every instance's power,
each SRAM with its idle allowance, to ``instances.tsv`` in the columns of sign-off's power table.
``flow/ir_solve.tcl`` then solves both rails in OpenROAD from that table, with the kit's sheet and cut
resistances, the flow's M8 and M9 values and feed boxes of the strap width. It reads no Liberty, because
OpenROAD's solver adds a power given by ``set_pdnsim_inst_power`` to any power it computes itself. On the
storm's powers (run ``ir-solver-5``, commit 7e35b77) it reads within 0.43 mV of sign-off at every pin, and
lower throughout. The flow's M8 and M9 resistances are 11 to 16% below sign-off's, and with sign-off's values
the same solver read within 0.30 mV (``ir-solver-1``).

.. list-table:: Worst drop (mV), storm over 512 destinations, planned bumps
   :header-rows: 1
   :stub-columns: 1

   * - Where
     - Sign-off (``release-1``)
     - Layout tool (``ir-solver-1``)
     - ``flow/ir_solve.tcl`` (``ir-solver-5``)
   * - Cells, VDD
     - 11.44
     - 12.09
     - 11.15
   * - 256x64 SRAMs, VDD
     - 8.69
     - 15.24
     - 8.44
   * - 256x34 SRAMs, VDD
     - 10.20
     - 24.87
     - 10.02
   * - 256x32 SRAM, VDD
     - 10.78
     - 26.58
     - 10.66
   * - Cells, VSS
     - 14.11
     - 15.66
     - 13.85
   * - 256x64 SRAMs, VSS
     - 9.28
     - 13.26
     - 8.94
   * - 256x34 SRAMs, VSS
     - 11.38
     - 17.22
     - 11.13
   * - 256x32 SRAM, VSS
     - 10.22
     - 16.27
     - 10.00

``make ir-shift`` on the same layout before the change (run ``ir-solver-4``) and after it (``ir-solver-6``),
from the same simulation dump::

    shift workload: 29.21 mW at TT (25.91 mW by Liberty, 11 SRAMs idle at 0.3 mW more each), 283637 pins with simulated activity, 173030 instances solved
    case       net     pins  drop mV  drop %  x1.25 %  worst pin
    planned    VDD   173030     3.13   0.447    0.559  _062561_ at (96.2010, 0.8100)
    planned    VSS   173030     3.88   0.554    0.693  _077208_ at (125.1720, 137.7000)
    shifted    VDD   173030     3.29   0.469    0.587  _062561_ at (96.2010, 0.8100)
    shifted    VSS   173030     3.56   0.508    0.635  _077208_ at (125.1720, 137.7000)
    ir_shift: PASS

.. list-table:: Worst drop (mV) of the shift workload, planned bumps
   :header-rows: 1
   :stub-columns: 1

   * - Where
     - Before (``ir-solver-4``)
     - After (``ir-solver-6``)
   * - Cells, VDD
     - 3.27
     - 3.13
   * - 256x64 SRAMs, VDD
     - 3.08
     - 1.82
   * - 256x34 SRAMs, VDD
     - 4.99
     - 2.10
   * - 256x32 SRAM, VDD
     - 5.34
     - 2.21
   * - Cells, VSS
     - 4.30
     - 3.88
   * - 256x64 SRAMs, VSS
     - 2.71
     - 1.91
   * - 256x34 SRAMs, VSS
     - 3.47
     - 2.32
   * - 256x32 SRAM, VSS
     - 3.35
     - 2.13

With the shifted bumps the worst drop went from 5.92 mV (0.845%, deadline SRAM) to 3.29 mV (0.469%, a cell by
the south edge). ``make ir-shift-negative`` now also damages the instance table and rejects all four inputs::

    ir_report: FAIL instances.tsv counts SRAM u_chain.u_desc_b0_hi.u_macro at 0.935900 mW, not at the 1.235900 mW of sram.rpt
    ir_report caught all four damaged inputs

Given a table with an instance that the layout lacks, ``flow/ir_solve.tcl`` stops (run ``ir-solver-7``)::

    Error: ir_solve.tcl, 88 ir_solve: 1 instances of the table are not in the layout, such as u_no_such.u_macro

The hand-off quotes sign-off's figures for the storm and these of OpenROAD's solver for the shift workload,
which sign-off's ``ir`` check does not run. Both come from one solver and one SRAM model.

Not run or not checked
======================

- Which SRAM model is nearer the truth is not known. The SRAM views are abstracts without an internal grid:
  OpenROAD's joins the stripes with an ideal conductor and the layout tool's leaves them apart and takes the
  worst node. The drops at the SRAMs are estimates.
- The cells still differ by up to 1.46 mV between the solvers, on the VSS rail along the north edge beside
  ``u_desc_b0_hi``, with the SRAMs powered or not. We did not analyse it.
- Only the planned bumps were compared for the storm, and the deck was solved in ngspice for the storm only.
- ``make ir-shift`` took 2.7 minutes, against 47 s with the layout tool's solver, because OpenROAD took
  about 2.5 minutes for the four solves beside other runs on the machine.
