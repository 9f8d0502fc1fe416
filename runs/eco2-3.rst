ECO 2 run 3 (release 1.2 signed off; clean make signoff of three levels)
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, in a
clean checkout of commit 81f6e8a beside the specification's limits, so that
the lock check compared at every level. Commit 81f6e8a holds the design,
ECO stages, constraints and sign-off configuration of commit a9c7366 and
changes only CI's function check and documents. The run built release 1.0
and signed it off at ``eja``, built release 1.1 by the ECO 1 stage and
signed it off at ``eja_eco1``, and, beside that sign-off, built release 1.2
by the ECO 2 stage on 1.1's final database and then signed it off at
``eja_eco2``. The release run of ``eja_eco2`` followed on the same build
folder. The machine's used memory and its largest processes were sampled
every minute from the start.

Run eco2-2, the same command from a clean checkout of commit a9c7366 on a
build folder whose releases 1.0 and 1.1 were up to date, passed sign-off at
``eja`` and ``eja_eco1`` and finished the ECO 2 stage, but the machine
stopped during its sign-off at ``eja_eco2``, and its build folder, logs and
reports were lost. No figure of it is used here.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Wall time
   * - release 1.0's flow, synthesis to GDS
     - 02:13 to 03:49
     - 1 h 36 min (detailed route 44 min)
   * - sign-off 15 at ``eja`` (views and own checks beside it)
     - 03:49 to 04:17
     - 28 min
   * - ECO 1 stage: synthesis of the patched design to GDS and picture
     - 04:17 to 06:49
     - 2 h 32 min, of which 55 min and 63 min in the two routes
   * - sign-off 16 at ``eja_eco1`` (release 1.1's views and own checks
       beside it), beside the ECO 2 stage
     - 06:50 to 07:19 (report written), views and own checks to 07:03
     - 29 min
   * - ECO 2 stage: census, floors, swaps, checks, DEF and netlist, GDS,
       picture, leakage report
     - 06:49 to 07:30 (swaps 06:52 to 07:26)
     - 41 min
   * - sign-off 17 at ``eja_eco2`` (release 1.2's views and own checks
       beside it), after sign-off 16's lock
     - 07:30 to 08:00 (report written at 07:59:38; views and own checks
       beside it ended at 07:59:50)
     - 30 min
   * - release run, sign-off 18
     - 08:02 to 08:31, beside a CI run of commit 7cc70eb on cores 0 to 8
     - 29 min

The clean run took 5 h 46 min to the end of sign-off 17, against the plan's
five hours. The routes of release 1.0 and ECO 1 took 44, 55 and 63 minutes,
against 41, 42 and 43 in run eco1-5 with the same commands and threads, so
this machine ran about a third slower than that run's; the ECO 2 swap stage
took 35 minutes against 28 in run eco2-1. Used memory peaked at 32.7 GB
during release 1.0's route, 33.3 GB during the ECO 1 routes and 24.2 GB with
sign-off 16 and the ECO 2 stage side by side.

Release 1.0
-----------

Sign-off 15 (``runs/signoff-15.rst``): SIGNOFF PASS at ``eja``, 28 checks
passed, lock compared. The 17 figures that ``--record`` wrote equal those in
``runs/signoff.csv`` (setup +5.572 ps at SS, hold +5.018 ps at FF, 49.79 mW).
Beside it the scan shift (16 chains), the four-state simulations of the RTL
and the final netlist (each after its runs that must fail) and the
floorplan, scan and Vt check (58.0% utilization, 90,063 cells, SLVT 19.0%)
passed. Its peak of used memory was 19.9 GB.

Release 1.1
-----------

Sign-off 16 (``runs/signoff-16.rst``): SIGNOFF PASS at ``eja_eco1``, 29
checks passed, lock compared, and the 18 figures that ``--record`` wrote
equal those in ``runs/signoff.csv`` (setup +4.045 ps at SS, hold +5.601 ps
at FF, 49.86 mW). The ECO 1 stage swapped the same two cells for setup as in
run eco1-5. The scan shift (16 chains), both four-state simulations and
the floorplan check (58.2%, 90,466 cells, SLVT 19.1%) passed beside it.

The ECO 2 stage
---------------

