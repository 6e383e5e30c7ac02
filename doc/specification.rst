Karaj-CCE specification
=======================

Karaj-CCE is the reservation and congestion-avoidance engine of one port of a 400 Gb/s lossless cluster NIC.
It takes message descriptors from the host side, runs the speculative reservation protocol ("Network Congestion Avoidance Through Speculative Reservation", Section 3) against remote destinations over a 64-bit control link, and issues one transmit decision per cycle to the packet builder.
It also grants the reservations that remote sources make to this node.
The NIC's 576-bit receive data bus crosses the block in its own clock domain and does not interact with the engine.

The block is one flat level, ``karaj_cce``, in ASAP7 at 900 MHz, with nine SRAM macros and about 111,000 cells as placed.
What is seen at the ports and registers is specified in the Karaj-CCE interface document, which this specification does not repeat.
This document describes how the engine meets it, and counts cycles after an edge as the interface does (section Ports).

The sizing parameter is ``WINDOW_DEPTH``, the number of entries in each class window.
It was planned at 16, and 12 to 24 are allowed.
The rate does not depend on it, so it was set by the cell count of trial synthesis, to 12, the smallest legal depth.
The section Size derives the cell count unit by unit.

Operation
---------

Sending a message
~~~~~~~~~~~~~~~~~

A descriptor is linked at the tail of its destination's send queue, one of 256.
Messages to one destination leave in descriptor order, and one destination has at most one chunk in flight.

A message shorter than ``nmin`` packets is sent at once as plain decisions, with no reservation and no chunk number.
A longer message is cut into chunks of ``nmax`` packets, the last one shorter.
``nmax`` of 0 or above 64 gives chunks of 64 packets.
Each chunk starts with one reserve flit that carries the class, the chunk's size and the destination's chunk number.
The chunk number counts the reserved chunks to that destination modulo 4, from 0 after initialisation.
``nmax`` and ``ttw`` are read when a chunk starts, and a chunk keeps the values it started with.
The reservation unit tests ``nmin`` whenever it decides a queue's treatment, at every message or chunk start and at the refill of a partly sent plain message.

A chunk is done when its grant has arrived, its start time has passed, every unacknowledged speculative packet has been replayed and its remaining packets have been sent.
The next chunk or message to that destination starts only then.
A chunk whose packets were all sent speculatively and acknowledged is done at its start time.

Speculation and replay
~~~~~~~~~~~~~~~~~~~~~~

When a chunk starts, it queues its reserve flit and takes the lowest free one of 32 speculation slots if ``spec_enable`` is set and a slot is free; the slot keeps the ``ttw`` of that start for the chunk's speculative decisions (section Retransmit tracker).
It then sends its packets speculatively in packet order, tagged with the slot, the offset in the chunk and the slot's three-bit generation.
The reserve flit and the speculative decisions leave on different ports, in any order.
A chunk that finds no free slot is sent without speculation, and it holds no slot.
A slot that has been freed rests for 512 cycles before it can be taken again, so that its three-bit generation cannot come round while a response to an earlier use is still in the network.
Speculation stops at the first of these events:

* the grant arrives,
* a nack for the chunk arrives,
* the chunk's packets or the slot's 16 tags are used up.

A grant or nack stops the window from issuing speculative decisions of the chunk within eight cycles of its acceptance.
A speculative decision of the chunk that still waits in the class's candidate buffer is marked urgent and leaves as speculative ahead of replays, so with the one on the port at most five leave after the stop.
The tracker counts a speculative packet when the transmit arbiter takes it, so every one that leaves is part of the replay.

An ack or nack takes effect in the slot's maps at most eight cycles after it is accepted.
When the start time has passed and no decision of the chunk waits in the candidate buffer, the window entry hands the slot to the tracker's replay engine, which serves one slot at a time.
The engine fixes the replay set when it takes the slot, as every speculative packet of the chunk without an ack, and replays it in offset order with the original tags and the replay bit set.
Replays are sent on the normal channel, so their speculative bit and time-to-wait are zero.
An ack accepted after the replay set is fixed is dropped and the packet is resent anyway.
A packet's place in its source's stream to one destination is its message sequence and packet index, which every decision carries.
The receiving node accepts a speculative packet only at the next place of that stream, nacks one at any other place, and acks and discards a duplicate, so the replay keeps delivery in order, within a chunk and across chunks and messages.
After the replay the window entry sends the rest of the chunk as plain decisions.
The slot is freed when its replay ends, with its generation increased by one modulo 8, also when the chunk issued no speculative decision.

Grants, acks and nacks are matched on their source node and on the chunk number or tag, never on a window entry.
A grant matches only the chunk of that destination that waits for its grant with that chunk number.
An ack or nack matches only if its slot is held by a chunk to that destination and its generation is the slot's.
Anything else is stale and is dropped.

Granting reservations
~~~~~~~~~~~~~~~~~~~~~

The receive side keeps one lead counter a class, 36 bits wide in sixteenths of a cycle, and no absolute time.
A reservation of class ``c`` for ``n`` packets is granted the wait ``ceil(lead[c] / 16)``, and the counter then grows by ``n`` times ``packet_time``.
Every counter falls by 16 each cycle and stops at zero.
In the cycle of a grant both happen, so the next value is ``max(lead[c] - 16, 0) + n * packet_time``, saturated at the counter's maximum.
A wait that does not fit in 32 bits is sent as all ones.

Because nothing wraps, the next grant of a class never starts before the previous one ends, which is the rule of the reservation schedule in "Network Congestion Avoidance Through Speculative Reservation", Section 3.
The second start is at least the first start plus the first reservation's granted time, to within the sixteenth of a cycle that the wait rounds up.
The saturation is never reached by engines that keep one chunk in flight for each destination, since 256 sources with 4096-packet chunks at the largest ``packet_time`` need about 2^32 sixteenths.

Each source node has an eight-bit grant sequence in the sequence bank, two sources a word, counted from 0 after initialisation.

Lifetime window
~~~~~~~~~~~~~~~

For 4096 cycles after initialisation the engine discards every channel 1 flit and starts no chunk that needs a reservation.
Responses to reservations and speculative packets made before a core reset can still be in the network.
Without the window such an ack could match a new chunk that took the same slot and generation, because both restart from zero, and a stale grant could match a new chunk number.
4096 cycles is 4.55 us at 900 MHz.
The window must outlast a speculative packet's time-to-wait plus the control network's latency, because a speculative packet sent just before the reset can be dropped at the end of its time-to-wait and its nack is sent then.
``ttw`` is therefore at most 2047 cycles (an 11-bit register), so that with the network's bound on responses (the interface, section Sending a message) every packet and response leaves the network within the window.
Messages shorter than ``nmin``, reserve flits and configure flits are handled as usual in that time.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Function
     - Memories
   * - ``descriptor_intake``
     - accepts one descriptor a cycle, allocates a slot, links it behind its destination's tail and signals an arrival to the dispatch side
     - tail bank
   * - ``descriptor_store``
     - four single-port descriptor banks behind 27 pending-write entries (eleven for parks, sixteen for the intake, drained oldest first) with read bypass, the 1024-bit free map and the 1024-bit written map
     - desc0 to desc3
   * - ``queue_state``
     - dispatch record of each destination, the active flags and the per-class pending sets
     - head bank
   * - ``reservation_unit``
     - starts each head message and chunk, sends reserve flits and enables speculation
     -
   * - ``class_window`` (four)
     - ``WINDOW_DEPTH`` resident queues of one class, the one-cycle select and update, grant insertion, refill and eviction
     -
   * - ``transmit_arbiter``
     - takes one class candidate or replay a cycle and drives the transmit port
     -
   * - ``retransmit_tracker``
     - 32 speculation slots of 16 tags with their ack and nack maps in flops, the decision of each speculative packet, and the replay
     - rt0, rt1
   * - ``grant_issuer``
     - four lead counters, the grants to remote reservations and the per-source grant sequences
     - seq bank
   * - ``control_receiver``, ``control_transmitter``
     - the west control link with two virtual channels: input buffer, credit return, decode, output arbitration and credit counters
     -
   * - ``config_registers``
     - the registers written by configure flits
     -
   * - ``time_base``
     - free-running 32-bit local time for start times
     -
   * - ``receive_bus_pipeline``
     - the two flop stages of the pass-through bus and the rx reset register
     -

``dispatch_core`` holds ``queue_state``, ``reservation_unit``, the four class windows, ``transmit_arbiter`` and ``retransmit_tracker``.
SRAMs, clock gates, clock muxes and reset distribution are reached only through the wrappers ``sram_256x64``, ``regfile_128x64``, ``clock_gate``, ``clock_mux`` and ``reset_pipeline``.

Size
----

