EJA interface
=============

The ``eja`` block takes samples on its west edge, sends results on its east
edge, and has its APB register port, scan, clocks and resets on its south
edge. The ports and registers are described below, together with the outcome
of each access that can meet another on one register or resource. The
function behind them is defined in the EJA specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - 
     - datapath clock, 1.0 GHz (``shift_clk`` in mode shift)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - south
     - 
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - south
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - core_clk
     - sixteen samples, sample i in bits ``[8i+7:8i]``, sample 0 earliest
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - core_clk
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - core_clk
     - last beat of a record
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - core_clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 80
     - east
     - core_clk
     - decisions in ``[15:0]``, timing errors in ``[79:16]``
   * - ``m_axis_tuser``
     - out
     - 8
     - east
     - core_clk
     - lane mask
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - core_clk
     - group valid
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - core_clk
     - last group of a record
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - core_clk
     - group taken when high with ``m_axis_tvalid``
   * - ``apb_paddr``
     - in
     - 16
     - south
     - pclk
     - byte address, bits 1:0 must be 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - south
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - pclk
     - error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - south
     - shift_clk
     - scan shift enable, 0 in mode func
   * - ``scan_in``
     - in
     - 16
     - south
     - shift_clk, pclk for chain 15
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - shift_clk, pclk for chain 15
     - chain outputs, low until the chains are stitched

Every output comes from a register. The inputs are registered at the edge too,
with two exceptions. ``m_axis_tready`` steers the load enable of the output
registers in the same cycle, as AXI4-Stream requires, and from release 1.3 it
also reaches the window's ready register through the output room. ``s_axis_tvalid`` and
``s_axis_tlast`` pass about four gates into the window's valid, ready and
record registers, because the registered ``s_axis_tready`` must predict the
window's room for the next cycle from the beat being taken.

Sample input
------------

``s_axis`` follows AXI4-Stream. A beat is taken at a rising edge of
``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle. The
upstream may insert bubbles at any time, and they do not change any result.

After the beat with ``s_axis_tlast``, at most one more beat is taken. It is
held as beat 0 of the next record, and ``s_axis_tready`` stays low until the
current record has drained into the output register. A record starts when its
group 0 enters the pipeline, once the beats that group needs are taken and,
for a held first beat, the record before has drained. Its settings, and the
pattern of an armed averager, are taken at that edge. While the core is in
reset ``s_axis_tready`` is low, and the first beat taken after a core reset is
beat 0 of a new record.

Result output
-------------

``m_axis`` follows AXI4-Stream. Once ``m_axis_tvalid`` is high, the beat is
held until ``m_axis_tready`` is high at a rising edge. Groups leave in order,
each exactly once. Backpressure does not change any result. While the core is
in reset ``m_axis_tvalid`` is low and a group not yet taken is lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``m_axis_tdata[2j+1:2j]``, j = 0..7
     - decision of lane j, the PAM4 level index 0..3
   * - ``m_axis_tdata[16+8j+7:16+8j]``, j = 0..7
     - timing error of lane j, 8-bit signed in 1/256 UI
   * - ``m_axis_tuser[j]``
     - 1 when lane j holds a symbol
   * - ``m_axis_tlast``
     - 1 on the last group of the record

APB access
----------

The register port is APB3 on ``pclk``. The bridge inserts wait states
(``apb_pready`` low) while an access crosses to ``core_clk`` and back, about
four ``pclk`` cycles. ``apb_prdata`` is 0 for writes and for any access that
ends with an error, and ``apb_pslverr`` is low whenever ``apb_pready`` is low.
A read of the write-only ``CONTROL`` returns 0 without an error. An access
ends with ``apb_pslverr`` high, and has no effect, in these cases:

* ``apb_paddr[1:0]`` is not 0, or the address is not in the map below.
* A write to a read-only register or to the sums.
* A write of ``PATTERN`` with a length outside 32 to 8,191 (the register keeps
  its value).
* A write of ``APPLY`` while an earlier apply is pending or still on its way
  through the pipeline (``STATUS.APPLY_BUSY``).
* A write of ``APPLY`` with ``IMMEDIATE`` 0 and ``GROUP`` below 12. The first
  twelve groups of a record are still carrying the settings of the record
  start through the pipeline.
* A write of ``CONTROL.ARM`` while the averager is armed or accumulating.
* A read of the sums while the averager is armed or accumulating.
* Any access while the core is in reset, as seen by the bridge (see Resets).

