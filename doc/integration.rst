===============================
Fulgurite-ERU integration notes
===============================

The ``eru`` block is a hard macro of 222.318 x 138.24 um in ASAP7, and the NIC places two of them, one for each
400 Gb/s port. Each instance sits on its port's receive path. The receive parser's bus enters on the west edge
and leaves for DMA on the east edge two cycles later. The host side connects on the north edge and the
transport side on the south edge. The core runs on ``clk`` at 937.5 MHz and the registers on ``pclk`` at
100 MHz. Signals stay within M1 to M7, and the block's own power mesh on M8 and M9 takes its supply straight
from the NIC's bumps above it.

These notes are for the engineer who places and connects the two instances. The behaviour behind the ports is
given in the Fulgurite-ERU interface and the Fulgurite-ERU specification, which these notes cite by section. Release 1.1
keeps the outline, the pins, the function and the M9 supply straps of release 1.0 and changes only the power
grid below M9, so that the static drop meets the limit wherever the NIC's bump arrays fall on the block. The
section Changes from release 1.0 compares the two releases' hand-off views.

The figure tables are not typed in. ``make integration-tables SIGNOFF_RUN_DIR=DIR RUN_NAME=NAME`` times each
mode at SS and FF on a sign-off run's routed database and parasitics, reads the run's DEF, power and IR reports
and the shift workload's IR report, and writes the Integration tables, which these notes include. It refuses a
run whose worst slacks or mean clock arrivals it does not reproduce within 0.5 ps, since its session would then
not time the layout as sign-off did. Each table's title names its run, and figures in the text name theirs.

.. include:: integration_tables.rst
   :start-after: .. begin source
   :end-before: .. end source

Placement
=========

Outline and grid
----------------

The die is the core, 222.318 x 138.24 um (30,733 um2, aspect 1.608). The specification derives it from the
frozen netlist at 52% starting utilization (RTL freeze). It holds 512 rows of 0.27 um and 4,117 sites of
0.054 um, and a VSS rail runs along both the north and the south edge. The block has no halo of its own, since
cells and pins reach every edge.

The pins sit on tracks counted from the block's own origin (M4 and M5 every 0.048 um from 0.012 um, M6 every
0.064 um from 0.016 um). If the NIC's tracks start at its own origin with the same offsets, and its rows, like
the block's, start with a VSS rail there, an origin at a multiple of 0.432 um in x and of 8.64 um in y keeps
every pin on a NIC track and lets the NIC's rows meet the block's edge rails with VSS against VSS.

Orientation
-----------

Both instances are placed in R0 (DEF orientation N). The other orientations fail for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Orientation
     - Result
   * - R0
     - Pass-through from west to east, host side north, transport side south, as the statement of work asks.
       The power grid was analysed in this orientation.
   * - MX
     - The host, completion, APB and test pins face south and the transport pins north, against the pin sides
       of the specification (Floorplan, Pins).
   * - MY, R180
     - The pass-through would enter on the east edge and leave on the west, so the bus would have to cross
       the block against the NIC's data flow.
   * - R90, R270
     - Every wire of the block would run across its layer's direction (M2, M4, M6 and M8 are horizontal, M3,
       M5, M7 and M9 vertical), and the pass-through pins would land on the north and south edges.

The two instances share no signal, so the distance between them is free. Each sits under bumps of its own, at
any alignment of the bump arrays, as given under Power below.

Pins
====

There are 1,581 signal pins and the two supply pins. Bus bits run in ascending order, from bit 0 at the south
on the west and east edges and from bit 0 at the west on the north and south edges. Within each stream the
data bits come first, then ready, then valid. The pin shapes are 0.024 x 0.084 um on M5, 0.084 x 0.024 um on
M4 and 0.07 x 0.032 um on M6, each on the outline. The pins are those of release 1.0, placed from its frozen
pin table. Positions below are pin centres in the block's coordinates in R0, read from the routed DEF. The
pitch is the mean over each row. It varies by a track around that mean, because the pins were spread evenly
over their stretch and then snapped to tracks.

Pass-through, west and east
---------------------------

Bit i of ``rxp_*`` on the west edge and bit i of ``dma_*`` on the east edge sit at the same height and on the
same layer, so each of the 577 wires runs straight across (the generator checks this on every run). Over the
two macro rows the pins are on M6, which the macros leave free. In the middle band they are on M4.

