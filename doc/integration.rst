Integration notes
=================

The link-loss and replay unit (``d2d_llr``) is a strip of about 5:1 with the mesh stop on its north edge, the die-to-die adapters of links 0 and 1 on its south edge, and APB and test on its west edge. These notes give what the neighbours must do and what they may assume. The signals and registers themselves are specified in the Interface specification, and the implementation in the Implementation plan.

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
* It discards the transfer taken at the edge after the unit samples its retry or error report, because the cut takes effect from that transfer. When a transfer with ``adpL_tx_first`` arrives before the last transfer of the flit in progress, it discards the partial flit and gives it no sequence number. The unit cuts a flit this way on a retry or a retrain, and ``adpL_tx_valid`` may fall without a transfer in the cycle after a retry.
* It applies the lane map of the Interface specification, section Lane map and width, on both sides of the link, and undoes it on receive so that ``adpL_rx_data`` arrives in logical lane order. Link initialization negotiates width and lane numbering (*Chiplet die-to-die interface: how to check compatibility by layer*, in Korean, section on the layers that each standard defines), but that document gives no lane map, so this unit defines one.
* It answers every request on ``adpL_phy_req`` with exactly one ``adpL_phy_done`` pulse, qualified by ``adpL_phy_ok``. A request that gets no answer within ``RETRAIN_TIMEOUT`` cycles takes the link down.
* It delivers on ``adpL_rx_`` only whole flits whose CRC passed, with ``adpL_rx_first`` on beat 0 and the same ``adpL_rx_seq`` on all four beats. Once it has delivered beat 0, it delivers the other three, also across a retrain or a link loss, because it may already have acknowledged the flit.
* Once a retrain has finished, it sends a retry naming its next expected flit, because acknowledges in flight during the retrain may be lost. A link is initialized only when both ends initialize together. When the far end asks for an initialization, the adapter raises ``adpL_phy_far_init`` for one cycle and completes the initialization only after the unit has raised ``adpL_phy_req`` with kind 1, because the unit first takes the link down and completes its outstanding requests with poison.

Acknowledges and retries are one-cycle events without ``ready``. An acknowledge names the last flit that the far die has received, and a retry names the first flit to replay. The numbers that the unit accepts, and what it does with the rest, are given in the Interface specification, sections Sequence numbers and acknowledges and Replay. An acknowledge or retry with a number outside those windows is ignored and counted in ``PROTOCOL_COUNT``, so a wrong number does no harm but can stall the link until a correct one arrives.

The unit holds at most 64 unacknowledged flits. At full width the link moves a flit in 256 bytes / 64 GB/s = 4 ns, so the acknowledge of a flit should come back within about 64 x 4 = 256 ns to keep the link busy. At half width the figure doubles to about 512 ns.

Clock and reset
---------------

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

Hold ``rst_n`` and ``apb_presetn`` low for the cycle counts given in the Interface specification, section Clocks and resets. ``apb_pclk`` is asynchronous to ``clk``.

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
   * - ``irq``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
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

The exact pin positions of each revision are in its LEF abstract.

Power and bumps
---------------

The block was analysed with the supply entering at bumps over it. Each 50 x 50 um cell has a 16 um pad for each rail, and each pad feeds every M9 strap of its rail beneath it. The chip's bump map must give the block that arrangement. The M9 straps appear as supply pins in the LEF abstract, so you can check the pads against them.

Static drop inside the block is at most 3% per rail, counted from the pads down to the cell rails. The design is one level and takes the whole 3% for itself. At the chip level this drop adds to the drop above the pads, which the chip's budget must cover. The SRAMs are counted at 6 mW for each 256x128 or 64x256 macro and 3 mW for each 128x64, and the macro row draws about 3.3 W/mm2.

Scan and test
-------------

There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by placement, so their lengths are known only after placement. The APB domain has a chain of its own. In the ``shift`` mode both clocks run at 100 MHz, ``test_mode`` is held at 1 and ``scan_en`` at 1. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` is also the test enable of every clock gate. In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Hand-off views
--------------

Both revisions are handed over, each with these views:

* GDS,
* LEF abstract,
* Liberty timing models, one for each corner,
* netlist,
* SPEF,
* SDC for each mode.

``make views`` writes them under ``build/d2d_llr/views/``.
