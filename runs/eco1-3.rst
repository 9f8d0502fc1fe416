ECO run 3 (release 1.1, first clean run)
========================================

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
6607f93 beside the specification's limits. Its build folder held only
release 1.0's stages, built from an empty folder in the same kind of
checkout at commit d654185. Their inputs are unchanged since, so make took
them by their stamps and ran none of them again, and release 1.0's sign-off
started at once. The ECO's build folder (``build/eco1``) started empty.

Release 1.0
-----------

Signoff-11 (``runs/signoff-11.rst``) ended SIGNOFF PASS at ``eja``, 28
checks passed, with the lock check comparing. The views, the integration
figures and the project's own checks beside it passed. ``--record`` wrote
the same 17 figures that ``runs/signoff.csv`` already held.

The ECO stage
-------------

The insertion (396 cells added: 30 registers, 193 count cells, 66 response
cells, 105 taps, the clock buffer and the new scan enable buffer; no cell of
release 1.0 moved) wrote a placed database byte for byte equal to the one
that the working build folder had made in the session before, and the
route of the whole block on the kept guides then gave a routed database
equal to that one too. Both steps repeat exactly at their pinned thread
counts.

.. code-block:: text

   [INFO FLW-0082] ECO detailed route: 3171 s, 0 violations, 0 signal nets without wires
   routed nets: 90866 before, 91266 after, 90866 in both
   wires changed: 43177
   worst setup slack (func, ps): 2.7
   worst hold slack (func, ps): 4.7

The repair after the route (``flow/eco.tcl``) found no slew violator and
three endpoints under its 5 ps hold margin. It buffered each once, which
raised the worst hold to 5.5 ps:

.. code-block:: text

   [INFO FLW-0046] u_front_end.u_ctle.g_recode[3].u_recoder.g_digit[1].middle_reg/SI: 1 hold buffers, hold slack 18.2 ps, setup slack 783.3 ps
   [INFO FLW-0046] u_back_end.decision_p10[15]_reg/D: 1 hold buffers, hold slack 16.8 ps, setup slack 757.2 ps
   [INFO FLW-0046] u_averager.g_bank[3].u_bank.count_q[1]_reg/SI: 1 hold buffers, hold slack 15.5 ps, setup slack 771.1 ps

Since cells were added, the whole block was routed again (2,691 s, 23,334
violations after the first pass and none after the seventh, peak 32.7 GB).
That route moved wires of release 1.0 once more, and the stage's extraction
then read a setup miss:

.. code-block:: text

   worst setup slack (func, ps): -4.5
   total negative setup slack (func, ps): -8.9
   worst hold slack (func, ps): 5.6

   Startpoint: sums_position[1]_reg
   Endpoint: response_data[10]_reg
   ...
        1    0.6   29.6   37.2 1228.8 v _102299_/Y (AOI21x1_ASAP7_75t_R)
        1    0.6   15.3   25.9 1254.7 v eco1_read_081/Y (AO21x2_ASAP7_75t_SL)
                               -4.5   slack (VIOLATED)

The path is release 1.0's sums read mux with one gate of the ECO's response
logic at its end, which is already the fastest flavour. Nothing in the flow
repaired setup after the second route.

Sign-off at eja_eco1
--------------------

The sign-off of this final design agreed with the stage's figure to
0.1 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 632 s
           fail setup/func/SS: -0.004513 ns (at least 0), sums_position[1]_reg/QN to response_data[10]_reg/D; 2 of 17026 endpoints miss, by 0.00886 ns in all

Lock, size, structure, design, frozen, grid, lvs, crossings, placement,
bench, macros, equiv, electrical (the new scan enable buffer cleared the
slew misses of run eco1-2), parasitics, corners, coverage, power, gatesim,
rtl, constrained, clocks, exceptions, sdc and ir passed. The run was then
stopped, before routing, drc, mutants, goals and record had reported, to
give the next run's route its memory. It wrote no report.json and no
figures.

Fix
---

A flavour swap keeps every pin in place, so it needs no new wire.
``flow/eco1_swaps.tcl`` (commit 74035cc) now follows the last route of the
ECO stage: on the stage's own extraction it swaps, for each path under
3 ps of setup slack, the cell nearest the endpoint that has a faster
flavour and at least 5 ps of hold slack through it, in rounds, and the
stage then extracts and times the database again. On a copy of this run's
routed database:

.. code-block:: text

   [INFO FLW-0090] setup swap round 1: 2 swaps, worst setup 4.0 ps, worst hold 5.6 ps
   _102299_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L
   _102123_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L

and the extraction after it read setup +4.0 ps and hold +5.6 ps. Both
cells are release 1.0's. They keep their places, which is what the
frozen placement and the goal of no moved cell ask for, and the swap
counts among the sign-off's resized cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ECO route of the whole block
     - +2.7
     - +4.7
   * - repair: three hold buffers, placement estimate
     - +2.7
     - +5.5
   * - second route of the whole block
     - -4.5
     - +5.6
   * - sign-off of that design
     - -4.513
     - pass
   * - two swaps on a copy, extracted again
     - +4.0
     - +5.6
