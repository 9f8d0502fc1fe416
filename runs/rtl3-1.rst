Run rtl3-1: release 1.3's RTL mends and their tests
====================================================

Function runs only, on the release 1.3 design (``eco/eco1_*`` and ``eco/eco3_*`` applied by
``make eco3-src``), in the working copy that became the commit of this record. No layout was
made: the ECO 3 stage on release 1.2's final database is not written yet.

Stale PHASE_INIT in group 0
---------------------------

The window and the resampler took the offset and ``mu`` of the group entering P1 from
``phase_q``, which loads PHASE_INIT from the settings shadow at every idle edge. The shadow
itself follows the registers one edge late, so group 0 used the shadow of two edges before
its start while ``phase_q`` loaded it again at that edge for groups 1 to 11. A first beat held
through the drain of the record before enters P1 two edges after ``record_idle`` rises, and
its group 0 then took the snapshot of the record before. While the block is idle the window
and resampler now read the shadow that ``phase_q`` is about to take (``eja_timing``).

The new bench run ``phase_init`` sends three records back to back at full rate, each with
PHASE_INIT written during the record before (``tests/cases/release_1_3/phase_init``). On
release 1.1's RTL it fails at the first record change::

   group 363 (record 1, group 0 of the record) at edge 3149: expected ... 16c60000000000b5baaa,
   got ... 00e10000000000d3faaa

and on the mended RTL it passes.

CDR loop latency of 17 cycles
-----------------------------

The window took a beat only when the oldest beat could leave without a group stepping the
pointer, which leaves a pointer range of one beat in which both a beat can be taken and a
group can start. A step of 14 at its bottom stalls the input, a step of 18 soon after runs
the window short, and a beat that lies across both bubbles waits 17 cycles. The window now
also takes a beat at an edge at which a group is sure to advance (``window_ready`` and the
output room are known a cycle ahead), when the oldest beat can leave after that group's
smallest step and the next group then starts in the oldest beat (``STEP_ROOM_LIMIT``). The
output unit gives the window the next value of its room, ``out_room_next``, so
``m_axis_tready`` now also reaches the ``s_axis_tready`` register.

``make latency-bound`` (``scripts/latency_bound.py``) first simulates the RTL window in Icarus
at six, seven and eight lanes with random carries and compares its pointer, input ready and
window ready with the control that it searches, cycle by cycle. It then walks every reachable
state with every carry and every phase offset that a phase step below one UI allows, and
bounds each beat's latency as the specification counts it (the edge at which group ``gA + 11``
enters P1). The group count of eleven was checked against release 1.1's bench: the per-beat
latencies of the workload that the search's rule gives from the RTL's own trace equal the
bench's, beat by beat (worst 14).

.. list-table::
   :header-rows: 1

   * - Window
     - 6 lanes
     - 7 lanes
     - 8 lanes
     - Co-simulation
   * - release 1.1 (must fail)
     - 15
     - 14
     - 19
     - 0 mismatching cycles of 3 x 4,000
   * - a copy of 1.3's window cut back to 1.1's rule, searched with 1.3's rule (must fail)
     - not searched
     - not searched
     - not searched
     - 471 to 2,982 mismatching cycles
   * - release 1.3
     - 15
     - 15
     - 15
     - 0 mismatching cycles of 3 x 4,000

The bench's workload run now plays the case ``tests/cases/release_1_3/latency`` after the
workload: four records of 41 beats at full rate with the phase near its wrap and the loop on,
chosen as the only seeds of 2,000 to 3,499 that reach 17 on release 1.1's RTL. It prints the
worst latency over both cases, and ``workload_end_ns`` where the old run ended, so that power
is still taken over the workload case alone.

.. list-table::
   :header-rows: 1

   * - Bench (Verilator, by hand, then the sign-off command)
     - Release 1.1's RTL
     - Release 1.3's RTL
   * - workload: symbols per cycle
     - 7.9702
     - 7.9721
   * - workload: worst CDR loop latency, workload and latency cases
     - 17, fails (beat 24 of the latency case; workload alone 14)
     - 13
   * - phase_init
     - fails at record 1, group 0
     - passes
   * - the other nine runs
     - pass
     - pass

Sign-off command, function checks
---------------------------------

``make function-checks-eco3`` ran ``signoff run signoff/eja_eco3.toml --only
lock,design,bench,mutants,coverage``: lock 3 of 3, design 14 of 14, bench 15 of 15 (11 runs),
coverage 100% of lines (900) and 99.7% of branches (331 of 332, the aligner's final ``else``
as before), mutants 29 of 30 and 19 of 20 (one each proved equivalent by the tool).

Two mutants survive, drawn at the same places as in release 1.1: bit 5 of a candidate in the
window's ``below_newest`` compare, and bank 3's ``head_from_push``. The second is release 1.1's
and ``make mutant-proof`` covers it. The first is not covered for release 1.3: run on the
mended window (with the top's rule that ``advance`` is ``window_ready`` and the registered
``out_room_next``), the window proof fails in seven steps. A beat taken with a group's step
can leave the pointer below 16, and with no newest beat the mutant then lowers
``window_ready`` for a cycle. That delays a group by one edge under input bubbles and changes
no data, so no bench run sees it.

What was not run
----------------

- No synthesis-to-layout of release 1.3: the ECO 3 stage, its sign-off, views and own checks
  on a final netlist. The flow's synthesis of the 1.3 design ran once (118 s): next to release
  1.1's netlist it renames the six phase registers that drive the window and resampler
  (``loop_phase[0..4]_reg`` and ``u_window.offset_reg`` become ``u_timing.phase_q[18..23]_reg``)
  and no longer has 19 resampler registers that 1.1's synthesis kept (Booth digits of the
  coefficients), which the ECO stage must answer for the equivalence check.
- Timing of the new logic was read only on release 1.0's final database at SS (release 1.2's
  was not built in this run): the window's offset path, where the phase select now sits, has
  +31.9 ps (``u_window.offset_reg`` to ``samples_p1[140]_reg``), and ``s_axis_tready_reg/D``
  +151 ps.
- A first beat held through the drain of the record before waits for that drain (24 to 25
  cycles), which the specification leaves out of the bound. The bench measures every line of
  ``latency.txt``, and no latency case has records back to back.
