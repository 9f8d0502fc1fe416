Run eco3-1: the ECO 3 stage of release 1.3 on release 1.2's final database
===========================================================================

Release 1.2's final database was rebuilt from release 1.0's in a build folder of its own
(``make eco1-flow`` and ``make eco2-flow``, at commit 19fb113, whose ECO 1 and ECO 2 inputs
are those of release 1.2's commit 81f6e8a). The ECO 3 stage (``flow/eco3.mk``) then ran on
it at commit 698d9a8 (the insertion, its checks and the route below). This record says what
ran and what did not: the stage reached the route of the whole block and its extraction, the
route showed a fault of the stage's chain balance, which commit d081350 mends, and release 1.3
has no sign-off yet.

What the ECO changes
--------------------

Synthesis of the 1.3 design by the flow's own script differs from release 1.2's netlist in
three places, and the stage makes each register's next state that of the new netlist
(``flow/eco3_insert.py``):

- **Booth digits.** Release 1.0's synthesis (kept by 1.1 and 1.2) had moved the resampler's
  coefficient table ahead of the phase registers: 19 registers
  (``u_resampler.g_recode[*].u_recoder.g_digit[*].{high,middle}_reg``) held the table's bits,
  computed from the phase's next state. With the select of ``PHASE_INIT`` in front of the
  table that is no longer possible, and the new netlist has no such registers. The stage copies
  the new netlist's cone of the 31 digit registers (125 cells: the select of ``mu``, the table
  and the recoding) and removes the 19 registers and the 147 cells that only they and the old
  digit logic read, among them the branch of the phase clock gate that clocked only them
  (``u_back_end.u_timing.u_phase_gate.u_icg``, two buffers, one dummy load).
- **Offset.** The window's loads of ``phase_q[23]`` (``u_front_end.u_window.offset_reg``) are
  sorted by the registers they reach: 2 loads of the register's buffer tree reach only the
  sample registers and stay on the tree, which an AO22 select now drives; 3 loads reach the
  phase accumulator and move to the register's own output. The select's control is a clone of
  ``record_idle_reg`` beside it.
- **Ready.** The window's new beat rule enters the ready register's next state as
  ``out_room_d & ready_enable`` beside the old next state's last gate. ``ready_enable`` selects
  among candidate terms that are formed early (``flow/eco3_rectify.sv``) with release 1.2's own
  loop carry nets, which the stage finds by simulation signatures (``flow/eco3_signature.py``).

The six phase registers keep release 1.2's names (``loop_phase[0..4]_reg``,
``u_front_end.u_window.offset_reg``); the sign-off command's equivalence check pairs them with
the new netlist's ``u_back_end.u_timing.phase_q[18..23]_reg``.

Checks in the stage
-------------------

- Every register whose next state changes (144 sample registers, 31 digit registers, the ready
  register) was compared with the new netlist over 16,384 simulated states of the registers and
  ports: all equal, and the ready register's differs from release 1.2's. The same stage on a copy
  of the rectify module with the new rule cut back to ``ROOM_LIMIT`` stops, as it must, with
  ``1 registers' next states differ from the patched netlist's in simulation: s_axis_tready_reg``.
- ``scripts/eco3_frozen_except.py --check`` failed on the configuration before the removed cells
  were listed, and passes with the 166 names of the stage's ``eco3_removed.txt``.

From the stage's ``reports/eco3_insert.txt``:

.. code-block:: text

   cells added: 180 (125 Booth digit cells, 26 ready cells, 2 select cells, 1 clone of record_idle_reg, 18 taps, 1 inverter)
   cells removed: 166 (19 table registers and 147 cells that only they and the old digit logic read)
   cells of release 1.2 moved: 0
   offset: 2 window loads behind the select, 3 accumulator loads on phase_q[23]
   nets rewired and to be routed again: 106
   legalization shift of new cells: mean 0.85 um, largest 2.61 um
   taps: 18 nets of release 1.2 under 150 ps of setup slack
   scan: u_averager.g_bank[2].u_bank.head_data_q[14]_reg moves from chain 11 to chain 1
   scan: u_averager.g_bank[2].u_bank.head_data_q[9]_reg moves from chain 11 to chain 1
   scan: u_front_end.u_window.beat_new_q[71]_reg moves from chain 0 to chain 1
   scan: u_averager.g_bank[2].u_bank.head_data_q[13]_reg moves from chain 11 to chain 1
   core_clk chain lengths: 499 to 521 (4.2% apart)

The repair before the route added 5 hold buffers.

Sign-off checks on the database before the route
------------------------------------------------

