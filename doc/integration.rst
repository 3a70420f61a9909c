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
given in the Fulgurite-ERU interface and the Fulgurite-ERU specification, which we cite by section. Every figure
names the run that made it, as the project's run records name them. The signed-off layout is the one that run
``signoff-7`` judged, at commit 9f0f025. Its outline, macro rows, pass-through and south pins and grid are those
of ``route-5``, the layout of the frozen RTL. Its north descriptor macros and north pins lie 0.432 um further
east, because the flush engine's stretch is sized from its cells, and the north pin table gives the final
positions. The detailed timing tables below come from ``signoff-5`` on ``route-5`` and were not read again for
``signoff-7``, whose worst figures are given beside them. Power and IR figures come from ``signoff-7`` and the
runs it names.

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

The bump arrays fix the block's position within a 50 um period in both directions, as given under Power
below. The two instances share no signal, so the distance between them is free, as long as each sits under
bumps of its own at the planned alignment.

Pins
====

There are 1,581 signal pins and the two supply pins. Bus bits run in ascending order, from bit 0 at the south
on the west and east edges and from bit 0 at the west on the north and south edges. Within each stream the
data bits come first, then ready, then valid. The pin shapes are 0.024 x 0.084 um on M5, 0.084 x 0.024 um on
M4 and 0.07 x 0.032 um on M6, each on the outline. Positions below are pin centres in the block's coordinates
in R0, read from the DEF of ``route-5``. The pitch varies by one track around the mean given, because the pins
are spread evenly over their stretch and then snapped to tracks.

Pass-through, west and east
---------------------------

Bit i of ``rxp_*`` on the west edge and bit i of ``dma_*`` on the east edge sit at the same height, so each of
the 577 wires runs straight across. Over the two macro rows (below 42 um and above 96.24 um) the pins are on M6,
which the macros leave free. In the middle band they are on M4.

.. list-table:: Pass-through pins (y in um, ``route-5``)
   :header-rows: 1
   :widths: 40 10 15 15 20

   * - West, and the same bits of ``dma_*`` on the east
     - Layer
     - First
     - Last
     - Pitch
   * - ``rxp_data[0]`` to ``rxp_data[174]``
     - M6
     - 0.144
     - 41.808
     - 0.24 (3 or 4 tracks)
   * - ``rxp_data[175]`` to ``rxp_data[401]``
     - M4
     - 42.060
     - 96.204
     - 0.24 (5 tracks)
   * - ``rxp_data[402]`` to ``rxp_data[511]``
     - M6
     - 96.464
     - 122.576
     - 0.24 (3 or 4 tracks)
   * - ``rxp_side[0]`` to ``rxp_side[63]``
     - M6
     - 122.768
     - 137.872
     - 0.24 (3 or 4 tracks)
   * - ``rxp_valid``
     - M6
     - 138.128
     -
     -

North and south
---------------

Every north and south pin is on M5. The specification also allows M7 there, which the layout does not use. The
host and completion pins sit west of the descriptor store, over the flush engine. The clock, reset and test
controls sit over the first descriptor channel, and the APB pins over the register stretch at the east end. The
scan pins of each group sit in the free stretch nearest the middle of its slice, ``scan_in[n]`` and
``scan_out[n]`` side by side.

.. list-table:: North pins, west to east (x in um, final layout of ``signoff-7``)
   :header-rows: 1
   :widths: 50 15 15 20

   * - Pins
     - First
     - Last
     - Pitch
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
     - 0.300
     - 4.524
     - 0.6
   * - ``cpl_data[0]`` to ``cpl_data[63]``, ``cpl_ready``, ``cpl_valid``
     - 5.100
     - 44.220
     - 0.6
   * - ``host_desc[0]`` to ``host_desc[63]``, ``host_dest[0]`` to ``host_dest[8]``, ``host_ready``,
       ``host_valid``
     - 44.844
     - 89.340
     - 0.6
   * - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[7]``, ``scan_out[7]``
     - 89.964
     - 94.188
     - 0.6
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 113.724
     - 116.796
     - 1.03
   * - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[11]``, ``scan_out[11]``
     - 117.852
     - 125.052
     - 1.03
   * - ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[15]``, ``scan_out[15]``
     - 192.396
     - 194.700
     - 0.336
   * - ``pclk``, ``presetn``
     - 195.036
     - 195.372
     - 0.336
   * - ``apb_irq``, ``apb_paddr[0]`` to ``[11]``, ``apb_penable``, ``apb_prdata[0]`` to ``[31]``,
       ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to ``[31]``, ``apb_pwrite``
     - 195.660
     - 222.156
     - 0.33

