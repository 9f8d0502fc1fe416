ECO run 4 (release 1.1, setup swaps; records lost)
==================================================

A clean checkout of commit 74035cc (the ECO stage with the setup swaps of
``flow/eco1_swaps.tcl``), with an empty build folder beside the
specification's limits. The machine stopped before this run's records were
copied out of the build folder, and the build folder did not survive the
stop, so no ``report.json`` of it exists. What stands below was read from
the run's logs while it ran; the sign-off figures are the ones that
``--record`` wrote into the checkout's ``runs/signoff.csv``, which survived.
Run eco1-5 repeats the whole run from an empty build folder and is the
record of release 1.1.

Release 1.0 and the memory limit
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` at that commit still ran release
1.0's sign-off beside the ECO stage. The sign-off at ``eja`` ended SIGNOFF
PASS, 28 checks passed, but the ECO's route of the whole block (its
``openroad`` held 29 GB) was killed by the kernel for lack of memory while
the sign-off, the views and the project's own checks ran beside it on the
48 GB machine. Commit dbcd66c therefore makes ``make signoff`` run its three
steps one after another: the sign-off at ``eja`` with the views and own
checks beside it, then the ECO stage, then the sign-off at ``eja_eco1``.

The ECO stage
-------------

``make eco1-flow`` then ran alone on the same build folder. The figures of
the insertion, the first route and the repair were not taken down before
the stop; the repair added cells, since the second route of the whole
block ran, and that route took 2,544 s with no violation left (peak
33.0 GB). The new swap step
then found the same path as run eco1-3 and swapped the same two cells:

.. code-block:: text

   [INFO FLW-0090] setup swap round 1: 2 swaps, worst setup 4.0 ps, worst hold 5.6 ps
   _102299_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L
   _102123_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L

The stage's extraction after the swaps read setup +4.0 ps at SS and hold
+5.6 ps at FF, in mode ``func``.

Sign-off at eja_eco1
--------------------

The checkout was then moved to commit f78a378, whose changes since 74035cc
touch the bench case of release 1.1 (``short_pattern``), the mutant proofs
and the Makefile's order, and not the ECO stage's inputs, and ``make
signoff-eco1 SIGNOFF_ARGS=--record`` ran. It ended SIGNOFF PASS at
``eja_eco1``, every check passed. The figures that ``--record`` wrote:

.. code-block:: text

   setup_slack_ns   0.004045      hold_slack_ns  0.005601
   cell_area_um2    12630.2       power_mw       49.8572
   synth_cells      85326         wire_length_um 577673
   timed_endpoints  34334         excepted_endpoints 700

``runs/routed-eco1-4.png`` is this run's layout picture
(``reports/routed_eco1.png``, new cells in green).

The release run (``signoff run signoff/eja_eco1.toml --release``) had
passed every check that had reported when the machine stopped; it has no
verdict.

What the next pass needs
------------------------

The whole run again from an empty build folder at the current commit:
release 1.0's flow and sign-off, the ECO stage and its sign-off, then the
release run, with each ``report.json`` summarized into ``runs/`` as soon as
it exists.
