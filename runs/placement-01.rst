placement-01: first placement of the full design
================================================

The flow ran on the complete RTL of commit 585dbbe through synthesis, floorplan, pins, power grid, taps, scan flop swap, global placement and scan stitching. Synthesis gave 51,468 cells with 17,338 registers, and 62,406 cells were placed on a core of 632.0 x 119.1 um at 46.1% utilization.

Five endpoints missed setup, all in the steering unit of link 1 and all starting at the failed-lane map in the loss handler.

::

   u_link1.u_steer.lane_code[189]$_DFF_P_/D   831.8  880.9  -49.1 (VIOLATED)
   u_link1.u_steer.lane_code[190]$_DFF_P_/D   830.7  850.8  -20.0 (VIOLATED)
   u_link1.u_steer.group_count[23]$_DFF_P_/D  819.1  829.0   -9.9 (VIOLATED)

The map travels from the centre of the strip to the east end, about 150 um, and is then counted in a chain of about 20 gates: the failed lanes per group, the group offsets, and a serial count of the failed lanes below each lane in its group. The map only changes while the link is stopped, and it is stable for at least six cycles before the link comes up, so the fix is more pipeline and not an exception. The steering unit now registers its own copy of the map, and the count below each lane in its group is registered beside the group offsets (commit f8a4ad2).

The shift mode met setup and hold. Equivalence of the placed netlist with the RTL passed. The floorplan check passed all nine of its checks.
