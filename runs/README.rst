Runs
====

Each row is one run of the flow on the full design at the specification's clock. Slack is at the slow corner with 5% derates and the 27 ps setup uncertainty, in the functional mode (``func_eco`` for an ECO run). At placement the clocks are ideal and no timing repair has run yet. After routing, slack is the flow's own on extracted wires with propagated clocks, hold is the worse of the slow and the fast corner, and each record gives what sign-off found. Overflow and DRC count are blank until the design is routed. Area is the design area that the flow reports, with cells, taps and macros, and the cell count leaves out macros, taps, end caps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `placement-01 <placement-01.rst>`_
     - 585dbbe
     - global placement
     - -49.1
     - -94.0
     - 8.3
     -
     -
     - 62,406
     - 34,663
   * - `placement-02 <placement-02.rst>`_
     - f8a4ad2
     - global placement
     - -53.4
     - -123.0
     - 9.7
     -
     -
     - 63,453
     - 34,909
   * - `placement-03 <placement-03.rst>`_
     - 32c13c5
     - global placement
     - 1.0
     - 0.0
     - 8.9
     -
     -
     - 63,377
     - 34,912
   * - `route-01 <route-01.rst>`_
     - 7a54476
     - fill and final DEF
     - 52.0
     - 0.0
     - 9.8
     - 0
     - 0
     -
     -
   * - `route-02 <route-02.rst>`_
     - 622dde9
     - GDS, whole sign-off
     - 41.0
     - 0.0
     - 11.8
     - 0
     - 0
     - 81,553
     - 36,616
   * - `route-03 <route-03.rst>`_
     - de52f29
     - GDS, open checks only
     - 91.4
     - 0.0
     - 8.4
     - 0
     - not run
     -
     - 36,268
   * - `route-04 <route-04.rst>`_
     - 4fba900
     - GDS, whole sign-off
     - 31.9
     - 0.0
     - 13.6
     - 0
     - 0
     - 78,222
     - 36,224
   * - `route-05 <route-05.rst>`_
     - f2ea5be
     - GDS, whole sign-off
     - 96.8
     - 0.0
     - 5.2
     - 0
     - 0
     - 77,294
     - 36,166
   * - `route-06 <route-06.rst>`_
     - 1a449e6
     - GDS, whole sign-off
     - 37.6
     - 0.0
     - 8.9
     - 0
     - 0
     - 70,790
     - 35,498
   * - `eco-01 <eco-01.rst>`_
     - 9cc5270 (base)
     - ECO revision to GDS, sign-off of timing, routing and the frozen base
     - 16.1
     - 0.0
     - 5.2
     - 0
     - 0
     - 77,245
     - 36,166
   * - `route-07 <route-07.rst>`_
     - 32d805a
     - GDS, whole sign-off, SIGNOFF PASS
     - 65.3
     - 0.0
     - 7.2
     - 0
     - 0
     - 71,769
     - 35,582
   * - `eco-02 <eco-02.rst>`_
     - 400bfc1
     - base and ECO revision to GDS, no sign-off
     - 29.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `route-08 <route-08.rst>`_
     - 76ca863
     - GDS, whole sign-off, SIGNOFF PASS
     - 43.0
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `eco-03 <eco-03.rst>`_, first attempt
     - 76ca863
     - ECO revision to GDS, whole sign-off stopped after it failed the static drop
     - 29.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `eco-03 <eco-03.rst>`_, second attempt
     - d00319b
     - ECO revision to GDS, whole sign-off stopped after it failed on slew
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,426
     - 35,435
   * - `eco-03 <eco-03.rst>`_
     - 36ef1cc
     - ECO revision to GDS, whole sign-off, SIGNOFF PASS
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,447
     - 35,436
   * - `release-01 <release-01.rst>`_, base
     - 4fe89c9
     - route-08's layout, whole sign-off with the release bars, SIGNOFF PASS
     - 43.0
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `release-01 <release-01.rst>`_, ECO
     - 4fe89c9
     - eco-03's layout, whole sign-off with the release bars, SIGNOFF PASS
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,447
     - 35,436
   * - `eco-04 <eco-04.rst>`_, first attempt
     - 9b23b5e
     - ECO revision with every signal net held in routing, whole sign-off stopped on slew
     - 14.1
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,465
     - 35,438
   * - `eco-04 <eco-04.rst>`_
     - eb0584c
     - ECO revision to GDS with the clock nets held, signed off in release-02
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,445
     - 35,436
   * - `release-02 <release-02.rst>`_, base
     - 87d4f2c
     - route-08's layout from a clean checkout, whole sign-off with the release bars, SIGNOFF PASS
     - 43.0
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `release-02 <release-02.rst>`_, ECO
     - 87d4f2c
     - eco-04's layout from a clean checkout, whole sign-off with the release bars, SIGNOFF PASS
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,445
     - 35,436
   * - `eco-04 <eco-04.rst>`_, record run
     - d43bb6a
     - eco-04's layout rebuilt in an empty build folder, whole sign-off with ``--record``, SIGNOFF PASS
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,445
     - 35,436
   * - `release-03 <release-03.rst>`_, base
     - 6039e3e
     - route-08's layout from a clean checkout, whole sign-off with the release bars, SIGNOFF PASS
     - 43.0
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,362
     - 35,430
   * - `release-03 <release-03.rst>`_, ECO
     - 6039e3e
     - eco-04's layout from a clean checkout, whole sign-off with the release bars against its own record, SIGNOFF PASS
     - 39.8
     - 0.0
     - 7.2
     - 0
     - 0
     - 69,445
     - 35,436
   * - `route-09 <route-09.rst>`_, first layout
     - fe7f42f
     - mended RTL to GDS, sign-off's slack and electrical checks passed, whole sign-off at c5c84d9 stopped on a static drop of 3.07%
     - 48.3
     - 0.0
     - 7.4
     - 0
     - 0
     - 69,865
     - 35,436
   * - `eco-05 <eco-05.rst>`_, first attempt
     - fe7f42f
     - eco-04's scripts on route-09's first layout, sign-off's electrical check failed on 4 slews of the moved bus
     - 10.9
     - 0.0
     - 7.4
     - 0
     - 0
     - 70,009
     - 35,447
   * - `eco-05 <eco-05.rst>`_, second attempt
     - c5c84d9
     - 15% slew room on the moved bus, slack and electrical passed, whole sign-off stopped on the base's static drop (3.24%)
     - 10.8
     - 0.0
     - 7.4
     - 0
     - 0
     - 70,136
     - not kept
   * - `route-09 <route-09.rst>`_
     - 618cda9
     - M9 straps centred on the bump pads, GDS, whole sign-off with ``--record`` from a clean checkout, SIGNOFF PASS
     - 44.5
     - 0.0
     - 9.5
     - 0
     - 0
     - 70,008
     - 35,444
   * - `eco-05 <eco-05.rst>`_
     - 618cda9
     - ECO on route-09's layout, whole sign-off with ``--record`` from a clean checkout, SIGNOFF PASS
     - 15.7
     - 0.0
     - 9.5
     - 0
     - 0
     - 70,262
     - 35,463
   * - `release-04 <release-04.rst>`_, base
     - fb6cb47
     - route-09's layout from a clean checkout, whole sign-off with the release bars, SIGNOFF PASS
     - 44.5
     - 0.0
     - 9.5
     - 0
     - 0
     - 70,008
     - 35,444
   * - `release-04 <release-04.rst>`_, ECO
     - fb6cb47
     - eco-05's layout from a clean checkout, whole sign-off with the release bars against its own record, SIGNOFF PASS
     - 15.7
     - 0.0
     - 9.5
     - 0
     - 0
     - 70,262
     - 35,463
