EJA specification
=================

The equalized jitter analyzer (EJA) takes a PAM4 capture at two samples per
unit interval (UI), recovers the symbol clock, equalizes and slices the
samples, and reports a decision and a timing error for each symbol. It also
sums the timing error and the equalized sample for each position of a
repeating test pattern. The block is hardened once, flat, on ASAP7 at 1.0 GHz
and placed four times on the acquisition ASIC, one copy per scope channel.

This document defines the function bit-exactly. The reference model in
``model/`` follows it group by group, and the testbench compares each output
group and each summed word with the model. Ports and registers are listed in
the EJA interface document.

Overview
--------

Samples arrive on the west port as 128-bit AXI4-Stream beats of sixteen 8-bit
signed samples. The block works on groups of ``L`` consecutive symbols, where
``L`` is the parameter ``LANES`` (6 to 8, and 8 in this design). The datapath takes one
group per cycle through these stages:

1. The window selects the samples around each symbol of the group.
2. The resampler interpolates one sample per symbol at the recovered phase.
3. The reference CTLE (a 4-tap symbol-rate FIR) filters the resampled symbols.
4. The FFE (10 taps, 3 pre-cursor) equalizes the CTLE output.
5. The one-tap speculative DFE slices each symbol into a 2-bit decision.
6. A Mueller-Muller detector gives a timing error per symbol. The lane sum
   drives a second-order loop filter and the 24-bit phase accumulator, which
   closes the clock recovery (CDR) loop back to the window and the resampler.
7. The decisions and the timing errors, converted to 1/256 UI, leave on the
   east port. The averager adds the timing error and the equalized sample of
   each symbol into its pattern position in four SRAM macros.

Settings come over APB on ``pclk`` and cross into ``core_clk``.

Number formats
--------------

All arithmetic is two's complement. Samples, resampler, CTLE and FFE outputs
are 8-bit signed. Coefficients are 8-bit signed with unity at 64.

Every filter output is rounded to nearest with ties toward plus infinity and
then saturated to 8 bits:

.. code-block:: text

   round6(s) = floor((s + 32) / 64)
   sat8(x)   = min(127, max(-128, x))

The 2-bit decision ``a`` is the index of the PAM4 level, and the level itself
is ``lvl(a) = 2a - 3`` (one of -3, -1, +1, +3). The sign function used by the
LMS is ``sgn(x) = +1`` for ``x >= 0`` and ``-1`` otherwise.

Records and groups
------------------

A record is the sequence of beats up to and including the beat that carries
``s_axis_tlast``. Samples are numbered from 0 at the start of the record, so
beat ``b`` holds samples ``16b`` to ``16b + 15`` with sample ``16b + i`` in
``s_axis_tdata[8i+7:8i]``. Samples with a negative index are 0. If the record
has ``B`` beats, its last sample is ``E = 16B - 1``.

Groups are numbered from 0 at the start of each record. Symbol ``k`` of the
record is lane ``k mod L`` of group ``floor(k / L)``.

A record starts from the settings alone. Phase and frequency are loaded from
``PHASE_INIT`` and ``FREQ_INIT`` and the LMS state from the FFE tap registers,
while all filter histories and the previous decision start at 0. Records are
therefore independent.

Window and sampling position
----------------------------

Each group ``g`` has a window pointer ``P(g)``, which is a sample index, and a
phase ``phi(g)``. The phase is a 24-bit unsigned number in units of ``2^-24``
UI, and its top six bits ``phi[23:18]`` give it in steps of 1/64 UI. Bit
``phi[23]`` is the integer sample offset ``s`` and ``phi[22:18]`` is the
fractional position ``mu`` in steps of 1/32 sample.

Lane ``k`` of group ``g`` is sampled between samples ``m`` and ``m + 1`` with

.. code-block:: text

   m = P(g) + 2k + s

and uses the four samples ``x[m-1]``, ``x[m]``, ``x[m+1]`` and ``x[m+2]``.
Group ``g`` therefore needs samples ``P(g) - 1`` up to ``P(g) + 2L + 1``.

The window holds the port register as its newest beat, the two beats before
it and two more samples. Three beats alone are not enough at full rate. A
group needs ``2L + 3`` samples around a pointer that moves by up to ``2L + 2``,
which leaves a usable pointer range of 14 samples while one beat moves it by
16. A registered ``s_axis_tready`` would then lose about one beat in six. The
rule by which the window takes a beat is given with the CDR loop latency.

For the first group ``P(0) = 0``. Each later group moves on by ``2L`` samples
plus two samples for each carry of the phase accumulator. A group therefore
consumes ``2L - 2``, ``2L`` or ``2L + 2`` samples (14, 16 or 18 at eight
lanes). The carry is defined with the timing loop below.

End of a record and drain
-------------------------

Group ``g`` is the last group of its record when ``P(g) + 2L + 5 > E``. Lane
``k`` of the last group holds a symbol when ``P(g) + 2k + 3 <= E``. All lanes
of earlier groups hold a symbol, and the last group holds at least one. The
rule can be evaluated as soon as the window holds the samples of the group. If
the newest beat that the group needs is not the last beat, ``E`` is at least
16 samples beyond the group and the group is not the last one.

