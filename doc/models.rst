Protocol models
===============

The credit protocol with the fabric and the two pipelines that read and write
the queue state are model-checked in Murphi with Rumur. Each model is small
enough that requests collide on one map word, one queue or one bank, and
large enough that every race of the binding and unbinding rules can happen.
Both models check four properties:

* ownership: one queue for each pair and one pair for each queue,
* credit conservation for each pair and epoch: credits granted equal credits
  released, plus credits returned, plus credits still in a balance or in
  flight,
* order: messages and queue updates take effect in the order in which they
  were sent or admitted,
* progress: no reachable state in which work is pending and nothing can move.

You run both with ``make model``, which needs the Debian package ``rumur``.
Each model is turned into C, compiled with ``-O2 -mcx16``, run on two pinned
cores for at most 300 s, and fails the target on any error, a time-out or a
log without ``No error found``. The models are not run in CI.

Rule constants
--------------

Each rule that a model found to need care is a constant at the top of its
file. The values in the files are the rules of the specification, and the
other values select the first, naive version of each rule. You run a naive
version with, for example::

    make model-variant MODEL=pipeline SET="RETENTION=1"

which prints the error and the name of the log that holds the full trace.
``SET`` takes several assignments. The release-token variant needs
one-entry command outputs to hold a grant long enough::

    make model-variant MODEL=pipeline SET="RELEASE_TOKEN=0 COMMAND_DEPTH=1"

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - Model
     - Constant
     - Naive value
     - Naive rule
   * - protocol
     - ``UNBIND_RETURNS_BALANCE``
     - 0
     - An unbind aborts while the queue holds balance
   * - protocol
     - ``UNBIND_DROPS_STATUS``
     - 0
     - A status of the binding that is still in the status queue is sent after the unbind
   * - protocol
     - ``FABRIC_ANSWER_BOUND``
     - 0
     - A bind may reuse an epoch while credit of the earlier binding with that epoch is in flight
   * - pipeline
     - ``ENTRY_WRITES``
     - 0
     - Map writes carry a whole word (a bind the word its lookup read, an unbind the word read at issue)
   * - pipeline
     - ``RETENTION``
     - 0, 1
     - No retention of a written word (0), or retention for two clock cycles whatever the stream does (1)
   * - pipeline
     - ``RELEASE_TOKEN``
     - 0
     - The queue returns to the free map at the unbind's update
   * - pipeline
     - ``ABORT_ON_RESOLVE``
     - 0
     - The unbind's abort check ignores an enqueue that resolves in the cycle of the unbind's update
   * - pipeline
     - ``FORWARD_DEPTH``
     - 2
     - The update forwards from the two operations ahead of it only

Protocol model
--------------

``model/protocol.m`` covers the messages between the VOQM and the fabric for
two pairs and one queue: status requests, grants, credit returns, binds and
unbinds. The VOQM side is atomic: a bind, an enqueue, a grant, a release of
balance by the drain scanner and an unbind are each one step. The status
queue has one entry, the credit-return queue two, the request link two and
the grant link two, each in order. A queue holds at most two credits of
backlog and two of balance, and every grant carries one credit. The epoch
modulus is 4.

The fabric keeps, for each pair, the epoch and demand of the latest status
and grants one credit at a time against that demand. A message that the
receiving side does not expect is an error: a status for a binding whose
unbind return the fabric has already received, and a credit return for
credits that were never granted. With one queue, ownership reduces to the map epoch of the bound pair, and
the pipeline model is where it is exercised. Progress is checked in two
ways. A state in
which no step is possible, other than the idle state after traffic has
stopped, is a deadlock, and from every state reached after traffic stops
the idle state (no binding, no message in flight, no credit outstanding)
must be reachable.

The model leaves out the pipelines (see the pipeline model), ECC and poison,
null grants, byte-threshold drops, resets, link credits (the links are
queues of fixed depth) and descriptors of length zero. Because every
binding holds a packet that needs a grant to leave, the model cannot end a
binding without a grant, which is how an epoch could wrap with a grant still
in flight. The epoch bound on the fabric is therefore assumed, not checked.

Pipeline model
--------------

``model/pipeline.m`` runs both pipelines cycle by cycle with the stages of
the specification:

.. list-table::
   :header-rows: 1

   * - Stream
     - Stages in the model
   * - Enqueue
     - intake, map read, select, resolve into the admission register, state read, correct, update, command and state write
   * - Grant
     - FIFO head, map read, select, resolve into the admission register, state read, correct, update, command and state write

Two pairs share one map word. Each map copy is one macro word with its
write-buffer entry, which holds a mask of known entries, merges the macro's
other entries in an idle slot, writes the word in an idle slot, and retains
it afterwards. An entry that has waited two cycles takes the macro ahead of a
lookup and stalls that stream for the cycle. Two queues share one bank, so
the streams meet at bank admission (enqueue first on the same queue,
round-robin on different queues, the scanner in idle slots only). The model
contains the free map, the reverse map, the unbind with its abort check, the
release token, the zero-credit release, forwarding into the update stage and
back-pressure on both command outputs (two entries, counted from admission).
The drain scanner may issue an unbind or a release at any idle slot, so the
abort check, and not the scanner's hold-off, must keep the queue safe. The
unbind still aborts on balance here, as now specified. A queue stranded by a
balance is a question of progress over many messages, which the protocol
model answers.

