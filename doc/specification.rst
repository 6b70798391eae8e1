Juazeiro-VOQM specification
===========================

Juazeiro-VOQM is the virtual output queue manager of the ingress traffic
manager. It binds a pool of 1,024 physical queues on demand to 8,192 pairs of
fabric destination and class, and keeps each queue's byte, packet and credit
state. The chip carries eight instances, one for each ingress port group.

Two streams run through the block on ``tm_clk``. The enqueue stream takes a
packet descriptor, finds or binds its queue and issues an enqueue command to
the packet buffer controller. The grant stream takes a fabric credit grant,
finds the queue of its pair and issues a dequeue command. Both streams meet at
the queue-state banks. A drain scanner unbinds queues that stay empty, and a
request generator tells the fabric each queue's demand. Configuration and
counters sit behind an AHB-Lite slave on ``fab_clk``.

Ports, message formats, registers and the outcome of requests that meet on one
resource are given in the interface document (*Juazeiro-VOQM interface*). This
document gives the structure that produces them, the clocking and the
floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``tm_clk``
     - 1.15 GHz (870 ps) at SS, 0.63 V, 100 C with 5% OCV; hold also at FF.
       The 1.25 GHz grade (release 2.0) runs it at 800 ps, with the macros'
       power for IR analysis scaled to 4.35 mW and 5.44 mW and every other
       target the same
   * - ``fab_clk``
     - 800 MHz (1,250 ps), asynchronous to ``tm_clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Setup uncertainty
     - 26 ps (``tm_clk``), 38 ps (``fab_clk``)
   * - Hold uncertainty
     - 8 ps
   * - Input and output delay
     - packet buffer ports 350 ps, fabric link 480 ps, AHB-Lite 625 ps, scan and reset ports 350 ps
   * - Throughput
     - one descriptor and one grant per cycle when they fall in different banks
   * - Enqueue latency
     - at most 8 ``tm_clk`` cycles (7 built)
   * - Grant latency
     - at most 11 ``tm_clk`` cycles, clock crossing included (9 in zero-delay simulation, 10 at worst in silicon)
   * - Starting utilization
     - 62% over the L-shaped core
   * - Threshold voltage mix
     - SLVT at most 28% of cells, LVT unrestricted
   * - Static IR drop
     - at most 3% on VDD and on VSS
   * - Routing
     - signals on M2 to M7, M8 and M9 carry power

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``voqm``
     - top, parameter ``NUM_BANKS``
   * - ``voqm_intake``
     - descriptor input register and enqueue pipeline control
   * - ``voqm_map_lookup``
     - one copy of the pair map on eight ``fakeram_256x64`` macros: bank decode, entry and bank select, overlay of buffered writes. Two instances, one for each stream
   * - ``voqm_binder``
     - 1,024-bit free map, free-queue prefetch, map write buffers for both copies and the reverse map
   * - ``voqm_state_bank``
     - bank arbitration, state read, SECDED correction, update with same-queue forwarding, encode and write. ``NUM_BANKS`` instances on eight ``fakeregfile_128x64`` macros
   * - ``voqm_grant``
     - grant pipeline control, epoch check, credit-return queue, release token
   * - ``voqm_command_queue``
     - 8-entry enqueue and dequeue command queues with admission credits
   * - ``voqm_request``
     - status queue with coalescing, arbitration of credit returns ahead of statuses
   * - ``voqm_drain``
     - scan of queue state, unbind and zero-credit release operations, reverse map (one ``fakeram_256x64``)
   * - ``voqm_fabric_link``
     - ``fab_clk`` side of both link channels, link credits, both crossing FIFOs
   * - ``voqm_async_fifo``
     - 16-entry Gray-pointer FIFO with a reset handshake
   * - ``voqm_ahb``, ``voqm_regs``, ``voqm_counters``
     - AHB-Lite slave, configuration registers and their crossing, counters and their snapshot crossing
   * - ``voqm_sync``, ``voqm_reset_sync``, ``voqm_clock_gate``
     - wrappers of the synchronizer, the reset synchronizer and the ICG cell
   * - ``voqm_sram_sp_256x64``, ``voqm_sram_1r1w_128x64``
     - wrappers of the two macro kinds

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - Enqueue map copy
     - ``fakeram_256x64``, single port
     - 8
     - four 16-bit entries: valid, queue 10, epoch 4, one spare bit
   * - Grant map copy
     - ``fakeram_256x64``
     - 8
     - same contents as the enqueue copy
   * - Queue state
     - ``fakeregfile_128x64``, one read and one write port
     - 8
     - one queue: 57 data bits and 7 SECDED check bits
   * - Reverse map
     - ``fakeram_256x64``
     - 1
     - four 16-bit entries by queue: valid and pair

