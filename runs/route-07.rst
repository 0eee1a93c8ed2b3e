route-07: bridges halfway only between the tall SRAMs, SIGNOFF PASS
=====================================================================

The flow rebuilt the layout from commit 32d805a, and ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off and the own checks on it (about 95 minutes at ``-j 4``). The run ended in SIGNOFF PASS with an empty pending list, and its figures are in ``runs/signoff.csv``. The layout is byte for byte the one that the static drop alone was judged on before the run, in a separate build of the same files.

.. image:: route-07.png
   :width: 100%

The only change against route-06 is the rule for the M8 bridges. In route-06 a bridge halfway between the bump rows, across the pin channel of link 1's outer elastic buffer pair, brought the current of both SRAMs onto a fed VSS strap 17 um below its pad, and the drop read 3.74%. The elastic buffers and the tables are no taller than the bump pitch, so their channels are now bridged at the bump rows alone, and the retry SRAMs (84 um) keep the bridges halfway. Three variants were judged with the drop check alone on builds of the same RTL:

.. list-table::
   :header-rows: 1

   * - Bridges across the channels
     - VDD
     - VSS
   * - Rows and halfway everywhere (route-06)
     - passed
     - 3.74%
   * - Rows alone where a fed strap of the net crosses the channel
     - 4.10%
     - passed
   * - The heights set by hand for route-05's outline
     - passed
     - 3.36%
   * - Rows everywhere, halfway only between SRAMs taller than the pitch (route-07)
     - 2.84%
     - 2.16%

::

   PASS  slack        45 of 45 items passed, 1858 s
   PASS  ir           2 of 2 items passed, 5378 s
   PASS  drc          3 of 3 items passed, 4647 s
   PASS  routing      6 of 6 items passed, 5441 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: pass
   clock metrics: pass
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06
     - route-07
   * - Setup, worst, sign-off (ps)
     - +100.3
     - +49.4
     - +73.1 (``func``, SS)
   * - Hold, worst, sign-off (ps)
     - +2.6
     - +8.7
     - +3.0 (``shift``, FF), +7.1 in ``func``
   * - Static drop VDD, VSS (estimate)
     - 2.66%, 2.56%
     - passed, 3.74%
     - 2.84%, 2.16%
   * - Skew, sign-off (ps)
     - 59.5
     - 52.4
     - 62.3
   * - Skew, own script, SS and FF (ps)
     - 62.5, 38.2
     - 54.3, 34.3
     - 64.0, 38.8
   * - Insertion delay, latest sink, SS (ps)
     - 284.9
     - 290.5
     - 280.1
   * - Port registers from the mean, own script, SS and FF (ps)
     - 27.9, 18.3
     - 23.6, 15.2
     - 27.0, 16.2
   * - SRAM clock pins against the mean flop arrival, SS (ps)
     - -
     - -44.5 to +3.8
     - -57.0 to +7.0
   * - Utilization placed, routed
     - 46.3%, 48.1%
     - 45.95%, 46.9%
     - 45.96%, 47.0% (hold buffers 0.8 points)
   * - Cells placed, sign-off
     - 77,294
     - 70,790
     - 71,769
   * - Hold buffers (``make hold_buffers``)
     - 13,410
     - 7,698
     - 8,408
   * - Power of the workload, total, macros, clock (mW, estimate)
     -
     - 208.9, 159.1, 8.1
     - 208.9, 159.1, 7.8
   * - Die area (um2)
     - 78,491
     - 78,984
     - 78,984

The hold buffers of route-07 are 6,735 on port inputs, 308 on scan inputs, 267 on SRAM inputs and 1,098 on other paths (588.4 um2). The last repair on extracted wires changed 516 cells. The own checks passed on the same layout: the floorplan check (placed utilization 45.96%, 9 of 9), the scan flush of 16 chains, 25 of 25 control outputs known after reset, and the clock figures above, with SLVT at 8.7%.

Hold is thin again, +3.0 ps in ``shift`` at FF, on a scan input, where the last repair aimed at 5 ps on the router's extraction. The SRAM clock pins stand from 57 ps ahead of the mean flop arrival to 7 ps behind it at SS, in the own script, while the clock stage's estimate put them at -14 to +54 ps of lead; the window of sign-off and of the plan (lead at most 60 ps) holds in both.

After the run, ``make handoff HANDOFF_REVISIONS=d2d_llr`` built the hand-off views of this layout (at commit c088f48, whose view rules read the layout as it is) and ``make check_views`` passed: the LEF's 4,536 pins match the layout, the timing models match flat timing within 1.54 ps at SS, TT and FF, and the hand-off GDS is the one that sign-off read (sha256 ef09d111800c).

