=========================
Hand-off views and checks
=========================

Run ``handoff-1`` is ``make -j2 handoff`` and ``make -j2 handoff-check`` at commit 2bc45ef on the ``route-5``
database that run ``signoff-5`` judged. The DEF's sha256 (5a3918...c63167) equals the one in that run's report.
In this build folder make reran placement and routing once with the same layout scripts, which gave the same
DEF and netlist. The checks compared against the report of ``signoff-5`` in the main build folder, since this
one holds no sign-off run.

From an empty ``build/handoff``, ``make -j2 handoff`` took 56 s and ``make -j2 handoff-check`` 10 min 16 s on
the shared machine, at 4 threads a session and two sessions at a time. Most of the checks' time is the block's
side of the model check (two sessions of about 2 minutes, one port at a time) and the six read-backs of the
constraints. With everything up to date the two targets take 3 s and 1 min 48 s.

Views
=====

.. list-table:: ``build/handoff`` after ``handoff-1``
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Size
     - Contents
   * - ``eru.gds``
     - 101.3 MB
     - the merged layout, copied from the flow's GDS, macros as black boxes
   * - ``eru.v``
     - 9.0 MB
     - the final netlist without fill, decap and tap cells
   * - ``eru.lef``
     - 255 kB
     - 1,581 signal pins, VDD and VSS as 44 M9 straps each, M1 to M8 obstructed whole, M9 in the 89 gaps
       between the straps
   * - ``eru.spef``
     - 121.6 MB
     - equal to sign-off's SS parasitics apart from the date line; serves SS, TT and FF
   * - ``eru_SS.lib``, ``eru_FF.lib``
     - 4.1 MB each
     - functional mode, each from a session of one corner, without the ports' driving cell
   * - ``eru_func.sdc``, ``eru_shift.sdc``, ``eru_capture.sdc``
     - 671 kB each
     - written back from an SS session, 3,150 port budgets each against one reference register per clock
   * - ``manifest.txt``
     -
     - commit 2bc45ef, run ``signoff-5``, the DEF's checksum and each view's size and sha256

The GDS carries the time of its merge in its headers, so its checksum changes with every merge of the same DEF.
The kit has no antenna rules, and its cells and macros no antenna areas, so the abstract carries no antenna
statements.

Timing model against the block
==============================

The block (netlist and SPEF) and the model in a one-instance wrapper were each timed in OpenSTA under the
functional budgets and loads, and each port's worst setup and hold slack was compared. The model is written
without the ports' driving cell, so both sides take a 30 ps input transition in its place. A budget that counts
from a register inside the block counts from the clock port in the wrapper, moved by that register's clock
arrival in the block. The tolerance is 5 ps, half the hold uncertainty, which is the margin that the parent keeps
against such errors.

.. list-table:: Largest difference, model minus block, in ps (ports compared)
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Ports compared
   * - Pass-through in
     - +0.4
     - -0.3
     - +0.4
     - -0.3
     - 577
   * - Pass-through out
     - +1.1
     - -1.2
     - +0.5
     - -0.7
     - 577
   * - Host
     - -0.2
     - +0.2
     - -0.2
     - -0.2
     - 75
   * - Completion
     - +1.6
     - -1.2
     - +0.6
     - -0.6
     - 66
   * - Transport
     - -0.1
     - -0.3
     - +0.2
     - -0.2
     - 56
   * - TX
     - +0.6
     - -0.9
     - -0.5
     - -0.3
     - 66
   * - Connect
     - **-10.8**
     - -0.8
     - **-5.6**
     - -0.5
     - 34
   * - APB
     - -0.2
     - +0.2
     - +0.1
     - +0.1
     - 65
   * - Scan
     - -0.2
     - -0.5
     - +0.3
     - -0.3
     - 26

