ECO run 1 (release 1.1, first pass)
===================================

The first pass of the ECO stage of release 1.1 on a build of release 1.0
from an empty build folder. Release 1.0 was built by make in the working
tree at commit 44d64c2 with the ECO's files added, none of which is an input
of a release 1.0 stage except ``flow/eco.tcl``, whose buffer names take a
prefix that defaults to that of release 1.0. The ECO stage was started by
``make eco1-flow`` and, after its route had been stopped, carried on by hand
with the same scripts, as told below. Its files are those of commit f3d241f,
with the ECO route's merging of check areas added afterwards.

Release 1.0
-----------

Synthesis started at 20:18 and the GDS was written at 22:25 (2 h 7 min),
with detailed routing from 21:02 to 22:12 on 14 threads. The router and the
ECO's rule-check rounds ended as in clean-4 (one marker after the first
round, none after the second), and the final timing equals clean-4's (setup
+5.6 ps at SS, hold +5.0 ps at FF). Its sign-off, signoff-8
(``runs/signoff-8.rst``), ended SIGNOFF PASS with 29 checks, and the record
check compared every figure with ``runs/signoff.csv``.

Insertion and repair
--------------------

The patched RTL synthesizes to 30 new registers (``averager_clipped[21:0]``
and ``u_averager.clipped_take_q[7:0]``) and a cone of 193 cells without its
buffers, which starts at 194 register outputs of release 1.0. The response
logic (``flow/eco1_rectify.sv``) is 60 cells on the D inputs of
``response_data[21:0]`` and ``response_error``. From ``reports/eco1_insert.txt``:

.. code-block:: text

   cells added: 389 (30 registers, 193 count cells, 60 response cells, 1 clock buffer BUFx16f_ASAP7_75t_L)
   cells of release 1.0 moved: 0
   nets rewired and to be routed again: 261
   legalization shift of new cells: mean 0.98 um, largest 12.54 um
   taps: 105 register outputs of release 1.0 under 150 ps of setup slack
   clock buffer: BUFx16f_ASAP7_75t_L at (196.2, 34.9) um, arrival -2.2 ps from count_q at SS on the placement estimate, slew 37.1 ps
   scan: 15 new flip-flops on chain 10
   scan: 15 new flip-flops on chain 11
   core_clk chain lengths: 505 to 526 (4.0% apart)

The tap buffers came from a first trial on the global-route database of the
same build. There the new cone hung directly on ``core_run_reg``'s output,
whose slew rose to 301 ps, and a clock gate's enable in release 1.0 missed
setup by 124 ps. With taps the repair of the new logic (every cell and net
of release 1.0 ``dont_touch``) took setup from -20.1 ps to +8.2 ps on the
placement estimate. The same trial placed the clock buffer at the new
registers' centre, where the parent net's far end is slow, and clocked them
26 to 48 ps late, so the stage now also tries points toward the parent
net's driver.

Before the route, the clock check at TT (``reports/eco1_check_TT.txt``):

.. code-block:: text

   parent net clknet_1_1_0_core_clk_regs, 201 sinks under its leaves
   count_q mean clock arrival 243.8 ps
   new registers: 30, clock slew up to 30.6 ps, mean arrival 240.6 ps (-3.2 ps from count_q), spread 6.1 ps
   clock slew at the sinks under the parent net: up to 30.6 ps
   sinks of release 1.0 under the parent net: 171, arrival moved by at most 3.9 ps

At SS the worst path through the new logic had +8.2 ps (``sums_position[1]_reg``
to ``response_data[1]_reg``), and at FF the worst hold path -4.4 ps (a scan
path from ``u_averager.clipped_take_q[0]_reg``), left to the hold repair
after the route.

Route
-----

The ECO's first route round routed 1,575 nets (977 of them released beside
new cells) in 673 s with no violation. Its rule check then ran one area per
net, about 4 s each, and would have taken about 100 minutes, so
``eco_rounds.py`` was stopped after 209 areas. Overlapping areas are now
merged (``ECO_CHECK_MERGE_UM``, 30 um a side): merged without that limit
into one area over most of the die, the checker ran out of memory (40 GB);
with it, the 1,575 areas became 45, checked in 8 minutes. The check found
938 markers, 496 of them on rerouted nets (377 corner spacing, 92
end-of-line keep-out, 13 metal spacing, 12 end-of-line spacing, 2 minimum
width).

Round 2 was run by hand with ``flow/eco_route.py`` on the 626 nets of those
markers. Its first attempt ended with one short between the rerouted
``clknet_0_u_averager.align_clk_copy2`` and the held ``_032741_``, which
was then released too. The second attempt stopped after routing because the
hand-written command lacked ``ECO_CHECK_MARGIN_UM``. The third routed 627
nets in 427 s with no violation. Its rule check, on the areas of both rounds
merged into 66, found 992 markers, 537 of them on rerouted nets (365 corner
spacing, 126 end-of-line keep-out, 24 end-of-line spacing, 22 metal
spacing). The rounds did not converge: each rerouted net meets other held
wires, whose corner spacing the router does not check.

Repair after the route, fill and GDS
------------------------------------

