Protocol models
===============

The credit protocol with the fabric, the two pipelines that read and write
the queue state, the state bank's ECC write-back and the drain scanner's
handling of ``POISON_CLEAR`` are model-checked in Murphi with Rumur. Each
model is small enough that requests collide on one map word, one queue or one
bank, and large enough that every race of the rules that it covers can
happen. The protocol and pipeline models check four properties:

* ownership: one queue for each pair and one pair for each queue,
* credit conservation for each pair and epoch: credits granted equal credits
  released, plus credits returned, plus credits still in a balance or in
  flight,
* order: messages and queue updates take effect in the order in which they
  were sent or admitted,
* progress: no reachable state in which work is pending and nothing can move.

The state bank and scanner models check the outcomes that release 2.1 states
for single-bit ECC errors and for two poison clears that meet, and the scanner
model also checks the hold-off that a clear's unbind now waits. Their sections
below list their checks.

You run all four with ``make model``, which needs the Debian package
``rumur``. Each model is turned into C, compiled with ``-O2 -mcx16``, run on
two pinned cores for at most 300 s, and fails the target on any error, a
violated liveness property, a time-out or a log without ``No error found``.
The models are not run in CI.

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

The drained-queue variant of the state bank needs the next operation at least
six cycles after each visit, so that nothing takes its word from a visit::

    make model-variant MODEL=bank SET="VISIT_WRITES_BACK=0 VISIT_GAP=6"

A variant stops at its first error. With two threads the first error can
differ from run to run. ``MODEL_ERRORS=100000`` lets the run go on past
every error, and the log then holds a trace of each.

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
   * - bank
     - ``VISIT_WRITES_BACK``
     - 0
     - A visit that takes a corrected word from the macro reports nothing, leaves the word unwritten and does nothing else (release 2.0)
   * - bank
     - ``UNCHANGED_WRITES_BACK``
     - 0
     - An operation that takes a corrected word from the macro and does not change it reports the error and leaves the word unwritten (release 2.0)
   * - scanner
     - ``CLEAR_RESTARTS``
     - 0
     - A later clear overwrites the scanner's queue register while it works on the earlier one, and the end of the earlier one clears the pending clear (release 2.0)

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

State bank model
----------------

``model/bank.m`` follows one queue through one state bank cycle by cycle, with
the bank's own stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - A
     - admitted operation, macro read
   * - B
     - read in flight
   * - C
     - forwarding choice and update
   * - U
     - updated state and the ECC report
   * - S
     - write decision
   * - W1
     - state write, with an injected error if any
   * - W2
     - written, still ahead of a read in flight

An operation takes the state of the newest of the five operations admitted in
the five cycles before it. Only when those five cycles admitted nothing does
it use the word that it read from the macro, and only then can it find an
injected error. Operations of other queues appear as empty slots. A descriptor
resolves against a map flag that a bind sets and an unbind clears, waits in
one admission register and is admitted when the bank takes it. A grant can
be admitted in any cycle, as a grant that resolved before an unbind's clear
can be, and one that finds the queue unbound is returned. A scanner visit can
be admitted in any cycle, and its flags (marking pass, dequeue credit held,
unbind allowed) are chosen at its update. A visit releases the lesser of
balance and backlog when it holds a dequeue credit, counts an idle marking
visit, and unbinds on the second one unless an enqueue is in A or B, waits
for admission or resolves in the same cycle. A visit writes the word only
when it changes it.

A single-bit error is injected on a state write, as ``ECC_INJECT`` does, at
most once in a run. The model follows it until a later write replaces it,
and checks that:

* an error is reported at most once,
* an error that an operation took from the macro is reported before a write
  replaces it, and is reported in the end if no write comes (liveness),
* once traffic stops, a bound queue without backlog is unbound in the end
  (liveness: from every state after traffic stops, a state in which the queue
  is unbound or holds backlog is reachable),
* every update finds the state of the latest update of its queue, and the map
  flag agrees with the queue state while no operation is between resolve and
  update.

"Replaced before read" has the meaning of the interface document: a write of
the queue's word that lands before any operation takes the damaged word from
the macro removes the error, and no report is owed for it.

Each run is bounded to two descriptors, two grants and one injected error.
Each grant carries one credit, and the backlog is at most two packets. The
idle count stops at two where the RTL's stops at three, which only saves one
write of the word. ``VISIT_GAP`` (1 in the file) is the least number of cycles from a
visit to the next admission. The model lets the scanner visit the queue in
any cycle, which is more often than its passes allow.

