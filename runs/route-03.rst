route-03: 48 entries, passing testbench, checks of the open items
==================================================================

The flow rebuilt the layout from the RTL of commit de52f29 (48 outstanding entries) through GDS, with the supply grid of route-02. The router finished with no violation. The sign-off command then ran the checks that route-02 had left open, with ``--only crossings,power,ir,goals,electrical,slack,clocks,sdc,constrained,exceptions`` on this layout and the testbench of commit 6201460.

.. image:: route-03.png
   :width: 100%

::

   slow  setup worst     91.4 ps  total        0.0 ps
   slow  hold  worst     38.6 ps  total        0.0 ps
   fast  hold  worst      8.4 ps  total        0.0 ps
   FAIL  slack        43 of 45 items passed, 1330 s
         fail removal/shift/FF: -0.003532 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN

Crossings, power and electrical now pass. The crossing entries name the registers that the RTL has, the workload run gives activity, and the repair on global routes buffers the scan enable despite its case analysis. The one new miss is the removal check of the core reset synchronizer in shift mode, by 3.5 ps at FF. In shift mode ``rst_n`` passes the bypassed synchronizer as an ordinary input, and its minimum delay counts from the mean clock arrival of 158 ps, while the two synchronizer flops are clocked 10 to 20 ps later. A delay cell on ``rst_n`` ahead of the synchronizer fixes it, and the functional bound through the same flops has 41 ps to spare, so it is left to an ECO on the routed database.

The supply grid of this layout still has the via stacks that broke the width rules in route-02. Commit 5cc12d2 caps every stack at four cuts. In a separate build of the flow with that grid, the database holds none of the shapes behind the markers (the widest landing is 0.40 um, against 1.5 um before), the flow through placement and the floorplan check pass, and the router finishes with no violation. The DRC deck has not run on it yet, because it takes over an hour inside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - route-02
     - route-03
   * - crossings
     - 3,501 unlisted
     - pass
   * - electrical
     - 30 pins over 320 ps
     - pass
   * - power
     - no activity
     - pass
   * - slack
     - pass
     - removal in shift, -3.5 ps
   * - drc
     - 4,413 markers
     - not run

The drop check's log for VDD gave the first figure of the static drop:

::

   Total power      : 1.99e-01 W
   Worstcase IR drop: 1.26e-01 V
   Percentage drop  : 17.97 %

The worst points lie in the rows of the SRAM pin channels, the worst at (559.4, 70.5) um between the retry SRAMs of link 1. In those channels the stacks from the rails to the M9 straps fall inside the macro keep-outs and are dropped, so the rails are fed only along M2 from the rows outside. The grid needs stacks or straps of its own in the channels. The figure rests on the SRAMs' typical-only views and is an estimate.

Not run on this layout: DRC, LVS, routing, equivalence and gate-level simulation. The check had not finished VSS when this record was written.