The check fails on one port::

    check_model: SS FAIL conn_ready setup: block +140.153 ps, model +129.316 ps, -10.837 ps
    check_model: FF FAIL conn_ready setup: block +360.843 ps, model +355.238 ps, -5.605 ps

The model is written by the layout tool, whose delay calculation differs from sign-off's. Its own timing of the
block gives ``conn_ready`` +130.7 ps at SS, against the model's +129.3 ps, so the model follows the tool that
wrote it. The worst path runs from ``conn_ready`` through three hold buffers and a chain of OR3, OA332 and AO21
gates into the connect data register of the context unit. The error is pessimistic, so the parent loses 10.8 ps
of setup margin on that input and misses nothing. It stays as a listed miss, and ``make handoff-check`` ends in
FAIL on this step. Every other port is within 1.6 ps.

Eight ports were not compared, because the block bounds them with ``set_max_delay -ignore_clock_latency`` and a
model's check counts from the clock pin, with the block's clock latency inside:

.. list-table:: Ports bounded without clock latency, setup slack in ps (block / model)
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - ``rst_n``
     - +920.9 / +1167.1
     - +956.2 / +1097.1
   * - ``presetn``
     - +989.9 / +1099.3
     - +991.9 / +1057.0
   * - ``scan_in[12]`` to ``scan_in[15]``
     - +218.2 / +327.8
     - +377.5 / +442.8
   * - ``scan_out[12]``, ``scan_out[14]``
     - +419.2 / +577.3
     - +509.8 / +605.6

The scan pins of group 3 reach the APB registers, so in functional mode only the crossing bound between ``clk``
and ``pclk`` times them. At the parent these ports must be bounded from the hand-off constraints or by flat
timing, not from the model. Of the other port checks, 66 have no path on either side: the 27 inputs that the
function never reads, ``test_mode`` and ``scan_en`` under case analysis, and the hold side of the bounded ports.

The same comparison with the BUFx2 driving cell of the constraints (``make handoff-check-model-driven``) was run
once and is not judged. A Liberty pin carries the block's port wire as a lumped capacitance, so the parent's
driver sees its load without the wire's resistance. On the longest input wires the model then reads less setup
and more hold than the block:

.. list-table:: With the BUFx2 driver, largest difference in ps and ports beyond 5 ps
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Beyond 5 ps, SS / FF
   * - Pass-through in
     - -15.3
     - +15.2
     - -12.1
     - +10.9
     - 29 / 28
   * - Transport
     - -7.2
     - +8.0
     - -6.9
     - +6.8
     - 8 / 8
   * - Connect
     - -10.9
     - -0.6
     - -5.7
     - -0.4
     - 1 / 1
   * - Others
     - within 2.8
     - within 2.4
     - within 2.8
     - within 2.4
     - 0 / 0

The worst is ``rxp_data[393]``, whose port net carries 21.6 fF. Among the ports beyond 5 ps the smallest block
hold slack at FF is +13.5 ps (``tev_data[33]``, read 5.2 ps better by the model), so the model hides no hold
miss there, but it shows more margin than the block has.

Abstract against the layout
===========================

The abstract's 1,583 pins are the DEF's 1,583, each with its direction, use, layer and rectangles equal to the
DEF's, and its size equals the die. Every shape of the layout up to M7, read from the DEF with the kit's LEF
(routed wires, vias, special wires and the cells' and macros' own shapes), lies under the obstruction of its
layer, and every shape on M8 and M9 under an obstruction or a supply pin.

.. list-table:: Pins compared
   :header-rows: 1

   * - Side
     - Pins
     - Layers
   * - West
     - 577
     - M4, M6
   * - East
     - 577
     - M4, M6
   * - North
     - 261
     - M5
   * - South
     - 166
     - M5
   * - VDD, VSS
     - 2
     - 44 M9 straps each

The sides and counts are those of the floorplan's pin table. That table also allows M7 on the north and south
edges, which no pin uses.