An update compares its forwarded state with a reference state that applies
every operation of the queue in admission order, so a missed forward is an
error. An enqueue that finds its queue not bound to its pair and epoch, and a
grant that is applied to a binding of another pair, are errors at the
update. A cycle with every output ready, no new input and no change in a busy
machine is a deadlock.

The model leaves out status requests (see the protocol model), ECC and
poison, byte-threshold drops, the drop command of a descriptor that finds no
free queue, the write-buffer depth (one word means one entry for each copy),
the clock crossing (the grant FIFO is one register), more than one bank, and
the reverse-map write buffer (the reverse map is written at resolve). Each
run is bounded to three descriptors, two grants and one scanner operation,
and each grant carries one credit. The write buffer may use an idle macro
slot in the same cycle in which a bind creates its entry, which may be a
cycle earlier than the RTL can, so cycle numbers in the traces below can
shift by one in the testbench.

Progress in the pipeline model is checked only as the deadlock rule above. A
general liveness check (from every state the idle machine is reachable) was
tried on an earlier version of the model, was still in its liveness phase
after about three minutes and was stopped, so a livelock that depends on
a particular pattern of ready inputs is not excluded by this model.

Runs
----

The committed models were run with ``make model`` on this machine, pinned to
two cores while other jobs shared it. The logs are ``build/model/*.log``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - protocol
     - 1,577,690
     - 5,088,386
     - 93 s
     - No error found
   * - pipeline
     - 956,589
     - 3,635,577
     - 131 s
     - No error found

Compiling the pipeline verifier takes about a minute on top of its run. The
same verifiers took 67 s and 86 s in earlier runs on a quieter machine. The
pipeline model with one-entry command outputs (``COMMAND_DEPTH = 1``) also
passes: 645,819 states in 85 s.

Each naive variant was run once with ``make model-variant`` settings, and
each failed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Error
     - States to the error
   * - ``UNBIND_RETURNS_BALANCE=0``
     - deadlock
     - 981
   * - ``UNBIND_DROPS_STATUS=0``
     - status for a binding that has ended
     - 359
   * - ``ENTRY_WRITES=0``
     - ownership invariant
     - 164,681
   * - ``RETENTION=1`` (four descriptors)
     - ownership invariant
     - 4,173
   * - ``RETENTION=0``
     - ownership invariant
     - 699
   * - ``RELEASE_TOKEN=0 COMMAND_DEPTH=1``
     - grant applied to another pair's binding
     - 174,806
   * - ``ABORT_ON_RESOLVE=0``
     - enqueue to a queue that is not bound to its pair
     - 159,988
   * - ``FORWARD_DEPTH=2``
     - update missed an earlier update of its queue
     - 941

``FABRIC_ANSWER_BOUND=0`` found no error and explored the same 1,577,690
states as the committed model in 103 s, so the guard never fires in this
model (see Findings). The ``model`` target was also seen to fail on a model
with ``UNBIND_DROPS_STATUS=0`` and on a run limit of 5 s.

Findings
--------

Whole-word map writes (``ENTRY_WRITES = 0``). The scanner reads the map word
when it issues an unbind, and the unbind writes that word back with its own
entry cleared. A bind of the other pair in the same word between issue and
update is overwritten:

#. Cycles 1 to 17: P1 binds Q0, two grants drain it.
#. Cycle 15: a descriptor of P0 arrives (P0 unbound).
#. Cycle 16: the scanner issues the unbind of Q0 and reads the word (P0 invalid, P1 to Q0).
#. Cycle 18: the P0 descriptor resolves and binds Q1, buffering P0's entry. In the same cycle the unbind updates and buffers its whole word, which has P0 invalid.
#. P0 owns Q1, but neither map copy has an entry for P0. The ownership invariant fails, and the next P0 descriptor would bind a second queue.

Fixed retention (``RETENTION = 1``). The forced write itself stalls the stream,
so a lookup that read before the write resolves one cycle later than the
retention allows for:

#. Cycle 1: descriptor A of P0 (unbound). Cycle 4: A resolves and binds Q0. Its entry is buffered with a partial mask, and the merge read takes the idle slot of cycle 4.
#. Cycles 4 and 5: descriptors B and C of P0 arrive. B reads the macro in cycle 5, before the write.
#. Cycle 6: the entry has waited two cycles and takes the macro ahead of C. The stream stalls, and the word is written and retained.
#. Cycle 7: the stream advances, and the retention ends with the cycle.
#. Cycle 8: B resolves with its cycle-5 data, finds P0 unbound and binds Q1. P0 owns Q0 and Q1.

Over-grant strands a queue (``UNBIND_RETURNS_BALANCE = 0``). A status is
computed from backlog and balance and cannot see grants in flight, so the
fabric can grant more than the backlog:

#. P binds the queue with one packet: status 1. A second packet: status 2.
#. The fabric reads status 1 and grants one credit, then reads status 2 and sets its demand to 2.
#. Traffic stops. The first grant releases one packet, a second grant releases the other, and a third grant leaves a balance of 1 with no backlog.
#. The queue is empty but holds balance, so it is never unbound and its credit never returns. The model reports a deadlock.

Status after the unbind (``UNBIND_DROPS_STATUS = 0``). Credit returns go to
the fabric ahead of status requests:

#. P binds with one packet: status 1 is sent, and the fabric grants one credit.
#. The grant releases the packet. Status 0 enters the status queue.
#. The scanner unbinds the queue. Its credit return goes ahead of status 0.
#. The fabric receives the return, then status 0 for a binding that has ended.

Epoch reuse (``FABRIC_ANSWER_BOUND = 0``). No counterexample: the grant link
is in order, and a binding can end only after a grant, so a stale grant is
always consumed before the pair can reuse its epoch. A binding that ends
without a grant (a descriptor dropped for the byte threshold, or of length
zero) is outside the model, so the epoch bound on the fabric stays an
assumption.

Queue freed at the unbind (``RELEASE_TOKEN = 0``, run with one-entry command
outputs so that one dequeue command holds the grant stream):

#. P0 binds Q0 with one packet. Grant 1 of P0 releases it, and its dequeue command waits at the port with ``deq_ready`` low.
#. Cycle 13: the scanner issues the unbind of Q0. Grant 2 of P0 reads the map before the clear.
#. Cycle 15: the unbind updates and frees Q0. In the same cycle grant 2 resolves to Q0 and waits in the admission register for a dequeue entry.
#. Cycle 17: a descriptor of P1 binds Q0 with epoch 1, which is also the epoch of grant 2.
#. Cycle 18: ``deq_ready`` rises. Grant 2 is admitted and updates in cycle 21, where it finds Q0 bound with its epoch and adds its credit to the balance of P1's binding.

Same-cycle resolve (``ABORT_ON_RESOLVE = 0``):

#. P0 is bound to Q0 with two packets, and two grants drain it.
#. Cycle 15: a descriptor of P0 arrives. Cycle 16: the scanner issues the unbind of Q0, and the descriptor reads the map (entry valid).
#. Cycle 18: the unbind updates and clears Q0. In the same cycle the descriptor resolves to Q0 from its earlier read. The abort check looks only at the state read stage and the admission register, so the unbind goes ahead.
#. Cycle 21: the enqueue updates Q0 and finds it unbound. The packet would be written into a queue that is on its way to the free map.

Forwarding from two operations (``FORWARD_DEPTH = 2``):

#. P0 binds Q0 (update in cycle 7), and a second P0 descriptor enqueues to Q0 (update in cycle 9, state write in cycle 10).
#. Cycle 10: the scanner's unbind of Q0 reads the state in the same cycle as that write and gets the old word (one packet).
#. Cycle 12: the unbind updates. The enqueue of cycle 9 is three updates back and is not forwarded, so the unbind sees a backlog of one packet instead of two.

No retention (``RETENTION = 0``) fails as fixed retention does, with a
shorter trace (seven cycles).

Rules for the specification
---------------------------

The models follow these rules, and the specification should state them:

#. A map write changes only its own 16-bit entry. A write-buffer entry that does not know every entry of its word reads the macro and merges the unknown entries before it writes the word. An unbind's clear carries no word.
#. A written word stays visible to lookups until every lookup that read its macro before the write has resolved. The retention is counted in cycles in which that stream advances, because a stall, including the stall of a forced write, delays the resolve.
#. A resolved operation waits in its stream's admission register under back-pressure and keeps its decision. It is not resolved again.
#. An unbind aborts at its update if the queue is not empty, holds balance, or has an enqueue to it in the state read stage, in the enqueue admission register, or being resolved in the same cycle.
#. The release token takes the grant stream's admission register in a cycle after the clear, ahead of any grant that resolves in that cycle, and behind every grant already resolved. The queue returns to the free map when the token passes the update stage.
#. A grant that resolved before the clear and reaches the update after the unbind finds the queue unbound and is returned in full, with its own pair and epoch. The row for a grant and an unbind of one queue in the interface document should say so, rather than that the grant is applied first.
#. A state read in the same cycle as a write of the same word returns the old word, so the update stage forwards from the three operations that updated in the three cycles before it.
#. An empty queue that holds balance is unbound like any other, and its unbind returns the whole balance in its credit return. Otherwise a queue that was granted more than its backlog is never unbound. This replaces the abort on balance. A queue with both balance and backlog is emptied by the zero-credit release first.
#. At an unbind, a status of the binding that is still in the status queue is dropped, together with the unsent mark.
#. The fabric counts a credit return against the grants of its pair and epoch and ends nothing on it. A credit return of an unbind and one of a returned grant look the same on the link.