.. include:: integration_tables.rst
   :start-after: .. begin pins-passthrough
   :end-before: .. end pins-passthrough

North and south
---------------

Every north and south pin is on M5. The specification also allows M7 there, which the layout does not use. The
host and completion pins sit west of the descriptor store, over the flush engine. The clock, reset and test
controls sit over the first descriptor channel, and the APB pins over the register stretch at the east end. The
scan pins of each group sit in the free stretch nearest the middle of its slice, ``scan_in[n]`` and
``scan_out[n]`` side by side.

.. include:: integration_tables.rst
   :start-after: .. begin pins-north
   :end-before: .. end pins-north

.. include:: integration_tables.rst
   :start-after: .. begin pins-south
   :end-before: .. end pins-south

The south pins sit over the sweeper's stretch, west of the context store. The TX output comes from the flush
engine in the north row and crosses the middle band to reach them.

Layers and routing over the block
=================================

M1 and M2 carry the cell rails of both supplies. M1 carries no signal wire, and M2 to M7 carry signals. The
macros block M1 to M4 over their area. The router was given M2 to M7 for signals and M4 to M7 for clocks. M8
and M9 carry only the supply straps, horizontal on M8 and vertical on M9. Compared with release 1.0 the grid
has a VDD strap on M6 along the south edge, a VSS strap on M6 along the north edge, and M5 straps over the
macros at twice the core pitch. The table gives each layer's signal wire as sign-off measured it and the
supply straps of the routed DEF, grouped by rail, direction and width, with the gaps between neighbouring
straps.

.. include:: integration_tables.rst
   :start-after: .. begin layers
   :end-before: .. end layers

The abstract LEF obstructs M1 to M8 over the whole outline and M9 in the gaps between the supply straps, so the
NIC routes no signal across the block. The pass-through bus is the way across for the receive path.

The supply pins are the block's M9 straps, 44 per rail over the full height. The VDD straps lie from
2.76 + 5.04k to 4.28 + 5.04k um in x and the VSS straps from 0.24 + 5.04k to 1.76 + 5.04k um, for k = 0 to 43.
The M8 straps have the same offsets in y. The abstract also shows the straps' ends at the edges on M1, M2,
M5, M6 and M8. The NIC's bumps land on the M9 straps from above.

Power
=====

Bump alignment
--------------

The grid was designed and analysed for bumps of each rail on a 50 um pitch over the block, with the VSS array
offset from the VDD array by half a pitch in both directions. A bump feeds every M9 strap of its rail under its
16 um pad, which the analysis models as four feed points on each such strap, 2 um and 6 um either side of the
bump's centre. The NIC's bump connection must therefore reach every strap of its rail under the pad, not one
point.

The planned arrays are centred on the outline, with VDD bumps at (23.659 + 50i, 19.12 + 50j) um and VSS bumps
at (48.659 + 50i, 44.12 + 50j) um in the block's coordinates, for whole numbers i and j. Bumps whose pads only
partly overlap the outline are counted. In release 1.0 the drop met the limit only within a window of
alignments, which the NIC's bump map had to respect. Release 1.1 drops that requirement: the NIC may place
the block anywhere on its bump map, and release 1.2 keeps that. The sweep of release 1.2's ECO layout (run
``ir-sweep-6``, Fulgurite-ERU IR
results, Bump alignment) solved both workloads with both arrays moved together over a whole pitch in each
direction, at 9,536 alignments, and every alignment meets the limit:

.. list-table:: Worst static drop over every bump alignment, run ``ir-sweep-6``, limit 2.4% (3% at 1.25 times)
   :header-rows: 1
   :widths: 24 16 16 44

   * - Rail, workload
     - Drop
     - At 1.25 times
     - Move (dx, dy) of both arrays from the planned centres
   * - VDD, flush storm
     - 2.034%
     - 2.543%
     - (5.861, 23.68) um
   * - VSS, flush storm
     - 2.320%
     - 2.900%
     - (28.341, 1.08) um
   * - VDD, shift
     - 0.511%
     - 0.639%
     - (20.581, 25.80) um
   * - VSS, shift
     - 0.585%
     - 0.731%
     - (28.341, 1.08) um

Sign-off's own ``ir`` check at the two worst storm places reads the same figures (2.034% on VDD, 2.3199% on
VSS; runs ``ir-worst-vdd-2`` and ``ir-worst-vss-2``). The shift figures rest on the sweep alone, since
sign-off's check runs the functional workload only.

