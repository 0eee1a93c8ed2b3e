Implementation plan
===================

The link-loss and replay unit (``d2d_llr``) is placed on a compute chiplet between the mesh stop and the die-to-die adapters of two x64 links. Each link is an advanced-package module of 64 lanes (*Chiplet Interconnects: UCIe vs BoW vs AIB Compared*, section Side by side) at 8 GT/s, which carries 64 x 8 Gb/s = 64 GB/s in each direction. Links of this kind trade a modest rate per wire for many wires, because die edge is scarce (same document, section Three standards, one problem). A link therefore depends on all of its lanes, and the unit steers around a failed lane instead of giving up the link. The chiplet carries four of these units.

For each link the unit keeps every transmitted flit until the far die acknowledges it, replays flits on request, steers 64 logical lanes onto 68 physical lanes, delivers received flits in order across a retrain, and tracks the requests that this die has outstanding on the far die. One loss handler drives repair, degrade and replay restart for both links. The unit moves one 512-bit beat per cycle in each direction of each link, which is 64 bytes x 1.125 GHz = 72 GB/s, above the rate of the link. It is built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C).

What you can see at the ports and registers is given in the Interface specification, and this plan does not repeat it. The adapter keeps CRC and sequence numbers. The lane map is the one in the Interface specification, section Lane map and width.

Levels
------

The design is one flat level, ``d2d_llr``. At about 49,000 cells and 18 macros a flat layout places and routes in minutes. One clock tree meets the skew and insertion limits more easily than a tree split across partitions, and the pin move of the ECO revision is a change at the top in any case. Flat timing across a hierarchy does not apply, because the design is one level.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Core clock
     - 888.889 ps (1.125 GHz) in ``func`` and ``func_eco``, 10 ns in ``shift``
   * - ``apb_pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns in every mode
   * - ``rst_n``
     - Core reset, active low
     - Asserted asynchronously, released through a two-stage synchronizer
   * - ``apb_presetn``
     - APB reset, active low
     - The same, in the APB domain
   * - ``func``, ``shift``
     - Modes of the base revision
     - Functional, and scan shift at 100 MHz on both clocks
   * - ``func_eco``, ``shift``
     - Modes of the ECO revision
     - The same modes under the ECO port budgets

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. Cells and nets carry 5% OCV, early and late, and the SRAMs carry 10% because their views are typical only.

Datapath registers have no reset. Control registers take a synchronous reset from a pipelined copy of the synchronized reset in each region. Only the reset synchronizers use flops with an asynchronous reset, because ASAP7 has no scan flop with an asynchronous reset. ``test_mode`` bypasses the synchronizers. What a reset of one domain alone does is given in the Interface specification, sections Core reset alone and APB reset alone.

The APB front end runs on ``apb_pclk`` and passes each access to the core register file through a four-phase request and acknowledge. Each direction goes through a two-flop synchronizer, and address and data are held stable until the acknowledge returns. The crossings are bounded by one core period.

Units of one link
-----------------

Every port is registered at the boundary, with nothing but buffers between pin and flop. Each ``ready`` input loads one flop and the select of a two-entry skid buffer. The header fields and the link tag are given in the Interface specification, section Flits. The tag field is sized for 80 entries.

Transmit path
~~~~~~~~~~~~~

A beat from the mesh stop passes four register stages, so it reaches the adapter port 4 cycles after it is taken, within the limit of 5.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Work
   * - 1
     - Ingress
     - ``meshL_tx_`` pin register with its skid buffer.
   * - 2
     - Decode
     - A request takes an outstanding-table entry, and its link tag is substituted into the header.
   * - 3
     - Select
     - Chooses a new or a replayed beat and advances the pointers in the same cycle. Each new beat is written into the retry buffer as it passes.
   * - 4
     - Output
     - Lane steering into the output register, which drives ``adpL_tx_`` with its skid register.

The retry buffer contains four 256x128 SRAMs side by side, 512 bits by 256 beats, which hold 64 flits indexed by sequence number modulo 64. New flits stall while 64 flits are unacknowledged, and an acknowledge frees every flit up to its number.

Replay
~~~~~~