.. list-table:: South pins, west to east (x in um, ``route-5``)
   :header-rows: 1
   :widths: 50 15 15 20

   * - Pins
     - First
     - Last
     - Pitch
   * - ``tev_data[0]`` to ``tev_data[63]``, ``tev_ready``, ``tev_valid``
     - 24.636
     - 45.276
     - 0.32
   * - ``conn_data[0]`` to ``conn_data[31]``, ``conn_ready``, ``conn_valid``
     - 45.612
     - 56.076
     - 0.32
   * - ``tx_data[0]`` to ``tx_data[63]``, ``tx_ready``, ``tx_valid``
     - 56.412
     - 77.052
     - 0.32

The south pins sit over the sweeper's stretch, west of the context store. The TX output comes from the flush
engine in the north row and crosses the middle band to reach them.

Layers and routing over the block
=================================

.. list-table:: Layer use (``route-5``)
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - Cell rails of both supplies. M1 carries no signal wire, and M2 carries signals too.
   * - M3, M4
     - Signals. The macros block M1 to M4 over their area.
   * - M5
     - Signals, and power straps 0.12 um wide every 4.32 um, which also reach the macros' M4 supply pins
   * - M6, M7
     - Signals (the pass-through mostly on M6), and sparse power straps 0.544 um wide every 12.8 um
   * - M8, M9
     - Power only. Each rail has a strap 1.52 um wide every 5.04 um, horizontal on M8 and vertical on M9.

The router was given M2 to M7 for signals and M4 to M7 for clocks. Sign-off measured no signal wire on M1, M8
or M9 (``signoff-5``). The abstract LEF obstructs M1 to M8 over the whole outline and M9 in the gaps between the
supply straps, so the NIC routes no signal across the block. The pass-through bus is the way across for the
receive path.

The supply pins are the block's M9 straps, 44 per rail over the full height. The VDD straps lie from
2.76 + 5.04k to 4.28 + 5.04k um in x and the VSS straps from 0.24 + 5.04k to 1.76 + 5.04k um, for k = 0 to 43.
The M8 straps have the same offsets in y. The abstract also shows the straps' ends at the edges on M1, M2,
M5, M6 and M8. The NIC's bumps land on the M9 straps from above.

Power
=====

Bump alignment
--------------

The grid was designed and analysed for bumps of each rail on a 50 um pitch over the block, with the VSS array
offset from the VDD array by half a pitch in both directions. The arrays are centred on the outline. A bump
feeds every M9 strap of its rail under its 16 um pad, which the analysis models as four feed points on each
such strap, 2 um and 6 um either side of the bump's centre. The NIC's bump connection must therefore reach
every strap of its rail under the pad, not one point.

.. list-table:: Bump centres in the block's coordinates (um, i and j whole numbers)
   :header-rows: 1
   :widths: 16 42 21 21

   * - Rail
     - Centres
     - Planned bumps, feed points
     - Shifted bumps, feed points
   * - VDD
     - (23.659 + 50i, 19.12 + 50j)
     - 15, 156
     - 20, 130
   * - VSS
     - (48.659 + 50i, 44.12 + 50j)
     - 20, 150
     - 15, 180

Bumps whose pads only partly overlap the outline are counted. The feed points are generated by the power grid
script of the floorplan stage, with the planned arrays and with both arrays shifted by 25 um in x and in y.
The shift moves each rail's bumps onto the other rail's planned centres. The NIC should place the arrays at the
planned centres. The grid meets the limit with both arrays moved by -25 to +6.25 um from the planned centres in
each direction, east and north positive (a move of +25 um equals one of -25 um), or with one of the two moves at
+12.5 um. On ``route-5``, moves of +12.5 um on both axes, or of +18.75 um on either, left the south-west corner
too far from every VDD bump, and VDD then dropped up to 2.79% against 2.4% (runs ``ir-align-1`` to
``ir-align-4``). The final layout keeps logic out of the edge rows, and its worst place of that sweep, 18.75 um
on both axes, reads 2.34% (run ``ir-align-5``) and 12.5 um on both axes reads 2.13% (``ir-align-6``), but the
other places were not solved again. Until they are, the
window above is a requirement on the NIC's bump map. The Fulgurite-ERU IR results (Bump alignment) give the
figures.

Power per workload
------------------

