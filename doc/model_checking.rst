Model checking
==============

The reservation protocol and the dispatch pipeline that carries it are checked with two Murphi models in ``murphi/``.
The message model holds two engines that reserve towards each other, their control links and the data network between them.
The pipeline model holds the dispatch side of one engine cycle by cycle, with its tables and registers.
Both are checked with Rumur at the smallest size at which requests collide.
``make model`` runs them through ``make -C murphi``, which fails on any error or on a run longer than five minutes, and ``make -C murphi mutants`` confirms that each model finds the deliberate faults listed below.
The verifiers are compiled with ``-O2 -mcx16`` and run with three threads.
Fields that hold no value in a state (an empty buffer, a free entry, an idle register) are undefined, so that such states are not told apart.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - a speculation slot is held by exactly the chunk that took it, a destination has at most one chunk in flight, and every grant, ack or nack that is applied belongs to the chunk it is applied to
     - a destination is in at most one window entry, a resident queue is neither pending nor in an insert or refill, a pending queue is active, the speculation slot belongs to an active queue, and a grant update finds its entry
   * - data
     - every packet is delivered exactly once
     - every descriptor becomes exactly one message at the transmit port, and an inactive queue holds no written descriptor
   * - order
     - packets are delivered in the source's order
     - decisions of one destination leave in descriptor order, replays follow the decisions they repeat, and no replay reads a decision before it is written
   * - deadlock
     - no reachable state is stuck unless every message is delivered and the network is empty
     - no reachable state only repeats itself unless every message has left, and every grant is selectable within six cycles of its acceptance
   * - park entries
     - none, since the model has no descriptor store
     - a park always finds a free park entry of the store, and a victim that parks no word has its progress in the store already

A message or response that a state does not expect is an error in both models.
The models name each packet and flit by its place in the source's stream and by the chunk it belongs to, and the hardware does not store these names.

Message model
-------------

Each engine keeps its send queue, its chunk state, one speculation slot and the receive side that grants reservations.
The control link has two virtual channels in each direction, each with a one-flit input buffer, and a credit is the free space of the buffer at the other end.
A reservation is taken from channel 0 only while the channel 1 buffer at the other end is free, and channel 1 is always drained.
The data network holds up to two speculative packets and two plain packets from each source, and up to two acks or nacks to each.
Speculative packets may overtake plain ones, may be dropped with a nack at any time, and are answered by the receiving node's rule.
Plain packets and replays arrive in order.
The wait of a grant is not modelled, and the start time may pass at any point after the grant.
A core reset clears the engine's state and both of its input buffers. Responses and data still in the network survive it.
The lifetime window then discards channel 1 and starts no reserved chunk until nothing sent before the reset can still reach the engine.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Traffic
     - States
     - Time
   * - ``message_script1``
     - node 0 sends a 3-packet message (chunks of 2 and 1) and then a 1-packet message, and node 1 sends a 2-packet message, with no reset
     - 9,504,299
     - 62 s
   * - ``message_reset``
     - each node sends a 2-packet message, one core reset of either node at any time, and the message is posted again after it
     - 6,736,165
     - 43 s

Both ran at 989be8c with three threads.

``nmin`` and ``nmax`` are 2, a slot has two tags, and the generation has two values.
The chunk number has four values as in the design.

Pipeline model
--------------

One clock rule advances every register and table in a cycle, taking the environment's inputs for that cycle as parameters.
The inputs are a descriptor or a hold of the intake, a grant with a wait of 0 or a far wait, an ack or nack of an issued speculative packet, a stall of ``tx_ready``, the passing of a far start and, where a configuration asks for it, the drain of a park entry, a park presented by another class window and a write of ``nmin``.
The model holds the descriptor slots with their written and free flags, the tail bank, the head bank records, the active and pending flags, the class window with its reserved entries and ``started`` flags, the speculation slot with its issued, written, acked and replay state, the candidate buffer and the output register.
Where a configuration asks for it, it also holds the read-ahead of the queue state and its finished slot register.

.. list-table:: Pipeline stages in the model
   :header-rows: 1

   * - Path
     - Stages
   * - intake
     - slot allocated, tail bank read, descriptor and tail written with the written flag, arrival event; a hold keeps the second stage and the first for a cycle
   * - grant, resident queue
     - grant accepted, match in cycle 1, entry updated in cycle 2
   * - grant insert, reinsert of a due queue and refill
     - head bank read issued in cycle 1, record in cycle 2, descriptor read in cycles 3 and 4, entry written in cycle 5, selectable in cycle 6
   * - message completion
     - slot released and the next slot tested in the written map in the cycle that writes the active flag. With the read-ahead, a done plain entry leaves a cycle after its last pick
   * - read-ahead
     - issued in cycle 0 when the next slot is written, cycles 1 to 4 with nothing written, message held, handed into the entry at its last pick or in a later cycle, finished slot released in a cycle without a leave
   * - transmit
     - class select into the candidate buffer, arbiter with replays first, output register, transfer with ``tx_ready``, decision written to the tracker at transfer

