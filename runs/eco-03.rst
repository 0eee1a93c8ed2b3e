eco-03: ECO revision on the signed-off base, with the port buffers moved beside their pins
==========================================================================================

``make eco`` ran the ECO's scripted stages on route-08's final database, and ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/d2d_llr_eco.toml`` and the own checks on the result. Two whole runs failed before the third, on commit 36ef1cc. It ended in SIGNOFF PASS with link 1's moved pins in place, and its figures are in ``runs/signoff.csv``.

.. image:: eco-03.png
   :width: 100%

Failed attempts
---------------

The first ECO layout on this base moved the 515 ``mesh1_rx_`` pins and changed no cell, since nothing missed the repair's margins (setup +29.8 ps at SS on ``mesh1_rx_ready``). Its whole sign-off run failed on the static drop, and it was stopped there::

   FAIL  ir           0 of 2 items passed, 2498 s
           fail drop/VDD: 4.0767 % (at most 3), 28.5 mV at output12716 (436.536, 120.69)
           fail drop/VSS: 3.0027 % (at most 3), 21 mV at output12523 (420.498, 120.42)

The worst cells were the output buffers of the moved pins, and the inverters that feed them, all in the top rows of the north edge over link 1's receive column. Each buffer now drove its pin through 80 um of new wire, from the place where the base had left it beside the old pin. The 1,029 cells there drew several times their base current from the weakest rows of the grid, and the drop at ``output12716`` rose from 2.75% in the base to 4.08%. The charge for the new wire comes from whatever cell drives it, so the fix takes those cells out of the crowded rows. The pin stage now moves each moved port's buffer, and for an output the one-input cell that feeds that buffer alone, by the pins' own shift (commit d00319b). The long wire is then driven by the port registers, which sit in more rows than the buffers did, and the buffers sit in the centre's top rows, where the base's drop was under 0.1%. A separate build judged with ``--only ir`` gave 2.93% on VDD and 2.78% on VSS.

The second layout passed the drop, slack and frozen checks, but failed on slew::

   FAIL  electrical   11 of 13 items passed, 2264 s
           fail slew/func_eco/SS: 17 pins over; worst _054561_/A 0.3273 ns (at most 0.32), _054586_/A 0.3267 ns (at most 0.32)

The registers now drove the 80 um of wire, and 180 slew, load and fanout limits were over on the router's extracted wires. The repair's ``repair_design`` without margin had added 64 buffers, which brought every pin within the limit on the router's extraction, but sign-off read 17 inverter inputs up to 2.3% over it. That run was stopped there. The base flow's slew margin of 15% gave 171 buffers, but a trace of their drivers showed many on nets away from the move (in link 0, the loss handler and the APB front end), whose slews the base had signed off. Marking those nets don't-touch did not keep the repair off them. A margin of 5% gave 85 buffers, every one of them on a net of the moved pins or their boundary cells, and the repair stage now stops if it adds a cell anywhere else (commit 36ef1cc).

What the ECO changed
--------------------

::

   Each pin moves by -80.016 um, -1667 tracks of 0.048 um
   New places checked: on track, inside the die, in order, clear of 1545 other pins on the edge
   The bus lands at x 322.704 to 372.072 um, 100 % of it inside the centre
   Cells that follow the moved pins: 1029, 515 port buffers and 514 cells that feed an output buffer alone
   Legalized them at most 0.444 um from their targets

The registers then drove 80 um more wire, and 180 slew, load and fanout limits were over. ``repair_design`` with a 5% slew margin added 85 buffers on those nets. Setup stayed above the repair's 10 ps margin everywhere, so ``repair_timing`` did not run, and no hold check missed.

.. list-table:: Port slack on the router's extracted wires at SS (ps)
   :header-rows: 1

   * - Ports
     - Base, base budgets
     - Base, ECO budgets, pins moved
     - ECO, after repair
   * - Adapter outputs
     - 145.8
     - 56.8
     - 56.8
   * - Mesh inputs
     - 101.8
     - 39.8
     - 39.8
   * - Moved pins (``mesh1_rx_*``)
     - -
     - 33.9
     - 43.6

