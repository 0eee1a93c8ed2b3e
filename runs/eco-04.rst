eco-04: ECO revision with the base's clock wiring kept
=====================================================

The specification freezes the clock nets in the ECO. In eco-03 the detailed router still moved the wires of 5 clock nets beside the nets that the ECO rerouted, and ``make eco_compare`` passed, because it compared the clock network's cells, places and sinks but no wires. This run keeps every clock net's wiring exactly as route-08 routed it, and the comparison now checks it. ``make eco`` built the layout at commit eb0584c from route-08's final database. Its whole sign-off ran with the release bars in run release-02, and once more with ``--record`` at commit d43bb6a, which wrote its figures into ``runs/signoff.csv``.

.. image:: eco-04.png
   :width: 100%

Cause
-----

The ECO's routing steps took the wires off the nets to route and ran the detailed router on the whole layout. The router repairs its own violations by ripping up and rerouting whatever lies beside them, and neither wire type FIXED nor don't-touch keeps it off a net. The comparison, now with every clock net's segments, vias and patches compared by layer and coordinates, fails on eco-03's layout::

   Clock wiring: CHANGED on 5 nets
     clock net clknet_0__021037_: 6 shapes gone, 7 new, wire 89.671 um, was 89.639 um
     clock net clknet_leaf_0__021037_: 6 shapes gone, 10 new, wire 67.433 um, was 67.274 um
     clock net clknet_leaf_1__021037_: 4 shapes gone, 4 new, wire 62.372 um, was 62.192 um
     clock net clknet_leaf_3__021037_: 1 shapes gone, 11 new, wire 66.401 um, was 66.161 um
     clock net clknet_leaf_8__021038_: 1 shapes gone, 11 new, wire 66.171 um, was 65.963 um
   Nets rerouted: 1576 of 75413, 5 of them clock nets, new nets 85, nets gone 0
   Nets rerouted beside the ECO's own, with no moved pin or changed cell: 32  _010194_ _010356_ _010410_ _010427_ _010624_
   FAIL see above

Fix
---

Each routing step of the ECO now holds the 666 clock nets while it routes (``eco/routing.tcl``). Each clock net is made special for the while, its 118,585 segments, vias and patches are copied as special wires, which the router takes as fixed shapes, and its own wire is set aside and attached again after the route.

The first layout of this run held every other signal net in the same way (commit 9b23b5e), so that only the ECO's own nets would be routed again. The pin move then routed its 1,544 nets with no other net touched, in 17 seconds. The moved nets, however, found only the tracks that the held wiring left, and took routes with many detours and vias. One net from a port register to its moved inverter (``_009773_``), 113.6 um long against 117.9 um in eco-03, alternated between two M6 tracks through 18 short jogs on M7, with 36 vias between M6 and M7. A whole sign-off run of that layout was stopped after its electrical check failed::

   FAIL  electrical   11 of 13 items passed, 2554 s
           fail slew/func_eco/SS: 31 pins over; worst _054610_/A 0.3997 ns (at most 0.32), u_link1.u_mesh_out.mesh_rx_data[250]$_DFF_P_/SI 0.3953 ns (at most 0.32)

The repair then ran in rounds of their own sessions, each repairing what the routes of the round before broke (commit eb0584c), but the rounds did not converge on the router's extraction:

.. list-table::
   :header-rows: 1

   * - Round, every signal net held
     - Violations before
     - Buffers added
     - Violations after its routes
     - Worst slew over the limit
   * - 1
     - 213
     - 103
     - 29
     - 17.9%
   * - 2
     - 29
     - 32
     - 1
     - 0.6%
   * - 3
     - 1
     - 10
     - 3
     - 5.7%

Holding the clock nets alone gives the router the tracks of the other signal nets again. The first round then added 83 buffers and left every slew and load at least 5% under its limit on the router's extraction, and the second and third rounds found nothing to repair. The router moved 27 signal nets beside the ECO's own, as it had moved 27 in eco-03.

What the ECO changed
--------------------

``make eco_compare``::

   Clock network: unchanged, 664 cells with masters and places, 666 nets, 18500 sinks
   Clock wiring: unchanged, 118585 segments, vias and patches on 666 nets
   Instances added        83  load_slew20928 load_slew20929 load_slew20930 load_slew20931 load_slew20932
   Instances resized       0
   Instances moved      1029  _054364_ _054365_ _054366_ _054367_ _054368_
   Instances removed       0
   Disturbed: 1112 of the base's 69362 cells (fill, taps and macros aside), 1.60 % (limit 5.0 %)
   Nets rerouted: 1571 of 75413, 0 of them clock nets, new nets 83, nets gone 0
   Nets rerouted beside the ECO's own, with no moved pin or changed cell: 27  _010427_ _010615_ _010702_ _010716_ _010725_
   Pins moved: 515  mesh1_rx_data[0] mesh1_rx_data[1] mesh1_rx_data[2] mesh1_rx_data[3] mesh1_rx_data[4]
   PASS clock network and its wiring unchanged, share within the limit

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-03
     - eco-04
   * - Clock nets with changed wiring
     - 5
     - 0
   * - Nets rerouted, of them beside the ECO's own
     - 1,576, 32 (5 clock nets)
     - 1,571, 27 (no clock net)
   * - Cells added, moved, disturbed share
     - 85, 1,029, 1.61%
     - 83, 1,029, 1.60%
   * - Port slack at SS, router's extraction: adapter outputs, mesh inputs, moved pins (ps)
     - 56.8, 39.8, 43.6
     - 56.8, 39.8, 44.6
   * - Least room under the slew limit, router's extraction
     - not measured
     - 5.0%