The model leaves out double errors and poison, the poison unbind's read of a
corrected word, the byte threshold, status requests and the writes that only
change status flags, the balance limit, the hold-off time (any visit can be a
marking one), the command outputs and epochs (a grant finds its queue bound
or is returned). The writes of status flags could only replace an error
sooner.

The pipeline model was the first place considered for the mark. A scratch
copy of it (commit ac526f8, not kept) with only an error bit in each stored
word, one injection and a corrected flag on each operation, and with no
visits and no new checks, explored 3,987,371 states in 287 s, against 956,589
states in 54 s without them. The mark and the visits
therefore have a model of their own, which follows the bank's stages. The
scanner's handling of poison clears shares only the bank slot with the
bank's forwarding, and one model of both would multiply their state spaces,
so it is a model of its own too.

Scanner model
-------------

``model/scanner.m`` runs the drain scanner's sequence cycle by cycle with two
reverse-map rows of two queues each, the smallest layout in which the row of
one clear and the slot of another name a third queue. The phases (idle, read,
capture, issue, result), the pending flag and queue register of the poison
clear, the restart of release 2.1, the hold-off of the clear's unbind and the
four-cycle pipe from issue to the bank's update follow the RTL. The runs start
from every combination of bound and poisoned queues. Two clears of any queues
arrive in any cycles, at most one in a cycle.

A clear's first operation goes to the bank without leave to unbind. At its
update it aborts if the queue is bound and poisoned, and otherwise does
nothing, which ends the clear. An aborted result whose queue equals the
scanner's queue register arms the hold-off, even when an earlier clear sent
it, and a clear that arrives disarms it in the same cycle. While the hold-off
is armed and has not elapsed, the clear stays pending, the scanner reads no
row for it and goes on with its passes. The count reaching ``HOLDOFF`` is a
step of its own that can come in any cycle while the hold-off is armed, the
first one included, so every value of ``HOLDOFF`` is covered, 0 too. The next
operation of the clear then carries leave and unbinds the queue if it is still
bound and poisoned. The request-link fence that the count waits for in the RTL
only delays that step, so the model takes it in without a state of its own.
No model has the request link's queues or the idle age that a visit's status
restarts, so the fence's part in the epoch argument rests on the
specification's reasoning and on the testbench.

The environment chooses when a pass starts, when a row read is blocked by a
reverse-map write, when the bank takes the scanner's operation, whether the
unbind's credits and buffer room are there, when a visit is passed over, and
whether an operation with leave is aborted at its update by an enqueue behind
it (at most once in a run). Between cycles, a stream operation can poison one
bound queue and bind one free queue in each run. A poison just before an
operation's update also stands for an uncorrectable word that the operation
finds, which the bank poisons before it aborts.

Each clear is waiting, sent (an operation has been issued for it), replaced
(a later clear arrived while it was waiting, or while its operation was on
its way and that operation aborted) or done. The model checks that:

* a poison unbind reaches the bank for the queue that its clear names,
* no queue is unbound by a clear that a later clear replaced, so the earlier
  queue is unbound only if its unbind was sent before the later clear arrived,
* a waiting clear is held by the scanner's pending flag,
* a clear leaves its queue unbound or not poisoned when it is done,
* a forced unbind finds that an aborted operation has read the queue's word
  poisoned since the queue was last unbound,
* every clear that is not replaced is done in the end (liveness), so its
  queue is unbound or found not poisoned.

A binding stays poisoned from its poison to its forced unbind, so the fifth
check means that the hold-off counts from a time at which the binding was
already poisoned and could send no more status requests. The fourth check is
made in the step in which the clear is done, because a queue can be bound and
poisoned again after its clear. A clear that arrives in the cycle in which the
previous clear's unbind is sent counts as arriving after it.

The model leaves out what normal visits do to the queues (no queue becomes
idle, so no visit unbinds one), the reservations of marking passes (the
unbind credit input stands for them), status requests, grants and epochs, the
release token and the free map, more than one poison and one bind in a run,
more than two clears and more than two rows. A queue can therefore be bound
again in the cycle after its unbind, sooner than the RTL allows. That a
poisoned binding sends no status request is taken from the specification, and
the epoch bound that the hold-off protects rests on the argument there, not on
this model.

Runs
----