Power per workload
------------------

The statement of work sets the IR limit at 1.25 times the power of two workloads. Both were run at TT on the
routed layout. The SRAM views are typical only, so the power of the eleven macros, and with it the drop, is an
estimate. Two instances in a flush storm draw twice the figure below.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

Static drop and the block's share
---------------------------------

The drop is solved with the planned bump arrays for both workloads, and for the shift workload also with both
arrays shifted by half a pitch. The figures at 1.25 times are the solved drop scaled by 1.25, since the static
drop is linear in the current. They are estimates, as the power above is.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

In a hierarchy the drops of the levels add, so the limit of 3% per rail at 1.25 times is shared between them.
The specification gives the whole 3% to this level, because the block takes its supply straight from its own
bumps (Power grid and IR drop). The drop is measured from the bumps' feed points on M9 down to the cells. What
the NIC adds in series with the bumps, such as a redistribution layer or a grid of its own between a bump and
the block's M9, comes out of what the block leaves, which is 3% less the largest drop at 1.25 times over every
alignment of the sweep: 0.10 points on VSS (3% less 2.900%) and 0.46 points on VDD (3% less 2.543%) at the
storm's worst alignments. With the planned arrays the block leaves 0.78 points on VSS and 1.75 on VDD. If the
NIC needs a larger share, the block's limit must be lowered and its drop analysed again against it.

Clocks
======

The block has two functional clocks and, in the test modes, the tester's clock and the four group clocks that
the group gates make from it. In the test modes the tester holds ``pclk`` low, and the APB registers run on
group 3's clock through the ``pclk`` mux. The specification gives the modes and the group edges (Clocks, modes
and test). Both functional clocks enter on their own pins, and the test clocks on ``clk``.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

``tclk`` clocks the registers that stay on the ungated clock in the test modes: the ring counter, the frame
registers and the core reset synchronizers. The 11 SRAMs are clocked by ``clk`` too, but they are macros and
are not counted as registers here.

Insertion delay
---------------

The table gives the clock arrival at the register clock pins, from the clock's pin, with the routed parasitics
and the 5% OCV derates of sign-off. Each register's arrival is taken midway between its early and its late
arrival, which is how sign-off measures the mean arrival that the port budgets count from. Clock gates and
the SRAMs are left out. Shift and capture share one row when their figures agree within 0.05 ps.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

The SRAM clock pins are clocked about 50 ps after the registers that drive them, on purpose, as the
specification explains (Clock tree). The Liberty views carry the minimum and maximum clock tree path of
``clk`` and ``pclk`` as tables over the input slew.

For balancing, the NIC should clock its registers that talk to the block at the block's mean arrival, the mean
column above. The port budgets below then hold as written, and the registers at the ports lie close to that
mean.

.. include:: integration_tables.rst
   :start-after: .. begin port-registers
   :end-before: .. end port-registers

Port budgets
============

Each budget is an external delay counted from the mean clock arrival at the block's registers, not from the
clock pin. Sign-off takes a register near the mean as the reference. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF, and every minimum delay is 0 ps. The limits and the
constraints hold the same figures, and the budgets in the tables are read back from the timer. The slack
columns give the margin that the block leaves behind each budget, as the worst over each group's inputs and
outputs, with the port where it occurs. In the test modes, groups whose clocks and budgets agree share a row.

.. include:: integration_tables.rst
   :start-after: .. begin ports-func
   :end-before: .. end ports-func

In functional mode the smallest setup slacks of the host and transport groups are at ready inputs, because
``cpl_ready``, ``conn_ready`` and ``tx_ready`` each drive logic behind their pin (see Open items). The hold
slacks assume that the NIC's data changes no earlier than the block's mean clock edge, so a NIC clock that
arrives ahead of the block's mean takes them away.

.. include:: integration_tables.rst
   :start-after: .. begin ports-shift
   :end-before: .. end ports-shift

.. include:: integration_tables.rst
   :start-after: .. begin ports-capture
   :end-before: .. end ports-capture

.. include:: integration_tables.rst
   :start-after: .. begin untimed-ports
   :end-before: .. end untimed-ports