The map was planned on ``fakeram_256x128``, which the memory release withdraws.
Each map copy is rebanked on eight 256x64 macros. Pair bits [2:0] choose the
macro, bits [12:5] the row and bits [4:3] the entry, so the eight macros are
read in parallel in no cycle and a lookup reads one macro. The eight-way select
of the macro's word and the four-way entry select take the cycle after the
read, beside the macro row, which keeps both latency bounds.

The memory map (``doc/memory_map.csv``) gives each of the 25 macro instances
with its copy, bank, the pair or queue bits that select it, its row and entry
bits, its word layout, and its place and orientation in the routed layout.
``make handoff`` writes it from the ECO database, and sign-off holds the
committed table equal to the one built.

``make kit`` builds a run-time copy of the kit without any view of the
withdrawn macro, and every flow step reads that copy. A check fails when the
name appears in a kit view or a netlist.

The macros have no write mask, so each write carries a whole 64-bit word.
Writes go through a write buffer with an entry for each copy, macro and row.
An entry holds the word and a mask of the 16-bit entries that it knows. A bind
writes its entry, and an unbind's clear writes only its own entry, so no write
can carry a word that was read before another write to the same row. An entry
that does not know all four map entries reads the macro in an idle slot and
merges the rest before it writes. Every lookup takes the entries that the
buffer knows in preference to the macro's data, and a written word stays
visible to these compares until every lookup that read its macro before the
write has resolved. The retention is counted in cycles in which the reading
stream advances, so a stall cannot let a lookup outlive it. A resolved
operation waits in its stream's admission register with its decision and is
never resolved again. An entry is reserved before each bind resolves and each
unbind is admitted. When the buffer is full, or an entry has waited too long,
a pending write takes its macro ahead of a lookup, which stalls that lookup's
stream for the cycle. The reverse map uses the same scheme.

Queue state word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - byte count
     - 20
   * - packet count
     - 11
   * - credit balance
     - 16
   * - idle age (visits found idle)
     - 2
   * - demand reported
     - 1
   * - bound
     - 1
   * - status unsent
     - 1
   * - poison
     - 1
   * - binding epoch
     - 4
   * - SECDED check
     - 7

Enqueue pipeline
----------------

Cycle 0 is the edge on which ``desc_valid`` and ``desc_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Work
   * - 0
     - intake
     - descriptor registered at the port
   * - 1
     - map read
     - bank decode, address to one enqueue-map macro
   * - 2
     - map select
     - entry select beside each macro, one-hot select of the macro, registered at the centre of the macro row
   * - 3
     - resolve
     - buffered map entries applied, then hit, or bind from the prefetched free queue, or drop when none is free; threshold minus length precomputed; operation registered at its bank
   * - 4
     - state read
     - bank macro read
   * - 5
     - correct
     - SECDED syndrome and correction
   * - 6
     - update
     - forwarding mux, 20-bit byte add, threshold compare, new state and status
   * - 7
     - command
     - enqueue command registered at the port, state encoded and written

Grant pipeline
--------------

The grant FIFO's storage is written from the port on the ``fab_clk`` edge that
samples the grant. Cycles are ``tm_clk`` edges counted from that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1, 2
     - write pointer through the two-flop synchronizer
   * - 3
     - FIFO read mux drives the grant-map address directly, map read
   * - 4
     - entry and macro select, registered at the centre of the macro row
   * - 5
     - resolve: buffered entries applied, valid and epoch check; a stale, unbound or null grant goes to the credit-return queue
   * - 6, 7, 8
     - state read, correct, update: balance plus credits, release of the lesser of balance and backlog
   * - 9
     - dequeue command registered at the port

In silicon the first synchronizer stage can miss the nearest edge and add one
cycle, which gives 10 against the bound of 11. Stages 2 to 6 of the enqueue
pipeline are shared with the grant stream, so a stage split there is checked
against both bounds.

Queue-state banks
-----------------

Queue bits [log2(NUM_BANKS)-1:0] select the bank. With eight banks each bank
owns one state macro. With four banks each owns two, chosen by the next queue
bit.

