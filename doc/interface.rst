Interface specification
=======================

The link-loss and replay unit (``d2d_llr``) joins the mesh stop of a compute chiplet to the die-to-die adapters of two x64 links. For each link it keeps every transmitted flit until the far die acknowledges it, replays flits on request, steers the 64 logical lanes onto 68 physical lanes around failed ones, delivers received flits in order and exactly once, and tracks the requests that this die has outstanding on the far die. This document gives everything that can be seen at the ports and registers, and it is written so that you can verify the unit from it alone.

In the tables below, ``L`` is the link number, 0 or 1. Every name with ``L`` exists once for each link.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 888.889 ps (1.125 GHz). Every port except ``apb_*``, ``scan_in[15]`` and ``scan_out[15]``, which are on ``apb_pclk``, is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at both edges.
   * - ``apb_pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - APB reset, active low, asynchronous to ``apb_pclk`` at both edges.

Each reset is synchronized inside the unit. The core domain enters reset no later than the fourth rising edge of ``clk`` after ``rst_n`` falls, and leaves it no later than the fourth rising edge after ``rst_n`` rises. The APB domain behaves the same way on ``apb_pclk`` edges. ``rst_n`` must stay low for at least 8 ``clk`` cycles, and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, every ``valid`` and ``ready`` output of the stream ports is low, ``meshL_tx_credit``, ``adpL_phy_req`` and ``irq`` are low, and no transfer is accepted. The ready outputs fall at the same clock edge at which the logic behind them enters reset. A core reset ends every transaction in flight. The outstanding tables are cleared without completions, the retry and receive buffers are emptied, every register of the core returns to its reset value, and both links are down until they are initialized again (see `Link bring-up`_).

An APB access to any register while the core domain is in reset ends with ``apb_pslverr`` high and has no effect. An access that is in progress when ``rst_n`` falls ends within 10 ``apb_pclk`` cycles of the fall, if ``rst_n`` stays low that long, either with an error and no effect or normally. An access whose setup phase falls within 4 ``apb_pclk`` cycles after ``rst_n`` rises may end either way (an error with no effect, or a normal completion), and the order of the two events is free. Every later access completes normally. The APB front end keeps running through a core reset.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB front end and returns its handshake with the core to idle. A write that was in progress has either taken effect in full or not at all. The core keeps running, and no stream, credit or link state changes. An access that starts while the front end is still in reset is held with ``apb_pready`` low until the front end leaves reset, and then completes normally.

Streams
-------

Every stream port is a valid/ready interface. A beat is transferred at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. The unit never makes its own ``valid`` outputs depend on ``ready`` in the same cycle, and its ``ready`` outputs do not depend on the corresponding ``valid`` input in the same cycle. A sender that raises ``valid`` must hold it, with its data, until the beat is transferred. The exceptions are ``adpL_tx_``, described under `Replay`_, and ``adpL_rx_`` at an initialization, when the adapter drops every beat that it has not delivered.

A flit is 256 bytes and moves as four 512-bit beats, beat 0 first, in consecutive transfers of the same stream. Beats of two flits never interleave on one stream. Idle cycles between the beats of a flit are allowed on every stream.

