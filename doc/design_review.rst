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
     - IR-drop check of the whole sign-off, not yet measured (run route-02 had no workload activity)
   * - R9
     - In R0 or MY the read pins of a 64x256 SRAM are at its south end with the write pins above them. About 1,024 nets of each pair then cross in a pin channel of about 12 um, which holds about 750 vertical tracks.
     - medium
     - The elastic buffer pairs are placed R180 and MX, with read pins north and write pins south. The retry buffer pairs stay MY and R0.
     - Orientation check of ``scripts/check_floorplan``
   * - R10
     - Sign-off holds each port register within 44 ps of the mean clock arrival, so a tree that meets 80 ps of skew can still fail. A port then has about 445 ps inside the block, not 506.
     - medium
     - Port registers are held within 35 ps of the mean, and the port budgets are restated with the window and the clock OCV.
     - Whole sign-off of run route-02: clock checks passed, port registers within 18.9 ps of the mean in ``func`` at SS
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

Protocol model findings
-----------------------

The two protocol models (``make model``) were run before the transmit and receive RTL was written. Each broken variant and each counterexample below was seen to fail in the model, and the table gives the bench run that covers the same case at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Counterexample
     - Outcome
     - Bench run
   * - Requests without credits: both tables full, each die's next request stalls ahead of a completion for the other (R3)
     - Credits kept, as in the plan
     - ``test=full``
   * - Drain after a core reset shorter than the far die's answer time: an old completion matches a reused entry (R6)
     - ``DRAIN`` register, as in the plan
     - ``test=core_reset``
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