A retry request is registered at the pin and acts on the select stage in the next cycle. It cuts the flit in progress. The beats of that flit that were already selected are in the retry buffer, so the select, output and skid registers are emptied and the select stage reads the retry buffer from the requested flit onward. When the replay reaches the cut flit, its remaining beats come from the decode stage as new beats and are written as they pass. The retry buffer is single-ported, and this order keeps a read and a write out of the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Retry pin register.
   * - 2
     - Select stage cuts the flit in progress, empties the output stages and addresses the retry buffer.
   * - 3
     - SRAM read.
   * - 4
     - Read register.
   * - 5
     - Lane steering into the output register. The beat is offered with ``first``, ``replay`` and its flit's number on ``adpL_tx_seq``.

The first replayed beat is offered 5 cycles after the retry, at full and at half rate, and the limit is 7. Cycles in which ``adpL_tx_ready`` is low add to this. A retry during a replay cuts the replay in the same way. A retrain restarts replay through the same path, so no beat steered with an old lane map leaves after a retrain.

Lane steering
~~~~~~~~~~~~~

The output stage maps 512 logical bits onto 68 physical lanes of 8 bits. At full width each physical lane takes logical lane p - k, where k (0 to 4) counts the failed lanes below it. At half width 32 physical lanes carry each beat in two cycles, lower half first. Each output bit is then a mux of about 7 inputs. The shift amounts are a shadow copy in the steering unit, loaded by the loss handler while the link is stopped. The half-select flop is replicated for each lane group, so no select drives more than about 64 bits.

Receive elastic buffer
~~~~~~~~~~~~~~~~~~~~~~

Four 64x256 SRAMs form two banks of 512 bits by 64 beats, 32 flits in all. Beats alternate between the banks by beat number. A write and a read in one cycle collide only when both address the same bank, and the reader then waits one cycle, after which they alternate again. The write side keeps the next expected sequence number and writes a flit only when its number matches. Every other flit is dropped and counted. The expected number advances when a flit's fourth beat is written, and only then can the reader see the flit. The adapter marks beat 0 with ``adpL_rx_first`` and finishes every flit that it has started, also across a retrain or a link loss, so a partial flit is discarded only at initialization. ``adpL_rx_ready`` falls while fewer free beats remain than the input pipeline holds.

Outstanding table
~~~~~~~~~~~~~~~~~

A 128x64 payload SRAM and a flop state array track the requests sent to the far die, 48 entries per link (parameter ``OT_ENTRIES``, accepted from 48 to 80, planned at 64 and set from the first synthesis as below). The mesh stop sends a request only when it holds a credit. The unit returns ``OT_ENTRIES`` credits once for each core reset, after the drain interval of the first successful initialization or at once when that initialization fails, and one credit each time an entry is freed. A request in decode therefore always finds a free entry and never stalls the completions behind it.

A request takes the next free entry, which is computed a cycle ahead. The entry number and the entry's 2-bit generation form the link tag, and the original header is written to the entry's row. A completion reads the row back, restores the requester's tag and frees the entry. It is accepted only if the entry is in use and the generation matches, and anything else is dropped and counted. The SRAM sees at most one allocation and one completion every four cycles, so one port with reads first and one buffered write serves both.

When retraining fails, the table walks every entry in use, returns a completion with ``meshL_rx_poison`` set and advances the entry's generation. New requests on a down link are completed at once with poison, without an SRAM access. Completions and poisoned completions share ``meshL_rx_`` through one arbiter ahead of its skid buffer. Poisoned completions can need more than one beat per cycle, so ``meshL_tx_ready`` may fall while they wait.

Shared units
------------

The loss handler keeps one state machine per link. An error report or a failed-lane map starts a retrain. With four or fewer failed lanes it asks the PHY for repair, with more it asks for degrade onto the half that has no failed lane, and with failures in both halves it takes the link down. On success it loads the new lane map into the steering unit and restarts replay from the oldest unacknowledged flit, in sequence order, at the new width. A retrain that fails or times out takes the link down.