The four samples of a symbol are all real samples, and samples beyond ``E``
read as 0. After the last group, the datapath is flushed by drain groups whose
resampler outputs are 0. Drain groups carry no symbols, are not output and are
not averaged. Their only effect is to supply the look-ahead of the FFE for the
last group (see FFE).

The block accepts at most one beat after the beat with ``s_axis_tlast`` before
it lowers ``s_axis_tready``. That beat is the first beat of the next record. It
is held back from the current record, and ``s_axis_tready`` stays low
until the last group of the current record has entered the output register.
The next record then starts with the held beat as its beat 0.

Resampler
---------

The resampler output of symbol ``k`` in lane ``k mod L`` is

.. code-block:: text

   y[k] = sat8(round6(C[mu][0]*x[m-1] + C[mu][1]*x[m] + C[mu][2]*x[m+1] + C[mu][3]*x[m+2]))

with ``m`` and ``mu`` of the symbol's group. The coefficient table ``C`` is the
cubic Lagrange interpolator at ``mu / 32``, scaled by 64 and rounded to nearest
(half up), with the largest coefficient (index 1 for ``mu < 16``, index 2
otherwise) adjusted so that each row sums to 64. The model computes it with
that rule and checks it against this table, which the RTL holds as constants.

.. list-table:: Resampler coefficients ``C[mu][0..3]``
   :header-rows: 1

   * - mu
     - C0
     - C1
     - C2
     - C3
     - mu
     - C0
     - C1
     - C2
     - C3
   * - 0
     - 0
     - 64
     - 0
     - 0
     - 16
     - -4
     - 36
     - 36
     - -4
   * - 1
     - -1
     - 63
     - 2
     - 0
     - 17
     - -4
     - 34
     - 38
     - -4
   * - 2
     - -1
     - 62
     - 4
     - -1
     - 18
     - -4
     - 31
     - 41
     - -4
   * - 3
     - -2
     - 61
     - 6
     - -1
     - 19
     - -4
     - 29
     - 43
     - -4
   * - 4
     - -2
     - 59
     - 8
     - -1
     - 20
     - -3
     - 27
     - 44
     - -4
   * - 5
     - -3
     - 58
     - 11
     - -2
     - 21
     - -3
     - 24
     - 47
     - -4
   * - 6
     - -3
     - 56
     - 13
     - -2
     - 22
     - -3
     - 22
     - 49
     - -4
   * - 7
     - -3
     - 54
     - 15
     - -2
     - 23
     - -3
     - 20
     - 51
     - -4
   * - 8
     - -3
     - 51
     - 18
     - -2
     - 24
     - -2
     - 18
     - 51
     - -3
   * - 9
     - -4
     - 51
     - 20
     - -3
     - 25
     - -2
     - 15
     - 54
     - -3
   * - 10
     - -4
     - 49
     - 22
     - -3
     - 26
     - -2
     - 13
     - 56
     - -3
   * - 11
     - -4
     - 47
     - 24
     - -3
     - 27
     - -2
     - 11
     - 58
     - -3
   * - 12
     - -4
     - 44
     - 27
     - -3
     - 28
     - -1
     - 8
     - 59
     - -2
   * - 13
     - -4
     - 43
     - 29
     - -4
     - 29
     - -1
     - 6
     - 61
     - -2
   * - 14
     - -4
     - 41
     - 31
     - -4
     - 30
     - -1
     - 4
     - 62
     - -1
   * - 15
     - -4
     - 38
     - 34
     - -4
     - 31
     - 0
     - 2
     - 63
     - -1

Reference CTLE
--------------

The CTLE uses entry ``n = CTLE_SELECT`` of the 16-entry peaking table, whose
four taps ``H0`` to ``H3`` are 8-bit signed with unity at 64:

.. code-block:: text

   z[k] = sat8(round6(H0*y[k] + H1*y[k-1] + H2*y[k-2] + H3*y[k-3]))

The CTLE is causal. At the start of a record ``y[k] = 0`` for ``k < 0``.

FFE
---

The FFE has ten taps ``w[0]`` to ``w[9]``. Taps 0 to 2 are pre-cursors, tap 3
is the main cursor and taps 4 to 9 are post-cursors:

.. code-block:: text

   v[k] = sat8(round6(sum over i = 0..9 of w[i] * z[k + 3 - i]))

``z[k] = 0`` for ``k < 0``. The pre-cursors of the last three lanes of a group
reach into the next group, which is why the FFE waits one group for the CTLE
output of the next group. For the last group of a record the next group is a
drain group.

The taps that the FFE applies to group ``g`` are the top bytes ``S[i][15:8]``
of the LMS state after the LMS has processed group ``g - 7``. For ``g < 7``
they are the taps loaded at the start of the record.

LMS adaptation
--------------

