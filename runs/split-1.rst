Clock gate split 1
==================

A run from closure-1's placed database (identical, byte for byte, to the one
that the clean run of commit 1da428a built) through the clock tree and global
route, with two changes to the flow. It was judged at global route and not
routed.

Cause
-----

Sign-off run signoff-3 on closure-1 failed one clock pin, ``loop_phase[4]_reg``
at 66.2 ps of slew at TT against the 60 ps limit. The eleven resampler
registers on the neighbouring leaf net read 55.5 to 59.1 ps, just under it.
Both leaf nets hang below the timing loop's phase gate, which drives 43
registers in two groups about 100 um apart: 20 in the resampler at (35, 92)
um and the loop's phase registers near (125, 25) um. The tree stage splits a
gate with more than 32 registers into copies, halving each group at the
median along its wider side. The median fell between two phase registers,
so the gate kept the resampler's registers together with ``loop_phase[2]``
and ``loop_phase[4]``, and the tree builder made two leaf nets that each ran
from the resampler to a phase register (``loop_phase[4]_reg`` 101.9 um from
its driver).

The second change concerns the hold repair at global route, which works on
placement parasitics. On closure-1 it put hold buffers at the outputs of the
banks' write-phase registers, where the estimate rated setup 41 ps better
than global route. Setup went from -6.1 ps after the setup repair to -19.8 ps
after the hold repair.

Fix
---

- The gate split now cuts each group at the widest gap between neighbouring
  registers, between 40 and 60% of the group along its wider side. The tree
  stage writes the 20 registers farthest from their clock driver to
  ``reports/3_clock_leaves.txt``.
- The hold repair keeps 40 ps of setup slack on the paths it buffers
  (``HOLD_SETUP_MARGIN_PS``). Hold that it leaves goes to the ECO, which
  works on the extracted layout.

Figures
-------

Timing is at the slow corner for setup and the fast corner for hold, mode
``func``, from the stage reports. Clock slew at TT is on placement
parasitics after the tree stage, from a session with the TT libraries alone
(the same estimate read 77.8 ps at ``loop_phase[4]_reg`` on closure-1,
which measured 66.2 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - split-1
   * - Gate copies (all gates)
     - 332
     - 338
   * - Farthest register from its clock driver
     - 101.9 um (``loop_phase[4]_reg``)
     - 65.0 um (``loop_phase[2]_reg``)
   * - Worst clock slew at TT, placement parasitics
     - 77.8 ps (``loop_phase[4]_reg``), resampler registers up to 55.2 ps
     - 44.4 ps (CTLE lane 7)
   * - Latest port element against the mean arrival
     - +0.8 ps
     - +0.5 ps
   * - Setup after the tree stage
     - -15.0 ps
     - +9.7 ps
   * - Setup at global route, before repair
     - -71.6 ps
     - -91.8 ps
   * - Setup after slew and setup repair
     - -6.1 ps
     - +2.0 ps
   * - Setup after hold repair
     - -19.8 ps (TNS -154.7 ps)
     - +2.0 ps (TNS 0)
   * - Hold after hold repair
     - +5.6 ps, 3,094 buffers
     - +3.6 ps, 3,338 buffers
   * - Global-route overflow
     - 0
     - 0
   * - Cells after global route
     - 89,854
     - 90,062

The worst path at global route is now an FFE product register into the next
lane's rounding register (+2.0 ps), and no longer a bank's write phase.

Not done
--------

The run was not routed and not signed off. The clock slew at TT is an
estimate on placement parasitics. The routed figure and the whole sign-off
come from the next clean run.