The first estimate, made before trial synthesis, was about 50,000 cells as placed.
The RTL of commit fdabf8b synthesizes to 117,700 cells at ``WINDOW_DEPTH`` 12, of which 20,963 are flops and nine the macros.
Their cell area is 19,799.9 um2, the macros included.
route_19 places and routes them as 145,008 standard cells of 18,497.8 um2 and the nine macros.
The cell count can move by more than the area between one small RTL change and the next, because synthesis keeps whichever of its builds times best.
The planned size is therefore about 118,000 cells after synthesis and about 145,000 as placed.
No cell is added to reach a size, and no function is cut to reduce it.

Synthesis flattens the design and keeps unit names only on flops, clock gates and macros.
The table below therefore counts a logic cell in the one unit whose registers it feeds, else in the one unit whose registers feed it, and counts the rest between units.
Most of the cells between units feed registers of a class window and also those of the queue state, the descriptor store or the dispatch core.
Cell area is the Liberty area that synthesis reports.
Scanned area counts every flop at the area of its scan twin (``SDFHx1`` at 0.3645 um2 against ``DFFHQNx1`` at 0.2916 um2) and the macros at their LEF outlines, as the floorplan script does in the section Outline.
``make unit-cells UNIT_CELLS_RUN=route_19`` writes both tables of this section.

.. list-table:: Cells by unit in the synthesized netlist of route_19, generated by scripts/unit_cells.py
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Inverters (at a flop output)
     - Other logic and clock gates
     - Cell area um2
     - Scanned area um2
   * - ``class_window`` 0
     - 12,172
     - 2,073
     - 2,154 (980)
     - 7,945
     - 1,486.3
     - 1,637.4
   * - ``class_window`` 1
     - 12,192
     - 2,073
     - 2,135 (987)
     - 7,984
     - 1,493.8
     - 1,644.9
   * - ``class_window`` 2
     - 12,325
     - 2,073
     - 2,227 (972)
     - 8,025
     - 1,498.2
     - 1,649.3
   * - ``class_window`` 3
     - 12,330
     - 2,073
     - 2,179 (986)
     - 8,078
     - 1,502.6
     - 1,653.7
   * - ``queue_state``
     - 18,981
     - 3,780
     - 2,536 (1,163)
     - 12,665
     - 2,547.1
     - 2,822.6
   * - ``retransmit_tracker``
     - 7,535
     - 1,888
     - 1,114 (599)
     - 4,533
     - 1,030.7
     - 1,168.3
   * - ``transmit_arbiter``
     - 1,394
     - 238
     - 309 (125)
     - 847
     - 168.8
     - 186.2
   * - ``reservation_unit``
     - 327
     - 50
     - 39 (3)
     - 238
     - 39.9
     - 43.6
   * - ``dispatch_core``, its own logic
     - 287
     - 26
     - 120 (64)
     - 141
     - 26.4
     - 28.3
   * - ``descriptor_store``
     - 20,221
     - 4,243
     - 2,513 (1,317)
     - 13,465
     - 2,729.1
     - 3,038.4
   * - ``descriptor_intake``
     - 879
     - 242
     - 178 (50)
     - 459
     - 123.0
     - 140.6
   * - ``grant_issuer``
     - 2,607
     - 533
     - 507 (161)
     - 1,567
     - 340.6
     - 379.5
   * - ``control_receiver``
     - 660
     - 348
     - 88 (72)
     - 224
     - 128.7
     - 154.1
   * - ``control_transmitter``
     - 341
     - 75
     - 75 (70)
     - 191
     - 48.4
     - 53.9
   * - ``config_registers``
     - 228
     - 55
     - 35 (22)
     - 138
     - 29.9
     - 34.0
   * - ``time_base``
     - 132
     - 24
     - 44 (22)
     - 64
     - 16.1
     - 17.8
   * - ``receive_bus_pipeline``
     - 2,900
     - 1,161
     - 585 (585)
     - 1,154
     - 465.5
     - 550.2
   * - ``reset_pipeline`` of the core reset
     - 28
     - 8
     - 3 (3)
     - 17
     - 6.8
     - 7.3
   * - ``clock_mux`` roots
     - 6
     - 0
     - 1 (0)
     - 5
     - 0.9
     - 0.9
   * - between units
     - 12,146
     - 0
     - 1,025 (0)
     - 11,121
     - 1,163.8
     - 1,163.8
   * - standard cells
     - 117,691
     - 20,963
     - 17,867 (8,181)
     - 78,861
     - 14,846.5
     - 16,374.7
   * - macros
     - 9
     -
     -
     -
     - 4,953.4
     - 5,056.1 (outline)
   * - whole netlist
     - 117,700
     - 20,963
     - 17,867 (8,181)
     - 78,861
     - 19,799.9
     - 21,430.8

The count follows from the state that the function holds in flops and from the logic that reads and updates it.

* A class window entry holds 124 bits of state: phase, destination, head slot and link, size, index, handle with sequence, packets left, chunk number, start (or the resend tick while the chunk waits for its grant) with its ``started`` and far flags, speculation slot and offset, the tail, dirty, blocked and eligible flags, the moved flag that the victim choice of F4 reads, and the flag of a resend due.
  Eleven more flags an entry belong to the select, service, victim and update stages, and seven to the plain trains (its flag, the follower flag and the 5-bit epoch), so an entry is 142 flops.
  Twelve entries are 1,704 flops, and with the two-entry candidate buffer (144 flops), the follower hold (64 flops), the stage registers (143 flops), the resend timer's entry counter (4 flops), the registered successor mask (12 flops) and a lost flag for each train a window has 2,073.
  Every field has next-state logic for insert, refill, update and eviction, and whole entries are read out through one-hot selects over the 12 entries for the candidate buffer, the service stage and eviction.
  The four windows take 49,019 cells, 42% of the netlist, before their part of the cells between units.
* The queue state holds the four per-class pending sets (1,024 flops), the 256 active flags, the head bank's eight-word write queue (512 flops), the hold queue, the flags of destinations inserted by a grant, the registers of its insert, refill and sweep stages, the two plain trains with three kept messages each, the registered owners of the insert bus and the chained read, and the release queue, 3,780 flops in all.
* The descriptor store holds the free map and the written map, 1,024 flops each in 16 clock-gated groups of 64, and 27 pending-write entries (11 park entries and 16 intake entries) with their descriptor words and the intake entries' age order (120 flops), 4,243 flops in all, with the free-slot search, the read bypass and the chained read around them.
* The retransmit tracker holds the ack maps of 32 slots of 16 tags (512 flops) and each slot's owner, time-to-wait (352 flops), counts, generation and rest counter, 1,888 flops in all.
* The pass-through bus is 1,152 stage flops and nine reset flops, with one reset gate a stage flop and one inverter at each of the 576 bus outputs.
* 17,867 cells, 15% of the netlist, are inverters.
  8,181 of them stand at a flop's output, because the kit's flops have only an inverted output and synthesis keeps every register in its RTL polarity, so that the equivalence checker pairs registers one to one.
  The other 12,782 flops drive logic that takes the inverted value directly, as synthesis takes a flop's inverted output straight into OAI22 selects.

Layout adds 29,394 cells to the 115,614 synthesized standard cells that it keeps, and removes or replaces the other 2,077.
Scan insertion swaps each flop for its scan twin in place, so it adds only the lockup latches and the buffers at the scan ports.

.. list-table:: Standard cells of route_19 as routed, by origin, generated by scripts/unit_cells.py
   :header-rows: 1

   * - Origin
     - Cells
     - Cell area um2
   * - kept from synthesis
     - 115,614
     - 16,233.3
   * - hold buffers
     - 9,910
     - 842.1
   * - clock tree buffers
     - 1,136
     - 247.3
   * - timing and slew repair
     - 16,734
     - 1,080.3
   * - port buffers
     - 1,389
     - 83.2
   * - lockup latches
     - 4
     - 0.9
   * - scan port buffers
     - 20
     - 1.5
   * - tie cells
     - 199
     - 8.7
   * - other
     - 2
     - 0.4
   * - standard cells
     - 145,008
     - 18,497.8

.. list-table:: Cells of one class window at the first trial synthesis
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - 12
     - 16
     - 24
   * - one window
     - 10,348
     - 13,762
     - 19,863
   * - four windows
     - 41,392
     - 55,048
     - 79,452


Pipelines
---------

Descriptor path
~~~~~~~~~~~~~~~

Every send queue is a linked list with a dummy tail.
An empty queue's head and tail point at one allocated but unwritten slot, and an enqueue writes the descriptor into that slot together with the link to a newly allocated dummy.
An enqueue therefore touches only the tail, and the head and tail of a queue live in different macros.
Whether a slot holds a descriptor is kept in the written map, in flops, so neither the empty test nor a slot release needs a macro access.

