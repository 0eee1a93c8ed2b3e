route-09: base with the mended receive ready and PHY done logic
================================================================

Commit fe7f42f changed two pieces of the RTL. ``adpL_rx_ready`` on a link that is not up now counts the beat in the input register and no longer stays high after the last beat of a started flit, and a ``adpL_phy_done`` pulse in the first cycle of a PHY request is ignored (two more flops, in ``u_loss``). The flow rebuilt the base layout from synthesis. The first layout kept the supply grid of route-08 and failed the static drop, so the M9 straps were moved onto the bump pads (commit 618cda9), and the second layout is the one signed off.

.. image:: route-09.png
   :width: 100%

First layout
------------

At commit fe7f42f synthesis gave 51,633 cells (51,706 in route-08), and the placement, clock tree and routing all differ from route-08's. The flow closed with +48.3 ps of setup at SS and +7.4 ps of hold at FF on its own extraction, with no overflow and no routing violation. Sign-off's slack and electrical checks alone passed (``--only slack,electrical``, setup +54.9 ps, hold +4.8 ps). The whole sign-off with ``--record``, started at commit c5c84d9 together with the ECO's, then failed the static drop on VDD and was stopped::

   drop/VDD: 3.07 %, 21.5 mV at clkbuf_0__021047_ (437.67, 115.83)

Cause
-----

The worst point lay over link 1's mesh output registers at the north edge, where the tree had placed the BUFx16f root and a BUFx12f leaf of the registers' gated clock on adjacent rows that share the VDD rail. The M9 straps had a pitch of 10.8 um for each rail, so a 16 um pad covered one strap of its rail or two, and the fed VDD straps nearest the point were those at 409.75 and 463.75 um, 54 um apart. The point lay midway between them. Between fed straps the current runs on the 18 nm rails of M1 and M2, and the whole north band of link 1 read about 20 mV against the limit of 21 mV, so the place of a few large clock buffers decided the result. Route-08 had passed with 2.85% on the same grid.

Fix
---

The straps now have a pitch of a fifth of the bump pitch, 10 um, and the first strap of each rail is placed so that its straps lie half a pitch either side of every pad centre of that rail (``flow/power.tcl``, ``flow/settings/power.tcl``). Every pad then feeds two straps, and fed straps of a rail lie at most 40 um apart. ``make bumps`` regenerated the feed points of the static drop analysis: 234 on VDD and 225 on VSS, from 162 and 171.

Second layout
-------------

At commit 618cda9 the flow closed with +44.5 ps of setup at SS and +9.5 ps of hold at FF, with no overflow and no routing violation, and the floorplan check passed. Sign-off's drop check alone (``--only ir``) read 2.81% on VDD and 2.58% on VSS. The north band of link 1 fell to about 12.6 mV, and the worst point moved to the macro row, beside link 1's elastic buffer SRAMs (19.7 mV at 414.6, 60.2 um).

The ports whose budgets the ECO tightens keep 113.4 ps (adapter outputs) and 107.9 ps (mesh inputs) at SS on the router's extraction, above the 100 ps that the plan asks the base to leave (``make eco_base_ports``). On the first layout they had kept 95.1 and 88.2 ps.

Sign-off
--------

At commit 618cda9 a fresh clone with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record`` as one command. It rebuilt both layouts in about 10 minutes, byte for byte the DEF files built in the working tree, and signed off both revisions side by side in 61 minutes in all::

   PASS  slack        45 of 45 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  mutants      2 of 2 items passed, 2811 s
   PASS  clocks       16 of 16 items passed, 2831 s
   PASS  ir           2 of 2 items passed, 2946 s
   PASS  routing      6 of 6 items passed, 2961 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: pass
   reset x: pass
   clock metrics: pass
   make signoff-base: every step passed
   make signoff: both revisions passed

The floorplan check passed as well. The rtl check rests 20 of its 59,027 compare points (``u_loss.group_count``) on 20,000 random cycles, as route-08 rested 23. The DRC deck ran on 169 of the die's 845 windows, as sign-off chooses them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08
     - route-09
   * - Setup, worst, sign-off (ps)
     - +49.4 (``func``, SS)
     - +51.6 (``func``, SS), ``u_link0.u_tx.oldest_seq[0]`` to ``u_link0.u_steer.phase[0]``
   * - Hold, worst, sign-off (ps)
     - +7.2 (FF)
     - +9.3 (FF, both modes), ``retry_target[1]`` to ``retry_taken`` in link 1
   * - Static drop VDD, VSS (estimate)
     - 2.85%, 2.80%
     - 2.81%, 2.58%
   * - Skew, sign-off (ps)
     - 41.6
     - 52.3
   * - Skew, own script, SS and FF (ps)
     - 45.4, 35.5
     - 54.3, 36.9
   * - Insertion delay, latest sink, SS (ps)
     - 279.2
     - 266.3
   * - Port registers from the mean, own script, SS and FF (ps)
     - 22.8, 15.6
     - 22.6, 16.2
   * - SRAM clock pins against the mean flop arrival, SS (ps)
     - -49.9 to -30.8
     - -52.7 to -27.6
   * - Synthesized cells, sign-off
     - 51,706
     - 51,615
   * - Placed cells, sign-off
     - 69,362
     - 70,008
   * - Hold buffers on port, scan and SRAM inputs, and elsewhere
     - 4,192, 284, 35, 1,690
     - 5,249, 311, 17, 1,297
   * - Routed utilization (own script)
     - 46.8%
     - 46.8%
   * - SLVT share
     - 9.3%
     - 8.8%
   * - Power of the workload, total, macros, clock (mW, estimate)
     - 208.9, 159.1, 8.2
     - 208.6, 159.1, 7.8
   * - Wire length (um)
     - 856,960
     - 846,144

In the same clone, ``make -j2 handoff_d2d_llr handoff_d2d_llr_eco`` built the views of both revisions in 6 minutes, and ``make -j2 check_views_d2d_llr check_views_d2d_llr_eco`` passed in 3 minutes: LEF 9 of 9 for the base and 11 of 11 for the ECO, timing models 12 of 12 and GDS 3 of 3 for each. Read back alone with the hand-off's SS parasitics, the functional constraints give a worst setup slack of 44.6 ps for the base and 15.1 ps for the ECO::

   handoff_sdc: read back build/d2d_llr/handoff/d2d_llr_func.sdc, worst setup 44.6 ps and worst hold 26.4 ps at SS
   handoff_sdc: read back build/d2d_llr_eco/handoff/d2d_llr_eco_func_eco.sdc, worst setup 15.1 ps and worst hold 26.4 ps at SS
   check_views d2d_llr: every check passed
   check_views d2d_llr_eco: every check passed
