Karaj-CCE interface
===================

Karaj-CCE is seen from outside through four interfaces on the core clock, the pass-through bus on the receive bus clock, and the test ports.
Every output is driven by a register and every input is taken into a register at the pin.
Field positions are also given as constants in ``rtl/karaj_pkg.sv``, which this document and the RTL share.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, synchronous, active low
   * - ``ctl_in_valid``
     - in
     - 1
     - ``core_clk``
     - a control flit is on ``ctl_in_flit``
   * - ``ctl_in_flit``
     - in
     - 64
     - ``core_clk``
     - incoming control flit
   * - ``ctl_in_credit``
     - out
     - 2
     - ``core_clk``
     - one pulse for each input buffer entry freed, bit ``v`` for virtual channel ``v``
   * - ``ctl_out_valid``
     - out
     - 1
     - ``core_clk``
     - a control flit is on ``ctl_out_flit``
   * - ``ctl_out_flit``
     - out
     - 64
     - ``core_clk``
     - outgoing control flit
   * - ``ctl_out_credit``
     - in
     - 2
     - ``core_clk``
     - one pulse for each router buffer entry freed, bit ``v`` for virtual channel ``v``
   * - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - a descriptor is on ``desc_data``
   * - ``desc_ready``
     - out
     - 1
     - ``core_clk``
     - the engine takes the descriptor in this cycle
   * - ``desc_data``
     - in
     - 64
     - ``core_clk``
     - message descriptor
   * - ``tx_valid``
     - out
     - 1
     - ``core_clk``
     - a transmit decision is on ``tx_data``
   * - ``tx_ready``
     - in
     - 1
     - ``core_clk``
     - the packet builder takes the decision in this cycle
   * - ``tx_data``
     - out
     - 76
     - ``core_clk``
     - transmit decision
   * - ``rx_clk``
     - in
     - 1
     -
     - receive bus clock, 781.25 MHz, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - 1
     - ``rx_clk``
     - pass-through reset, synchronous, active low
   * - ``rx_in_data``, ``rx_in_sideband``
     - in
     - 512, 64
     - ``rx_clk``
     - receive bus from the MAC
   * - ``rx_out_data``, ``rx_out_sideband``
     - out
     - 512, 64
     - ``rx_clk``
     - receive bus to the DMA engine
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - shift clocks of the four shift groups, 100 MHz
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - selects the scan clocks at every clock root
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan clocks
     - chain inputs and outputs; ``scan_out`` is low in the RTL and driven by the chains after scan insertion

A transfer on a valid/ready port happens at a rising edge at which both are high.
The n-th cycle after edge t is the one that edge t + n - 1 begins, so a value given n cycles after edge t is driven from edge t + n - 1 and sampled at edge t + n.
A valid output stays high with its data unchanged until the transfer.
``ctl_in_valid`` and ``ctl_out_valid`` have no ready: the sender holds a credit for every flit it sends.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - destination
     - destination node, which selects one of the 256 send queues
   * - 9:8
     - class
     - traffic class, 0 to 3
   * - 21:10
     - size
     - message length in packets, less one (1 to 4096 packets)
   * - 41:22
     - handle
     - the host's reference to the message, returned in every transmit decision
   * - 63:42
     - reserved
     - ignored

Transmit decision
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - handle
     - the message's handle
   * - 27:20
     - sequence
     - the message's number among the messages to its destination, modulo 256, from 0 after initialisation
   * - 35:28
     - destination
     - the message's destination
   * - 37:36
     - class
     - the message's class
   * - 49:38
     - index
     - packet number within the message, from 0
   * - 50
     - last
     - the packet is the last of its message
   * - 51
     - speculative
     - send on the speculative channel with a queuing-time limit
   * - 52
     - replay
     - a resend, at the start time, of a speculative packet that was not acknowledged
   * - 64:53
     - tag
     - speculation slot (64:60), offset in the slot (59:56) and generation (55:53); zero unless speculative or replay
   * - 75:65
     - time-to-wait
     - queuing-time limit in core cycles; the configured value when speculative, else zero

A replay decision has the speculative bit clear, since it is sent on the normal channel at the start time.

Control flits
-------------

Every flit has the same header.
The type selects the virtual channel: types below 8 travel on channel 0 and types 8 and above on channel 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type
   * - 59:52
     - destination node
   * - 51:44
     - source node
   * - 43:0
     - payload, by type as below; bits not named are zero when sent and ignored when received

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Channel
     - Payload
   * - 1
     - reserve
     - 0
     - class (43:42), packet count less one (41:30), chunk number (29:28)
   * - 2
     - configure
     - 0
     - register (35:32), value (31:0)
   * - 8
     - grant
     - 1
     - class (43:42), chunk number (41:40), grant sequence (39:32), wait in core cycles (31:0)
   * - 9
     - ack
     - 1
     - tag (11:0)
   * - 10
     - nack
     - 1
     - tag (11:0)

A received flit whose destination is not the configured node identifier, or whose type is not listed, is dropped, and its credit is returned.
The tag of an ack or nack has the layout of the transmit decision's tag: slot (11:7), offset (6:3) and generation (2:0).
The engine sends only reserve and grant flits.

