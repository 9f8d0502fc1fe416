Freeze run 1
============

The first run of the frozen RTL (commit 213cd4d) on the outline from 54%
starting utilization, a core of 256.554 by 160.38 um. Synthesis, floorplan
and placement ran with the flow of commit c64eb21 (6 threads), the clock tree
with the flow of 680defe but a tap search radius of 60 um (the 150 um and the
wire term of 680defe came after it), and global routing with the flow of
e8d2486. Timing is at the slow corner for setup and the fast corner for hold,
mode ``func``, 5% OCV (10% on the macros), with ideal clocks before the tree
and propagated clocks after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - SLVT share
   * - synthesis
     - not timed
     -
     -
     - 85,373
     - 54.0% (definition of the outline)
     -
   * - floorplan (scan flops, taps, no wires)
     - +59.7
     - 0
     - -9.9
     - 85,384
     - 56%
     - 25.1%
   * - global placement
     - -16.0
     - -17.4
     - -8.8
     - 82,511
     - 56%
     - 19.9%
   * - detailed placement and repair
     - +0.2
     - 0
     - +10.4
     - 82,973
     - 56%
     - 19.8%
   * - clock tree, before repair
     - -139.1
     - -1,591
     - -72.5
     - 85,025
     - 57%
     - 19.5%
   * - clock tree, after setup repair
     - -13.9
     - -13.9
     - -72.5
     - 85,138
     - 57%
     - 19.6%
   * - global route, before repair
     - -41.9
     - -714
     - -83.4
     - 85,138
     - 57%
     - 19.6%
   * - global route, after setup repair
     - -25.4
     - -25.4
     - -83.4
     - 85,212
     - 57%
     - 19.8%
   * - global route, after hold repair
     - -25.3
     - -63.7
     - -0.9
     - 88,588
     - 58%
     - 19.0%

The placed design has 7,782 scan flip-flops in 16 chains (512 or 513 flops on
``core_clk`` in chains 0 to 14, 97 on ``pclk`` in chain 15). The scan shift
simulation passes on every chain of the placed netlist, and fails as it should
on a copy with chain 3 cut and one flop of chain 15 skipped.

Clock tree
----------

The 38 clock gates of the RTL became 332 copies of at most 32 registers. The
registers' clock arrives at about 350 ps at the slow corner and the gates' at
about 185 to 205 ps. Before repair the worst paths were the synchronized core
reset into the gate enables: its buffer tree of six levels reaches about 9,000
loads, and the gates are clocked early.

.. code-block:: text

   core_run_reg/CLK                                    368.7
   reset buffer tree (place6323 ... place6300)        1064.9
   u_back_end.u_output.u_skid_gate.u_icg/ENA          1247.1
   required (gate clock 197.3, setup 59.3)            1108.1
   slack                                              -139.1

Setup repair took this to -13.9 ps in 25 minutes. The worst path after it is
the loop's frequency register through the phase carry into the window's ready
register, which the tree clocks 92 ps before its source (352.5 against
260.3 ps).

The macro taps left the macros behind or barely ahead of their channel
registers:

.. code-block:: text

   macro                                    channel   macro   lead  source
   u_averager.g_bank[0].u_bank.u_sram.u_macro  313.1   316.6   -3.6  clknet_leaf_24_core_clk through a tap buffer (30.3 um)
   u_averager.g_bank[1].u_bank.u_sram.u_macro  317.9   316.2    1.7  clknet_leaf_24_core_clk through a tap buffer (18.5 um)
   u_averager.g_bank[2].u_bank.u_sram.u_macro  308.0   294.7   13.3  delaynet_2_core_clk (34.8 um)
   u_averager.g_bank[3].u_bank.u_sram.u_macro  316.6   291.6   25.0  delaynet_2_core_clk (20.0 um)

A probe of the tree showed why. ``clknet_leaf_24_core_clk`` passes 1.8 um from
bank 0's clock pin with an arrival of 252 ps, early enough, but the BUFx4 tap
takes 64 ps into the macro's 25 fF clock pin, where the estimate took 20 ps.
A rerun of the stage with a 150 um search and a wire term (run ``cts-wide``,
stopped after the taps) gave leads of 6 to 22 ps for the same reason. The tap
is now a BUFx12f with an estimate of 35 ps (commit 7a40306), not run yet.

Global route
------------

Global routing had no overflow. M2 carries 37.7% of its capacity, M3 30.2%,
M4 24.0% and M5 8.3%.