Destinations 0 and 1 share a word of the tail and head banks and destination 2 uses another.
Destination 0 sends 1-packet messages without reservation and destinations 1 and 2 send 2-packet messages with one chunk each.
There are three destinations, one class window, six descriptor slots, three descriptors in all and one speculation slot of two tags.

The model also holds the park entries of the descriptor store and its park room flag.
A park presented in a cycle is staged in the next and takes an entry at the end of that cycle, and at most one entry drains a cycle.
The flag is registered from the entries held in the next cycle and the park presented in this one, as in the design.
While it is clear, no entry is picked and no entry leaves the window, a finished one included.
Each window entry has the moved flag, which a pick sets and a write clears, and a grant's victim parks its word only if it has moved.
The model checks that the store already holds the progress of a victim that parks none.
While the flag was clear in the cycle before a grant's write, in which the design chooses the victim, the victim is an entry that has not moved, other than the entry written in that cycle, and a moved entry only if none qualifies.
A refill's victim leaves the window, so it waits for the flag, and the store takes one park a cycle, a grant's victim first.
The model has no service stages, so the hold of the service choice is that of the leave itself.

The flag admits one entry in the model (``PARK_ADMIT``) where the design admits three, so that the parks of three descriptors reach the entries beyond the admitted ones.
The flag falls only on a park presented in the last cycle in which it is set, and without the parks of other windows that park comes from the model's window.
A leave frees an entry and a victim leaves an unmoved queue in its place, so a window of one entry then evicts no moved entry until the flag is set again, and a window of two entries evicts at most one.
The model's bound is then ``PARK_ADMIT`` entries with one window entry and ``PARK_ADMIT`` + 1 with two.
The design's two moved victims a window need the flag to fall on a park from another window (the Karaj-CCE design review, F4).

Reinsert of a due queue
~~~~~~~~~~~~~~~~~~~~~~~

A granted queue that leaves its window before its start stays parked, as its head bank record does in the design. A queue that has started when it leaves becomes pending in the model and comes back by refill; the design parks it as granted and due at once instead (the design review, F7), which the model leaves out (below).
The model has no sweep and no start codes.
In their place a parked granted queue is due once the environment has passed its start, and the refill path reinserts it as the sweep does.
The reinsert takes S0 after grants and before refills, reserves no entry at its issue and reads the head bank record in cycle 2.
In cycle 5 it takes a free entry, and when none is left it evicts a victim by the insert's rule, chosen as for a grant while the park room flag was clear.
While it is at S4 no entry leaves the window to park.
A reinsert that finds no victim is an error ("due queue kept out of a full window"), unless every entry takes a grant update, was written in the cycle of the choice or is reserved by a refill, which only a window of more entries avoids.
The queue is then pending as started and comes back by refill; the design leaves it parked and due for the sweep's next visit.

With ``DUE_BOUND`` set, the model also counts the cycles from the start to the write of the entry, and reaching the bound is an error.
Eight cycles let the reinsert wait at S0 for two grants and for the reinsert of the other due queue.
The count holds states apart, so only ``dispatch_others_window1`` keeps it. With the count, ``dispatch`` ran past five minutes.

In the model a queue that a grant insert evicts after its start comes back by refill, which takes only a free entry or evicts a far start that has not passed, so while every entry of its window sends it waits for as long as they do.
The design at 12d3428 parks such a victim as granted with a start that is due at once, so the sweep's reinsert brings it back with a victim of its own (the design review, F7; the bench's case ``evicted_start``).
The model keeps the refill return and has no check of this wait (see What the models leave out).

Read-ahead
~~~~~~~~~~