The LMS state is ten 16-bit signed words ``S[0..9]``. At the start of a record
``S[i] = FFE_TAP[i] * 256``.

After the decisions of group ``h`` are known, the LMS processes group ``h``:

* If an apply with ``LOAD_TAPS`` takes effect at group ``h``, then
  ``S[i] = FFE_TAP[i] * 256`` with the tap values that the apply loaded.
* Otherwise, if ``LMS.FREEZE`` is 0 in the settings of group ``h``,

  .. code-block:: text

     D[i] = sum over the lanes k of group h of sgn(err[k]) * sgn(z[k + 3 - i])
     S[i] = sat16(S[i] - D[i] * 2^MU)

  where ``MU`` is ``LMS.MU`` and ``sat16`` saturates to -32768..32767.
* Otherwise the state is unchanged.

All lanes of the group count, including lanes without a symbol in the last
group, because the state is not used after the record ends.

The error of symbol ``k`` is

.. code-block:: text

   u[k]   = v[k] - b * lvl(a[k-1])
   err[k] = u[k] - A * lvl(a[k])

where ``b`` is the DFE tap and ``A`` is ``LMS.AMPLITUDE``, the target level
spacing. ``u`` and ``err`` are exact (no rounding or saturation).

Because the LMS state is updated at group ``h`` and used by the FFE at group
``h + 7``, a freeze keeps the adapted taps. Only a record start or an apply
with ``LOAD_TAPS`` loads the tap registers into the state.

DFE
---

The DFE has one tap ``b`` (``DFE_TAP``, 8-bit signed) and three thresholds
``T0``, ``T1`` and ``T2`` (8-bit signed). The decision of symbol ``k`` is the
number of thresholds that ``u[k]`` reaches:

.. code-block:: text

   a[k] = [u[k] >= T0] + [u[k] >= T1] + [u[k] >= T2]

Because ``u[k]`` depends on the previous decision, the hardware computes the
decision for all four possible values of ``a[k-1]`` (the speculative
candidates), and the previous decision selects one. The chain runs through all
lanes of a group in one cycle, from the last decision of the previous group.
At the start of a record ``a[-1] = 0``.

The equalized sample of symbol ``k`` is ``q[k] = sat8(u[k])``.

Timing detector and loop
------------------------

The Mueller-Muller detector works on the CTLE output, delayed to line up with
the decisions, so that FFE adaptation can neither move nor remove its lock
point while the decisions are right:

.. code-block:: text

   e[k] = z[k] * lvl(a[k-1]) - z[k-1] * lvl(a[k])

``e[k]`` lies within -768..768. The loop error of group ``g`` is the sum over
all ``L`` lanes, ``err_sum(g) = e[Lg] + ... + e[Lg + L - 1]``.

The loop filter and the phase accumulator process group ``h`` as follows,
with ``KP``, ``KI``, ``KP_EN`` and ``KI_EN`` from ``LOOP`` in the settings of
group ``h``. All values are exact integers.

.. code-block:: text

   prop  = KP_EN ? err_sum(h) * 2^KP : 0
   freq  = KI_EN ? sat24(freq + err_sum(h) * 2^KI) : freq
   delta = clamp(prop + freq, -(2^24 - 1), 2^24 - 1)
   total = phase + delta
   carry = floor(total / 2^24)           (one of -1, 0, +1)
   phase = total - carry * 2^24

``freq`` is 24-bit signed and ``sat24`` saturates it to -2^23..2^23-1. The
registers start each record at ``freq = FREQ_INIT`` and
``phase = PHASE_INIT``.

The loop delay is 12 groups. Group ``g`` uses the phase after the update of
group ``g - 12``:

.. code-block:: text

   phi(g) = PHASE_INIT                          for g <= 11
   phi(g) = phase after processing group g - 12  for g >= 12
   P(g)   = P(g-1) + 2L + 2 * carry(g - 12)     for g >= 1

with ``carry(h) = 0`` for ``h < 0``. Drain groups are not processed by the
loop.

A positive ``e`` means the symbols were sampled early. For a symmetric pulse
``p``, ``E[e] = p(T + tau) - p(tau - T)``, which is negative when the sampling
instant ``tau`` is late. The loop therefore adds ``prop`` to the phase.

The detector is decision-directed, so the loop locks only while most
decisions are right. Software starts it with ``PHASE_INIT`` within about a
quarter UI of the eye centre and a CTLE entry that leaves a small first
post-cursor in ``z``. From other starts lock is not guaranteed.

Timing error in 1/256 UI
------------------------

The detector output is in amplitude units and depends on the pulse slope and
on the pair of levels. The reported timing error converts it with a weight
per symbol pair, outside the CDR loop:

.. code-block:: text

   te[k] = sat8(floor((e[k] * W[4*a[k-1] + a[k]] + 128) / 256))