Each bank serves one operation a cycle, from the enqueue stream, the grant
stream or the drain scanner. The streams take priority over the scanner, and
alternate when both want the same bank, whether or not they want the same
queue. A loser stalls its own stream for the
cycle. The update stage forwards from the operations ahead of it and from the
writes in flight, so back-to-back operations on one queue see each other's
result. The compare works against the threshold minus the length, computed
when the descriptor enters the select stage, so it runs beside the 20-bit add
and not after it. The credit unit is decoded once into one-hot registers, one
copy for each shifter, and a grant's credits are turned into bytes a stage
before the update. The new byte count of a grant comes from one subtract of
the balance in bytes, beside the decision whether the balance covers the
backlog.

Admission to a bank takes a credit of the command output that the operation
will use. A grant, a zero-credit release or an unbind also takes a credit of
the credit-return queue. An admitted operation therefore always completes, and
no returned credit waits for room. Each command output is an 8-entry queue:
six entries cover admission to port, two more the round trip of ready.

A state word with an uncorrectable error is not updated. Every operation that
reads one writes a poison mark in its place, which forwarding carries, and
counts the event: a grant's credits are returned, a descriptor is dropped with
reason 3, and a scanner visit keeps the epoch as read, since it carries none
of its own. A poisoned queue is held out of unbinding until ``POISON_CLEAR``
unbinds it. The scanner's first operation for a clear only checks the word: on
a poisoned word, or an uncorrectable one, which it poisons and counts, it
aborts and starts a count in the scanner. The count runs once every status
request that the block held at that point has left at the port (a request-link
fence, below), and the forced unbind, with no credit, goes out once it reaches
``HOLDOFF``. A poisoned queue sends no status request, so its binding then
lasts a hold-off past its last request's departure, as an idle unbind does.

Binding and unbinding
---------------------

A descriptor that misses in the map binds the queue that the prefetcher
offers. The prefetcher offers free queues in bank rotation, so that
consecutive binds fall in different banks. Two descriptors of a new pair in
consecutive cycles bind one queue, because the second sees the first's entry
in the write buffer at its resolve.

The drain scanner reads queue state in idle bank slots and never takes a
descriptor slot. A queue found empty and not poisoned on two visits at least
``HOLDOFF`` cycles apart, with no enqueue, grant or status request between
them, is unbound:

1. The scanner reads the pair from the reverse map and issues an unbind
   operation into the queue's bank in an idle slot.
2. At its update the unbind aborts if the queue is not empty or is poisoned,
   or if an enqueue to the queue is in the state-read stage, waits in the
   enqueue admission register, or resolves in the same cycle. Otherwise, in
   that cycle, the state is cleared, the clear of the pair's map entry enters
   the write buffer, where every later resolve sees it, any unsent status of
   the binding is dropped, and a credit return of the balance (zero when there
   is none) is sent for the pair and epoch.
3. A release token takes the grant admission register after the clear, ahead
   of a grant that resolves in that cycle and behind every grant that resolved
   before. The queue enters the free map when the token passes the grant update
   stage. A grant held at admission by back-pressure also holds the token. A
   grant that resolved before the clear but reaches update after the unbind
   finds the queue unbound and is returned in full.

A state read in the same cycle as a write of the same word returns the old
word. The state word is encoded a cycle before it is written, so that the
macro's inputs come straight from registers, and the update stage forwards
from the last four updates of the bank.

A queue that holds both balance and backlog gets a release operation from the
scanner, which behaves as a grant of zero credits.

The fabric's answer window runs from a request's departure at the port, and a
status request can wait in the request FIFO for as long as the fabric holds
back request-link credits. The hold-offs are therefore counted behind a
request-link fence. A fence starts when a marking pass ends, or when a
clear's first operation aborts. It waits eight cycles, for the statuses of
the operations then updating to reach the status queue, then for the statuses
queued at that point to leave it, in order, and then for the FIFO's read
pointer, as the ``tm_clk`` side sees it, to pass the last of them. A flush of
the FIFO ends it too, since the flush discards what the FIFO holds. The
scanner's hold-off count and a clear's count run only after their fence has
ended. Once the scanner's fence has run for 256 cycles, which a fence does
only when the link is held, passes that only release and resend run until it
ends, so releases, unsent statuses and clears are still served while the link
is held. A visit that sends a status (an unsent one, or after a ``fab_clk``
reset) starts the queue's idle age again, as an enqueue or grant does, so a
queue whose status was queued after a fence started must be found idle once
more, a whole hold-off later, before it is unbound.

