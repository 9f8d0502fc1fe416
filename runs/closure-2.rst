Closure run 2 (cut off in detailed routing)
===========================================

Detailed route of split-1's flow (commit 155535b: the clock-gate split at the
widest gap, the hold repair's setup margin, the router on 14 threads),
continuing from split-1's global-route database, followed by
``signoff run --only slack,clocks,electrical``.

Detailed routing started on 14 threads (CPUs 0 to 13) with the router at
about 31 GB resident. Its progress, from the router's log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0 (initial route)
     - 15,585
   * - 1
     - 2,308
   * - 2
     - cut off

The machine was shut down during the second optimization pass; the build
folder did not survive, and no routed database, ECO, sign-off or own-check
result exists from this run. No figure of the README comes from it. The
flow it ran is the one that the next clean run of main rebuilds from an
empty build folder.
