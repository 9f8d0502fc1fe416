ECO run 5 (release 1.1 signed off; clean make signoff of both releases)
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, in a
clean checkout of commit f78a378 beside the specification's limits, so that
the lock check compared. Its three steps ran one after another: release
1.0's flow and its sign-off at ``eja`` with the views and own checks beside
it, then the ECO stage, then the sign-off at ``eja_eco1`` with release 1.1's
views and own checks beside it. The release run followed on the same build
folder. Every step that run eco1-4 finished ended here as it had there, and the
figures that ``--record`` wrote for ``eja_eco1`` equal eco1-4's.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Wall time
   * - release 1.0's flow, synthesis to GDS
     - 12:22 to 13:46
     - 1 h 24 min (detailed route about 41 min)
   * - sign-off 12 at ``eja`` (the views and own checks beside it)
     - 13:46 to 14:09
     - 23 min
   * - ECO stage: synthesis of the patched design to GDS and picture
     - 14:09 to 15:54
     - 1 h 45 min, of which 2,518 s and 2,565 s in the two routes
   * - sign-off 13 at ``eja_eco1`` (release 1.1's views and own checks
       beside it)
     - 15:54 to 16:18 (report written), views and own checks to about 16:34
     - 24 min, 40 min with the checks beside it
   * - release run, sign-off 14
     - 16:34 to 17:00
     - 26 min

The machine's used memory, sampled every 15 s from the start of sign-off
12, peaked at 21.3 GB during sign-off 12 with the views and own checks
beside it, and at 33.0 GB during the ECO's routes, whose router reported a
peak of 32.2 GB.

Release 1.0
-----------

Sign-off 12 (``runs/signoff-12.rst``): SIGNOFF PASS at ``eja``, 28 checks
passed, lock compared. The final stage report reads setup +5.6 ps at SS and
hold +5.0 ps at FF, as in run clean-4, and the 17 figures that ``--record``
wrote equal those in ``runs/signoff.csv``. The scan shift (16 chains), the
four-state simulations of RTL and final netlist (each after its runs that
must fail) and the floorplan, scan and Vt check passed beside it.

The ECO stage
-------------

Insertion (``reports/eco1_insert.txt`` of the stage):

.. code-block:: text

   cells added: 396 (30 registers, 193 count cells, 66 response cells, 105 taps, 1 clock buffer BUFx12f_ASAP7_75t_L, 1 scan enable buffer BUFx4f_ASAP7_75t_L)
   cells of release 1.0 moved: 0
   nets rewired and to be routed again: 266
   scan: 15 new flip-flops on chain 11
   scan: 15 new flip-flops on chain 14
   core_clk chain lengths: 505 to 524 (3.6% apart)

The clock check at TT before the route:

.. code-block:: text

   count_q mean clock arrival 240.9 ps
   new registers: 30, clock slew up to 31.3 ps, mean arrival 239.4 ps (-1.6 ps from count_q), spread 4.5 ps
   sinks of release 1.0 under the parent net: 171, arrival moved by at most 6.0 ps

After the repair of the new logic and before the route, on the placement
estimate, the whole block read setup +11.3 ps at SS (a path of release
1.0) and hold +10.1 ps at FF (``reports/5_eco_repaired.txt``). The paths
through the new logic (``reports/eco1_check_SS.txt`` and
``eco1_check_FF.txt``) read setup +21.6 ps at SS, from
``sums_position[1]_reg`` to ``response_data[15]_reg``, and hold +16.4 ps at
FF, into ``averager_clipped[19]_reg``.

The first route of the whole block on the kept guides:

.. code-block:: text

   [INFO FLW-0082] ECO detailed route: 2518 s, 0 violations, 0 signal nets without wires
   routed nets: 90866 before, 91266 after, 90866 in both
   wires changed: 43177
   worst setup slack (func, ps): 2.7
   worst hold slack (func, ps): 4.7

The wire count equals run eco1-3's, so this route repeats at its pinned
thread count. The repair after it found no slew violator and three
endpoints under its 5 ps hold margin and buffered each once:

.. code-block:: text

   [INFO FLW-0046] u_front_end.u_ctle.g_recode[3].u_recoder.g_digit[1].middle_reg/SI: 1 hold buffers, hold slack 18.2 ps, setup slack 783.3 ps
   [INFO FLW-0046] u_back_end.decision_p10[15]_reg/D: 1 hold buffers, hold slack 16.8 ps, setup slack 757.2 ps
   [INFO FLW-0046] u_averager.g_bank[3].u_bank.count_q[1]_reg/SI: 1 hold buffers, hold slack 15.5 ps, setup slack 771.1 ps

The second route of the whole block (2,565 s, 0 violations, peak 32.2 GB)
left setup at -4.5 ps (total -8.9 ps), as in runs eco1-3 and eco1-4, and
the swap step then changed the flavour of the same two cells:

.. code-block:: text

   [INFO FLW-0090] setup swap round 1: 2 swaps, worst setup 4.0 ps, worst hold 5.6 ps
   _102299_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L
   _102123_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L

The final stage report (``reports/6_final.txt``) reads setup +4.0 ps at SS
and hold +5.6 ps at FF, in mode ``func`` and with the scan enable free. Its
worst setup path runs from release 1.0's sums read mux into one gate of the
new response logic:

.. code-block:: text

   Startpoint: sums_position[1]_reg
   Endpoint: response_data[4]_reg
        8    6.6   91.2   99.4  396.4 ^ sums_position[1]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...
        1   10.2   93.6   73.9 1178.8 ^ _102592_/Y (OA211x2_ASAP7_75t_R)
        1    0.7   30.2   39.3 1218.1 v _102593_/Y (AOI21x1_ASAP7_75t_R)
        1    0.7   15.4   26.2 1244.3 v eco1_read_093/Y (AO21x2_ASAP7_75t_SL)
                              1248.4   data required time
                               4.0   slack (MET)

The layout picture (``reports/routed_eco1.png``) is byte for byte the one
of run eco1-4, so ``runs/routed-eco1-4.png`` shows this run; the new cells
are green.

Sign-off at eja_eco1
--------------------

Sign-off 13 (``runs/signoff-13.rst``): SIGNOFF PASS at ``eja_eco1``, 29
checks passed, lock compared; not applicable: antenna (the kit has none),
rebuilt, levels, faults, and record (``--record`` wrote the figures). The
sign-off's own count of the ECO:

.. code-block:: text

   cells_added 403   cells_removed 0   cells_resized 2   cells_moved 0   nets_rerouted 44611
   frozen: ports, pins, pin order, outline, placement, clock tree: 0 changes
   setup SS 0.004045 ns   hold FF 0.005601 ns   clock slew TT 57.0 ps   port skew SS 19.9 ps
   power 49.857 mW   IR drop 1.10%   router violations 0   DRC violations 0

Beside it, release 1.1's views, its integration figures
(``doc/integration_figures_eco1.rst``, made from them after the run by
``scripts/integration_figures.py``), the scan shift of all 16 chains on the
final netlist (chains 11 and 14 at 524 and 520 flip-flops), the four-state
simulations of the patched RTL and of the final netlist (each after the run
with the other release's ``ID`` and the run without reset, both of which
must fail, and did) and the floorplan, scan and Vt check passed.

Release run
-----------

Sign-off 14 (``runs/signoff-14.rst``), ``signoff run signoff/eja_eco1.toml
--release`` on the same build folder after sign-off 13 had written its
figures: SIGNOFF PASS at ``eja_eco1``, 30 checks passed, the record check
comparing all 20 figures with ``runs/signoff.csv``.
