Census 1 (leakage of release 1.1 against its slack)
===================================================

A read-only census of release 1.1's final database (run eco1-5, commit
f78a378) by ``flow/eco2_census.tcl``, before any swap. The session holds the
sign-off's functional constraints at SS and FF with 1.1's extracted SPEF, and
read setup +4.0 ps at SS and hold +5.6 ps at FF, the figures of sign-off 13.
Each cell that the ECO may swap is listed in ``census_cells.tsv`` with its
worst setup slack at SS and hold slack at FF over its signal pins (so a
register counts with the paths it launches and those it captures), its
leakage at TT and the leakage that one step up in threshold voltage saves at
TT and SS. Leakage is the state-independent figure of the kit's Liberty
(``scripts/leakage_report.py --table``).

Run eco2-3 made the census again, as the first step of its ECO 2 stage,
on release 1.1 built from an empty folder in a clean checkout of commit
81f6e8a, and its figures below equal this run's line for line (its report
also lists the RVT cells by setup bin).

Cells that are not swapped, each found by query:

.. code-block:: text

   macro                  4
   tap                 4328
   fill              582833
   clock_network       1698
   clock_gate           338
   synchronizer          12

Sums by flavour and setup slack bin (nW):

.. code-block:: text

   flavour setup bin      cells        TT nW        SS nW   saving TT nW   saving SS nW
   SLVT   0 to 10           37        770.0       4662.1          694.1         3931.1
   SLVT   10 to 20         185       3898.6      23818.8         3514.6        20083.7
   SLVT   20 to 50        3662      71797.4     438403.9        64721.2       369662.7
   SLVT   50 to 100       7393     141232.4     862054.5       127310.0       726939.5
   SLVT   100 to 200      4937      94640.8     575061.6        85307.3       484970.5
   SLVT   >= 200           906      12282.9      73705.2        11069.5        62152.3
   SLVT   all            17120     324622.1    1977706.3       292616.5      1667739.8
   LVT    0 to 10           33         80.8        782.0           72.5          667.5
   LVT    10 to 20          80        210.2       2027.6          188.6         1730.9
   LVT    20 to 50        1289       3167.3      30631.3         2841.7        26146.8
   LVT    50 to 100       3557       7667.4      74198.6         6878.1        63335.7
   LVT    100 to 200      4577      10218.4      98926.8         9163.4        84444.2
   LVT    >= 200          6423      13946.8     135114.8        12507.3       115326.1
   LVT    all            15959      35290.9     341681.0        31651.6       291651.1
   RVT    all            55339       8305.7     114390.0            0.0            0.0

   bound: one step up for every cell with setup >= 10 ps and hold >= 5 ps through it
     SLVT    17083 cells, saving   291922.5 nW at TT,  1663808.7 nW at SS
     LVT     15926 cells, saving    31579.1 nW at TT,   290983.7 nW at SS

What it shows
-------------

By the Liberty's state-independent figures the standard cells leak
385.3 uW at TT (SLVT 327.0, LVT 50.0, RVT 8.3, with the clock network,
clock gates and synchronizers), against 0.354 mW in sign-off 13, which
weights each cell's states by the workload. SLVT is 85% of it, more than
the plan's 70%, and LVT 13%. RVT cells are the majority (55,357 of 90,466),
but leak little.

SLVT does not sit mostly on near-critical paths: only 222 SLVT cells have
less than 20 ps of setup slack through them, and 13,236 have 50 ps or more.
The bound, a step up for every cell with at least the guard band of
10 ps, saves 323.5 uW at TT, 84% of the cells' leakage. The plan's 40% cut
(``leakage_power_mw`` at most 0.73 mW) therefore lies within the census, and
stays the goal. The bound ignores that cells on one path share its slack, so
the swap stage finds what is reached.

At SS the same bound saves 1.95 mW of 2.59 mW (75%), less than at TT
because SLVT rises less from TT to SS than LVT does.

Not covered: shift mode (its hold is checked by the swap stage), the TT
corner, and the macros, which no swap touches.