The per-pair epoch grows by one at each bind and at each initialization. While
the ``tm_clk`` domain stays ready, each bind needs an unbind, and each unbind a
hold-off after the departure of the binding's last status request, a clear's
forced unbind included, so the epoch cannot wrap while an earlier grant is in
flight as long as the fabric answers within 16 hold-off periods of a request's
departure. A ``tm_clk`` reset alone ends every binding with no hold-off, and
resets and binds could then bring an epoch round in a few thousand cycles.
Initialization after such a reset therefore lets descriptors in only when every
request sent while the domain was ready is past its answer window: a counter
that outlives the reset holds the largest window left, 16 times the ``HOLDOFF``
in force plus 64 cycles for requests still on their way to the link, and counts
down while the domain is not ready. The grant path has a ready flag of its own,
set when the walk of the maps and state ends, and the grant FIFO stores grants
from the end of its flush. Every grant of a binding that the reset ended,
unless the flush discards it, therefore arrives while no pair is bound, and is
returned. A ``fab_clk`` reset clears the counter, because the fabric's end
resets with it and holds no earlier grant.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Grants
     - ``fab_clk``
     - ``tm_clk``
     - Gray-pointer FIFO, 16 entries
   * - Requests and credit returns
     - ``tm_clk``
     - ``fab_clk``
     - Gray-pointer FIFO, 16 entries
   * - Configuration
     - ``fab_clk``
     - ``tm_clk``
     - held bus with a synchronized request and acknowledge
   * - Commands (ECC injection, poison clear, snapshot)
     - ``fab_clk``
     - ``tm_clk``
     - held word with a synchronized request and acknowledge
   * - Counter snapshot
     - ``tm_clk``
     - ``fab_clk``
     - held bus with a synchronized request and acknowledge
   * - Resets
     - port
     - own domain
     - reset synchronizer, applied synchronously

Each reset is asserted asynchronously at its port, synchronized in its own
domain by three flops and applied synchronously. The reset must be held for at
least 8 cycles of its own clock while both clocks run. Ready and credit flops
take their reset from the second flop, so they clear one edge before the rest
of the domain enters reset, and they rise only when the logic behind them is
ready. ``ahb_hreadyout`` is the exception that AHB-Lite makes: it is high in
reset, and an address phase taken after ``fab_rst_n`` rises, while the
synchronized reset still holds the logic, waits in its data phase. A reset of
either domain empties both crossing FIFOs through a handshake, so that no
pointer is seen changing from an unrelated value and no entry is replayed.

The held buses keep their handshakes through resets. A ``fab_clk`` reset
keeps a request that ``tm_clk`` has not acknowledged, so the configuration and
command words cannot reload while ``tm_clk`` may still load them, and a
``tm_clk`` reset holds each acknowledge high, which ends a request without a
load. The snapshot is cleared when initialization ends rather than at the
``tm_clk`` reset, because ``fab_clk`` may read it until it sees the ready flag
fall, and sees the flag rise only after the clear.

Crossings are bounded with ``set_max_delay -ignore_clock_latency``. Gray
pointers are bounded at 800 ps, below the shorter of the two periods less the
clock skew, so that the spread between the bits of a pointer stays below one
source period. Held buses and single synchronized signals are bounded at the
destination period.

Floorplan
---------

The outline is an L: a bounding box 1.6 times as wide as it is high, less a
notch at the north-east corner that is 40% of its width and of its height. The
packet buffer controller takes the notch. The notch is a placement blockage and
a routing blockage on every layer, and its two edges carry pins. The outline
follows from 62% utilization over the L-shaped core, with the standard-cell
area of the synthesized netlist and 14,185 um\ :sup:`2` of macros. The plan's
estimate was a box of about 278 x 174 um with a notch of 111 x 70 um. The
frozen figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - West arm, north edge
     - enqueue map copy: eight macros in one row, flush with the north edge, pins facing into channels of at most 8 um, select logic below the row's centre
   * - West arm, below the row
     - intake and enqueue resolve at the notch's vertical edge, binder and free map, drain scanner and request generator further west
   * - Lower band, south edge, west part
     - grant map copy: eight macros in one row, select logic above the row's centre
   * - Lower band, west edge
     - fabric link and crossing FIFOs
   * - Lower band, east of about x = 110 um and under the notch
     - grant resolve beside the binder near the notch's inner corner, the eight queue-state macros in one row with their bank pipelines above and below it, and both command queues next to their pins
   * - South-east corner
     - the reverse map, flush with the south and east edges, pins facing west