``W`` is the 16-entry table ``TE_WEIGHT`` of 12-bit unsigned weights, a gain
of 0 to 16 in steps of 1/256. Software sets each weight to 256 times the
inverse of the detector's slope for that pair, in 1/256 UI per unit of ``e``,
which it measures on the channel (for example from a capture with a known
phase offset). The pairs between neighbouring middle levels have the smallest
slope and need gains of about 3 to 9 on a typical channel, which is why the
weights have 12 bits. Pairs without a transition have weight 0 after reset, so
they report 0.

Note that the detector sees the residual ISI of the CTLE output, which those
large gains amplify. On the reference channel of the workload, about half of
the symbols of the pairs that end on a middle level report a saturated error
of +127 or -128 (0.5 UI), 21% of all symbols. Their sums in the averager are
clipped in the same way, so per-position means of those pairs read short.
In release 1.0 software cannot tell how many of the summed errors were
clipped. Release 1.1 counts them in ``TE_CLIPPED`` (see Averager), and the
ratio ``TE_CLIPPED / AVG_COUNT`` (0.21 in the workload) tells software how far
the means can be trusted when it sets ``TE_WEIGHT`` and the CTLE entry.

Output
------

Each group with at least one symbol leaves on the east port as one beat:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - decision of lane j
     - ``m_axis_tdata[2j+1:2j]``
     - ``a[k]``
   * - timing error of lane j
     - ``m_axis_tdata[16+8j+7:16+8j]``
     - ``te[k]``
   * - lane mask
     - ``m_axis_tuser[j]``
     - 1 when lane j holds a symbol
   * - last group
     - ``m_axis_tlast``
     - 1 on the last group of the record

Lanes without a symbol, and lanes ``j >= L``, carry zeros. The output register
takes a group at the same advance edge at which the phase register takes the
update of that group (stage P11). The CDR loop latency can therefore be
measured at the ports.

Averager
--------

The averager sums, for each pattern position, the timing error ``te`` and the
equalized sample ``q`` of the symbols at that position. The pattern length
``N`` is 32 to 8,191 symbols and the repetition count ``R`` is 1 to 256, both
from ``PATTERN``.

Writing 1 to ``CONTROL.ARM`` arms the averager. At the start of the next
record it takes ``N`` and ``R`` from ``PATTERN`` and accumulates symbols
``k = 0`` to ``R*N - 1`` of that record at position ``p = k mod N``:

.. code-block:: text

   TE_SUM[p] = TE_SUM[p] + te[k]      (16-bit, wraps)
   Q_SUM[p]  = Q_SUM[p]  + q[k]       (16-bit, wraps)

In the first repetition (``k < N``) the sums are written without being read,
so they start from ``te`` and ``q``. Each sum adds at most ``R <= 256`` values
of 8 bits, and therefore stays within 16 bits (``256 * -128 = -32768``).

The sums of 8 consecutive positions form one 256-bit word. Word ``w`` holds
positions ``8w`` to ``8w + 7``, position ``8w + f`` in bits
``[32f+31:32f]`` as ``{Q_SUM, TE_SUM}``. Word ``w`` is stored in macro
``w mod 4`` at address ``floor(w / 4)``, so 1,024 words hold 8,192 positions.
In the first repetition the fields of the last word beyond position ``N - 1``
are written as 0.

Accumulation ends after symbol ``R*N - 1``, or at the end of the record if that
comes first. The averager then writes every word it still holds, sets
``STATUS.DONE`` and reports the number of symbols it has taken in
``AVG_COUNT``. Positions that the first repetition never reached are not
written, and their contents are not defined.

In release 1.1 the averager also counts, in ``TE_CLIPPED``, the symbols it
takes whose ``te`` is +127 or -128. It counts exactly the symbols that
``AVG_COUNT`` counts, so the lanes without a symbol in the last group of a
record and the lanes past position ``N - 1`` in the last repetition are left
out of both. A record that ends before symbol ``R*N - 1`` is counted up to
its last symbol. Release 1.0 has no such count.

Each count starts from 0 at ``CONTROL.ARM`` and after a core reset, grows
while the averager accumulates, and is final when ``STATUS.DONE`` is set. The
largest count, 256 x 8,191 = 2,096,896, fits in 22 bits.

The symbol in each lane is filed by its pattern position, which splits a group
that crosses the end of the pattern correctly. A group can close two words in
one cycle. The two words are adjacent and lie in different macros, except that
word ``N_w - 1`` and word 0 (``N_w`` words in the pattern) can both fall on
macro 0 in consecutive cycles. Each macro has a read-modify-write unit behind a
queue of two words. The unit reads a word in one cycle and writes the sum in
the next, which lets it take one word every two cycles. The words of a macro
pass its queue in order, and the same word comes back only after four cycles,
with at least three other words in between (``N >= 32``). A read therefore cannot find the write of the same
word still pending, and no forwarding path is needed. The averager does not
stall the datapath at any pattern length.

The sums are read over APB while the averager is neither armed nor
accumulating. A read at another time returns an error response.

Settings and apply
------------------

Settings are written over APB into registers in ``core_clk``. The datapath
does not read these registers directly. It uses a copy that loads at a
defined group. A run with random input bubbles and output backpressure then
gives results bit-identical to those of a run without them. The copy loads in
three cases:

