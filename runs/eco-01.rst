eco-01: ECO revision on a copy of the base
==========================================

The ECO stages ran on a copy of the routed base layout of commit 9cc5270 (the layout of route-05, core 632 um wide), with ``make eco ECO_BASE=build/d2d_llr_base``. They moved the 515 ``mesh1_rx_`` pins, timed the result under ``func_eco``, repaired nothing because nothing missed, and wrote the final DEF, netlist, GDS and picture. The comparison with the base ran with ``make eco_compare``, and sign-off ran with ``--only`` on the checks below. The whole sign-off of the revision was not run.

Base slack on the ports that the ECO tightens
---------------------------------------------

``make eco_base_ports`` timed the base under its own ``func`` constraints on the router's extracted wires. Both groups leave more than the 100 ps that the plan asks for, so the tighter budgets alone break nothing.

::

   adapter_outputs       121.2 ps at the slow corner, above the 100 ps that the base should leave
   mesh_inputs           135.0 ps at the slow corner, above the 100 ps that the base should leave

Pin move
--------

``eco/pins.tcl`` moved the bus by 1667 M5 tracks, which is 80.016 um, the nearest whole number of tracks to 80 um. Every pin kept its layer, size and order, stayed on a track inside the die, and stayed at least two tracks from each of the 1,545 other pins on the north edge. The incremental route of the 515 nets started with 835 violations and ended with none.

::

   Moving 515 pins on M5, mesh1_rx_valid to mesh1_rx_data[511], from x 458.796 to 508.140 um
   Centre between the receive columns: x 267.880 to 368.172 um
   Each pin moves by -80.016 um, -1667 tracks of 0.048 um
   The bus lands at x 378.768 to 428.136 um, 0 % of it inside the centre

The checks of the new places were seen to fail in two trials with other shifts, outside the repository. At +30 um the bus ran into ``mesh1_tx_`` (``mesh1_rx_data[459] at x 533.148 um is closer than 2 tracks to mesh1_tx_data[0]``), and at -480 um 442 pins had no track near their target beyond the west edge. Both stopped before any change was made.

The bus does not land in the pin-free centre that the floorplan keeps for it. The base's pin stage constrains ``mesh1_rx_`` to the span of link 1's receive column, and the pin placer put the bus 90.6 um in from the column's inner end, so an 80 um move still ends over the receive column. The landing span was free of pins, so the move is legal, but the plan's intent holds only if the base places the bus at the inner end of its column.

Timing
------

Nothing missed the repair's 10 ps setup margin or hold on extracted wires, and no slew, load or fanout limit was broken, so the repair stage changed no cell. The worst port path after the move is ``mesh1_rx_ready`` into the skid buffer select, which lost 57 ps to the 80 um of extra wire between the moved pin and its input buffer.

.. list-table:: Worst setup slack in ps, ``func_eco`` unless named
   :header-rows: 1

   * - Ports
     - Base in ``func``, SS / FF
     - Base in ``func_eco``, SS / FF
     - ECO, router, SS / FF
     - ECO, sign-off, SS / FF
   * - Adapter outputs
     - 121.2 / 314.4
     - 32.2 / 225.4
     - 31.6 / 225.1
     - 57.3 / 246.3
   * - Mesh inputs
     - 135.0 / 297.2
     - 73.0 / 235.2
     - 16.1 / 200.7
     - 33.2 / 207.9

The first two columns come from ``eco/port_slack.tcl`` on the base, the third from the repair stage's report, and the last from the sign-off run (``output_setup`` and ``setup`` items). Hold is unchanged: the worst is +2.6 ps at FF on ``u_link1.u_rx.input_data[351]$_DFF_P_/SI`` in sign-off, as in route-05.

The base's ``func.sdc`` now takes the two budgets from Tcl variables. Read alone it gives the same constraints as before: ``write_sdc`` after reading the old and the new file gave identical files, and the timing report of the base on extracted wires was byte for byte the base's own ``final_timing.rpt``. Under ``func_eco.sdc`` the written constraints differ only in the 1,028 mesh input ``-max`` delays (400 to 462) and the 1,120 adapter output ``-max`` delays (356 to 445).

Comparison with the base
------------------------

::

   Clock network: unchanged, 665 cells with masters and places, 667 nets, 18503 sinks
   Instances added         0
   Instances resized       0
   Instances moved         0
   Instances removed       0
   Disturbed: 0 of the base's 77245 cells (fill, taps and macros aside), 0.00 % (limit 5.0 %)
   Nets rerouted: 809 of 83295, 26 of them clock nets, new nets 0, nets gone 0
   Pins moved: 515  mesh1_rx_data[0] mesh1_rx_data[1] mesh1_rx_data[2] mesh1_rx_data[3] mesh1_rx_data[4]
   PASS clock network unchanged and share within the limit

The final netlist is the base's, byte for byte. The detailed route moved wires of 294 nets beside the 515 it routed, 26 of them clock nets, with a few segments each. Their cells, places and sinks are unchanged, but the latest clock arrival in the router's report rose from 295.3 to 298.2 ps (``u_link1.u_table.poisoned_header[2]``). Routing the clock nets first did not keep them (``tools/README.rst``).