Each region is sized for at most 65% standard-cell density at placement. The
``fakeram`` pins lie on the macros' west edges on M4, so a row uses R0 and MY
only. Channels between macros are kept free of standard cells.

Two rules keep global routing within capacity. First, nothing blocks the band
below the state row where it meets the notch line, because every path between
the west arm and the banks crosses that line under the notch. The reverse map
therefore stands in the south-east corner, at the far end of the band, and the
state row opens with an R0 macro whose pins face west into the cells, followed
by three facing pairs and an MY macro whose pins face a channel along the east
edge. That edge channel has rows and takes cells. Second, the entry selects of
a map row's eight macros and its bank select meet at the row's centre, so
global placement holds the cells beside each row's centre to 40% (40 x 30 um
below the enqueue row and 80 x 40 um above the grant row), and aims its cell
inflation at 85% of the routing capacity.
Detailed placement no longer sees these limits. The AHB-Lite logic is placed
where its connections take it, and its pins stay on the south edge clear of
the reverse map.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
   * - descriptor in, enqueue command out, ``tm_clk``, ``tm_rst_n``
     - notch, vertical edge (clock and reset near the inner corner)
   * - dequeue command out
     - notch, horizontal edge
   * - fabric credit link, ``fab_clk``, ``fab_rst_n``
     - west
   * - AHB-Lite, scan
     - south

Power, clock tree and test
--------------------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9 mesh. The
block's power pins are its M9 straps. Macro grids join the macros' M4 pins
with M5 and M6 straps, which join M7 where it crosses.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2 rails
     - 0.018
     - 0.54 (every row)
   * - M5 straps
     - 0.12
     - 5.4
   * - M6 straps
     - 0.288
     - 10.8
   * - M7 mesh
     - 0.544
     - 5.4
   * - M8, M9 mesh
     - 1.6
     - 10.8
   * - M5 over macros
     - 0.216
     - 2.7
   * - M6 over macros
     - 0.288
     - 5.4

The M7 pitch stays below the 8.36 um width of the state macro, so that every
macro's M6 straps meet M7. For IR analysis each single-port macro draws 4 mW and each
1R1W macro 5 mW, 108 mW in all. The static drop limit of 3% is the block's
share, since the chip's own drop adds to it.

The ``tm_clk`` tree starts at the port near the notch's inner corner. Macro
clock pins join the register tree after clock tree synthesis, on branches
about 60 ps earlier than the flops that feed them, which covers most of the
macros' 50 ps input hold. Cells are LVT, with SLVT on at most 28% of instances.

Every flop is a scan flop. Chains 0 to 13 are on ``tm_clk`` and 14 and 15 on
``fab_clk``, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage. Clock gates are ICG cells whose test enable is
``scan_en``.

The chains are stitched by location after global placement and ordered again
once the clock tree is built. The flops of each domain are grouped by the
clock buffer that drives them, the groups are ordered along a short path, and
the path is cut into chains of equal length (1,002 or 1,003 flops on
``tm_clk``, 510 or 511 on ``fab_clk``). Two consecutive flops on one leaf see
almost no skew between them, so the shift path needs hold buffers only where a
chain moves to another leaf.

Releases and engineering changes
--------------------------------

Release 1.0 (tag ``v1.0``) is the first signed-off layout. Its RTL, flow
scripts and settings are frozen, so ``make`` still rebuilds its database
exactly. A later functional change is made as an engineering change order
(ECO) on that database, in this way:

* The RTL change and the testbench change are patches in ``eco/``. ``make``
  applies them to a copy under ``build/``, and the frozen files stay as they
  are.
* The patched RTL is synthesized with the frozen synthesis script, led by the
  operator choices of release 1.0's own synthesis, so that unchanged logic
  maps to the same cells.
* An ECO stage runs on release 1.0's database after its timing ECO stage,
  which is the database that its sign-off judged. It brings in only the
  next-state logic of the registers whose function changed (registers keep
  their names), removes the gates that this leaves dead, places the new cells
  with every other cell held in place, routes only the nets that it touched,
  repairs timing only where the change made it fail, fills again and writes
  the GDS, DEF, netlist and parasitics.