* At the start of each record all settings load, including the FFE taps
  into the LMS state. In hardware the datapath copies follow the registers
  while no record is in the pipeline, and stop following when group 0 enters
  P1.
* An apply command (``APPLY``) loads all settings at group ``G`` of a record.
  The FFE taps are loaded into the LMS state only when ``LOAD_TAPS`` is set.
  The apply waits until a group numbered ``G`` starts, in the current record
  or a later one.
* An apply with ``IMMEDIATE`` set loads at the next group that starts. That
  group is not defined.

``GROUP`` must be 12 or more, because the settings of the record start are
still on their way through the twelve stages until group 12 starts. Only one
apply can be on its way at a time, and the registers refuse a second one until
the group that carries the first has entered P11.

An apply that loads at group ``G`` changes the settings of group ``G`` and of
all later groups, in all units. The values are those that the registers hold
when group ``G`` starts, not when the command was written. The settings that
load this way are ``CTLE_SELECT``, the CTLE table, ``DFE_TAP``, ``THRESHOLDS``,
``LMS``, ``LOOP``, ``TE_WEIGHT`` and, with ``LOAD_TAPS``, the FFE taps.
``PATTERN`` is taken by the averager when it starts, and ``PHASE_INIT`` and
``FREQ_INIT`` at the start of a record.

Pipeline
--------

The datapath from the window to the phase accumulator is a stall pipeline. All
its registers advance together on one enable, ``advance``, which is high when
the window holds the next group's samples (or the record is draining) and the
output buffer has room for one more group. Nothing in the loop moves without
``advance``, and the delays below therefore count groups, not cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register loaded when a group enters the stage
   * - P1
     - selected samples, coefficients of ``mu`` and their Booth digits
   * - P2
     - resampler partial products reduced to carry-save form
   * - P3
     - resampler output ``y``
   * - P4
     - CTLE output ``z``
   * - P4A
     - ``z`` of the previous group (FFE look-ahead)
   * - P5
     - FFE partial products reduced to carry-save form
   * - P6
     - FFE output ``v``
   * - P7
     - candidate decisions for the four values of ``a[k-1]``
   * - P8
     - decisions ``a``
   * - P9
     - detector outputs ``e``, loop error, equalized samples ``q``, LMS error signs
   * - P10
     - proportional and integral terms, timing error products ``e * W`` in carry-save form, LMS state
   * - P11
     - phase accumulator and window pointer, output register with the converted timing errors ``te``

The FFE of group ``g`` is computed while group ``g`` moves from P4A to P5, when
group ``g + 1`` is in P4. The group that enters P11 at an edge entered P1
eleven edges earlier, and the group after the one entering P1 at that edge
uses the new phase, which gives the loop delay of 12 groups. The LMS state
loaded at the edge when group ``h`` enters P10 is Booth-recoded when ``h``
enters P11, and the FFE uses it for the group entering P5 one edge later,
which is group ``h + 7``.

CDR loop latency
----------------

The loop latency is counted from the edge at which a beat is accepted to the
edge at which the phase register holds the first update caused by the latest
of its samples. It must not exceed 16 cycles. The bound applies to every beat
of a record while ``s_axis`` runs at full rate and ``m_axis_tready`` is high,
except a first beat held during the drain of the record before.

Take beat ``A``, accepted at edge 0, and its last sample ``16A + 15``. The
first symbol that uses this sample, say symbol ``j``, is the first with
``m + 2 >= 16A + 15``. Its CTLE output enters the FFE of symbol ``j - 3``
through the pre-cursor tap ``w[0]``, and the decision of ``j - 3`` enters the
loop error of its group, ``gA``. At eight lanes, ``gA`` needs samples up to at
most the end of beat ``A + 1``:

* If ``j`` is lane 3 or higher, ``gA`` is the group of ``j``. Its lane 3
  sample index is at most ``16A + 16``, so ``P(gA) <= 16A + 10`` and the group
  needs samples up to ``P(gA) + 17 <= 16A + 27``.
* If ``j`` is lane 0, 1 or 2, ``gA`` is the group before it. The group of
  ``j`` starts at ``P <= 16A + 16`` and ``gA`` at least 14 samples earlier,
  so ``gA`` needs samples up to ``16A + 19``.

Either way ``gA`` needs samples up to at most the end of beat ``A + 1``.

The stall pipeline moves a group on only when another enters P1, so ``gA``
enters P11, where the phase register takes its update, at the edge at which
group ``gA + 11`` enters P1. The latency of beat ``A`` is therefore the time
that the window needs to start the eleven groups after ``gA``. Each group
takes 14, 16 or 18 samples while the input brings 16 per cycle, and two kinds
of bubble delay the groups:

* After steps of 18 the window runs short and waits for input. With steps of
  18 only, group ``gA + 11`` needs samples up to ``16A + 10 + 11 * 18 + 18 =
  16A + 226``, which beat ``A + 14`` brings at edge 14, so the group enters P1
  at edge 15.