The census (``reports/eco2_census.txt``) equals run census-1's line for
line. The swaps (``reports/eco2_swaps.txt``; leakage state-independent at
TT from the kit's Liberty):

.. code-block:: text

   guard band: setup 10 ps, hold 5 ps, or the endpoint's 1.1 slack where lower; batches of 500
   release 1.1: worst setup 4.0 ps, worst hold 5.6 ps, 9 endpoints below the setup guard, 0 below the hold guard
   not swapped:
     macro                  4
     tap                 4328
     fill              582833
     clock_network       1698
     clock_gate           338
     synchronizer          12
     clock_of_critical     144
   release 1.1            SLVT  17247  327026.0 nW   LVT  17862  49981.9 nW   RVT  55357  8313.5 nW   cells  385321.4 nW
   pass 1, SLVT to LVT: 18453 candidates, 12956 swaps kept, 5458 undone, 39 not tried (setup through the cell below 10 ps), 37 batches
     worst setup 4.08 ps, worst hold 5.60 ps
   after pass 1           SLVT   4291   77073.8 nW   LVT  30818  74626.0 nW   RVT  55357  8313.5 nW   cells  160013.2 nW
   pass 2, LVT to RVT: 33028 candidates, 12259 swaps kept, 9946 undone, 10823 not tried (setup through the cell below 30 ps), 45 batches
     worst setup 4.20 ps, worst hold 6.45 ps
   after pass 2           SLVT   4291   77073.8 nW   LVT  18559  48706.7 nW   RVT  67616 10985.5 nW   cells  136765.9 nW

These equal run eco2-1's last swap run figure for figure. 21,034 cells
changed flavour (``reports/eco2_swapped_cells.txt``): 8,775 from SLVT to
LVT, 4,181 from SLVT to RVT in both passes, and 8,078 from LVT to RVT. The share of
the 90,466 cells is now SLVT 4.7%, LVT 20.5%, RVT 74.7% (release 1.1: 19.1%,
19.7%, 61.2%).

Leakage by corner and flavour (``reports/leakage_corners.txt`` of
``scripts/leakage_report.py``, in uW; the cells' figures are estimates from
the kit's Liberty without signal states, and the macros have a typical view
only):

.. code-block:: text

   release_1.1 (build/eco1/flow/6_final.v)
   flavour      cells          SS          TT          FF
   SLVT         17247     1992.17      327.03      209.81
   LVT          17862      483.11       49.98       27.20
   RVT          55357      114.50        8.31        5.49
   cells        90466     2589.77      385.32      242.50
   macros           4     unknown      515.60     unknown
   block                  unknown      900.92     unknown

   release_1.2 (build/eco2/flow/6_final.v)
   flavour      cells          SS          TT          FF
   SLVT          4291      469.81       77.07       49.42
   LVT          18559      471.08       48.71       26.49
   RVT          67616      151.17       10.99        7.24
   cells        90466     1092.06      136.77       83.16
   macros           4     unknown      515.60     unknown
   block                  unknown      652.37     unknown

   cut of the standard cells' leakage, release_1.2 against release_1.1
     SS: 2589.77 to 1092.06 uW, 57.8% less
     TT: 385.32 to 136.77 uW, 64.5% less
     FF: 242.50 to 83.16 uW, 65.7% less

The same script failed, as it must, on a netlist with a cell that the kit
lacks (``tests/cases/leakage_bad/eja_bad.v``), before the report was
written.

The guard band checks of ``flow/eco2_check.tcl`` on the swapped database,
each mode in a session of its own:

.. code-block:: text

   func   SS  worst setup      4.2 ps, worst hold    24.7 ps
          TT  worst setup    102.9 ps, worst hold    17.7 ps
          FF  worst setup    145.4 ps, worst hold     6.5 ps
          endpoints below the guard band: 8, below their floor: 0; slew, capacitance and fanout violations: 0
   shift  SS  worst setup   5695.2 ps, worst hold    39.1 ps
          TT  worst setup   5785.3 ps, worst hold    21.8 ps
          FF  worst setup   5832.9 ps, worst hold     9.0 ps
          endpoints below the guard band: 0; slew, capacitance and fanout violations: 0

Eight endpoints stay below the 10 ps setup guard band, each at or above its
1.1 slack (its floor); release 1.1 had nine. The same check on a copy whose
worst path was slowed (``flow/eco2_bad.tcl``) failed, as it must: 117
endpoints below their floor, ``response_data[4]_reg/D`` at -259.0 ps against
4.045 ps.

Worst setup path at SS after the swaps (``reports/eco2_check_func.txt``),
release 1.1's worst path, 0.2 ps better than in 1.1, since the swaps slowed
none of its cells and sped up its launch clock by lighter leaf loads:

.. code-block:: text

   Startpoint: sums_position[1]_reg (core_clk)   Endpoint: response_data[4]_reg (core_clk)   Corner: slow
      297.0   clock network delay (propagated)
      396.4 ^ sums_position[1]_reg/QN (SDFHx1_ASAP7_75t_L)
      464.5 ^ place6272/Y (BUFx2_ASAP7_75t_L)
      539.4 ^ _101520_/Y (OR2x2_ASAP7_75t_SL)
      ...   six buffers and OA22, AO21, AND5, OR3, OA211, AOI21 (RVT)
     1244.1 v response_data[4]_reg/D, data arrival time
     1248.3   data required time (uncertainty -30.0, reconvergence +29.7, setup -18.2)
        4.2   slack (MET)

Worst hold path at FF: ``u_averager.open_data_q[75]_reg`` through two hold
buffers to the scan input of ``u_averager.g_bank[2].u_bank.head_data_q[45]_reg``,
+6.5 ps (release 1.1: +5.6 ps on another path).

The probe of the unexplained misses
-----------------------------------

The swaps again met endpoints below their floor by a few hundredths of a
picosecond with no swap of the batch on the path, on its clock nets or among
its nets' loads: 424 entries in ``reports/eco2_unexplained.txt`` (an
endpoint is listed once for each round of undo). ``make eco2-probe``
(``flow/eco2_probe.tcl`` and ``scripts/eco2_probe_diff.py``, run by hand on
this run's build folder after the ECO 2 stage, with the same commands as
the target) reported each of those paths on release 1.1's database and put
the two side by side.