The inputs that reach no register are address and data bits that the block ignores. ``test_mode`` and
``scan_en`` are held constant in each mode of sign-off, so they have no budget and no row above. The flow times
them with the tightest functional budget, 400 ps. The resets ``rst_n`` and ``presetn`` are asynchronous, and
inside the block their trees are bounded to 1,000 ps from the pin.

Resets
======

Each clock domain has its own asynchronous, active-low reset, ``rst_n`` for the core and ``presetn`` for the
APB side. Each is asserted at once and released through a synchronizer on its own clock, so the clock must run
for the release to take effect. Either reset may come alone, at any time and in the middle of traffic. No port
accepts a transfer while the logic behind it is in reset. The specification gives every port and register
during and after each reset (Resets), and the interface gives the outcome of accesses at a reset's edges (APB
access during a core reset).

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``host_ready`` and ``tev_ready`` fall at once. ``cpl_valid``, ``tx_valid`` and ``conn_valid`` clear at
       the first ``clk`` edge. Queued descriptors are discarded without a completion. The pass-through keeps
       running. The APB side ends configuration writes and counter reads with ``apb_pslverr``.
     - The core initializes every macro in 256 cycles, asks the APB side for its configuration and raises its
       ready outputs once it arrives. The epoch advances by one.
   * - ``presetn``
     - The APB outputs clear at the first ``pclk`` edge and no access completes. The streams and the
       pass-through keep running on the last applied configuration.
     - Every register is at its reset value. Software must write the configuration again. The first write
       sends PRESCALE, TIMEOUT and MAX_RETRY, and only an ERRINJ write sends an injection. The epoch is taken
       back from the core.

At power-up the NIC should assert both resets with both clocks running. The pass-through has no reset, and its
output valid is known two cycles after the first clock edges. A core that comes out of reset waits for its
configuration from the APB side, so its stream ports stay not ready until ``presetn`` is also released. The bench
measures 306 to 315 core cycles from the rise of ``rst_n`` to the first edge at which ``host_ready`` and
``tev_ready`` are both high, with ``pclk`` at 100 MHz and the release swept across its period (specification,
Initialization, run ``bench-latency-1``). Both domains are reset together when ``rst_n`` and ``presetn`` are low
at the same time. The core also counts them as together when ``rst_n`` falls shortly after ``presetn`` rises,
and it may count a short overlap as two resets alone; the specification (Epoch) gives both bands. The epoch
then restarts at 1, as at power-up, and the NIC must let stale responses drain (one network round trip) before
it sends new connections through the block. At power-up the two resets must overlap, or the epoch starts at an
unknown value until both are reset together. Apart from those bands, resets that do not overlap each act
alone, and the epoch advances.

In every sign-off run since ``signoff-5`` the bench's ``core_reset`` and ``apb_reset`` runs passed on the RTL
and the netlists, each with its reset alone in the middle of traffic and an access in the first cycle after the
release. The project's four-state simulation found no control output unknown after either reset.

Test hook-up
============

``test_mode`` selects the test modes and is static. The NIC ties it low or drives it from its test controller,
which holds it for the whole of a test session. In shift and capture the tester drives ``clk`` at 800 MHz and
holds ``pclk`` low. The ring counter then opens one group gate per tester cycle, so each group shifts at
200 MHz, 1.25 ns after the one before. Capture pulses all four groups together every 5 ns. The project's scan
shift check applies both resets in functional mode, releases them, raises ``test_mode`` and keeps the resets
released from then on.

Shift loads arbitrary values into every scanned flop, and in capture the RTL's assertions can fail on that
state. After a test session the NIC must therefore apply both resets, together, before functional use. No
functional rule, nor any of the RTL's assertions, holds until then.

The block registers ``scan_en`` at each frame boundary, where a frame is four tester cycles (5 ns). The tester
must change ``scan_en`` at least one frame before the frame in which it should apply. After each change all
four group gates stay closed for one whole frame.

There are sixteen chains, four per group. The groups are vertical slices of the layout from west to east, and
group 3 holds the 164 scanned APB registers. The kit's scan flop has only an inverting output, so a chain
inverts at every flop, and a chain of odd length returns the complement of what went in. The generator traces
each chain through the routed netlist from its ``scan_in`` pin to its ``scan_out`` pin. Loading a chain of
891 flops takes 891 frames, 4.5 us.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The ring counter, the frame registers and the reset and alive synchronizers, 19 flops in all, are not scanned.
The project's scan shift check runs shift, capture and shift through every chain of the final netlist in each
sign-off run. The skew within each shift group is the larger of the spread of the late and of the early
arrivals over the group's registers, against 80 ps.