Credits
-------

Each direction has two virtual channels with eight buffer entries each.
After initialisation the engine returns eight credits on each bit of ``ctl_in_credit``, and from then on one for every flit that leaves its input buffer.
The engine's counters for the router's buffers start at zero after a core reset, and count the pulses on ``ctl_out_credit``.
The router's end of both credit loops is reset with ``core_rst_n``, so that neither end holds a credit across a core reset.
Channel 1 is always drained, because a response needs no output credit to be handled.
A reservation is taken from channel 0 only when the engine holds room to send its grant.
The transmitter sends channel 1 first.

Configuration registers
-----------------------

Registers are written by configure flits, one register a flit, and cannot be read back.
A value beyond a register's width is truncated, and a write to an address not listed is dropped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Width
     - Reset
     - Meaning
   * - 0
     - ``nmin``
     - 12
     - 4
     - a message shorter than ``nmin`` packets is sent without a reservation
   * - 1
     - ``nmax``
     - 7
     - 16
     - largest chunk in packets, 1 to 64; 0 reads as 64
   * - 2
     - ``ttw``
     - 11
     - 1024
     - time-to-wait carried by speculative packets, in core cycles
   * - 3
     - ``packet_time``
     - 12
     - 0x4D0 (77.0)
     - time per granted packet with the control overhead, in sixteenths of a core cycle
   * - 4
     - ``node_id``
     - 8
     - 0
     - this node's identifier, sent as the source of every flit
   * - 5
     - ``class_policy``
     - 4
     - 0
     - bit ``c`` set gives class ``c`` priority over the classes whose bit is clear
   * - 6
     - ``spec_enable``
     - 1
     - 1
     - speculative decisions are chosen only while set

A value of ``nmax`` above 64 also reads as 64.
A written value applies to every chunk and message started, and every reservation granted, from the fourth cycle after the flit is accepted.
Chunks already started keep their size and time-to-wait.
Clearing ``spec_enable`` stops their speculation, and speculative decisions already chosen still leave.
Setting it again before their grant may resume it.

Sending a message
-----------------

Messages leave in the order of their descriptors for each destination, and in any order between destinations.

A message of fewer than ``nmin`` packets is sent at once, every packet a non-speculative decision, with no reservation.
The test is made on the message's size when the message or any of its chunks starts, and when the message is taken back into a window, so raising ``nmin`` in mid-message sends the rest of a reserved message without a reservation, and after ``nmin`` is lowered the rest of a plain message may go either way.

A longer message is sent in chunks of ``nmax`` packets, the last one shorter.
Each chunk starts with one reserve flit to the destination, with the chunk's class and size and a chunk number that counts chunks to that destination modulo 4.
Only reserved chunks are counted, from 0 after initialisation.
While ``spec_enable`` is set and a speculation slot is free, the chunk also takes a slot and sends speculative decisions, in packet order, each with the slot, its offset in the chunk and the slot's generation as tag.
Speculation stops at the first of: the grant arrives, a nack for the chunk arrives, the chunk or the slot's 16 tags are used up, the chunk's queue is evicted from its window.
A grant or nack stops it at most eight cycles after the flit is accepted.
Speculative decisions of the chunk chosen before then wait in the engine's output buffers while ``tx_ready`` is low, and still leave after it, at most five of them with the one on the port.
The reserve flit and the speculative decisions leave on different ports, in any order.

A grant with wait ``w`` accepted at edge ``t`` sets the chunk's start time to ``t + 2 + w``, counting from the edge at which the receiver hands it on.
No non-speculative or replay decision of the chunk leaves before the start time.
A grant whose wait is 2048 cycles or more parks its queue, and the background sweep of the queue records puts it back once its start has passed, so it becomes selectable up to one sweep period after its start.
A parked queue keeps its start rounded up to a tick of 32, 256, 2048 or 32768 cycles, the coarser ticks from waits of 8,160, 65,280 and 522,240 cycles, over a range of 8,355,839 cycles, and a longer wait starts the chunk at that bound, early.
A reserving node of this design never grants more than 4,193,280 cycles (64 packets from each of 256 sources at the largest packet time), so this arises only with other reserving nodes.
From the start time the engine first replays every speculative packet of the chunk that has no ack, in offset order, with its original tag and the replay bit set, and then sends the rest of the chunk non-speculatively.
The chunk is then done. Its slot is freed with a new generation when the last replay leaves.
A destination has at most one chunk in flight: the next chunk or message to it starts only after the previous chunk is done.

With ``tx_ready`` high and no other work, the first decision after a grant with wait 0 appears on ``tx_data`` no later than ten cycles after the grant flit is accepted.
The grant makes the chunk selectable within six cycles of entering the input buffer, which it does at the edge after it is accepted.

A packet's place in its source's stream to one destination is its message sequence and packet index.
The network keeps the order of non-speculative packets, and of the control flits of one virtual channel, between two nodes, and may drop speculative packets.
The receiving node accepts a speculative packet only at the next place of its source's stream, nacks one at any other place, and acks and discards a duplicate.
A replay of a speculative packet that had arrived is a duplicate.
The speculative packets of a chunk can therefore overtake neither an earlier message nor each other.