Register map
------------

Addresses are byte addresses. Reset values apply after a core reset. Fields
not listed read 0 and ignore writes. Release 1.1 differs from release 1.0 only
in the value of ``ID`` and in the register ``TE_CLIPPED``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - identification of the release
     - 0x454A4101 in release 1.0, 0x454A4102 in release 1.1
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] ``ARMED``, [1] ``ACCUMULATING``, [2] ``DONE``, [3] ``APPLY_BUSY``, [4] ``RECORD_ACTIVE``
     - 0
   * - 0x0008
     - ``CONTROL``
     - WO
     - [0] ``ARM``: write 1 to arm the averager (clears ``DONE``, ``AVG_COUNT`` and ``TE_CLIPPED``). A write with ``ARM`` 0 has no effect and no error response.
     - 0
   * - 0x000C
     - ``APPLY``
     - RW
     - [19:0] ``GROUP``, [29] ``LOAD_TAPS``, [30] ``IMMEDIATE``. A write issues the command.
     - 0
   * - 0x0010
     - ``AVG_COUNT``
     - RO
     - [21:0] symbols taken by the last accumulation
     - 0
   * - 0x0014
     - ``TE_CLIPPED``
     - RO
     - [21:0] symbols taken by the last accumulation whose timing error is +127 or -128. Release 1.1 only. In release 1.0 the address gives an error response.
     - 0
   * - 0x0020
     - ``PATTERN``
     - RW
     - [12:0] ``LENGTH`` (32 to 8,191), [23:16] ``REPEATS`` (repetitions minus 1)
     - 0x00001FFF
   * - 0x0024
     - ``PHASE_INIT``
     - RW
     - [23:0] phase at record start, units of 2^-24 UI
     - 0
   * - 0x0028
     - ``FREQ_INIT``
     - RW
     - [23:0] loop integrator at record start, signed
     - 0
   * - 0x002C
     - ``LOOP``
     - RW
     - [3:0] ``KP``, [7:4] ``KI``, [8] ``KP_EN``, [9] ``KI_EN``
     - 0
   * - 0x0030
     - ``DFE_TAP``
     - RW
     - [7:0] DFE tap ``b``, signed
     - 0
   * - 0x0034
     - ``THRESHOLDS``
     - RW
     - [7:0] ``T0``, [15:8] ``T1``, [23:16] ``T2``, signed
     - 0x004000C0
   * - 0x0038
     - ``LMS``
     - RW
     - [7:0] ``AMPLITUDE`` (unsigned), [10:8] ``MU``, [16] ``FREEZE``
     - 0x00010020
   * - 0x003C
     - ``CTLE_SELECT``
     - RW
     - [3:0] active CTLE table entry
     - 0
   * - 0x0040 + 4i, i = 0..9
     - ``FFE_TAP[i]``
     - RW
     - [7:0] FFE tap ``w[i]``, signed (tap 3 is the main cursor)
     - 64 for i = 3, else 0
   * - 0x0080 + 4j, j = 0..7
     - ``TE_WEIGHT[j]``
     - RW
     - [11:0] weight ``W[2j]``, [27:16] weight ``W[2j+1]``, unsigned. Weight ``W[4p + c]`` belongs to the pair ``a[k-1] = p``, ``a[k] = c``.
     - 0x100 for every pair with ``p`` not equal to ``c``, 0 for the four pairs with ``p = c``
   * - 0x00C0 + 4i, i = 0..9
     - ``LMS_STATE[i]``
     - RO
     - [15:0] LMS state ``S[i]``, signed, sampled when read
     - 0
   * - 0x0100 + 4n, n = 0..15
     - ``CTLE_TABLE[n]``
     - RW
     - [7:0] ``H0``, [15:8] ``H1``, [23:16] ``H2``, [31:24] ``H3``, signed
     - 0x00000040
   * - 0x8000 + 4p, p = 0..8191
     - ``SUMS[p]``
     - RO
     - [15:0] ``TE_SUM[p]``, [31:16] ``Q_SUM[p]``
     - not reset

