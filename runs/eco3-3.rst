Run eco3-3: the ECO 3 stage with the carry taps beside their drivers, routed and signed off
===========================================================================================

The ECO 3 stage (``make eco3-flow``, then ``make signoff-eco3``) at commit cb2ade6, with the
one-line fix of the repair's swap-only case at commit 78ee4d1, on release 1.2's final database
of run eco3-1's build folder. Eco3-2's insertion had left release 1.2's ``window_ready`` path
120.6 ps short on placement estimates, since the ready term's two pins on each loop carry net
hung a long wire on a weak driver. Each carry now gets a tap buffer beside its driver, and
``settings[47]_reg``, which now starts the offset's path through the select, takes the offset
register's flavour (RVT to LVT, same place and pins).

Insertion
---------

From ``reports/eco3_insert.txt``:

.. code-block:: text

   cells added: 182 (125 Booth digit cells, 26 ready cells, 2 select cells, 1 clone of record_idle_reg, 20 taps, 1 inverter)
   cells removed: 166 (19 table registers and 147 cells that only they and the old digit logic read)
   cells of release 1.2 moved: 0
   resized: settings[47]_reg from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   nets rewired and to be routed again: 116
   scan: longest hop that the moves make 29.4 um
   core_clk chain lengths: 501 to 524 (4.4% apart)

The simulation check passed (176 registers equal the patched netlist's over 16,384 states) and
the cut-back copy stopped as it must. The repair before the route added 9 cells (hold, slew
and rebuffering), 191 in all.

.. list-table:: Setup at SS before the route, worst path of each kind (ps)
   :header-rows: 1

   * - Timing
     - Run eco3-2
     - This run
   * - Placement estimate, whole block (release 1.2's database: -58.4)
     - -120.6 (``window_ready`` through the carry nets)
     - -58.4 (release 1.2's own path)
   * - Placement estimate, through new cells
     - -61.7 (ready), -28.3 (offset)
     - -7.0 (ready), -14.5 (offset)
   * - Release 1.2's extracted wires on its nets, estimate on new ones
     - -18.8 (offset, from ``settings[47]_reg``)
     - -10.5 (offset, from ``offset_reg``), ready +56.3

Route and repair
----------------

The route of the whole block on the kept guides ended with 0 violations in 2,992 s (14
threads, peak 32.2 GB), and 44,166 of release 1.2's nets got other wires. Its extraction read
a worst setup of -27.8 ps at SS and hold +6.7 ps at FF. The worst path starts at
``u_back_end.u_ffe.g_lane[6].samples[7]_reg``, one of the six flip-flops that the chain
balance moved: its output now also drives its new successor's scan input, 5.9 fF in all, and
takes 122 ps at a slew of 102 ps.

The repair after the route found no hold or slew miss and made 59 flavour swaps for setup
(-27.8 to +0.2 ps). Its buffer list was empty, which the repair's apply step had never met:
it stopped on a ``return`` at the script's top level (``invoked "return" outside of a proc``),
mended at commit 78ee4d1. With no buffer there is no second route. The flavour swaps after the
route then gave +3.0 ps (21 swaps).

.. image:: routed-eco3-3.png

The routed design, cells only, with the ECO's cells in green (most of them the Booth digit cone).

Sign-off
--------

``make signoff-eco3`` then ran ``signoff run signoff/eja_eco3.toml -D flow=build/eco3/flow`` with
the views and the project's own checks beside it. Sign-off 19 (``runs/signoff-19.rst``) passed
29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for ``eja_eco3``.
Sign-off 20 (``runs/signoff-20.rst``) is the same target with ``SIGNOFF_ARGS=--record`` on the
same database, and wrote the level's figures. It ended SIGNOFF PASS (29 checks, lock compared, every figure equal to sign-off 19's).

.. list-table:: Release 1.3 against release 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-17)
     - Release 1.3 (signoff-19)
   * - Setup, SS (ps)
     - +4.2
     - +3.0
   * - Hold, FF (ps)
     - +6.5
     - +6.7
   * - Worst slew at SS (ps, limit 320)
     - not in its record
     - 316.3
   * - Power, TT workload (mW, goal 49.86)
     - 49.49
     - 49.43
   * - Leakage, TT (mW, goal 0.73)
     - 0.641
     - 0.642
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 21,034
     - 191, 166, 0, 80
   * - IR drop on VDD
     - 1.10%
     - 1.10%

After the bench's check of each group's edge of entry into P1 was merged (run rtl3-2), the
release run on the same database, sign-off 21 (``make signoff-eco3 SIGNOFF_ARGS=--release`` at
commit e4acc07, ``runs/signoff-21.rst``), ended SIGNOFF PASS with 30 checks, the record
comparing all 21 figures, bench 16 of 16 items and mutants 30 of 30 (18 of 20 in control).

The goal ``cells_added`` (at most 200) holds with 191: 182 from the insertion and 9 from its
repair before the route; the repair after the route added none.

The project's own checks on the final netlist passed after their runs that must fail: scan
shift through all 16 chains (the broken copy failed on chains 3 and 15 only), the four-state
simulation (and its copies without reset and with release 1.0's ``ID``, which failed), and the
floorplan check (chains 501 to 524 and 97 flip-flops, SLVT 4.8%).

Mutants
-------

The sign-off's draw is that of run rtl3-1. Bit 5 of candidate 1 in the window's
``below_newest`` compare and bank 3's ``head_from_push`` survived as in run rtl3-1. The window's
``new_valid_next`` at the end of a drain (mutant 102, ``new_valid_q & last_mid_q`` stuck at 1),
which the tool proved equivalent in run rtl3-1, was counted as a survivor in all three sign-offs
here, so control reads 18 of 20 (at least 14). In sign-off 21 the ``below_newest`` mutant was
caught by the bench's new run ``bubbles``. In sign-off 20 the tool's proof of that mutant
(``yosys-abc`` under ``prlimit --cpu=20``) left an empty log, which reads as a proof stopped at
its CPU limit; the views and own checks ran beside it.

Not done and weaknesses
-----------------------

- The chain balance picks the flip-flops to move by scan wire alone. One of them starts an FFE
  path, whose setup the extra load cost about 28 ps that the repair's swaps won back. The
  balance does not read the moved flip-flops' slack.
- No ``make signoff`` from an empty build folder has run for release 1.3, and the database of
  release 1.2 that the stage read was rebuilt in run eco3-1's folder, not in a clean checkout.
