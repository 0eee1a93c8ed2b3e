Integration notes
=================

The link-loss and replay unit (``d2d_llr``) is a strip of about 5:1 with the mesh stop on its north edge, the die-to-die adapters of links 0 and 1 on its south edge, and APB and test on its west edge. These notes give what the neighbours must do and what they may assume. The signals and registers themselves are specified in the Interface specification, and the implementation in the Implementation plan.

Two revisions are handed over. The base revision ``d2d_llr`` meets the base port budgets. The ECO revision ``d2d_llr_eco`` is the base layout with tighter budgets on the adapter outputs and mesh inputs, and with link 1's mesh receive bus moved 80 um west together with its port buffers. Its logic is the base's, with 254 buffers added and 2 cells resized on the wires that the move made longer (run eco-05). Both have the same outline, clock network, supply grid and every other pin. Unless a section names one revision, what it says holds for both.

Mesh stop
---------

The mesh stop sends a request only while it holds a credit for that link, and it counts the credits itself. It must clear that count when it is reset with the unit, so that it holds none after a core reset. The unit returns ``OT_ENTRIES`` credits on ``meshL_tx_credit`` (48 in this release) once for each core reset, when the first initialization after it has succeeded and its drain interval has ended, or when that initialization fails. From then on it returns one credit for each entry that is freed, and no more at later initializations. A request sent without a credit is a protocol error, and the unit's behaviour is then undefined. Completions and other flits need no credit.

The receive side of the mesh stop must never wait on its transmit side. While a link is down, poisoned completions can arrive faster than ``meshL_rx_`` takes them, and ``meshL_tx_ready`` may stay low until they have left. A mesh stop that holds ``meshL_rx_ready`` low until it can send on ``meshL_tx_`` will deadlock.

A core reset ends every transaction in flight without a completion. You must therefore reset the mesh stop together with the unit, or the mesh stop must time out its own requests. For ``DRAIN`` cycles after the first successful initialization that follows a core reset, completions from the far die are dropped, and requests are completed at once with poison.

Every completion that the far die sends for a request that it received before an initialization must reach this unit within ``DRAIN`` cycles after the link is up again, including any replay after a retrain. The reset value of 4096 cycles gives it 3.6 us. If your far die can take longer, write a larger value to ``DRAIN`` during the initialization. A completion that arrives later can match an entry that a new request has taken.

Adapter
-------

The adapter keeps CRC and sequence numbers. Its obligations are these:

* It numbers every transmitted flit, new or replayed, with ``adpL_tx_seq``, and never with a count of its own, because after a retrain the unit chooses where the replay starts.
* It discards the transfer taken at the edge after the unit samples its error report or a retry, because the cut takes effect from that transfer, except after a retry that names the next number to be assigned, which cuts nothing. When a transfer with ``adpL_tx_first`` arrives before the last transfer of the flit in progress, it discards the partial flit and gives it no sequence number. The unit cuts a flit this way on a retry or a retrain, and ``adpL_tx_valid`` may fall without a transfer in the cycle after a retry.
* It applies the lane map of the Interface specification, section Lane map and width, on both sides of the link, and undoes it on receive so that ``adpL_rx_data`` arrives in logical lane order. Link initialization negotiates width and lane numbering (*Chiplet die-to-die interface: how to check compatibility by layer*, in Korean, section on the layers that each standard defines), but that document gives no lane map, so this unit defines one.
* It answers every request on ``adpL_phy_req`` with exactly one ``adpL_phy_done`` pulse, qualified by ``adpL_phy_ok``. A request that gets no answer within ``RETRAIN_TIMEOUT`` cycles takes the link down.
* It delivers on ``adpL_rx_`` only whole flits whose CRC passed, with ``adpL_rx_first`` on beat 0 and the same ``adpL_rx_seq`` on all four beats. Once it has delivered beat 0, it delivers the other three, also across a retrain or a link loss, because it may already have acknowledged the flit.
* Once a retrain has finished, it sends a retry naming its next expected flit, because acknowledges in flight during the retrain may be lost. A link is initialized only when both ends initialize together. When the far end asks for an initialization, the adapter raises ``adpL_phy_far_init`` for one cycle and completes the initialization only after the unit has raised ``adpL_phy_req`` with kind 1, because the unit first takes the link down and completes its outstanding requests with poison.