The figures below are from ``make model`` on commit 7881a69, from a clean
``build/model``, on the 15-core build machine with the models pinned to cores
0 and 1, while single-thread runs of scratch copies used cores 2 and 3 and
other jobs shared the machine. The whole target took 6 min 49 s, compiles
included. The logs are ``build/model/*.log``.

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
     - 55 s
     - No error found
   * - pipeline
     - 956,589
     - 3,635,577
     - 87 s
     - No error found
   * - scanner
     - 1,071,660
     - 5,416,283
     - 129 s
     - No error found
   * - bank
     - 761,574
     - 7,238,937
     - 45 s
     - No error found

Each run time includes the liveness phase of the protocol, scanner and bank
models. The scanner's search took about 61 s of its 129 s, and its liveness
phase the rest. A run of the same scanner model before it was committed, with
the forced-unbind error worded differently, explored the same states in
110 s. Before the hold-off, the poison step and the bind step were added, the
scanner model explored 125,281 states in 9 s on commit 3825103. Compiling the
pipeline verifier takes about a minute on top of its run. The protocol,
pipeline and bank models are unchanged since commit 3825103 and explored the
same states there in 36 s, 52 s and 30 s on a quieter machine. The pipeline
model with one-entry command outputs (``COMMAND_DEPTH = 1``) also passes: 645,819 states in 85 s, from an earlier
run. Two larger sizes of the bank model were run once and pass:
``DESCRIPTORS = 3`` (1,709,748 states in 80 s) and ``VISIT_GAP = 6``
(30,846 states in 1 s).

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
   * - bank ``VISIT_WRITES_BACK=0``
     - a corrected error was overwritten before it was reported
     - 629,218
   * - bank ``VISIT_WRITES_BACK=0 VISIT_GAP=6``
     - both liveness properties violated (error never reported, drained queue never unbound)
     - 30,940 (all)
   * - bank ``UNCHANGED_WRITES_BACK=0``
     - a corrected error was reported twice
     - 709,278
   * - scanner ``CLEAR_RESTARTS=0``
     - a waiting clear is not held by the scanner
     - 19,870

``FABRIC_ANSWER_BOUND=0`` found no error and explored the same 1,577,690
states as the committed model in 103 s, so the guard never fires in this
model (see Findings). The ``model`` target was also seen to fail on a model
with ``UNBIND_DROPS_STATUS=0``, on a run limit of 5 s, and on the bank model
with ``VISIT_WRITES_BACK = 0`` and ``VISIT_GAP = 6``, whose only errors are
liveness violations.

The bank variants and the other models' variants were run on commit 3825103,
and the scanner variant on commit 7881a69. The states to the first error
change from run to run with two threads. On commit 3825103, before the
hold-off, the scanner variant with ``MODEL_ERRORS=100000`` explored 127,301
states and met the three errors of its findings below: the waiting clear not
held (6,840 times), the poison unbind reaching a queue that its clear does not
name (792) and the earlier queue unbound after the later clear replaced it
(432).

On commit 7881a69 a one-thread run of the scanner variant with
``--max-errors 100000`` explored 1,072,160 states in 120 s and met only the
first two (35,424 and 2,624 times). The earlier queue can no longer be
unbound by its first operation, which now goes without leave. A scratch copy
with ``CLEAR_RESTARTS = 0`` whose first operation carries leave, which is the
whole sequence of release 2.0, explored 779,198 states in 92 s and met all
three, together with the new forced-unbind check: the waiting clear not held
(24,928), the forced unbind before an aborted check (17,152), the unbind
reaching another queue (2,880) and the earlier queue unbound after it was
replaced (1,600).

Every check of the bank and scanner models was seen to fail at least once.
The checks that no variant above trips were each run on a scratch copy with
one change, not kept. The scanner rows are one-thread runs on commit 7881a69,
and the bank rows are from commit 3825103.

.. list-table::
   :header-rows: 1

   * - Model
     - Change in the scratch copy
     - Error
   * - bank
     - no forwarding from W1
     - update missed an earlier update of its queue
   * - bank
     - every descriptor resolves to a bind
     - bind of a queue that is still bound
   * - bank
     - the unbind's abort looks at A and B only
     - enqueue finds its queue unbound
   * - bank
     - an unbind leaves the map flag set
     - the map and the queue agree (invariant)
   * - scanner
     - a poison unbind leaves its queue bound and poisoned
     - a done clear leaves its queue poisoned (388,535 states, 42 s)
   * - scanner
     - the scanner never leaves idle
     - every clear that is not replaced is done (liveness, 5,796 states, 1 s)
   * - scanner
     - any aborted result arms the hold-off, whatever its queue
     - forced unbind before an aborted check found the queue poisoned (427,609 states, 36 s)
   * - scanner
     - a clear's first operation carries leave, as in release 2.1
     - forced unbind before an aborted check found the queue poisoned (121,658 states, 12 s)
   * - scanner
     - the bank unbinds a poisoned queue without leave
     - forced unbind before an aborted check found the queue poisoned (121,658 states, 9 s)
   * - scanner
     - a new clear does not disarm the hold-off
     - forced unbind before an aborted check found the queue poisoned (477,515 states, 46 s)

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

In the bank and scanner findings below, a cycle is the edge that registers
its result: an operation admitted in cycle n is in stage A after edge n and
updates in cycle n + 3. The bank traces are from ``make model-variant`` runs
of the committed bank model, and the scanner traces from a one-thread run of
its variant that went on past every error. Other runs can find the same
failures with other cycle numbers, because the first error found depends on
the two threads. Each finding names
the testbench case of the release 2.1 bench patch that it becomes.

Visit leaves a corrected word (``VISIT_WRITES_BACK = 0``), testbench case D2
(forwarding). The next operation takes the word forwarded from the visit and
writes it back clean:

#. Cycle 1: a descriptor of the unbound pair resolves. Its bind is admitted in cycle 2 and updates in cycle 5 with one packet.
#. Cycle 8: the bind's state write takes an injected single error, and a scanner visit of the queue is admitted.
#. Cycle 9: a grant of the queue is admitted, one cycle behind the visit.
#. Cycle 11: the visit updates with the word from the macro and corrects the error. As in release 2.0 it reports nothing and leaves the word.
#. Cycle 12: the grant updates with the visit's state, forwarded, so it reports nothing. It releases the packet.
#. Cycle 15: the grant writes the clean word. An error that was read from the macro is never reported, and the ECC corrected counter misses it.

This is the case that run 27's diagnostic found with a descriptor four cycles
behind the visit. The testbench injects a single error into a bound queue,
lets a scanner visit read it, and sends a grant (and in another round a
descriptor) of the queue one to five cycles behind the visit. Release 2.1
must count the error once in the ECC corrected counter, set the flag in the
visit's dequeue command if the visit releases credits, and leave the flag
clear in the grant's dequeue command or the descriptor's enqueue command.

Visit never writes a drained queue (``VISIT_WRITES_BACK = 0`` with
``VISIT_GAP = 6``), testbench case D3 (drained queue):

#. Cycles 1 to 5: a descriptor binds the queue with one packet.
#. Cycle 10: a grant is admitted, and it releases the packet in cycle 13.
#. Cycle 11: a visit of a marking pass is admitted. It counts the first idle visit in cycle 14, and its state write in cycle 17 takes an injected single error.
#. Traffic stops. Every later visit reads the damaged word from the macro, leaves it unwritten and does nothing else, so the second idle visit is never counted, the queue is never unbound, and the error is never reported.

With visits less than six cycles apart, the next visit takes its word
forwarded and writes it clean, which is the D2 failure. The testbench drains
a queue, injects a single error on the write of its first idle visit, keeps
enough rows bound that visits of one queue are six or more cycles apart, and
sends nothing more to the queue. Release 2.1 must unbind the queue after its
second idle visit and count the error once.

Unchanged word left (``UNCHANGED_WRITES_BACK = 0``), no case among D1 to D3:

#. A bound queue drains and is unbound by its second idle visit, which updates in cycle 8. That visit's state write in cycle 11 takes an injected single error.
#. Cycle 11: a grant that resolved before the clear is admitted. It updates in cycle 14, finds the queue unbound, reports the error and is returned, and leaves the word.
#. Cycle 17: a visit is admitted, reads the same damaged word and reports the error a second time in cycle 20.

With release 2.0's visit rule as well, the second report comes from the next
descriptor or grant of the queue instead. The D1 to D3 cases do not cover it.
The interface's table of ECC reports by release states the outcome (a grant
that reads an error in a word that it does not change), and it needs a
testbench case of its own: a grant returned from an unbound or poisoned queue
whose word holds a single error, then another read of that queue.

Poison clears meeting (``CLEAR_RESTARTS = 0``), testbench case D1 (two
clears). The traces below are from commit 3825103, whose first operation of a
clear carried leave to unbind. The variant fails in three ways, each in eight
cycles. The queues are numbered row times two plus slot. The first error of
a run is often a short form of the first way, in which the mixed queue is not
bound, so the scanner ends the work in cycle 4 and the later clear is lost.

#. Queue 0 is cleared in cycle 1, and the scanner reads row 0 for it in cycle 2. The clear of queue 3 (row 1, slot 1) arrives in cycle 3, as the row is captured, and overwrites the queue register. In cycle 4 the scanner issues the poison unbind to row 0 with the new slot, queue 1, which no clear names, and it reaches the bank in cycle 8. Run 27's diagnostic found the same with clears of queues 15 and 0, which sent the unbind to queue 12.
#. Queue 0 is poisoned and cleared in cycle 1. The clear of queue 2 (row 1, slot 0) arrives in cycle 3. The unbind issued in cycle 4 goes to row 0, slot 0, and unbinds queue 0 in cycle 8, although the later clear arrived before it was sent. The end of that work clears the pending flag, so queue 2's clear is lost.
#. Queue 1, not poisoned, is cleared in cycle 1, and its unbind is sent in cycle 4. The clear of poisoned queue 0 arrives in cycle 7, while that unbind is on its way. In cycle 8 the unbind finds queue 1 not poisoned, the scanner ends the work and clears its pending flag, and queue 0's clear is lost. Run 27's diagnostic saw the second clear dropped in the same window, with a poisoned first queue that was unbound.

The testbench writes two ``POISON_CLEAR`` commands whose second reaches the
scanner in the cycle in which the scanner captures the first clear's row,
once with the second queue in another row and slot and once in another row
with the same slot, and a third time between the first unbind's issue and
its update. In release 2.1 the later queue
must be unbound each time, the earlier queue must stay poisoned in the first
two, and no other queue may be unbound. With the hold-off, the operation
issued between the two clears carries no leave, so the earlier queue stays
poisoned in the third timing as well.

Hold-off armed by another queue's result (scratch copy that arms on any
aborted result, not kept). The trace is from a one-thread run on commit
7881a69:

#. Queues 0 and 1 (row 0) are bound and poisoned. Queue 0 is cleared in cycle 1, and its first operation, without leave, is issued in cycle 4.
#. Cycle 6: the clear of queue 1 arrives and restarts the scanner, which captures row 0 again in cycle 7.
#. Cycle 8: queue 0's operation aborts at its update. The copy arms the hold-off although the queue register now holds queue 1, and the count reaches ``HOLDOFF`` at once.
#. Cycle 9: the operation for queue 1 goes out with leave, and it unbinds queue 1 in cycle 13. No operation has read queue 1's word, so its hold-off never started.

In the RTL the result's queue is compared with the register, so the operation
of cycle 9 goes without leave, aborts in cycle 13 and starts queue 1's own
hold-off. Case Q of the ``ecc`` run sweeps the second clear across that window with
both queues in one row, and checks that the later queue's return of zero comes
at least ``HOLDOFF`` cycles after its bank is first free for the scanner. On a
copy of the RTL whose count arms on any queue's result, 19 of its 40 trials
there fail (``tb/README.rst``).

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
#. In the bank's stages (A to W2), an operation takes a queue's word from the macro only when none of the five operations admitted to the bank in the five cycles before it is for the same queue. Otherwise it takes the word forwarded and reports nothing. An injected single error is replaced before it is read when a write of the queue's word lands before any operation takes the damaged word from the macro.
#. Every operation that takes a corrected word from the macro reports it and writes the word back, whether or not it changes the word, and a visit that does so acts as any other visit. Each error read from the macro is then reported exactly once.
#. A clear that reaches the scanner in the cycle in which the previous clear's unbind is sent counts as arriving after it, so both clears are done. The interface speaks only of a clear arriving before or after the unbind is sent.
#. If the earlier clear's unbind was sent and is then aborted at its update by an enqueue behind it, after the later clear arrived, it is not tried again and the earlier queue stays poisoned. The row of the interface for two clears that meet should say that the earlier queue is unbound if its unbind was sent before the later clear arrived and was not aborted. This follows from the RTL's restart, and the scanner model allows it. No counterexample shows it, because the model's checks do not require the earlier queue to be unbound.
#. A clear's first operation carries no leave to unbind. It aborts on a poisoned word, and on an uncorrectable word it writes the poison mark and aborts. The unbind, which carries leave, goes out only after ``HOLDOFF`` cycles have passed since an aborted result for the held queue came back, and a new clear stops that count. In the rules above, the unbind of a clear is this operation with leave, so a clear that arrives while the count runs replaces the earlier clear and the earlier queue stays poisoned. The interface's ``POISON_CLEAR`` register and its row for two clears that meet state the count and this longer window.
#. An aborted result arms the count only when its queue equals the queue that the scanner holds. A result left over from an earlier clear of the same queue arms it, because its abort read that queue's word poisoned. A result for another queue must not arm it (see the finding above).
