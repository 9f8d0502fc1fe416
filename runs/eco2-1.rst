ECO 2 run 1 (development of the leakage swaps on release 1.1)
=============================================================

The swap stage was developed on release 1.1's final database from run eco1-5
(commit f78a378), with the scripts run by hand from a working copy, each in
a session of its own with 4 or 6 threads. The scripts as they ended are
those of commit a9c7366. Five swap runs were made, each after a change that
the one before showed to be needed. No database of these runs is part of a
release; run eco2-3 builds release 1.2 from a clean checkout.

What each run showed
--------------------

1. The first run stopped at its start: ``sta::max_fanout_violation_count``
   crashes in OpenSTA's fanout check on this design. The stage now counts
   the violators of ``report_check_types -max_slew -max_capacitance
   -max_fanout -violators``, whose format was checked on a small netlist with
   limits set to fail.
2. The second stopped in its first batch: a path end that
   ``find_timing_paths`` returned was read after another timing command and
   crashed. A violation's path cells are now read at once.
3. With the leaf rule alone (a register swap touches the endpoints on its
   clock leaf), 7 of the first 32 batches had an endpoint below its floor
   with no swap of the batch on its path or leaf, and the whole batch was
   undone. The first such endpoint, ``u_round.sum[7]_reg`` of FFE lane 7,
   is clocked through a clock gate whose input net it shares with other
   registers. The rule now takes every clock net from the leaf up to the
   port. Pass 1 kept 10,825 SLVT swaps.
4. Misses that no swap on the path or its clock explained remained, a few
   thousandths to hundredths of a picosecond each (``sum[7]_reg`` at
   6.0841 and 6.0817 ps against 6.0857 ps, its 1.1 slack). Timing from
   scratch (``sta::delays_invalid``) read the same figure, so they are not a
   fault of the incremental update. Their cause was not found: the report of
   that path (``reports/eco2_unexplained.txt``) shows every arc of its data
   and clock paths at the value of the 1.1 report to its 0.01 ps. The stage now undoes a quarter of
   the batch at a time, least leakage saved first, until the miss is gone,
   and puts those cells back at the end of the pass once. Pass 1 kept 12,956
   swaps. In pass 2 the endpoints at the macros' data pins and at
   ``response_data[4]_reg`` (the worst setup endpoint of 1.1) fell below
   their floors, and each batch needed up to 40 rounds of undo.
5. Two more fixes went into the last run. A macro's clock net now counts
   for the clock rule as a register's leaf does. Registers on the clock nets
   of the endpoints that 1.1 left below the guard band are not swapped (144
   registers, listed as ``clock_of_critical``), since those endpoints have
   no slack to give. Pass 2 tries only cells with 30 ps of setup slack or
   more through them (``ECO2_PASS2_SLACK_PS``): the census puts less than 1%
   of LVT leakage on the cells with 10 to 30 ps, and their swaps cost most
   of the undo rounds. The run took 28 min with 6 threads, pinned, as make
   runs it; its pass 1 gave the same 12,956 swaps as run 4 with 4 threads.

Result of the last run
----------------------

From ``reports/eco2_swaps.txt`` (leakage state-independent at TT from the
kit's Liberty):

.. code-block:: text

   release 1.1: worst setup 4.0 ps, worst hold 5.6 ps, 9 endpoints below the setup guard, 0 below the hold guard
   release 1.1   SLVT 17247 327026.0 nW   LVT 17862 49981.9 nW   RVT 55357  8313.5 nW   cells 385321.4 nW
   pass 1, SLVT to LVT: 18453 candidates, 12956 swaps kept, 5458 undone, 39 not tried (setup through the cell below 10 ps), 37 batches
     worst setup 4.08 ps, worst hold 5.60 ps
   after pass 1  SLVT  4291 77073.8 nW    LVT 30818 74626.0 nW    RVT 55357  8313.5 nW   cells 160013.2 nW
   pass 2, LVT to RVT: 33028 candidates, 12259 swaps kept, 9946 undone, 10823 not tried (setup through the cell below 30 ps), 45 batches
     worst setup 4.20 ps, worst hold 6.45 ps
   after pass 2  SLVT  4291 77073.8 nW    LVT 18559 48706.7 nW    RVT 67616 10985.5 nW   cells 136765.9 nW

The candidates of each pass include the cells put back at its end, and the
undone count includes those later swapped again.

The guard band checks of ``flow/eco2_check.tcl`` on the swapped database,
each mode in a session of its own at SS, TT and FF, found every endpoint at
its floor and no electrical violation:

.. code-block:: text

   func   SS  worst setup      4.2 ps, worst hold    24.7 ps
          TT  worst setup    102.9 ps, worst hold    17.7 ps
          FF  worst setup    145.4 ps, worst hold     6.5 ps
   shift  SS  worst setup   5695.2 ps, worst hold    39.1 ps
          TT  worst setup   5785.3 ps, worst hold    21.8 ps
          FF  worst setup   5832.9 ps, worst hold     9.0 ps

Shift hold at FF fell from 11.6 to 9.0 ps, which the functional session
of the swaps does not see, and stays above the guard band. The check failed,
as it must, on a copy of an earlier database with the cells of its worst
setup path set to RVT (``response_data[4]_reg`` at -13.3 ps against its
floor of 4.045 ps).

A partial sign-off at ``eja_eco2`` on this database (``signoff run
signoff/eja_eco2.toml -D flow=... --only frozen,power``) passed both checks:
21,034 cells resized, none added, removed or moved, no net rerouted, and
the wires of M1 to M9 unchanged. It read 0.641 mW of leakage (0.870 in
sign-off 13) and 49.49 mW in the workload (49.86). An earlier partial run on
a database with 200 swaps passed ``equiv`` as well. The leakage report gave
the cells' estimated cut as 57.8% at SS, 64.5% at TT and 65.7% at FF.

Not done in this run: the rest of the sign-off, views and own checks. Run
eco2-3 does them from a clean checkout.