Acknowledges and retries are one-cycle events without ``ready``. An acknowledge names the last flit that the far die has received, and a retry names the first flit to replay. The numbers that the unit accepts, and what it does with the rest, are given in the Interface specification, sections Sequence numbers and acknowledges and Replay. An acknowledge or retry with a number outside those windows is ignored and counted in ``PROTOCOL_COUNT``, so a wrong number does no harm but can stall the link until a correct one arrives.

The unit holds at most 64 unacknowledged flits. At full width the link moves a flit in 256 bytes / 64 GB/s = 4 ns, so the acknowledge of a flit should come back within about 64 x 4 = 256 ns to keep the link busy. At half width the figure doubles to about 512 ns.

Clock
-----

``clk`` enters at the middle of the south edge. At every corner you may assume these figures for ``clk`` inside the block:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Insertion delay to every sink
     - at most 350 ps
   * - Skew over every flip-flop
     - at most 80 ps
   * - Port registers from the mean arrival
     - within 35 ps

The measured figures below are those that a neighbour sees at the port registers. They come from the sign-off runs of the two layouts (route-09 for the base and eco-05 for the ECO, both in route-09's record run), with the parasitics that sign-off extracted, and from ``scripts/clock_metrics.tcl`` on the same files. The ECO changes no clock cell, clock net, clock sink or clock wire (``make eco_compare``, run eco-05), so its clock differs from the base's only by the coupling to signal wires that were routed again beside it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, ``func`` mode
     - Base (route-09)
     - ECO (eco-05)
   * - Insertion delay, latest and earliest sink, SS (ps)
     - 266.3, 192.2
     - 266.3, 192.2
   * - Insertion delay, latest and earliest sink, FF (ps)
     - 181.0, 130.1
     - 181.0, 130.1
   * - Mean arrival at the flops, SS and FF (ps)
     - 253.8, 169.4
     - 254.2, 169.6
   * - Skew over the flops, SS and FF (ps)
     - 54.3, 36.9
     - 54.3, 36.9
   * - Port registers, largest distance from the mean arrival, SS and FF (ps)
     - 22.6, 16.2
     - 22.9, 16.4
   * - Port registers, largest distance from the mean arrival, sign-off, SS, TT and FF (ps)
     - 11.1, 10.7, 11.1
     - 10.8, 10.5, 10.9

The sign-off command and the own script count the port registers differently, so their figures differ. The port budgets above count from the mean arrival that sign-off computes.

``apb_pclk`` is asynchronous to ``clk``.

Reset and initialization
------------------------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles, as the Interface specification, section Clocks and resets, gives. Either may be asserted and released at any time, without regard to the other, because each is synchronized inside the block. While ``test_mode`` is high the synchronizers are bypassed, so hold ``test_mode`` low in functional operation.

While the core domain is in reset, every ``valid`` and ``ready`` output of the stream ports, ``meshL_tx_credit``, ``adpL_phy_req`` and ``irq`` are low, and no port takes a transfer. A core reset ends every transaction in flight without a completion and takes both links down. These rules follow for the neighbours:

* Reset the mesh stop together with the unit, or let it time out its own requests. It must clear its credit count in the same reset, because the unit returns its ``OT_ENTRIES`` credits once after each core reset (see Mesh stop above).
* The adapter need not be reset with the unit. After a core reset the unit asks it to initialize every link whose ``CTRL.enable`` is set, with ``adpL_phy_req`` and kind 1. Sequence numbers restart at 0 on both ends only through that initialization, so the adapter must not resume a link from its old numbers.
* For ``DRAIN`` cycles after the first successful initialization that follows a core reset, completions from the far die are dropped, and requests are completed at once with poison.
* An APB reset alone changes no stream, credit or link state. An APB access while the core is in reset ends with ``apb_pslverr`` high.

The order in which the two domains leave reset is free.

Port timing
-----------

Each budget below is the part of the cycle that the neighbour may use outside the block, counted from the mean arrival of the clock at the port registers. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output drives 5 fF. The minimum delay is 0 ps in both directions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Base (ps)
     - ECO (ps)
   * - Adapter inputs (every ``adpL_*`` input)
     - ``clk``
     - 356
     - 356
   * - Adapter outputs (every ``adpL_*`` output)
     - ``clk``
     - 356
     - 445
   * - Mesh inputs (every ``meshL_*`` input)
     - ``clk``
     - 400
     - 462
   * - Mesh outputs (every ``meshL_*`` output)
     - ``clk``
     - 400
     - 400
   * - ``irq``, ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 356
     - 356
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_pclk``
     - 356
     - 356
   * - APB inputs and outputs
     - ``apb_pclk``
     - 5,000
     - 5,000

Every port is registered at the boundary, with only buffers between pin and flop, and no path runs through the block from an input to an output.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - North
     - ``mesh0_*`` over the west half, ``mesh1_*`` over the east half, receive ports toward the centre. The centre region, at least 100 um wide, has no pins in the base revision. In the ECO revision ``mesh1_rx_`` is 80 um further west, with its pin order kept.
   * - South
     - ``adp0_*`` under the west half and ``adp1_*`` under the east half. Acknowledge and retry pins are beside the link's transmit lanes, error and PHY control pins near the centre, and ``clk`` and ``rst_n`` at the middle.
   * - West
     - ``apb_*``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``.
   * - East
     - None.

In the ECO revision every ``mesh1_rx_*`` pin lies 80.016 um (1,667 tracks of M5) west of its base place, on M5 and in the same order, so the bus spans x = 322.7 to 372.1 um, wholly inside the centre region. The port buffers of those pins moved with them, so each pin is still driven or received by a buffer beside it. The exact pin positions of each revision are in its LEF abstract.

Power and bumps
---------------

The block was analysed with the supply entering at bumps over it. Each 50 x 50 um cell has a 16 um pad for each rail, and each pad feeds every M9 strap of its rail beneath it. The chip's bump map must give the block that arrangement. The M9 straps appear as supply pins in the LEF abstract, so you can check the pads against them.

The figures below come from the sign-off runs (route-09 for the base and eco-05 for the ECO, both in route-09's record run), on the bench's sustained workload at the typical corner with the parasitics of the routed design. The SRAMs have typical views only, and the static drop counts them at 6 mW for each 256x128 or 64x256 macro and 3 mW for each 128x64, so both power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base (route-09)
     - ECO (eco-05)
   * - Power of the workload, total (mW)
     - 208.6
     - 209.2
   * - Of that, macros (mW)
     - 159.1
     - 159.1
   * - Of that, clock network (mW)
     - 7.8
     - 7.9
   * - Static drop, VDD and VSS, from the pads to the cell rails, as shares of 0.70 V
     - 2.81%, 2.58%
     - 2.81%, 2.58%

The static drop of a level adds to the drops of the levels above it, from the chip's supply down to this block's pads. This block takes up to 3% of the 0.70 V supply (21 mV) on each rail for itself, which is its limit, and the figures above are what it uses. The chip's IR budget must leave that share to the block, and cover the drop above the pads out of the rest.

Scan and test
-------------

There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by placement, so their lengths are known only after placement. The APB domain has a chain of its own. In the ``shift`` mode both clocks run at 100 MHz, ``test_mode`` is held at 1 and ``scan_en`` at 1. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` is also the test enable of every clock gate. In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Hand-off views
--------------

Both revisions are handed over, the base revision ``d2d_llr`` and the ECO revision ``d2d_llr_eco``. ``make handoff`` builds the layout of each revision where it is missing or out of date, writes the views from it into ``build/REVISION/handoff/``, and then runs ``make check_views``, whose GDS check needs the revision's whole sign-off run (``make signoff`` from a clean checkout). The files are named after the revision.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``REVISION.gds``
     - Copy of the GDS that sign-off reads.
   * - ``REVISION.lef``
     - Abstract with the signal pins on M5 (north and south edges) and M4 (west edge), the supply pins ``VDD`` and ``VSS`` on the M9 straps, and obstructions over the metal of M1 to M9, the M8 bridges of the supply grid included.
   * - ``REVISION_SS.lib``, ``REVISION_TT.lib``, ``REVISION_FF.lib``
     - Timing model of the functional mode at each corner.
   * - ``REVISION_SS.spef``, ``REVISION_TT.spef``, ``REVISION_FF.spef``
     - Parasitics of the routed wires. The kit has one set of extraction rules, so the three files hold the same values.
   * - ``REVISION.v``
     - Netlist without fill, tap and decap cells.
   * - ``REVISION_physical.v``
     - Netlist with every cell and the supply connections.
   * - ``REVISION_func.sdc`` or ``REVISION_func_eco.sdc``, and ``REVISION_shift.sdc``
     - Constraints of the two modes, as signed off, with propagated clocks and the port budgets counted from a register at the mean clock arrival of the layout.
   * - ``REVISION_func_model.sdc`` or ``REVISION_func_eco_model.sdc``
     - The functional constraints without driving cells, from which the timing models were written.

Each timing model is written from the routed design with the parasitics of its own corner, in a session with that corner alone, so that no other corner's delays enter it. The constraints leave out the driving cells, because a model counts the driver of ``clk`` into every arc. The SRAMs have typical views only and are read at every corner with the 10% derate of the SDC.

The setup and hold arcs of a model already contain the derates of the block. Its clock-to-output arcs are plain delays, so you must apply the 5% early and late derate on cell delays at your level, as for any other cell, and no derate on its timing checks. The arcs count from the ``clk`` and ``apb_pclk`` pins, with the clock tree inside the block included, and the model gives the least and the largest insertion delay as its clock tree paths. The port budgets of this document count from the mean arrival at the port registers instead, so a budget counted from the block's clock pin grows by the insertion delay at an input and shrinks by it at an output. The model check writes the port delays in this form for each corner, in ``build/REVISION/check_models/CORNER_wrapper.sdc``.

Paths from ``rst_n`` and ``apb_presetn`` are bounded in the block's constraints by ``set_max_delay -ignore_clock_latency``. A model holds them as setup checks against the clock pin, which include the insertion delay, so you must time these two inputs on the netlist and SPEF, or give them a bound of your own.

The project's constraints in ``constraints/`` find the register at the mean clock arrival with the sign-off command's helper. The hand-off constraints need no helper. ``flow/handoff_sdc.tcl`` times the routed netlist with its parasitics at SS, TT and FF, asks the helper for the register of each clock whose arrival is nearest the mean at every corner, and writes that register as the reference pin of every port budget. The file is then read back alone in a new session, which must give no warning and no unconstrained endpoint. The register can differ from the one that sign-off chose from its own extraction by a few tenths of a picosecond of arrival, and the log ``build/REVISION/logs/handoff_sdc_MODE.log`` names it. Read back with the SS parasitics of the hand-off, which come from the router's extraction, the functional files give a worst setup slack of 44.6 ps for the base and 15.1 ps for the ECO (route-09's record clone), against 51.6 ps and 19.9 ps in sign-off's own extraction.

In shift mode the kit's clock gate views, whose gated clock arcs carry a condition on the enables, pass no rising clock through a clock gate while ``scan_en`` is held at 1 in OpenSTA. The shift file's register is therefore chosen among the registers that no clock gate drives, and in the base it lies within 0.8 ps of the mean over every register at each corner. For the same reason its read-back checks the reading alone, and you must remove that condition from the clock gates in a copy of the kit's sequential Liberty before you time the shift mode with these views.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check_views`` runs three checks on each revision in ``HANDOFF_REVISIONS``. Each prints a PASS or FAIL line for every item, and the target fails if any item fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``scripts/check_lef.py``
     - Every port of ``final.def`` has a LEF pin on the same layer with the same rectangles and direction, and the LEF has no other pin. The supply pins are present, every routing layer with metal has obstructions, and every supply wire on M8 and M9 lies under a supply pin or an obstruction. For the ECO revision, every ``mesh1_rx_*`` pin lies 80 um west of its place in the base revision's LEF, and every other pin stays where it was.
   * - ``scripts/check_model_timing.py``
     - The block is timed flat on its netlist and SPEF, and as its model inside a wrapper top, with the same constraints, at each corner (``HANDOFF_MODEL_CORNERS``). The setup and hold slack of each port must agree within 2 ps or 2% of the flat slack. The two reset inputs above are listed and not compared.
   * - ``scripts/check_gds.py``
     - The copied GDS has the hash that the sign-off run of the revision recorded for the GDS it read, and the DEF of the other checks is the one that run read. Where the run read no GDS, the copy is compared with the file that the configuration names under ``[files]``, and the check says so.

The sign-off run is taken from ``build/signoff/REVISION_full`` (``HANDOFF_SIGNOFF_RUN_REVISION``), the folder of ``make signoff``.