``RECORD_ACTIVE`` is high from the first beat of a record until its last group
has entered the output register. ``APPLY_BUSY`` is high from an ``APPLY`` write
until the group at which it loads has entered stage P11. ``ARMED`` is high from
``CONTROL.ARM`` until group 0 of the next record reaches the averager, and
``ACCUMULATING`` from then until it has written its last word.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of a setting (CTLE, FFE tap, DFE, ``LMS``, ``LOOP``, ``TE_WEIGHT``) during a record
     - The register changes at once and reads back the new value. The datapath keeps its settings until the next record start or apply.
   * - Write of ``FFE_TAP[i]`` while the LMS adapts
     - No conflict. The LMS state is separate and loads the taps only at a record start or an apply with ``LOAD_TAPS``.
   * - ``APPLY`` during a record, ``GROUP`` ahead of the current group
     - Loads at that group of this record.
   * - ``APPLY`` during a record, ``GROUP`` already passed
     - Waits for that group of the next record. A record start loads every setting anyway, so the apply repeats the same values unless the registers changed in between.
   * - ``APPLY`` while ``APPLY_BUSY``
     - Error response, no effect.
   * - ``APPLY`` with ``GROUP`` below 12 and ``IMMEDIATE`` 0
     - Error response, no effect.
   * - Write of a setting in the cycle in which a record starts
     - The order is free. The new value may or may not be part of the settings of the record.
   * - ``CONTROL.ARM`` after a record has started
     - The averager starts at the next record start.
   * - ``CONTROL.ARM`` in the cycle in which a record starts
     - The order is free. The averager starts at this record or at the next one. Software arms it before it sends the record.
   * - ``CONTROL.ARM`` while ``ARMED`` or ``ACCUMULATING``
     - Error response, no effect.
   * - ``SUMS`` read while ``ARMED`` or ``ACCUMULATING``
     - Error response, read data 0.
   * - ``PATTERN`` write with ``LENGTH`` below 32 or above 8,191
     - Error response, register unchanged.
   * - ``PATTERN`` write while ``ACCUMULATING``
     - The register changes, and the running accumulation keeps the values it started with.
   * - ``LMS_STATE`` read during a record
     - Returns the state at some group near the read. After the record has drained it returns the final state.
   * - ``AVG_COUNT`` or ``TE_CLIPPED`` read while ``ACCUMULATING``
     - Returns the count so far. Neither count falls before the next ``CONTROL.ARM``, and ``TE_CLIPPED`` never exceeds an ``AVG_COUNT`` read made at the same time or later.
   * - ``AVG_COUNT`` or ``TE_CLIPPED`` read in the access right after a ``STATUS`` read with ``DONE`` set
     - Returns the final count, which holds until the next ``CONTROL.ARM``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Power-up
     - Both resets low together, and ``core_rst_n`` low until ``presetn`` has been low for four ``pclk`` cycles. Before its first reset the bridge's answer to the core reset notice is unknown, so a shorter core reset at power-up is not allowed.
   * - ``core_rst_n`` low
     - Every ``core_clk`` register takes its reset value within three cycles. The record in progress is lost and ``s_axis_tready`` and ``m_axis_tvalid`` are low. An accumulation in progress stops, and ``AVG_COUNT`` and ``TE_CLIPPED`` read 0. The macros keep their contents.
   * - APB access while the core is in reset
     - Completes at once (one wait state at most) with an error response and no effect.
   * - APB access pending when ``core_rst_n`` falls
     - Completes with an error response. An access that the core answered before its reset took effect (within three ``core_clk`` cycles of the fall) may complete normally instead. A write that had already reached the core is undone by the reset.
   * - APB access in the first ``pclk`` cycle after ``core_rst_n`` rises
     - Error response, no effect. The bridge still holds the core reset notice until its handshake with the core ends, which takes several ``pclk`` cycles.
   * - Core reset shorter than a ``pclk`` period
     - Seen by the bridge all the same, because the core holds the notice until the bridge answers it. A pending access ends as one pending when ``core_rst_n`` falls.
   * - ``presetn`` low
     - The bridge is reset, ``apb_pready`` and ``apb_pslverr`` are low. The core keeps running, including any record in progress and the counts of an accumulation.
   * - APB access pending when ``presetn`` falls
     - Abandoned. A write that had already reached the core takes effect, otherwise it is dropped.
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - Completes normally, after extra wait states while the bridge takes the core's acknowledge toggle as its starting point.
   * - Beat on ``s_axis`` in the first ``core_clk`` cycle after a core reset
     - Not taken, because ``s_axis_tready`` rises only once the core has left reset. The first beat taken is beat 0 of a new record.