Each bank keeps one free slot prefetched from the free map, and the intake takes the next bank in turn that has one, so a free slot is ready every cycle.
The tail bank is read and written in a two-cycle read-modify-write.
Forwarding compares word addresses (``destination[7:1]``), because two destinations share a word, and a read of a word that the second stage writes in the same cycle is suppressed and the word is forwarded.

.. list-table:: Descriptor transferred at edge T, without a stall
   :header-rows: 1

   * - Cycle
     - Step
   * - T + 1
     - port register, tail bank read of word ``destination[7:1]`` or forward
   * - T + 2
     - old tail from the read, new dummy from the prefetch, tail word written, descriptor word into the pending-write pool for the old tail, written flag set
   * - T + 3
     - arrival with the old tail's slot at the dispatch core, whose reads of that slot see the descriptor

Pending writes wait in eleven entries for parks and sixteen for the intake, and a slot has at most one, because a new write to a slot cancels the entry still pending for it.
Every bank that is not read in a cycle writes one pending entry, its first park entry or else its oldest intake entry, so a read always has its bank, and a read whose slot has a pending entry is answered from that entry.
An intake write is the old tail of a message, which the insert of that message reads soon after, so a bank that takes the writes of many destinations also takes their reads.
The intake entries therefore drain oldest first, so that an entry tends to stay until its read, and a read port request whose slot has an intake entry pending, judged on registered state, is answered from the pool and leaves its bank to a drain in the cycle of its read.
Parks and releases from the dispatch core take effect one cycle after they are presented.
A bank that is read in every cycle cannot drain, and grants, whose inserts read the banks and park their victims, cannot be stalled.
The store therefore gives the dispatch core a registered park room flag, which is set while at most two park entries are held or on their way, so that at most three are when it falls.
A victim that has sent no packet since its insert writes no progress, because the store already holds its descriptor word.
While the flag is clear, no class window picks or chooses an entry for service, no entry leaves a window, and a grant's victim is an entry that has not sent since its insert whenever one qualifies (section Grant path).
A window then evicts at most two entries that have sent, and the store needs the three entries that the flag admits and two for each window (the design review, F4).
The store keeps its assertion that a park always finds a free entry.
A stalled second stage holds its word and retries, and descriptors admitted meanwhile wait in a two-entry skid.
The second stage also waits while the dispatch side has no room for an arrival.
The victims of grant inserts enter the head bank's write queue and the hold queue of pending-set requests without a stall, so the queue state gives the intake a registered room flag, which is cleared while the arrivals already on their way could fill either queue.
``desc_ready`` is registered, and is high only when an intake entry is free (an entry that drains in a cycle is free from the next), the skid will have room for the descriptor that may transfer now and the next one, and at least nine free slots remain (eight of headroom and the one that may be taken in the same cycle), so it never admits a descriptor without a slot and a pending entry.
The free-slot search serves one bank a cycle, in turn among the banks whose prefetch is empty, and sustains one slot a cycle.
The store's read port takes a request into a register and reads the bank in the next cycle, so its word comes two cycles after the request.
A chained read goes to the banks in the cycle of its request, in a cycle in which the register holds no request, and takes either a slot from a register or the link of the word that the store delivers in that cycle, so that a list is read one slot a cycle.
Its word is judged by the written map as it stood at the read, which is the map a cycle later less the slot that the intake wrote in the cycle of the read.
The park room flag counts the drains as the read port leaves them, and one entry more while a chained read may hold a bank, because the chained read's bank comes late in the cycle.
The written and free maps are 1024 flops each, in 16 clock-gated groups of 64.

.. list-table:: Descriptor word in the descriptor banks
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - link to the next slot
   * - 11:10
     - class
   * - 23:12
     - size in packets, less one
   * - 35:24
     - progress, the packets already sent, written when the message is parked
   * - 55:36
     - handle
   * - 63:56
     - message sequence to the destination, modulo 256

Dispatch
~~~~~~~~

A destination with no active message becomes active when an arrival reaches it, and its class's pending bit is set.
A free window entry takes a pending queue, reads its head bank record and then its head descriptor, and the reservation unit decides the treatment.
A message shorter than ``nmin`` is eligible at once.
Otherwise the first chunk is reserved and the entry sends speculative packets until the grant, the first nack or the end of the chunk.
A queue that has nothing left to send before its grant leaves the window.
Its record goes back to the head bank and its progress into its descriptor word, so window entries are never held across a reservation round trip.
When a message finishes, the next slot is tested in the written map in the same cycle that writes the active flag.
An unwritten slot makes the queue inactive.
An arrival event leaves the intake only after its slot's written flag is set, so an arrival that races with the test either is seen by it or finds the queue inactive and wakes it again.

Entries leave a window through its service pipeline, which names an entry by its number.
Each cycle registers the entries that need a service: finished, waiting or far (they park), due for a resend of their reserve flit (section Reservation timeout), new (the reservation unit decides), and evictable for a refill.
The select stage chooses one entry that is not already in the pipeline, the next stage reads it, and the stage after that offers it, a new entry to the reservation unit, a resend to the reservation unit's resend input behind the sweep's, and any other to the queue state, each of which accepts one offer a cycle across the four windows.
An entry accepted in one cycle is left out of the needs that choose an entry in the next, so it is never chosen twice.
An entry that these stages hold is therefore never free, so no insert or refill reservation takes it while a stage still names it by its number, which an assertion checks.
The offer stands only if the entry still qualifies for its service in the cycle of the offer, and an eviction only if the window is still full, a refill is still wanted and the entry still holds a far start that has not passed or a new chunk held by the lifetime window.

A finished entry leaves through its window's service stage, and the queue state releases the message's slot and tests the next slot.
If it is written, the entry stays reserved and the queue passes through the two-entry handoff queue into S0 to S4 of the insert pipeline, which read the next descriptor and write the entry in place.
A next message of another class takes a free entry of its own window, and the old entry is freed.
This handoff takes about ten cycles from the last pick to the next message's first pick.

So that the plain messages of a destination leave at one decision a cycle, whatever their sizes and classes, the queue state runs two plain trains, 0 and 1, each for one destination.
A train starts when a refill or a handoff writes a plain message into a window entry, in place or into the highest free entry of its class's window, while a train is idle, and that entry becomes the train's current entry.
Train 0 starts if it is idle, and train 1 otherwise.
A train never starts for the destination of the other train.
Each train reads its destination's next messages through the store's chained read and keeps up to three of them, in order, each written, plain under ``nmin`` and with nothing sent.
A slot that is not yet written is tested in the written map in every cycle in which the train has the chained read, until it is, and a message that needs a reservation or has progress ends the reading.
A train that reads alone has the chained read in every cycle and reads one message a cycle.
While both trains read, they take the chained read and the written map in turn, a cycle each.
A train then requests only a slot that the map has shown written, and the word comes in the other train's cycle, so its link is tested in the train's next cycle and each train reads one message in two cycles.

The two trains share the insert bus, and only the bus's owner hands a message in.
In a cycle in which S4 writes no entry, the owner's first kept message is on the insert bus as a plain entry's fields.
The owner is chosen a cycle ahead from registered state.
The bus passes to the other train when that train runs and has a message kept or a read on its way, or when the owner will have neither once its first kept message is handed in, and it stays with a train that runs alone.
A message of the current entry's class takes the current entry in place at its last pick, so that it is picked in the next cycle, or in any later cycle once the entry is done.
A message of another class is handed into the highest free entry of its own window once the current entry is at its last packet or done, if that window has another free entry left for a reservation.
That entry becomes the train's successor.
At its last pick the current entry frees without leaving through the service stage, and the successor becomes current, whether or not the train owns the bus.
The slots of both trains' finished messages wait in one queue of three, which can take two in a cycle, and one is released in each cycle without a leaving message.
The owner hands a message in only while that queue holds at most one slot.
The current entry and successor of each train are never victims while both stand, and a done current entry or successor does not leave while its train keeps it.
A train ends, and its done entry leaves as above, when its current entry is written, served or reserved, and when the entry is done with no message kept and none to come.
A write of ``nmin`` drops the kept messages of both trains and ends their reading.

Each change of window starts a train segment with the train's next epoch, kept in the entry, and the last pick of a train entry's message marks its decision as a segment's last.
An epoch is five bits, the train's number above a four-bit count of that train's segments, so each train has sixteen epochs.
The first decision of a segment goes from the pick into its window's follower hold, a one-decision register beside the candidate buffer, and waits there while a train entry of the epoch before it in the same train is still plain with picks to come, or a last decision of that epoch waits in any candidate buffer or hold.
While it waits, no other follower of that window, of either train, is picked, and the hold's entry gives at most one more decision to the buffer, marked as behind the hold; the class offers the first decision of its buffer that is not behind.
Once the hold may leave, the class offers it ahead of its buffer, and the marks clear when it leaves.
A waiting first decision therefore holds only its own destination: the other destinations of its class go on, at one decision in two cycles at most while a decision waits behind the hold at the buffer's head, and the decisions of one destination leave in order across the windows.
A buffer, or a hold that may leave, that holds such a last decision is chosen at the policy level while a first decision waits for it.
A successor is not picked before it becomes current, so that no hold waits for a segment whose first decision the other train's hold keeps from being picked.
Two trains whose destinations share two windows would otherwise deadlock.
At most fourteen segments of one train are in flight, eight in the candidate buffers, four in the holds, and the current entry and its successor, so the train's sixteen epochs never name two of them alike.
The windows exchange the epochs of open segments and of waiting first decisions through the dispatch core as 32-bit vectors, one bit for each epoch of either train (``train_order`` and ``train_wait`` from each window, combined into ``train_busy`` and ``train_waiting``).

