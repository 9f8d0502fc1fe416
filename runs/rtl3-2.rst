Run rtl3-2: a bench check for the window's surviving mutant
===========================================================

Function runs only, on the release 1.3 design (``eco/eco1_*`` and ``eco/eco3_*`` applied by
``make eco3-src``) at commit ea811c8. No RTL changed and no layout was made.

The survivor
------------

Run rtl3-1 left one mutant of the sign-off command's draw over all modules alive, bit 5 of
``candidate[1]`` inverted in the window's ``below_newest`` compare::

   eja_window.sv:147: u_front_end.u_window.candidate[17] inverted in 'candidate[c] < 6'(NEWEST_FROM)',
   in the logic of u_front_end.u_window.below_newest (Yosys's $lt, pin A, bit 5 of 6)

In release 1.3 a beat taken at the edge of a group's step of 16 can leave the pointer between 4
and 15, where the next group needs only the two older beats. If no beat follows (an input
bubble), the mutant reads the pointer as 32 or more and holds ``window_ready`` low for one
cycle. The group enters the pipeline one edge late and every output is the same, so no run
saw it.

The check
---------

The specification gives the rule at the ports. ``advance`` is high when the window holds the
next group's samples and the output has room (section Pipeline), and a group enters P11 and
the output register at the edge at which the group eleven behind it enters P1 (sections
Pipeline and CDR loop latency). The edge offset comes from the worked example of the latency
section, in which the beat taken at edge 14 lets its group enter P1 at edge 15: a group enters
one edge after its newest beat is taken. With ``m_axis_tready`` high, the edge at which group
``g`` first shows on ``m_axis`` must therefore be

.. code-block:: text

   max(edge of the newest beat of group g + 11, edge of group g - 1 on m_axis) + 1

The newest beat of a group is the one holding sample ``P(g) + 2L + 1``, which the model now
writes into ``newest_beat.txt`` for every case of releases 1.1 and 1.3. Release 1.0's cases
stay as they are. The cases of 1.1 and 1.3 were regenerated, and every file that they had
before is the same byte for byte (``test_cases_regenerate_identically``, 84 of 84 model
tests).

The bench leaves out groups 0 to 11 of a record, because the entries of groups 0 to 10 show at
no port (this also covers a first beat held through a drain). It also leaves out drain groups,
which wait only for the output, and a last group that reaches past ``E`` into the padding,
since the specification does not say at which edge the padding stands in the window. A record
with backpressure since its first beat is skipped too, as the output's room then depends on
the buffer. A run without stalls that checks no group fails.

The case ``bubbles`` (``tests/cases/release_1_3``) sends three records of 480 beats with the
output always ready and two ``ID`` reads after every 29 to 61 beats, which leave the input
dry before the next ``B``. The bench fails if a ``B`` that continues a record finds beats still
being sent, and it did on a copy of the case without the reads. ``FREQ_INIT`` is -2^22 in the
first record with the loop off, so the pointer steps by 14 at every fourth group and the
window runs a beat ahead. The second record steps by 18 and runs the window short, and the
third runs the loop from ``PHASE_INIT`` near the wrap.

Results
-------

The bench of the sign-off command (``--only lock,design,bench``), and the same bench built by
hand with a copy of the window in which bit 5 of ``candidate[1]`` is inverted
(``build/mutant``):

.. list-table::
   :header-rows: 1

   * - Run
     - Groups checked
     - Unmutated RTL
     - Mutant
   * - workload (with the latency case)
     - 4,209
     - pass
     - pass
   * - lms
     - 6,376
     - pass
     - pass
   * - lms with stalls
     - 0 (backpressure)
     - pass
     - pass
   * - patterns with stalls
     - 0 (backpressure)
     - pass
     - pass
   * - short_pattern
     - 3,195
     - pass
     - pass
   * - record_end
     - 473
     - pass
     - pass
   * - rounding
     - 111
     - pass
     - pass
   * - apb, core_reset, apb_reset
     - 56 each
     - pass
     - pass
   * - phase_init
     - 714
     - pass
     - pass
   * - bubbles
     - 1,403
     - pass
     - fails

The mutant's run ends with::

   BENCH FAIL test=bubbles: group 61 (record 0, group 61 of the record) entered P1 at edge 2824,
   not 2823 (beat 60 taken at edge 2821, group before at edge 2822)

Workload figures are unchanged: 7.9721 symbols per cycle and a worst CDR loop latency of 13
cycles. The locked benches of releases 1.0 and 1.1, whose case files are unchanged, pass at
``eja`` and ``eja_eco1`` (lock 3 of 3, design 14 of 14, bench 14 of 14 items each).

Sign-off command, mutants
-------------------------

``signoff run signoff/eja_eco3.toml --only mutants`` ran three times: at commit 9747c83, while
the bubble guard of ea811c8 was being added, and at ea811c8. Mutant 12 (``below_newest``) is
caught by the run ``bubbles`` each time.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - rtl3-1
     - 29 of 30
     - 19 of 20
     - 12 (``below_newest``), 98 (bank 3's ``head_from_push``)
   * - rtl3-2, first
     - 30 of 30 (one proved equivalent and replaced, as in rtl3-1)
     - 18 of 20
     - 98, 102
   * - rtl3-2, second
     - 30 of 30
     - 19 of 20 (102 proved equivalent)
     - 98
   * - rtl3-2, third
     - 30 of 30
     - 19 of 20 (102 proved equivalent)
     - 98

Mutant 102 is the window's drain-end expression ``new_valid_q & last_mid_q`` stuck at 1.
The command's proof of it runs under a CPU limit of 22 s and ended undecided in the first run,
on a machine shared with another sign-off, so the mutant was counted as a survivor. The project's own
proof (the drain-end properties of ``scripts/window_mutant_proof.py``, run by hand on 1.3's
window) holds after its two runs that must fail had failed. ``make mutant-proof`` still runs on
release 1.0's window only. Mutant 98 is release 1.1's survivor, which ``make mutant-proof``
covers.

What was not run
----------------

- The gate simulations, ``make latency-bound`` and the rest of ``make test``. No RTL changed.
- A whole ``make function-checks-eco3``. Lock, design and bench ran together, and mutants and
  coverage alone. Coverage at ea811c8 is as in rtl3-1: 100% of lines (900) and 331 of 332
  branches.

Weak points
-----------

- Only the run ``bubbles`` reaches the mutant's state. The runs with stalls check no group,
  since their output is never free of backpressure for a whole record.
- A last group that reaches into the padding is not checked. In a trial on the window alone
  (Icarus, with a harness that is not kept, 400 short records with random carries and bubbles)
  19 of 286 such groups entered P1 two edges after the tlast beat was taken, although the
  group before had entered by then. The window puts the padding in its newest slot only when
  the tlast beat moves on. The specification should say at which edge the padding counts as
  held.
- Groups 0 to 11 of every record are outside the check, and with them the start of a record
  after a held first beat.
