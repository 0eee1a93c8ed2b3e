route-08: base with the receive buses at the inner ends, SIGNOFF PASS
=====================================================================

The flow rebuilt the base layout from commit 76ca863, and ``make signoff-base SIGNOFF_FLAGS=--record`` ran the whole sign-off and the own checks on it (about two hours at ``-j 4``, beside runs of the ECO revision). The run ended in SIGNOFF PASS with an empty pending list, and its figures replace route-07's in ``runs/signoff.csv``. A clean clone of the same commit, built with ``make eco``, gave a byte-identical base DEF.

.. image:: route-08.png
   :width: 100%

Against route-07 the layout has two changes. The pin stage keeps each link's mesh receive bus within 80 um of the inner end of its column (commit 400bfc1), so that the ECO's move lands in the centre. The routed-design edits of the hold and reset delay stages now share their legalize and reroute steps, which left the database of the reset delay stage byte for byte as it was. The new pin places gave a different placement and clock tree.

::

   PASS  slack        45 of 45 items passed, 3000 s
   PASS  ir           2 of 2 items passed, 3076 s
   PASS  clocks       16 of 16 items passed, 6632 s
   PASS  routing      6 of 6 items passed, 6770 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: pass
   reset x: pass
   clock metrics: pass
   make signoff-base: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07
     - route-08
   * - Setup, worst, sign-off (ps)
     - +73.1 (``func``, SS)
     - +49.4 (``func``, SS)
   * - Hold, worst, sign-off (ps)
     - +3.0 (``shift``, FF)
     - +7.2 (``func`` and ``shift``, FF)
   * - Static drop VDD, VSS (estimate)
     - 2.84%, 2.16%
     - 2.85%, 2.80%
   * - Skew, sign-off (ps)
     - 62.3
     - 41.6
   * - Skew, own script, SS and FF (ps)
     - 64.0, 38.8
     - 45.4, 35.5
   * - Insertion delay, latest sink, SS (ps)
     - 280.1
     - 279.2
   * - Port registers from the mean, own script, SS and FF (ps)
     - 27.0, 16.2
     - 22.8, 15.6
   * - SRAM clock pins against the mean flop arrival, SS (ps)
     - -57.0 to +7.0
     - -49.9 to -30.8
   * - Placed cells, sign-off
     - 71,769
     - 69,362
   * - Hold buffers, routed utilization share
     - 8,408, 0.8 points
     - 6,201, 0.6 points
   * - Hold buffers on port, scan and SRAM inputs, and elsewhere
     - 6,735, 308, 267, 1,098
     - 4,192, 284, 35, 1,690
   * - Routed utilization (own script)
     - 47.0%
     - 46.8%
   * - SLVT share
     - 8.7%
     - 9.3%
   * - Power of the workload, total, macros, clock (mW, estimate)
     - 208.9, 159.1, 7.8
     - 208.9, 159.1, 8.2
   * - Wire length (um)
     - 851,715
     - 856,960

The worst setup path is in link 1's lane steering, ``failed_copy[8]`` to ``group_count[5]``, inside the block. The worst hold path is ``retry_taken`` into the scan input of ``failed_copy[42]``, at FF in both modes. The ports that the ECO tightens keep 145.8 ps (adapter outputs) and 101.8 ps (mesh inputs) at SS on the router's extracted wires, above the 100 ps that the plan asks the base to leave (``make eco_base_ports``).

A second whole run with ``--release`` (``make signoff-base SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/d2d_llr_release``) read the same layout at commit e94b2c9, which adds only the record, and passed the release bars::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS d2d_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup fell by 23.7 ps, more than the 2% of the period that the record allows between runs, so the figures were recorded again and the release run of this layout compares with them. Nothing in the path changed but placement. The release run of this layout was made again at commit 4fe89c9 (run release-01), and passed.