The bus's owner (``bus_train``) and its current entry (``bus_entry``), the train that has the chained read (``chain_owner``) and the slot that the written map tests for it (``chain_test_slot``), and each window's mask of successors (``succ_held``) are registered.
The windows' hand-in test, the banks' address and the pick's mask therefore start from flops.
Assertions check that the release queue never overflows when both trains push a slot in one cycle, that no train starts for the other train's destination, and that each window's registered successor mask equals the successors that the queue state holds.

A destination's plain messages therefore leave at one decision a cycle while they are queued and the port is ready, and the store takes one descriptor a cycle for them, as long as a train serves that destination.
Two destinations whose plain messages alternate are served by one train each, and the store takes one descriptor a cycle for the two together (the design review, F14).
While both trains run, the plain messages of a third destination take the handoff path above.

.. list-table:: Head bank record, two destinations a word (even destination in bits 31:0)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - head slot
   * - 11:10
     - number of the destination's last chunk, 3 after initialisation so that the first chunk is 0
   * - 13:12
     - chunk state: none (no chunk in flight), waiting for the grant and parked, granted with its start pending and parked, started
   * - 20:14
     - packets left in the chunk
   * - 31:21
     - start code of a granted queue

Record writes reach the head bank through an eight-word write queue, which writes one word a cycle in order, and a read of a word gets the queue's entries for that word laid over the bank's data.
A word is never read and written in one cycle.
When a grant reads the word at the head of the queue, the second entry is written instead if it belongs to another word, and is merged into the head entry if it belongs to the same word.
A grant's read therefore holds only a lone entry, and the queue loses no drain while it holds two entries or more.

Grant path
~~~~~~~~~~

A grant, ack or nack reaches the dispatch core in cycle R0, two cycles after the edge at which its flit is sampled.
In R0 the grant's destination is looked up in all four windows, and its start time is formed as ``now`` plus the wait, so the start is two cycles later than the interface's acceptance cycle plus the wait and is never early.
A grant with a wait of 2048 cycles or more never takes an entry: a resident queue leaves the window, and a parked one has its start code written into its head bank record.
Other grants for queues that are not resident are inserted.
Victim and residency are decided in the cycle of the write, against the window as written and the inserts still in flight, and an entry is reserved from the cycle its insert or refill read is issued.
An insert that finds no free entry at its issue claims the first entry to become free, oldest insert first, before any later insert or refill, and otherwise evicts at its write.
Its victim is any entry without a grant (waiting, speculating, sending without a reservation or new), else the granted entry with the latest start, and an entry whose chunk is replaying may be evicted, because the tracker finishes the replay by itself.
An entry whose decision waits in the candidate buffer or the follower hold, or which is being served, is never a victim.
While the store's park room flag is clear, the victim is an entry that has sent nothing since its insert whenever one qualifies, by the same order, because it parks no descriptor word.
No pick is made then, so this choice passes over only the entry written in that cycle, an entry that a refill reserves, an entry being served and a speculating or waiting entry whose destination a grant or nack looks up in that cycle or the one before, because a response changes no entry in another phase.
It may take a granted entry that starts in the next cycle, and an entry that has started and waits for its replay start, which is parked as due so that its reinsert hands the slot to the tracker.
A queue that waits for its grant stays parked when it is evicted.
A queue whose chunk has started is parked as granted with the start code of the current tick, which is due at once, so that it comes back through the sweep's reinsert and never waits for a refill.
Any other evicted queue becomes pending again.
A queue evicted while its chunk replays therefore finds the speculation slot still held at its reinsert and sends nothing until the replay has ended.
The evicted queue's record, with its start code, goes to the head bank.
A grant for a destination that has an insert or refill in flight is merged into that operation, and an operation that carries a grant uses the insert's victim rule.
A grant for a resident destination is applied to its entry, which is neither parked nor evicted in the grant's first two cycles.
A refill that finds no free entry may evict only a granted entry whose far start has not passed, or a new entry held by the lifetime window, and otherwise the queue waits for a free entry.
A reinsert of the sweep takes its entry by the victim rule of a grant insert, a free entry whenever one qualifies, so it evicts only from a window without one.
Its victim is chosen at S3 in every window, because the queue's class is known only from its head descriptor at S4, and no refill of its class reserves an entry beside it at S4.
While a reinsert is at S4, no entry leaves its window to park, since the reinsert's victim may take the park port.
A reinsert that finds neither a free entry nor a victim leaves its queue parked as granted, with the start code of that cycle, for the sweep's next visit.
A started queue that an insert evicts is thus never pending, and it becomes selectable within one tick and one sweep of its eviction, as a parked queue does after its start, even while the sending queues of its window keep their entries.
The six-cycle bound needs at least three entries a window, one victim besides the two entries that grants in consecutive cycles can lock, which every allowed ``WINDOW_DEPTH`` has.

.. list-table:: Grant timing, R0 being the cycle in which the grant reaches the dispatch core
   :header-rows: 1

   * - Cycle
     - Resident queue
     - Queue not resident
   * - R0
     - lookup in every window, start time, ``started`` (wait of 2 or less), far (256 or more) and start code formed
     - head bank read of the word ``destination[7:1]``, unless the queue is resident or already being inserted
   * - R1
     - update applied if the entry speculates or waits with that chunk number, speculative candidates of the entry marked urgent
     - record merged with the write queue, head descriptor read issued, match on state and chunk number
   * - R2
     - a started entry with a slot hands it to the tracker
     - slot looked up, and a started one handed to the tracker
   * - R3
     - the replay starts once every issued decision is written
     - head descriptor returns
   * - R4
     - first read of rt0 or rt1
     - entry written with its victim, ``started`` if the wait was 5 or less
   * - R5
     - replay decision registered
     - selectable
   * - R6
     - output register loaded
     - picked into the candidate buffer
   * - R7
     - first replay on ``tx_data``
     - first decision on ``tx_data`` for a chunk without a slot

With ``tx_ready`` high and no other work, the first decision after a grant of wait 0 therefore appears on ``tx_data`` about nine cycles after the grant flit is sampled.

Class select
~~~~~~~~~~~~

Each class window picks one eligible entry a cycle and updates it in the same cycle.
An entry is eligible when it sends a message without a reservation, speculates with ``spec_enable`` set, fewer than 16 tags used and packets left, or sends the rest of a started chunk.
Eligibility is a flop computed one cycle ahead, and so is the ``started`` flag, set when the start equals ``now + 1`` and held once set, so no start-time compare is in the loop.
The loop that must close in one cycle is the eligibility vector, a round-robin pick over ``WINDOW_DEPTH`` entries (a mask of the entries above the last winner and two find-first circuits), the winner's update (next index, packets left, tags used, phase on its last pick) and the write back.
The winner's next eligibility is computed from its own flops in parallel with the pick.
The winner's fields go through a one-hot AND-OR select into the class's two-entry candidate buffer, or, for a train segment's first decision, into the class's follower hold (section Dispatch).
A class picks only while the second entry of its buffer is empty, so it never depends on the arbiter's choice in the same cycle, and only while the store's park room flag is set.
The arbiter serves the classes with an urgent speculative decision first (section Speculation and replay), then replays, then the classes whose ``class_policy`` bit is set or whose buffer or hold holds a train segment's last decision that a first decision in another window waits for, then the others, round robin within each group.
A class offers its follower hold once the hold may leave, and otherwise the first decision in its buffer that is not behind the hold (section Dispatch).

.. list-table:: Window entry
   :header-rows: 1

   * - Field
     - Content
   * - phase
     - free, reserved, new, plain, speculating, waiting, granted, replaying, sending, done or far
   * - destination, head slot, link
     - the queue and its head message's slot and link
   * - size, index, handle
     - the message, with its handle and sequence, and its next packet
   * - left, chunk number, tags used
     - the chunk in flight
   * - start, ``started``, far
     - the low 12 bits of the start time, or the start code in phase far, and the flags of the section Start times
   * - slot
     - the speculation slot, if the chunk holds one
   * - tail, dirty, blocked, eligible
     - last packet dispatched, record changed, held by the lifetime window, eligible in the next cycle
   * - train, follower, epoch
     - an entry of a plain train, whose first decision waits for the segment before it, and the train segment's epoch with the train's number (section Dispatch)