Mesh transmit (mesh stop to unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``meshL_tx_valid``
     - in
     - 1
     - Beat valid.
   * - ``meshL_tx_ready``
     - out
     - 1
     - Unit accepts the beat.
   * - ``meshL_tx_data``
     - in
     - 512
     - Beat data. Beat 0 bits 63:0 are the flit header.
   * - ``meshL_tx_credit``
     - out
     - 1
     - One request credit returned in each cycle in which it is high.

Mesh receive (unit to mesh stop)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``meshL_rx_valid``
     - out
     - 1
     - Beat valid.
   * - ``meshL_rx_ready``
     - in
     - 1
     - Mesh stop accepts the beat.
   * - ``meshL_rx_data``
     - out
     - 512
     - Beat data.
   * - ``meshL_rx_poison``
     - out
     - 1
     - High on all four beats of a poisoned completion, low otherwise.

Adapter transmit (unit to adapter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``adpL_tx_valid``
     - out
     - 1
     - Beat or half beat valid.
   * - ``adpL_tx_ready``
     - in
     - 1
     - Adapter accepts it.
   * - ``adpL_tx_lanes``
     - out
     - 544
     - Physical lanes, 68 lanes of 8 bits. Lane p is bits 8p+7:8p.
   * - ``adpL_tx_first``
     - out
     - 1
     - First transfer of a flit (beat 0, or its lower half at half rate).
   * - ``adpL_tx_replay``
     - out
     - 1
     - The transfer was read from the retry buffer.
   * - ``adpL_tx_seq``
     - out
     - 8
     - Sequence number of the flit that the transfer belongs to, on every transfer.

The adapter must number every flit, new or replayed, with ``adpL_tx_seq`` and never with a count of its own. After a retrain the unit chooses where the replay starts, and an acknowledge that arrives while the replay is starting would otherwise shift the adapter's count against the flits.

Adapter receive (adapter to unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``adpL_rx_valid``
     - in
     - 1
     - Beat valid.
   * - ``adpL_rx_ready``
     - out
     - 1
     - Unit accepts the beat.
   * - ``adpL_rx_data``
     - in
     - 512
     - Beat data in logical lane order. The adapter undoes the lane map.
   * - ``adpL_rx_seq``
     - in
     - 8
     - Sequence number of the flit that the beat belongs to, the same on all four beats.
   * - ``adpL_rx_first``
     - in
     - 1
     - High on beat 0 of a flit, low on beats 1 to 3.

The adapter checks the CRC and delivers only whole flits whose CRC passed. Once it has delivered beat 0 of a flit, it must deliver the other three beats, also across a retrain or a link loss, because it may already have acknowledged the flit and the far die may have freed it. Idle cycles between the beats are allowed.

Acknowledge, retry, errors and PHY control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These inputs have no ready. Each ``valid`` is a one-cycle event and is always taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``adpL_ack_valid``
     - in
     - 1
     - The far die has received every flit up to and including ``adpL_ack_seq``.
   * - ``adpL_ack_seq``
     - in
     - 8
     - Sequence number acknowledged.
   * - ``adpL_retry_valid``
     - in
     - 1
     - The far die asks for replay from flit ``adpL_retry_seq`` onward.
   * - ``adpL_retry_seq``
     - in
     - 8
     - First flit to replay.
   * - ``adpL_err_valid``
     - in
     - 1
     - The adapter reports a link error and starts a retrain.
   * - ``adpL_err_code``
     - in
     - 4
     - Error code, recorded in ``ERROR_CODE``. The unit does not act on its value.
   * - ``adpL_err_lanes``
     - in
     - 68
     - Failed-lane map, one bit per physical lane, high for a failed lane. It is the whole current set, not a change.
   * - ``adpL_phy_req``
     - out
     - 1
     - Request to the PHY, held high until ``adpL_phy_done``.
   * - ``adpL_phy_kind``
     - out
     - 2
     - Kind of request: 1 initialize, 2 repair at full width, 3 degrade to half width. Stable while ``adpL_phy_req`` is high.
   * - ``adpL_phy_half``
     - out
     - 1
     - For a degrade, which half carries the link: 0 lanes 0 to 31, 1 lanes 36 to 67.
   * - ``adpL_phy_done``
     - in
     - 1
     - The PHY has finished the request. A one-cycle pulse, only while ``adpL_phy_req`` is high.
   * - ``adpL_phy_ok``
     - in
     - 1
     - Qualifies ``adpL_phy_done``: 1 the request succeeded, 0 it failed.
   * - ``adpL_phy_far_init``
     - in
     - 1
     - The far end has asked to initialize the link. A one-cycle event.

``adpL_phy_done`` is registered at the pin, so ``adpL_phy_req`` falls at the rising edge of ``clk`` that follows the one that samples ``adpL_phy_done`` high. The PHY must take the request as answered from its done pulse onward. A done pulse while no request is pending, or in the first cycle of a request, is ignored.

Registers, interrupt and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control, sampled on ``apb_pclk``.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Transfer done, and its error flag. ``apb_prdata`` is undefined when ``apb_pslverr`` is high.
   * - ``irq``
     - out
     - 1
     - Interrupt, a level in the ``clk`` domain.
   * - ``test_mode``
     - in
     - 1
     - Held at 1 in every test mode, 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain inputs and outputs.

The APB interface follows the AMBA APB protocol with wait states and an error response. Every access that reaches the core, read or write, takes at least 4 ``apb_pclk`` cycles in its access phase, because it crosses into the ``clk`` domain and back. An access refused because the core is in reset can end after one. Only 32-bit accesses are supported. ``apb_pstrb`` and ``apb_pprot`` are not implemented.

Flits
-----

Header
~~~~~~

Beat 0 of every flit starts with a 64-bit header in bits 63:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 other, 1 request, 2 completion, 3 reserved (handled as other)
   * - 3:2
     - reserved
     - Carried unchanged.
   * - 15:4
     - ``tag``
     - Transaction tag. On a request from the mesh stop it is the requester's tag. On the link it is the link tag (below).
   * - 31:16
     - ``requester``
     - Requester identifier.
   * - 63:32
     - ``address``
     - Line address, bits 37:6 of the byte address.

The rest of the flit is payload and is carried unchanged, except as stated below.

Link tag
~~~~~~~~

A request that the unit sends to the far die carries a link tag in place of the requester's tag: bits 10:4 hold the outstanding-table entry number (0 to ``OT_ENTRIES`` - 1), bits 12:11 the entry's generation, and bits 15:13 are zero. The far die returns the link tag unchanged in its completion.

Flit handling on transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flit from the mesh stop
     - Link up, retraining or initializing
     - Before the first drain has ended
     - Link down
   * - Request
     - Takes a free outstanding entry, carries its link tag to the far die
     - Completed at once with poison, not sent
     - Completed at once with poison, not sent
   * - Completion, other, reserved
     - Sent unchanged
     - Sent unchanged
     - Accepted and dropped

The middle column holds from a core reset until the drain after the first successful initialization has ended (see `Link bring-up`_), whenever the link is not down. While a link is retraining or initializing, flits from the mesh stop wait in the transmit path and ``meshL_tx_ready`` falls once it is full. The link state decides a flit's handling when the flit leaves the transmit path's queue, which can be long after ``meshL_tx_`` took it while the link retrains or the adapter stalls.

The mesh stop sends a request only while it holds a request credit. A request sent without a credit is a protocol error of the mesh stop, and the unit's behaviour is then undefined.

Flit handling on receive
~~~~~~~~~~~~~~~~~~~~~~~~

A completion from the far die is forwarded to the mesh stop only if the link is not draining, its entry number is below ``OT_ENTRIES``, the entry is in use, and the generation matches. The unit then replaces header bits 31:4 (``tag`` and ``requester``) with those of the original request, keeps every other bit as received, frees the entry, keeping its generation, and returns one credit. Any other completion is dropped and counted in ``STALE_COUNT``. Requests, other and reserved flits from the far die are forwarded unchanged.

Request credits
---------------

After a core reset the mesh stop holds no credits for either link, and it must clear its own credit count when it is reset with the unit. The unit returns ``OT_ENTRIES`` credits on ``meshL_tx_credit`` once for each core reset, at most one per cycle. They start when the drain interval after the first successful initialization ends (see `Link bring-up`_), or at once when the first initialization after the core reset fails or times out, whichever comes first. Later initializations return no credits. From then on the unit returns one credit each time an entry is freed, for whatever reason: a completion, a poisoned completion from the table walk, or the immediate poisoned completion of a request on a down or draining link. At any time, the credits held by the mesh stop plus the entries in use plus the credits not yet returned equal ``OT_ENTRIES``. ``OT_ENTRIES`` is 48 in this release, and the ``ID`` register gives it.

Sequence numbers and acknowledges
---------------------------------

Both ends number flits from 0, modulo 256. A transmitted flit takes the next number when its beat 0 is selected for the first time. Three pointers are kept for each link: the oldest unacknowledged flit, the next flit to send, and the flit in progress, which is the newest flit that has taken a number, also during a replay.

An acknowledge with number s is valid when s names a flit whose four beats have all been sent and that is not yet acknowledged. It frees every flit up to and including s. An acknowledge with any other number is ignored and counted in ``PROTOCOL_COUNT``. While the link is down no flit is unacknowledged, so every acknowledge is counted there.

New flits stall while 64 flits are unacknowledged. The retry buffer holds 64 flits, indexed by sequence number modulo 64.

Replay
~~~~~~

A retry with number s is valid when s lies between the oldest unacknowledged flit and the flit in progress, both included. It acknowledges every flit before s, and the unit then replays from flit s onward, in order. A retry with s equal to the next number to be assigned acts as an acknowledge of everything sent, nothing is replayed, a replay in progress runs on to its end, and the retry still counts in ``RETRY_COUNT``. A retry with any other number is ignored and counted in ``PROTOCOL_COUNT``. A retry while the link is not up is ignored and not counted. When an acknowledge and a retry arrive in one cycle, the acknowledge is applied first.

A retry cuts the flit in progress. The unit samples the retry at a clock edge, and the transfer offered before that edge can still be taken at the next one. The adapter must discard that transfer, whatever it holds, because the cut takes effect from it. Later transfers of the cut flit are withdrawn, so ``adpL_tx_valid`` can fall without a transfer. The same holds for an error report, which cuts the flit in progress in the same way. A retry that replays nothing (see below) cuts nothing. The first replayed transfer carries ``adpL_tx_first``. When the replay reaches the cut flit, the flit is sent whole from its beat 0. Every transfer read from the retry buffer carries ``adpL_tx_replay``. The adapter discards a partial flit when a transfer with ``adpL_tx_first`` arrives before the flit's last transfer, and gives that partial flit no sequence number.

A retry during a replay cuts the replay in the same way and starts again from its own number.

The first replayed transfer is offered on ``adpL_tx_`` no later than 7 cycles after the retry is sampled, at full and at half rate, while ``adpL_tx_ready`` is high. Each cycle in which ``adpL_tx_ready`` is low while a transfer is offered adds one cycle to the bound.

Latency
~~~~~~~

With the link up, no replay in progress, fewer than 64 flits unacknowledged and ``adpL_tx_ready`` high, a beat taken on ``meshL_tx_`` is offered on ``adpL_tx_`` no more than 5 cycles later. Cycle counts are between the sampling edges of the two transfers.

Lane map and width
------------------

The reference document *Chiplet die-to-die interface: how to check compatibility by layer* (section on the layers that each standard defines) states that link initialization negotiates width and lane numbering, and *Chiplet Interconnects: UCIe vs BoW vs AIB Compared* (section Side by side) gives the advanced module as 64 lanes. Neither gives a lane map, so this unit defines its own, and the adapter must apply the same map on its side.

Logical lane i (0 to 63) carries bits 8i+7:8i of a beat. There are 68 physical lanes. The failed-lane map is the one last reported on ``adpL_err_lanes`` while ``UP``, and is cleared when an initialization starts.

Full width (repair)
   With four or fewer failed lanes, every physical lane p that has not failed carries logical lane p - k, where k is the number of failed lanes below p, if p - k is at most 63. Failed lanes and lanes beyond logical lane 63 carry zeros. Each beat takes one transfer.

Half width (degrade)
   With more than four failed lanes, the link is degraded onto the lower half (physical lanes 0 to 31) if none of those lanes has failed, else onto the upper half (physical lanes 36 to 67) if none of those has failed. If both halves hold a failed lane, the link goes down. A beat takes two transfers. The first carries logical lanes 0 to 31 and the second logical lanes 32 to 63, on the 32 lanes of the half in order. All other lanes carry zeros.

The steering map changes only while the link is stopped for a retrain, so no transfer after a retrain was steered with the old map.

Receive order
-------------

The receive side keeps the next expected sequence number for each link, 0 after initialization. A flit is written into the receive buffer only if its sequence number equals the expected number. Every other flit (a duplicate from a replay, or a flit that arrives after a gap) is dropped and counted in ``DROP_COUNT``. The expected number advances when the fourth beat of a flit is written, and the flit is delivered to the mesh stop only after that. Delivery is therefore in order and exactly once across retries and retrains.

A retrain or a link loss does not discard a partly received flit, since the adapter finishes it. Only an initialization discards it. While the link is not up, ``adpL_rx_ready`` is high only so that a started flit can be finished, and it stays low during an initialization. A beat with ``adpL_rx_first`` high while a flit is partly received discards the partial flit and starts a new one, and a beat with ``adpL_rx_first`` low while no flit is in progress is dropped. Both are protocol errors of the adapter and are counted in ``PROTOCOL_COUNT``. The receive buffer holds 32 flits. ``adpL_rx_ready`` falls while the buffer cannot take the beats that may already be on their way, so no beat is ever lost for lack of space.

Flits already in the receive buffer when a link goes down are still delivered.

Link states
-----------

One loss handler keeps the state of each link.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - ``DOWN``
     - 0
     - Not initialized, or lost. Requests are completed with poison.
   * - ``INIT``
     - 1
     - Waiting for the PHY to initialize the link.
   * - ``UP``
     - 2
     - Carrying traffic.
   * - ``REPAIR``
     - 3
     - Retraining at full width, waiting for the PHY.
   * - ``DEGRADE``
     - 4
     - Retraining at half width, waiting for the PHY.

Retrain
~~~~~~~

An error report while the link is ``UP`` starts a retrain. The transmit side stops at once and cuts the flit in progress, as for a retry. The unit decides from the failed-lane map as given under `Lane map and width`_, and raises ``adpL_phy_req`` with kind 2 (repair) or 3 (degrade) and the half. The decision takes up to three cycles, during which ``STATE`` reads ``REPAIR``. If both halves hold a failed lane it does not ask the PHY, and the link goes down.

When the PHY answers with ``adpL_phy_ok`` high, the new map is loaded, the link returns to ``UP``, and transmission restarts with a replay from the oldest unacknowledged flit at the new width. Acknowledges that were in flight when the link stopped may be lost, so the adapter of each end must send a retry naming its next expected flit once the retrain has finished. Without it, a sender whose window is full waits for acknowledges of flits that the far end has already received and drops as duplicates. The link is ``UP`` again from the fifth rising edge after the one that samples ``adpL_phy_done``, and a retry sampled before that edge is ignored, so the adapter sends its retry after that edge. If the PHY answers with ``adpL_phy_ok`` low, or does not answer within ``RETRAIN_TIMEOUT`` cycles, the link goes down. It is ``DOWN`` from the edge at which ``adpL_phy_req`` falls after a failed or missing answer, and from the third edge after the one that samples ``adpL_err_valid`` when both halves hold a failed lane. After a far-end request it is ``DOWN`` from the edge after the one that samples ``adpL_phy_far_init`` while ``UP``, or from the fifth edge after the one that samples ``adpL_phy_done`` with ``adpL_phy_ok`` high when the request came during a retrain. Acknowledges sampled after the edge from which the link is ``DOWN`` count as on a down link. A retry sampled together with ``adpL_phy_far_init`` while ``UP`` is still taken, and later ones are ignored. An error report in any state but ``UP`` is counted and its code recorded in ``ERROR_CODE``, and it is otherwise ignored.

Link loss
~~~~~~~~~

When a link goes down, the unit walks its outstanding table. For every entry in use it sends a completion with ``meshL_rx_poison`` high, frees the entry, returns a credit, and advances the entry's generation by one, modulo 4. A late completion from the far die for that entry then no longer matches and is dropped. The poisoned completion's header is the original request's header with ``kind`` set to 2, and its payload is zero.

While the link is down, every new request from the mesh stop is completed at once with poison in the same form, with no table access, and a credit is returned for it. Other flits from the mesh stop are accepted and dropped. Flits in the transmit path and retry buffer when the link goes down are discarded.

Poisoned completions and forwarded flits share ``meshL_rx_``. The order between a poisoned completion and a flit from the receive buffer is free, but the beats of one flit stay together. Because poisoned completions can come faster than one beat per cycle, ``meshL_tx_ready`` may stay low while they wait for ``meshL_rx_``.

Link bring-up
~~~~~~~~~~~~~

A link comes up only through initialization. After a core reset the unit initializes every link whose ``CTRL.enable`` is set. A down link is revived when software writes 1 to ``CTRL.revive``, which is taken only while the link is ``DOWN`` and its table walk has finished.

To initialize, the unit clears the failed-lane map, raises ``adpL_phy_req`` with kind 1 and enters ``INIT``. On success, both ends restart their sequence numbers at 0, the retry buffer is empty, a partly received flit is discarded, the receive side expects 0, the link is at full width, and the link enters ``UP``. On failure or time-out the link returns to ``DOWN``, and software can revive it again.

When the far end asks for initialization (``adpL_phy_far_init``), the unit answers with an initialization of its own. If the link is ``UP``, it is first taken down as for a lost link (interrupt event 0 and the table walk), and the unit raises ``adpL_phy_req`` with kind 1 once the walk has finished. A far-end request stops the link one cycle later than an error report, so a transfer on ``adpL_tx_`` or a beat on ``adpL_rx_`` can still be taken at the second edge after the one that samples ``adpL_phy_far_init``. The adapter must discard transfers from the edge after the one that samples ``adpL_phy_far_init`` up to the initialization. In ``REPAIR`` or ``DEGRADE`` the request is held until the PHY has answered the retrain, and the link is then taken down and initialized in the same way, whatever the answer. In ``DOWN`` the unit initializes once any walk has finished, if ``CTRL.enable`` is set, and in ``INIT`` the request is ignored. The adapter must not complete the far end's initialization before this unit raises its own request with kind 1, so that both ends have emptied their buffers and poisoned their outstanding requests before the sequence numbers restart. It completes an initialization at both ends together, and carries no flit before both are done, because no retry would ever ask again for a flit that an end still initializing had dropped.

The far die may still answer requests that a core reset of this unit forgot, and its answers can carry link tags that new requests use again. Therefore the first successful initialization after a core reset is followed by a drain interval of ``DRAIN`` cycles, during which ``STATE.draining`` is set. Every completion from the far die is dropped and counted in ``STALE_COUNT``. The interval runs on through a retrain. Until it has ended, every request from the mesh stop is completed at once with poison, as on a down link, also while the link is initializing. Such requests can arrive only if the first initialization had failed or a link loss had ended an earlier interval, because the credits start when the interval ends, or when a loss ends it early. A write to ``DRAIN`` during the interval takes effect at once. Every completion that the far die sends for a request that it received before an initialization must reach this unit within ``DRAIN`` cycles after the link is up again, replays after a retrain included. With the reset value that is 3.6 us. A link that goes down during the interval ends it, and the interval runs again after the next successful initialization.

Registers
---------

Registers are 32 bits wide and lie in the ``clk`` domain. Unused bits read as 0 and ignore writes. An access to an address not listed ends with ``apb_pslverr`` high and has no effect. Counters are 16 bits, stop at 65535, and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C5230
     - Bits 31:8 identify the unit, bits 7:0 give ``OT_ENTRIES``.
   * - 0x004
     - ``DRAIN``
     - RW
     - 4096
     - Bits 15:0, cycles of the drain interval after the first successful initialization that follows a core reset.
   * - 0x008
     - ``RETRAIN_TIMEOUT``
     - RW
     - 4096
     - Bits 19:0. ``adpL_phy_done`` is taken up to this many edges after the one at which ``adpL_phy_req`` rises. Because a pulse in the first cycle of a request is ignored, 0 and 1 time out every request. A new value applies from the next request.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Event bits, four for each link (below). Writing 1 clears a bit. An event in the same cycle wins over the clear.
   * - 0x010
     - ``IRQ_MASK``
     - RW
     - 0
     - Bits 3:0 and 11:8, one for each event bit of ``IRQ_STATUS``. ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_MASK``.
   * - 0x100 + 0x100 L
     - ``CTRL``
     - RW
     - 1
     - Bit 0 ``enable``: initialize after a core reset. Bit 1 ``revive``: write 1 to revive a down link, reads 0.
   * - 0x104 + 0x100 L
     - ``STATE``
     - RO
     - 0
     - Bits 2:0 state code, bit 3 half width and bit 4 upper half as in the last request to the PHY, bit 5 table walk busy, bit 6 ``draining``, bits 15:8 next flit to send, bits 23:16 oldest unacknowledged flit, bits 31:24 next expected receive flit.
   * - 0x108 + 0x100 L
     - ``LANES_LO``
     - RO
     - 0
     - Failed-lane map, lanes 31 to 0.
   * - 0x10C + 0x100 L
     - ``LANES_MID``
     - RO
     - 0
     - Lanes 63 to 32.
   * - 0x110 + 0x100 L
     - ``LANES_HI``
     - RO
     - 0
     - Lanes 67 to 64 in bits 3:0.
   * - 0x114 + 0x100 L
     - ``RETRY_COUNT``
     - counter
     - 0
     - Valid retries taken.
   * - 0x118 + 0x100 L
     - ``ERROR_COUNT``
     - counter
     - 0
     - Error reports, in any state.
   * - 0x11C + 0x100 L
     - ``ERROR_CODE``
     - RO
     - 0
     - Bits 3:0, code of the last error report, in any state.
   * - 0x120 + 0x100 L
     - ``RETRAIN_COUNT``
     - counter
     - 0
     - Error reports taken while ``UP``, including those that take the link down at once.
   * - 0x124 + 0x100 L
     - ``POISON_COUNT``
     - counter
     - 0
     - Poisoned completions sent, from the walk and for new requests, each counted when it starts toward ``meshL_rx_``.
   * - 0x128 + 0x100 L
     - ``DROP_COUNT``
     - counter
     - 0
     - Received flits dropped for their sequence number, each counted at its beat 0.
   * - 0x12C + 0x100 L
     - ``STALE_COUNT``
     - counter
     - 0
     - Received completions dropped by the outstanding table, each counted when it leaves the head of the receive buffer.
   * - 0x130 + 0x100 L
     - ``PROTOCOL_COUNT``
     - counter
     - 0
     - Acknowledges and retries ignored for their number, and received beats whose ``adpL_rx_first`` breaks the flit framing. Each counts once, also when all three fall in one cycle.

Interrupt events, bit 8L + n of ``IRQ_STATUS``:

.. list-table::
   :header-rows: 1

   * - n
     - Event
   * - 0
     - Link went down, also when an initialization fails or times out.
   * - 1
     - A retrain finished and the link is up again.
   * - 2
     - An initialization finished and the link is up.
   * - 3
     - An acknowledge or retry was ignored for its number, or a received beat broke the flit framing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Acknowledge and retry in one cycle
     - The acknowledge is applied first, then the retry.
   * - Retry and error report in one cycle
     - The error report wins, and the retry is ignored and not counted.
   * - Two retries in a row
     - The second cuts the first's replay and replay restarts at its number.
   * - Completion and poison walk on one entry
     - Whichever reaches the table first frees the entry. The other is dropped (a completion is counted in ``STALE_COUNT``).
   * - Allocation and completion in one cycle
     - Both are served. An entry freed in a cycle is not allocated in the same cycle.
   * - A poisoned completion and a received flit for ``meshL_rx_``
     - Order is free, flits never interleave.
   * - ``IRQ_STATUS`` write and event on one bit
     - The event wins and the bit stays set.
   * - Counter write and count in one cycle
     - The write wins and the counter reads 0.
   * - ``CTRL.revive`` while not ``DOWN`` or walk busy
     - Ignored.
   * - ``adpL_phy_far_init`` and ``CTRL.revive`` together
     - One initialization is made.
   * - ``adpL_phy_far_init`` and an error report in one cycle while ``UP``
     - The far-end request wins. The link is taken down and initialized, and the error report is counted only.
   * - APB access during a core reset
     - Error response, no effect.