With ``READ_AHEAD`` the model holds the read-ahead of the queue state and the window bypass as the design had them from 12d3428 to 6cd7685.
From 48cc193 the design replaces that read-ahead by a plain train, and from fdabf8b by two plain trains (the specification, section Dispatch), each of which reads its destination's next messages through the store's chained read, hands a message of another class into another window and orders the windows' decisions by epochs; the model has not been changed to them, so its read-ahead configurations check the former design only, and the trains are not model-checked.
A refill that writes a plain message with nothing sent into its entry starts the read-ahead when none runs, and the read-ahead then waits to issue the message's link.
While the entry is plain and not done, it issues in a cycle in which the link is written in the written map, no leave tests the map and no grant, reinsert or refill takes S0.
It passes S1 to S4, writes nothing there, and then holds the next message.
A done plain entry leaves a cycle after its last pick, as its registered need does in the design, unless the read-ahead of its entry reads or holds its next message.
The held message is handed into the entry in place at the entry's last pick, or in a later cycle while the entry is done, when S4 writes no entry, the finished slot register is empty and ``nmin`` is not written in that cycle.
The entry keeps its destination, takes the new slot with nothing sent and is marked as not moved, and the read-ahead then waits to issue the new message's link.
The finished slot is released in a cycle in which no leave releases a slot.
A write of the entry at S4, by an insert, a refill or as a victim, a leave of the entry and a write of ``nmin`` drop the read-ahead, at once while it waits or holds and at S4, as stale, while it reads.
A read-ahead that still waits to issue when its entry is done ends, and the entry leaves.
An invariant checks that a held message belongs to its entry's destination, and the port checks the order of every message.

The read-ahead is in ``dispatch_ahead``, with one window entry, no far waits and no intake hold, and in ``dispatch_ahead_window2``, with two entries and the inputs of ``dispatch_window2`` but no writes of ``nmin``.
With the inputs of ``dispatch`` it ran past five minutes at 2.07 million states with no error, so the other configurations leave it out.
With two entries and writes of ``nmin`` it passed in 267 s with 2,630,686 states, too close to the limit to be kept.
Both runs were made at 989be8c with three threads.
In the model every message of destination 0 is plain and of the model's one class, and nothing else can be held, so ``nmin`` writes only drop the read-ahead.
The model cannot show a held message that needs a reservation once ``nmin`` has changed, nor a next message of another class.

Parks of other windows
~~~~~~~~~~~~~~~~~~~~~~

The store takes one park a cycle from the four class windows together, a grant victim at S4 ahead of a leave.
With ``OTHER_PARKS`` the environment presents parks of the other three windows, which take the same park entries and count in the flag exactly as the model's own parks.
Such a park is allowed only where the design can present one:

* while the flag is set, as a leave or a grant victim, except in a cycle in which a grant of the model's window is at S4, since a leave then waits and S4 is taken
* while the flag is clear, only as a grant victim that has moved, in a cycle in which S4 holds no operation of the model's window and whose S0 slot no grant of the model's window took, and at most ``OTHER_VICTIMS`` of them until the flag is set again
* never in a cycle in which the model's window presents a park. A park of another window holds the model's leaves in its cycle, as the leave arbitration can

The limit on victims while the flag is clear is the design review's bound of two moved victims a window (F4), taken as given for the other windows.
The model checks the window's own part of it only at the model's size.
A grant of another window that parks no victim is not presented, although in the design it also holds the leaves of its cycle.

