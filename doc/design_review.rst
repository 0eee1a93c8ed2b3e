Design review
=============

The plan was reviewed before design work began, from the requirements and the plan alone. Each case below was worked through the plan step by step, with its budgets recomputed, and only faults that could be shown with a failing case were kept. The Implementation plan includes every fix. Later changes to the architecture get the same review.

The last column names the test or run that checks each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At half rate, a retry that arrives just after beat 0 of a flit is selected has to wait for beats 1 to 3, which take six cycles. The first replayed beat then leaves at cycle 10, past the limit of 7.
     - high
     - A retry cuts the flit in progress. The output stages are emptied and the replay reads from the next cycle. The cut flit is sent whole when the replay reaches it, and the adapter discards the partial flit when ``first`` arrives early. The first replayed beat leaves after 5 cycles at either rate.
     - Bench runs ``test=replay`` and ``test=repair``, transmit pipeline model
   * - R2
     - A gap of k cycles in ``meshL_tx_valid`` inside a flit delays the replay while the flit is finished, so the first replayed beat leaves at 7 + k.
     - high
     - The fix of R1, because the replay no longer waits for the beats of the cut flit.
     - Bench runs ``test=replay`` and ``test=repair``, transmit pipeline model
   * - R3
     - With every outstanding entry in use, the next request stalls in decode and blocks the completions behind it on ``meshL_tx_``. Two dies in this state never free an entry.
     - high
     - Request credits on ``meshL_tx_credit``, one for each free entry. The mesh stop sends a request only with a credit, so decode never stalls on the table.
     - Bench run ``test=full``, message model
   * - R4
     - With flits 10 to 12 buffered and flit 9 delivered, a retrain replays 11 and 12. A filter that drops only delivered flits lets them reach the mesh twice, and a duplicated completion completes a reused entry with the wrong data.
     - high
     - The receive side keeps the next expected sequence number and writes only the flit that carries it. Every other flit is dropped and counted.
     - Bench runs ``test=poison`` and ``test=repair``, message model
   * - R5
     - After software revives a down link, a late completion for a poisoned request matches the new owner of its entry, which receives the data of another line. The sequence numbers of the two ends also disagree after the gap.
     - high
     - Bring-up is a link initialization after the poison walk, in which both ends empty their retry buffers and restart at 0. The link tag carries a 2-bit generation that advances when an entry is poisoned, and a completion with another generation is dropped and counted.
     - Bench runs ``test=poison`` and ``test=repair``, message model
   * - R6
     - A core reset alone returns the unit's sequence numbers to 0 while the adapter's continue. Acknowledges never fall in the unit's window and the link stalls, and old completions land on reused entries.
     - high
     - A core reset takes both links down, and they come back only through initialization. For the ``DRAIN`` interval the table drops every completion and returns no credits.
     - Bench run ``test=core_reset``, message model
   * - R7
     - A link is lost in the middle of a transmit flit. Beats held in the output and skid registers were steered with the old lane map and leave first after the retrain, and an adapter that frames by count merges them with the replay into one flit with a valid CRC.
     - high
     - A retrain restarts replay through the retry path of R1. The select, output and skid registers are emptied once their beats are in the retry buffer, and the first replayed beat carries ``first``.
     - Bench runs ``test=replay`` and ``test=repair``, transmit pipeline model
   * - R8
     - The macro row draws about 3.3 W/mm2. With one feed point per bump on a 50 um grid, the static drop over the row comes to about 5%, against 3%.
     - medium
     - Each bump is a 16 um pad that feeds every M9 strap beneath it. The straps are denser over the macro row, and the row's drop is budgeted at 2.5%.
     - IR-drop check of the whole sign-off: route-04 missed (24.93% VDD, 26.46% VSS), because SRAMs that no pad-fed M9 strap crosses drew their current through the rails. With M8 bridges along the macro row, route-05 read 2.66% VDD and 2.56% VSS, every SRAM under 2.5% (estimates, typical-only SRAM views)
   * - R9
     - In R0 or MY the read pins of a 64x256 SRAM are at its south end with the write pins above them. About 1,024 nets of each pair then cross in a pin channel of about 12 um, which holds about 750 vertical tracks.
     - medium
     - The elastic buffer pairs are placed R180 and MX, with read pins north and write pins south. The retry buffer pairs stay MY and R0.
     - Orientation check of ``scripts/check_floorplan``
   * - R10
     - Sign-off holds each port register within 44 ps of the mean clock arrival, so a tree that meets 80 ps of skew can still fail. A port then has about 445 ps inside the block, not 506.
     - medium
     - Port registers are held within 35 ps of the mean, and the port budgets are restated with the window and the clock OCV.
     - Clock checks of the whole sign-off and the own clock script, run route-04: port registers within 15.5 ps of the mean in ``func`` at SS (sign-off) and 23.9 ps (own script), skew 54.1 ps
   * - R11
     - Each outstanding entry costs about ten cells, so raising ``OT_ENTRIES`` from 64 to 80 adds a few hundred cells and cannot close a gap to 49,000.
     - medium
     - The cells are counted at the first synthesis and ``OT_ENTRIES`` is set within 48 to 80 to come nearest. If the count is still off, the planned size is corrected with its breakdown, and nothing is added. The tag field is sized for 80 entries.
     - Size record in ``runs/``
   * - R12
     - On a down link, the walk of 64 entries and the immediate completions of new requests need two beats per cycle on ``meshL_rx_``, so ``meshL_tx_`` cannot keep flowing.
     - medium
     - ``meshL_tx_ready`` may fall while poisoned completions wait, and the mesh stop's receive side must never wait on its transmit side (Integration notes, section Mesh stop).
     - Bench run ``test=poison``
   * - R13
     - The kit's 256x128 model ORs each write into the array, and the 64x256 and 128x64 have no model. A bench built on them replays corrupted beats once the retry buffer wraps.
     - medium
     - Each SRAM wrapper has its own behavioural model (``macros/*.sv``), named as the macro's model for sign-off.
     - Every bench run

Second review
-------------

A second review of the plan worked five more cases through it, after the first layouts. Each case held for the plan as it then stood. Each case has a test of its own (``credit_init_fail``, ``replay_late_ack``, ``rx_partial_loss`` with ``rx_framing``, ``far_init`` and ``drain``), which failed on the RTL of the freeze (commit de52f29) and passes on the changed RTL. The tests run inside the bench runs named in the last column, and each can also be run alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The first initialization after a core reset fails. Credits came only with a successful initialization, so the mesh stop held none, and a request homed on the lost die could never be sent to get its poisoned completion.
     - high
     - ``OT_ENTRIES`` credits once for each core reset, at the end of the drain after the first successful initialization or at once when the first initialization fails. None at later initializations. The mesh stop clears its credits when it is reset.
     - ``test=drain_credits``
   * - S2
     - After a retrain the unit chooses the first replayed flit, but the adapter numbered flits itself. An acknowledge that arrives while the replay starts moved the adapter's oldest flit, so a replayed flit went out under a later number with a good CRC.
     - high
     - New output ``adpL_tx_seq`` with the flit's number on every transfer. The adapter must use it.
     - ``test=replay``
   * - S3
     - A link loss while a flit was partly received rolled the flit back, though the adapter may already have acknowledged it. The far die then replayed from the next flit, and every later flit was dropped as ahead of a gap.
     - high
     - The adapter finishes every flit that it has started, across a retrain or a loss, and marks beat 0 with the new input ``adpL_rx_first``. Only an initialization discards a partial flit. Framing errors are dropped and counted.
     - ``test=rx_partial_flits``
   * - S4
     - One die initializes a link that the other still holds up. The other die never went down, so its outstanding requests were never answered, and it could keep its old sequence numbers.
     - high
     - New input ``adpL_phy_far_init``. The unit takes an up link down, walks its table and then initializes. The adapter completes the far end's initialization only after that.
     - ``test=far_init``
   * - S5
     - The drain interval after a core reset ran while the link was still training, so an answer to a forgotten request arrived after it and matched a reused entry of generation 0.
     - high
     - The drain follows the first successful initialization after a core reset, drops completions, completes requests at once with poison and ends before the credits start. The far die's answer time that ``DRAIN`` covers is stated in the integration notes.
     - ``test=drain_credits``

Review of the first full pass
-----------------------------

The layout of run route-05 passed every check of sign-off but one, and was then reviewed against the plan and the specification. Each finding below was shown on that layout or on the bench, and the last column names the run or test that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The core of 632.0 um placed 46.3% against the plan's 46%, and the floorplan check accepted 42% to 50%. The M8 bridges were set by hand for one bump grid, and two grid versions failed the SRAM clock lead window by 2 to 4 ps on an outer retry SRAM, whose nearest ungated leaf lay more than 100 um away.
     - medium
     - Core 636.0 x 119.1 um from the plan's derivation, and the floorplan check holds the placed utilization to 46.0% within 0.5 points. The bridges follow from the bump grid and the SRAMs' heights by query (plan, section Power). Each SRAM chooses its clock net among the four nearest leaves of registers or clock gates and up to three levels above them.
     - route-07: 45.95% placed, die 78,984 um2, every SRAM lead within -14 to 54 ps, drop 2.84% (VDD) and 2.16% (VSS)
   * - C2
     - Hold buffers were 13,410 of the cells (1,148 um2): 7,478 on port inputs, 3,626 on scan inputs, 541 on SRAM inputs and 1,765 elsewhere. Scan neighbours sat on different leaves, the dont-use list barred the kit's delay cells, and flat margins of 10 and 20 ps stood in for extraction.
     - medium
     - Chains ordered by clock leaf after the tree, delay cells free for hold repair, repairs to zero before routing and a last repair on extracted wires with 5 ps (plan, section Hold). Port inputs keep the delay that a minimum input delay of 0 needs.
     - route-07: 8,408 (588 um2), of them 6,735 on port inputs, 308 on scan inputs, 267 on SRAM inputs and 1,098 elsewhere (``make hold_buffers``), hold +3.0 ps at FF in sign-off
   * - C3
     - Acknowledges, retries and framing errors refused in the same cycles for many cycles were undercounted in ``PROTOCOL_COUNT``, because the RTL kept a backlog of three. No test covered it.
     - low
     - The counters add up to three events a cycle. The specification says that each event counts once.
     - ``test=registers`` (its second part, which read 303 for 898 on the earlier RTL)
   * - C4
     - The scan shift script called an open synthesis tool by name, outside ``tools/``, to make its cell models.
     - low
     - ``CELL_MODEL_WRITER`` in ``tools/tools.mk``, with the team's synthesis tool.
     - Scan shift of the route-07 netlist, 16 chains
   * - C5
     - The README gave the unit's planned 49,000 cells beside 77,294 placed, without the corrected plan or the hold buffers apart, and gave no power figure.
     - low
     - The README gives the corrected plan of about 63,000 cells with its reason, the placed and routed counts with hold buffers apart, and the workload's power from sign-off.
     - README, figures of route-07

Review of release 1.0
---------------------

Two faults were found in the ECO revision of release 1.0, with a failing case each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The ECO's detailed routing moved the wires of 5 clock nets beside the rerouted nets (run eco-03), although the specification freezes clock nets, and ``make eco_compare`` passed it because it compared the clock network's cells, places and sinks but not its wires. The extracted clock delays that the neighbours were given could then differ from the shipped layout's.
     - medium
     - Every ECO routing step holds the clock nets as fixed shapes while it routes its own nets, and gives each its own wire back afterwards (plan, section ECO revision). ``make eco_compare`` compares each clock net's segments, vias and patches with their layers and coordinates, fails on any difference, naming the nets, and counts the signal nets that the router moved beside the ECO's own. Holding those too left slews over the limit, so the router may still move them.
     - eco-04: the comparison fails on eco-03's layout with its 5 nets and passes on eco-04's, where no clock net's wiring changed and 27 signal nets beside the ECO's own were rerouted
   * - E2
     - The integration notes gave 64 added buffers where eco-03 added 85, and said that the ECO changed no clock net.
     - low
     - Every ECO figure in the integration notes and the README is restated from run eco-04 and names it.
     - eco-04, ``doc/integration.rst`` and the README

Faults of release 1.0.1
-----------------------

Two faults were found at the ports of the RTL of release 1.0.1, and the documents disagreed with the design in several places.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Link UP, the adapter delivers beat 0 of a flit and holds the rest, an error report with failed lanes in both halves takes the link down, and 20 to 70 cycles later the adapter delivers beats 1 to 3 on consecutive cycles. ``adpL_rx_ready`` stayed high for up to two cycles after the edge that took beat 3, so the next flit's beat 0 could be taken on a down link, against the Interface specification, section Receive order.
     - medium
     - The ready of a link that is not up counts the beat in the input register, and with one beat left is raised only from a cycle in which it is low (commit fe7f42f).
     - ``test=rx_partial_flits`` (its third part, and the bench-wide monitor of the ready on a link that is not up), which fails on the earlier RTL
   * - F2
     - ``adpL_phy_done`` with ``adpL_phy_ok`` high in the first cycle of a PHY request, that is between the edge that raises ``adpL_phy_req`` and the next, completed the request, although the specification ignores such a pulse. A late answer to a timed-out request could complete the next one.
     - medium
     - The done is taken only if the request was high for the two cycles before the one that holds the registered pulse (commit fe7f42f).
     - ``test=repair`` (its second and third parts, first initialization, repairs, degrades and revivals on both links), which fails on the earlier RTL
   * - F3
     - The Interface specification gave the fall of ``adpL_phy_req`` one edge late and the stop after a far-end request one edge early, the integration notes told the adapter to discard a transfer after a retry that cuts nothing, both put ``scan_in[15]`` and ``scan_out[15]`` on ``clk``, and the plan routed signals on M1. Thirteen rules that a neighbour needs were missing, among them when the link is ``UP`` again after a retrain and what ``RETRAIN_TIMEOUT`` counts.
     - low
     - Each sentence was corrected and each rule added, checked against the RTL and in a simulation of the mended RTL (commit 676564a).
     - ``doc/interface.rst``, ``doc/integration.rst`` and ``doc/plan.rst``; the timing rules against the RTL of commit fe7f42f

Review of the supply grid change
--------------------------------

The M9 straps moved to a fifth of the bump pitch, centred on the pads (commit 618cda9), changed the plan's power section, so that section was reviewed again from the requirements and the plan alone, with the pads, straps, outline and budgets worked through in numbers. Every pad wholly inside the outline feeds exactly two straps of its rail, no strap of one rail lies under a pad of the other, and the stacks grow by about 8.5% (64 straps for each rail against 59).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The last VSS pad, centred at 637.5 um, reaches 5.4 um past the east edge of the outline, and the plan named only the bump rows at 25 and 75 um. Read as pads that must lie inside the outline, the east SRAM of link 1 would have no fed VSS strap and the east pin channel no bridges, with the VSS rails east of 592.5 um fed from one side over up to 45.6 um.
     - low
     - The chip's bump grid runs on past the block's outline, and the drop analysis and the end-of-row check count pads that reach into it (the east SRAM's VSS reach is "crossed" by the strap at 632.5 um). The plan now says so. The integration notes already require the chip's bump map to give the block that arrangement.
     - route-09: sign-off's drop check, 2.58% on VSS, worst point at 149.4 um in link 0
   * - G2
     - The plan said that the table SRAMs draw as much as the larger SRAMs. They draw 3 mW against 6 mW, from about a quarter of the area.
     - low
     - Corrected to half the power at about twice the density, which the half-pitch M5 straps match.
     - ``doc/plan.rst``, section Power
   * - G3
     - "The straps are therefore denser over the row" no longer held on M9, whose pitch is now uniform, and the pin channels inside the 2.5% row budget have no metal beyond the bridges.
     - low
     - The plan now names the denser metal, the macro grids' M8 straps over the SRAMs. The row's worst point reads 2.81% in route-09, against its budget of 2.5% and the limit of 3%, which the README lists as open.
     - route-09: 2.81% on VDD at 414.6, 60.2 um, beside link 1's elastic buffer SRAMs
   * - G4
     - The macro grids' M5 straps put power on M5, where the requirements route signals on M1 to M7 and put power on M8 and M9, and they take M5 tracks over the SRAMs that the plan counts for the signals crossing the macro row.
     - low
     - None. The SRAMs' supply pins are on M4, so their current must reach M8 through M5 to M7. Two 0.12 um straps in every 5.4 um (2.7 um over the tables) take about 5% of the M5 tracks over the larger SRAMs and 11% over the tables, and route-09 and eco-05 routed with no overflow.
     - route-09: no overflow and no routing violation

Protocol model findings
-----------------------

The two protocol models (``make model``) were run before the transmit and receive RTL was written, and the message model was extended for the second review before the RTL was changed for it. Each broken variant and each counterexample below was seen to fail in the model, and the table gives the bench run that covers the same case at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Counterexample
     - Outcome
     - Bench run
   * - Requests without credits: both tables full, each die's next request stalls ahead of a completion for the other (R3)
     - Credits kept, as in the plan
     - ``test=full``
   * - Drain shorter than the far die's answer time: an old completion matches a reused entry (R6)
     - ``DRAIN`` register, as in the plan
     - ``test=core_reset``
   * - Credits returned at every initialization: the mesh stop holds twice ``OT_ENTRIES`` after a revival (S1)
     - Credits once for each core reset
     - ``test=drain_credits``
   * - Credits only at the first successful initialization: a link that never comes up leaves its requests unanswered (S1)
     - Credits also when the first initialization fails
     - ``test=drain_credits``
   * - Adapter numbering by its own count: after a retrain an old flit is accepted under a new number (S2)
     - ``adpL_tx_seq``
     - ``test=replay``
   * - Receive rollback: a flit acknowledged at its first beat is discarded by a retrain after the sender has freed it (S3)
     - No rollback, the adapter finishes a started flit
     - ``test=rx_partial_flits``
   * - No far-end initialization: after a core reset of one die the other stays up with its old numbers (S4)
     - ``adpL_phy_far_init``
     - ``test=far_init``
   * - Drain before initialization: an answer held in the far die's transmit path during initialization matches the reused entry (S5)
     - Drain after the first successful initialization
     - ``test=drain_credits``
   * - A stale completion sent inside the drain, lost, and replayed after it
     - The drain bound counts arrival, replays included (Interface specification, section Link bring-up)
     - None: the bench's far die answers well inside the drain, so this rests on the far die
   * - One end comes up before the other and drops flits 0 and 1, and nothing asks for them again
     - The adapter completes an initialization at both ends together
     - None: the bench's adapter completes both ends at once
   * - No generation check: a completion waiting in the receive buffer reaches the entry's next owner after a revival (R5)
     - Generations, as in the plan
     - ``test=poison``
   * - Receive filter that accepts duplicates: a replayed flit delivered twice (R4)
     - Expected-number filter, as in the plan
     - ``test=replay``, ``test=random``
   * - Output and skid registers kept through a retrain: a transfer steered with the old lane map (R7)
     - Registers emptied on a retrain
     - ``test=repair``
   * - Cut flit finished before the retry acts: the retry bound of 7 cycles exceeded with a mesh gap (R1, R2)
     - Cut at once
     - ``test=replay``
   * - Acknowledges lost during a retrain leave a full window that the far end never acknowledges again
     - The adapter sends a retry with its next expected flit after a retrain (Interface specification, section Retrain)
     - None: the bench's adapter loses no acknowledge, so this rests on the adapter
   * - An acknowledge that arrives while a retry is pending names a flit that the retry already covers
     - Judged against the pointers after the retry
     - ``test=replay``
