ECO run 2 (release 1.1, second pass)
====================================

The second pass of the ECO stage of release 1.1, on release 1.0's final
database of run eco1-1's build folder. Release 1.0's stages were run again
by make first, since ``flow/eco.tcl`` had changed after that build (its
buffer prefix, whose default keeps release 1.0's names), and they gave a
final database byte for byte equal to that of a build from an empty folder
in a clean checkout of commit d654185, made on the same machine in the same
session (sha256 of ``6_final.odb`` and ``6_final.v`` equal; the GDS files
differ in their time stamps). The ECO's files are those of commit 9c88f82
unless a section says otherwise.

Equivalence of the response registers
-------------------------------------

Signoff-9 found the next state of the 23 response registers different from
the resynthesized netlist (equiv) and 32 registers different from the
patched RTL (rtl). The cause was one: the change to the response registers'
next state (``flow/eco1_rectify.sv``) held only in the states that the
access state machine reaches. Equivalence checking compares every state of
the registers. The state machine is one-hot (``u_registers.decode_reg`` is
DECODE and ``u_registers.access_state_q[1]_reg`` is SUMS, from the
synthesis log's recoding), and the patched RTL's word decode does not look
at ``in_sums``:

- in SUMS with the sums' data valid, an answer at address 0x0014 outside
  the sums gives no error in release 1.1, while 1.0 gives one;
- with DECODE and SUMS both set and the averager idle, a read of 0x8014 or
  0x8000 inside the sums answers with ``TE_CLIPPED`` or the new ``ID``.

The rectification now takes the SUMS bit, the sums' data valid and the
averager's two busy flags as inputs too, and its comment derives each term
from the patched RTL. The diagnosis was a throwaway simulation, outside the
repository, of both synthesized netlists' response cones on 8,192 register
states weighted toward those addresses and state bits: the eco1-1
rectification differed in 23 registers, the new one in none. The sign-off's
own checks then decided it. On a copy of the stage's database before the
route (the same logic as the final netlist but for buffers),
``signoff run signoff/eja_eco1.toml --only equiv,rtl`` passed both
(equiv in 36 s, rtl in 195 s; each failed only its item that the pending
row was no longer needed, and the rows were removed). The rtl check's
points in release 1.0's resampler were a consequence of the same
differences, since they vanished with them.

Insertion and hold before the route
-----------------------------------

From ``reports/eco1_insert.txt``:

.. code-block:: text

   cells added: 395 (30 registers, 193 count cells, 66 response cells, 1 clock buffer BUFx12f_ASAP7_75t_L)
   cells of release 1.0 moved: 0
   nets rewired and to be routed again: 265
   legalization shift of new cells: mean 1.09 um, largest 8.09 um
   taps: 105 register outputs of release 1.0 under 150 ps of setup slack
   clock buffer: BUFx12f_ASAP7_75t_L at (207.3, 36.6) um, arrival +0.1 ps from count_q at SS on the placement estimate, slew 40.9 ps
   scan: 15 new flip-flops on chain 11
   scan: 15 new flip-flops on chain 14
   core_clk chain lengths: 505 to 524 (3.6% apart)

The clock check at TT: the 30 new registers arrive 1.6 ps before
``count_q``'s mean (spread 4.5 ps, slew at most 31.3 ps), and the 171 sinks
of release 1.0 under the same parent net moved by at most 6.0 ps.

The repair of the new logic now ends with a hold pass
(``flow/eco1_repair.tcl``): each path through the new logic, scan shift
paths included, with less than 15 ps of hold slack on the placement
estimate gets a buffer in front of its first pin that a new net drives or
that belongs to a new cell. On eco1-1's final database the miss of
signoff-9 (``averager_clipped[0]_reg`` to ``response_data[0]_reg``) read
+0.1 ps on the placement estimate and -4.5 ps on the extracted wires, so the
margin covers that error three times. The pass added 4 buffers: two on scan
paths from the new registers into chains of release 1.0
(``u_back_end.u_timing.weight_q[91]_reg/SI``,
``product_carry_p10_q[32]_reg/SI``) and two in series in front of
``averager_clipped[1]_reg/SI``, whose chain predecessor is a register of
release 1.0. Its first trials stopped on three errors of the script itself
(a command that does not exist, path ends freed by the next query, and
``insert_buffer`` refusing a ``dont_touch`` net of release 1.0), fixed in
turn. Before the route, the worst hold path through the new logic read
+16.4 ps at FF and the worst setup path +11.3 ps at SS.

Route: the changed nets with release 1.0's wires unheld
-------------------------------------------------------

In place of eco1-1's rounds with release 1.0's wires held as special wires,
the router's own incremental pass ran on the whole database with the 612
nets without wires to route and the 90,653 routed nets kept as ordinary
nets, so that every spacing rule applies between old and new wires. Pin
access, found with all those wires in place, took 5 minutes. The first pass
(11 min 25 s) ended with 3,470 violations, among them 534 M1 spacing, the
second with 1,886. In the third, 45 minutes after the start, the router
stopped on DRT-1231: ``u_averager.g_bank[1].u_bank.head_data_q[68]_reg/SI``,
a scan input on a net that the ECO did not touch, had no access point once
its worker had ripped its net up. Destroying that net's wires and starting
again would cost another pass of about 45 minutes for each such pin found.
A probe of the pin access alone on the same database (``pin_access``,
5 min 20 s) counted 2,092 pins of routed nets without a preferred access
point; the 50 that it printed were all macro read-data pins, for which that
query may not mean the same, so the number of cell pins at risk was not
settled.

Route: the whole block again on the guides kept
-----------------------------------------------

``flow/eco1_route.py`` with ``ECO1_ROUTE_ALL`` (commit 9c88f82) then
destroyed the wires of all 90,653 signal and clock nets and routed the
91,265 nets of the ECO's database on the guides kept: release 1.0's global
route for its nets, the incremental global route of the ECO's repair for
the new and rewired ones. Every net had guides. The router's passes left
23,147, 2,743, 1,781, 42, 5, 5 and 0 violations, and it ended in 53 min 28 s
on 14 threads (peak 32.5 GB), against 66 minutes for release 1.0's own
route. Cells and the clock tree's cells stayed where they were; wires did
not. ``reports/5_eco1_wire_changes.txt`` (``scripts/wire_changes.py``
against release 1.0's final database) counts 43,902 of release 1.0's 90,866
routed nets with changed wires, and 399 nets wired new. Extracted and timed
by the stage (``flow/eco_timing.tcl``): setup +4.5 ps at SS, hold +4.8 ps
at FF, in mode ``func`` and with the scan enable free.

Repair after the route
----------------------

``make eco1-flow`` then ran release 1.0's repair (``flow/eco.tcl``) on the
routed database. It found the 30 new registers' scan enable pins over the
320 ps slew limit (up to 482 ps): the ECO had hung them directly on the
scan enable port's net, which release 1.0 gives one load. It split that net
with two buffers and added one hold buffer (``u_averager.g_bank[3].u_bank.count_q[1]_reg/SI``,
+4.8 ps before, under the repair's 5 ps margin). Its route of those five
nets, the router's incremental pass with every other wire kept, stopped
after 3 minutes on DRT-1231 at
``u_front_end.u_ctle.g_lane[0]...g_row[2].negative_reg/SE``, a pin of a
scan enable net that the repair had not touched (``net7692``). A probe of
the pin access alone on that database left no cell pin without an access
point, so the router's own pass, not the cells, loses them; the cause is
not known.

Two changes follow, made after this run and not yet run through a route:
``flow/eco1_insert.py`` now gives the new registers' scan enables a buffer
of their own (``eco1_scan_enable_buffer``, BUFx4f, at the registers'
centre), and the repair after the route also routes the whole block again
when it has added cells (``flow/flow.mk``), which costs about 55 minutes
more. The insertion with the new buffer ran once, to the pre-route
database, with 396 cells added and the same chains and clock figures.

Finish without the repair, and sign-off
---------------------------------------

To read the routed ECO at sign-off, fill, extraction and GDS
(``flow/finish.tcl``, ``flow/gds.sh``) were run by make on a copy of the
routed database taken as the repair's output, in a folder of its own
(``build/eco1/nofix``), without the repair's buffers. That is not the
stage's own output: the repair that the flow runs there is left out, so
the scan enable slew misses above stay in the final design.

Its sign-off, signoff-10 (``runs/signoff-10.rst``), ended SIGNOFF FAIL at
``eja_eco1`` with 28 checks passed and one failed: electrical, the 30 new
scan enable pins over the slew limit in both modes at SS, TT and FF (up to
482 ps at SS against 320). Everything that eco1-1 failed now passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Run eco1-1 (signoff-9)
     - Run eco1-2 (signoff-10)
   * - routing
     - 360 corner-spacing markers and 23 others
     - 0 rule violations, shorts or opens on 91,265 nets
   * - drc
     - M2.S.6, M3.S.6, M4.S.2, M5.S.2
     - pass
   * - slack
     - hold -4.5 ps at FF
     - setup +4.5 ps at SS, hold +4.8 ps at FF, both modes
   * - equiv, rtl
     - 23 and 32 registers differ
     - pass (rtl with no point left to the random runs)
   * - frozen, goals
     - pass; 394 cells added
     - pass; 399 cells added, 0 moved, removed or resized, 45,099 nets
       rerouted
   * - electrical
     - pass (after the repair's two buffers)
     - fail: 30 scan enable pins over the slew limit

Power on the workload reads 49.86 mW (release 1.0: 49.8 mW), of which
35.3 mW the four macros. ``make own-checks`` with ``CHECK_LEVEL=eja_eco1``
on this final design passed: the scan shift of all 16 chains (chains 11
and 14 now 524 and 520 flip-flops) after its broken netlist failed on
chains 3 and 15 alone, the four-state simulation of the patched RTL and of
the final netlist, each after the runs that must fail, and the floorplan,
scan, layer and Vt check (90,462 cells, SLVT 19.1%).

The layout picture (``runs/routed-eco1-2.png``, ``scripts/layout_picture.py``
with the stage's list of new cells) shows the 399 new cells in green, in
one group south of the macro row at about x = 195 to 215 um, with the tap
buffers beside their registers.

The route of the whole block took 53 min 28 s; the sign-off's longest
check (mutants) ended 1,810 s after its start. Other stage times were not
taken down.

What the next pass needs
------------------------

- A run of the stage as it now stands (scan enable buffer at insertion,
  the repair after the route routing the whole block again if it adds
  cells), from an empty build folder in a clean checkout, then its
  sign-off with ``--record`` and the release run: two routes of the whole
  block of about 55 minutes each if the repair adds cells, after release
  1.0's 2 hours.
- The router's incremental pass stopped twice on DRT-1231 at pins of nets
  that nobody touched; its cause is open.