A link comes up only through initialization, after reset, when software revives a down link once the poison walk has finished, or when the far end asks for it on ``adpL_phy_far_init``. In the last case the unit first takes an up link down and walks its table, so that neither end strands outstanding requests. Both ends empty their retry buffers and restart sequence numbers at 0. The first successful initialization after a core reset is followed by the ``DRAIN`` interval, in which the table drops every completion and completes requests at once with poison, because the far die may still answer requests that the reset forgot. The interval counts from link-up, since the far die cannot send those answers earlier. The credits start when it ends.

The register file holds the control, state, width, failed-lane map, counters and interrupt registers of the Interface specification, section Registers.

Size
----

The figures below are estimates. None of them comes from synthesis yet.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flops per link
     - Cells per link
     - Cells, both links
   * - Transmit path and retry control
     - 1,700
     - 4,200
     - 8,400
   * - Steering and adapter output
     - 1,100
     - 3,600
     - 7,200
   * - Receive elastic buffer
     - 1,100
     - 2,600
     - 5,200
   * - Outstanding table and mesh receive output
     - 1,700
     - 3,500
     - 7,000
   * - Loss handler and registers (shared)
     - 700 in all
     - 2,800 in all
     - 2,800
   * - Total
     - 11,900 in all
     -
     - 30,600

The target of about 49,000 cells counts cells as placed, with scan, repair and buffers. Synthesis is expected to give about 31,000. Each outstanding entry costs only about ten cells, so the range of ``OT_ENTRIES`` moves the total by a few hundred cells at most. At the first synthesis the cells are counted and ``OT_ENTRIES`` is set within 48 to 80 to come nearest the target. If the count is still far off, the planned size in this document is corrected with its breakdown. Nothing is added to reach a size.

Measured
~~~~~~~~

The first synthesis of the full RTL, at 64 entries, gave 52,294 cells with 17,902 flops, and 63,377 cells were placed (run placement-03 in ``runs/``, commit 32c13c5). Every value of ``OT_ENTRIES`` from 48 to 80 leaves the count far above 49,000, and 48 comes nearest, so ``OT_ENTRIES`` is 48. Throughput does not depend on it.

The planned size is therefore corrected to about 63,000 cells as placed, within the specification's ceiling of 98,000. The flops by unit, from the synthesized netlist, are below. The flat netlist keeps unit names on flops only.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flops per link
     - Planned
   * - Transmit path (ingress and skid, decode, hold and select registers)
     - 2,755
     - 1,700
   * - Retry buffer read register
     - 518
     - (in transmit)
   * - Steering and adapter output
     - 1,661
     - 1,100
   * - Receive elastic buffer
     - 1,089
     - 1,100
   * - Outstanding table
     - 1,470
     - 1,700 with mesh output
   * - Mesh receive output
     - 1,048
     -
   * - Loss handler, registers and APB (shared, in all)
     - 826
     - 700

The growth is on the transmit side. A skid register after the ingress, a hold register after the retry buffer's read register, and a skid register after the adapter output (each 512 or 544 bits) keep replay and transmit at one beat per cycle with registered back-pressure. Nothing was added to reach a size, and nothing was removed.

Main sizes and margins
----------------------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 19 19

   * - Macro
     - Count
     - Size (um)
     - Area each (um2)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 1,404.5
     - 11,235.8
   * - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.8
     - 1,556.1
     - 12,448.8
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - 361.2
     - 722.3
   * - Total
     - 18
     -
     -
     - 24,406.9

The standard cells are estimated at about 8,000 um2. About 12,000 mux-D scan flops at 0.36 um2 take 4,400 um2, and about 37,000 other cells at an average of 0.1 um2 take 3,700 um2. Tap cells add a few hundred um2, taken here as 300 um2. Utilization is counted as cells, taps and macros over the core, so at 46% the core is (24,400 + 8,000 + 300) / 0.46 = about 71,100 um2. A 5:1 strip of that area is 596 um long and 119 um deep (596 x 119 = 70,900 um2, 46.1%).

The preliminary core outline is therefore 596 x 119 um. It is preliminary until RTL freeze, when it is set from the measured area and joins the specification's limits.

The macro row leaves almost no slack along the strip. Taking a pin channel of about 12 um for every pair, one link's row is 2 x (2 x 16.72 + 12) + 2 x (2 x 33.25 + 12) = 247.9 um, and both links take 495.8 um. The centre region adds at least 100 um, which brings the row to 595.8 um against a core of 596 um. This leaves no room along the strip for keep-outs between the pairs, and the APB and test logic at the west end must fit in the bands above and below the macros of link 0. The outline set at RTL freeze must therefore be checked against the macro row with its keep-outs, and not only against the area.

