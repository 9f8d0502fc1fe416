Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time later from the plan alone. The reviewers worked concrete cases
through it and reported only faults they could show. The fixes below are now
part of the specification. Tests are named by their testbench run
(``+test=NAME``) or as unit tests of the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``advance`` needed a whole group in the window, so after the beat with
       ``s_axis_tlast`` about 96 symbols stayed in the pipeline. The last
       group never left, the averager did not go idle and all sum reads
       failed. A partial last group could not say which lanes were real.
     - high
     - After the last beat the window pads zeros and drain groups flush the
       pipeline. ``m_axis_tuser`` is a lane mask and the last group carries
       ``m_axis_tlast``. The last-group rule is decided at P1 without extra
       look-ahead.
     - ``record_end`` (odd symbol counts, idle, readout, back-to-back
       records)
   * - R2
     - With a pattern of 48 symbols (6 words), words 4, 5 and 0 are read in
       consecutive cycles from macros 0, 1 and 0, so macro 0 must write word
       4 and read word 0 in one cycle. Every word count of 2 modulo 4 fails.
     - high
     - One read-modify-write unit per macro behind a two-word queue, read in
       one cycle and write in the next. There is no forwarding from a queued
       write. Words pass each queue in order and a word returns only after
       four cycles, with three other words in between, so no read can meet
       its own pending write.
     - ``patterns`` (N = 32, 33, 40, 47, 48, 62, 127, 8,176, 8,191 with
       bubbles and backpressure)
   * - R3
     - Rotating a whole group by its first position files position 0 of a
       group that crosses the pattern end into field 7 of the last word.
     - medium
     - Every lane is filed by its own pattern position.
     - ``patterns``
   * - R4
     - One word per cycle and a stall at each wrap limit short patterns to
       ``N / ceil(N/8)`` symbols per cycle (6.6 at N = 33).
     - medium
     - The averager takes two words in one cycle and does not lower
       ``advance``.
     - ``short_pattern`` (throughput at N = 33 and 127)
   * - R5
     - The CDR loop latency left out the interpolator's and the FFE's
       look-ahead and counted a separate port register, reaching 17 cycles.
     - high
     - The port register is the newest slot of the window. The CTLE and the
       detector with its lane sum are single stages, and the FFE result
       reaches the slicers in its own cycle. From release 1.3 the window also
       takes a beat at an edge at which a group is sure to advance, and the
       worst beat over every carry sequence waits 15 cycles (EJA
       specification, section CDR loop latency). Releases 1.0 to 1.2 reach
       19.
     - ``workload`` with the latency case (``cdr_latency_cycles``, worst case
       at the ports), ``make latency-bound``
   * - R6
     - With only a registered ``m_axis_tready`` the output repeats or loses a
       group when ready falls, or runs at half rate.
     - high
     - ``m_axis_tready`` steers the output registers' load enable in the
       same cycle through one gate and a buffer tree. A registered copy feeds
       ``advance``.
     - ``lms`` with stalls, ``patterns``; east port setup at SS in sign-off
       run signoff-6
   * - R7
     - A freeze that crosses from ``pclk`` at some core cycle lands about
       1,000 groups earlier in a run with bubbles than in one without, and a
       three-write tap update runs on mixed taps.
     - medium
     - Datapath settings load at a record start or at the group given with
       an apply command, and travel with that group through the pipeline.
     - ``lms`` with and without stalls against one expectation
   * - R8
     - A core reset while the output is full keeps ``advance`` low, so
       registers behind a closed clock gate never see a reset edge.
     - medium
     - Every clock-gate enable is its function enable OR the synchronized
       reset.
     - ``core_reset`` (reset during backpressure); four-state simulation
   * - R9
     - After a core reset the core's last-seen toggle is 0 while the bridge's
       request toggle is 1, so a held write runs again. After a bridge reset
       an odd toggle count looks like a new request.
     - high
     - After either reset each side takes the other's synchronized toggle as
       already seen, and the bridge answers with an error while it sees the
       core reset notice.
     - ``core_reset``, ``apb_reset`` (odd and even access counts, access in
       the first cycle after the reset)
   * - R10
     - A balanced macro clock needs four or five hold buffers on each of the
       1,064 macro inputs at the fast corner.
     - medium
     - The macros are clocked about 50 ps ahead of their channel registers.
     - In run clean-4 the macros are clocked 47 to 60 ps ahead of their
       channel registers (``reports/3_macro_clock.txt``) and the whole block
       took 3,338 hold buffers at global route and one in the ECO. Sign-off
       run signoff-6 found no hold miss at any macro input at FF.
   * - R11
     - The port budgets left out the driver, setup and clock-to-output, and a
       full-adder chain cannot fit an 8-level tree in one cycle.
     - low
     - Budgets restated (west input about 250 ps inside the block, east about
       425 ps) and the trees built from XOR-based 4:2 compressors.
     - port paths and FFE stages at SS in sign-off run signoff-6 (setup
       passes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Freezing the LMS in mid-record by an apply reloaded every shadow,
       including the FFE taps, so the adapted taps fell back to their start
       values in the cycle in which adaptation stopped.
     - high
     - The FFE taps load into the LMS state only at a record start or with
       ``LOAD_TAPS``. A freeze keeps the adapted state.
     - ``lms`` (freeze at a group, then an apply with ``LOAD_TAPS``);
       model unit test of the freeze
   * - S2
     - At full rate with records back to back, the first beat of the next
       record is taken in the cycle after the last beat, before
       ``s_axis_tready`` can fall, and the drain pads it with zeros.
     - high
     - That beat is held back from the current record as beat 0 of the next
       one, and ``s_axis_tready`` stays low until the drain ends.
     - ``record_end`` (records sent back to back)
   * - S3
     - A core reset shorter than a ``pclk`` period is never captured by the
       bridge's synchronizer. The bridge then waits for ever, or takes the
       reset of the acknowledge toggle as a completed write.
     - high
     - The core holds its reset notice until the bridge has answered it, and
       the bridge ends every access with an error while it sees the notice.
     - ``core_reset`` (short reset with an access pending)
   * - S4
     - The Mueller-Muller output is in amplitude units. A capture at half
       amplitude, with the slicer settings halved, gives the same decisions
       but reports every timing error halved.
     - medium
     - A weight per symbol pair (``TE_WEIGHT``) converts the detector output
       to 1/256 UI in a stage outside the loop.
     - model unit test (same timing error at two amplitudes)
   * - S5
     - With all ten FFE taps adapting and the detector after the FFE or the
       DFE, the LMS can move or cancel the detector's lock point and the
       phase drifts.
     - medium
     - The detector works on the CTLE output, delayed to line up with the
       decisions.
     - model unit test (phase stays locked over a long LMS-on record, and
       drifts with the detector moved after the FFE)

Found during implementation
---------------------------

These faults came out of the implementation runs rather than a review. Each
row names the check or stage that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The averager queue selected its head entry with a pointer, so the
       pointer register fanned out to 137 selects ahead of the adders into the
       macro's write data. After placement it had 1.7 ps of slack, and the
       macros' early clock takes 50 ps from it.
     - medium
     - The queue head is a fixed register that the tail entry moves into, so
       the adders read a register directly.
     - placed and routed timing at the slow corner, bench runs ``patterns``
       and ``short_pattern``
   * - I2
     - A clock gate that serves registers across a large area sits near the
       root of the tree, about 200 ps ahead of its registers, and its enable
       loses that part of the cycle. The averager's arm command came through
       the whole APB address decode and missed the gate's setup by 95 ps.
     - high
     - The flow splits each gate into copies that each serve one compact
       group of registers (at most 32), and the arm command is registered
       before it reaches the averager.
     - clock-tree stage timing, gating checks at the slow corner
   * - I3
     - At power-up the bridge's answer to the core reset notice is an unreset
       flop until ``presetn`` has reached the bridge. A four-cycle core reset
       ended before that, and the core read an unknown answer, ended its
       notice and took an unknown request toggle as seen. The gate-level
       four-state run showed ``apb_pready`` unknown from 83 ns on.
     - high
     - At power-up both resets are asserted together, and ``core_rst_n`` is
       held until ``presetn`` has been low for four ``pclk`` cycles. Later
       resets of either domain alone keep the four-cycle minimum.
     - four-state simulation of the final netlist (power-up sequence), bench
       run ``core_reset``

Review of ECO 1
---------------

Release 1.1 adds ``TE_CLIPPED`` and the new ``ID`` as an ECO on the routed
database of release 1.0. The plan of that ECO was reviewed against the
released specification, interface, RTL and sign-off configuration before
any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The leaf that clocks ``count_q`` carries about 20 clock pins. Hanging
       the new registers on it doubles its load, takes its slew at TT past
       the 60 ps clock limit and moves the clock of signed-off registers by
       10 to 20 ps. The ECO's repair acts only on the 320 ps data slew limit,
       so nothing would catch it.
     - high
     - The new registers get a clock buffer of their own on the parent net
       of ``count_q``'s leaves, sized and placed so that their mean arrival
       matches ``count_q``'s.
     - the ECO stage's clock check before the route (clock slew at TT, new
       registers against ``count_q``, every sink under the parent net against
       release 1.0), and the sign-off's clock checks at ``eja_eco1``
   * - E2
     - The core chains hold 505 to 522 flip-flops. The new registers on one
       chain would spread the chains by more than 5%.
     - medium
     - The new registers are split between the two shortest core chains
       that pass near them.
     - the ECO stage's chain balance check, the floorplan and scan check and
       the scan shift of all 16 chains on the ECO's final netlist
   * - E3
     - The four-state simulation expects release 1.0's ``ID`` and the scan
       shift simulation 1.0's chains, so release 1.1 cannot pass its own
       checks.
     - medium
     - Each level's identification and chain report are arguments of the
       scripts.
     - ``make own-checks`` and ``make own-checks-eco1``, each four-state
       run after one with the other level's ``ID`` that must fail
   * - E4
     - The count's long path runs from the feed register's positions
       through ``take``, the population count and the 22-bit adder.
       Registering the compares of ``te`` would gain nothing.
     - low
     - The eight ``take`` and clip bits are registered and summed a cycle
       later, so the count is final one cycle after ``AVG_COUNT``.
     - bench reads of ``TE_CLIPPED`` as soon as ``STATUS.DONE`` reads 1, the
       bench's check that the count does not change once ``DONE`` is set,
       and ``make eco1-clipped-proof``, which proves that neither count
       changes in any cycle while the averager's done is 1 (the bench's APB
       reads, about 50 cycles apart, alone would miss a count one or two
       cycles late)
   * - E5
     - With the documents in the patch, the committed interface would still
       describe release 1.0 only, and a model that learned the new ``ID``
       in place would break the locked 1.0 cases.
     - low
     - The specification and interface describe both releases, and the
       model takes the release as a parameter.
     - release 1.0's bench at ``eja`` on its unchanged cases, and the ECO's
       bench at ``eja_eco1`` on cases that the 1.1 model writes