Retransmit tracker
~~~~~~~~~~~~~~~~~~

Each slot holds its owner destination and class, generation, time-to-wait, the counts of decisions issued and written, the ack map, its go and replaying flags, and a nine-bit rest counter.
The time-to-wait is the 11-bit value of ``ttw`` in the cycle in which the slot is allocated, written into the slot a cycle later with its owner, so every chunk's speculative decisions carry the value it started with however often ``ttw`` changes meanwhile.
The tracker passes ``spec_enable`` to the reservation unit through a register, so a chunk start reads it a cycle later than the windows do, within the four cycles that the interface allows.
The reservation unit allocates the lowest free slot whose rest counter has run out when a chunk starts.
An ack or nack matches a slot that is held, not replaying, owned by the response's source node and of the same generation.
An ack sets the slot's ack bit, and a nack stops the chunk's speculation through the same window lookup as a grant, one cycle behind it.

When the transmit arbiter takes a speculative decision, the slot's issued count grows, and in the next cycle the decision is written to rt0 or rt1 by the lowest bit of its offset, at the slot and the rest of the offset.
When the chunk's start has passed, the window entry sets the slot's go flag.
The replay engine serves one slot at a time, taking a slot whose go flag is set and whose decisions are all written.
From then the slot is replaying and drops acks, and the engine reads the unacknowledged decisions in offset order, each from a bank that is not being written in that cycle, into a two-entry buffer that the arbiter serves first.
When all are taken the slot is freed with its generation increased by one and its rest counter loaded with 512, and the end is broadcast in the same cycle, so the freed slot cannot be allocated while the broadcast is seen.
The window entry then sends the rest of the chunk.
The replay engine delivers about two decisions every three cycles, because the buffer counts its reads in flight.

Receive side and control link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction of the control link has two virtual channels with their own credits, as in the network of "Network Congestion Avoidance Through Speculative Reservation", Section 4.
Channel 0 carries reserve and configure flits, channel 1 grants, acks and nacks.
The receiver decodes a flit in the cycle after the edge that samples it.
A flit for another node, of an unlisted type, or of channel 1 during the lifetime window is dropped, and its credit goes to the channel of its type.
Channel 1 is handled at once, one flit a cycle, so its decode stage is its buffer, and responses reach the dispatch core two cycles after the sampling edge.
Configure flits are applied from the decode stage too and never wait behind reservations, so a written value holds from the second cycle after the flit is sampled (the third for ``spec_enable`` at a chunk start, section Retransmit tracker).
Reservations wait in the eight-entry channel 0 buffer, and the grant issuer takes the head only while its four-entry grant queue has room for every grant in flight.
The transmitter sends channel 1 first, and sends a reserve flit only in a cycle without a grant.
This keeps two engines that reserve towards each other from deadlocking.

Credits are counted in a pending counter for each channel, and a pulse leaves each cycle while it is nonzero.
A channel 1 flit's credit shows on ``ctl_in_credit`` three cycles after its sampling edge, and a channel 0 credit two cycles after the grant issuer takes the reservation.
At the end of initialisation each counter is loaded with eight, so the first credits follow ``desc_ready`` by one cycle.
The output credit counters are four bits, start at zero, and count a pulse one cycle after it arrives.

.. list-table:: Grant timing, L being the edge at which the reservation leaves the channel 0 buffer (at the earliest two edges after it is sampled)
   :header-rows: 1

   * - Cycle
     - Step
   * - L + 1
     - ``(n * packet_time) - 16`` is formed, and the sequence word of ``source[7:1]`` is read or forwarded
   * - L + 2
     - the wait is taken from the lead counter, the counter is updated, the sequence word is written back, and the grant is queued
   * - L + 3
     - the grant is sent if a channel 1 credit is held
   * - L + 4
     - the grant flit is on ``ctl_out_flit``

Without backlog a reserve flit sampled at edge A is answered by a grant flit in cycle A + 6.
Because ``max(lead, 16) + (n * packet_time - 16)`` equals ``max(lead - 16, 0) + n * packet_time``, the lead update is one add.
The sequence bank is read and written with forwarding on the word address, for back-to-back reservations from one source or its word partner.

Start times
-----------

A grant's start time is the time base in cycle R0 plus the wait, and how it is kept depends on the wait.

.. list-table::
   :header-rows: 1

   * - Wait
     - Kept as
     - Queue
   * - below 256 cycles
     - 12 bits of the time base in the window entry, with the ``started`` flag, which is set one cycle ahead when the start equals ``now + 1``
     - stays resident
   * - 256 to 2047 cycles
     - the same, marked far
     - resident, but a refill evicts it when no entry is free
   * - 2048 cycles or more
     - an 11-bit start code in the head bank record
     - leaves the window at once and is brought back by the sweep

An evicted queue keeps its start in its head bank record as a start code too.
A start code is a two-bit scale and a nine-bit count of ticks of 32, 256, 2048 or 32768 cycles, the scale being the smallest of which 255 ticks exceed the wait, and the count is rounded up.
It is due once the time base, counted in the same ticks, is not before it, as a nine-bit modulo difference.
The head bank sweep reads one word a cycle whenever the bank's read port is free, and at least one word every 32 cycles, so it visits every record within 4096 cycles.
It marks every granted record whose start is due as started, and reinserts the queue, evicting a victim when the queue's window has no free entry (section Grant path).
The nine-bit difference reads a due record as due for 256 ticks, at least 8192 cycles, which is longer than a sweep.
A queue therefore never starts before its start time, and a parked one can start up to one tick and one sweep late.

The code holds waits up to 8,355,839 cycles (255 ticks of 32768 cycles, about 9.3 ms).
A longer wait is clamped to that figure, so its chunk would start early.
Engines with chunks of at most 64 packets never grant a longer wait: 256 sources with one 64-packet chunk each at the largest ``packet_time`` lead by 4,193,280 cycles.

Memories
--------

The macros are typical-only models.
Their access time is 218 ps and their setup time 50 ps, and sign-off derates them by 10%, so a read has 240 ps of access before any wire.
Every macro figure in the documents rests on these models and is an estimate.
No macro is read and written at one address in one cycle, since the models do not define it.
A read-modify-write takes two cycles, with a forwarding path for each pair of operations that can meet on one word.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
     - Accesses at the rated load
   * - desc0 to desc3
     - ``fakeram_256x64``
     - 1024 descriptor slots, bank ``slot[9:8]``
     - one enqueue write a cycle, about one head read per message start or insert, and a progress write per park or eviction, on four single ports with pending-write entries and read priority (about two accesses per message)
   * - tail bank
     - ``fakeregfile_128x64``
     - tail pointer and next message sequence of each destination, two destinations a word
     - one read and one masked write a cycle
   * - head bank
     - ``fakeregfile_128x64``
     - dispatch record of each destination, two destinations a word
     - reads for grant inserts and refills, at most one a cycle on average with ``nmin`` of 4 or more, and masked writes for parks, evictions and completions, merged by word in a write queue with read bypass
   * - rt0, rt1
     - ``fakeram_256x64``
     - the decision of each speculative packet, 32 slots of 16
     - one write per speculative packet and one read per replay, both transmit decisions, so at most one access a cycle over the pair
   * - seq bank
     - ``fakeregfile_128x64``
     - grant sequence of each source, two sources a word
     - one read and one masked write per reservation

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uses
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - everything but the pass-through bus
   * - ``rx_clk``
     - 1.280 ns (781.25 MHz), asynchronous to ``core_clk``
     - the pass-through flops and the rx reset register
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns, rising at 0, 2, 4 and 6 ns
     - shift groups 0 to 3 in the test modes

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``rx_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
   * - ``capture``
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, slow capture for stuck-at tests

Each core clock group and the rx domain have a ``clock_mux`` at their root that selects the group's scan clock while ``test_mode`` is high.
The rx root selects ``scan_clk3``.
Clock gates are ``clock_gate`` wrappers around the kit's integrated clock gate, with the test enable driven by ``scan_en``.
No signal crosses between ``core_clk`` and ``rx_clk``.

Resets
------

Both resets are synchronous and active low, because the kit's scan flop has no asynchronous reset.
Each is sampled in a port register of its own domain and spread through ``reset_pipeline`` flops, so no net fans out to a whole domain in one cycle.
The core reset has one copy for each of seven unit groups, and a reset sampled at edge E reaches the units at edge E + 2.
The rx reset has eight copies, each for a 72-bit slice of the bus, and a reset sampled at edge E loads zeros into both stages at edge E + 2.
Synthesis keeps the copies apart, since they are equal registers.

