Run eco3-2: the ECO 3 insertion with the mended chain balance
=============================================================

The stage's insertion, repair and checks before the route (``make
build/eco3/flow/insert/5_eco_placed.odb``) at commit 3afcdca, on release 1.2's final database
rebuilt as in run eco3-1 (its ECO 2 stage ran again at the flow's own thread count after a make
with ``FLOW_THREADS`` on the command line had removed it). No route followed in this session.

- The simulation check: 176 registers' next states equal the patched netlist's over 16,384
  states; the cut-back copy stopped as it must.
- The first try at commit d081350 stopped on the new hop limit: the balance had picked the clone
  of ``record_idle_reg`` before it was placed (``moving eco3_record_idle_clone to chain 1 makes a
  scan hop of 59.9 um``). Commit 3afcdca puts the clone at the offset register first and moves no
  ECO cell between chains.

From ``reports/eco3_insert.txt``:

.. code-block:: text

   cells added: 180 (125 Booth digit cells, 26 ready cells, 2 select cells, 1 clone of record_idle_reg, 18 taps, 1 inverter)
   cells removed: 166 (19 table registers and 147 cells that only they and the old digit logic read)
   scan: u_back_end.u_ffe.g_lane[6].samples[4]_reg moves from chain 2 to chain 1, -89.1 um of scan wire
   scan: u_back_end.u_ffe.g_lane[6].samples[1]_reg moves from chain 2 to chain 1, -85.3 um of scan wire
   scan: u_front_end.u_ctle.g_lane[5].u_sop.samples[2]_reg moves from chain 2 to chain 1, -81.5 um of scan wire
   scan: u_back_end.u_ffe.g_lane[6].samples[7]_reg moves from chain 2 to chain 1, -77.3 um of scan wire
   scan: u_front_end.u_window.beat_new_q[59]_reg moves from chain 0 to chain 1, -46.9 um of scan wire
   scan: u_front_end.u_window.beat_new_q[41]_reg moves from chain 0 to chain 1, -46.7 um of scan wire
   scan: longest hop that the moves make 29.4 um
   core_clk chain lengths: 501 to 524 (4.4% apart)

After the repair (5 hold buffers), on placement estimates at SS, the worst path is release
1.2's path into ``u_front_end.u_window.window_ready_reg`` through the loop carry nets (-120.6 ps
on the estimate): the carry's drivers (``_128550_``, OR3x1, and ``_128559_``, AO21x1) now drive
11.4 fF and 9.4 fF, with the taps that the ready term hangs on. The paths through the new cells
read -61.7 ps (ready) and -28.3 ps (offset) on the same estimate. Neither was read with
extracted parasitics; the stage was not routed and nothing after it ran. The sign-off command's
checks before the route were not run again on this database.
