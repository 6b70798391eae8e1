Juazeiro-VOQM interface
=======================

This document gives what is seen at the ports and registers of ``voqm``. You can
verify the block from it alone. Cycle counts are in ``tm_clk`` cycles unless a
table says otherwise. A cycle is named by the clock edge that registers its
result, and cycle 0 of a transfer is the edge on which its valid and ready (or
its valid alone, on a credit channel) are sampled high.

Ports
-----

Every input is sampled by a register, and every output comes from a register,
except the scan outputs, which come from the last flop of their chain.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``tm_clk``
     - in
     - 1
     -
     - Traffic manager clock, 1.15 GHz
   * - ``tm_rst_n``
     - in
     - 1
     - async
     - Reset of the ``tm_clk`` domain, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz, asynchronous to ``tm_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Reset of the ``fab_clk`` domain, active low. The fabric's end of the link shares it
   * - ``desc_valid``
     - in
     - 1
     - tm_clk
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - tm_clk
     - Descriptor ready
   * - ``desc_data``
     - in
     - 64
     - tm_clk
     - Packet descriptor
   * - ``enq_valid``
     - out
     - 1
     - tm_clk
     - Enqueue command valid
   * - ``enq_ready``
     - in
     - 1
     - tm_clk
     - Enqueue command ready
   * - ``enq_data``
     - out
     - 80
     - tm_clk
     - Enqueue command
   * - ``deq_valid``
     - out
     - 1
     - tm_clk
     - Dequeue command valid
   * - ``deq_ready``
     - in
     - 1
     - tm_clk
     - Dequeue command ready
   * - ``deq_data``
     - out
     - 40
     - tm_clk
     - Dequeue command
   * - ``fab_grant_valid``
     - in
     - 1
     - fab_clk
     - Grant valid. The fabric sends a grant only while it holds a grant-link credit
   * - ``fab_grant_data``
     - in
     - 32
     - fab_clk
     - Credit grant
   * - ``fab_grant_credit``
     - out
     - 1
     - fab_clk
     - One pulse (one cycle high) returns one grant-link credit to the fabric
   * - ``fab_req_valid``
     - out
     - 1
     - fab_clk
     - Request valid. Sent only while the VOQM holds a request-link credit
   * - ``fab_req_data``
     - out
     - 32
     - fab_clk
     - Status request or credit return
   * - ``fab_req_credit``
     - in
     - 1
     - fab_clk
     - One pulse gives the VOQM one request-link credit
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     -
     - fab_clk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 13 are on ``tm_clk``, 14 and 15 on ``fab_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs

Message formats
---------------

A pair is a destination and a class, written as the 13-bit number
``{destination, class}``.