The statement of work sets the IR limit at 1.25 times the power of two workloads. Both were run at TT on the
routed layout. The SRAM views are typical only, so the power of the eleven macros, and with it the drop, is an
estimate.

.. list-table:: Power of one instance (TT)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Workload
     - Power
     - 1.25 times
     - Run
   * - Flush storm over all 512 destinations, every SRAM counted as accessed at 3.5 mW
     - 102.9 mW
     - 128.6 mW
     - ``signoff-7`` (68.0 mW of it in the SRAMs, 1.5 mW leakage)
   * - Scan shift with random fill, every SRAM idle at 0.3 mW more
     - 28.9 mW
     - 36.1 mW
     - ``ir-shift-3``

Two instances in a flush storm draw 205.8 mW, or 257 mW at 1.25 times.

Static drop and the block's share
---------------------------------

.. list-table:: Static drop, worse rail, against 2.4% at the workload's power (0.7 V)
   :header-rows: 1
   :widths: 28 18 20 14 20

   * - Workload
     - Bumps
     - Drop
     - 1.25 times
     - Run
   * - Flush storm
     - planned
     - 2.02% (14.1 mV), VSS
     - 2.52%
     - ``signoff-7``
   * - Flush storm
     - shifted
     - 1.85% (12.9 mV), VDD
     - 2.31%
     - ``ir-edge-2``
   * - Flush storm
     - moved 18.75 um east and north
     - 2.34% (16.4 mV), VDD
     - 2.93%
     - ``ir-align-5``
   * - Scan shift
     - planned
     - 0.76% (5.3 mV), VDD
     - 0.95%
     - ``signoff-7``
   * - Scan shift
     - shifted
     - 0.85% (5.9 mV), VDD
     - 1.06%
     - ``signoff-7``

The figures at 1.25 times are the solved drop scaled by 1.25, since the static drop is linear in the current.
In a hierarchy the drops of the levels add, so the limit of 3% per rail at 1.25 times is shared between them.
The specification gives the whole 3% to this level, because the block takes its supply straight from its own
bumps (Power grid and IR drop). The drop is measured from the bumps' feed points on M9 down to the cells. What
the NIC adds in series with the bumps, such as a redistribution layer or a grid of its own between a bump and
the block's M9, comes out of what the block leaves. That is 0.48% (3.4 mV) at 1.25 times with the planned
bumps, set by the flush storm on VSS, and 0.69% (4.8 mV) with the shifted ones. With the arrays moved 18.75 um
east and north it is only 0.07%. If the NIC needs a larger
share, the block's limit must be lowered and its drop analysed again against it.

Clocks
======

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 16 16 18 20 30

   * - Clock
     - Pin
     - Modes
     - Period
     - Registers
   * - ``clk``
     - ``clk``
     - func
     - 1.0667 ns
     - 13,971 and the 11 SRAMs
   * - ``pclk``
     - ``pclk``
     - func
     - 10 ns, asynchronous
     - 166 APB registers
   * - ``tclk``
     - ``clk``, from the tester
     - shift, capture
     - 1.25 ns
     - 17 on the ungated clock (ring counter, frame registers, core reset synchronizers)
   * - ``scan_g0`` to ``scan_g3``
     - ``clk``, through the group gates
     - shift, capture
     - 5 ns
     - 3,532, 3,530, 3,528 and 3,530 (group 3 with the APB registers)

In the test modes the tester holds ``pclk`` low, and the APB registers run on group 3's clock through the
``pclk`` mux. The specification gives the modes and the group edges (Clocks, modes and test).

Insertion delay
---------------

The table gives the clock arrival at the register clock pins, from the pin, as sign-off reports it with the
routed parasitics (``signoff-5``). The shift and capture figures are equal.