Sign-off
--------

The whole sign-off of this layout ran with the release bars in the clean checkout of run release-02, whose ECO DEF and netlist are byte for byte the ones built here, and whose ECO GDS differs only in its date fields::

   PASS  frozen       7 of 7 items passed, 635 s
           note: pins: frozen.except allows 515 changes
   PASS  electrical   13 of 13 items passed, 2164 s
   PASS  slack        45 of 45 items passed, 2170 s
   PASS  drc          3 of 3 items passed, 6100 s
   PASS  ir           2 of 2 items passed, 6275 s
   PASS  clocks       16 of 16 items passed, 6618 s
   PASS  routing      6 of 6 items passed, 6782 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass
   clock metrics: pass

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - eco-03 (release-01)
     - eco-04 (release-02)
   * - Setup, worst (ps)
     - +49.4 (SS), inside link 1's steering
     - +49.4 (SS), the same path
   * - Worst output, setup (ps)
     - +75.9 (SS, ``adp1_tx_valid``)
     - +76.4 (SS, ``adp1_tx_valid``)
   * - Hold, worst (ps)
     - +7.2 (FF)
     - +7.2 (FF)
   * - Worst slew against the limit of 320 ps, SS
     - 315.2 ps (``_054527_/A``)
     - 316.4 ps (``_054553_/A``)
   * - Static drop VDD, VSS (estimate)
     - 2.93%, 2.79%
     - 2.95%, 2.79%
   * - Port registers from the mean, SS, TT and FF (ps)
     - 9.5, 10.9, 12.5
     - 9.7, 10.8, 12.3
   * - Power of the workload (estimate, mW)
     - 209.6
     - 209.6
   * - Disturbed share (goal ``eco_disturbed_pct``, at most 5)
     - 1.61
     - 1.60

With the clock wiring unchanged, the clock figures of the own script match eco-03's within 0.3 ps (insertion delay 279.2 ps at SS, skew 45.4 ps at SS and 35.6 ps at FF), and the small moves come from the signal wires routed again beside the clock nets. The worst slew is 1.1% under its limit in sign-off's extraction, where the router's extraction had left at least 5% of room on every pin, so the 2.5% of room that the last repair round demands would not by itself keep sign-off's slews within the limit. The record check compared every figure with eco-03's record and found each within its bounds. Sign-off does not record in a run with the release bars, so the figures were recorded in a run of their own, below.

Record run
----------

At commit d43bb6a, on a new machine whose build folder was empty, ``make`` rebuilt the base from synthesis and the ECO from it, and ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the whole sign-off of the ECO alone at ``-j 4``, then the own checks. It took 2 h 2 min. The base DEF has route-08's hash (e8b2da1e...), ``make eco_compare`` printed the same lines as above, and every figure of sign-off equals release-02's::

   PASS  frozen       7 of 7 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 2064 s
   PASS  slack        45 of 45 items passed, 2073 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  drc          3 of 3 items passed, 6400 s
   PASS  routing      6 of 6 items passed, 6546 s
   PASS  clocks       16 of 16 items passed, 6602 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

Commit 6039e3e holds the record. Against eco-03's, the disturbed share moved from 1.60607 to 1.60318%, power from 209.574 to 209.591 mW, cell area from 10,786.3 to 10,786.2 um2 and wire length from 897,841 to 897,800 um. Setup and hold slack are unchanged.

Hand-off views
--------------

``make handoff_d2d_llr handoff_d2d_llr_eco`` built the views of both revisions from the same layouts in 24 minutes, and ``make check_views_d2d_llr_eco`` then passed in 9 minutes, with the record run's report::

   PASS every mesh1_rx_* pin is moved by -80.016 um with its layer and size
   PASS every other pin stays where the base has it
   11 passed, 0 failed
   SS setup: 4513 ports timed in both, largest difference -1.12 ps at apb_prdata[4] (flat 4457.24, model 4456.13 ps)
   FF hold: 4513 ports timed in both, largest difference -0.36 ps at apb_prdata[10] (flat 188.46, model 188.10 ps)
   12 passed, 0 failed
   PASS the hand-off GDS is the build/d2d_llr_eco/final.gds that sign-off read (sha256 a92796e029a7)
   3 passed, 0 failed
   check_views d2d_llr_eco: every check passed

Each timing model was written in a session of its own corner, and each was timed against the flat netlist with that corner's parasitics alone. The functional hand-off constraints read back with a worst setup slack of 43.2 ps and the shift files with 177.0 ps at SS, in both revisions. The base's view checks were not run on this build, because they compare its GDS with a whole base sign-off run, and none was made on this machine. They passed on the same base layout in release-01, and again in release-03.

Not checked
-----------

The layout of the first attempt, with every signal net held, was never signed off as a whole: its run was stopped after the electrical failure above, and its later repair rounds were judged on the router's extraction only. The distance of the rerouted wires from the clock nets with a non-default rule was measured once with a script outside the project (nearest 0.288 um on M6, against the rule's 0.053 um); no project check holds it.