A core reset alone clears the engine and the control link and leaves the pass-through bus running.
While it is asserted, and until the initialisation after it ends, ``desc_ready``, ``tx_valid``, ``ctl_out_valid`` and ``ctl_in_credit`` are low.
The initialisation clears the free, written, active and pending maps, the speculation slots and the lead counters, and sweeps the tail, head and sequence banks so that every list is empty and every grant sequence is zero.
The tail sweep makes slot ``{d[1:0], 2'b00, d[7:2]}`` the dummy tail of destination ``d``, and the free map starts with those 256 slots allocated and the other 768 free.
The sweeps write one word a cycle in each bank in parallel and take 128 cycles, so ``desc_ready`` rises about 130 cycles after ``core_rst_n`` is sampled high, within the 200 cycles that the interface allows.
The configuration registers return to their reset values, every destination's next chunk number and every slot generation to zero, and the output credit counters to zero.
The router's end of the control link is reset with ``core_rst_n`` (see the Karaj-CCE integration notes, section Control link).
The lifetime window then runs for 4096 cycles.

A pass-through reset alone loads zeros into both pass-through stages for as long as it is sampled low, so the bus shows zeros from two edges after the first low sample.
The core keeps running.

In the test modes the reset flops are ordinary scan flops, and the reset ports are held high by the tester.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a 2:1 rectangle, longer east-west, sized for 52% utilization (cells and macros over the core) at the first placement of the scanned netlist of the frozen RTL.
The floorplan script reads the synthesized netlist and the LEF sizes.
It counts every flop at the area of its scan twin, because scan flops are swapped in after the floorplan, and every macro at its outline.
Macro halos, the bus bands and the channel get no allowance in that sum.
They are fitted inside the core, and the script stops if the channel between the macro rows is narrower than 16 um.

The outline was frozen with the RTL, from the synthesized netlist of route_6 (commit e9e0f2f, frozen RTL) at 51.9%.
It is the largest 2:1 die within the locked goal of 36,742 um2, with a core of 267.84 x 133.92 um and a margin of 1.08 um on every side.
The floorplan script takes this outline for every netlist, and the floorplan check holds the utilization that results to within 1% of 52%.
The netlist of route_19 (the RTL of commit fdabf8b) starts it at 59.7%, 7.7 points over the target and outside the check's 1%, because the locked die goal leaves no larger die.
The miss is an open item of the floorplan check.

.. list-table:: Outline of the frozen netlist
   :header-rows: 1

   * - Item
     - Figure
   * - ``fakeram_256x64`` outline
     - 16.72 x 42.00 um = 702.24 um2, six instances, 4,213.44 um2
   * - ``fakeregfile_128x64`` outline
     - 8.36 x 33.60 um = 280.90 um2, three instances, 842.69 um2
   * - macros
     - 5,056.13 um2
   * - standard cells as synthesized
     - 87,930 cells, 12,273.0 um2
   * - scan twins of the 17,820 flops
     - 0.0729 um2 more each, 1,299.1 um2
   * - standard cells as scanned
     - 13,572.1 um2
   * - cells and macros
     - 13,572.1 + 5,056.1 = 18,628.2 um2
   * - core at 52%
     - 18,628.2 / 0.52 = 35,823.5 um2
   * - core height, 2:1
     - sqrt(35,823.5 / 2) = 133.83 um, rounded to 248 x 0.54 = 133.92 um
   * - core
     - 267.84 x 133.92 um = 35,869.1 um2 at (1.08, 1.08), utilization 18,628.2 / 35,869.1 = 51.9%
   * - die
     - 270.00 x 136.08 um = 36,741.6 um2
   * - macro halos of 2.16 um, not in the utilization
     - 2,233.8 um2

The first estimate of 50,000 cells at 0.142 um2 (7,100 um2) gave a core of 216.0 x 108.0 um.

Macros
~~~~~~

The macros stand in two rows, along the north and south sides against the bus bands, as north-south pairs by unit, in R0 or MY so that their pin edge faces the unit's logic.
From west to east the columns are the seq bank, the retransmit pair, the tail and head banks, and the two descriptor pairs.
The free width between columns is shared out in proportion to the logic that sits west of each column, so the class windows, the largest logic, sit between the queue-state pair and the descriptor pairs.
Every macro has a halo of 2.16 um, and macro positions are rounded to 0.432 um across and 2.16 um up, which keeps their M4 pins on the routing tracks.

The rows leave a channel between them for the west-east flow on M2 to M6.
Its height is what the outline leaves, so it follows the cell area.

.. list-table:: North-south stack
   :header-rows: 1

   * - Item
     - Height
   * - north bus band
     - 4.32 um
   * - halo, north macro row
     - 2.16 + 42.00 um
   * - channel
     - the rest
   * - south macro row, halo
     - 42.00 + 2.16 um
   * - south bus band
     - 4.32 um

.. list-table:: Channel against the cell area of the scanned netlist
   :header-rows: 1

   * - Cells
     - Core
     - Channel
   * - 7100 um2 (the first estimate)
     - 216.0 x 108.0 um
     - 11.0 um
   * - 8000 um2
     - 223.6 x 111.8 um
     - 14.8 um
   * - 8500 um2
     - 227.9 x 113.9 um
     - 17.0 um
   * - 13572 um2 (frozen netlist, route_6)
     - 267.84 x 133.92 um
     - 36.96 um

The plan asks for a channel of at least 16 um, which the 52% rule gives once the scanned cells reach about 8300 um2.
Scan flops are 25% larger than plain flops (``SDFHx1`` at 0.3645 um2 against ``DFFHQNx1`` at 0.2916 um2), so the scanned netlist is larger than the synthesized one.
If the scanned cells stay below that figure, the channel is the first margin to give, and the floorplan script stops rather than build a narrower one.

Pass-through bus
~~~~~~~~~~~~~~~~

The 576 bus pins are on M5 over the middle two thirds of the north and south edges, bit ``i`` at the same x on both edges.
The pitch is the whole number of M5 tracks (0.048 um) that fits, six at the frozen core width of 267.84 um, so the pitch is 0.288 um and the bits span 165.6 um, from x = 52.188 to 217.788 um.
Stage-one flops sit in the north band and stage-two flops in the south band, each held there by a placement region a little wider than the pin span.
A band holds one scan flop, one reset gate and one buffer a bit, 302 um2, which at half density rounds up to 4.32 um (16 rows).
The run between the bands is about 100 um long and goes straight north-south over the macros on M7, instead of a corridor through the logic.
At the pitch of 0.288 um it takes one M7 track in 4.5 over the span (M7 pitch 0.064 um), 22% of the tracks, so the logic's long nets keep the rest.

Pins
~~~~

The control link pins are a column centred on the west edge, and the descriptor, core clock, core reset, scan clock, ``test_mode`` and transmit pins a column centred on the east edge, both on M4 at every second track.
``scan_en`` is on the west edge below the control link.
The scan inputs and outputs are moved at stitching to the side edge nearest to the first or last flop of their chain.
``rx_clk`` and ``rx_rst_n`` are on the north edge beside the bus.
Macro, pin and region coordinates come from the floorplan script, which reads the netlist's counts and the LEF sizes, and its output is regenerated on every build.

Budgets
~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
Port budgets count from the mean clock arrival at the registers, so every port has a register next to its pin and nothing else on its path.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Period
     - External delay
     - Setup uncertainty
     - Left inside the block
   * - control link, west
     - 1111 ps
     - 555 ps
     - 33 ps
     - 523 ps
   * - descriptors, transmit decisions and core reset, east
     - 1111 ps
     - 445 ps
     - 33 ps
     - 633 ps
   * - pass-through bus and rx reset, north and south
     - 1280 ps
     - 575 ps
     - 38 ps
     - 667 ps
   * - test ports in ``shift`` and ``capture``
     - 10000 ps
     - 3000 ps
     - 33 ps
     - 6967 ps

.. list-table:: Internal budgets at SS, 0.63 V, 100 C (estimates)
   :header-rows: 1

   * - Path
     - Derivation
     - Left for cells and wire
   * - flop to flop on ``core_clk``
     - 1111 ps less 33 ps uncertainty, about 70 ps clock to output and 20 ps setup, less 5% OCV on about 1 ns
     - about 950 ps
   * - macro read to flop
     - 1111 ps less 33 ps, 240 ps derated access and 20 ps setup, less 5% OCV
     - about 780 ps, of which the plan uses 600 ps and keeps 180 ps of margin
   * - flop to macro input
     - 1111 ps less 33 ps, 70 ps clock to output and 55 ps derated macro setup, less 5% OCV
     - about 900 ps
   * - pass-through stage to stage on ``rx_clk``
     - 1280 ps less 38 ps, 70 ps and 20 ps, less 5% OCV
     - about 1090 ps for a run of about 100 um on M7

The window loop is the core path that sets ``WINDOW_DEPTH``.
At 16 entries it is estimated at about 18 gate levels (round-robin mask and priority pick of six levels, a 16-to-1 AND-OR select of the winner of three, a seven-bit decrement of four, the retire test and the write enable fan-out of five), about 750 ps with its wire at the slow corner.
24 entries add about one level.
Trial synthesis confirms the figure before the outline is frozen.

Clock structure
~~~~~~~~~~~~~~~

The core clock enters at the east edge and drives the four shift groups' ``clock_mux`` selects, which stand beside its port buffer; each select takes the group's scan clock while ``test_mode`` is high.
The rx clock enters beside the bus pins and drives the two bands from its own mux.
The wires from the port buffers to the five selects carry no tree cells: each group's tree starts at its select, and the tree builder balances the four groups of the core clock behind their selects.
The scan stitch buffers ``core_clk`` and the scan clocks at their pins; ``rx_clk``, whose select stands by the others far from its pin, gets its port buffer at the pin after the post-route repair (section Post-route repair).
A path between two groups thus parts at the selects, and carries the timing derates of the two trees behind them, not of the whole clock network; a tree balanced in front of the selects put a different chain of buffers before each select and cost the paths between groups 70 to 90 ps of skew (run record route_18).
Both clocks are balanced only within their own domain, since no path crosses between them.

After the tree and after routing, setup is repaired in the functional view, with ``test_mode``, ``scan_en`` and the four scan clocks held at 0 as the functional constraints hold them, and hold is repaired in every mode's view.
With those ports free, the timer takes each clock select's delay over every state of its other inputs, so the paths between groups would carry skew that no single mode has.

The tree builder leaves the nine SRAM clock pins out and balances the registers alone.
Each SRAM clock pin then gets a leaf buffer of its own, a copy of the buffer that drives the nearest register on the same clock, fed from that buffer's input net and placed beside the register.
The SRAM is then clocked with the registers around it.
An SRAM clock pin loads 25 fF, as much as about 40 register clock pins, and hung directly on a register leaf net it slowed that net's edge to 55.2 ps at the typical corner on route_8, against the 60 ps limit (29.6 ps on route_9 with the leaf buffers).

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after the first global placement.
The kit's scan flop has only an inverted output, so chains invert.
A flop's shift group is the scan clock that its clock root selects in the test modes.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock root
     - Units
     - Flops (first netlist)
   * - 0
     - ``scan_clk0``
     - descriptor store and intake, retransmit tracker
     - 5245
   * - 1
     - ``scan_clk1``
     - grant issuer, class windows 0 and 1
     - 5059
   * - 2
     - ``scan_clk2``
     - control receiver and transmitter, configuration, time base, core reset, class windows 2 and 3, transmit arbiter, reservation unit
     - 5180
   * - 3
     - ``scan_clk3``
     - queue state, and every ``rx_clk`` flop on the rx chains
     - 2637 and 1161

The top has one clock root for each group, and each unit takes its group's root, so the dispatch core takes its clocks by unit.

There are 16 chains, four whose first flop is in each group.
The 14 core-clock chains are cut from one order of all core flops, group 0 first and group 3 last, with each group taken along a space-filling curve over the die and every second group in reverse.
They are within 10% of each other in length, so a chain can run from one group into the next.
The two rx chains hold only ``rx_clk`` flops, the north band on chain 14 and the south band on chain 15, with the nine rx reset flops shared between them, four and five, 580 and 581 flops, and every chain stays in one functional clock domain.
The netlist of route_19 has 19,802 core flops and 1,161 rx flops, which gives core chains of 1,414 and 1,415 flops and rx chains of 580 and 581.

Every step of a chain from one group into another gets a lockup latch (``DLLx1_ASAP7_75t_R`` as stitched; timing repair may resize it, and on route_19 three of the four are a ``DLLx2_ASAP7_75t_R`` and two ``DLLx1_ASAP7_75t_L``) clocked by the launching group's clock and open while that clock is low.
With edges 2 ns apart and a 5 ns high phase, the latch holds the old bit past a capturing edge that comes later in the cycle, and is open at one that comes earlier.

.. list-table:: Lockup latch on a step from group a to group b
   :header-rows: 1

   * - Step
     - Capture edge after the launch
     - Latch at the capture edge
     - Result
   * - a to b, b later by 2 or 4 ns
     - 2 or 4 ns
     - closed, holding the old bit
     - correct
   * - a to b, b earlier by 2 or 4 ns
     - 8 or 6 ns
     - open since 5 ns
     - correct
   * - 0 to 3
     - 6 ns
     - open since 5 ns, passing the new bit
     - a bit is lost
   * - 3 to 0
     - 4 ns
     - closed, holding the bit of the cycle before
     - a bit is doubled

A chain therefore never steps between groups 0 and 3.
The chain order puts groups 1 and 2 between them, so no such step arises, and the chain check rejects one.
Lockup latches are listed as allowed latches in the sign-off configuration.
Shift hold at the fast corner is the main test risk, worst on the short links at group boundaries and along the bus bands.

Power and IR drop
-----------------

The static drop is limited to 3% of each rail at 1.25 times the larger of the functional peak power and the shift power.
Functional peak power comes from the bench's sustained workload, and shift power from the scan shift simulation with random fill, in which about half the flops toggle each cycle.
At the functional workload's own power the limit is 3% / 1.25 = 2.4%, which is the figure the sign-off configuration checks.
If shift power turns out larger, the limit at functional power falls in proportion and is checked at the shift workload too.
The block is flat, so it takes the whole limit.

The macros are counted at 3.5 mW for each ``fakeram_256x64`` and 3.0 mW for each ``fakeregfile_128x64`` on top of their Liberty power, so that on the workload the nine draw about 60 mW of the block's 92.7 mW (route_7), each register file about 8 mW and each RAM about 6 mW through its M4 pins.

The bumps stand on one array of 50 um pitch over the block, VDD and VSS alternating in both directions, so that the four nearest neighbours of a bump carry the other rail.
The array is centred on the die: six columns by three rows from (10.00, 18.04) um, nine bumps a rail, with VDD at the south-west site.

.. list-table:: Bump sites (x in columns, y in rows, um)
   :header-rows: 1

   * - y \\ x
     - 10
     - 60
     - 110
     - 160
     - 210
     - 260
   * - 118.04
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 68.04
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 18.04
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The grid uses M1 and M2 followpins, M5 and M6 straps every 5.4 um over the cells, M7 straps every 10.8 um a rail, and M8 and M9 filled with 2 um straps of both rails, 50/8 um apart a rail, which leaves the 1 um that straps of this width need between the rails.
VDD straps stand a quarter of their pitch past each site and VSS straps a quarter before it, so every 16 um pad covers two whole straps of each rail in each layer and joins the two of its own rail.
Over the macros, whose supply pins are M4 stripes, M5 straps stand every 1.35 um and M6 and M7 straps every 2.7 um, with vias from M7 to M8: most of the drop was spent in the macros' M5 straps before (the design review, section Power grid review).
Sign-off feeds each pad's two M9 straps of its rail at a point every 2 um along the pad, 144 points a rail, and gives M7 to M9 0.4 ohm a square, so the M8 and M9 straps spread the current between the bumps.
The worst drop on route_7 was 1.66% on VSS at the seq bank in the north-west corner, whose nearest VSS bump is 41.6 um away, and 1.17% on VDD at the head bank (sign-off, ``--only power,ir``). On route_13 it is 1.65% on VSS at the seq bank and 1.36% on VDD at a clock leaf buffer near the north edge, at 92.21 mW (signoff_13).

Post-route repair
-----------------

After detailed routing and fill, the layout flow extracts the routed wires with the kit's extraction rules and times the design on them at the slow and fast corners, under the layout constraints.
It judges and repairs setup in the functional view and hold in every mode's view (section Clock structure).
Where an endpoint misses one of the margins below, or a pin comes nearer its slew or load limit than its margin, the stage repairs the routed database.
Only new and resized cells are placed, while every other cell is held in place (``LOCKED``) during legalization.
The nets of changed cells lose their wires and are routed again, by an incremental global route and detailed routing, and fill is then placed again.
A database with nothing to fix is passed on unchanged, and the final database, DEF and GDS are always made from this stage's database.
A repair reads the parasitics of the wires before it, so while endpoints stay under the margins the stage runs again on the database that the round before repaired and routed, up to four rounds, and hands on the last.
The stage then puts a buffer at the pin of any clock port whose net has no buffer as its only load (``rx_clk``), places it with every other cell held in place, and routes the port's net and the new net again (``5_4_ports.rpt`` gives the worst slacks before and after, setup in the functional view).
Its report (``5_4_eco.rpt`` among the layout reports) gives, for each round, the worst slack and total negative slack before and after at both corners, the cells added, resized and moved, the nets routed anew and the router's violations.

The margins were derived on route_8, by comparing endpoint by endpoint the slack that this stage reads with sign-off's slack, taken as the worst of the three modes.

.. list-table:: Margins of the post-route repair
   :header-rows: 1

   * - Check
     - Margin
     - Derivation
   * - setup
     - 2 ps
     - At SS, every endpoint within 100 ps of failing at sign-off reads 10 to 37 ps less slack in the flow (worst +32.6 against +49.8 ps, measured on route_8 with every mode's paths in one view), so setup met in the flow is met at sign-off. The repair stops at its aim, which is 2 ps over zero, because aimed at zero it left an endpoint at -0.0 ps through successive rounds.
   * - hold
     - 11 ps
     - At FF, endpoints within 25 ps of failing at sign-off read up to 4.4 ps more slack in the flow (worst +13.2 against +10.8 ps). Flat timing at a top level reads hold inside an ASAP7 block 4 to 6 ps worse than the block alone, so the margin is 4.4 + 6 ps, rounded up.
   * - slew
     - 0%
     - Sign-off's worst pin at SS (``output1940/Y``) reads 257.5 ps in the flow against 243.4 ps at sign-off, of a 320 ps limit.
   * - capacitance
     - 0%
     - Sign-off's worst pin (``_099943_/Y``) reads 11.20 fF in the flow against 10.53 fF at sign-off, of 23.04 fF.

Protocol model checking
-----------------------

The message protocol and the dispatch pipeline are model-checked in Murphi, as the document Model checking describes with its configurations, properties and limits.
The pipeline rules that the models needed are stated in the sections above: the written test in the cycle of the active flag write, forwarding on the word address in the tail bank, the merge of a grant into an operation in flight, the claim order of free entries, the victim rules of inserts and refills, a replay set fixed only once every speculative decision of the slot is written, and an ack or nack dropped in the cycle its slot is freed.

Four of the decisions changed the protocol, and the interface now states them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Failing case without it
     - How the engine meets it
   * - the receiving node accepts a speculative packet only at the next place of its source's stream, which every decision carries as message sequence and packet index
     - a chunk's first speculative packet overtakes the plain packets of the chunk before it and is delivered first
     - the section Message sequence
   * - a chunk whose grant has not arrived 8192 cycles after its reserve flit was sent sends it again with the same chunk number, and a second grant for it is dropped
     - the remote node's core reset discards the reserve flit, and the chunk waits for ever
     - the section Reservation timeout
   * - a freed slot is not taken again for 512 cycles
     - after eight uses of a slot, a late ack of its first use matches the current chunk and suppresses a needed replay
     - a rest counter for each slot in the tracker
   * - ``ttw`` is at most 2047 cycles
     - a nack for a speculative packet sent before a reset arrives after the lifetime window and matches a new chunk
     - the 11-bit ``ttw`` register

Message sequence
~~~~~~~~~~~~~~~~

The intake numbers the messages of each destination modulo 256, from 0 after initialisation, and keeps the next number beside the destination's tail pointer in the tail bank (bits 17:10 and 49:42 of a word).
It writes the number above the 20-bit handle in the descriptor word, so bits 63:36 of the word hold the sequence (63:56) and the handle (55:36).
Every later path carries the two together as one 28-bit field, and a decision shows them in its bits 27:0.

Reservation timeout
~~~~~~~~~~~~~~~~~~~

A chunk is timed from the tick of 64 cycles of the reserve time in which its reserve flit is queued, a nine-bit value that its window entry keeps in its start field, which a chunk waiting for its grant does not use otherwise.
The reserve time is a 15-bit counter that advances in every cycle in which no reserve flit waits for channel 0.
A flit waits in the reservation unit's queue of two only while that counter stands still, apart from the cycles in which the flit ahead of it leaves, so a chunk's tick is at most three reserve time cycles before its flit's departure, however long channel 0 credits held the flit back.
A chunk is due 130 ticks after its tick, more than 8192 cycles after the departure, and the repeat can be later by the cycles in which reserve flits wait for channel 0 and by up to a sweep.
A waiting head bank record has no start, so its start-code field holds the chunk's class and the tick of its entry when the chunk parks or is evicted.
The sweep, which visits every record within 4096 cycles, finds a waiting record that is due and has the reservation unit send its reserve flit again with the same chunk number, and writes the tick of that cycle.
A chunk that stays in its window, speculating or waiting, is timed there: each window tests one entry a cycle, so every entry within 12 cycles, and marks a waiting or speculating entry whose tick is 130 ticks old due for a resend.
The entry's resend service offers the reserve flit again, with the entry's destination, class, chunk number and chunk length, to the reservation unit, which takes it in a cycle in which it starts no chunk and the sweep offers no resend; the entry keeps its picks and its place, and takes the tick of that cycle.
A queue inserted by its grant keeps its waiting record in the head bank while it is resident, because the victim's record takes the bank's write in that cycle.
A flag for each destination, set a cycle after the insert and cleared a cycle after the queue's next record write, stops the sweep from sending that queue's reserve flit again.
A grant that matches the chunk ends the wait, and any later grant for it finds no waiting chunk and is dropped.

Verification
------------

The reference model in ``model/`` implements this specification in Python, and its unit tests run with ``python3 -m pytest model/tests``.
Its trace checker (``python3 -m model.check TRACE``) reads the bench's trace lines, skips every other line, and checks every rule of the interface that a trace can show.
It stops with a message at the first violation and exits with 1, or with 2 where the trace leaves a rule undecided (a flit addressed to a node identifier that is being changed).
``--drained`` also requires every message to be sent and every reservation granted by the end of the trace.
``--reserve-first`` rejects speculative decisions that leave before their chunk's reserve flit, an order that the interface allows.

Where the trace does not show the cycle in which the engine acted, the checker accepts every outcome that the timing of this specification allows.

.. list-table::
   :header-rows: 1

   * - Rule
     - Accepted by the checker
   * - configuration write accepted in cycle ``t``
     - new value from ``t + 4``, either value in cycles ``t + 1`` to ``t + 3``
   * - wait of a grant to a reserve flit sampled at ``a`` and sent at ``g``
     - the lead counter's value, after the grants before it in its class, at some cycle from ``a + 4`` to ``g - 2``, with the grant no more than eight cycles after that cycle apart from cycles without a channel 1 credit
   * - speculation after a grant or nack accepted in cycle ``t``
     - at most five speculative decisions of the chunk after ``t + 8``, those that wait in the candidate buffer and the output buffers
   * - ack accepted in cycle ``a`` for a chunk with start time ``s``
     - not replayed if ``a + 8 <= s``, replayed if ``a`` is at or after the chunk's first decision after its start, either in between
   * - a slot taken by another chunk
     - once the holder's start has passed and its unacknowledged packets have been replayed, even while its plain packets still leave, and not before 512 cycles after the holder's last replay (or its start, without a replay)
   * - a reserve flit sent again
     - the same class, size and chunk number, at least 8192 cycles after the chunk's previous reserve flit, while it has no grant
   * - transfers at the reset edge and the two edges after it
     - inputs discarded, outputs checked against the state before the reset

The bench checks what the trace does not show, such as the six-cycle grant bound, the ten-cycle first decision, the class priority and that a reserve flit is sent again once its timeout has passed, with its own assertions.

The four-state reset check (``make xcheck`` on the layout's netlist, ``make xcheck-rtl`` on the RTL) starts from unknown flops and memories, applies both resets together and runs 6,000 core cycles, past the 4096-cycle lifetime window.
Once initialisation ends, its bench writes every configuration register by configure flits, with ``nmin`` and ``nmax`` at 8 and ``ttw`` at 300.
Messages of one to seven packets are therefore sent plain inside the window, and longer ones, offered from 300 cycles before its end, are reserved after it.
The bench also acts as the router and the other nodes.
It keeps both credit loops, sends reserve flits from other nodes, grants every reserve flit that the engine sends, acks or nacks its speculative packets or leaves some unanswered, and sends stray flits (to another node, of an unlisted type, or from a random node).
The check fails when ``ctl_in_credit``, ``ctl_out_valid``, ``desc_ready`` or ``tx_valid`` is unknown in any cycle after reset, or ``tx_data`` or ``ctl_out_flit`` while its valid is high.
It also fails when the run takes no transmit decision, sends no control flit, or has no speculative decision, replay, reserve flit or grant flit.
On the RTL an if on an unknown takes its else branch and can hide the unknown, so the check is judged on the netlist.
CI runs it on the RTL as well, where a flop left unreset is still seen once its unknown reaches a control output: with the descriptor store's entry flags unreset, ``desc_ready`` is unknown from core cycle 195 after reset, and the check's rejection of that RTL runs in CI too.
The bench's runs start every flop at zero, and a lost reset whose stale value the initialisation after a core reset washes out is seen only from an unknown start, here or in the netlist run.
