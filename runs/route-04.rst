route-04: second review's RTL, reset delay stage, whole sign-off
================================================================

The flow rebuilt the layout from commit 4fba900: the RTL changed for the second review of the plan (three new adapter ports, receive framing, far-end initialization, credits and drain), the supply grid of commit 5cc12d2 with stacks capped at four cuts, and the new stage that puts a delay cell on ``rst_n`` ahead of the core reset synchronizer after detailed routing. The router finished with no violation, and the whole sign-off ran on the result with ``make signoff`` (96 minutes at ``-j 4``).

.. image:: route-04.png
   :width: 100%

::

   PASS  slack        45 of 45 items passed, 1996 s
   PASS  clocks       16 of 16 items passed, 5621 s
   FAIL  drc          3 of 6 items passed, 5031 s
           fail pending/rule/M7.W.2: nothing fails under the pending row d2d_llr:drc:rule/M7.W.2: remove the row
           note: 104904 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  ir           0 of 2 items passed, 5642 s
           fail drop/VDD: 24.93 % (at most 3), 175 mV at rebuffer7662 (559.359, 61.83)
           fail drop/VSS: 26.455 % (at most 3), 185 mV at u_link0.u_retry.g_slice[0].u_sram.u_ram (16.406, 61.344)

Every check but the static drop passed. The three DRC width rules that the grid broke in route-02 are gone: the deck found nothing beyond the classes that stock blocks break, on the 167 of 832 windows that it samples, so their pending rows are removed. The removal check in shift mode, which missed by 3.5 ps in route-03, passes with 17.9 ps at FF. It had passed without the delay cell on this placement too (+4.6 ps), and the stage keeps that margin from depending on placement.

The static drop is the one open check, and it is worse than in route-03. Its cause is now understood better. A VDD or VSS strap on M9 is fed only where it lies under a bump pad of its rail, 16 um in every 50 um. An SRAM that no pad-fed strap of a rail crosses draws its current through the macro grid into straps that are not fed, and from there sideways through the M2 rails of the rows above and below. Such SRAMs read 5.8% to 26.4%, and those crossed by a fed strap 0.7% to 2.2%, in a separate run of the same grid. About 11 SRAM and rail pairs lie between the pad windows, and no offset of the bump grid reaches all of them. The grid needs a path on M8 along the macro row between the SRAMs, and M8 over the rows of the pin channels removes the stacks of the rails beneath. Adding M9 straps in the channels (tried in a separate build) cut the channel drop to about 7% but left the SRAMs as they were, and moved the placement enough to fail the clock stage's SRAM lead check. The figures rest on the SRAMs' typical-only views and the power that the specification gives for them, so they are estimates.

The own checks ran on the same layout, with the sign-off run's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
     - Limit
   * - Skew over the flops of ``clk``
     - 57.2 ps
     - 37.1 ps
     - 80 ps
   * - Insertion delay, latest sink
     - 283.0 ps
     - 187.8 ps
     - 350 ps
   * - SRAM clock pins against the mean flop arrival
     - -42.2 to -2.6 ps
     - -28.4 to -0.8 ps
     - lead up to 60 ps
   * - Port registers from the mean flop arrival
     - 23.9 ps
     - 18.6 ps
     - 35 ps
   * - Utilization (cells, taps and macros over the core)
     - 48.1%
     - 48.1%
     - 46% within 4 points
   * - SLVT share
     - 7.5%
     - 7.5%
     - 32%

The scan flush passed on all 16 chains of the final netlist (17,814 flops, 15 chains of 1,182 or 1,183 and the APB chain of 74), and the four-state simulation found all 25 control outputs known after reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-04
   * - Setup, worst, sign-off (ps)
     - +42.1 (``func``, SS)
     - +41.3 (``func``, SS)
   * - Hold, worst, sign-off (ps)
     - +5.4 (``shift``, FF)
     - +9.1 (``func`` and ``shift``, FF)
   * - Clock skew and mean insertion, sign-off (ps)
     - 49.8 and 252
     - 54.1 and 260
   * - Port registers from the mean arrival, sign-off (ps)
     - 30.4
     - 15.5 in ``func``, 38.5 in ``shift`` (limit 500 there)
   * - Removal in ``shift``, FF (ps)
     - not run
     - +17.9
   * - Cells (fill, taps and macros aside)
     - 81,553
     - 78,222
   * - Hold and delay buffers
     - 17,794
     - 15,787
   * - Global route overflow
     - 0 (912 over the adjusted capacity)
     - 0 (129 over the adjusted capacity)
   * - Router violations
     - 0
     - 0
   * - DRC beyond stock classes
     - 4,413
     - 0
   * - Static drop, worst (estimate)
     - not measured
     - 24.93% VDD, 26.46% VSS

In ``shift`` the two reset synchronizer flops, which the clock stage clocks one level early, are port registers of ``rst_n``, and they set the port figure of 38.5 ps there. Sign-off's verdict was SIGNOFF FAIL, with the drop open, the record open, and the DRC and goals checks failing only on pending rows under which nothing fails any more.

The make target ran the sign-off command itself. Its own checks were started by hand on the same files, with ``make -o``, because the layout scripts in the work tree had changed during the run and make would have rebuilt the layout first. The picture was drawn the same way.
