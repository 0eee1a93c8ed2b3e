route-01: first routed layout
=============================

The flow ran on the RTL of commit 7a54476 through clock tree, repair at both corners, global and detailed routing, fill and the final DEF. It routed with no violation, met setup and hold in the router's own extraction, and was timed by ``signoff run --only slack,electrical,clocks``.

The first tree hung all four retry SRAMs of a link on one leaf net whose buffer stood 60 to 145 um away. Their clock arrived at 729 ps against 350 ps at the flops, and hold at their inputs missed by 328 ps. Each SRAM now gets a buffer of its own at its clock pin, fed from a net of the register tree above its nearest leaf, and is clocked ahead of the registers (see route-02). With low threshold cells the tree reached 350 ps, exactly the insertion limit, so the tree uses super-low threshold buffers, which gave 255 to 275 ps.

Sign-off met setup in every mode and corner. It failed on three things:

::

   fail slew/func/SS: 22 pins over; worst u_link0.u_table.pending_header[1]$_DFF_P_/SE 0.3481 ns (at most 0.32)
   fail hold/func/FF: -0.026693 ns (at least 0), scan_in[6] to u_link0.u_retry.read_data[78]$_DFF_P_/SI; 8 of 39053 endpoints miss
   fail removal/shift/FF: -0.009611 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The scan enable is held by case analysis in both modes, and the repair left all of its 17,900 loads behind one port buffer, so its slew was never repaired. The repair on global routes now buffers ports under case analysis too, with 15% of the slew limit kept in hand. The scan input met hold by 10 ps on the router's estimates and missed by 27 ps at sign-off, where the capturing flop is 37 ps later than the reference register of the port. The repair on global routes now keeps 20 ps of hold margin. In shift mode ``rst_n`` is an ordinary input, and the removal check at the core reset synchronizer needs its clock earlier, because delay on ``rst_n`` would lengthen the bounded functional path from ``rst_n`` through the same flops. Both synchronizer flops are now clocked one level ahead of their leaf.

Signoff's OpenSTA also warned ``pin port_buffer_test_mode:12 not found`` while reading the SPEF, because the flow named the nets behind the test port buffers exactly as the buffers. Those nets now have names of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final
     - Sign-off
   * - Setup, func, SS (ps)
     - +52.0
     - met
   * - Hold, func, SS (ps)
     - +20.0
     - -13.1 (1 endpoint)
   * - Hold, func, FF (ps)
     - +9.8
     - -26.7 (8 endpoints)
   * - Removal, shift, FF (ps)
     - not timed
     - -9.6 (2 endpoints)
   * - Slew over the limit
     - none seen
     - 22 pins
   * - Hold buffers
     - about 13,600
     -
   * - Global route overflow
     - 0 (830 tracks over the adjusted capacity, all on free tracks)
     -
   * - Router violations
     - 0
     -

What went unchecked: the clock checks of this run had not finished when the layout was replaced, and nothing but timing and the electrical checks ran.