.. include:: integration_tables.rst
   :start-after: .. begin group-skew
   :end-before: .. end group-skew

Hand-off views
==============

``make handoff`` writes the views for the NIC into ``build/handoff``: the merged GDS, the routed netlist, an
abstract LEF (pins as placed, VDD and VSS as their 44 M9 straps each, M1 to M8 obstructed whole and M9 between
the straps), Liberty timing models at SS and FF for the functional mode, each written in a session of its own
and without the ports' driving cell, one SPEF (the kit has one set of extraction rules, so it serves SS, TT and
FF), SDC for the functional, shift and capture modes written by the timer so that each stands alone, and a
manifest with the commit, the sign-off run and a checksum of each view. The kit has no antenna data, so the
LEF carries none.

``make handoff-check`` checks the abstract against the block: the timing model in a wrapper against the block's
own port slacks at SS and FF within 5 ps, the LEF's pins, size and obstructions against the DEF, and each mode's
SDC read back on the netlist with its SPEF. On release 1.2's views (run ``handoff-5``, from ``signoff-10``, and run
``handoff-6``, from the release run ``release-5`` at commit 4d109cf, with the same figures) every check passes: the model agrees with the block within 1.78 ps on every compared port at SS and within 0.87 ps at
FF, ``conn_ready`` within 0.2 ps, the pins equal release 1.0's table, and each mode's constraints read back
within 2.5 ps of sign-off. On release 1.1's views the model read ``conn_ready`` up to 9.8 ps pessimistic at SS
(run ``handoff-3``), because the layout tool that writes the model timed the inputs of a gate tied to one net as
switching at once, where sign-off times them one at a time. The hand-off sessions now time them as sign-off
does (run records, Timing model of conn_ready), and release 1.1's views rebuilt so agree within 0.2 ps there
too (run ``handoff-model-2``). With a BUFx2 driving the long pass-through inputs, the model
reads up to 15 ps more hold than the block, so the NIC should time hold there flat or keep that margin. Both
targets first rebuild the layout if any of its inputs has changed, so from a clean checkout they run synthesis
and the whole layout flow. Sign-off's LVS compares the ports and their nets, since the kit has no device-level
deck.

Release 1.3 is one layout, built at 1.09375 GHz and signed off under the limits of both speed grades, so one GDS
serves both. ``make handoff GRADE=1094`` writes its views into ``build/fast/handoff``: the GDS, the abstract, the
netlist, the SPEF and the shift and capture constraints once, and for each grade the timing models at SS and FF
and the functional constraints at that grade's period. The 937.5 MHz files keep the names above, and the
1.09375 GHz files carry the suffix ``_fast``, as the constraints do (``eru_SS_fast.lib``, ``eru_FF_fast.lib``,
``eru_func_fast.sdc``). The model's arcs do not depend on the period, and on run ``handoff-13-2`` the two
grades' models are the same file at each corner; the two functional constraint files differ only in the
``clk`` period and in the 730 ps bounds on the crossings and the reset tree, which are 1,000 ps at 937.5 MHz.
``make handoff-check GRADE=1094`` judges each grade's model under that grade's constraints and reads each
grade's constraints back against that grade's sign-off of the layout, and it must see the 937.5 MHz constraints
refused as the faster grade's (``handoff-check-grades-negative``).

Changes from release 1.2
========================

Release 1.3 adds the faster speed grade, with the core clock at 1.09375 GHz. It is release 1.2's function,
implemented again from synthesis onward at the faster clock, with release 1.0's outline, pins, pin order and
M9 straps frozen, so the NIC's placement and connections stand for either grade (Fulgurite-ERU specification,
Release 1.3: the faster speed grade). One layout and one GDS serve both grades: the NIC takes the same GDS,
abstract, netlist and SPEF for either bin, and the timing models and functional constraints of the bin that it
builds. The registers and the behaviour at the ports are release 1.2's. ``make handoff-changes-1.3 GRADE=1094``
writes the tables below. It rebuilds release 1.2's side from its commit (views, the shift workload on the ECO
layout, and the storm's power and drop from sign-off's power and ir checks alone), and the run named in each
table gives the new side.

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin grades
   :end-before: .. end grades

Abstract
--------

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