Descriptor (``desc_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - destination
   * - 12:10
     - class
   * - 26:13
     - length in bytes (0 to 16,383)
   * - 46:27
     - packet buffer handle
   * - 48:47
     - drop precedence
   * - 63:49
     - user bits, passed through unchanged

Enqueue command (``enq_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - the descriptor as received
   * - 73:64
     - queue (0 when the drop reason is "no free queue")
   * - 74
     - new binding: this descriptor bound the queue
   * - 75
     - first packet: the queue was empty before this descriptor
   * - 76
     - drop: the packet buffer must discard the packet
   * - 78:77
     - drop reason: 0 none, 1 no free queue, 2 byte threshold, 3 uncorrectable state
   * - 79
     - ECC corrected: a single-bit error in the queue's state was corrected

Grant (``fab_grant_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - credits
   * - 26:14
     - pair
   * - 30:27
     - epoch, as sent in the pair's latest status request
   * - 31
     - type: 1 credit grant, 0 null grant (no operation; any credits in it are returned)

Request (``fab_req_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - value: demand in credits (status), or returned credits (credit return)
   * - 26:14
     - pair
   * - 30:27
     - binding epoch
   * - 31
     - type: 0 status, 1 credit return

Dequeue command (``deq_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - queue
   * - 25:10
     - released credits (1 or more)
   * - 28:26
     - class of the queue's pair
   * - 32:29
     - binding epoch
   * - 33
     - queue empty after the release
   * - 34
     - ECC corrected
   * - 39:35
     - packets in the queue before the release, saturating at 31

Queue operation
---------------

Binding
~~~~~~~

Every descriptor looks its pair up in the enqueue copy of the map. A hit
enqueues to the bound queue. A miss binds the lowest-cost free queue offered
by the prefetcher, writes the new entry into both map copies and the reverse
map, advances the pair's epoch by one, and sets the new binding flag. With no
free queue the descriptor is dropped with reason 1 and the pair stays unbound.

Enqueue
~~~~~~~

The byte count is the queue's backlog in bytes. A descriptor is dropped with
reason 2 when the byte count plus its length would exceed ``THRESHOLD[dp]``,
where dp is its drop precedence. The threshold is sampled two cycles after
the descriptor is accepted, so a write to a threshold register takes effect
for descriptors accepted a few cycles after the copy lands. Otherwise the byte count grows by the length
and the packet count by one. The packet count clears whenever the byte count
reaches zero. A queue is empty when its byte count is zero. A packet of length
zero that reaches an empty queue leaves it empty: the packet count stays 0,
the next descriptor is flagged as first packet, no dequeue command releases
the packet, and the queue may be unbound with it.

Credits
~~~~~~~

Credits are counted in units of ``2^CREDIT_UNIT`` bytes. The backlog in credits
is the byte count divided by the unit, rounded up. A queue's demand is its
backlog in credits less its credit balance, at least zero and at most 16,383.

A credit grant adds its credits to the queue's balance, and the update then
releases the lesser of balance and backlog in credits. A release of one credit
or more issues a dequeue command, lowers the balance by the release, and lowers
the byte count by the release times the unit, at least to zero. A release of
zero issues no dequeue command. A grant that would take the balance above
16,383 is returned in full, so a balance always fits the value field of a
credit return.

A queue that holds both balance and backlog, because a packet arrived after a
grant left balance behind, is released by the drain scanner: it issues a
release operation with no credits, which behaves as a grant of zero credits.

Status requests
~~~~~~~~~~~~~~~

Each update that changes a bound queue's demand produces a status request with
the new demand, unless the demand is zero and no nonzero demand has been
reported since the binding. A status request replaces any unsent status of the
same queue. When the status queue is full, the status is marked unsent in the
queue state and the drain scanner sends the queue's current demand later.
Credit returns are sent ahead of status requests.

Unbinding
~~~~~~~~~

The drain scanner visits every queue in idle bank slots. A bound queue that is
empty, is not poisoned and has been found idle on two visits in a row, at least
``HOLDOFF`` cycles apart, with no enqueue or grant between them and no status
request made for it between them, one that a scanner visit sends included, is
unbound. The unbind clears the pair's map entry, sends a credit return for the
pair and the binding's epoch whose value is the queue's balance (zero when it
holds none), drops any status of the binding that still waits in the status
queue ahead of the request FIFO, and returns the queue to the free map after
every grant that resolved before the clear has passed its update.

A scanner pass takes about 4 cycles for each bound queue (5 in a marking pass),
and at least 2 cycles for each four queues up to the highest one bound since
the last ``tm_clk`` reset, so about 5,100 cycles with the pool full. A marking
pass starts ``HOLDOFF`` cycles after every status request that the block held
when the last one ended has left at the port, so an empty queue is unbound one
to two marking periods after it empties. While the fabric holds back
request-link credits and a status request waits in the block, no further
marking pass starts and the count of a ``POISON_CLEAR`` does not start. Once
such a wait has lasted 256 cycles, passes that only release and resend run
until it ends, and the next marking pass also waits for the one then running.
While ``CTRL`` bit 0 is 1, no other pass starts in the last 1,024 cycles before
a marking pass is due, so a release, an unsent status or a step of
``POISON_CLEAR`` can wait for a pass plus the lesser of ``HOLDOFF`` and 1,024
cycles, or plus 256 cycles when that is more and the link is held.

The fabric must not take a credit return as the end of a binding. A returned
grant and an unbind's return look alike on the link, and the binding's end is
known only from a later request with another epoch.

Grants and epochs
~~~~~~~~~~~~~~~~~

A grant is applied when its pair is bound, its epoch equals the binding's
epoch, and its type is 1. Any other grant is returned: a credit return with the
grant's pair, epoch and credits goes to the fabric, and nothing else changes.
The epoch of a pair grows by one, modulo 16, at each bind and at each
``tm_clk`` reset. A ``tm_clk`` reset during initialization restarts it, so a
pair's epoch can grow by less than one for each such reset. The fabric must echo the epoch of the pair's latest status
request. A grant must reach the block within 16 hold-off periods of the
request that it answers, counted from the request's departure at the port,
each period at the lowest ``HOLDOFF`` in force since that request. A request may
go unanswered. Within one ready period each bind after the first needs an
unbind, and each unbind a hold-off after the binding's bind and after the
departure of its last status request, that of ``POISON_CLEAR`` included, so the
epoch cannot wrap while a grant of an earlier binding is in flight, however
long the fabric holds back request-link credits. ECC errors gives the one exception,
an error in a poisoned word's epoch bits. A ``tm_clk`` reset alone ends every
binding without a hold-off, and no pair is bound again until every request sent
before the reset is past its answer window (Resets). Grants that arrive in that
time are returned, except those that the reset's flush of the grant FIFO
discards.

ECC errors
~~~~~~~~~~

Every queue's state word is stored with SECDED. An operation that reads a word
with a single-bit error corrects it, reports it and writes the corrected word
back, so each such error is reported once. A descriptor reports it in the ECC
corrected bit of its enqueue command, a grant in that of its dequeue command,
and a scanner visit in that of the dequeue command that it issues when it
releases credits. The ECC corrected counter (0x0B0) counts every corrected
error once, a visit's included. An operation that follows within the few
cycles before the write-back takes the corrected word and reports nothing. A
visit that corrects an error otherwise acts as any other visit: it releases
credits, counts the queue idle, and unbinds it.

An operation that reads a word with an uncorrectable error poisons the queue:
it writes a poison mark in place of the word and counts the event in the
uncorrectable counter (0x0B4). A descriptor is dropped with reason 3 and a
grant is returned in full. A scanner visit keeps the epoch as read from the
damaged word in the mark, since it has no epoch of its own. When the error
lies in the epoch bits, the mark, and with it the clear's credit return and
the epoch that the pair's next bind advances from, can carry another epoch. A poisoned queue
takes no descriptor or grant and is not unbound by the scanner until
``POISON_CLEAR`` unbinds it. The clear's unbind comes at least ``HOLDOFF``
cycles after the scanner first reads the poisoned word for that clear and every
status request that the block held then has left at the port, since the poison
can follow a status request closely.

Outcomes of meeting requests
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two descriptors of one unbound pair, in consecutive cycles
     - The first binds a queue and the second is enqueued to the same queue, with new binding 0
   * - Binds of two pairs that share a map word, in consecutive cycles
     - Both entries are kept. Each later descriptor of either pair hits its own queue
   * - A grant and an unbind of one queue
     - A grant that reaches the queue's update before the unbind is applied, and the unbind then aborts if backlog remains or returns the balance left. A grant that reaches update after the unbind, or resolves after the clear, finds the queue unbound and is returned in full. The queue returns to the free map only after every grant that resolved before the clear has passed its update, so no credit reaches a later binding of the queue
   * - A descriptor and an unbind of one queue
     - A descriptor that resolved before the clear enqueues to the queue, and the unbind aborts. A descriptor that resolves after the clear binds a new queue with the next epoch
   * - An enqueue and a grant on one queue, in the same cycle or close together
     - They update the queue in the order in which the bank admitted them. When both want the bank in the same cycle, the two streams take turns, same queue or not, so neither starves. Each sees the other's result
   * - A status update when the status queue is full
     - The queue is marked unsent, and the scanner sends its demand at its next visit
   * - An AHB access to a ``tm_clk`` register while that domain is in reset or initializing
     - ERROR response, no effect
   * - A counter read while a snapshot is in progress
     - The transfer waits (``hreadyout`` low) until the snapshot is complete
   * - Two ``POISON_CLEAR`` writes, the later reaching the scanner while it works on the earlier
     - The later queue is unbound. The earlier queue is also unbound if the scanner had sent its unbind, which follows the earlier clear's check and wait, before or in the cycle that the later clear arrived and that unbind did not abort, and stays poisoned otherwise. The unbinds counter counts each unbind
   * - A scanner visit and a descriptor or grant of one queue whose word holds a single-bit error
     - Whichever reads the word first reports the error, and the counter counts it once
   * - An ECC injection and an update of the same queue
     - The injection applies to the next state write of that queue after the command reaches ``tm_clk``. A later write of the same word replaces the damaged one, so an injected error may be removed before any read reports it. A queue that the scanner visits within five cycles of its last update keeps its word forwarded, so an injection into it can be overwritten unread. A lone bound queue can be visited this often while the scanner runs its passes back to back

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``tm_rst_n`` alone
     - All ``tm_clk`` logic resets. The maps, reverse map and queue state are initialized in 512 cycles after release: every map entry is cleared with its epoch advanced by one, every reverse-map and state word is cleared. Initialization also lasts until 16 hold-off periods and 64 cycles have passed since the domain was last ready, each request counted with the ``HOLDOFF`` in force when it was sent, so every grant that answers a request sent before the reset arrives before any pair is bound again. Resets in that time do not restart it. At the reset value of ``HOLDOFF`` it takes 16,448 cycles. ``desc_ready`` is low from one edge before the reset takes effect until initialization ends. Grants in the grant FIFO, and grants that arrive until the grant FIFO's flush ends, at most 10 ``tm_clk`` cycles and 12 ``fab_clk`` cycles after the release, are discarded, and their link credits are returned on ``fab_grant_credit``. Their credits are added to ``GRANT_LOST``. Later grants wait in the grant FIFO until the maps and state are initialized, at most 540 cycles after the release, and are then taken at the usual rate. No pair is bound until initialization ends, so each of them is returned in full. Balances held in the queue state are lost and counted in the ``BAL_LOST`` counter. Enqueue and dequeue commands not yet taken at the ports are lost. ``fab_clk`` logic keeps running
   * - ``fab_rst_n`` alone
     - All ``fab_clk`` logic, and the fabric's end of the link, reset. Requests in the request FIFO are discarded, the request-link credits go to zero and the grant-link credits held by the fabric return to 16. Grants in the grant FIFO are discarded. After the reset the ``tm_clk`` side marks every bound queue's status unsent, and the scanner sends each again. Configuration registers return to their reset values. ``ahb_hreadyout`` is high while the ``fab_clk`` logic is in reset. The AHB-Lite master is in reset too while ``fab_rst_n`` is low and must drive IDLE. As AHB-Lite has the reset rise just after a rising edge of the clock, the master's first address phase comes at the 2nd rising edge of ``fab_clk`` after ``fab_rst_n`` rises or later. A transfer that starts while the ``fab_clk`` logic is still in reset waits (``hreadyout`` low) until that logic has left reset, and then completes
   * - Both
     - As both rows, except that initialization clears every epoch to zero instead of advancing it. The fabric's end has reset too and holds no grant of an earlier binding. This is always the case at power-up, when the memories hold no known epoch

Each reset must be held low for at least 8 cycles of its own clock while both
clocks run. At power-up both resets must be asserted together and overlap for
at least 8 cycles of the slower clock. The fabric must send no grant and no
request-link credit before the 6th rising edge of ``fab_clk`` after
``fab_rst_n`` is released. The outcome of one sent earlier is undefined. The fabric may hold back at most 16
request-link credits at a time.

Each crossing FIFO keeps its pointers through a reset, and only a handshake
clears them. A reset of either domain makes its side raise a flush request.
The other side stops pushing or popping, returns the link credits that it
still owes (on the grant FIFO, after discarding every unread grant and adding
its credits to ``GRANT_LOST``), clears its own pointer and acknowledges. The
requesting side clears its pointer once it sees the acknowledgement and its own
reset has ended, and then drops the request. Neither side reads the other's
pointer before it has seen a handshake edge made after that pointer's last
clear.

Other effects of a reset that a user can see:

* At a ``tm_clk`` reset, status requests and credit returns still in the
  request FIFO are discarded and counted nowhere.
* Grants read from the grant FIFO before a ``tm_clk`` reset takes effect, and
  not yet applied, are lost and counted nowhere. Their link credits are
  returned.
* At a ``fab_clk`` reset, grants that the ``tm_clk`` side reads before it sees
  the reset, about 3 ``tm_clk`` cycles, are still delivered.
* ``GRANT_LOST`` counts bits 13:0 of every discarded grant, whatever its type.
  It stops at 0xFFFFFFFF, and a ``fab_clk`` reset clears it (see Counting).
* The snapshot registers keep their contents through a ``tm_clk`` reset and
  are cleared when initialization ends. After a
  ``tm_clk`` reset the ``tm_clk`` side works with the reset values of the
  configuration until the copy lands, which is well inside initialization.

Registers
---------

Every register is 32 bits wide at a word address. A transfer with ``hsize``
other than 2, with ``haddr[1:0]`` other than 0, or to an unlisted address, ends
with the two-cycle ERROR response. Every transfer has at least two wait states.
Reserved bits read as zero and ignore writes. Writes to read-only registers are
ignored with an OKAY response. Reading ``ECC_INJECT``, ``POISON_CLEAR`` or
``SNAPSHOT`` returns zero. Configuration registers are held in the ``fab_clk``
domain and copied to ``tm_clk`` after each write, after a ``fab_clk`` reset
and whenever the ``tm_clk`` domain becomes ready. Command and counter registers
belong to the ``tm_clk`` domain, and whether that domain is ready is judged
from its ready flag as seen in ``fab_clk``.

Commands are posted. ``ECC_INJECT`` and ``POISON_CLEAR`` share one crossing and
``SNAPSHOT`` has its own. A second write to a busy crossing waits. A command
that reaches ``tm_clk`` while that domain is not ready is dropped.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x564F514D
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0: unbind enable. With 0 the drain scanner still issues zero-credit releases and sends unsent statuses, but unbinds no queue. ``POISON_CLEAR`` is done whatever this bit
   * - 0x008
     - ``CREDIT_UNIT``
     - RW
     - 0x6
     - bits 3:0: credit unit as a power of two in bytes, 6 to 10. Other values read back as written and are taken as 6. Change it only while no descriptor or grant is offered, from the write until bit 2 of ``STATUS`` reads 0, since an update in flight may use the old unit
   * - 0x00C
     - ``HOLDOFF``
     - RW
     - 0x400
     - bits 19:0: least time between the two idle visits that unbind a queue, in ``tm_clk`` cycles
   * - 0x010 to 0x01C
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - RW
     - 0xFFFFF
     - bits 19:0: byte threshold of drop precedence 0 to 3
   * - 0x020
     - ``STATUS``
     - RO
     - 0x0
     - bit 0: ``tm_clk`` domain ready (out of reset and initialized); bit 1: snapshot in progress; bit 2: configuration copy in progress. Bits 1 and 2 read 1 while the ``tm_clk`` domain is in reset
   * - 0x024
     - ``GRANT_LOST``
     - RO
     - 0x0
     - credits of grants discarded at ``tm_clk`` resets, saturating
   * - 0x040
     - ``ECC_INJECT``
     - WO, tm_clk
     -
     - bits 9:0 queue; bit 16: 0 single-bit, 1 double-bit error. The next state write of that queue flips bit 0, or bits 0 and 1, of the stored word. One injection waits at a time. A later ``ECC_INJECT`` replaces one that has not yet met its write
   * - 0x044
     - ``POISON_CLEAR``
     - WO, tm_clk
     -
     - bits 9:0 queue. Unbinds a poisoned queue, or a bound queue whose word has an uncorrectable error, which is poisoned and counted first. The drain scanner takes the clear at a row read and first only reads the queue's word. When the queue is poisoned, the scanner counts cycles from the time at which every status request that the block held at that read's result has left at the port, and the unbind goes out at the first row read after the count reaches ``HOLDOFF``. The unbind clears the map entry, sends a credit return of zero for the pair and the epoch of its mark, and returns the queue to the free map. A clear of a queue that is neither poisoned nor holds an uncorrectable word does nothing. A clear whose unbind aborts on a descriptor of the queue is tried again, so it waits while the pair's descriptors come within four cycles of each other. The drain scanner holds one clear at a time. A clear that arrives before the scanner has sent the previous clear's unbind to the queue's bank, its wait included, replaces it, and the earlier queue stays poisoned. A clear that arrives in the cycle that unbind is sent, or later, is done next, so both queues are unbound, unless the earlier unbind aborts on a descriptor behind it, which leaves the earlier queue poisoned without a retry. The later clear is always done. After a clear of a poisoned queue, write the next clear once the unbinds counter (0x0A4) has counted it.
   * - 0x048
     - ``SNAPSHOT``
     - WO, tm_clk
     -
     - any write copies every counter into the snapshot registers
   * - 0x080 to 0x0BC
     - counters
     - RO, tm_clk
     - 0
     - snapshot of the counters below, one word each

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counter
   * - 0x080
     - descriptors accepted
   * - 0x084
     - enqueue commands issued without drop
   * - 0x088
     - drops, no free queue
   * - 0x08C
     - drops, byte threshold
   * - 0x090
     - drops, uncorrectable state
   * - 0x094
     - grants accepted from the FIFO
   * - 0x098
     - grants returned (stale, unbound or null)
   * - 0x09C
     - dequeue commands
   * - 0x0A0
     - binds
   * - 0x0A4
     - unbinds
   * - 0x0A8
     - credit returns sent to the request FIFO
   * - 0x0AC
     - status requests sent to the request FIFO
   * - 0x0B0
     - ECC single-bit errors corrected
   * - 0x0B4
     - ECC uncorrectable errors (poison events)
   * - 0x0B8
     - same-bank stall cycles
   * - 0x0BC
     - ``BAL_LOST``: credits of balances lost at the last ``tm_clk`` reset alone. It reads 0 after a reset of both domains, when no balance is summed

Counting
~~~~~~~~

Each event counter (0x080 to 0x0B8) adds the number of events of its kind in
each ``tm_clk`` cycle, a 4-bit number. ``GRANT_LOST`` adds the credits of
each discarded grant, up to 32,766 in one ``fab_clk`` cycle. A count stops at
0xFFFFFFFF and holds there until its own domain's reset, which clears it: a
``tm_clk`` reset for the event counters and a ``fab_clk`` reset for
``GRANT_LOST``. An addition that would pass all ones, by one or by more, also
leaves the count at 0xFFFFFFFF. A snapshot taken after that reads 0xFFFFFFFF,
so software can tell an overflow from a small count.

``BAL_LOST`` is loaded with one sum at the end of each initialization and
does not accumulate. The sum covers at most 1,024 balances of 16 bits, so it
stays below 67,107,841 and cannot reach all ones.