Across the strip, the 84 um retry buffers leave (119 - 84) / 2 = 17.5 um above and below them for the north and south register bands. The 46.8 um elastic buffers leave 36 um on each side.

Routing over the macros is on M5 to M7, because the SRAMs block M1 to M4 only. Above one link's 248 um of macro row, M5 (48 nm pitch) and M7 (64 nm pitch) give 248 / 0.048 + 248 / 0.064 = about 9,000 vertical tracks, against a little over 1,000 signals per link that cross the row.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Edge
     - Ports
     - Pins
     - Length (um)
     - Pitch (um)
   * - North
     - ``mesh0_*``, ``mesh1_*``
     - 2,060
     - 496 (centre kept free)
     - 0.24
   * - South
     - ``adp0_*``, ``adp1_*``, ``clk``, ``rst_n``
     - 2,336
     - 596
     - 0.26
   * - West
     - ``apb_*``, ``irq``, ``test_mode``, ``scan_*``
     - 118
     - 119
     - 1.0

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Sign-off holds each port register within 44 ps of that mean, which is 5% of the period. The clock sees 5% OCV over an insertion delay of up to 350 ps, which is 17 ps. A port with a budget B outside the block therefore has 888.9 - B - 27 - 44 - 17 ps inside it in the worst case, where 27 ps is the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Budget outside (ps)
     - Inside the block (ps)
   * - Adapter inputs, adapter outputs (base)
     - 356
     - 888.9 - 356 - 27 - 44 - 17 = 445
   * - Adapter outputs (ECO)
     - 445
     - 888.9 - 445 - 27 - 44 - 17 = 356
   * - Mesh inputs (base), mesh outputs
     - 400
     - 888.9 - 400 - 27 - 44 - 17 = 401
   * - Mesh inputs (ECO)
     - 462
     - 888.9 - 462 - 27 - 44 - 17 = 339

Port paths hold only buffers, so these are large margins, except for the ``ready`` inputs, which fan out to a skid buffer select.

SRAM timing
~~~~~~~~~~~

The SRAM views are typical only. Their read time of 218 ps is taken at SS with a 10% derate, which gives about 240 ps. This figure is an estimate. The read goes straight into a read register, which leaves 888.9 - 240 - 27 - 17 = about 605 ps, less the register setup. The write side has a setup of 50 ps in the view, and the SRAM clock may lead the flops by up to 60 ps, so a register to SRAM input path has 888.9 - 27 - 17 - 60 - 50 = about 735 ps.

The paths to watch are these:

* select register through steering to the output register (degrade moves bits by 32 lanes, about 130 um),
* retry request to the select stage,
* the outstanding-table allocation,
* the ``ready`` inputs.

Floorplan
---------

Link 0 fills the west half of the strip, and link 1, mirrored, the east half. In each link the transmit column is outer and the receive column inner. Between the links a centre region at least 100 um wide holds both outstanding tables and the loss handler. No pins are placed on the north edge of the centre region, so that the ECO revision can move ``mesh1_rx_`` 80 um west into it. Each link's mesh receive bus is kept within 80 um of the inner end of its column (``receive_bus_reach``), so that link 1's bus, once moved, lies wholly inside the centre region. The APB front end and the test logic sit at the west end.

::

   north   mesh0_tx_  mesh0_rx_  |  (no pins)   |  mesh1_rx_  mesh1_tx_
         +------+--------------------+--------------+---------------------+
         | APB  | transmit | receive | outstanding  | receive | transmit  |
         | test |  link 0  |  link 0 | tables, loss |  link 1 |  link 1   |
         |      |          |         | handler      |         |           |
         +------+--------------------+--------------+---------------------+
   south   adp0_*                    clk, rst_n                   adp1_*