* After steps of 14 the window fills and the input waits. An input bubble
  after beat ``A`` delays every later beat, and with it every group that
  needs one of them.

The window judges the room for a beat together with the group that advances
at the same edge. Whether one does is known a cycle ahead, because
``window_ready`` and the output room are both registered. With a group, a
beat is taken when the oldest beat can leave after that group's smallest
step of 14 samples and the next group then starts in the oldest beat, not in
the tail. Without a group, a beat is taken when the next group already starts
past the oldest beat. Releases 1.0 to 1.2 take beats by the second rule
alone, which leaves a pointer range of one beat in which both a beat can be
taken and a group can start. A step of 14 at its bottom then stalls the input,
a step of 18 soon after runs the window short, and the two bubbles together
reach 19 cycles at eight lanes.

The window's control has about 30 reachable states at six to eight lanes,
few enough to search. Over every state, every sequence of carries and every
phase offset that a phase step below one UI allows, the worst beat waits 15
cycles at six, seven and eight lanes, against the bound of 16. The search
(``make latency-bound``) first simulates the RTL window with random carries
and compares its state with the searched control in every cycle.

The testbench measures the figure at the ports. The model reports ``gA`` for
each beat of the workload and of a latency case whose phase starts near its
wrap with the loop on, and the bench takes the edge at which group ``gA``
appears on ``m_axis`` (with ``m_axis_tready`` held high) minus the edge at
which beat ``A`` was accepted, as the output register and the phase register
load at the same edge.

Throughput
----------

At eight lanes one group is taken from each beat at the nominal rate. With a
frequency offset of ``f`` ppm between the capture and the symbol rate, groups
consume ``16 (1 + f / 10^6)`` samples on average, and the block delivers about
``8 / (1 + f/10^6)`` symbols per cycle at full input rate. ``s_axis_tready`` is
registered and predicts the room in the window for the next cycle, to avoid
halving the rate of a full-rate input. The pipeline fill of 12 cycles and the
drain cost a record of ``n`` groups about ``12 / n`` of its rate. The bound of
7.8 symbols per cycle therefore holds for records of more than about 600 groups
at offsets up to 1,000 ppm. At ``L`` lanes one group of ``L`` symbols is taken
per cycle, and the bound becomes ``7.8 L / 8`` (5.85 at six lanes).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - core_clk
     - ``core_clk``
     - 1.0 ns
     - named ``shift_clk``, 10 ns
   * - pclk
     - ``pclk``
     - 10 ns, asynchronous to core_clk
     - 10 ns

Each domain has an active-low reset (``core_rst_n`` and ``presetn``). The
reset port is asynchronous. It passes a two-stage synchronizer in its domain
and then acts as a synchronous reset for all registers of that domain. A reset
must be held low for at least four cycles of its clock, with the clock
running. Each clock-gate enable is its function enable OR the synchronized
reset, and registers behind a closed gate are therefore reset too.

The APB bridge is the only logic on ``pclk``. All setting and status
registers are on ``core_clk``. An access crosses by a request toggle and an
acknowledge toggle, each through a two-stage synchronizer, with address and
data held stable until acknowledged.

A core reset notice crosses from the core to the bridge by a four-phase
handshake. The core reset sets the notice, and the notice is held until the
bridge has seen it and answered. While the bridge sees the notice, it ends
each access at once with an error response and ignores the acknowledge
toggle. This covers core resets shorter than a ``pclk`` period. After either
reset each side takes the synchronized toggle of the other side as already
seen, and no access is replayed or invented. The EJA interface document gives
the outcome of each access around a reset.

While ``core_clk`` is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
low, the record in progress is abandoned, and the next beat after the reset
starts a new record. While ``pclk`` is in reset the core keeps running.

At power-up both resets must be asserted together, and ``core_rst_n`` must stay
low until ``presetn`` has been low for four ``pclk`` cycles. The core ends its
reset notice when the bridge answers, and until the bridge has been reset once,
that answer comes from an unreset flop. A core reset that ended earlier could
read a power-up value as an answer and take a random request toggle as seen.
Once both sides have left their first reset, either reset may be used alone
with the four-cycle minimum above. The four-state simulation of the final
netlist follows this sequence, and fails with a four-cycle core reset at
power-up.

Modes and scan
--------------

In mode ``func`` the scan enable ``scan_en`` is 0. In mode ``shift`` the
tester drives ``core_clk`` and ``pclk`` at 100 MHz, ``scan_en`` is 1 and all
clock gates are open through their test enables.

Scan is full, with 16 chains. Chains 0 to 14 hold the ``core_clk`` registers,
balanced within 5%, and chain 15 holds the ``pclk`` registers. No chain mixes
clocks. Flops are swapped to scan flops and stitched by location after
placement. The flops behind one clock gate pass through a chain together, in
compact groups of at most 16, so that chain neighbours mostly share a leaf
clock and their shift paths need no hold buffer. No chain ends on the first
stage of a synchronizer. The scan ports stand in the RTL with ``scan_out``
tied low until the flow stitches the chains.

