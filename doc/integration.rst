EJA integration notes
=====================

The ``eja`` block is one equalized jitter analyzer, hardened flat on ASAP7 at
1.0 GHz and placed four times on the acquisition ASIC, once for each scope
channel. It takes samples from the capture memory controller on its west
edge, sends decisions and timing errors to the histogram block on its east
edge, and has APB, scan, clocks and resets on its south edge.

The views handed off are those of release 1.0, built by run clean-4, a
``make signoff`` of commit e5905a6 from an empty build folder (run records
Clean run 4, Sign-off 6: clean run 4 and Sign-off 7: release 1.0). Its
sign-off passed every item at SS, TT and FF in both modes, and every figure
below comes from that run. Figures marked signoff-6 are from its sign-off.
The tables of clock insertion delay, of the timing models' arcs and of the
models against flat timing were measured by ``make integration-figures`` on
clean-4's hand-off views and written by ``scripts/integration_figures.py``.

Release 1.1
-----------

Release 1.1 is signed off (sign-off 13 at ``eja_eco1``, run eco1-5,
commit f78a378; see the README for the release run). Its views are made by
``make eco1-views`` under ``build/eco1/flow/views/``, with the same files and
names as release 1.0's. The ECO keeps the ports, pins, pin order, outline,
placement and clock tree cells of release 1.0: the sign-off's frozen check
compared them with release 1.0's final database and found no change, so the
abstract LEF of release 1.0 stands for 1.1 and a parent's floorplan, pin
plan and power grid stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x454A4101
     - 0x454A4102
   * - Address 0x0014
     - unmapped, a read or write gives an error response
     - ``TE_CLIPPED``, read-only, bits [21:0] (EJA interface, section
       Register map)
   * - Cells
     - 90,063 after fill was left out (clean-4)
     - 403 more (30 registers, the count and response logic, taps, a clock
       buffer, a scan enable buffer and seven hold buffers); none moved or
       removed, and two of release 1.0's cells changed flavour in place
       (sign-off 13)
   * - Scan chains 11 and 14
     - 509 and 505 flip-flops
     - 524 and 520, each with 15 of the new registers
   * - Wires
     - as routed by release 1.0's flow
     - the whole block routed again on release 1.0's guides, twice: 44,611
       nets have other wires (sign-off 13), so the extracted parasitics,
       and with them the timing models, change everywhere, though no pin,
       cell or clock tree cell moves
   * - Power (workload, 1.0 GHz, TT)
     - 49.79 mW (signoff-6)
     - 49.86 mW (sign-off 13), of which 35.3 mW the four macros, 7.41 mW
       clock and 0.87 mW leakage
   * - Slack inside the block
     - setup +5.6 ps at SS, hold +5.0 ps at FF
     - setup +4.0 ps at SS, hold +5.6 ps at FF (sign-off 13)

The new registers hang on a clock buffer of their own on the parent net of
``count_q``'s leaves, matched to their arrival (run eco1-5: -1.6 ps at TT
before the route, with the 171 sinks of release 1.0 under that net moved by
at most 6.0 ps), and their scan enables on a buffer of their own on the
scan enable port's net, which now has two loads instead of one.

The tables below are the figures of the sections Clocks and port budgets
and Timing models for release 1.1, from its views in run eco1-5. Against
release 1.0 the clock insertion moved by at most 6 ps and the model arcs by
at most 4 ps, but the latest hold arc at ``m_axis_tready``, which grew from 111 to 120 ps
at SS (99 to 107 at TT, 93 to 100 at FF). A parent that was balanced on
release 1.0's views times again with these.

.. include:: integration_figures_eco1.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

.. include:: integration_figures_eco1.rst
   :start-after: .. begin arcs
   :end-before: .. end arcs

.. include:: integration_figures_eco1.rst
   :start-after: .. begin hold-excess
   :end-before: .. end hold-excess

.. include:: integration_figures_eco1.rst
   :start-after: .. begin setup-excess
   :end-before: .. end setup-excess