Timing models
-------------

The block was placed and routed again, so every port's arcs moved, by up to about 256 ps at SS
(``tev_ready``'s late clock-to-output, now earlier) and about 146 ps at FF. The largest changes that take from the
NIC's margin are input hold at SS (up to +119 ps on the pass-through inputs, +89 ps on the transport inputs,
+81 ps on the APB inputs) and late clock-to-output at SS (+111 ps on ``apb_prdata``, +101 ps on ``scan_out``),
so the NIC must time its side again with the new models, as it did for release 1.1. Each grade's constraints,
port budgets included, read back on the hand-off netlist and SPEF with no negative slack at SS or FF (run
``handoff-13-2``). ``scan_in[13]`` to ``scan_in[15]`` and
``scan_out[12]`` now have their arcs to ``clk`` in place of ``pclk``, because no scan chain of the new layout
begins on a ``pclk`` register, so those arcs are found in one view only. The tables give the 1.09375 GHz
models, and the 937.5 MHz tables below them show the same figures.

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin timing-SS_fast
   :end-before: .. end timing-SS_fast

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin unmatched-SS_fast
   :end-before: .. end unmatched-SS_fast

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin timing-FF_fast
   :end-before: .. end timing-FF_fast

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin timing-SS
   :end-before: .. end timing-SS

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin timing-FF
   :end-before: .. end timing-FF

Power
-----

Release 1.2's power is that of the 937.5 MHz storm, and release 1.3's that of its own sign-off at 1.09375 GHz,
where each SRAM counts 4.0834 mW accessed. Both rest on typical-only SRAM views and are estimates.

.. include:: handoff_changes_1_3.rst
   :start-after: .. begin power
   :end-before: .. end power

Changes from release 1.1
========================

Release 1.2 adds the quiesce control as an ECO on release 1.1's routed layout. The outline, every signal pin,
the pin order and the M9 straps are release 1.1's, so the NIC's placement and connections stand, and sign-off's
frozen check holds every other cell and the clock tree too, apart from the cells listed in the ECO's
exceptions (Fulgurite-ERU specification, Release 1.2 ECO). The tables below compare release 1.1's views, from
its layout with the corrected model writer, with release 1.2's (``make handoff-changes``).

Registers
---------

.. list-table:: Register changes
   :header-rows: 1
   :widths: 14 16 70

   * - Address
     - Register
     - Change
   * - 0x018
     - CONTROL
     - New. Bit 0 is QUIESCE. It reads the core's value, 0 after a core reset. A write while STATUS bit 1
       (ready) reads 0 ends with ``apb_pslverr`` and has no effect.
   * - 0x004
     - STATUS
     - Bit 4 is new: quiesced.
   * - 0x020, 0x024
     - IRQ_STATUS, IRQ_ENABLE
     - Bit 3 is new: quiesce reached, set when STATUS bit 4 rises.

A write of 0x018 was ignored in release 1.1 and now sets or clears QUIESCE. Firmware that wrote that address
must stop. Nothing else changes at the ports, and with QUIESCE clear the block behaves as release 1.1 did.

Quiesce before a port reset
---------------------------

A core reset discards every queued descriptor without a completion. Before it resets the port, firmware
drains the block:

1. Stop the host's own queues if it wants no enqueue refused, since ``host_ready`` goes low.
2. Write CONTROL = 1. ``host_ready`` is low within one ``pclk`` cycle of the write's ``apb_pready``.
3. Wait for STATUS bit 4, by polling or with IRQ_ENABLE bit 3 set. Every descriptor accepted before the write
   leaves on TX or on completion first. With every output stream ready, this takes at most
   64 + (MAX_RETRY + 1) x (TIMEOUT x (PRESCALE + 1) + 5,178) + L core cycles, where L is the longest chain:
   449 us with the reset values and full chains. A stalled stream stops the drain while it stalls.
4. Assert ``rst_n``. QUIESCE is clear after the reset, and ``host_ready`` rises once the core has initialized
   and taken its configuration from the APB side, about 300 core cycles after ``rst_n`` rises.

An APB reset during the drain leaves QUIESCE set in the core. After it, CONTROL and STATUS bit 4 read the core's
state again, and IRQ_STATUS bit 3 is not set for a quiesce reached before the APB reset, so firmware that
restarts after an APB reset should read STATUS rather than wait for the interrupt.

Abstract
--------