Memories
--------

The averager uses four single-port ``fakeram7_256x256`` macros (256 words of
256 bits, 33.25 um by 84 um, pins on one edge on M4, one-cycle read). All
four macros are instantiated through one wrapper. The macros are clocked about
50 ps ahead of the registers in their channel. A flop has about 30 ps of
clock-to-output at the fast corner, which is short of the 50 ps hold of the
macro (55 ps with derate), and a balanced clock would need four or five hold
buffers on each of the 1,064 macro inputs. The early clock takes 50 ps from the
setup of every path into the macros (design review, I1).

Coefficients, the CTLE table and the LMS state are flip-flops.

Physical design
---------------

The block is hardened flat with the flow in ``flow/`` and the settings in
``flow/config.mk``. Measured figures are in the run records under ``runs/``.

LVT is the main flavour. At most 35% of the cells may be SLVT
(``SLVT_MAX_PCT``), which keeps the leakage of the four copies on the ASIC
within its budget, and the floorplan check holds the routed design to it.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the design review table lists it.

The outline follows from the synthesized area at the freeze. Synthesis gives
22,219.4 um2, of which 11,172.0 um2 are the four macros and 11,047.4 um2 are
standard cells. At 54% starting utilization the core needs 41,147 um2, and an
aspect of 1.6:1 gives 256.6 um by 160.4 um. On the site grid (0.054 um) and
the row grid (0.27 um) the core is 256.554 um by 160.38 um, which is 54.0%
and 1.600:1. With a margin of 2.16 um on each side the die is 260.874 um by
164.70 um, and ``die_area_um2`` is 42,966. Scan flops and taps add about 2% to
the utilization at the floorplan, and repair buffers a little more. The
floorplan check therefore holds the placed design between 54% and 60%.

Floorplan
~~~~~~~~~

The four macros stand in one row on the north edge, flush with the north and
east core edges, in bank order from west to east. Banks 0 and 1 face each
other across a 20 um channel, as do banks 2 and 3, and banks 1 and 2 stand
back to back. The fakeram pins are on the macro's west edge, so banks 0 and 2
are mirrored (MY) to face their channel. Each channel holds the
read-modify-write unit of its two macros. Each macro has a placement
keep-out of 1.08 um. Taps are placed every 25 um in each row, beside the
macros too.

Sample inputs are on the west edge from sample 0 at the south end, results
on the east edge below the macro row, and APB, scan, clocks and resets on the
south edge with ``core_clk`` near its middle. Signal pins are on M4 (west and
east) and M5 (south).

Power grid
~~~~~~~~~~

M1 and M2 carry the cell rails. M5 (5.4 um pitch), M6 (10.8 um) and M7
(21.6 um) straps join them to M8 and M9 meshes at a 21.6 um pitch, and the
block's supply pins are its M9 straps. Each macro's M4 supply bars are picked
up by M5 straps at a 2.16 um pitch. The vias between M6 and M7 and between M8
and M9 use a cut pitch that keeps the deck's via spacing.

Clock tree
~~~~~~~~~~

Each group of registers that shares an enable has one clock gate in the RTL. A
gate that serves registers spread over a large area would sit near the root,
about 200 ps ahead of its registers, and its enable would lose that much of
the cycle. Before the tree is built the flow therefore splits each gate into
copies that serve at most 32 registers each, placed at the middle of their
group. The copies share the gate's clock, enable and test enable. A group is
halved along its longer side at the widest gap between neighbouring
registers within 40 to 60% of the group. A cut at the median kept two of the
timing loop's phase registers with the resampler's registers 100 um away,
and the leaf net to one of them missed the clock slew limit at TT
(``reports/3_clock_leaves.txt`` lists the registers farthest from their clock
driver).

The tree is built from LVT buffers (BUFx4 to BUFx16f) with clock wires from M4
up and estimated on M5. The macros are left out while the tree is built. Each
macro is then hung, directly or through a separate buffer, on the ungated clock
net near its clock pin that puts it about 50 ps ahead of the registers that
drive its inputs. The tree builder can leave a lone register on a trunk net,
beside the buffers of the next level and far from the driver of the net, where
the register sees the slew of the trunk. Each such register gets a separate
buffer midway between the driver and the register
(``reports/3_trunk_registers.txt``).

The port delays count from the register nearest the mean clock arrival. That
register shares only the first few buffers of the tree with a port register,
and the 5% derates on the two clock paths take about 18 ps of input hold at the
fast corner. The flow therefore finds the clock gate or register above each
port register (the west input registers, the east output registers and the two
ready registers). One that the builder left later than 10 ps ahead of the mean
(``PORT_CLOCK_LEAD_PS``) is hung on an earlier ungated net, directly or through
a separate buffer, after the best candidates have been tried on the real tree
(``reports/3_port_clock.txt``).

