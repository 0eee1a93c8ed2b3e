route-05: M8 bridges along the macro row, whole sign-off
=======================================================

The flow rebuilt the layout from commit f2ea5be, with the RTL of route-04 and the supply grid joined on M8 along the macro row, and ``make signoff`` ran the whole sign-off and the own checks on it.

.. image:: route-05.png
   :width: 100%

In route-04 the static drop read 24.93% on VDD and 26.46% on VSS. The M9 straps are fed only under the bump pads of their rail, and about 11 SRAM and rail pairs lay between the pad windows, so those SRAMs drew their current through the M2 rails of the rows beside them. The fix gives each link's macro row a path on M8. Each SRAM master has a macro grid of its own, whose M8 straps stand at the heights of those over the retry SRAMs. Every strap continues across the 4 um gaps between pairs, and chosen straps of each net cross the pin channels and the centre at heights within the bump rows. The west channel takes six VSS bridges, because no VSS pad lies over the west end of the strip. The rows under each channel bridge, with 0.3 um beside it, are removed after the grid is built: 380 row segments, 2.3% of the row length. The table SRAMs, which draw as much as the larger SRAMs from a quarter of their area, get M5 straps at half the pitch.

Before this layout the fix was judged in a separate build of the same RTL with the drop check alone. A first version without the inner VDD bridge at 50 um read 3.13% on VDD in the middle of an inner retry channel, and that bridge was added.

::

   PASS  drc          3 of 3 items passed, 5682 s
           note: 106189 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 6495 s
           fail pending/*: nothing fails under the pending row d2d_llr:ir: remove the row
   Percentage drop  : 2.66 %    (VDD log)
   Percentage drop  : 2.56 %    (VSS log)
   SIGNOFF FAIL d2d_llr (not signed off): 27 passed; failed: ir; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-05
   * - Static drop, VDD, worst (estimate)
     - 24.93%
     - 2.66%
   * - Static drop, VSS, worst (estimate)
     - 26.46%
     - 2.56%
   * - Setup, worst, sign-off (ps)
     - +41.3
     - +100.3 (``func``, SS)
   * - Hold, worst, sign-off (ps)
     - +9.1
     - +2.6 (``func`` and ``shift``, FF)
   * - Skew over the flops of ``clk``, own script, SS and FF (ps)
     - 57.2 and 37.1
     - 62.5 and 38.2
   * - Insertion delay, latest sink, SS (ps)
     - 283.0
     - 284.9
   * - SRAM clock lead, most, SS (ps)
     - 42.2
     - 41.2
   * - Port registers from the mean, own script, SS and FF (ps)
     - 23.9 and 18.6
     - 27.9 and 18.3
   * - Utilization, SLVT share
     - 48.1%, 7.5%
     - 48.1%, 7.5%
   * - Cells (fill, taps and macros aside)
     - 78,222
     - 77,294
   * - Hold and delay buffers
     - 15,787
     - 14,459
   * - Global route overflow
     - 0 (129 over the adjusted capacity)
     - 0 (174 over the adjusted capacity)
   * - Router violations
     - 0
     - 0

The scan flush passed on all 16 chains of the final netlist, and the four-state simulation found all 25 control outputs known after reset. The drop figures rest on the SRAMs' typical-only views and the power that the specification gives for them, so they are estimates.

Both rails now meet 3%, and every SRAM meets its 2.5% (2.28% on VDD and 2.48% on VSS at their worst in the separate build). The run's verdict was SIGNOFF FAIL only because the drop's pending row, read at the start of the run, no longer had anything under it. The row was removed before this record. The figures still wait for a passing run with ``--record``, which is the one open check. Every other check passed, DRC included: the bridges and their vias added no marker beyond the rules that stock blocks break (16 rules, on the 167 of 832 windows that the deck samples). Hold is thinner than in route-04, +2.6 ps at FF against +9.1 ps.

The clock stage's check of the SRAM clock lead (-20 to 60 ps) passed with -14.0 to -41.2 ps here, but two intermediate versions of the grid failed it by 2 to 4 ps on an outer retry SRAM, whose nearest leaf lies far away. The outer bridges are set for this bump grid and must be revisited if the floorplan or the bumps move.
