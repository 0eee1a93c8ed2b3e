eco-02: ECO revision on a base whose receive buses keep to the inner end of their columns
=========================================================================================

In eco-01 the moved ``mesh1_rx_`` bus landed over link 1's receive column, 90.6 um short of the centre, because the base's pin stage let the pin placer put the bus anywhere over the column. The base's pin stage now keeps each link's receive bus within 80 um of the inner end of its column (``receive_bus_reach`` in ``flow/settings/pins.tcl``). The flow rebuilt the base with that change (commit 400bfc1) in a separate build, and ``make eco``, ``make eco_compare`` and ``make handoff`` ran on it. Sign-off did not run on either layout.

.. image:: eco-02.png
   :width: 100%

::

   The bus lands at x 322.704 to 372.072 um, 100 % of it inside the centre
   Clock network: unchanged, 664 cells with masters and places, 666 nets, 18500 sinks
   Disturbed: 0 of the base's 69362 cells (fill, taps and macros aside), 0.00 % (limit 5.0 %)
   Nets rerouted: 691 of 75413, 8 of them clock nets, new nets 0, nets gone 0
   PASS clock network unchanged and share within the limit

.. list-table:: Worst slack in ``func_eco`` on the router's extracted wires, after the move (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - Adapter outputs
     - 56.8
     - 233.1
     - 76.6
     - 24.2
   * - Mesh inputs
     - 29.8
     - 197.0
     - 59.6
     - 24.6

Nothing missed the repair's margins, so the ECO changed no cell. The worst mesh input is ``mesh1_rx_ready`` into the skid buffer select of link 1's mesh output, which now has 80 um more wire. The base itself placed 45.95% and met timing on the router's extracted wires (setup +43.0 ps at SS, hold +7.2 ps at FF), and passed the floorplan check with the receive buses at the inner ends.

The hand-off views of both layouts were built. The ECO's LEF showed every ``mesh1_rx_`` pin moved by 80.016 um (1,667 M5 tracks) and every other pin in place, and the base's LEF given as the ECO's failed that item. The timing models of both revisions matched flat timing within 1.12 ps at SS, TT and FF. The GDS checks failed on both, as they must, because neither layout had a sign-off run to compare with.

The detailed route moved wires of 8 clock nets beside the moved nets. Their cells, places and sinks are unchanged, which is what the frozen check compares, but the wires themselves are not held.