The stage's routed database then went through release 1.0's own ECO
(``flow/eco.tcl`` and its route in rounds) by make in the ECO's build folder.
On the routed and extracted database setup read -10.9 ps
(``sums_position[1]_reg`` through the read multiplexer and the two new gates
to ``response_data[1]_reg``), and two flavour swaps took it to +5.2 ps. Hold
read -7.6 ps. The ECO added 3 hold and 2 slew buffers, but could not buffer
``response_data[0]_reg/D`` (-5.6 ps hold, +7.5 ps setup), whose short path
comes from ``averager_clipped[0]_reg`` through one new gate. Its first route
round rerouted 36 nets with no violation, and the rule check named 28
markers on them; its second round ended with 2 violations after 64 passes,
and the stage stopped. Fill, extraction and GDS (``flow/finish.tcl``,
``flow/gds.sh``) were then run by hand on the database of the first round.
Its final report reads setup +5.5 ps and hold -4.5 ps.

The tap buffers' output nets had the buffers' own names, which the scan
shift simulation could not compile. They were renamed in the final database
(``eco1_tap_net_N``) and the netlist written again before the sign-off; the
GDS holds no net names. ``flow/eco1_insert.py`` now names them so.

Sign-off and own checks
-----------------------

Signoff-9 (``runs/signoff-9.rst``) ended SIGNOFF FAIL at ``eja_eco1`` with
23 checks passed. Bench (14 of 14), gate simulation (20 of 20), coverage,
mutants, structure, crossings, placement, grid, power, IR drop, LVS, clocks,
electrical and the goals (394 cells added, none moved or removed) passed.
The frozen check passed its six items, and failed only on an except entry
(``FILLER*``) that matched no change, since removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause
   * - slack
     - hold -4.5 ps at FF in both modes, one endpoint
     - ``averager_clipped[0]_reg`` to ``response_data[0]_reg`` through one
       gate, and the ECO's hold buffer goes only in front of the endpoint
   * - routing, drc
     - 360 corner-spacing markers on M2 and M3, 16 on M4, and a few metal
       and end-of-line spacing ones; the deck's M2.S.6, M3.S.6, M4.S.2 and
       M5.S.2
     - the rule-check rounds of the ECO's route did not converge
   * - equiv
     - 23 response registers differ from the resynthesized netlist
     - not shown; a likely cause is the state decode in codes that the
       one-hot state machine never reaches
   * - rtl
     - 32 registers differ from the patched RTL, among them
       ``response_error`` and Booth recoder registers of the resampler
     - not explained; the resampler is not touched by the ECO
   * - record
     - no figures of release 1.1 in ``runs/signoff.csv``
     - none recorded yet

The worst paths through the new logic, from the sign-off's timing reports.
Setup at SS is the design's worst, +5.5 ps, from the read multiplexer through
one new gate:

.. code-block:: text

   Startpoint: sums_position[1]_reg
   Endpoint: response_data[15]_reg
        1    0.7125    0.0154    0.0261    1.2532 v eco1_read_063/Y (AO21x2_ASAP7_75t_SL)
                                           0.0055   slack (MET)

Hold at FF, the one miss. The new registers' buffer drives 30 sinks in
37 ps, while ``response_data[0]_reg``'s leaf under the same parent net takes
76 ps, so the count register launches about 54 ps before the response
register captures:

.. code-block:: text

   Startpoint: averager_clipped[0]_reg
   Endpoint: response_data[0]_reg
       30   23.0324    0.0144    0.0373    0.1529 ^ eco1_clock_buffer/Y (BUFx16f_ASAP7_75t_L)
        4    5.8233    0.0385    0.0448    0.2037 ^ averager_clipped[0]_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.6505    0.0074    0.0045    0.2082 v eco1_read_090/Y (OAI21x1_ASAP7_75t_SL)
       17   19.7709    0.0176    0.0761    0.2089 ^ clkbuf_leaf_8_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                                          -0.0045   slack (VIOLATED)

The layout picture (``runs/routed-eco1-1.png``, written by
``scripts/layout_picture.py`` with the list of new cells) shows the 394 new
cells in green: the count, its clock buffer and the response logic in one
group south of the macro row, about x = 195 um and y = 20 to 40 um, and the
tap buffers beside their registers.

``make own-checks-eco1`` passed on the final netlist: the scan shift of all
16 chains (chains 10 and 11 now 526 and 524 flip-flops), after its broken
netlist failed on chains 3 and 15 alone; the four-state simulation of the
patched RTL and of the final netlist, each after runs without reset and
with release 1.0's ``ID`` that failed; and the floorplan, scan, layer and
Vt check (58.2% utilization, SLVT 19.1% of 90,457 cells).

What the next pass changes
--------------------------

- The route: release only the nets whose pins the new cells block, or route
  the ECO's nets with their neighbours' wires unheld, so that the router
  keeps corner spacing.
- Hold: a hold pass on the new nets alone before the route, with the new
  registers' scan outputs to cells of release 1.0 kept out of it (a trial of
  ``repair_timing -hold`` stopped on RSZ-3009 there).
- Equivalence: take the decode from the same one-hot bits as the
  synthesized logic, and check the rectification against the resynthesized
  netlist before the insertion.
