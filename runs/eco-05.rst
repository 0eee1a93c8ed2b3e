eco-05: ECO revision on route-09, with room for the moved bus
==============================================================

The ECO was rebuilt on each base layout of route-09 by ``make eco``, so that its netlist stays equivalent to the mended RTL. The ECO scripts of eco-04 passed sign-off's timing on the first base but not its slew limit, and the repair now keeps more room on the nets of the moved bus (commit c5c84d9). The layout signed off is the one built on route-09's second base (commit 618cda9).

.. image:: eco-05.png
   :width: 100%

Slews on the moved bus
----------------------

On route-09's first base, eco-04's scripts added 144 buffers in the first repair round and left every slew at least 4.9% under the limit on the router's extraction, with +10.9 ps of setup at SS. Sign-off's slack check passed (+17.6 ps), but its electrical check failed::

   fail slew/func_eco/SS: 4 pins over; worst _054936_/A 0.3275 ns (at most 0.32), _054835_/A 0.3243 ns (at most 0.32)

All four pins lie on nets from link 1's mesh receive output registers to their moved output inverters. Read into the router's own timer, sign-off's parasitics gave the register ``mesh_rx_data[144]`` a load of 20.29 fF and an output slew of 322.5 ps, where the router's extraction gave 18.55 fF and 294.5 ps. Over the 2,940 pins of the 1,543 nets of the moved pins and their boundary cells, sign-off's slew was up to 14.0% above the router's (``_054820_/A``), while the median over pins above 200 ps was 6% below it. The moved bus runs as parallel wires, whose coupling the two extractions count differently. The room of 2.5% that the repair kept had been set from eco-04, where the two differed by at most 2.3%.

The repair now finds the nets from the moved pins through buffers and inverters to the first other cell (``port_chain_nets`` in ``eco/ports.tcl``). When a pin of these nets has less than 15% room under the slew limit on the router's extraction, the round repairs them again with that margin, every other signal net held for the while, and the last round fails if the room is still short (``eco_bus_room`` in ``eco/settings.tcl``). On the first base this added 271 buffers and resized 5 cells, left 15.0% of room on the bus, and sign-off's slack and electrical checks passed (setup +17.2 ps, hold +5.6 ps). The whole sign-off of that layout then failed the static drop of its base (3.24% on VDD at the same point as route-09's 3.07%) and was stopped, as route-09 records.

On route-09's second base
-------------------------

On the base with the straps centred on the pads, the first round added 253 buffers and resized 2 cells, and the second added 1 more. The rounds left 15.2% of room on the bus and +15.7 ps of setup at SS on the router's extraction. Sign-off's drop check alone read 2.81% on VDD.

``make eco_compare``::

   Clock network: unchanged, 707 cells with masters and places, 709 nets, 18545 sinks
   Clock wiring: unchanged, 116225 segments, vias and patches on 709 nets
   Instances added       254  load_slew21098 load_slew21099 load_slew21100 load_slew21101 load_slew21102
   Instances resized       2  _081174_ hold20446
   Instances moved      1028  _054792_ _054793_ _054794_ _054795_ _054796_
   Instances removed       0
   Disturbed: 1283 of the base's 70008 cells (fill, taps and macros aside), 1.83 % (limit 5.0 %)
   Nets rerouted: 1557 of 76066, 0 of them clock nets, new nets 254, nets gone 0
   Nets rerouted beside the ECO's own, with no moved pin or changed cell: 11  _014319_ _014376_ _014406_ _024301_ _046196_
   Pins moved: 515  mesh1_rx_data[0] mesh1_rx_data[1] mesh1_rx_data[2] mesh1_rx_data[3] mesh1_rx_data[4]
   PASS clock network and its wiring unchanged, share within the limit

Sign-off
--------

The record run of route-09 (commit 618cda9, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout) signed off this layout beside the base::

   PASS  frozen       7 of 7 items passed, 330 s
           note: pins: frozen.except allows 515 changes
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  slack        45 of 45 items passed, 862 s
   PASS  drc          3 of 3 items passed, 2608 s
   PASS  clocks       16 of 16 items passed, 2788 s
   PASS  routing      6 of 6 items passed, 3061 s
   PASS  ir           2 of 2 items passed, 3074 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_llr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: pass
   clock metrics: pass
   make signoff-eco: every step passed

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - eco-04
     - eco-05
   * - Setup, worst (ps)
     - +49.4 (SS), inside link 1's steering
     - +19.9 (SS), ``mesh1_rx_ready`` to ``u_link1.u_mesh_out.skid_valid``
   * - Hold, worst (ps)
     - +7.2 (FF)
     - +9.3 (FF), the base's path
   * - Worst slew against the limit of 320 ps, SS
     - 316.4 ps (``_054553_/A``)
     - 301.0 ps (``_054820_/A``)
   * - Static drop VDD, VSS (estimate)
     - 2.95%, 2.79%
     - 2.81%, 2.58%, at the base's worst points
   * - Cells added, resized, moved, disturbed share
     - 83, 0, 1,029, 1.60%
     - 254, 2, 1,028, 1.83%
   * - Nets rerouted beside the ECO's own, clock nets among them
     - 27, none
     - 11, none
   * - Port registers from the mean, sign-off, SS, TT and FF (ps)
     - 9.7, 10.8, 12.3
     - 10.8, 10.5, 10.9
   * - Power of the workload, total (mW, estimate)
     - 209.6
     - 209.2

The worst setup path is now the moved bus's ready input, at the ECO's budget of 462 ps, where eco-04's base had left 101.8 ps on the mesh inputs and route-09's second base leaves 107.9 ps. The router's extraction gave that path +15.7 ps. The slew of the worst pin on the moved bus is 301.0 ps in sign-off's extraction, 5.9% under the limit, with the room of 15% on the router's.
