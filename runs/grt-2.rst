Global-route run 2
==================

The frozen RTL (213cd4d) through the flow of commit e3fbfa2 (scan stitching by
clock-gate group, macro clock taps of 7a40306), from synthesis to global
routing with setup and hold repair, in ``build/flow``. Placement, clock tree and
global routing ran with 3 threads instead of the configured 6, beside the
detailed routing of freeze-1, so its figures may differ slightly from a run at
6 threads. Detailed routing of this run was not started in this session: it
takes about two and a half hours at 12 threads, and the cores were given to the
routed freeze-1 database and its sign-off.

Timing is at the slow corner for setup and the fast corner for hold, mode
``func`` (scan enable held low), 5% OCV (10% on the macros), with ideal clocks
before the tree and propagated clocks after it. Figures are from the stage
reports ``reports/*.txt`` of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Cells
     - Utilization
     - SLVT share
   * - floorplan (scan flops, taps)
     - +59.7
     - 0
     - -9.9
     -
     - 85,384
     - 56%
     -
   * - global placement
     - -16.0
     -
     - -8.8
     -
     - 82,511
     - 56%
     -
   * - detailed placement and repair
     - +0.2
     - 0
     - +10.4
     - 0
     - 82,976
     - 56%
     - 19.8%
   * - clock tree, before repair
     - -132.9
     - -1,802.8
     - -76.0
     - -7,341.3
     - 85,014
     - 57%
     - 19.6%
   * - clock tree, after setup repair
     - -1.5
     - -1.5
     - -76.0
     - -7,331.0
     - 85,118
     - 57%
     - 19.7%
   * - global route, before repair
     - -38.2
     - -1,420.8
     - -89.2
     - -7,897.6
     - 85,118
     - 57%
     - 19.7%
   * - global route, after setup repair
     - +2.2
     - 0
     - -89.2
     - -7,890.9
     - 85,231
     - 57%
     - 19.8%
   * - global route, after hold repair
     - +2.2
     - 0
     - -5.8
     - -41.7
     - 86,727
     - 57%
     - 19.5%

Against freeze-1 (``freeze-1.rst``), which ran the older clock tree and the
stitching by location alone:

- Setup after global-route repair is +2.2 ps, against -25.3 ps.
- Hold repair inserted 1,496 buffers for 904 endpoints, against 3,376 buffers.
  Scan neighbours now mostly share a leaf clock, so few shift paths need a
  buffer.
- Global routing has no overflow. Usage is 37.7% on M2, 31.5% on M3, 24.3% on
  M4, 8.8% on M5, 9.0% on M6 and 1.5% on M7.
- The 38 clock gates were split into 332 copies of at most 32 registers.
- The tree's setup skew report gives 218.2 ps on ``core_clk``, between a gate
  copy of the window (188.1 ps) and an ungated register (376.3 ps). The gated
  branches are still clocked well ahead of the ungated ones.

Macro clock taps (``reports/3_macro_clock.txt``, slow corner, estimated before
routing; lead = mean arrival at the registers that drive the macro minus the
arrival at the macro):

.. list-table::
   :header-rows: 1

   * - Macro
     - Channel registers (ps)
     - Macro (ps)
     - Lead (ps)
     - Tap
   * - bank 0
     - 311.3
     - 275.1
     - 36.2
     - tap buffer, 90.9 um from its source
   * - bank 1
     - 313.9
     - 275.8
     - 38.1
     - tap buffer, 18.6 um
   * - bank 2
     - 306.2
     - 260.2
     - 46.0
     - tap buffer, 131.0 um
   * - bank 3
     - 313.3
     - 257.8
     - 55.4
     - tap buffer, 27.5 um

The plan's lead is about 50 ps with a tolerance of 12 ps. Banks 1 to 3 are within
it; bank 0 is 1.8 ps short of the tolerance. In freeze-1 the leads were -3.6 to
25 ps.