The base left 145.8 ps on the adapter outputs and 101.8 ps on the mesh inputs, both above the 100 ps that the plan asked for. The ECO takes 89 ps and 62 ps of that, which leaves 56.8 ps and 39.8 ps, so the budgets themselves needed no repair. Only the moved pins did.

Database comparison
-------------------

``make eco_compare`` reads both final DEFs::

   Clock network: unchanged, 664 cells with masters and places, 666 nets, 18500 sinks
   Instances added        85  load_slew20928 load_slew20929 load_slew20930 load_slew20931 load_slew20932
   Instances resized       0
   Instances moved      1029  _054364_ _054365_ _054366_ _054367_ _054368_
   Instances removed       0
   Disturbed: 1114 of the base's 69362 cells (fill, taps and macros aside), 1.61 % (limit 5.0 %)
   Nets rerouted: 1576 of 75413, 5 of them clock nets, new nets 85, nets gone 0
   Pins moved: 515  mesh1_rx_data[0] mesh1_rx_data[1] mesh1_rx_data[2] mesh1_rx_data[3] mesh1_rx_data[4]
   PASS clock network unchanged and share within the limit

The clock network has the same cells, places, nets and sinks. The detailed router moved the wires of 5 clock nets beside the rerouted nets, which the frozen check does not compare.

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 753 s
           note: pins: frozen.except allows 515 changes
   PASS  ir           2 of 2 items passed, 2841 s
   PASS  drc          3 of 3 items passed, 5289 s
   PASS  routing      6 of 6 items passed, 5761 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, route-08
     - ECO, eco-03
   * - Setup, worst, sign-off (ps)
     - +49.4 (SS)
     - +49.4 (SS), inside link 1's steering as in the base
   * - Worst output, setup, sign-off (ps)
     - +159.8 (SS, ``mesh1_tx_credit``)
     - +75.9 (SS, ``adp1_tx_valid``)
   * - Hold, worst, sign-off (ps)
     - +7.2 (FF)
     - +7.2 (FF)
   * - Static drop VDD, VSS (estimate)
     - 2.85%, 2.80%
     - 2.93%, 2.79%
   * - Port registers from the mean, sign-off, SS, TT and FF (ps)
     - 9.4, 11.0, 12.5
     - 9.5, 10.9, 12.5
   * - Disturbed share (goal ``eco_disturbed_pct``, at most 5)
     - -
     - 1.61

The frozen check found no change in ports, pins (beyond the 515 that ``except`` lists), clock tree, logic, outline or pin order. Each new port entry binds the ports that it names: in the constraints that sign-off applied in ``func_eco`` (``timing/func_eco/SS/sta.tsv`` of the run), 1,120 outputs carry the 445 ps output delay and 1,028 inputs the 462 ps input delay, which are exactly the ``adp*`` outputs and ``mesh*`` inputs of the layout, and the sdc check's ``unmatched`` item found no entry that binds nothing.

The hand-off views of this layout were built with ``make handoff_d2d_llr_eco``. ``make check_views_d2d_llr_eco`` passed the LEF checks, with every ``mesh1_rx_*`` pin moved by 80.016 um and every other pin where the base's LEF has it, and the model checks, with the Liberty models within 1.12 ps of flat timing at SS, TT and FF. It ran before the sign-off run had ended, so its GDS check failed then for want of a report. Run afterwards by hand, ``scripts/check_gds.py`` failed twice more on faults of its own: it did not expand ``$eco`` in the configured GDS path, and it wanted every DEF that the run read to be the views' DEF, while this run also reads the base's DEF as the start of its frozen check. With both mended (commit 20fada4) it passed 3 of 3 on this layout and on route-08's, and failed on route-08's GDS given as the ECO's. ``make check_views_d2d_llr_eco`` then passed every check at commit 6260013 (LEF 11, models 12, GDS 3).

The whole sign-off of this layout with the release bars passed at commits 5a45fd9 and 4fe89c9 (run release-01).