The first miss (pass 1, batch 2, ``u_back_end.u_ffe.g_lane[7].u_round.sum[7]_reg/D``
at 6.084 ps against 6.086 ps) changes first at the output of an XNOR on the
path, ``_134029_/Y``: its slew is 17.401 ps against 17.395 ps, while the
load on its net (2.269 fF) and the delay of its arc on the path (37.678 ps)
are release 1.1's. OpenSTA gives a pin the worst slew over all the arcs into
it, so a swap in the cone of the gate's other input can slow the stages
after it without lying on the path, on its clock or on its nets. The stage's
rule does not count those cones, which is the likely cause of the misses.
It is not proved: the probe compares with release 1.1, not with the state
before each batch, so in the later misses the swaps that earlier batches
kept are mixed in (for example the capacitance of ``place6272/Y``'s net,
14.596 fF against 14.613), and the cone of the other input was not traced.
The stage's handling (undo by quarters, least leakage first, and one more
try at the end of the pass) stays, and the guard band holds.

Views
-----

``make eco2-views`` wrote release 1.2's views, and
``scripts/compare_views.py`` (after its run that must fail on a missing
folder) found the abstract LEF identical to release 1.1's and each SPEF
different in 76,217 of 5,728,243 lines. By hand, with each file's ``*DATE``
line left out and the cell name after ``*D`` on each ``*I`` line cut off
(``sed -E 's/ \*D [A-Za-z0-9_]+$//'``), ``diff`` found the SS, TT and FF
SPEF files of the two releases equal: they differ only in the flavour of
the swapped cells that their connection lines name, and their parasitics
are release 1.1's.

Release 1.2
-----------

Sign-off 17 (``runs/signoff-17.rst``): SIGNOFF PASS at ``eja_eco2``, 29
checks passed, lock compared. ``--record`` wrote the 18 figures of
``eja_eco2`` to ``runs/signoff.csv``. Its goals and main figures:

.. code-block:: text

   cells_added 0   cells_removed 0   cells_moved 0   nets_rerouted 0   (cells_resized 21034)
   leakage_power_mw 0.6407   (goal at most 0.73; sign-off 13: 0.870)
   power_mw 49.486           (goal at most 49.86; sign-off 13: 49.857), clock 7.403, macros 35.32
   setup slack func  SS 0.004197  TT 0.097876  FF 0.141682 ns   (sign-off 13: SS 0.004045)
   hold slack  func  SS 0.024653  TT 0.017678  FF 0.006452 ns   (sign-off 13: FF 0.005601)
   hold slack  shift FF 0.006452 ns
   clock slew 57.02 ps, clock skew 61.9 ps, port skew 20.0 ps, IR drop 1.10% (7.71 mV)
   frozen: 24 of 24 items passed

Beside it, the views (``make eco2-views``) and their comparison with 1.1's
were written, and the floorplan check of the final database passed (58.2%,
90,466 cells). The RTL four-state simulation passed. The scan shift and the
four-state simulation of the final netlist stopped before simulating:
``scripts/gate_sim.py`` gave the race delay on a flip-flop's outputs only
to LVT and SLVT cells, by wrapping the kit's RVT model, and stopped on
``SDFHx1_ASAP7_75t_R``, which the swaps brought into the netlist for the
first time. ``make signoff`` therefore ended with an error (exit 2) at
07:59:50, after all three sign-offs had passed. Commit 7cc70eb makes the script rename the
kit's sequential models in a copy, so that every flip-flop, RVT too, runs
behind the delay. Both checks, each with its runs that must fail, were then
run by hand with the fixed scripts on this run's build folder (the three
scripts of commit 7cc70eb copied into the run's checkout, whose sign-off
reads none of them; ``make -k
CHECK_LEVEL=eja_eco2 -o build/eco2/flow/6_final.odb scan-shift
four-state-netlist``): both passed (scan shift: 16 of 16 chains; four-state simulation of the final netlist: pass), after their runs that must fail had failed as they must.

Release run
-----------

Sign-off 18 (``runs/signoff-18.rst``): ``signoff run signoff/eja_eco2.toml
-D flow=build/eco2/flow --out build/signoff/eja_eco2_release -j 6
--release`` on the same build folder and checkout, after sign-off 17 had
written ``runs/signoff.csv``: SIGNOFF PASS at ``eja_eco2``, 30 checks
passed, the record check comparing its 20 figures with ``runs/signoff.csv``
(20 of 20 within the bars).