Setup repair on the routed parasitics took the worst slack from -41.9 to
-25.4 ps (the repair's own figure was -24.1 ps before the incremental route),
again at the window's ready register. Hold repair on the routed
parasitics rerouted the nets of every buffer it inserted and had not ended
after 40 minutes, so the stage was stopped and restarted with hold repair on
placement parasitics (commit e8d2486). That repair took 5 minutes:

.. code-block:: text

   [INFO RSZ-0046] Found 2539 endpoints with hold violations.
       final |       0 |    3376 |            0 |    +1.0% |   8.001 |   0.000 | ...
   [INFO RSZ-0032] Inserted 3376 hold buffers.

A trace of each hold buffer to the pins it feeds:

.. list-table::
   :header-rows: 1

   * - Load
     - Hold buffers
   * - scan input (SI) of a flip-flop
     - 2,420
   * - data input (D) of a flip-flop
     - 138
   * - macro write data
     - 72
   * - logic cells in front of flip-flops
     - 746

Nearly all the hold buffers serve the scan chains. The chains are stitched by
location before the tree is built, so neighbours in a chain often sit in
different clock-gate groups whose clocks differ by tens of picoseconds at the
fast corner. The macro inputs, which the early macro clock is meant to spare,
needed only 72, because the adders in front of the write data already give
most of the 50 ps hold. The stitcher now passes each gate's flops through the
chain in groups of at most 16 (commit e3fbfa2): on this placement 7,278 of
7,766 chain neighbours share a clock gate, against 5,148 before.

After both repairs the worst setup path is the loop carry into the window's
ready register (-25.3 ps at the slow corner, on global-route parasitics), and
the worst hold slack is -0.9 ps. The floorplan and scan check passes on this
database: 57.8% utilization, the macro row as planned, 16 chains of 512, 513
and 97 flops, and an SLVT share of 19.0% of 88,588 cells.

Detailed route
--------------

Detailed routing ran with 12 threads and up to 29 GB. Its first iteration
took 36 minutes and ended with 21,725 violations, most of them end-of-line
keep-outs and spacing on M2 and M3, where the cells' pin access and the
rails' vias crowd:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21725.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    164      0    123      0      6      0
   EOL                  0      0   1208      0    170      0     68      0      6      0      0
   Metal Spacing      118      0    485      0   1345      0    227      0     44      0      0
   Recheck             21      0   4294      0   2401      0    488      0     69      0      9
   Short                0      3   1662     45    344      7    177     23     78      4     19
   eolKeepOut           0      0   7101      0    623      0    360      0     33      0      0
   Total wire length = 544709 um.

M2 and M3 carry 317 of the 545 mm of wire, while M5 to M7 carry 92 mm, well
below their global-route share. The second iteration took 52 minutes and
left 2,537 violations, still mostly on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2537.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     29      0     20      0
   EOL                  0    199      0     20      0     21      0      0
   Metal Spacing       41     48      0    477      0     17      0     11
   Recheck              6    197      0    160      0     21      0      0
   Short                0     95      3     75      0     14      0      1
   eolKeepOut           0    906      0     84      0     88      0      4

That run was stopped in its third iteration when the previous session ended.
It was started again on the same global-route database and at the same thread
count, gave the same violation counts, and finished in 2 h 05 min (peak
31.9 GB) with no violation after five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21725.
   [INFO DRT-0199]   Number of violations = 2537.
   [INFO DRT-0199]   Number of violations = 1527.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0020] 0 signal nets without wires

The routed wire is 542 mm: M2 127 mm, M3 184 mm, M4 139 mm, M5 42 mm,
M6 44 mm, M7 7 mm.

Routed timing and ECO
---------------------

On parasitics extracted from the routed wires (flow's extraction, slow corner
for setup and fast for hold), the worst setup slack was -26.9 ps (TNS
-68.8 ps, 9 endpoints) on the APB read path from the averager's bank select
through its 64-load buffer tree into ``sums_data[26]_reg``, where an AO21x1
drove a 20 fF wire with a 322 ps slew. The worst hold slack was -8.9 ps, on
``s_axis_tdata[9]`` into the window's beat register, which the tree clocks
20 ps after the mean arrival that the port budget counts from.

A first ECO inserted buffers with ``repair_timing`` and rerouted the changed
nets incrementally. Buffering stopped with RSZ-0074 on a rebuffered net, and
with sizing alone the detailed router started over on every net (a fifth of
the block in nine minutes, 33 GB), so it was stopped. The ECO stage now swaps
flavours only (``flow/eco.tcl``): the kit's flavours of a cell differ only in
their implant layers, so no pin moves and no wire changes. On this database
it swapped 28 cells (``reports/5_eco_swaps.txt``): 15 slew drivers and 7 setup
cells to faster flavours, 6 input buffers of ``s_axis_tdata`` to RVT for hold.

.. code-block:: text

   [INFO FLW-0030] routed: worst setup -26.9 ps, worst hold -8.9 ps
   [INFO FLW-0035] slew round 1: 15 swaps, 21 pins over their slew limit
   [INFO FLW-0031] setup round 1: 7 swaps, worst setup -6.3 ps
   [INFO FLW-0032] hold round 1: 6 swaps, worst hold -5.6 ps, worst setup -6.3 ps
   [INFO FLW-0033] 28 cells changed flavour; list in reports/5_eco_swaps.txt

After it the worst setup path is the loop carry into the window's ready
register (-6.3 ps), whose cells are all SLVT already and whose capture clock
is 93 ps earlier than the launch (237.6 against 330.3 ps). The worst hold
paths are the ``s_axis_tdata`` inputs (-5.6 ps), whose buffers are RVT now.
Both need buffers or a clock change, which need routing.

The first ECO database was written from the session that had run extraction,
which drops the router's patches: the sign-off's LVS then found 9 M2 patches of
the database missing from the GDS. The swaps are now applied to a fresh copy
of the routed database (``flow/eco_apply.tcl``).

Sign-off
--------

See ``signoff-1.rst`` (after the ECO) and ``signoff-0.rst`` (the routed
database before it).