``signoff run signoff/eja_eco3.toml --only equiv,rtl,structure,crossings,frozen,size`` on a copy
of the stage's ``5_eco_placed.odb`` (the final netlist but for the route's and repair's
buffers): all six passed (equiv 6 of 6 items, rtl 6 of 6, structure 6 of 6, crossings 7 of 7,
frozen 7 of 7 with 166 exceptions in placement and 24 in the clock tree, size 2 of 2);
cells_added 188, cells_removed 166, cells_moved 0, cells_resized 0. An earlier insertion, which
left the phase clock gate's empty branch in place, failed frozen on it (``clock_tree: 3
changes``), and the stage now removes the branch.

Timing before the route
-----------------------

At SS on placement estimates, which read up to about 150 ps worse than extraction on release
1.2's untouched paths (worst -145.0 ps on the estimate, against +4.2 ps at sign-off), the new
paths read -61.7 ps (ready) and -28.3 ps (offset). With release 1.2's extracted parasitics read
over the estimate, so that only the new and rewired nets are estimated (a scratch session, not
part of the flow), they read:

.. code-block:: text

   s_axis_tready_reg/D            +50.5 ps  (from u_back_end.u_timing.freq_q[13]_reg)
   u_front_end.samples_p1[140]_reg/D  -18.8 ps  (from settings[47]_reg through eco3_select)
   u_front_end.samples_p1[35]_reg/D   -14.6 ps
   u_front_end.samples_p1[122]_reg/D  -11.3 ps
   u_front_end.samples_p1[27]_reg/D    -8.1 ps

The offset tree below the select is release 1.2's (nine buffers, with 1.2's flavour swaps on its
logic), and the select costs it about 30 ps. The flow's swaps after the last route
(``flow/eco1_swaps.tcl``, run by the ECO's repair after the route) are the planned mend.

Route
-----

The route of the whole block on the guides kept (``flow/eco1_route.py`` with
``ECO1_ROUTE_ALL``) ended clean:

.. code-block:: text

   [INFO FLW-0085] every wire destroyed for a route of the whole block: 91045 nets
   [INFO FLW-0082] ECO detailed route: 2889 s, 0 violations, 0 signal nets without wires

Its extraction (``flow/eco_timing.tcl``) read a worst setup of -143.8 ps at SS and a worst hold
of +7.0 ps at FF. The worst path is not a new one but release 1.2's FFE path from
``u_front_end.u_ctle.g_lane[4].u_sop.samples[31]_reg``, whose QN net now has 34.2 fF and a slew
of 435 ps:

.. code-block:: text

        9   34.2  435.3  229.4  544.6 ^ u_front_end.u_ctle.g_lane[4].u_sop.samples[31]_reg/QN (SDFHx1_ASAP7_75t_L)
        ...
                                -143.8   slack (VIOLATED)

On release 1.2 the same net has 7.0 fF and the path +32.7 ps. The cause is the stage's chain
balance: it moved ``u_averager.g_bank[2].u_bank.head_data_q[14]_reg`` from chain 11 into the
shortest chain at the place of a removed table register, next to this CTLE register, 160 um away
(the net's wire grew from 14.3 um to 177.4 um). The balance took the donor flip-flop nearest to
the gap from the longest chain only, which lay far away. Commit d081350 chooses, over every
flip-flop of a chain at least two longer than the shortest and every place in the shortest chain,
the move that adds the least scan wire, and stops the stage on a new hop over 30 um.

The stage's repair after the route (``flow/eco.tcl``) ran on this database, with 98 flavour swaps
and 4 slew buffers, and left -50.8 ps; its route was stopped, since the database is replaced.
The same path (and thus the worst setup) also read about -62 ps to -146 ps on placement estimates
before the route, which was taken for the estimate's pessimism on release 1.2's own paths: the
estimate did see the long net, and its worst path was not read closely enough before routing.

Trials before this run
----------------------

The stage was first run on release 1.0's and 1.1's final databases (whose window, resampler and
phase logic are release 1.2's but for the flavours), in a scratch build folder. Its structure came
from what those trials read: the ready term first followed release 1.2's next state (an OR, -71
ps on the estimate), then the copy of the new netlist's cone below the carry (five gates, -111
ps), then a synthesized select of the carry (seven gates, -59 ps), and now two gates; the select
first came from the synthesized module (AND2 and AO21 behind a tap, -36 ps) and is now one AO22
fed by the clone.

Picture
-------

``runs/routed-eco3-1.png`` is the routed database of this run (``5_route.odb``), drawn by
``scripts/layout_picture.py`` with the 188 cells that the ECO and its repair before the route
added marked.