The port delays are then set again on the built tree, so that each budget
counts from the mean clock arrival at the registers, and setup is repaired at
the slow corner. After global routing, slew is repaired with a margin of 20%
(``SLEW_MARGIN_PCT``) because the extracted wires come out slower than the
global-route estimate. Hold is repaired at the fast corner with a margin of
14 ps (``HOLD_MARGIN_PS``), or 24 ps on the sample inputs
(``INPUT_HOLD_MARGIN_PS``). The hold repair works on placement parasitics,
which rated one write-phase path 41 ps better in setup than global route did.
A hold buffer therefore goes only where its path keeps 40 ps of setup slack
(``HOLD_SETUP_MARGIN_PS``), and the ECO repairs the rest on the extracted
layout.

The global-route estimate takes 0.183 fF/um on M5 and 0.249 fF/um on M6, the
90th percentile of the long nets of run clean-1. Long wires in
packed bundles there extract well above the platform average because of
coupling, and with the average the read-out of the averager came out 103 ps
better than routed. Electrical repair at placement and in the tree stage also
splits each data net of more than 24 loads (``MAX_FANOUT``). Without that cap,
the write-phase mask of a bank over its 256 read-data bits was served by
buffers of about 70 loads strung along the pin edge of the macro. After
routing, their far loads were 20 ps over the slew limit at the fast corner.
The cap is left out of global route, because when it was first applied there
it split 68 nets on critical paths and cost 113 ps of setup.

Routing
~~~~~~~

Signals use M2 to M7, with pin access on M1, and clocks M4 to M7. M8 and M9
carry only the power meshes. After detailed routing each row is filled with
plain filler cells and the taps are kept.

ECO and hand-off views
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco.tcl``) times the routed database on extracted
parasitics at the slow and fast corners and repairs what remains, first by
flavour swaps. The driver of a net over its slew limit and the cells of a
failing setup path take a faster flavour. The cells of a failing hold path
take a slower one where their setup slack is at least ``HOLD_SWAP_SETUP_PS``.
A flip-flop changes flavour only as the driver of a net over its slew limit,
and only where the paths that it launches keep ``FLOP_SWAP_HOLD_PS`` of hold
slack. Clock gates and clock-tree cells keep their flavour. Because the
flavours of a cell share their pins, the wires stay as they are.

What the swaps leave is repaired by buffers. An endpoint still under
``ECO_HOLD_MARGIN_PS`` of hold slack gets buffers (``ECO_HOLD_BUFFER``) in
front of its pin, one at a time, while its setup slack stays above
``HOLD_SWAP_SETUP_PS``. A net whose loads are still over their slew limit has
its loads sorted along the longer side of their bounding box and split into
groups of at most ``MAX_FANOUT``, each behind a buffer (``ECO_SLEW_BUFFER``)
at the group's centre. The swaps and buffers are listed in
``reports/5_eco_swaps.txt`` and ``reports/5_eco_buffers.txt`` and applied to
the routed database as the router wrote it (``flow/eco_apply.tcl``), since
extraction drops the router's patches from the session's database. The new
cells are legalized with all other cells locked. The nets on them lose their
wires and get guides from an incremental global route.

When it is run on the whole database for a few nets, the detailed router
still loads and checks all regions in its incremental passes, which needed
more than 14 GB here. ``flow/eco_route.py`` therefore holds each routed net as
a special net, whose shapes the router takes as fixed, and routes the nets
without wires. The held nets then get their wires and guides back unchanged.
Nets with a wire on M1 or M2 within ``ECO_CELL_CLEARANCE_UM`` of a new cell
are routed again as well, since a held wire over a new cell can short its
pins. The pin access catalog is cleared before the route, because the
router crashes at its end on new cells beside cells that still have theirs.
The stage stops with an error if the router leaves a violation or a net
without wire.

The router does not apply every spacing rule between a routed net and a
held wire (a corner-spacing conflict on M3 went unseen in run clean-3), so
the route runs in rounds (``flow/eco_rounds.py``). After each round a
session of its own reads the round's database, where all nets are regular
routed nets again, and runs the router's rule checker
(``flow/eco_check.tcl``) on the area of each net that the ECO routed,
widened by ``ECO_CHECK_MARGIN_UM``. The nets of each marker that names a
rerouted net are routed again together in the next round, held neighbours
included. Markers that name no rerouted net come from wires cut at an area's
edge and are listed only. The stage stops with an error if a marker on a
rerouted net is left after ``ECO_CHECK_ROUNDS`` rounds
(``reports/5_eco_check.rpt``). It then extracts the new wires and reports
timing (``reports/5_eco.txt``) and the electrical checks
(``reports/5_eco_electrical.txt``, ``flow/eco_timing.tcl``).

``make views`` writes the hand-off views under ``FLOW_OUT/views``: the GDS
with fill, an abstract LEF, the final netlist with and without taps and fill,
the SDC of each mode, and for each sign-off corner (SS, TT and FF) a SPEF and
a timing model. The SPEF of each corner is extracted with the platform
rules, as in sign-off. Its timing model is written in a session with only the
library and SPEF of that corner, from the functional constraints without the
input driving cell. The EJA integration notes give the figures that the
parent needs.