.. include:: handoff_changes_1_2.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

Timing models
-------------

The ECO changes the paths behind a few pins: ``host_ready``'s register, the APB read data, error and interrupt
outputs and the scan chains' hops, and the repair added buffers on new paths only. The tables give, for each
port group and arc kind, the largest change from release 1.1 (run ``signoff-9``) to release 1.2 (run
``signoff-10``) and the port where it occurs, at the operating point of the port budgets. The largest, about
30 ps later clock-to-output at SS on ``cpl_valid`` and ``tev_ready``, comes from the core reset: those outputs
AND their stream register with the synchronized reset, and the ECO's new core flops take their synchronous
reset from the same synchronizer's output net (``_012761_``). That net is driven by the synchronizer's
single-drive flop and gained two inverters' inputs (``eco__055670_``, ``eco__055671_``), placed beside it, the only
change on those paths. The
APB inputs' setup moved by up to 20 ps against a 4.5 ns budget. Every port still meets its budget, with the
slack of the integration tables, and no arc was added or lost, but the NIC must time its side with the new
models.

.. include:: handoff_changes_1_2.rst
   :start-after: .. begin timing-SS
   :end-before: .. end timing-SS

.. include:: handoff_changes_1_2.rst
   :start-after: .. begin timing-FF
   :end-before: .. end timing-FF

Power
-----

.. include:: handoff_changes_1_2.rst
   :start-after: .. begin power
   :end-before: .. end power

Changes from release 1.0
========================

Release 1.1 was built to keep everything that the NIC has placed and connected: the outline, every signal pin,
the M9 supply straps that the bumps land on, and the function. ``make handoff-changes OLD_HANDOFF=DIR
NEW_HANDOFF=DIR ...`` compares two sets of hand-off views and the two sign-off runs behind them, and writes the
Hand-off changes, which this section includes.

Abstract
--------

Nothing in the abstract is expected to change. The comparison reads the size, every pin's direction and shapes,
and the obstructions layer by layer.

.. include:: handoff_changes.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

Timing models
-------------

The block was placed and routed again under the new grid, so the paths behind the pins changed and the timing
models with them. Single ports moved by tens of picoseconds, and the largest clock-to-output changes exceed
100 ps at SS. The port budgets are unchanged, and the block meets each of them with the slack given under Port
budgets, but the NIC must time its side again with the new models. The tables give, for each port group and
arc kind, the largest change from release 1.0 to release 1.1 and the port where it occurs. Arcs are compared
at the operating point of the port budgets. A positive change in setup or hold takes that much from the NIC's
margin, and so does a positive late or a negative early clock-to-output change.

.. include:: handoff_changes.rst
   :start-after: .. begin timing-SS
   :end-before: .. end timing-SS

.. include:: handoff_changes.rst
   :start-after: .. begin unmatched-SS
   :end-before: .. end unmatched-SS

.. include:: handoff_changes.rst
   :start-after: .. begin timing-FF
   :end-before: .. end timing-FF

.. include:: handoff_changes.rst
   :start-after: .. begin unmatched-FF
   :end-before: .. end unmatched-FF

Power
-----

Power is read from the two releases' sign-off runs and the shift workload's reports. Both rest on typical-only
SRAM views and are estimates. The shift workload's drop of release 1.0 was solved with the layout tool's own
solver and that of release 1.1 with the solver that sign-off runs, which reads lower at the SRAMs
(Fulgurite-ERU IR results), so that change is not the grid's alone.

.. include:: handoff_changes.rst
   :start-after: .. begin power
   :end-before: .. end power

Open items
==========

- The three ready inputs, ``cpl_ready``, ``tx_ready`` and ``conn_ready``, drive the enables of their output
  registers, and the first two also reach the output buffers' fill logic. Their paths are therefore deeper
  than one register. Timing is met with the slack given above, and the frozen RTL keeps them.
- The SRAM views are typical only, so the paths through the macros, their power and the IR drop are
  estimates.
- The NIC's share of the IR limit is what the block leaves at the worst alignment of the sweep, 0.10 points
  on VSS, unless the NIC places its bumps within a known window, where it may be larger.
- The latency from a timeout to its reconnect or first completion has been read with a probe, not at the
  ports, because the timeout's handshake lies inside the block. The bench does not check it.
- No NIC exists in this project, so the block has not been placed, timed or analysed for IR inside one.
