route-06: outline of the plan, hold buffers cut at their causes, whole sign-off
===============================================================================

The flow rebuilt the layout from commit 1a449e6, and ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off and the own checks on it (98 minutes at ``-j 4``). A second build of the same commit, in a fresh clone with an empty ``HOME``, gave a byte-identical ``final.def`` and ``final.v``.

.. image:: route-06.png
   :width: 100%

Three things changed against route-05. The core is 636.0 x 119.1 um, as the plan derives it from the area at RTL freeze, and the M8 bridges and the SRAM clock nets are chosen by query. The hold buffers are cut at their causes (plan, section Hold). ``PROTOCOL_COUNT`` counts up to three events a cycle, after bench run ``registers`` failed on the earlier RTL.

Hold buffers
------------

``make hold_buffers`` follows each chain of hold buffers to the endpoints it protects. Route-05's layout was rebuilt for the count at commit 9cc5270.

.. list-table::
   :header-rows: 1

   * - Class
     - route-05 buffers
     - route-06 buffers
     - route-05 area (um2)
     - route-06 area (um2)
   * - Port inputs
     - 7,478
     - 5,291
     - 689.6
     - 403.4
   * - Scan inputs
     - 3,626
     - 399
     - 273.6
     - 23.5
   * - SRAM inputs
     - 541
     - 732
     - 43.1
     - 42.7
   * - Other paths
     - 1,765
     - 1,276
     - 141.7
     - 74.6
   * - Total
     - 13,410
     - 7,698
     - 1,148.0
     - 544.2

The scan class fell because each chain is now ordered by clock leaf after the tree: 16,425 neighbours share a leaf, against 11,516 before. The other classes fell because hold repair may use the kit's delay cells, and because the repairs before routing aim at zero and the last one, on extracted wires, keeps 5 ps. The port inputs keep a delay, since their minimum input delay is 0 from the mean arrival and their registers are clocked up to 24 ps after it. A first try with the chains ordered and the margins changed, but without the delay cells, left 10,058 buffers (864 um2), with 8,054 on port inputs. 604 um2 of cell area is recovered in all.

Sign-off
--------

::

   FAIL  ir           1 of 2 items passed, 2701 s
           fail drop/VSS: 3.7406 % (at most 3), 26.2 mV at clkbuf_2_1_0_clk (490.536, 55.62)
   PASS  drc          3 of 3 items passed, 5206 s
   PASS  slack        45 of 45 items passed, 2488 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL d2d_llr (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the static drop on VSS. The area goal passed with a die of 78,984 um2. The own checks passed: scan flush on 16 chains, 25 of 25 control outputs known after reset, skew 54.3 and 34.3 ps (SS and FF), insertion at most 290.5 ps, port registers within 23.6 ps of the mean, SRAM clock pins from -44.5 to +3.8 ps of the mean flop arrival, SLVT 8.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06
   * - Die area (um2)
     - 78,491
     - 78,984
   * - Utilization placed, routed
     - 46.3%, 48.1%
     - 45.95%, 46.9% (hold buffers 0.7 points)
   * - Cells placed (sign-off)
     - 77,294
     - 70,790
   * - Setup, worst, sign-off (ps)
     - +100.3
     - +49.4 (``func``, SS)
   * - Hold, worst, sign-off (ps)
     - +2.6
     - +8.7 (``func`` and ``shift``, FF)
   * - Static drop VDD, VSS (estimate)
     - 2.66%, 2.56%
     - passed, 3.74%
   * - Power of the workload, total, macros, clock (mW)
     -
     - 208.9, 159.1, 8.1

The drop peaks in the pin channel between the outer elastic buffer pair of link 1 (x 488 to 500 um), at the height of a bridge halfway between the bump rows. A VSS strap under a pad crosses that channel, and the bridge at 50 um brought the current of both SRAMs onto it 17 um below the pad, where M9 is thin. Route-05 had no VSS bridge in that channel. A try that bridged such channels at the bump rows alone failed on VDD instead (4.10% in the middle of a retry SRAM of link 1), because the tall retry SRAMs need the bridges halfway between the rows. The next run keeps the halfway bridges only between SRAMs taller than the bump pitch.

The setup slack fell from +100.3 to +49.4 ps. The worst paths in ``func`` at SS run from the transmit path's oldest sequence number (``u_link0.u_tx.oldest_seq``) to the steering unit's half-rate phase registers (``u_link0.u_steer.phase``), +49.4 to +61.1 ps. The paths from ``rst_n`` to the reset pipeline registers follow at +78.8 ps. The causes of the lower figure were not traced further in this run.

Nothing failed to run. The ``--record`` flag wrote ``runs/signoff.csv`` from this run although it failed, and that file is kept from the next run instead.
