Closure run 3 (the ECO's rule check)
====================================

The ECO stage of commit 2f91f73 (rounds of routing, each checked by the
router's rule checker), run on a copy of clean-3's build folder: make's
content stamps matched for every stage up to detailed routing, so synthesis
to detailed routing are clean-3's (commit 6aef9ae, whose flow files up to
the router are the same), and the ECO, fill, GDS, views, own checks and the
whole sign-off ran again (``make signoff``, sign-off folder
``build/signoff/c3``). The checkout does not stand beside the
specification's limits, so the lock check reads N/A; it is not a clean run.

Attempts
--------

1. The rule check inside the ECO's routing session, after the held nets
   were made regular nets again: it found no marker in the six rerouted
   nets' areas, and the final database still held clean-3's marker (a rule
   check of the written database in a fresh session found it in 17 s). The
   router kept its view of the held nets as special nets. The run was
   stopped before sign-off.
2. The check in a session of its own, acting on every marker: it found 24
   markers in the six areas, 21 of them naming no net that the ECO had
   routed (minimum width, end-of-line and spacing markers on wires cut at an
   area's edge; the whole-die check of signoff-4 found none of them). The
   second round would have rerouted a clock leaf net among them, and the run
   was stopped in that round.
3. The check in a session of its own, acting only on markers that name a
   rerouted net (commit 2f91f73): round 1 routed the six nets of clean-3's
   ECO and its check found the one corner-spacing marker; round 2 routed
   ``_070351_`` and the compressor's ``carry`` net again together as regular
   nets, and its check of all eight areas found no marker on a rerouted net.

The third attempt's stage log (``logs/5_eco_route.log``):

.. code-block:: text

   round 1: 21 markers name no rerouted net
   round 1: 6 nets routed, rule check of 6 areas, 1 markers
     Corner Spacing srcs: net:_070351_ net:u_back_end.u_ffe.g_lane\[1\]...u_compressor.carry
     bbox = (113.8500, 68.7170) - (113.8680, 68.7170) on Layer M3
   round 2: 21 markers name no rerouted net
   round 2: 2 nets routed, rule check of 8 areas, 0 markers

Sign-off
--------

Sign-off run signoff-5 (``runs/signoff-5.rst``) ended ``SIGNOFF PASS``: 28
checks pass, and lock, frozen, antenna, rebuilt, levels and faults read N/A
(lock because the checkout stands apart from the specification's limits).
The routing check now passes all six items (0 rule violations, 0 shorts, 0
opens), and the record check finds every main figure within 2% of
clean-3's ``runs/signoff.csv``. The timing figures equal clean-3's: setup
+5.6 ps at SS, hold +5.0 ps at FF, clock slew 55.5 ps at TT, port-register
skew 21.0 ps, IR drop 1.10%, power 49.8 mW. The project's own checks pass
on the final design, each after its broken input failed as it should.

Not done
--------

This is not the clean run that signs the block off: its stages up to
detailed routing came from clean-3's build folder and the lock check did
not compare. Signing off and release 1.0 take a ``make signoff`` of a commit
that carries the ECO's rule check, from an empty build folder beside the
specification's limits, then ``signoff run --release``.