The macros form one row along the middle of the strip. Every SRAM has all of its pins on one edge on M4, so each pair faces a shared pin channel. The orientations put the pins in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macros
     - Orientations
     - Pins north
     - Pins south
   * - Retry buffer pairs (``fakeram_256x128``)
     - MY, R0
     - write
     - read
   * - Elastic buffer pairs (``fakeram7_64x256``)
     - R180, MX
     - read
     - write

Ingress and mesh output registers are placed in the north band, adapter output and input registers in the south band, and the select registers beside the pin channels of the retry buffer. More than 1,000 signals per link cross the macro row on M5 to M7.

The acknowledge and retry pins of each link sit beside its transmit lanes, and the error and PHY control pins near the centre. ``clk`` and ``rst_n`` enter at the middle of the south edge.

Clock
-----

The ``clk`` tree starts at the middle of the south edge and runs as a trunk east and west, with balanced taps. At each corner the skew is at most 80 ps over every flip-flop of ``clk``, and the insertion delay at most 350 ps to every sink. The neighbours' budgets assume both figures.

Port registers are held within 35 ps of the mean arrival, which leaves 9 ps inside the 44 ps window of sign-off. SRAM clock pins are on the register tree and may lead the flops by a stated offset of up to 60 ps. The lead saves hold buffers at the SRAM inputs, and the clock report lists these pins apart from the flops.

Each SRAM gets a clock buffer of its own at its clock pin. Its input may take any net of the tree that feeds the registers or clock gates of the four leaves nearest the pin, or a net up to three levels above them. Every such net is timed at SS, and the SRAM takes the one that brings its lead nearest 35 ps, within -20 to 60 ps. A retry SRAM can lie more than 100 um from the nearest leaf of ungated registers, because the registers at its pins are behind clock gates, so the leaves of clock gates count too.

Hold
~~~~

A port input has a minimum delay of 0 from the mean arrival, so its register needs a path of at least its own clock offset from the mean, plus the hold time and the 8 ps of uncertainty. With port registers up to about 25 ps after the mean at FF, that is about 40 ps, and the input buffer gives about 10 ps. These hold buffers are needed by design. Elsewhere hold buffers stand for skew between neighbouring leaves, and the flow keeps them few in three ways. The scan chains are ordered by clock leaf once the tree is built, so that most shift paths start and end on one leaf. Hold repair uses the kit's delay cells, which the dont-use list for weak cells would otherwise bar. The repairs before routing aim at zero on estimated wires, and a last repair on the routed design, with extracted wires, keeps 5 ps for the difference from sign-off's own extraction.

Wide registers are gated through an ICG wrapper whose test enable is ``scan_en``.

Power
-----

Rails on M1 and M2 follow the rows. Straps on M8 and M9 carry both supplies, and via stacks join them to the rails at a pitch that the IR analysis sets. A macro grid joins the M4 supply pins of each SRAM. Signals route on M2 to M7.

The supply enters at the bumps. Each 50 x 50 um cell has a 16 um pad for each rail, and each pad feeds every M9 strap beneath it. The chip's bump grid runs on past the block's outline, so a pad that only reaches into the outline, at the east end and along the north edge, feeds the straps beneath it as well. Static drop is limited to 3% per rail (21 mV, 3% of the 0.70 V supply of the typical corner, at which the drop is analysed) at the power of the sustained workload, with 6 mW for each 256x128 or 64x256 macro and 3 mW for each 128x64. The macros draw 16 x 6 + 2 x 3 = 102 mW. Over the macro row and its channels, about 30,700 um2, that is about 3.3 W/mm2, against about 2 W/mm2 over the whole core. The macro grids therefore add M8 straps over the SRAMs, at a pitch of 5.4 um for each rail against 10 um on M9, and the row's drop is budgeted at 2.5%. The pin channels have no M8 but the bridges.

The M9 straps run across the strip at a pitch of 10 um for each rail, a fifth of the bump pitch, and the straps of each rail are centred on its pads, so every pad feeds two straps of its rail and the fed straps lie at most 40 um apart. Between fed straps the current runs on the M1 and M2 rails, which are 18 nm wide. At a pitch of 10.8 um a pad fed one strap or two, fed straps lay up to 54 um apart, and midway between two of them, over link 1's mesh output registers, the drop on VDD reached 3.07% (run route-09). Only two straps of a rail in five are fed. An SRAM that no fed strap of a rail crosses would draw that rail's current through the thin M2 rails of the rows beside it. The first whole run (route-04) read 24.93% on VDD and 26.46% on VSS there, and no offset of the bump grid reaches every SRAM. The grid therefore joins the SRAMs of each link on M8. The macro grid of each SRAM master places its M8 straps at the same heights as those over the retry SRAMs. Every strap continues across the 4 um gaps between pairs, which hold no rows.