Review of ECO 2
---------------

Release 1.2 recovers leakage on the routed database of release 1.1 by
threshold-voltage swaps alone. The plan of that ECO was reviewed against the
kit's Liberty, LEF and DRC deck, the run records of release 1.1 and the
sign-off configuration before any swap was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Run eco1-5 took 4 h 12 min for ``eja`` and ``eja_eco1`` with their
       checks. A third sign-off with its views and checks and the release
       run, all in sequence, would end the clean run near the end of a
       working session.
     - high
     - The swap stage and the sign-off of ``eja_eco2`` route nothing, so they
       run beside the sign-off of release 1.1 (about 21 GB of a 48 GB
       machine). The two sign-off commands take a lock in turn. The release
       run follows on the same build folder.
     - the clean ``make signoff`` of the three levels in run eco2-3, with the
       times of each step
   * - L2
     - A 40% cut of the standard cells' leakage needs about half of the SLVT
       cells' leakage, and how much SLVT sits on paths with slack was never
       measured.
     - high
     - A read-only census on release 1.1's final database gives each
       candidate's saving against its worst setup slack at SS and hold slack
       at FF, and sets the goal before any swap.
     - run census-1
   * - L3
     - The macros have a typical view only, so a hot-corner table would put
       them at room temperature beside cells at 100 C. The cells themselves
       rise about 6 times from TT to SS as SLVT and 10 times as LVT, so a cut
       made mostly in SLVT is smaller at SS than at TT.
     - high
     - The leakage report gives the macros' SS and FF rows as unknown, marks
       the cells' figures as estimates from the kit's Liberty, and states the
       cut at SS beside the TT goal.
     - ``scripts/leakage_report.py`` in the ECO stage, after its run on a
       netlist with a cell that the kit lacks, which must fail (also in
       ``make test``)
   * - L4
     - SDFHx1's clock pin is lighter as RVT than as LVT, so a register swap
       moves the clock of every register on its leaf. An endpoint at its
       floor then drops below it with no swapped cell on its data path.
     - low
     - A register swap counts as touching every endpoint launched or
       captured on its leaf, and on every clock net above the leaf, since
       registers share those nets with clock gates and tree buffers.
     - the swap stage's timing of the whole design after each batch, its
       checks of both modes at SS, TT and FF, and the sign-off's setup and
       hold at ``eja_eco2``
   * - L5
     - The plan's leakage figures came from one Liberty ``when`` state, and
       RVT cells were taken as rare.
     - low
     - Figures are the state-independent ones of the kit's Liberty, and the
       census reports the split by flavour.
     - run census-1