Every response (grant, ack or nack) arrives, or is lost, within 2048 cycles beyond the time-to-wait of the packet or reserve flit that it answers, counted from that one's sending, and ``ttw`` is at most 2047, so every packet and response leaves the network within 4096 cycles.
A freed speculation slot is not taken again for 512 cycles, so its 3-bit generation cannot come round while a response to its earlier use is in flight.

A chunk that has had no grant 8192 cycles after its reserve flit was sent sends the reserve flit again, with the same chunk number, because the reserving node may have lost it in a core reset.
The 8192 cycles count only cycles in which no reserve flit waits for a channel 0 credit, so the repeat can come later by those cycles and by up to 4,300 more (a sweep and the tick of 64 cycles).
A second grant for the chunk is then dropped as stale.
A reserving node grants every reserve flit it takes, a repeated one too.

Responses
---------

A grant is matched on its source node, which is the destination of the chunk, and on the chunk number.
One that matches no chunk waiting for its grant is dropped.
An ack or nack is matched on its source node and tag: the slot must be held by a chunk to that destination, and the generation must be the slot's.
One that matches no such slot, or arrives after the replay has begun, is dropped.
A nack marks the packet for replay and stops speculation for the chunk.

Granting reservations
---------------------

The engine keeps one lead counter a class, in sixteenths of a cycle.
A reserve flit from node ``s`` of class ``c`` for ``n`` packets is answered with a grant to ``s`` that carries the class, the chunk number, the grant sequence and the wait ``ceil(lead[c] / 16)``.
The counter then grows by ``n`` times ``packet_time``.
Every counter falls by 16 each cycle and stops at zero.
The wait is taken two cycles after the reservation leaves the input buffer, and the grant flit follows in at most eight cycles when a channel 1 credit is held.
With an empty buffer and a channel 1 credit held, a reserve flit accepted at an edge is answered by a grant flit driven from the fifth edge after it.
A lead counter saturates at 2^36 - 1 sixteenths, and the wait at 2^32 - 1 cycles.
The grant sequence counts the grants sent to each source node since initialisation, modulo 256, from 0.

Reservations are granted in the order they were received.
Two reservations of one class from different sources are never given overlapping times: the second one's start is at least the first one's start plus its granted time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a descriptor arrives for a destination whose last message is finishing in the same cycle
     - the new message is sent after the old one; it is never lost or sent twice
   * - descriptors for destinations ``2k`` and ``2k+1`` in consecutive cycles
     - both are queued in order; the two share one word of queue state
   * - a grant for a destination whose queue is being parked, refilled or evicted
     - the grant is applied once, and the chunk becomes selectable within six cycles
   * - two grants for one class in consecutive cycles
     - both chunks become selectable; neither is lost
   * - a window full of granted queues whose start is far off, and a message to another destination that can be sent at once
     - the new message is sent without waiting for those starts
   * - reserve flits from nodes ``2k`` and ``2k+1`` in consecutive cycles
     - each gets its own grant sequence, and both are counted
   * - an ack that arrives after the replay began
     - dropped; the packet has already been resent
   * - a nack that arrives after the grant, before the start time
     - the packet is replayed at the start time
   * - a configure flit in mid-traffic
     - applies as stated under Configuration registers and Sending a message
   * - a grant and an ack for one destination in consecutive cycles
     - both are applied

Resets
------

A core reset is taken from the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled low.
After the second rising edge that follows it, ``desc_ready``, ``tx_valid``, ``ctl_out_valid`` and ``ctl_in_credit`` are low, and they stay low until initialisation ends.
A descriptor or flit accepted at that edge or either of the two that follow is discarded with the rest of the state.
The reset discards every queued message, speculation slot, lead counter and configuration value.
Initialisation starts when ``core_rst_n`` has been sampled high and takes at most 200 cycles.
It ends when ``desc_ready`` rises, together with the credit return described above.

For 4096 cycles after initialisation, responses from before the reset may still be in the network.
In that time the engine takes channel 1 flits and discards them, and starts no chunk that needs a reservation.
Messages shorter than ``nmin``, and reserve and configure flits from other nodes, are handled as usual.

A core reset leaves the pass-through bus running.

A pass-through reset is taken at every rising edge of ``rx_clk`` at which ``rx_rst_n`` is sampled low.
Two edges later both pass-through stages load zeros, for as long as the reset stays sampled low.
Outside those cycles ``rx_out_data`` and ``rx_out_sideband`` equal ``rx_in_data`` and ``rx_in_sideband`` two edges earlier.
A pass-through reset leaves the core running.

Test
----

``test_mode`` high selects ``scan_clk0`` to ``scan_clk3`` at the clock roots, and ``scan_en`` high shifts the chains.
In functional use ``test_mode``, ``scan_en`` and ``scan_clk0`` to ``scan_clk3`` are low.
While ``test_mode`` is high, ``core_clk`` and ``rx_clk`` are low.