The bridges across the pin channels and the centre follow from the bump grid. Each net is bridged at the height of each of its bump rows (25 and 75 um), on the nearest strap within 12.5 um, where the SRAMs on both sides have one. An SRAM's M8 straps are joined to each other only through its M5 straps, which are 0.12 um wide, so in an SRAM taller than the bump pitch, current that enters far from a row runs a long way on M5. Between the retry SRAMs (84 um) the nets are therefore also bridged halfway between the rows (50 and 100 um). A shorter SRAM lies within half a pitch of a row, and a bridge halfway would only bring current onto a fed M9 strap away from its pad, where M9 is thin: in run route-06 such a bridge raised the drop on VSS to 3.74% in an elastic buffer channel. The SRAM at each end of the row is checked for a fed strap of each rail. Where one crosses it, nothing more is needed. Where one lies only over the end of the strip beyond it, every strap of that rail under a pad row is bridged out to it. Where neither exists, its pin channel takes a bridge at every strap of that rail under a pad row. On the outline of this plan, that gives the west channel its VSS bridges, because no VSS pad lies over the west end. An M8 strap blocks the stacks of the rails beneath it, so the rows under a channel bridge and 0.3 um beside it are removed. The table SRAMs draw half as much as the larger SRAMs from about a quarter of their area, so twice the current density, and their M5 straps are at half the pitch.

In a hierarchy the IR-drop limit is shared between the levels, because their drops add. This block is one level and takes the whole 3% per rail, counted from the bump pads down to the cell rails. Any drop above the pads belongs to the chip's budget, which must allow for this 3% on top.

SLVT cells are limited to 32% of the cells.

Scan
----

Every flop except the reset synchronizers is a mux-D scan flop. There are 16 chains, stitched by placement and ordered by clock leaf after the clock tree (see Hold). The APB domain has a chain of its own, so no chain mixes clocks. With about 150 flops in the APB domain, the other 15 chains hold about (12,000 - 150) / 15 = 790 flops each (estimate). No chain ends on the first stage of a synchronizer. The scan ports and modes are given in the Interface specification, section Registers, interrupt and test.

Verification plan
-----------------

The Interface specification and a SystemVerilog reference model come before the RTL. Two small Murphi models check the replay protocol before the transmit and receive RTL is written. ``make model`` runs them outside CI.

* The message model covers flits, acknowledges, retries, retrains, link loss, initialization, request credits, and the allocation, completion, generation and poison of outstanding entries. A message that a state does not expect is an error.
* The transmit pipeline model follows ingress, decode, select and the single-port retry buffer cycle by cycle, with a retry or retrain at any beat of a flit, the cut flit's tail, ``ready`` stalls and half rate.

Each counterexample becomes a bench test. If a model has to be cut down to finish within five minutes, this section will say what it leaves out.

The self-checking top-level testbench is written from the Interface specification by someone other than the author of the RTL. It uses the SRAM wrappers' own behavioural models (``macros/*.sv``), because the kit's 256x128 model ORs each write into the array and the other two macros have no model. The bench runs include ``test=replay``, ``test=repair``, ``test=full``, ``test=poison`` and ``test=core_reset``. Each reset is tested alone, in mid-traffic, with an access in the first cycle after it ends.

The sustained workload drives both links in both directions with ``ready`` held high and prints ``FIGURE throughput_gbyte_s``. This is the slowest of the four streams, computed as 64 bytes times beats over cycles times the period and rounded to 0.01. It must reach 72.00, which is one beat every cycle (64 bytes x 1.125 GHz). A single lost cycle in 10,000 beats already gives 71.99. The same run gives the activity for the power analysis.

ECO revision
------------

After base sign-off, a script on the routed base database applies the ECO. It makes three changes:

