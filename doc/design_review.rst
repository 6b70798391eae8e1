Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification and the run or check that covers
it. Rows R1 to R12 come from the first review and S1 to S5 from a second
review of the plan. Rows T1 to T5 come from a review of the floorplan change
that moved the reverse map to the south-east corner (run 16). Rows D1 to D3 are departures of the RTL from the interface found after release 2.0 (run 27 and a reading of the state bank), mended in release 2.1 (runs 32 and 33). Rows P1 to P6 are departures of release 2.1, mended in release 2.2, and rows M1 to M5 come from a review of those mends that worked cases through the RTL and simulated them (run 35). Rows G1 and G2 are departures of release 2.2, mended in release 2.3, and rows V1 to V4 come from a review of those mends that read the RTL and documents and simulated the bench and a probe of its own (run 36). Row V4 is mended in release 2.4, and rows L1 to L3 come from a review of that mend that read the RTL and documents (run 37). Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-entry command outputs admitted at the bank hold an entry from cycle 3 or 5 to the port and one more cycle for ready, so they carry about half an operation a cycle. Counting only current room loses a command when ready falls with four operations in flight
     - high
     - 8-entry command queues, admission against a credit counted from admission to the port
     - ``workload`` throughput figures, ``backpressure``
   * - R2
     - Map writes merged by pair, but the macros take whole words. A second bind into the same word, built from a read that lacks the first bind's entry, clears it, and the first pair binds a second queue
     - high
     - word write buffer per copy, macro and row, read in preference to the macro; writes are entry-level (S2)
     - ``race`` (binds of pairs sharing a word and queues sharing a reverse-map word), pipeline model
   * - R3
     - A map write reaching the macro between a lookup's read and its resolve is seen by neither. A grant that read the map before an unbind's clear applies its credits to the pair that rebinds the queue, which a credit total over all pairs does not see
     - high
     - buffered words stay visible until every earlier lookup has resolved; the release token follows every grant that resolved before the clear; conservation checked per pair and epoch
     - ``race`` under dequeue back-pressure, pipeline model
   * - R4
     - Unbinds injected at the intake take descriptor slots, and holding racing descriptors breaks the latency bound or puts a packet into a freed queue
     - high
     - unbind is a scanner operation in an idle bank slot and aborts when an enqueue to its queue is between resolve and update; descriptors are never held
     - ``race``, latency check in every run, pipeline model
   * - R5
     - Credit returns made at update have no reserved room; with request-link credits withheld the return queue fills and credits are lost
     - high
     - admission reserves a return-queue credit for each grant, release and unbind; returns go out ahead of statuses
     - ``credits``
   * - R6
     - A ``tm_clk`` reset zeroes the epochs, so a grant issued before the reset matches the pair's first binding after it
     - high
     - initialization rewrites every map word with its epoch advanced by one
     - ``tm_reset`` (grant held across the reset)
   * - R7
     - Ready flops high at reset assertion complete a transfer into logic being reset; ``ahb_hreadyout`` likewise
     - high
     - ready and credit flops clear one edge before the domain enters reset and rise only after initialization
     - ``tm_reset``, ``fab_reset`` (a transfer offered on every edge around assertion and release)
   * - R8
     - A ``fab_clk`` reset empties the request FIFO while the state still marks those statuses sent, so backlogged queues are never granted again
     - high
     - the fabric's link end shares ``fab_rst_n``; afterwards every bound queue's status is marked unsent and sent again
     - ``fab_reset``
   * - R9
     - A double error is flagged, but the update still writes the word back with fresh check bits, so credits appear from nowhere
     - medium
     - no update on an uncorrectable word; credits returned, descriptor dropped with reason 3, poison carried by forwarding, queue held until ``POISON_CLEAR``
     - ``ecc``
   * - R10
     - The region under the notch holds eight banks, the scanner and AHB: 94% full while the west arm is 18% full
     - high
     - every region at most 65% density; the bank region runs west of the notch line; AHB and the scanner moved
     - placement density by region and the placed picture in runs/
   * - R11
     - Grant latency at the worst phase is 10 cycles plus a synchronizer edge; any split of a shared stage makes it 12, and zero-delay simulation never shows the extra edge
     - medium
     - the FIFO read mux drives the grant-map address directly (9 cycles in simulation, 10 in silicon); the bench fails above 10
     - ``latency`` at swept clock phases
   * - R12
     - Grant resolve at the west edge compares against the binder's write buffer near the notch: about 450 um of wire in one cycle
     - medium
     - grant resolve placed beside the binder near the notch's inner corner; only the link and its FIFOs stay west
     - placed timing at SS, worst paths of the resolve stages
   * - S1
     - A ``tm_clk`` to ``fab_clk`` Gray pointer bounded at the destination period (1.25 ns) can have one bit arrive later than the next bit's change one source period later, so the reader sees a count that was never written
     - high
     - every Gray pointer bounded at 800 ps, below the shorter period less skew
     - the constraints (sign-off timing of the bounded paths); a bench cannot show it
   * - S2
     - An unbind that read a map word early writes it back at its update with its own entry cleared, erasing a neighbouring pair's newer binding
     - high
     - map writes are entry-level; a partial word reads the macro and merges before it writes
     - ``race`` case B, pipeline model
   * - S3
     - A packet that arrives at a queue holding leftover balance cannot be released without a new grant; reporting the whole backlog instead lets the balance grow until it overflows
     - high
     - status reports demand beyond the balance; the scanner issues a zero-credit release for a queue with balance and backlog
     - ``review`` run, case C
   * - S4
     - One pair streaming descriptors reads its map macro every cycle, so a buffered write to that macro never drains, and an unbind's clear finds no room
     - high
     - stated buffer depth, an entry reserved before each bind resolves and each unbind is admitted, and a pending write takes the macro ahead of a lookup when the buffer is full or an entry has waited too long
     - ``review`` run, case D
   * - S5
     - A reset of one domain clears a FIFO pointer that reaches the other domain before the reset does, so the reader takes an old entry as new and applies a grant twice
     - high
     - a reset handshake on each crossing FIFO: the running side stops and acknowledges before both pointers are cleared
     - ``fab_reset`` case E, the FIFO's own unit test with skewed synchronizer paths
   * - T1
     - The placement screens at the map rows' centres push the select registers of each copy about 40 um off their row, so the select cycle from the farthest macro grows from about 100 um to about 180 um of wire, on the path that the requirements name as a risk
     - medium
     - none in the floorplan; the select cycle is timed at sign-off, and a shortfall would be mended by a placement region for the select registers
     - sign-off setup at SS (run 22)
   * - T2
     - The binder's writes and the scanner's address reach the reverse map in the south-east corner over up to 234 um in one cycle, above the plan's 200 um per hop; after the clock tree the map's address input was 101 ps short before repair
     - low
     - none; repair closes it, and sign-off times it
     - sign-off setup at SS (run 22)
   * - T3
     - AHB-Lite pins spread to the east end of the south edge lie under the reverse map and its halo, and four of them leave over the macro's pin edge
     - low
     - the south-edge pins stop 2 um short of the reverse map's footprint
     - the pin order table and the layout picture (run 16)
   * - T4
     - The channel along the east edge, into which the last state macro's pins face, holds cells and tap cells, while the specification keeps channels between macros free of cells
     - low
     - the specification allows cells in a channel along the die's edge; the three inner channels stay free
     - global route and detailed routing with no marker in the channel (run 16)
   * - T5
     - The region table still puts the AHB-Lite logic at the south edge's east end, which the reverse map now takes
     - low (documents)
     - the specification's region table and the macro script's comments follow the change
     - this table
   * - D1
     - A second ``POISON_CLEAR`` that reaches the drain scanner in the cycles in which it reads, captures or works on the first is dropped
     - medium
     - the scanner returns to its row read when a clear arrives in its working window, so the later clear replaces the earlier
     - ``ecc`` case Q (fails on release 2.0, run 33)
   * - D2
     - A descriptor or grant that takes its queue's word forwarded from a scanner visit that corrected a single error reports no error, and the error is never counted
     - medium
     - the visit keeps its own corrected mark, writes the corrected word back and reports the error itself
     - ``ecc`` case V (fails on release 2.0, run 33)
   * - D3
     - A scanner visit that corrects a single error writes nothing and does not age the queue, so a drained queue whose word holds the error is never unbound and its balance never returned
     - high
     - as D2: the visit goes on as any other visit, and the error is flagged and counted once
     - ``ecc`` case U (fails on release 2.0, run 33)
   * - P1
     - ``ahb_hreadyout`` comes from a flop that its reset loads with 0, so it is low on the edges at which ``fab_rst_n`` is low, against AHB-Lite
     - high
     - the flop loads 1 in reset, and an address phase taken after the release waits in its data phase until the logic leaves reset
     - every run, ``fab_reset`` case M (fail on release 2.1, run 35)
   * - P2
     - Fifteen ``tm_clk`` resets alone and one bind bring a pair's epoch round in about 7,900 cycles, inside the fabric's answer window, and a legal late grant of the ended binding is applied to the new one
     - high
     - initialization after a ``tm_clk`` reset alone waits until every request sent while the domain was ready is past its answer window
     - ``tm_reset`` case X (run 35)
   * - P3
     - ``status_excess_matches`` compares a figure made with one credit unit against the next cycle's unit, and fires on a legal unit change while scanner visits run
     - low
     - the assertion takes the unit of the update's own cycle
     - ``review`` case N, assertions on, at 8 and 4 banks (run 35)
   * - P4
     - A scanner visit, or the forced unbind of ``POISON_CLEAR``, that reads an uncorrectable word leaves it alone, so the queue is not poisoned or counted, and the clear does nothing
     - high
     - every operation that reads such a word writes a poison mark and counts it; the forced unbind then unbinds the queue with no credit
     - ``ecc`` case Y (run 35)
   * - P5
     - A ``fab_clk`` reset one cycle after a configuration write drops the copy's request and reloads the held bus while ``tm_clk`` may still load it
     - medium
     - a ``fab_clk`` reset keeps a request that ``tm_clk`` has not acknowledged, on the configuration, command and snapshot crossings, and a ``tm_clk`` reset holds the acknowledge high
     - ``counter_top`` case J and the bus checks of the counter testbench (run 35)
   * - P6
     - A ``tm_clk`` reset clears the counter snapshot while ``fab_clk`` can still answer a read of it with OKAY
     - medium
     - the snapshot is cleared when initialization ends, before ``fab_clk`` can see the domain ready
     - ``counter_top`` case I and the snapshot check of the counter testbench (run 35)
   * - M1
     - With P1's first mend, a power-up state of ``DATA`` is held through the whole reset with ``ahb_hreadyout`` low, and the gate-level four-state run sees it unknown throughout
     - high
     - while the early reset is low the state and ``ahb_hreadyout`` follow the bus alone; the interface states that the master's first address phase comes at the 2nd edge after the release or later
     - four-state runs of the RTL and both netlists, ``fab_reset`` case M (run 35)
   * - M2
     - A ``tm_clk`` reset during initialization returns the configuration to reset values with no copy to follow (so in release 2.1 too), and P5's acknowledge ends such a request without a load; P2's longer initialization widens the window
     - high
     - ``tm_clk`` keeps a loaded flag that its reset clears, and ``fab_clk`` requests copies until it sees the flag set
     - the unit bench of the AHB-Lite slave and registers (fails on release 2.1, run 35)
   * - M3
     - A visit's poison mark takes the epoch as read from the damaged word, and the clear writes it into the map, so a double error in the epoch bits gives the pair's next binding an epoch that a late grant may carry
     - medium
     - none: the map writes whole 16-bit entries, and keeping the stored epoch needs a field mask in both map copies' buffers, on the map lookup's critical path. The interface states the case
     - none; listed in the status page (run 35)
   * - M4
     - An operation whose stage B and stage C straddle a credit-unit change mixes two units in its status figure, so the assertion fires
     - low
     - the interface holds unit changes until the copy has landed, which keeps stream operations off the change; the assertion stays as the check of that rule
     - ``review`` case N (run 35)
   * - M5
     - Lowering ``HOLDOFF`` lets binds and unbinds bring an epoch round inside 16 periods of the old value
     - low
     - the interface's answer bound counts each period at the lowest ``HOLDOFF`` in force since the request
     - the interface, Grants and epochs
   * - G1
     - After a ``tm_clk`` reset alone, grants are discarded until initialization ends, and initialization now waits out the answer window, so a legal late grant of a binding that the reset ended is counted in ``GRANT_LOST`` instead of being returned
     - high
     - the grant path has a ready flag of its own, set when the walk of the maps and state ends, and the grant FIFO stores grants from the end of its flush; descriptors alone wait for the answer window
     - ``tm_reset`` case W (fails on release 2.2, run 36)
   * - G2
     - Sixteen rounds of poison, ``POISON_CLEAR`` and bind of one pair inside the answer window bring its epoch round, because the clear's forced unbind needs no hold-off, and a legal late grant of the first binding is applied to the seventeenth
     - high
     - the clear's first operation only checks the word and, on a poisoned word, starts a count in the scanner; the forced unbind goes out once the count reaches ``HOLDOFF``
     - ``ecc`` case C (fails on release 2.2, run 36)
   * - V1
     - With the mends, the ``tm_reset`` and ``ecc`` runs still expect grants discarded until initialization ends and clears done within 60 cycles, and the fabric-link unit bench connects a port that no longer exists
     - high
     - the runs follow the new interface, and the unit bench connects the grant path's ready flag
     - every bench run and ``tests/unit/run.sh`` (run 36)
   * - V2
     - The scanner model still describes the clear of release 2.1, so the clear's check, count and unbind are not model-checked
     - medium
     - the model follows the new sequence and checks that no forced unbind goes out without an earlier check of the poisoned word
     - ``make model`` (run 36)
   * - V3
     - The interface gives no figure for the grant FIFO's flush window, says grants are taken after 512 cycles where the RTL takes up to 540, counts the clear's wait from the read instead of its result, asks software to wait for an unbind that a clear of a healthy queue never makes, and says that every grant in the wait is returned although the flush discards some
     - low (documents)
     - the interface, the specification and the integration notes say what the RTL does
     - this table
   * - V4
     - Hold-offs are counted inside the block. A status request that waits in the block while the fabric holds back request-link credits leaves later than the hold-off assumes, and the answer window runs from its departure, so with the link held for several hold-off periods the epoch argument no longer has its margin
     - high
     - release 2.4: the scanner's hold-off count and a clear's count run only after a request-link fence, which ends once every status that the block held at its start has left at the port, and a visit that sends a status starts the queue's idle age again
     - ``credits`` case S (fails on release 2.3, run 37); state bank unit bench (``tests/unit/core/run.sh``)
   * - L1
     - With the first version of the fence, idle time stood still while the fence ran, and with ``HOLDOFF`` at 1,024 or less no pass of any kind could start, so releases, unsent statuses and clears waited as long as the fabric held back request-link credits
     - medium
     - passes that only release and resend start once the fence has run for 256 cycles, which it does only while the link is held; starting them whenever the fence ran moved the marking passes off their spacing after every pass
     - ``credits`` case R, second loop (failed on the first version), ``review`` case E and ``exhaust`` case T (failed on the second), ``credits`` case J (run 37)
   * - L2
     - One status request held by the link stops every idle unbind and every clear's count, also for queues with nothing outstanding, so with the link held for long the pool can run out and new pairs are dropped with reason 1
     - medium
     - none: an exact fence needs the place of each queue's last status in the request FIFO; the interface states that no marking pass starts while a status waits with the link held
     - ``credits`` case R, third loop, and ``review`` case S (run 37)
   * - L3
     - The interface, the specification and this table still described hold-offs counted inside the block
     - low (documents)
     - the interface, the specification and row V4 say what the RTL does
     - this table