.. list-table:: Layout shapes against the abstract
   :header-rows: 1

   * - Layer
     - Shapes
     - Outside
   * - M1
     - 247,257
     - 0
   * - M2
     - 854,952
     - 0
   * - M3
     - 684,183
     - 0
   * - M4
     - 290,850
     - 0
   * - M5
     - 183,179
     - 0
   * - M6
     - 84,234
     - 0
   * - M7
     - 37,366
     - 0
   * - M8
     - 3,548
     - 0
   * - M9
     - 2,596
     - 0

Some wires end up to 23 nm past the die (M5 from -0.023 to 138.263 um), so the obstructions reach as far. The
check reads the DEF, not the GDS.

Constraints read back
=====================

Each mode's hand-off constraints were read back on ``eru.v`` and ``eru.spef`` in a fresh OpenSTA session at each
corner. No name failed to match, ``check_setup`` found no unconstrained endpoint, no unclocked register, no loop
and no generated clock without its master, and the only ports without a budget are ``rst_n`` and ``presetn``,
which a ``set_max_delay`` bounds.

.. list-table:: Worst slack read back against ``signoff-5`` (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - func SS
     - +107.902
     - +107.902
     - +22.965
     - +22.965
   * - func FF
     - +318.379
     - +320.036
     - +6.603
     - +6.141
   * - shift SS
     - +220.691
     - +220.691
     - +22.964
     - +22.964
   * - shift FF
     - +447.143
     - +447.248
     - +5.912
     - +5.912
   * - capture SS
     - +220.691
     - +220.691
     - +22.965
     - +22.965
   * - capture FF
     - +447.143
     - +447.248
     - +5.912
     - +5.912

At SS the figures are sign-off's to the femtosecond. At FF the port budgets still count from the reference
registers chosen at SS, where sign-off takes those nearest the FF mean, which moves ``func`` by -1.7 ps of setup
and +0.5 ps of hold. Registers that ``check_setup`` reports with more than one clock are counted and not judged:
166 in ``func``, the APB registers and the APB reset synchronizer behind the ``pclk`` mux, and 14,131 in the
test modes. Each is timed on the clock its mode gives it, for example ``pclk`` in ``func`` and ``scan_g3`` in
shift for the APB registers.

OpenSTA passes no clock edge through a clock gate whose enable is held at 1 by case analysis, which leaves the
core untimed in functional mode (24,194 unconstrained endpoints on the kit's Liberty). The read-backs use a copy
of the kit's sequential Liberty without the condition on the gates' CLK to GCLK arcs, as sign-off reads it. A
parent that times the block flat in OpenSTA needs the same copy.

Negative cases
==============

Each check rejected a damaged copy of its view:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Damage
     - Caught as
   * - Timing model
     - ``host_valid``'s setup and ``tx_valid``'s clock-to-output 20 ps longer
     - ``host_valid`` setup -19.95 ps, ``tx_valid`` setup -21.27 and hold +18.41 ps
   * - Abstract
     - ``host_valid`` moved 0.5 um, ``dma_valid`` on M7, the M3 obstruction 1 um short, the size one site
       narrower
     - both pins' shapes differ, 336 M3 shapes outside, size 222.264 against 222.318 um
   * - Constraints
     - ``clk`` 50 ps shorter, ``cpl_valid`` without its budget, the frame register renamed
     - setup -50.0 ps off, ``cpl_valid`` unconstrained and without a budget, the pin not found while reading

Not checked
===========

The views and checks cover SS and FF only, with no TT view. The Liberty models are of the functional mode alone.
The GDS is the flow's merge, copied and not compared with the layout here, and the abstract is checked against
the DEF. Whether any port path crosses a macro, whose 10% derate the nominal model leaves to the parent's
derates, was not traced.

Timing model of conn_ready
==========================

In runs ``handoff-3`` and ``handoff-4`` the SS model read ``conn_ready`` 9.8 ps (setup) and 8.0 ps (hold)
pessimistic against the block. Run ``handoff-model-1`` repeated it at commit a13e966 in a build folder that
holds copies of the synthesis, placement and routing of ``signoff-9`` (routed DEF md5 8bd105e9...). There
``make -j2 handoff`` rebuilt only the views, and their Liberty files had the md5 of ``handoff-3``'s.
``make handoff-check-model`` failed as before::

    check_model: SS FAIL conn_ready setup: block +152.452 ps, model +142.671 ps, -9.781 ps
    check_model: SS FAIL conn_ready hold: block +77.664 ps, model +69.710 ps, -7.954 ps

We then timed the paths from ``conn_ready`` on both sides with ``report_checks``, with a 30 ps transition at
``conn_ready`` and ``clk``: the block in OpenSTA as the check does, and the block in the layout tool in the
session that writes the model. The worst setup path is the same on both sides. It runs from the port buffer
through ``_066538_`` (NOR2), ``_066539_`` (AO32x2), ``_066540_``, ``_066542_``, ``_066543_`` and
``rebuffer2644`` into ``_070826_`` (OA332x1) and ``_070827_`` (OAI21) at ``u_ctx.conn_data[1]``, the connect
data register. Every stage agrees within 0.2 ps except the OA332x1, and the budget's reference register, which
each session chooses for itself, starts the path 0.3 ps apart. The OA332x1 reads in OpenSTA (slack +152.452 ps)
and in the layout tool (slack +143.069 ps)::

     1   10.389  106.081  104.205 1039.377 v _070826_/Y (OA332x1_ASAP7_75t_L)
     1   10.389  106.434  113.679 1048.649 v _070826_/Y (OA332x1_ASAP7_75t_L)

In OpenSTA the worst hold path ends at ``u_ctx.conn_port_valid`` (+77.664 ps). In the layout tool it ends at
``u_ctx.conn_head[0]`` (+69.694 ps), through the AO32x2's B1 input, whose falling arc reads 23.679 ps there
against 35.007 ps in OpenSTA, where that path has +90.591 ps.

Both gates have one net on several inputs. ``_070826_`` has ``net2644`` on A1, B1 and C1, and ``_066539_`` has
the NOR2's output on B1 and B2. The two gates form the select of the connect data multiplexer, which ``port_load``
(``~conn_port_valid | conn_ready``) drives, so ``conn_ready`` is the port whose paths meet them. By default the
layout tool times the inputs of a gate that are tied to one net as switching at once, which here made the
OA332x1 slower and the AO32x2 faster. OpenSTA, and so sign-off, times one input at a time. The model's arcs follow
the delays of the tool that writes them, so the model carried 9.5 ps more on the OA332x1 and 11.3 ps less on
the AO32x2. The same setting explains the layout tool's worst slacks of the block. With it off, the tool reads
the functional setup at SS as +114.510 ps and hold at FF as +5.573 ps, where sign-off reads +114.491 and
+5.569 ps (``signoff-9``). With it on, the tool reads +105.838 and +4.993 ps (tool notes, Hand-off views).

The hand-off sessions that write the Liberty and SDC views now source the tool's setting for one input at a
time from the tool folder, after the parasitics are read. The layout stages keep the tool's default, so
release 1.1's layout is unchanged. Run ``handoff-model-2`` is ``make -j2 handoff`` (97 s) and then ``make -j2
handoff-check`` (13 min 43 s) at commit 39e4b5f, from empty hand-off folders and with the same copies of the
layout. The models' minimum period of ``clk`` at SS went from 960.875 to 952.157 ps, which is the period less
sign-off's worst setup to 0.02 ps. The three SDC views, the LEF and the netlist have the same md5 as before
the change. Of the port checks, only ``conn_ready`` moved by more than 0.001 ps:

.. list-table:: ``conn_ready``, worst slack in ps
   :header-rows: 1

   * - Check
     - Block
     - Model, ``handoff-model-1``
     - Model, ``handoff-model-2``
   * - Setup SS
     - +152.452
     - +142.671
     - +152.369
   * - Hold SS
     - +77.664
     - +69.710
     - +77.860
   * - Setup FF
     - +360.664
     - +360.429
     - +360.639
   * - Hold FF
     - +32.366
     - +32.384
     - +32.384

.. list-table:: Largest difference, model minus block, in ps, ``handoff-model-1`` / ``handoff-model-2``
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``conn_ready``
     - -9.78 / -0.08
     - -7.95 / +0.20
     - -0.24 / -0.02
     - +0.02 / +0.02
   * - Connect, other
     - +0.35 / +0.35
     - -0.94 / -0.94
     - -0.28 / -0.28
     - -0.43 / -0.43
   * - Pass-through in
     - +0.32 / +0.32
     - +0.34 / +0.34
     - +0.27 / +0.27
     - -0.27 / -0.27
   * - Pass-through out
     - +1.78 / +1.78
     - -1.29 / -1.29
     - +0.63 / +0.63
     - -0.87 / -0.87
   * - Host
     - -0.27 / -0.27
     - +0.36 / +0.36
     - -0.34 / -0.34
     - -0.22 / -0.22
   * - Completion
     - +0.90 / +0.90
     - -1.12 / -1.12
     - +0.52 / +0.52
     - -0.46 / -0.46
   * - Transport
     - -0.19 / -0.19
     - -0.52 / -0.52
     - +0.21 / +0.21
     - -0.26 / -0.26
   * - TX
     - +1.16 / +1.16
     - -1.24 / -1.24
     - +0.58 / +0.58
     - -0.53 / -0.53
   * - APB
     - -0.22 / -0.22
     - +0.18 / +0.18
     - +0.17 / +0.17
     - -0.08 / -0.08
   * - Scan
     - +0.23 / +0.23
     - -0.56 / -0.56
     - -0.21 / -0.21
     - -0.28 / -0.28

Every check and negative of ``make handoff-check`` passed::

    handoff-check: PASS handoff-check-model (280 s)
    handoff-check: PASS handoff-check-model-negative (14 s)
    handoff-check: PASS handoff-check-abstract (52 s)
    handoff-check: PASS handoff-check-abstract-negative (59 s)
    handoff-check: PASS handoff-check-pins (6 s)
    handoff-check: PASS handoff-check-pins-negative (5 s)
    handoff-check: PASS handoff-check-sdc (308 s)
    handoff-check: PASS handoff-check-sdc-negative (95 s)
    handoff-check: failed: none

The damaged model is still caught, now on its three damaged checks alone (``conn_ready`` failed there too
before)::

    check_model: SS FAIL host_valid setup: block +407.566 ps, model +387.479 ps, -20.087 ps
    check_model: SS FAIL tx_valid setup: block +266.950 ps, model +245.957 ps, -20.993 ps
    check_model: SS FAIL tx_valid hold: block +201.309 ps, model +220.010 ps, +18.701 ps

The pins equal release 1.0's table (``check_pin_table: ... 0 differences``), and the SDC read-backs agree with
sign-off within 0.454 ps, as in ``handoff-3``. ``make handoff-check-model-driven``, which is not judged, now
reads ``conn_ready`` within 0.18 ps (setup) and 0.16 ps (hold) at SS. It was not run before the change on
this layout (``handoff-1`` read -10.9 ps of setup there on ``route-5``). It
still reads up to 12.1 ps less setup and 11.9 ps more hold on the pass-through inputs (``rxp_data[179]`` at
SS), the lumped port wire that the previous sections describe, with 30 checks beyond 5 ps at SS and 31 at
FF. The layouts of ``route-5`` and ``signoff-8``, where ``conn_ready`` missed too, were not timed again, and
the layout stages still time joint inputs as the tool's default does.
