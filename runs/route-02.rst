route-02: SRAMs ahead of the tree, first whole sign-off
=======================================================

The flow ran on the RTL of commit 622dde9 from synthesis to GDS, with the fixes of route-01, and the whole sign-off ran on the result. The layout routed with no violation and met setup and hold at both corners in the router's extraction.

.. image:: route-02.png
   :width: 100%

Each SRAM now hangs on the register tree through a buffer of its own at its clock pin. The flow times every level from the leaf net up to three levels above it, and puts each buffer on the level whose SRAM leads the mean register arrival by nearest 35 ps at the slow corner. The retry SRAMs of link 1 lie up to 160 um from their nearest leaf, and lag by 5 to 11 ps even three levels up. Hanging them higher was tried and rejected: at the clock port their branch loaded the root net with 123 fF, its slew rose to 515 ps, and the insertion delay of the whole tree rose by about 100 ps.

::

   SRAM u_link0.u_retry.g_slice\[0\].u_sram.u_ram   leads the registers by  20.1 ps, 3 levels above the leaf
   SRAM u_link1.u_retry.g_slice\[0\].u_sram.u_ram   leads the registers by -11.1 ps, 3 levels above the leaf
   SRAM u_link1.u_rx.g_bank\[1\].g_half\[0\].u_sram.u_ram   leads the registers by  41.0 ps, 3 levels above the leaf
   [INFO CTS-0901]  Latency 277.5 - 292.3 ps, skew 14.8 ps, largest slew at a register 40.5 ps, wire 26626 um

The functional bound on ``rst_n``, through the reset synchronizer to ``rst_link0``, is the worst setup path of the flow. It missed by 105 ps after the tree and by 4 ps after repair on global routes, and met by 41 ps on extracted wires. Its input delay counts from the clock arrival at the reference register, about 280 ps, while ``-ignore_clock_latency`` drops only the capture side, so the path keeps about 220 ps for the reset clear and the wire to the link. The hold margin of 20 ps on global routes took 7,300 hold buffers on top of the 10,200 of the tree stage, most of them on scan inputs and port inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - Setup, slow, flow final (ps)
     - +52.0
     - +41.0
   * - Hold, slow, flow final (ps)
     - +20.0
     - +43.0
   * - Hold, fast, flow final (ps)
     - +9.8
     - +11.8
   * - Cells (macros and taps aside)
     -
     - 81,553
   * - Hold buffers
     - about 13,600
     - 17,794
   * - SLVT share
     -
     - 7.8%
   * - Cell area (um2)
     -
     - 36,616
   * - Global route overflow
     - 0 (830 over the adjusted capacity)
     - 0 (912 over the adjusted capacity)
   * - Router violations
     - 0
     - 0

Sign-off
--------

The whole run (``signoff run signoff/d2d_llr.toml -j 4``) took 96 minutes and ended in ``SIGNOFF FAIL``. Timing closed: all 45 slack items passed in both modes at SS, TT and FF. The clock checks passed with 49.8 ps of skew, a mean insertion delay of 252 ps at SS, port registers within 18.9 ps of the mean in the functional mode and a clock slew of 32.9 ps at TT. Routing (no router marker, no open or short), LVS, equivalence with the synthesized netlist and with the RTL, placement, grid, macros and structure passed.

::

   figures: setup_slack_ns=0.042096 hold_slack_ns=0.005366 timed_endpoints=82500 exceptions=16
   PASS  clocks       16 of 16 items passed, 5046 s
   PASS  slack        45 of 45 items passed, 1934 s
   FAIL  electrical   9 of 13 items passed, 1931 s
           fail slew/func/SS: 30 pins over; worst load_slew24478/A 0.542 ns (at most 0.32)
   FAIL  drc          3 of 6 items passed, 4451 s
           fail rule/M7.W.2: 4242 of 'Max. horizontal width of M7 : 640nm' at (566.35, 9.72) in d2d_llr
           fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (414.77, 77.24) in d2d_llr
           fail rule/M5.W.3: 35 of 'M5 horizontal width may not be an even integer multiple of its minimum width'

The slew misses are all on the scan enable tree. The flow's timer gives a net held by case analysis no slew, so even ``-case_ports`` added one buffer only. The repair on global routes now lifts the case analysis of ``scan_en`` and ``test_mode`` for a second ``repair_design``, and the final stage reports slew with both free (``final_limits.rpt``). This was not yet run through sign-off. The drc markers come from the supply grid built at the power stage: the stacks from the rails to the M9 straps, and over the SRAMs from M5 to M8, leave landing shapes longer than 640 nm across the direction of M6 and M7. The grid must be rebuilt with stacks that keep to these rules.

The crossings check failed because the configuration named registers that the RTL no longer has, and now names the ``host_*`` registers of the handshake. Power and the static drop were not measured, since the workload run fails in the testbench, and so does every other bench run. The bench, coverage, mutants and gate simulation fail for the same reason.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +42.1
     - +42.9
   * - func, TT
     - +162.9
     - +26.6
   * - func, FF
     - +227.1
     - +11.5
   * - shift, SS
     - +96.7
     - +24.8
   * - shift, TT
     - +203.5
     - +10.4
   * - shift, FF
     - +260.6
     - +5.4

What failed or went unchecked: drc (4,413 markers in three rules of the supply grid), electrical (scan enable slew), crossings (stale names in the configuration), power, drop, the bench throughput goal and every function check (the testbench fails in all runs), and the record row. The slew repair and the new crossing entries have not been run through sign-off yet.