With these parks the flag can fall while the model's window holds a moved entry, which a grant can then evict.
Only destinations 1 and 2 are granted, and a queue that its grant inserts has not moved, so a window of one or two entries holds at most one moved entry at a grant insert and evicts at most one moved entry until the flag is set again.
The model's bound is therefore ``PARK_ADMIT`` + ``OTHER_VICTIMS`` + 1, one below ``PARK_ADMIT`` + ``OTHER_VICTIMS`` + 2, which is the design review's bound for the victims that the model gives (9 with the design's six victims of other windows).
The configurations with these parks check that tighter bound, so they pass with the review's bound as well.

.. list-table:: Pipeline model configurations
   :header-rows: 1

   * - Configuration
     - Window
     - Inputs and drains
     - Park entries
     - States
     - Time
   * - ``dispatch``
     - one entry
     - every input above but writes of ``nmin``. A park entry drains in every cycle in which the model reads no descriptor
     - 1
     - 2,730,470
     - 253 s
   * - ``dispatch_window2``
     - two entries
     - no far waits and no intake hold, so no refill evicts. A park entry may stay in any cycle, as when reads of queues outside the model keep its bank busy
     - 2
     - 2,193,824
     - 156 s
   * - ``dispatch_others``
     - two entries
     - those of ``dispatch_window2``, two descriptors, and parks of other windows with at most two of their victims while the flag is clear
     - 4
     - 1,271,752
     - 196 s
   * - ``dispatch_others_window1``
     - one entry
     - every input but writes of ``nmin``, park entries that may stay in any cycle, two descriptors, parks of other windows only while the flag is set, and the count of ``DUE_BOUND`` (8 cycles)
     - 2
     - 478,618
     - 164 s
   * - ``dispatch_ahead``
     - one entry
     - no far waits and no intake hold, the read-ahead and writes of ``nmin``
     - 1
     - 634,268
     - 37 s
   * - ``dispatch_ahead_window2``
     - two entries
     - those of ``dispatch_window2`` and the read-ahead
     - 2
     - 2,429,160
     - 199 s

Every configuration but the last ran at 989be8c with three threads and passed, after the message model's, as ``make model`` runs them, on a machine of 15 hardware threads that also ran a sign-off job. The whole target took 1,090 s, compilation included. ``dispatch_ahead_window2`` ran at 1011026, which adds it, with the same model.
Without far waits no reinsert is due, so ``dispatch_window2`` and ``dispatch_others`` have the states they had before the reinsert.
The reinsert parks a far-granted victim until its start and brings it back with a victim of its own, which raised ``dispatch`` from 2,303,738 states (211 s at bfaa27b, on the same machine) to 2,730,470, close to the limit, and ``dispatch_others_window1`` from 406,674 states (135 s) to 478,618.
With a ``DUE_BOUND`` count of 8 cycles, ``dispatch`` ran past five minutes at 2.48 million states.
The other windows' parks were cut down to reach those times, in runs of the same model.
With the design's six victims while the flag is clear, two descriptors and the inputs of ``dispatch_window2``, the run passed five minutes at 2.44 million states.
With three descriptors and no victims while the flag is clear, it passed 240 s at 2.44 million states with two window entries, and five minutes at 2.87 million states with one entry, no far waits and no intake hold.
Before the park entries, ``dispatch`` reached 1,983,844 states in 145 s on the same machine (fd25028).
A window of one entry with every input and park entries that may stay in any cycle ran past five minutes (6,907,676 states in 1,095 s, in an uncommitted version with the design's three admitted entries), so the drains of ``dispatch`` follow the model's own reads.
A window of two entries with every input was not run.
The cycle rule takes only the inputs that a configuration keeps. Before that change the same states took 291 s in ``dispatch`` and 281 s in ``dispatch_window2``, close to the limit.

Without the parks of other windows, not every rule of the flag is shown by the model.
The faults below were put into a copy of the model at 638f65d and run in ``dispatch_window2`` with three threads. None gave an error, so at that commit these rules rested on the argument of the design review alone.

.. list-table:: Faults that the model does not find
   :header-rows: 1

   * - Fault
     - Result
   * - moved entries taken first while the flag is clear
     - no error, 2,195,040 states in 155 s
   * - picks not held while the flag is clear
     - no error, 2,811,908 states in 208 s
   * - leaves not held while the flag is clear
     - no error, 2,209,840 states in 163 s
   * - flag formed without the park presented in its cycle
     - no error, 2,397,812 states in 172 s

In a window of two entries the park that makes the flag fall leaves one entry free or unmoved, so only one moved entry is left to evict whatever the order of the choice.
The other three would need a third park before any entry drains, and three descriptors did not give one.

The same faults are now ``MUTANT`` values 11 to 14 of the model, and with the other windows' parks three of them give an error trace.
They ran at ee3eceb with three threads, and the three that are found are in ``make -C murphi mutants``.

.. list-table:: Faults of the flag with the parks of other windows
   :header-rows: 1

   * - Fault
     - Configuration
     - Result
   * - moved entries taken first while the flag is clear (``MUTANT`` 11)
     - ``dispatch_others``
     - no error, 1,271,752 states in 171 s, the same states as without the fault
   * - picks not held while the flag is clear (``no_pick_hold``)
     - ``dispatch_others_window1`` with three descriptors, no far waits and no intake hold
     - park with no free park entry, 656,856 states in 68 s, 27 cycles
   * - leaves not held while the flag is clear (``no_leave_hold``)
     - ``dispatch_others``
     - park with no free park entry, 162,534 states in 13 s, 13 cycles
   * - flag formed without the park presented in its cycle (``room_without_park``)
     - ``dispatch_others_window1``
     - park with no free park entry, 261,270 states in 72 s, 22 cycles

* Leaves not held. Another window parks while the flag is set, and the flag falls. Destination 2, written by a refill in that cycle and waiting for its grant, leaves while the flag is clear. Two victims of other windows park, and destination 1, which a nack stopped after its first speculative packet, leaves as well and finds all four entries held.
* Flag formed without the park. Another window parks while destination 2, granted and resident, sends its first packet. The flag stays set in the next cycle, although that park is still staged, and another window parks again. The grant insert of destination 1 then evicts destination 2 as a moved victim, whose park finds both entries held.
* Picks not held. Another window parks while destination 1 is written by a refill, and the flag falls. The grant insert of destination 2 evicts destination 1 in the cycle in which destination 1 sends its first packet, so it parks its word. Destination 2 sends while the flag is still clear, and the grant insert of destination 1 evicts it as a moved victim, whose park finds both entries held.

The configuration of ``no_pick_hold`` is not among the checked ones, because the fault needs three grants and so three descriptors, and the model without the fault ran past five minutes there (2.87 million states in 300 s with no error).
The trace is the fault's own, two moved victims of one window entry in one period of a clear flag, which the hold of the picks rules out (see Parks of other windows).
The first fault is still not found.
With one window entry the only entry is the victim whatever the order, and with two the window holds at most one moved entry at a grant insert in the model, as shown above, so the order of the choice never adds a moved victim.
Showing it needs a window of three entries, or more granted destinations, which the five-minute limit does not allow, and this rule rests on the argument of the design review alone.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - Left out
     - Reason or where it is covered
   * - three or more nodes, and slots shared between destinations in the message model
     - slot contention between destinations is in the pipeline model, where three destinations share one slot
   * - wait values, lead counters and classes in the message model
     - the start may pass at any time after the grant, which covers every wait
   * - configuration flits, ``spec_enable`` and more than one reset
     - a chunk may start with or without a slot, which covers ``spec_enable`` and a busy slot pool
   * - the receiving node's state across the reset of a source
     - assumed to be reset with the source. Packets from before the reset are answered but not delivered
   * - a second class, windows of three or more entries, and a window of two entries with every input
     - a window of two entries runs within five minutes only without far waits and the intake hold. Classes share the head bank read port, the arbiter and the store's park entries, whose bound for four windows is argued in the Karaj-CCE design review, F4. The other windows' parks are an input (see Parks of other windows), but their reads of the store and their use of the queue state's stages are not
   * - the design's six victims of other windows while the flag is clear, and three descriptors with the other windows' parks
     - ``dispatch_others`` gives two such victims and ``dispatch_others_window1`` none, and both have two descriptors, to stay within five minutes. Those victims only add to the count while the flag is clear. A grant of another window that parks no victim, and so only holds the leaves of its cycle, is not presented, and the two victims a window rest on the design review's argument
   * - the second candidate buffer entry, the descriptor write queues and the head bank write queue
     - one candidate entry is kept. Head bank writes take effect at the clock edge, and a read returns the record as of the cycle after its issue, which is the forwarding the design states. The intake may be held in any cycle, which covers the room that the store's pending writes and the queue state give it. The holds of leaving entries while the head bank write queue is short, and of inserts other than grants while it is short, are left out, as is the flag that keeps the sweep from resending the reserve flit of a queue inserted by its grant, which belongs to the sweep. The holds of the store's park room flag are in the model. The model already evicts a granted entry that has started, as the dispatch RTL now may
   * - start times, chunk numbers and stale responses in the pipeline model
     - a far start passes when the environment says. Matching and staleness are in the message model
   * - the granted-record sweep and start codes
     - a parked granted queue is due once the environment passes its start, and a reinsert through the refill path stands in for the sweep's (see Reinsert of a due queue). The sweep's delay of up to one tick and one sweep after the start is checked by the bench's ``test=limits`` case ``parked_start``
   * - the handoff queue of a finished message
     - a finished entry leaves, and its next message comes back by refill through the pending set, which reaches the same tables. The hand-in of the next plain message in place is in ``dispatch_ahead``
   * - the read-ahead in the other configurations, a held message that needs a reservation after an ``nmin`` write or is of another class, the grant drop at S1 and the read-ahead's probe that holds a new entry's decision
     - the read-ahead adds states wherever destination 0 has two messages queued, and with the inputs of ``dispatch`` it ran past five minutes (see Read-ahead). Message kinds are fixed by destination and the model has one class window. The model merges a grant into an operation in flight instead of dropping it, and the read-ahead's destination is never granted. The model has no service stage that offers a new entry to the reservation unit. The bench's ``test=limits`` case ``back_to_back`` checks the rate of one decision a cycle at the ports
   * - the service pipeline of a window, whose select, stage and offer name an entry by its number
     - the model has no service stages. An entry leaves or parks in the cycle in which it qualifies, so no stage holds an entry number that an insert or a refill then rewrites. This is covered by the class window's assertion that no entry held by the select or offer stage is written by an insert or reserved by a refill, and by the bench's ``test=limits`` case ``overfull_window``
   * - a bound on the return of a queue evicted after its start, and the design's return of it as a due parked queue
     - in the model such a queue comes back by refill, which takes only a free entry or evicts a far start, so it waits while every entry of its window sends. The design parks it as due and the sweep's reinsert brings it back with a victim (the design review, F7); the bench's case ``evicted_start`` covers that at the ports, and no model check does
   * - the reserve flit's resend timer, and the resend service of a class window
     - the pipeline model has no clock and no reserve flits. The resend service offers an entry's reserve flit again and moves no entry: the entry keeps its phase and place, and is only not picked while the service stage holds it, as for every service, and the model has no service stages (row on the service pipeline), so the model's stalls, bypasses and victim choice are the same with it. The bench's ``test=limits`` cases ``resident_reserve`` and ``busy_resend`` cover the repeat at the ports
   * - the arbiter's urgent priority: in the pipeline model the arbiter sends a replay first and the candidate otherwise, and no speculative candidate is sent ahead of a replay as urgent
     - not covered by a model. The urgent order after a stop is stated in the specification, section Speculation and replay, and the bench's checks of the decisions that leave after a stop cover it at the ports

Decisions
---------

The models needed the rules below, which the specification must state.
The first four change the protocol as currently specified. The others confirm or settle pipeline rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Found by
   * - The receiving node accepts a speculative packet only at the next place in its source's packet stream, so every packet carries that place and a replay carries the place of the packet it repeats. The offset in the slot alone is not enough.
     - counterexample 1
   * - A chunk whose grant has not arrived 8192 cycles after its reserve flit left sends the reserve flit again with the same chunk number. A second grant for the chunk is then stale and is dropped. The message model has no clock: it sends the flit again once neither the flit nor its grant is in the network, which the 8192 cycles ensure, since every flit and response leaves the network within 4096 cycles (interface, section Sending a message).
     - counterexample 2
   * - A slot is never taken again with a generation that it used within the lifetime of a speculative packet and its response. With a three-bit generation, either a freed slot is held for one eighth of that lifetime or the generation is widened.
     - counterexample 3
   * - The lifetime window must cover a speculative packet's time-to-wait plus the control network's latency. With the 4096-cycle window, ``ttw`` must be limited to about 3000 cycles, or the window lengthened to the largest ``ttw``.
     - the model's lifetime assumption
   * - The written test of a finished message and the write of the active flag happen in the same cycle, and an arrival event leaves only after its written flag is set.
     - mutant ``no_wakeup``
   * - Tail bank reads are compared with the pending write by word address, and a read of a word that is being written is suppressed and built from the write.
     - mutant ``tail_forward_by_destination``
   * - A grant whose destination has an insert or refill in flight is merged into that operation. A grant whose destination is resident is applied to the entry, which is neither parked nor evicted in the grant's cycles 1 and 2.
     - mutants ``grant_not_merged`` and ``park_during_grant``
   * - An insert that found no free entry at its issue claims the first entry to become free, oldest insert first, before any later insert or refill. Otherwise it evicts at its write. An operation that carries a grant uses the insert's victim rule.
     - counterexamples 4 and 5
   * - An insert may evict any entry without a grant (waiting, speculating, plain or new), else a granted entry with the latest start. A queue that waits for its grant stays parked when evicted, and any other evicted queue becomes pending (the design now parks a started one as due, the design review, F7). An entry whose chunk is replaying may be evicted, because the tracker finishes the replay by itself.
     - counterexample 6
   * - A refill that finds no free entry may evict only a granted entry whose start has not passed, and only for a queue that can send at once. Otherwise it is dropped and the queue stays pending.
     - a far start evicted by a queue that can send now
   * - The replay set is fixed at the start time only once every speculative decision of the slot has been written, so a candidate still in the buffer when a grant with wait 0 arrives is part of the replay and is read after its write.
     - mutant ``replay_before_write``
   * - An ack or nack that arrives in the cycle its slot is freed is dropped.
     - found while writing the model
   * - The six-cycle grant bound needs a window of at least three entries: one victim besides the two entries that grant updates can lock in consecutive cycles. The windows of one and two entries in the model meet this case when grants lock every entry, or every entry but the one written in the cycle of the choice while the park room flag was clear. The model then places the grant in the head bank and sets the queue pending, without checking the bound.
     - window size of the model

Counterexamples
---------------

Each counterexample below was found against the rule as first written and holds no longer under the rule decided above.
The bench case named with it repeats the trace at the ports.

1. Speculative packet overtakes the previous chunk (message model, rule by slot offset).
   Node 0 reserves chunk 0 (packets 0 and 1) without a slot, is granted and sends both as plain packets.
   Chunk 1 (packet 2) takes a slot and sends packet 2 speculatively, with offset 0.
   It overtakes packets 0 and 1 and is accepted as the first packet of a new slot, so packet 2 is delivered before packets 0 and 1.
   The receiving rule now works on the source's packet stream, as decided above.
   In bench case ``spec_overtakes_plain`` the link model delivers the first speculative packet of a chunk ahead of the previous chunk's plain packets, and the reference receiver nacks it.

2. Reservation lost in a core reset (message model, no reservation timeout).
   Node 0 sends a reserve flit, node 1 takes a core reset with the flit in its channel 0 buffer, and the flit is lost.
   Node 1 finishes its own traffic, and node 0 waits for its grant with nothing left to fire.
   The reservation is now sent again after 8192 cycles with the same chunk number.
   In bench case ``reserve_lost`` the link model drops one reserve flit. The engine must send it again with the same chunk number and drop a second grant for it.

3. Slot generation comes round while a packet of its earlier use is in flight (message model, one generation, no reuse guard).
   Chunk 0 of node 0 sends packet 0 speculatively, is granted and replays it, and finishes.
   Chunk 1 takes the same slot with the same generation.
   The network then drops chunk 0's original and returns a nack, which matches chunk 1's slot and generation and is applied to chunk 1.
   An ack in its place would stop chunk 1's packet from being replayed, and the packet would be lost if the network dropped it.
   With three bits the same happens after eight uses of the slot within the packet's lifetime.
   The slot reuse rule decided above prevents it.
   In bench case ``generation_wrap`` the link model holds one speculative packet while its slot is used eight more times and then returns an ack for it, which the engine must drop.

4. Younger insert takes the entry that an older insert waits for (pipeline model, window of two, entries reserved only at issue).
   Destination 1 is resident, granted and replaying, and destination 2 was just refilled. A grant for destination 0 finds no free entry and issues without one.
   Destination 2 parks and frees its entry, and a grant for destination 2 issues and reserves that entry.
   At destination 0's write in cycle 5 there is no victim, so the grant is not selectable in six cycles.
   Free entries are now claimed in issue order, and a replaying entry may be evicted.
   Bench case ``grant_insert_order`` sends three grants within five cycles to queues of one class with a full window, under the six-cycle assertion.

5. Grant merged into a refill that has no entry (pipeline model, window of one).
   Destination 0 is resident with a granted start that has not passed, and destination 1 is refilled against it as a far-start victim.
   The grant for destination 1 merges into the refill, and destination 0's start passes before the write.
   The refill's victim rule then finds no victim, and the grant waits in the head bank past six cycles.
   An operation that carries a grant now uses the insert's victim rule.
   Bench case ``grant_during_refill`` grants a queue whose refill is in flight while the window's granted entry reaches its start.

6. Window full of sending queues (pipeline model, victims limited to waiting and granted entries that have not started, as in the dispatch RTL).
   Destination 0's single-packet message is resident, and a wait-0 grant for destination 2 arrives while the port is stalled.
   The insert finds no waiting or granted entry to evict, and the dispatch RTL states no outcome for this case.
   The same happens with ``WINDOW_DEPTH`` entries that are all plain, speculating or started.
   Any entry without a grant may now be evicted.
   Bench case ``grant_full_window`` fills one class window with queues that are all sending and then grants a parked queue of that class, under the six-cycle assertion.

The dispatch RTL drops a grant whose destination is already in the insertion pipeline.
This is safe only while no queue in that pipeline can wait for a grant.
Under the victim rule of counterexample 6 a speculating queue can be evicted and refilled, so the grant must then be merged into the refill.

Deliberate faults
-----------------

Each fault below was put into a copy of a model by ``make -C murphi mutants``, and the check found it with the error shown.
At 989be8c, with three threads, every one of the 25 gave its error trace, in 1,066 s in all.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Error found
   * - receiving rule by slot offset
     - message
     - packet delivered out of order
   * - no reservation timeout, with a reset
     - message
     - deadlock
   * - one generation and no slot reuse guard
     - message
     - ack or nack applied to another chunk
   * - ack matched without the generation (stale ack accepted)
     - message
     - ack or nack applied to another chunk
   * - grants on channel 0 with the reservations
     - message
     - deadlock after four steps, each engine's channel 0 buffer holding the other's reservation
   * - lifetime window skipped after a reset
     - message
     - grant applied to another chunk
   * - replay sent without its tag and replay bit
     - message
     - packet delivered twice
   * - written test one cycle before the active flag write (wake-up dropped)
     - pipeline
     - an inactive queue holds a written descriptor
   * - tail bank forwarding by destination
     - pipeline
     - tail bank word read and written in one cycle (destinations 0 and 1 in consecutive cycles)
   * - replay set fixed while a speculative decision is before the port
     - pipeline
     - replay read a decision that was not yet written
   * - grant for a queue in a refill starts a second insert
     - pipeline
     - resident queue also in an operation
   * - victim chosen at issue
     - pipeline
     - insert found no victim
   * - park allowed during a grant's cycles 1 and 2
     - pipeline
     - grant update lost its entry
   * - no claim order for free entries
     - pipeline
     - insert found no victim
   * - victims limited to waiting and granted entries that have not started
     - pipeline
     - insert found no victim
   * - pick and leave not held while the park room flag is clear (``dispatch_window2``)
     - pipeline
     - park with no free park entry
   * - moved flag not set by a pick (``dispatch``)
     - pipeline
     - victim parked no word but the store lacks its progress
   * - moved flag set at every write, so every victim parks its word (``dispatch_window2``)
     - pipeline
     - park with no free park entry
   * - no park entry beyond the admitted one (``dispatch_window2`` with one park entry)
     - pipeline
     - park with no free park entry
   * - leaves not held while the flag is clear (``dispatch_others``)
     - pipeline
     - park with no free park entry
   * - flag formed without the park presented in its cycle (``dispatch_others_window1``)
     - pipeline
     - park with no free park entry
   * - picks not held while the flag is clear (``dispatch_others_window1`` with three descriptors, no far waits and no intake hold)
     - pipeline
     - park with no free park entry
   * - sweep's reinsert that takes only a free entry and otherwise sets its queue pending (``reinsert_free_only``, ``dispatch``)
     - pipeline
     - due queue kept out of a full window
   * - read-ahead kept when its entry is written (``ahead_kept_on_write``, ``dispatch_ahead``)
     - pipeline
     - read-ahead of an entry that is not plain
   * - read-ahead not marked stale while it reads (``ahead_never_stale``, ``dispatch_ahead``)
     - pipeline
     - held message not of its entry's destination

The traces below are the shortest that Rumur found, the first four at 638f65d and the last three at 989be8c. Those of ``no_leave_hold``, ``room_without_park`` and ``no_pick_hold`` are described with the faults of the flag above.

* Pick and leave not held (726,541 states, 18 cycles). Destination 1 sends both of its packets speculatively and parks, and the flag falls. Destination 2 parks while it waits, which takes the second entry, and its grant inserts it. It sends its first packet while the flag is still clear, and the grant insert of destination 1 evicts it as a moved victim, beside destination 0, which a refill wrote in the cycle of the choice. Its park finds both entries held.
* Moved flag not set by a pick (104,869 states, 26 cycles). The grant of destination 2 inserts it, and the grant insert of destination 1 evicts it in the cycle in which it sends its first packet. Without the moved flag it parks no word, while the store still holds progress 0.
* Every victim parks its word (511,898 states, 22 cycles). Destination 1 parks after sending both packets speculatively, and the flag falls. Its grant evicts destination 2, which waits and has sent nothing, and the grant of destination 2 then evicts destination 0, which has sent nothing either. Both park their words, and the second finds both entries held.
* No entry beyond the admitted one (399,008 states, 15 cycles). Destination 2 parks while it waits, in the cycle in which its grant arrives, so the flag falls with one entry held and the grant inserts the queue. At the choice the window holds destination 1, which has sent both packets speculatively and replays, and destination 0, which a refill wrote in that cycle, so destination 1 is evicted as a moved victim and its park finds the one entry held.
* Reinsert that takes only a free entry (101,907 states, 25 cycles). Destination 1 sends both packets speculatively and takes a far grant, and the refill of destination 2 evicts it as a far start, so it parks with its start. Its start passes, and destination 2 takes a grant of wait 0 while the reinsert of destination 1 is in flight. At the write the window holds only destination 2, which sends its first packet, and the reinsert sets destination 1 pending.
* Read-ahead kept when its entry is written (4,357 states, 22 cycles). The refill of destination 0's second message starts a read-ahead, and in the next cycle the grant insert of destination 2 evicts that entry. The read-ahead still waits to issue the link, now for an entry of destination 2.
* Read-ahead never stale (124,956 states, 19 cycles). Destination 0's refill starts a read-ahead, which issues in the cycle in which the message's only packet is picked. While it is at S2 the grant insert of destination 1 evicts the done entry, and the read-ahead then holds destination 0's next message for an entry of destination 1.