.. include:: integration_figures_eco1.rst
   :start-after: .. begin hold-margin
   :end-before: .. end hold-margin

Release 1.2
-----------

Release 1.2 is signed off (sign-off 17 at ``eja_eco2``, run eco2-3, commit
81f6e8a; see the README for the release run). Its views are made by ``make
eco2-views`` under ``build/eco2/flow/views/``, with the same files and names
as release 1.1's. The ECO changes only the threshold-voltage flavour of
21,034 of release 1.1's cells in place. The flavours share footprint, pins
and pin shapes, and the sign-off's frozen check found the ports, pins, pin
order, outline, placement, clock tree, logic and every wire and via of M1
to M9 unchanged against release 1.1's final database. In run eco2-3,
``scripts/compare_views.py`` found release 1.2's abstract LEF identical to
release 1.1's, so a parent's floorplan, pin plan and power grid stay as they
are. Its SPEF files differ from 1.1's in 76,217 lines each; with the cell
name after ``*D`` on each connection line left out, ``diff`` found them equal
(a comparison run by hand on run eco2-3's views), so the parasitics are
1.1's and only the named cell flavours differ. The Liberty models,
netlists, GDS and power figures change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Function, registers, ``ID``
     - release 1.1's
     - unchanged (0x454A4102)
   * - Cells by flavour (90,466 without taps, fill and macros)
     - SLVT 17,247, LVT 17,862, RVT 55,357
     - SLVT 4,291, LVT 18,559, RVT 67,616
   * - Leakage at TT in the workload (sign-off)
     - 0.870 mW (sign-off 13)
     - 0.641 mW (sign-off 17)
   * - Standard cells' leakage, state-independent estimate from the kit's
       Liberty, SS (100 C) / TT / FF (0 C)
     - 2.590 / 0.385 / 0.243 mW
     - 1.092 / 0.137 / 0.083 mW (57.8%, 64.5% and 65.7% less)
   * - The four macros' leakage
     - 0.516 mW at TT (Liberty, typical view only); unknown at SS and FF
     - the same
   * - Power (workload, 1.0 GHz, TT)
     - 49.86 mW (sign-off 13)
     - 49.49 mW (sign-off 17), of which 35.3 mW the four macros and 7.40 mW
       clock
   * - Slack inside the block
     - setup +4.0 ps at SS, hold +5.6 ps at FF
     - setup +4.2 ps at SS, hold +6.5 ps at FF in both modes (sign-off 17)

The chip's leakage budget is set at the hot corner, where only the standard
cells' share is known: four copies leak about 4.4 mW of cell leakage at SS
by the Liberty estimate (10.4 mW for release 1.1), plus the macros'
unknown share.

Many port registers and the gates beside the ports are now LVT or RVT, so
the models' arcs move more than in release 1.1: at SS the clock-to-output
of ``s_axis_tready`` grows from 451 to 520 ps and that of the east outputs
from 378-431 to 391-467 ps, and the setup arcs at the west inputs from
-120..-34 to -90..-8 ps, while the hold arcs fall. Every port budget of the
functional constraints is still met (sign-off 17), but a parent that
closed its paths to the block on release 1.1's models times them again
with these. The hold margin that a parent timed against the models keeps
grows from 55 to 61 ps at SS (43 to 45 at TT, 35 to 37 at FF). The clock
insertion delay is within 0.1 ps of release 1.1's.

.. include:: integration_figures_eco2.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

.. include:: integration_figures_eco2.rst
   :start-after: .. begin arcs
   :end-before: .. end arcs

.. include:: integration_figures_eco2.rst
   :start-after: .. begin hold-excess
   :end-before: .. end hold-excess

.. include:: integration_figures_eco2.rst
   :start-after: .. begin setup-excess
   :end-before: .. end setup-excess

.. include:: integration_figures_eco2.rst
   :start-after: .. begin hold-margin
   :end-before: .. end hold-margin

Outline and orientation
-----------------------

The die is 260.874 um by 164.70 um (42,966 um2), a whole number of
placement sites (0.054 um) and rows (0.27 um), so a copy whose origin stands
on the parent's site and row grid stays on it in every orientation. The core
is inset 2.16 um on every side, and no cell of the block lies in that margin.
In orientation R0 the four ``fakeram7_256x256`` macros stand in a row on the
north edge of the east part, from x = 85.7 um to 258.7 um and y = 78.5 um to
162.5 um, and the datapath fills the west part and the band under the row.

The block may be placed in any of the four orientations. Mirroring moves the
pin sides and the macro row as below. The pins keep their layers.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Sample input (``s_axis``)
     - Result output (``m_axis``)
     - APB, scan, clocks, resets
     - Macro row
   * - R0
     - west
     - east, south half (y = 2.6 to 75.0 um)
     - south
     - north-east
   * - MY (mirror about the y axis)
     - east
     - west, south half
     - south, order reversed
     - north-west
   * - MX (mirror about the x axis)
     - west, sample 0 at the north end
     - east, north half (y = 89.7 to 162.1 um)
     - north
     - south-east
   * - R180
     - east, sample 0 at the north end
     - west, north half
     - north, order reversed
     - south-west

Because the sample input and the result output face opposite sides, the
orientation of each copy follows from where its capture controller and its
histogram block stand. MY or R180 serve a copy whose controller is on its
east side. MX and R180 put the APB and scan pins on the north edge. A copy in
MX placed under one in R0 then faces it with those pins, and the two can share
one channel for APB and scan. Mirroring also reverses the order of the supply
straps in each pair (see Power).

Pins
----

All signal pins are 0.024 um by 0.3 um and lie on the die edge. Pin
positions below are given in R0.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Ports, in order
     - Span along the edge
   * - West
     - M4
     - ``s_axis_tdata[0]`` to ``[63]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``s_axis_tdata[64]`` to ``[127]``, from south to north
     - y = 2.8 to 161.9 um, stream control at y = 81.1 to 83.6 um
   * - East
     - M4
     - lane by lane from lane 0 at the south end (decision bits, timing error,
       ``m_axis_tuser`` bit), with ``m_axis_tvalid``, ``m_axis_tlast`` and
       ``m_axis_tready`` between lanes 3 and 4
     - y = 2.6 to 75.0 um, below the macro row
   * - South
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` of chains 0 to 14 at the middle of
       strip c of fifteen strips from west to east, ``scan_en``, ``core_clk``
       (x = 130.7 um) and ``core_rst_n`` at the middle of the edge, then
       ``pclk``, ``presetn``, ``scan_in[15]``, ``scan_out[15]`` and the APB
       port
     - x = 10.4 to 250.5 um, APB port x = 155.4 to 239.9 um

The exact places are in the abstract LEF.

Keep-outs and routing blockages
-------------------------------

The abstract covers the whole block with obstructions on M1 to M9 and on the
threshold-voltage implant layers, so the parent routes nothing over the
block. Signals reach the pins from outside the edge on the pin's layer, M4 on
the west and east edges and M5 on the south edge. Inside the block, signals
use M2 to M7 and clocks M4 to M7, and M8 and M9 carry only the power meshes.
Parent cells may stand next to the die edge, because the block's cells keep
the 2.16 um core margin. No parent has yet been built around the block, so
the parent's DRC across the edge has not been checked.

Power
-----

The block has one supply, VDD with VSS. Its supply pins are its M9 straps,
12 for VDD and 12 for VSS, each 1.6 um wide and running south to north from
y = 2.15 um to 162.55 um at a pitch of 21.6 um. In R0 the VSS straps
start at x = 4.36 um and the VDD straps at x = 6.36 um (left edges), so each
pair has VSS to the west. In MY and R180 the pair is reversed, with VDD
straps at x = 15.31 um and VSS straps at x = 17.31 um plus multiples of
21.6 um. Inside, M1 and M2 rails join M5, M6 and M7 straps and M8 and M9
meshes, and the macros are picked up by M5 straps over their M4 supply bars.

The parent must bring VDD and VSS to all 24 straps along their length. Because
the abstract covers M9 over the block, the parent grid either comes from the
layer above (Pad, through V9) across each copy, or lands M9 straps of its own
exactly on those of the block. The sign-off fed the block over the whole of its
M9 straps.

The static IR-drop limit is 2% per rail, shared between the block and the
parent, since their drops add. The block uses 1.10% (7.7 mV at 0.70 V) on
VDD and 1.01% (7.1 mV) on VSS in signoff-6, worst at bank 3's macro, fed
ideally at its M9 straps with the workload's power. That leaves 0.90%
(6.3 mV) on VDD for the parent's grid from its supply to the block's straps,
including the drop along each strap between the parent's vias. The sign-off
of the block alone holds it to the whole 2%, so the parent's share must be
read again from each new release of the block.

.. list-table:: Power at 1.0 GHz in the workload, TT (signoff-6)
   :header-rows: 1

   * - Item
     - Power (mW)
   * - Total, one copy (estimate)
     - 49.8
   * - The four macros (estimate)
     - 35.3
   * - Clock network
     - 7.4
   * - Leakage
     - 0.87

The total and the macro figure are estimates. The macros have a typical-only
Liberty view and no characterized power, and the sign-off adds an assumed
6 mW for each macro at 1.0 GHz to their Liberty power. One copy draws about
71 mA at 0.70 V, and four copies about 200 mW.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - core_clk
     - ``core_clk``
     - 1.0 GHz
     - named ``shift_clk``, 100 MHz from the tester
   * - pclk
     - ``pclk``
     - 100 MHz, asynchronous to core_clk
     - 100 MHz from the tester

The setup uncertainty is 30 ps and the hold uncertainty 10 ps on all clocks.
The tree is built inside the block from ``core_clk`` near the middle of the
south edge, and the macros are clocked about 50 ps ahead of the registers in
their channels. The insertion delays below count from the clock port with
the ``BUFx4_ASAP7_75t_R`` driver of the block's constraints, on the view's
SPEF and with 5% OCV. Each entry gives the mean over the group, and in
parentheses the earliest early and the latest late arrival. The port
registers are the flip-flops that the west inputs reach and those that drive
the east outputs and ``s_axis_tready``.

.. include:: integration_figures.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

Each port budget counts from the mean clock arrival at the registers of the
block, given in the last two rows above (as the sign-off command computes it
for the block's constraints). A budget is what the parent may use
on its side of the pin. In the constraints of the block, all ports are driven
by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table:: Port budgets (mode func unless stated)
   :header-rows: 1

   * - Ports
     - Clock
     - Parent's part
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - core_clk
     - arrive at the pin at most 650 ps after the mean arrival, and change no
       earlier than the mean arrival
   * - ``s_axis_tready`` (out)
     - core_clk
     - 650 ps from the pin to the parent's register setup, hold 0
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast`` (out)
     - core_clk
     - 450 ps from the pin to the parent's register setup, hold 0
   * - ``m_axis_tready`` (in)
     - core_clk
     - at most 450 ps after the mean arrival, and no earlier than it
   * - APB (in and out)
     - pclk
     - 4.0 ns each way
   * - ``scan_en``, ``scan_in``, ``scan_out`` (mode shift)
     - shift clock, pclk for chain 15
     - 4.0 ns each way

With the data changing exactly at the mean arrival, as the sign-off counts
it, every port path meets hold at FF in signoff-6. The five worst hold paths
of core_clk there are register paths from +5.0 to +6.5 ps, so each west input
and ``m_axis_tready`` has at least +6.5 ps, and the worst APB inputs have
+12.6 ps on pclk.

Timing models
-------------

The Liberty models describe mode func at SS, TT and FF. Each was written in
a session with only the library and SPEF of its corner, which gives the fast
model the fast clock-to-output. No input driving cell was set, and the arcs
start at a sharp edge on the pin. They list ``VDD`` and ``VSS`` as pins
without arcs. The table gives setup and hold for the larger of rise and
fall and clock-to-output for the larger of the two at the 5 fF load, each at
the smallest input transition of its table.

.. include:: integration_figures.rst
   :start-after: .. begin arcs
   :end-before: .. end arcs

Flat timing of the parent, with the block's netlist and SPEF, sees less hold
slack at the block's ports than the models do. ``make integration-figures``
times the block both ways under the same constraints (the functional ones
with every port delay set against the clock source, the
``BUFx4_ASAP7_75t_R`` driver and 5 fF on each port), once flat with the
view's SPEF and the 5% OCV derates, and once as its Liberty model in a
one-instance parent, whose arcs already hold the derates. The models read
hold and setup slack higher than flat timing by the amounts below, port by
port.

.. include:: integration_figures.rst
   :start-after: .. begin hold-excess
   :end-before: .. end hold-excess

.. include:: integration_figures.rst
   :start-after: .. begin setup-excess
   :end-before: .. end setup-excess

A parent that closes its paths to the block against the models must
therefore keep, on all port paths of core_clk, the hold margin below at each
corner, or time those paths flat. On setup the models read more slack than
flat timing by the amounts above, and the parent keeps the largest of them
as setup margin on its paths to and from the block as well.

.. include:: integration_figures.rst
   :start-after: .. begin hold-margin
   :end-before: .. end hold-margin

Resets
------

Each clock domain has an active-low reset, ``core_rst_n`` for core_clk and
``presetn`` for pclk. A reset is asserted asynchronously at the port, passes
a two-stage synchronizer on its clock, and then resets all registers of its
domain synchronously. The parent therefore needs no timing on either reset
port. A reset must be held low for at least four cycles of its clock, with
the clock running.

At power-up both resets are asserted together, and ``core_rst_n`` stays low
until ``presetn`` has been low for four ``pclk`` cycles. Once both have been
released, either may be used alone. While the core is in reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low and every APB access ends at
once with an error response. While the APB side is in reset the core keeps
running. The EJA interface gives the outcome of each access around a reset
(section Resets), and the EJA specification gives the reasons (section Clocks
and resets).

Scan
----

Scan is full, with 16 chains. Chains 0 to 14 hold the core_clk flip-flops,
505 to 522 each and 7,685 in all, and chain 15 holds the 97 pclk flip-flops.
No chain mixes clocks. The ``scan_in`` and ``scan_out`` pins of a chain are
placed side by side on the south edge.

.. list-table:: Chain lengths (clean-4)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0, 1, 2, 3, 4
     - core_clk
     - 522, 505, 515, 515, 507
   * - 5, 6, 7, 8, 9
     - core_clk
     - 521, 509, 507, 512, 519
   * - 10, 11, 12, 13, 14
     - core_clk
     - 511, 509, 512, 516, 505
   * - 15
     - pclk
     - 97

To shift, the tester holds ``scan_en`` high and drives ``core_clk`` and
``pclk`` at 100 MHz. All clock gates are then open through their test
enables, and all flip-flops take their scan inputs. ``scan_in`` is driven and
``scan_out`` sampled within the 4.0 ns budgets of the table above, chains 0
to 14 on the clock at ``core_clk`` and chain 15 on ``pclk``. The two clocks
need no phase relation to each other. Data inverts at each flip-flop of a
chain (QN to the next scan input). The order of each chain, from scan input
to scan output, is in the flow's scan report
(``reports/scan_chains.txt``). A capture cycle has ``scan_en`` low and is timed
as mode func.

Registers
---------

The block is programmed over APB. The register map, the record control and
the outcome of accesses that meet are given in the EJA interface (sections
Register map and Accesses that meet).