* the adapter output budget grows from 356 ps to 445 ps,
* the mesh input budget grows from 400 ps to 462 ps,
* the ``mesh1_rx_`` pins move 80 um west, with their order kept.

The port buffers of the moved pins move with them, together with each one-input cell that feeds an output buffer alone, so that every port keeps its buffer beside the pin. Left in place, those cells would drive the 80 um of new wire from the north edge over link 1's receive column, where they are crowded, and the static drop there broke the limit (run eco-03). It keeps the RTL unchanged, and the netlist stays equivalent to the frozen RTL. Clock buffers, clock gates and clock nets are frozen, and every flop keeps its clock leaf. At most 5% of instances are added, resized or moved.

Each routing step of the ECO routes only the nets of the moved pins and of the cells that it adds, moves or resizes. The detailed router repairs its own violations by rerouting whatever lies beside them, clock nets included, and neither wire type FIXED nor don't-touch keeps it off a net. During the route every clock net is therefore made special, with its wiring copied as special wires that the router takes as fixed shapes, and afterwards each clock net gets its own wire back (``eco/routing.tcl``). The clock nets keep the base's wiring segment for segment and via for via, and ``make eco_compare`` fails on any clock net whose wiring differs from the base's. Other signal nets beside the ECO's own can still be moved by the router. Holding them as well gave the moved nets routes with so many detours and vias that three repair rounds left slews up to 5.7% over the limit (run eco-04). The repair runs in up to three rounds, each in a session of its own, and each round repairs what the routes of the round before break. Each round must leave 2.5% of room under every slew and load limit on the router's extraction, and 15% under the slew limit on the nets between the moved pins and their registers. Those nets run as a bus of parallel wires, on which sign-off's extraction reads slews up to 14% above the router's, against 2.3% elsewhere (run eco-05).

The ECO revision has its own sign-off configuration, ``d2d_llr_eco``, with the same limits, the modes ``func_eco`` and ``shift``, a table of what is frozen against the base, and its own port targets.

The ECO takes 89 ps from the adapter outputs (445 to 356 ps inside the block) and 62 ps from the mesh inputs (401 to 339 ps). Base timing should leave at least 100 ps of slack on both, so that after the ECO they keep at least 11 ps and 38 ps without any change, and the ECO needs few edits.

RTL freeze
----------

The RTL is frozen at commit de52f29. With that RTL and the testbench of commit 6201460 every run passes, coverage passes, and the mutant check catches 29 of 30 and 18 of 20 in control logic. None of the open items of the sign-off runs (route-02 and route-03 in ``runs/``) calls for an RTL change: they concern the supply grid, one removal check in shift mode and the static drop. A later RTL change needs a reason from a report, a review finding or a failing test.

A second review of the plan (doc/design_review.rst, section Second review) found five cases in which data could be lost or duplicated across a retrain, a failed first initialization or a core reset of one die. They changed the RTL after the freeze: three adapter ports (``adpL_tx_seq``, ``adpL_rx_first``, ``adpL_phy_far_init``), the receive framing without rollback, the far-end initialization, the credit release and the drain after the first initialization. Each bench run of those cases failed on the frozen RTL and passes on the changed one. The changed RTL adds about 40 flops and keeps every latency. The outline is not changed.

The outline follows from the measured area at freeze. The 48-entry design placed 10,440 um2 of cells and taps beside 24,407 um2 of macros, 46.3% of a 632.0 x 119.1 um core. At 46.0% the core is 75,760 um2, or 636 um at the depth of 119 um that the neighbours set. The core is therefore 636.0 x 119.1 um (5.3:1), in a die of 640.1 x 123.4 um (79,000 um2). The placed utilization, after legalization and before the clock tree, is held to 46.0% within 0.5 points, and run route-07 placed 45.95%. Hold and repair buffers added behind the clock tree raise the routed figure (47.0% in route-07, of which hold buffers 0.8 points).

One more change came from a failing test after the freeze. ``PROTOCOL_COUNT`` kept a backlog of only three refused events, so acknowledges, retries and framing errors that coincided for many cycles were undercounted (303 counted for 898 events in bench run ``registers``). The transmit path now reports up to three events a cycle and the counters add that count. The change adds no flop to any latency and leaves the outline as it is.