The patch comes from the two synthesized netlists. Both are simulated on the
same 4,096 input words, in which each register bus is held at all ones, all
zeros or all ones over random low bits part of the time, so that a rare case
such as a counter at its top occurs. A register input whose word differs has
changed function, and the stage stops if such a register lies outside the
list that the change names. Where one gate on the old next state gives the new
one (for example the old value OR the saturation test AND NOT reset), only that
gate and the cone of its inputs are added, and the old logic stays. Otherwise
the new cone is copied down to nets that the database already has, found by
structure or by an equal simulated word. An input that many such gates read
gets a small buffer tree. The equivalence checks then prove the result.

* The ECO has its own sign-off configuration, with the same limits, a
  ``[frozen]`` table that holds the ports, pins, pin order, outline, clock
  tree and placement of the start database, and goals on the size of the
  patch.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Change
     - Database
   * - 1.0
     - first release
     - full flow from the RTL
   * - 1.1
     - ECO 1: event counters and ``GRANT_LOST`` saturate at 0xFFFFFFFF
     - ECO 1 stage on release 1.0's timing ECO database
   * - 2.0
     - 1.25 GHz grade: release 1.1's function with ``tm_clk`` at 800 ps, and spare cells for metal-only ECOs
     - full flow from release 1.1's RTL, with the grade's constraints and settings in ``grade/``
   * - 2.1
     - ECO 2: a later ``POISON_CLEAR`` is never dropped, and every single error that a read corrects is reported once, a scanner visit's included
     - metal-only ECO 2 stage on release 2.0's routed database, on its spare cells

ECO 1 changes the next-state logic of 512 registers: the 15 event counters of
``voqm_counters`` (480 flops) and ``GRANT_LOST`` in ``voqm_fabric_link`` (32
flops). The saturation test does not wait for the add's carry out. An
increment of at most 15 passes the top only from a count whose bits 31 to 4
are all ones, so the test takes those bits and the carry out of the low four
bits' add, which is a few gates deep, beside the add. ``GRANT_LOST`` works in
the same way above bit 15, since its two terms add up to less than 2^15. The new behaviour is given under Counting in the interface document.
It leaves every other register, ``BAL_LOST``, the snapshot, the ports, the
register addresses and reset values, the pin order and the memory map as they
were. The pin order and the memory map are rebuilt from the ECO database and
must equal the committed tables. No flop is added or removed, so the scan
chains and the clock tree are those of release 1.0.

ECO 2 mends three departures from the interface found in release 2.0. A
second ``POISON_CLEAR`` that reached the drain scanner while it worked on the
first could be dropped or applied to another queue of the first queue's row.
A single error that a scanner visit corrected was left in the word for the
next descriptor or grant to report, which reported nothing when it took its
word forwarded from the visit. And such a visit did nothing else, so a drained
queue whose word held a single error was never unbound while no traffic came.

In release 2.1 a clear that reaches the scanner while it works on the previous
clear, up to the cycle in which the previous clear's unbind is sent, restarts
the scanner's work with the later queue, so the scanner reads the row again.
An unbind already sent still completes. A visit no longer sets
``c_read_corrected``, so the update treats it as any other visit. It keeps
its own mark in ``c_visit_clean``, taken off the read of the macro when the
word is not forwarded from an older operation, and reports the error through
``u_corrected``. An operation that reports a corrected error also forces the
write of its word, so no later read meets the error again.

Release 2.1 is a metal-only change: every cell of release 2.0 keeps its place,
the fill and the clock tree are unchanged, and only spare cells placed in
release 2.0 take the new logic. The patch comes from the two synthesized
netlists as for ECO 1, with these differences:

* A register that only the new netlist has (``c_visit_clean`` of each bank)
  takes the nearest free spare flop of its clock. A spare flop keeps its clock
  and scan connections.
* A correction of a register whose next-state path has too little slack for
  another gate is made through the register's scan mux. The correction's
  condition joins the scan enable, and the scan input gives the corrected
  value while the scan enable is low. In shift the register works as before.
  The scanner state (``u_drain.phase``) and each bank's ``s_write`` are
  corrected this way.
* The added logic is mapped again, region by region, onto the kinds that the
  spare clusters of that region hold, and each gate takes the nearest free
  spare of its kind. Where a kind runs short, an AND-OR or AND-OR-invert spare
  stands in, with its unused product left on its tie cell (low) or both inputs
  of a product on one net.
* Logic that the patch leaves without readers is disconnected, not removed.
* The touched nets alone are routed, with every other wire held.

