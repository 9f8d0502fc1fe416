Runs
====

Every run that decided something has a record below. Figures come from the
flow's stage reports (``build/flow/reports/``) and the sign-off command's
``report.json``. Timing before the clock tree is with ideal clocks and
placement parasitics, at the slow corner (SS, 0.63 V, 100 C) in mode
``func``, with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `trial-synthesis-lanes <trial-synthesis-lanes.rst>`_
     - 3b630c3
     - synthesis, LANES 6, 7, 8
     - not timed
     - 
     - 
     - 
     - 
     - 9,409 / 10,320 / 11,133 (cells only)
   * - `trial-placement-1 <trial-placement-1.rst>`_
     - RTL 3b630c3, flow 2925b76
     - detailed placement and repair
     - +1.7
     - 0.0
     - not run
     - not routed
     - not routed
     - 23,136 (cells, taps and macros)
   * - placement-54 (no record)
     - RTL 213cd4d without the commit cycle, flow c64eb21
     - detailed placement and repair, 256.446 x 160.38 um core
     - +2.6
     - 0.0
     - +7.2 (ideal clocks)
     - not routed
     - not routed
     - 23,015 (56%)
   * - `clock-tree-1 <clock-tree-1.rst>`_ (cts-trial)
     - RTL 3b630c3, flow before c64eb21
     - clock tree, setup repair not finished
     - -150.5 (before repair)
     - -7,484
     - -66.6 (before repair)
     - not routed
     - not routed
     - 23,398
   * - `clock-tree-1 <clock-tree-1.rst>`_ (cts-54)
     - as placement-54
     - clock tree and repair; database lost
     - -9.9 (after setup repair)
     - -10.2
     - -80.4 (before repair)
     - not routed
     - not routed
     - 23,557
   * - `freeze-1 <freeze-1.rst>`_
     - RTL 213cd4d, flow c64eb21 to c8fc3bd; ECO, fill and GDS with the flow of this commit
     - detailed route, ECO by Vt swaps, fill, GDS, whole sign-off
     - -6.3 after the ECO (-26.9 routed)
     - -6.3
     - -5.6 after the ECO (-8.9 routed)
     - 0
     - 0 router violations after 5 iterations; sign-off drc and lvs pass
     - 23,788 (58%)
   * - `grt-2 <grt-2.rst>`_
     - RTL 213cd4d, flow e3fbfa2 (clock tree of 7a40306)
     - global route with setup and hold repair, 3 threads
     - +2.2
     - 0
     - -5.8
     - 0
     - not routed
     - 23,652 (57%)
   * - `signoff-0 <signoff-0.rst>`_
     - freeze-1 routed, before the ECO
     - whole sign-off, both modes, SS, TT and FF
     - -26.9
     - -81.6
     - -6.7
     - 
     - drc and lvs pass
     - 23,788 (57.8%)
   * - `signoff-1 <signoff-1.rst>`_
     - freeze-1 routed, after the ECO of this commit
     - whole sign-off, both modes, SS, TT and FF, recorded in signoff.csv
     - -6.3
     - -6.3
     - -3.5
     - 
     - drc and lvs pass
     - 23,788 (57.8%)
   * - `clean-1 <clean-1.rst>`_
     - RTL 213cd4d, flow of 17d882f (started at cfe0b25, restarted at fa3cb1d and 17d882f)
     - ``make signoff`` from an empty build folder: every stage to GDS and views, whole sign-off, own checks
     - +1.6 after the ECO (-57.6 routed, +3.2 at global route)
     - 0
     - -1.9 after the ECO (-5.2 routed)
     - 0
     - 0 router violations after 5 iterations; sign-off drc and lvs pass
     - 23,763 (57.8%)
   * - `signoff-2 <signoff-2.rst>`_
     - clean-1 routed, after the ECO
     - whole sign-off, both modes, SS, TT and FF, recorded in signoff.csv
     - +1.6
     - 0
     - -1.9
     - 
     - drc and lvs pass
     - 23,763 (57.8%)
   * - `eco-buffers-1 <eco-buffers-1.rst>`_
     - clean-1 routed, ECO of this commit
     - ECO with swaps, 21 buffers and a detailed route of 91 nets, extracted
     - +1.6
     - 0
     - +5.1
     - 
     - 0 router violations after 4 iterations; not signed off
     - 23,765 (58%)
   * - fanout-1 (no record)
     - clean-1's scan database, flow with MAX_FANOUT 24
     - detailed placement, clock tree, global route with repair
     - -2.4 at placement, +2.1 after the tree, -28.5 at global route before repair, -142.0 after its slew and fanout repair, -1.6 after setup and hold repair
     - -1.6
     - +1.5 (2,843 hold buffers)
     - 0
     - not routed
     - 23,835 (58%)
   * - `closure-1 <closure-1.rst>`_
     - flow of f54dcac with the ECO of aa471b0; synthesis to scan taken from clean-1
     - detailed placement to GDS, ``signoff run --only slack,clocks,electrical`` (signoff-3), own checks
     - +0.2 after the ECO (-16.5 routed, -19.8 at global route)
     - 0
     - +4.6 after the ECO (+4.3 routed; 3,094 hold buffers)
     - 0
     - 0 router violations after 7 iterations, 0 after the ECO's route
     - 23,865 (58%)
   * - `split-1 <split-1.rst>`_
     - flow of this record's commit; placement taken from closure-1
     - clock tree and global route with repair
     - +2.0 at global route (+9.7 after the tree)
     - 0
     - +3.6 (3,338 hold buffers)
     - 0
     - not routed
     - 23,884 (58%)
   * - `clean-2 <clean-2.rst>`_
     - 1da428a, clean checkout beside the specification's limits
     - ``make signoff`` from an empty build folder, killed in detailed routing (out of memory)
     - -19.8 at global route, as closure-1
     - -154.7 at global route
     - +5.6 at global route
     - 0
     - not routed
     - as closure-1 at global route
   * - `closure-2 <closure-2.rst>`_
     - 155535b; global route taken from split-1
     - detailed routing, cut off by a machine shutdown in the second optimization pass
     - +2.0 at global route, as split-1
     - 0
     - +3.6 at global route, as split-1
     - 0
     - 2,308 router violations after the first optimization pass
     - as split-1
   * - `clean-3 <clean-3.rst>`_, `signoff-4 <signoff-4.rst>`_
     - 6aef9ae, clean checkout beside the specification's limits
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder: GDS, views, whole sign-off, own checks
     - +5.6 at SS after the ECO (+5.6 routed, +2.0 at global route)
     - 0
     - +5.0 at FF after the ECO (+1.1 routed; 3,338 hold buffers and 1 from the ECO)
     - 0
     - 0 router violations after 7 passes; sign-off routing check: 1 corner-spacing marker on M3 from the ECO's route (SIGNOFF FAIL, 27 checks pass)
     - 23,884 (58%)
   * - `closure-3 <closure-3.rst>`_, `signoff-5 <signoff-5.rst>`_
     - 2f91f73 for the ECO and after; clean-3's build folder up to detailed routing (6aef9ae)
     - ECO with the rule-check rounds, GDS, views, whole sign-off (``make signoff``), own checks; not beside the limits
     - +5.6 at SS
     - 0
     - +5.0 at FF
     - 0
     - ECO check: 1 marker after round 1, none after round 2; sign-off routing check passes (SIGNOFF PASS, 28 checks, lock N/A)
     - 23,884 (58%)
   * - `clean-4 <clean-4.rst>`_, `signoff-6 <signoff-6.rst>`_, `signoff-7 <signoff-7.rst>`_
     - e5905a6, clean checkout beside the specification's limits (release 1.0)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder: GDS, views, integration figures, whole sign-off, own checks; then ``signoff run --release``
     - +5.6 at SS after the ECO (+5.6 routed, +2.0 at global route)
     - 0
     - +5.0 at FF after the ECO (+1.1 routed; 3,338 hold buffers and 1 from the ECO)
     - 0
     - 0 router violations after 7 passes; ECO check: 1 marker after round 1, none after round 2; sign-off routing check passes (SIGNOFF PASS, 28 checks, lock compared)
     - 23,884 (58%)
   * - `eco1-1 <eco1-1.rst>`_, `signoff-8 <signoff-8.rst>`_, `signoff-9 <signoff-9.rst>`_
     - working tree at 44d64c2 with the ECO's files of f3d241f (release 1.0 rebuilt from an empty build folder, then ECO 1)
     - release 1.0 by make to GDS and its sign-off; the ECO stage of release 1.1 by ``make eco1-flow``, its route and finish carried on by hand
     - release 1.0: +5.6 at SS; ECO before its route: +8.2 on the placement estimate; after its route: -10.9, +5.5 in signoff-9
     - 0 (release 1.0)
     - release 1.0: +5.0 at FF; ECO: -4.5 at FF in signoff-9
     - 0
     - release 1.0 as clean-4, SIGNOFF PASS (29 checks); ECO: router clean in each round, rule check 537 markers on rerouted nets after round 2, not converged; signoff-9 at eja_eco1: SIGNOFF FAIL (routing, drc, slack -4.5 ps hold, equiv, rtl, frozen listing, record)
     - release 1.0 as clean-4
   * - `eco1-2 <eco1-2.rst>`_, `signoff-10 <signoff-10.rst>`_
     - 9c88f82 on release 1.0's final database (equal byte for byte to one built from an empty folder at d654185)
     - the ECO stage by make through its route of the whole block; its repair after the route stopped on DRT-1231; finish and GDS by make on the routed database without that repair
     - ECO before its route: +11.3 on the placement estimate; routed: +4.5 at SS (stage and signoff-10)
     - 0
     - +4.8 at FF (stage and signoff-10)
     - 0
     - router: 0 after 7 passes on 91,265 nets; signoff-10 at eja_eco1: SIGNOFF FAIL, 28 passed, electrical failed (30 scan enable pins over the slew limit)
     - 12,630 (cells), 58%
   * - `eco1-3 <eco1-3.rst>`_, `signoff-11 <signoff-11.rst>`_
     - 6607f93, clean checkout; release 1.0's stages from an empty-folder build at d654185, taken by their stamps
     - ``make signoff``: release 1.0 signed off; the ECO stage with both routes of the whole block, finish and GDS; its sign-off stopped after the slack check failed
     - ECO route: +2.7; after the repair's second route: -4.5 at SS (stage and sign-off, -4.513)
     - -8.9
     - +5.6 at FF
     - 0
     - router: 0 after 7 passes, both routes; signoff-11 at eja: SIGNOFF PASS, 28 passed; at eja_eco1: slack failed, 24 other checks passed before the stop
     - 23,928 (cells, taps and macros), 58%
   * - `eco1-4 <eco1-4.rst>`_
     - 74035cc, clean checkout, empty build folder; the ECO's sign-off at f78a378
     - ``make signoff`` (its ECO route killed for lack of memory beside release 1.0's sign-off), then ``make eco1-flow`` and ``make signoff-eco1`` alone; release run stopped by the machine's stop; build folder and reports lost
     - after the second route -4.5, after two swaps +4.0 at SS (sign-off 0.004045 ns)
     - not taken down
     - +5.6 at FF (sign-off 0.005601 ns)
     - 0
     - router: 0 violations after the second route; sign-off at eja: SIGNOFF PASS, 28 passed; at eja_eco1: SIGNOFF PASS
     - 12,630 (cells)
   * - `eco1-5 <eco1-5.rst>`_, `signoff-12 <signoff-12.rst>`_, `signoff-13 <signoff-13.rst>`_, `signoff-14 <signoff-14.rst>`_
     - f78a378, clean checkout, empty build folder
     - ``make signoff``: release 1.0's flow and sign-off, the ECO stage (two routes of the whole block, setup swaps, finish, GDS) and its sign-off, then the release run of release 1.1
     - ECO route +2.7; second route -4.5; after two swaps +4.0 at SS (sign-off 0.004045 ns)
     - 0.0
     - +5.6 at FF (sign-off 0.005601 ns)
     - 0
     - router: 0 after each route; signoff-12 at eja: SIGNOFF PASS, 28 passed; signoff-13 at eja_eco1: SIGNOFF PASS, 29 passed; release run signoff-14: SIGNOFF PASS, 30 passed
     - 12,630 (cells), 58.2% with taps and macros
   * - `census-1 <census-1.rst>`_
     - a9c7366's census on release 1.1's final database from run eco1-5 (f78a378)
     - read-only census of leakage against slack, before any swap
     - +4.0 at SS (release 1.1)
     - 0.0
     - +5.6 at FF (release 1.1)
     - 0
     - not run (read-only)
     - 12,630 (cells)
   * - `eco2-1 <eco2-1.rst>`_
     - working copy, scripts as at a9c7366, on release 1.1's final database from run eco1-5
     - five development runs of the swap stage; the last one's guard band checks and a partial sign-off (frozen, power)
     - +4.2 at SS after the swaps
     - 0.0
     - +6.5 at FF (shift +9.0)
     - 0
     - no wire changed (frozen check)
     - 12,630 (cells)
   * - `eco2-3 <eco2-3.rst>`_, `signoff-15 <signoff-15.rst>`_, `signoff-16 <signoff-16.rst>`_, `signoff-17 <signoff-17.rst>`_, `signoff-18 <signoff-18.rst>`_
     - 81f6e8a, clean checkout, empty build folder
     - ``make signoff``: releases 1.0 and 1.1 built and signed off, the ECO 2 stage beside 1.1's sign-off, release 1.2 signed off; own checks of 1.2's netlist could not run (RVT flip-flop models), run again by hand with the fix; then the release run of release 1.2
     - release 1.0 +5.6, 1.1 +4.0, 1.2 +4.2 at SS
     - 0.0
     - release 1.0 +5.0, 1.1 +5.6, 1.2 +6.5 at FF
     - 0
     - router 0 after each route; signoff-15 at eja: SIGNOFF PASS, 28 passed; signoff-16 at eja_eco1: SIGNOFF PASS, 29 passed; signoff-17 at eja_eco2: SIGNOFF PASS, 29 passed; release run signoff-18: SIGNOFF PASS, 30 passed
     - 12,630 (cells), 58.2% with taps and macros
   * - `rtl3-1 <rtl3-1.rst>`_
     - working copy of the commit that adds release 1.3's patches
     - RTL mends of release 1.3 with their bench runs, the latency search and the sign-off command's function checks; no layout
     - not timed (the new paths read on release 1.0's final database: +31.9 on the offset path)
     - 
     - not run
     - not routed
     - not routed
     - 
   * - `eco3-1 <eco3-1.rst>`_
     - 698d9a8
     - ECO 3 stage on release 1.2's final database: insertion, repair and checks before the route (equiv, rtl, structure, crossings, frozen, size pass), route of the whole block and extraction; a chain move's 160 um scan hop broke an FFE path (mended in d081350, not rerun)
     - -143.8 (extracted, SS)
     - 
     - +7.0 (FF)
     - not read
     - 0 (router)
     - 
   * - `eco3-2 <eco3-2.rst>`_
     - 3afcdca
     - ECO 3 insertion, repair and checks before the route with the mended chain balance; not routed
     - -120.6 (placement estimate, SS)
     - 
     - +12.1 (estimate, FF)
     - not read
     - not routed
     - 
   * - `eco3-3 <eco3-3.rst>`_
     - cb2ade6, 78ee4d1
     - ECO 3 stage with the carry taps beside their drivers: insertion, route of the whole block, repair by swaps, fill, GDS; signoff-19 at eja_eco3: 29 passed, record failed (no row yet); signoff-20 with --record: SIGNOFF PASS, 29 passed; release run signoff-21 (e4acc07): SIGNOFF PASS, 30 passed
     - +3.0 (extracted, SS; -27.8 after the route, before 80 swaps)
     - 0.0
     - +6.7 (FF)
     - not read
     - 0 (router and deck)
     - 12,627 (cells)
   * - `rtl3-2 <rtl3-2.rst>`_
     - ea811c8
     - release 1.3 bench checks each group's edge of entry into P1, with the new case bubbles; bench and mutants of the sign-off command (the window's below_newest mutant now caught); no layout
     - not timed
     - 
     - not run
     - not routed
     - not routed
     - 
   * - `eco3-4 <eco3-4.rst>`_, `signoff-22 <signoff-22.rst>`_, `signoff-23 <signoff-23.rst>`_, `signoff-24 <signoff-24.rst>`_
     - ddfdd29, clean checkout, empty build folder
     - ``make signoff``, first part: releases 1.0, 1.1 and 1.2 built and signed off, the ECO 3 stage's steps before its route; stopped at the start of the ECO 3 route
     - release 1.0 +5.6, 1.1 +4.0, 1.2 +4.2 at SS
     - 0.0
     - release 1.0 +5.0, 1.1 +5.6, 1.2 +6.5 at FF
     - 0
     - router 0 after each route; signoff-22 at eja: SIGNOFF PASS, 28 passed; signoff-23 at eja_eco1: SIGNOFF PASS, 29 passed; signoff-24 at eja_eco2: SIGNOFF PASS, 29 passed
     - 12,630 (cells), 58.2% with taps and macros
