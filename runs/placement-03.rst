placement-03: placed timing met with ideal clocks
=================================================

Commit 32c13c5 placed with no setup or hold miss at the slow corner in either mode. No timing repair ran. This run also fixes the size record of the first full synthesis.

.. image:: placement-03.png
   :width: 100%

::

   Cells (macros and taps aside): 63377
   Share of SLVT cells: 8.1 % (limit 32 %)
   Worst setup slack: 1.0 ps
   Worst hold slack: 8.9 ps
   Design area 34912 um^2 46% utilization.
   u_link0.u_tx.sel_data[200]$_DFF_P_/D   814.9  813.9   1.0 (MET)

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - ``func``
     - 1.0
     - 0.0
     - 8.9
   * - ``shift``
     - 153.5
     - 0.0
     - 7.1

Size
----

The planned 49,000 cells as placed rested on about 12,000 flops. The RTL holds 17,902 flops after synthesis (52,294 cells), and 63,377 cells were placed. The flops by unit, from the synthesized netlist, are below. Combinational cells carry no unit name in the flat netlist, so only flops are given per unit.

.. list-table::
   :header-rows: 1

   * - Unit (each link)
     - Flops
     - Planned
   * - Transmit path (ingress and skid, decode, hold and select registers)
     - 2,755
     - 1,700
   * - Steering and adapter output (output and skid registers, lane codes)
     - 1,661
     - 1,100
   * - Retry buffer read register
     - 518
     - (in transmit)
   * - Receive elastic buffer
     - 1,089
     - 1,100
   * - Outstanding table
     - 1,470
     - 1,700 (with mesh output)
   * - Mesh receive output
     - 1,048
     -
   * - Loss handler, registers and APB (shared)
     - 826
     - 700

The transmit side is where the count grew: a skid register and a hold register after the retry buffer's read register, each 512 bits, keep replay at one beat per cycle with registered back-pressure, and the adapter output has its own 544-bit skid register. The outstanding table costs about ten cells an entry, so ``OT_ENTRIES`` can move the count by only a few hundred cells. Nothing is added or removed to reach a size, so the planned size is corrected in the plan and the count stands at about 63,000 placed cells, within the specification's ceiling of 98,000.

What was not run: clock tree, routing, timing repair, hold repair and the sign-off command beyond its early checks.
