ECO 3 run 4 (make signoff from an empty build folder for release 1.3; first part)
==================================================================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
(``/var/cache/eja-r13-build``, linked as ``build``), in a clean checkout of
commit ddfdd29 beside the specification's limits, so that the lock check
compared at every level. Commit ddfdd29 holds the design, ECO stages,
constraints, flow and sign-off configuration of release 1.3 (commit
78ee4d1) with the bench of commit e4acc07; the commits after e4acc07 add
only ``make mutant-proof-eco3`` to the tests and documents. The command ran
with ``env -i`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``. The machine's used memory
and its three largest processes were sampled every minute.

The run built and signed off releases 1.0, 1.1 and 1.2 and finished the
ECO 3 stage's steps before its route. It was then stopped (SIGTERM to its
process group at 18:26, one minute into the ECO 3 route), since the session
had no room left for the route, the steps after it and the sign-off of
release 1.3 (about 1 h 50 min more, by the times below and run eco3-3's).
Release 1.3 is therefore not yet signed off from an empty build folder.
The rest of the run is the same command in a clean checkout of the same
commit on the same build folder: every stage keeps a hash of its inputs'
content, so that finished stages are not built again, and the command runs
the sign-offs of all four levels. A test of that, ``make
build/eco2/flow/6_final.odb build/eco3/flow/insert/5_eco_placed.odb`` in a
second clean clone of ddfdd29 on the stopped build folder, ran only the
stages' hash checks, the source copies and the leakage table, and built no
stage again.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Wall time
   * - release 1.0's flow, synthesis to GDS
     - 13:02 to 14:42 (detailed route 13:45 to 14:30)
     - 1 h 40 min (detailed route 43 min)
   * - sign-off 22 at ``eja`` (views and own checks beside it)
     - 14:42 to 15:08
     - 26 min
   * - ECO 1 stage: synthesis of the patched design to GDS and picture
     - 15:08 to 17:13 (routes 15:17 to 16:08 and 16:14 to 17:06)
     - 2 h 5 min, of which 48 and 49 min in the two detailed routes
   * - sign-off 23 at ``eja_eco1`` (release 1.1's views and own checks
       beside it), beside the ECO 2 stage
     - 17:13 to 17:42
     - 29 min
   * - ECO 2 stage: census, floors, swaps, checks, DEF and netlist, GDS,
       picture, leakage report
     - 17:13 to 17:50 (swaps 17:16 to 17:47)
     - 37 min
   * - sign-off 24 at ``eja_eco2`` (release 1.2's views and own checks
       beside it), after the ECO 2 stage
     - 17:50 to 18:17
     - 27 min
   * - ECO 3 stage before its route: sources, synthesis, rectify
       syntheses, insertion and its must-fail run, repair, checks at SS,
       TT and FF
     - 18:17 to 18:26
     - 9 min
   * - ECO 3 route of the whole block
     - started 18:26, stopped 18:26
     - 

Used memory peaked at 32 GB, in release 1.0's route and in the ECO 1
routes (the router's own peaks: 32.6 GB, 32.9 GB and 33.2 GB).

Release 1.0
-----------

Sign-off 22 (``runs/signoff-22.rst``): SIGNOFF PASS at ``eja``, 28 checks
passed, lock compared. The 17 figures that ``--record`` wrote equal those
in ``runs/signoff.csv`` (the run's checkout showed no change to the file):
setup +5.572 ps at SS, hold +5.018 ps at FF, 49.79 mW. Beside it the scan
shift (16 chains), the four-state simulations of the RTL and of the final
netlist (each after its runs that must fail) and the floorplan, scan and Vt
check (58.0% utilization, 90,063 cells, SLVT 19.0%) passed.

Release 1.1
-----------

Sign-off 23 (``runs/signoff-23.rst``): SIGNOFF PASS at ``eja_eco1``, 29
checks passed, lock compared; the 18 figures that ``--record`` wrote equal
the recorded ones (setup +4.045 ps at SS, hold +5.601 ps at FF, 49.86 mW,
403 cells added). The scan shift (16 chains), both four-state simulations
and the floorplan check (58.2%, 90,466 cells, SLVT 19.1%) passed beside it.

Release 1.2
-----------

The ECO 2 stage's swap report equals run eco2-3's line for line in its
summary: 12,956 swaps kept in pass 1 and 12,259 in pass 2, worst setup
4.20 ps and worst hold 6.45 ps after pass 2, standard-cell leakage at TT
from 385,321.4 nW to 136,765.9 nW. Its guard band check read setup +4.2 ps
at SS and hold +6.5 ps at FF, with 8 endpoints below the guard band and
none below its floor.

Sign-off 24 (``runs/signoff-24.rst``): SIGNOFF PASS at ``eja_eco2``, 29
checks passed, lock compared; the 18 figures that ``--record`` wrote equal
the recorded ones (setup +4.197 ps at SS, hold +6.452 ps at FF, 49.49 mW,
leakage 0.641 mW). Beside it the scan shift (16 chains), both four-state
simulations and the floorplan check (58.2%, 90,466 cells, SLVT 4.7%)
passed.

Release 1.3
-----------

The ECO 3 stage's steps before the route ran on release 1.2's final
database of this run. The route and everything after it, the views and
own checks of release 1.3 and its sign-off at ``eja_eco3`` have not run.