.. list-table:: Insertion delay in ps, minimum, mean and maximum (``signoff-5``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Mode
     - SS
     - FF
   * - ``clk``
     - func
     - 251.6, 260.0, 274.5
     - 144.4, 151.1, 161.7
   * - ``pclk``
     - func
     - 112.9, 118.3, 126.8
     - 63.8, 67.7, 72.7
   * - ``scan_g0``
     - shift, capture
     - 251.6, 259.1, 267.6
     - 144.4, 151.8, 161.6
   * - ``scan_g1``
     - shift, capture
     - 254.4, 259.0, 262.5
     - 146.4, 151.0, 154.5
   * - ``scan_g2``
     - shift, capture
     - 254.2, 261.1, 274.5
     - 146.8, 150.8, 158.0
   * - ``scan_g3``
     - shift, capture
     - 247.4, 260.3, 273.4
     - 144.1, 150.7, 161.7
   * - ``tclk`` (ungated)
     - shift, capture
     - 259.5, 260.7, 261.1
     - 146.2, 150.3, 151.0

With the 5% OCV derates applied, the flow's own report of ``route-5`` gives 268.9 to 293.7 ps late at SS and
133.1 to 149.3 ps early at FF for the core registers, and 126.7 to 141.9 ps and 60.7 to 68.6 ps for the APB
registers. The SRAM clock pins are clocked about 50 ps after the registers that drive them, on purpose, as the
specification explains (Clock tree). The tree stage of ``route-5`` put them 330.3 to 345.4 ps after the pin at
SS, late, and on the routed layout the latest clock pin is an SRAM's, at 349.1 ps late at SS and 199.7 ps at FF
(``route-5``). The port registers of ``clk`` lie within 13.5 ps of the mean at SS and those of ``pclk`` within
8.5 ps (``signoff-5``).

The Liberty views carry the minimum and maximum clock tree path of ``clk`` and ``pclk`` as tables over the
input slew. For balancing, the NIC should clock its registers that talk to the block at the block's mean
arrival. On the final layout (``signoff-7``) that is 242.1 ps after the ``clk`` pin at SS and 142.3 ps at FF,
and 119.5 and 69.2 ps for ``pclk``, against 260.0 and 151.1 ps for ``clk`` in the table above. The Liberty views
of the release carry the final figures. The port budgets below then hold as written.

Port budgets
============

Each budget is an external delay counted from the mean clock arrival at the block's registers, not from the
clock pin. Sign-off takes a register near the mean as the reference. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF, and every minimum delay is 0 ps. The limits and the
constraints hold the same figures. The slack columns give the margin that the block leaves behind each budget.

.. list-table:: Functional mode in ps, with the worst slack over each group's inputs and outputs (``signoff-5``)
   :header-rows: 1
   :widths: 36 10 12 12 15 15

   * - Ports
     - Clock
     - Input
     - Output
     - Setup slack, SS
     - Hold slack, FF
   * - ``rxp_*``, ``dma_*``
     - ``clk``
     - 530
     - 530
     - +239.7
     - +6.1
   * - ``host_*``, ``cpl_*``
     - ``clk``
     - 480
     - 480
     - +133.7
     - +14.8
   * - ``tev_*``, ``tx_*``, ``conn_*``
     - ``clk``
     - 400
     - 400
     - +135.4
     - +12.7
   * - ``apb_*``
     - ``pclk``
     - 4,500
     - 4,500
     - +5,307.7
     - +15.5
   * - ``scan_in*``, ``scan_out*`` (carry nothing)
     - ``clk``
     - 400
     - 400
     - +224.5
     - +14.6

The smallest setup slacks are at the ready inputs, +133.7 ps at ``cpl_ready``, +135.4 ps at ``conn_ready``
and +177.1 ps at ``tx_ready``, because each drives logic behind its pin (see Open items). The smallest hold
slack is +6.1 ps at the pass-through inputs at FF. It assumes that the NIC's data changes no earlier than the
block's mean clock edge, so a NIC clock that arrives ahead of the block's mean takes it away.

.. list-table:: Shift and capture in ps, with the worst slack (``signoff-5``)
   :header-rows: 1
   :widths: 36 14 10 10 15 15

   * - Ports
     - Clock
     - Input
     - Output
     - Setup slack, SS
     - Hold slack, FF
   * - Every functional pin
     - ``tclk``
     - 500
     - 500
     - +220.7
     - +6.6
   * - ``scan_in[4g]`` to ``[4g+3]``, ``scan_out[4g]`` to ``[4g+3]``
     - ``scan_g<g>``
     - 2,000
     - 2,000
     - +2,751.6
     - +12.8

``test_mode`` and ``scan_en`` are held constant in each mode of sign-off. The flow times them with the tightest
functional budget, 400 ps. The resets ``rst_n`` and ``presetn`` are asynchronous, and inside the block their
trees are bounded to 1,000 ps from the pin.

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
     - Every register is at its reset value. Software must write the configuration again, and the first write
       sends all of it.

At power-up the NIC should assert both resets with both clocks running. The pass-through has no reset, and its
output valid is known two cycles after the first clock edges. A core that comes out of reset waits for its
configuration from the APB side, so its stream ports stay not ready until ``presetn`` is also released. The bench
measures 306 to 315 core cycles from the rise of ``rst_n`` to the first edge at which ``host_ready`` and
``tev_ready`` are both high, with ``pclk`` at 100 MHz and the release swept across its period (specification,
Initialization, run ``bench-latency-1``). When both domains are reset together the epoch restarts, and the NIC
must let stale responses drain (one network round trip) before it sends new connections through the block.

In ``signoff-5`` the bench's ``core_reset`` and ``apb_reset`` runs passed on the RTL and the netlists, each
with its reset alone in the middle of traffic and an access in the first cycle after the release. The
project's four-state simulation found no control output unknown after either reset.

Test hook-up
============

``test_mode`` selects the test modes and is static. The NIC ties it low or drives it from its test controller,
which holds it for the whole of a test session. In shift and capture the tester drives ``clk`` at 800 MHz and
holds ``pclk`` low. The ring counter then opens one group gate per tester cycle, so each group shifts at
200 MHz, 1.25 ns after the one before. Capture pulses all four groups together every 5 ns. Our scan shift
check applies both resets in functional mode, releases them, raises ``test_mode`` and keeps the resets
released from then on.

The block registers ``scan_en`` at each frame boundary, where a frame is four tester cycles (5 ns). The tester
must change ``scan_en`` at least one frame before the frame in which it should apply. After each change all
four group gates stay closed for one whole frame.

There are sixteen chains, four per group. The groups are vertical slices of the layout from west to east,
ending at x = 50.0, 90.6, 158.6 and 221.5 um, and group 3 holds the 164 scanned APB registers. The kit's scan
flop has only an inverting output, so a chain inverts at every flop, and a chain of odd length returns the
complement of what went in. Loading a chain of 891 flops takes 891 frames, 4.5 us.

.. list-table:: Scan chains (final layout of ``signoff-7``)
   :header-rows: 1
   :widths: 14 10 12 24 20 20

   * - Chains
     - Group
     - Flops
     - Output
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0 to 2
     - 0
     - 891
     - inverted
     - 0.300 to 2.700
     - 0.924 to 3.324
   * - 3
     - 0
     - 890
     - true
     - 3.900
     - 4.524
   * - 4 to 7
     - 1
     - 890
     - true
     - 89.964 to 93.564
     - 90.540 to 94.188
   * - 8 to 11
     - 2
     - 890
     - true
     - 117.852 to 124.044
     - 118.860 to 125.052
   * - 12 to 15
     - 3
     - 890
     - true
     - 192.396 to 194.364
     - 192.732 to 194.700

The chains hold 14,243 flops. The ring counter, the frame registers and the reset and alive synchronizers, 19
flops in all, are not scanned. In ``signoff-7`` the project's scan shift check ran shift, capture and shift
through every chain of the final netlist and compared 42,781 bits at ``scan_out``. Skew within the shift groups
was 13.5, 8.3, 17.3 and 11.4 ps at SS, against 80 ps.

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
SDC read back on the netlist with its SPEF. On the release's views the model agrees with the block within
1.38 ps on every compared port (run ``handoff-2``). With a BUFx2 driving the long pass-through inputs, the model
reads up to 15 ps more hold
than the block, so the NIC should time hold there flat or keep that margin. Both targets first rebuild the
layout if any of its inputs has changed, so from a clean checkout they run synthesis and the whole layout flow.
Sign-off's LVS compares the ports and their nets, since the kit has no device-level deck.

Open items
==========

- The three ready inputs, ``cpl_ready``, ``tx_ready`` and ``conn_ready``, drive the enables of their output
  registers, and the first two also reach the output buffers' fill logic. Their paths are therefore deeper
  than one register. Timing is met with the slack given above, and the frozen RTL keeps them.
- The SRAM views are typical only, so the paths through the macros, their power and the IR drop are
  estimates.
- The drop meets the limit only within the bump alignment window above. The first VDD strap on M6 runs 9.6 um
  above the south edge, and the bottom rows reach it through the thin M5 straps. A VDD strap on M6 along the
  south edge, tried in the solver only, brings the worst place to 2.06%, but it needs the lowest pass-through
  pins moved off that edge, which has not been done.
- The NIC's share of the IR limit is what the block leaves, 0.48% at 1.25 times with the planned bumps and as
  little as 0.07% at the worst alignment that was solved on the final layout.
- The latency from a timeout to its reconnect or first completion has been read with a probe, not at the
  ports, because the timeout's handshake lies inside the block. The bench does not check it.
- No NIC exists in this project, so the block has not been placed, timed or analysed for IR inside one.