The comparison was seen to fail on two copies of the ECO's DEF, and make stopped with an error on each. In the first, ``clkbuf_0__021021_`` was changed from ``BUFx16f`` at x 92.556 um to ``BUFx12f`` at x 93.636 um, and it printed ``Clock network: CHANGED, 1 differences``. In the second, every ``INVx1_ASAP7_75t_R`` became ``INVx2_ASAP7_75t_R``, and it printed ``Disturbed: 18175 of the base's 77245 cells (fill, taps and macros aside), 23.53 % (limit 5.0 %)``.

Trial of the repair
-------------------

With nothing to repair, the repair path was tried on the same pin move with a setup margin of 40 ps, outside the repository. It inserted 8 buffers and resized 31 cells, none of them a clock cell or a register, legalized them with every other cell locked (two resized cells shifted), and rerouted 73 nets without a violation. Mesh inputs rose to +55.2 ps and adapter outputs to +64.0 ps at SS on the router's wires, and the comparison counted 39 cells disturbed, 0.05%. Sign-off's ``frozen`` check on an earlier trial agreed with the comparison's counts (1 added, 12 resized, 1 moved) and passed. In that earlier trial the registers were not yet held, and the repair resized three of them and padded hold on a scan input at +5.2 ps. The repair now holds every cell that the clock network reaches.

The repair stage's own checks were seen to fail on copies of the script with a fault put in. A register moved before the cells were sorted stopped it with ``the repair moved 1 cells that it should have left in place``. A clock buffer resized after the route stopped it with ``the clock network changed in the repair``, once its dont_touch was lifted. With the dont_touch in place the router refused the resize itself.

Run times
---------

On 4 threads, beside other work: the pin move with its route took 46 s, the repair stage 30 s, and fill and the final checks 26 s. ``make eco`` into an empty folder, GDS and picture included, took 4 minutes 22 seconds and gave the same DEF as the one signed off. The comparison took 1 to 1.5 minutes, and the base's port slack 40 s.

Sign-off
--------

``signoff run signoff/d2d_llr_eco.toml -D base=build/d2d_llr_base --only slack,electrical,frozen,clocks,sdc,constrained,exceptions,goals -j 4`` took 75 minutes beside other runs.

::

   PASS  frozen       5 of 5 items passed, 413 s
   PASS  electrical   13 of 13 items passed, 1287 s
   PASS  slack        45 of 45 items passed, 1290 s
           pass setup/func_eco/SS: 0.033216 ns (at least 0), mesh1_rx_ready to u_link1.u_mesh_out.skid_valid$_SDFFE_PP0P_/D
           pass output_setup/func_eco/SS: 0.057277 ns (at least 0), u_link1.u_steer.out_replay$_DFFE_PP_/QN to adp1_tx_replay
   PASS  exceptions   3 of 3 items passed, 4531 s
   PASS  clocks       16 of 16 items passed, 4531 s
   PASS  constrained  19 of 19 items passed, 4532 s
   PASS  sdc          21 of 21 items passed, 4539 s
   ERROR goals        0 of 3 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=807 ...
            clock_latency_ns=0.257 clock_skew_ns=0.062357 port_skew_ns=0.038629 clock_slew_ps=34.165

The goals ended in errors only because that run measured neither the bench throughput nor ``placed_cells``. A second run, ``--only routing,placement,frozen,goals``, took 16 minutes:

::

   PASS  routing      6 of 6 items passed, 926 s
           pass opens: 0 of 83295 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
   FAIL  goals        2 of 4 items passed, 0 s
           fail die_area_um2/min: 78491 (at least 78600)
           pass eco_disturbed_pct: 0 (at most 5)

The ``die_area_um2`` goal fails on this copy of the base because its core is still 632 um wide. On the earlier trial the same goal read 0.018%.

Both runs kept ports, clock tree, logic, outline and pin order. The pin shapes were added to the frozen list afterwards, with ``mesh1_rx_*`` as its one exception. Without the exception ``frozen`` failed on exactly the 515 moved pins (``fail pins: 515 changes: mesh1_rx_data[0] (was M5 459.072 123.306 459.096 123.39, is M5 379.056 123.306 379.08 123.39), ...``), and with it a run of ``--only frozen`` passed:

::

   PASS  frozen       7 of 7 items passed, 372 s
           pass pins: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: pins: frozen.except allows 515 changes

The new port entries bind exactly the ports that they name. In a scratch copy of the configuration with the adapter entry at 0.470 ns and the mesh entry at 0.490 ns, ``--early`` failed exactly these, 1,120 adapter outputs and 1,028 mesh inputs:

::

   fail input_delay/func_eco: mesh0_rx_ready, mesh0_tx_data[0], mesh0_tx_data[100] and 1025 more: [0, 0.462] ns as written at SS (min at most 0, max at least 0.49)
   fail output_delay/func_eco: adp0_phy_half, adp0_phy_kind[0], adp0_phy_kind[1] and 1117 more: [0, 0.445] ns as written at SS (min at most 0, max at least 0.47)

Entries 1 ps tighter than the SDC passed there, because ``--early`` takes port delays within 1 to 10 ps.

Open
----

- The bus lands outside the pin-free centre, as above.
- 26 clock nets carry other wires than in the base, which moves the latest clock arrival by 2.9 ps.
- The whole sign-off of the revision, with DRC and LVS of its GDS, waits for the rebuilt base.
- Equivalence was not run, since the netlist is unchanged.
