ECO with buffers, run 1
=======================

The ECO stage of this commit on a copy of clean-1's routed database
(``5_route.odb``, the router's output before any ECO), in a build folder that
held only that database:

.. code-block:: text

   make -o build/flow/5_route.odb eco FLOW_CPUS=12-14 FLOW_THREADS=3 ROUTE_CPUS=12-14 ROUTE_THREADS=3

The stage now repairs what the flavour swaps leave with buffers, legalizes
the new cells alone and routes only the nets that they touch. Its test case
is what clean-1's swaps left: hold at FF on ``s_axis_tdata[11]`` and ``[7]``
into the window's beat registers, and the slew misses on the 72 loads of
``net6081``, bank 2's write-phase mask.

Timing is at the slow corner for setup and the fast corner for hold, mode
``func``, 5% OCV (10% on the macros), propagated clocks, on parasitics
extracted from the routed wires, from the stage reports. Slew is checked at
SS and FF, the two corners that the flow loads.

Plan
----

``flow/eco.tcl`` made the same 20 swaps as in clean-1 and left hold at
-2.1 ps. Every endpoint under the 5 ps hold margin then got BUFx2 RVT buffers
in front of its pin, one at a time, judged without wires on the new nets: 18
buffers at 12 endpoints, nine of them the window's beat registers and three
scan inputs. The 72 loads of ``net6081`` were sorted along the pin edge and
split into three groups of 24, each behind a BUFx4f LVT buffer at its centre.

.. code-block:: text

   [INFO FLW-0032] hold round 2: 0 swaps, worst hold -2.1 ps, worst setup 1.6 ps
   [INFO FLW-0046] u_front_end.u_window.beat_new_q[11]_reg/D: 1 hold buffers, hold slack 5.3 ps, setup slack 129.9 ps
   [INFO FLW-0046] u_front_end.u_window.beat_new_q[7]_reg/D: 2 hold buffers, hold slack 13.0 ps, setup slack 98.8 ps
   [INFO FLW-0047] net6081: 72 loads split into 3 groups
   [INFO FLW-0048] 18 hold and 3 slew buffers, worst setup 1.6 ps, worst hold 5.1 ps, 0 pins over their slew limit

``flow/eco_apply.tcl`` applied the swaps and the 21 buffers to a fresh copy
of the routed database. Legalization with every other cell locked moved the
new cells by 1.2 um at most, 9.8 um in all. The 34 nets on the new cells
(21 new, the 12 endpoint nets and ``net6081``) lost their wires and got
guides from an incremental global route.

Routing only the touched nets
-----------------------------

The router cannot simply be run again on the whole database. In its
incremental passes it skips the nets that have wires, but each worker still
loads and checks its whole region. A first try at 4 threads was stopped at
13.8 GB, six minutes into its first pass and 26 minutes after the start
(17 of them pin access). Clean-1's first route needed 32 GB at 12 threads.

``flow/eco_route.py`` therefore hides the routed nets from the router. Each
routed net is made a special net for the time of the route, with its shapes
copied into a special wire that the router takes as fixed, and its own wire
detached. After the route the special wires are deleted, and each net gets
its own wire and its guides back unchanged. Three problems came up on the
way:

- With only the 34 nets free, two M2 shorts stayed from the third iteration
  on. Both lay under ``eco_slew_buffer_1``, between its pins and the held
  wire of ``u_averager.g_bank[2].u_bank.read_data[237]``, which the router
  cannot move. That run was stopped at iteration 35, after 38 minutes. Nets
  with a shape on M1 or M2, or a via from them, within 0.1 um of a new cell
  (``ECO_CELL_CLEARANCE_UM``) are now routed again as well: 57 nets here. A
  clearance of 0.5 um on M1 to M3 freed 344 nets and passed 8 GB in the first
  pass, so it was dropped.
- The router crashed at its end, in ``dbITerm::setAccessPoint`` while writing
  pin access, because the new cells had no pin access index beside the
  routed cells' entries. It exited with status 0 and wrote nothing. The
  script now clears the pin access catalog so that the router finds it again
  for every cell, and make checks that the database and report exist.
- ``evalTclString`` returns a Tcl error as its result instead of raising it,
  so the script now wraps each command in ``catch`` and stops with status 1.

The final route had 91 nets to route and 88,871 held:

.. code-block:: text

   [INFO FLW-0053] 91 nets to route, 57 of them beside new cells, 88871 nets held with 1657485 shapes
   [INFO DRT-0084]   Complete 38556 groups.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:44:58, elapsed time = 00:15:56, memory = 6684.85 (MB), peak = 7169.93 (MB)
   [INFO FLW-0051] ECO detailed route: 1320 s, 0 violations, 0 signal nets without wires

The 91 nets took 2,403 um of wire and 3,290 vias.

Wires kept
----------

``scripts/wire_changes.py`` compares every net's wire shape by shape between
``5_route.odb`` and the new ``5_eco.odb``. Of the 88,941 routed nets, 64 have
a different wire and 88,877 are unchanged; the 21 new nets have new wires.
Every changed net is one of the 91 that were routed (the 13 nets on new
cells and 51 of the 57 beside them; 6 came out as before). Six of them are
clock leaf nets beside new cells.

.. code-block:: text

   routed nets: 88941 before, 88962 after, 88941 in both
   wires changed: 64

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Pins over the slew limit
     - Cells
   * - detailed route, extracted (clean-1)
     - -57.6
     - -213.1
     - -5.2
     - -11.1
     - 22 at FF
     - 88,148
   * - ECO by swaps alone (clean-1)
     - +1.6
     - 0
     - -2.1
     - -3.7
     - 22 at FF, worst 343.4 ps
     - 88,148
   * - ECO plan, new nets without wires (this run)
     - +1.6
     - 0
     - +5.1
     - 0
     - 0
     - 88,169
   * - ECO routed, extracted (this run)
     - +1.6
     - 0
     - +5.1
     - 0
     - 0, worst 319.7 ps (``_121774_/A2``)
     - 88,169

The worst hold path after the ECO is a scan input that no buffer touched
(``sums_data[21]_reg`` to ``u_back_end.u_timing.z_p6_q[20]_reg/SI``). The
two endpoints of the test case, from a session on the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold before (swaps alone)
     - Hold after
     - Setup after
   * - ``beat_new_q[11]_reg/D``, one buffer
     - -2.1 ps (-1.9 ps at sign-off)
     - +14.8 ps
     - +117.3 ps
   * - ``beat_new_q[7]_reg/D``, two buffers
     - -1.3 ps at sign-off
     - +40.9 ps
     - +60.6 ps

The buffers delay more once routed than the plan assumed (26 ps for one at
FF), so the second buffers were not needed. ``net6081`` now drives three
buffers with 10.7 fF. Four of its former loads, among them the two worst
before, see at most 82.8 ps of slew at either corner (343.4 ps at FF before).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``eco.tcl``: extraction, swaps, buffer plan
     - 8 min 33 s
   * - ``eco_apply.tcl``: swaps, buffers, legalization, global route
     - 1 min 18 s
   * - ``eco_route.py``: held wires, pin access, detailed route, extraction, report
     - 28 min 2 s, of which the router 22 min (pin access 5 min 33 s)
   * - whole stage
     - 37 min 53 s

The stage's peak memory was 7.7 GB (``/usr/bin/time -v``, maximum resident
set), in the route step. Another run's detailed route used the machine's
other cores meanwhile.

Failure check
-------------

The route step was run once more on the same placed database with
``DETAILED_ROUTE_ITERATIONS=0``, so that the router stops after its first
pass. It left the violations of that pass, and the step stopped with status
1 without writing ``5_eco.odb``:

.. code-block:: text

   [INFO FLW-0051] ECO detailed route: 760 s, 328 violations, 0 signal nets without wires
   [ERROR FLW-0052] the ECO's detailed route left 328 violations and nets without wires:
   exit status 1

This check ran with the error handling of this commit (a ``catch`` around
each Tcl command), which came after the stage run above. Only the wording of
FLW-0050 and FLW-0052 changed after both runs; the stage's path without an
error is the one that ran.

Not run
-------

Fill, GDS, views and sign-off were not run on this database, so the sign-off
figures of the README are still those of signoff-2. Slew and hold at TT were
not checked, since the flow loads SS and FF only.
