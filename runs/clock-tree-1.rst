Clock tree 1
============

The first clock trees, built to see what the tree does to the clock gates and
the macros before the RTL freeze. Two runs:

* ``cts-trial``: the placed trial database (RTL 3b630c3, 240 by 150 um core)
  with the first clock-tree stage, which built the tree over the RTL's 34
  clock gates as they were.
* ``cts-54``: RTL of commit 213cd4d without its register-file commit cycle
  (only the averager queue change), placed at the 54% outline of 256.446 by
  160.38 um, then the clock-tree stage with the gate split. The run was lost
  after its hold repair, before the database was written, because the stage
  script was edited while OpenROAD was still reading it line by line.

Timing is at the slow corner for setup and the fast corner for hold, in mode
``func`` with propagated clocks and placement parasitics.

Clock gates ahead of their registers
------------------------------------

In ``cts-trial`` the tree put every clock gate near the root, because a gate's
registers were spread over a large part of the block and the tree below it was
three levels deep. The gates' clock arrived about 220 ps before their
registers', and every enable lost that part of the cycle:

.. code-block:: text

   Clock core_clk
     372.3 source latency u_front_end.u_window.window_ready_reg/CLK ^
    -146.4 target latency u_front_end.u_resampler.u_stage_gate.u_icg/CLK ^

   Endpoint: u_averager.u_align_gate.u_icg (rising clock gating-check end-point)
   sums_position[4]_reg/CLK          367.7
   u_averager.u_align_gate.u_icg/ENA 1213.6   (13 gates of APB address decode)
   required                          1063.1   (gate clock 146.7, setup 53.6)
   slack                             -150.5

The flow now splits each gate into copies of at most 32 registers, placed at
the middle of their group. In ``cts-54`` the 38 gates of the RTL became 332
copies, and the gap fell from about 220 to 145 ps (205 ps at the gates, 350
at the registers). The arm command still reached its gate through the whole
address decode and missed by 95.5 ps. The register file now takes every
write, apply and arm one cycle after its decode (review row I2), which leaves
only register outputs on the gate enables of the APB side.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates
     - Gate to register gap
     - WNS before repair (ps)
     - TNS before repair (ps)
     - WNS after setup repair (ps)
   * - ``cts-trial``
     - 34
     - 220 ps
     - -150.5
     - -7,484
     - not finished
   * - ``cts-54``
     - 332
     - 145 ps
     - -95.5
     - -3,734
     - -9.9

Macro clock taps
----------------

The macros leave the tree while it is built and are then hung on an ungated
clock net, to be clocked about 50 ps ahead of the registers that drive them.
The first stage took any net in the block and chose by an estimate of the
arrival, which picked delay buffers 118 to 152 um away and gave leads of 26 to
39 ps. Restricted to nets within 60 um and tried on the real tree, ``cts-54``
gave:

.. code-block:: text

   macro                                    channel   macro   lead  source
   u_averager.g_bank[0].u_bank.u_sram.u_macro  317.8   309.5    8.3  clknet_leaf_24_core_clk through a tap buffer (30.6 um)
   u_averager.g_bank[1].u_bank.u_sram.u_macro  318.4   276.5   41.9  clknet_leaf_20_core_clk (37.0 um)
   u_averager.g_bank[2].u_bank.u_sram.u_macro  321.6   267.8   53.7  clknet_leaf_25_core_clk (25.9 um)
   u_averager.g_bank[3].u_bank.u_sram.u_macro  318.0   262.8   55.2  clknet_leaf_26_core_clk (27.6 um)

Bank 0's tap buffer had been placed on the macro's pin and was moved by the
legalizer before the lead was measured again. The stage now puts a tap buffer
just outside the macro's keep-out on its pin side, legalizes it before each
trial, and stops at the first candidate within 12 ps of the target. The six
trials per macro took about 20 minutes, because every trial needs a full
timing update at two corners.

Hold
----

Before hold repair the worst hold slack was -80.4 ps (TNS -9,153 ps), almost
all on scan inputs: the flow's constraints leave the scan enable free, so the
paths from ``scan_in`` and from one scan flop to the next are timed at the
fast corner against registers whose clock arrives 290 to 360 ps after the
port's reference. These paths need the same repair in mode ``shift``.

Not checked
-----------

Neither run reached global routing. Hold after repair, the clock slew and the
skew at the port registers were not read.
