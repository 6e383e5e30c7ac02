Karaj-CCE design review
=======================

The plan was reviewed against the requirements before design work began.
Each finding was worked through with a concrete case and fixed in the plan, and the fixes are part of the Karaj-CCE specification and interface.
A second review of the fixed plan worked five further cases through the interface rules, and its rows follow the first review's.
The last column names what covers each finding: a model-checking run, a check of the reference model's trace checker that every bench trace passes through, or a bench run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 6 24 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grants, acks and nacks were matched to a window entry or a destination alone.
     - A 4-packet message sends every packet speculatively and retires. The entry takes the next message, the first message's grant lands on it, and the second message sends 16 packets into a slot reserved for 4. A nack for the first message stops the second.
     - serious
     - A destination keeps one chunk in flight, which is done only after its grant and its replay. Grants carry the chunk number and tags carry slot, offset and generation, and stale responses are dropped.
     - * message model (a message completes speculatively before its grant)
       * bench run with grants returned after the whole chunk and a nack on the last speculative packet
       * trace checker rules on chunk numbers, tags and replay
   * - R2
     - Window entries were held across the reservation round trip.
     - 200 destinations with 4-packet messages and a 371-cycle round trip: 64 entries carry at most 256 packets per round trip, 0.69 packets a cycle at a depth of 16, so the rate depended on ``WINDOW_DEPTH``.
     - serious
     - A queue with nothing to send before its grant leaves the window. Its record goes to the head bank and its progress into its descriptor word.
     - workload run with a round trip of at least 400 cycles reaching ``tx_rate_pct`` of 100
   * - R3
     - Grant insertion raced with itself and with refill, and a grant could wait in the pending set.
     - Two grants for non-resident queues of one full class in consecutive cycles both chose entry 9 and the first was lost. A grant met a refill read in flight. A grant with a window full of earlier starts waited about 960 cycles.
     - serious
     - Victim and residency are decided at the write, against the window as written and the inserts in flight, and an entry is reserved from its read. Every grant inserts within six cycles, evicting an ungranted entry first, else the one with the latest start.
     - * pipeline model (back-to-back grants in one class, a grant meeting a refill)
       * bench assertion of the six-cycle bound with a full window
   * - R4
     - Grant start times were absolute, advanced from the old schedule and wrapped.
     - Node B sends its absolute time 1,000,400 and node A adds it to its own time 7,000. After an idle spell a second source is granted inside the first one's slot. A class idle for 2^31 cycles is granted 2.4 s ahead.
     - serious
     - One lead counter a class counts down to zero, the grant carries a wait, and the sender's start is its own time plus the wait. The ``started`` flag stays set once set.
     - * bench run with an idle gap and then two reservations of one class from two sources
       * trace checker rule that every wait follows the lead counter
   * - R5
     - Word partners in the tail bank were read and written at one address in one cycle.
     - Descriptors for destinations 6 and 7 in consecutive cycles: word 3 is written for 6 while it is read for 7, which the macro model leaves undefined.
     - serious
     - Forwarding on the word address, with the read suppressed.
     - * bench run alternating destinations ``2k`` and ``2k+1`` every cycle at full rate
       * trace checker rule on message order for each destination
   * - R6
     - The descriptor written flags were never initialised.
     - After a core reset in mid-traffic, a freed slot whose flag is still set is linked as a dummy and its stale contents are sent as a message. At power-up the flag is unknown.
     - serious
     - The written map is kept in flops and cleared by the core reset with the free map.
     - * bench run with a core reset in mid-traffic followed by traffic
       * four-state simulation after reset
   * - R7
     - The descriptor banks were over-subscribed at the rated load.
     - Single-packet messages to 256 destinations cost four bank accesses each (write, head read, link read, release), all of four single ports with random banks.
     - serious
     - The empty test and the release use the written map, which leaves about two accesses per message.
     - workload run with single-packet messages to every destination, ``desc_rate_pct`` and ``tx_rate_pct`` of 100
   * - R8
     - One credit pool for each link let two engines deadlock.
     - Engines A and B each send eight reservations to the other. Both buffers fill with reservations, and neither can send the grants that would free them.
     - serious
     - Two virtual channels for each link with their own credits, and responses drained first.
     - * message model with two engines and one-entry buffers
       * bench run with a link model that returns the engine's reservations to it
   * - R9
     - A core reset alone broke the credit counts.
     - Three flits in flight at the reset are dropped with their credits, so the router is left with none. Or the engine's counter reloads while its flits wait in the router, and it overruns the router.
     - serious
     - The core reset also resets the router's end of the link, and the engine returns its credits after initialisation, as the integration notes state.
     - * bench run with a core reset in mid-traffic, the link model reset with it, and a flit in the first cycle after
       * bench run with an rx reset alone in mid-traffic
       * trace checker credit rules
   * - R10
     - The lockup rule failed between groups 0 and 3, and steps from a later group to an earlier one had no latch.
     - A group 0 flop launches at 0 ns, its latch opens at 5 ns, and the group 3 flop samples the same bit at 6 ns, so the chain loses a bit.
     - serious
     - A latch on every step between groups, clocked by the launching group, and no step between groups 0 and 3.
     - * scan shift simulation through every chain on the final netlist
       * the chain check, seen to fail once on a step from group 0 to group 3
   * - R11
     - The retransmit banks were asked for three accesses on two single ports.
     - Speculation at full rate fills both banks with allocations and acks, and a replay then collides with acks in half its cycles.
     - serious
     - 32 speculation slots of 16 tags with their maps in flops. The banks hold only each speculative packet's decision, written once and read once at replay.
     - workload run at the onset of a hot spot with an ack every cycle, ``ctl_rate_pct`` and ``tx_rate_pct`` of 100
   * - R12
     - ``desc_ready`` admitted one descriptor too many.
     - One slot is free at edge ``t``. The transfer in cycle ``t`` takes it, ready is still high in ``t+1``, and the next descriptor has no slot.
     - serious
     - Ready is computed with one transfer of headroom.
     - bench run filling all 1024 slots with ``desc_valid`` held high, asserting that no descriptor is lost
   * - R13
     - The rx reset register had no chain.
     - Its flops are on ``rx_clk``, but only the pass-through stages were put on the rx chains.
     - minor
     - The rx chains hold every ``rx_clk`` flop, and the pass-through budget includes the reset gating.
     - chain check that each chain holds one clock domain
   * - R14
     - Outgoing control demand could exceed one flit a cycle.
     - Every incoming flit a reservation, plus the engine's own reservations, needs 1.06 output flits a cycle.
     - minor
     - The rate is measured under a stated mix. Other mixes back up by credit without loss.
     - * workload mix as stated
       * bench run with only reservations incoming, checking that nothing is lost

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 6 24 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Granted queues with far starts could fill a class window.
     - Sixteen queues of class 0 are granted with starts 100,000 cycles ahead and occupy every entry. A 2-packet message to another destination of class 0 can be sent at once, but no entry frees until the first start.
     - serious
     - A grant with a wait of 2048 cycles or more parks its queue in the head bank with a start code, and a sweep of the head bank brings it back when the start is due. A refill for a queue that can send at once, finding no free entry, evicts a granted entry whose start has not passed.
     - bench run filling a class window with far starts, then a short message to another destination of that class
   * - S2
     - A speculative packet could wait in the candidate buffer when its chunk's grant arrives.
     - A grant with wait 0 is accepted while the chunk's speculative packet at offset 5 waits behind ``tx_ready``. The replay starts at once, and the plain or replayed packets overtake offset 5, or offset 5 is left out of the replay.
     - serious
     - A grant or nack marks the chunk's speculative decisions still in the candidate buffer as urgent, so that they leave ahead of replays. The tracker counts a speculative packet when the arbiter takes it, and starts the replay only once every counted decision has been written to its retransmit bank, so the replay set holds them all and reads no stale word.
     - * bench run with a grant of wait 0 while ``tx_ready`` is held low
       * trace checker rule that no speculative decision follows the chunk's first replay or plain decision
   * - S3
     - Selective replay could deliver out of order after a speculative drop.
     - Speculative packets 0 to 4 leave and packet 1 is dropped. If packets 2 to 4 were acknowledged, only packet 1 would be replayed and it would arrive after them.
     - serious
     - The receiving node accepts a slot's packets only in offset order and nacks one after a gap, so no packet after a gap is acknowledged. The replay resends every packet without an ack in offset order, and an ack that arrives after the replay set is fixed is dropped. Model checking later found the same fault across two chunks of one destination, so the receiving rule now works on the place in the source's stream (message sequence and packet index), which every decision carries.
     - * bench run whose link model drops one speculative packet in the middle of a slot
       * trace checker replay rules
   * - S4
     - An ack from before a core reset could acknowledge a new packet.
     - A core reset in mid-traffic restarts slot generations at zero. An ack for slot 0, generation 0, from before the reset arrives after it and matches the first new chunk's packet, which is then never replayed although it was lost.
     - serious
     - For 4096 cycles after initialisation the engine discards channel 1 flits and starts no chunk that needs a reservation. Model checking showed that the window must also outlast ``ttw``, so ``ttw`` is limited to 2047 cycles, and a freed slot rests 512 cycles so that its generation cannot come round within a response's lifetime.
     - * bench run with a core reset while acks and grants are in flight, delivered after the reset
       * trace checker lifetime rule
   * - S5
     - The stored start time was too narrow for a large hot spot.
     - 255 sources reserve 64-packet chunks at a packet time of 77 cycles, so the last grant waits about 1.26 million cycles. A start field of the head bank record's free 11 bits, counted in cycles, would wrap to a time already passed.
     - serious
     - Waits of 2048 cycles or more are kept as a start code of a two-bit scale and nine bits of ticks of 32 to 32768 cycles, rounded up, which holds waits up to 8,355,839 cycles. Engines with chunks of at most 64 packets never grant more than 4,193,280 cycles.
     - ``test=long_wait``: grants with waits of 200,000 and 300,000 cycles, parked in ticks of 2048 cycles across bits 17 and 18 of the time base, and 255 reservations of 64 packets that take one lead counter to about 1.26 million cycles

Model checking
--------------

The Murphi models of the message protocol and of the dispatch pipeline found six further faults, described in the Karaj-CCE model checking document.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - M1
     - A speculative packet of a new chunk overtakes the plain packets of the previous one and is accepted first.
     - Decisions carry the message sequence, and the receiving node accepts a speculative packet only at the next place of its source's stream.
     - message model; ``test=replay`` (speculative packets that overtake or fall behind)
   * - M2
     - A reserve flit waiting in the reserving node's buffer is lost in that node's core reset, and the chunk waits forever.
     - A chunk without a grant after 8192 cycles sends its reserve flit again, and the second grant is dropped as stale.
     - message model; ``test=grant_window``
   * - M3
     - A slot's three-bit generation comes round while a response to its earlier use is in flight.
     - ``ttw`` is at most 2047 cycles, and a freed slot rests 512 cycles before it is taken again.
     - message model; ``test=replay`` (more speculating chunks than slots)
   * - M4
     - A younger insert takes the entry that an older grant insert waits for, and the six-cycle bound fails.
     - Refills leave free entries to grant inserts issued before them.
     - pipeline model; grant placement assertion in the queue state; ``test=grant_window``
   * - M5
     - A grant meets a refill of the same destination that has no entry.
     - A queue waiting for its grant is never refilled, so a grant can only meet its destination in flight as a stale duplicate, which is dropped. The pipeline model merges the grant instead.
     - pipeline model; ``test=grant_window``
   * - M6
     - A window full of sending queues leaves a grant insert with no victim.
     - Any entry without a grant may be evicted, and eviction stops that chunk's speculation.
     - pipeline model; ``test=grant_window`` (wait-0 grant with the class window full)

Power grid review
-----------------

The bump array and the grid were reviewed against the specification's 50 um bump pitch, which is the distance between neighbouring bumps of either rail.
The plan had put each rail on a 50 um grid of its own, VSS offset by (25, 25) um from VDD, so that neighbouring bumps stood 35.4 um apart and the die held 28 bumps.
The cases were worked with the grid design aid (``scripts/grid_drop.tcl``, one rail solved in the router with the workload's instance power from sign-off, the macros' own power added, and M8 and M9 at M7's 0.4 ohm a square) on the placement of route_6.
That aid reads about 14% above sign-off's check on route_6 (VSS 2.65% against 2.32%, VDD 1.58% against 1.37%), so its figures compare grid designs and sign-off judges the result; the record of route_7 has both.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 6 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Bumps of the two rails stood on two offset grids, 35.4 um apart.
     - Placed on one 50 um array of six columns by three rows with the rails alternating, nine bumps a rail, the route_6 grid drops 2.22% on VDD and 2.65% on VSS (grid design aid), against a 2.4% limit.
     - serious
     - One array centred on the die, from (10.00, 18.04) um, VDD at the south-west site. Each rail's drop was then found by dividing the resistance of one part of the grid by 100 at a time: on VSS, M5 and M6 with their vias took the drop from 2.65% to 0.73%, M8 and M9 to 1.51%, M7 to 1.86%, and M4, the vias V7 and V8, or M1 to M3 to 2.36 to 2.46%. The drop is spent where each macro's 6 to 8 mW leaves its M4 pins through three 0.12 um M5 straps a rail and their V5 cuts into M6.
     - sign-off ``ir`` on route_7
   * - P2
     - The macro grid could not carry the SRAMs' current.
     - The nine macros draw 60 of the workload's 92.7 mW. The register file in the north-west corner drew 11 mA of VSS through three M5 straps.
     - serious
     - The macro grid gains M5 straps every 1.35 um, M6 and M7 straps every 2.7 um, and M7-to-M8 vias over each macro: 2.01% on VSS and 1.41% on VDD (grid design aid). With M8 and M9 straps 50/8 um apart a rail in place of 50/7, 1.94% and 1.35%. Straps of M6 every 1.35 um as well gave 1.88%, for a quarter of the M6 tracks over the macros, and were left out.
     - sign-off ``ir`` on route_7: VDD 1.17%, VSS 1.66% at 92.7 mW
   * - P3
     - With six columns and three rows, both west corner sites carry one rail and both east corner sites the other.
     - The seq bank in the north-west corner is 8 um from the VDD bump at (10, 118) um and 41.6 um from the nearest VSS bump, at (10, 68) um. With the first site on VSS the east descriptor macros and the head bank take the far rail instead: 1.88% on VDD against 1.94% on VSS (grid design aid), no better.
     - moderate
     - VDD at the first site. After P2 the drop that is left is spent in spreading: dividing M8 and M9 by 100 takes VSS from 2.01% to 0.56%, and M7 to 0.87%. The macros stay where the floorplan puts them, since their columns follow the logic between them; moving the seq bank between two columns of bumps would put both rails within 32 um. Trials that moved macros on the routed database left cells under them without rails and were not judged.
     - sign-off ``ir`` on route_7, the worst VSS drop at the seq bank; listed as a weakness
   * - P4
     - Straps 50/7 um apart a rail put every second site's pad centred on the other rail's crossings.
     - Seven strap pitches are one bump pitch, so with the straps centred on the VDD sites every VSS site stands on a crossing of VDD straps, and the bump script stops there.
     - moderate
     - VDD straps stand a quarter of their pitch past each site and VSS straps a quarter before it, so every 16 um pad covers two whole straps of each rail in each layer. The bump script takes the whole straps of the pad's own rail, feeds each at a point every 2 um along the pad (144 points a rail), and fails where a pad covers no whole strap of its rail.
     - own check ``bumps`` on the final layout; ``bumps-fails`` on a grid with VSS straps only between the sites

Checks
------

A fault found later in the project's own checks is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 6 24 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The scan shift check took a whole cycle as unknown when any chain's output was unknown.
     - In the four-state shift simulation of route_6, chain 14 (580 flops) is first compared at shift cycle 580. Its own bit is known from cycle 579, but the bench wrote ``scan_out`` in hexadecimal, and chains 12 and 13 in the same digit (1190 flops) shift out their power-up state until cycle 1189. Both rx chains therefore read as unknown, while the two-state run, whose power-up state is random but known, passed. The rx clock mux, the lockup latches, the rx reset stages and the cell models were not at fault.
     - minor
     - The bench writes one character a chain, the check reads an unknown only for its own chain, and the shift simulation runs four-state from unknown flops and memories.
     - * scan shift simulation on route_6, four-state, 16 of 16 chains
       * the check's bad case, with one chain that stays unknown and the others unknown until flushed

After RTL freeze
----------------

A fault found in the frozen RTL is kept here in the same form, with the runs that show it fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 6 24 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Arrivals and the victims of grant inserts entered the head bank's write queue and the pending-set hold queue with no stall, and together they outran the drain of one word a cycle.
     - ``test=random`` seed 25 followed by a fill of the store with ``tx_ready`` held low, first as a probe of the bench and now the bench run ``test=fill`` seed 25. In the 25 cycles from 18,474 ns the write queue takes 15 victim records through port B and 14 activations through port A, against 25 drains, none of them blocked, while port C and the refills are already held off by the queue's load. It grows from 4 to 8 words, and the write queue assertion of the queue state fails at 18,501 ns with 8 words, an activation and a staged victim record in one cycle. With the room flag alone, ``test=limits`` case ``drains_tx`` fails the same assertion at 5,078 ns (5,082 ns with the fixes of F2 and F3), when two grants in consecutive cycles read the word at the head of the write queue and each holds its drain (see the drain of the write queue below).
     - serious
     - The intake's second stage commits only while a registered room flag of the queue state is set. The flag counts the write queue's load, the activation of the cycle and the arrival that may commit, and keeps one word spare. For the hold queue, now five deep, it counts the held requests and an activation that meets a late set. A second hold queue assertion checks the overflow itself, which the first cannot see. A grant's read of the head word no longer holds the drain: in that cycle the second entry is written if it belongs to another word, or merged into the head if it belongs to the same word.
     - * ``test=limits`` cases ``drains_tx`` and ``drains_credits`` with ``drains_lag`` 0 to 5, ``drains_stream`` 1 to 4 and seeds 1 to 5, in both simulators: 60 of the 240 runs fail with the room flag alone, none with the moved drain
       * ``test=limits`` as a whole with F2 and F3, passing in both simulators
       * ``test=random`` seeds 25 and 1 to 100 with the fill probe in the bench's simulator, all passing
       * the same seeds in the four-state simulator, where only seed 61 fails, on the store's park entries, as on the frozen RTL
       * the committed bench, with rates of 100, 100 and 100 percent in ``test=workload``
       * the new hold queue assertion, seen to fail with a hold queue of two entries on the frozen RTL
       * the bench runs ``test=fill`` seeds 25, 1 and 6 (seed 25 fails on the frozen RTL with the write queue assertion at 18,501 ns) and the ``test=limits`` cases ``queue_tx`` and ``queue_credits`` (both fail on the frozen RTL at 5,040 and 5,107 ns on the same assertion, and pass with the fix, the write queue reaching 7 words, 8 with staged writes, and the hold queue 5)
   * - F2
     - A bank of the descriptor store that is read in every cycle cannot drain its pending writes, and nothing held the parks that wait for it, so the five park entries overflowed.
     - ``test=limits`` on main (163649e) stops in the bench's simulator at 38,102 ns, in case park entries with ``tx_ready`` low, on the store's assertion "park with no free write entry": refills read bank 1 and the queues leaving their windows park into bank 1, one a cycle. ``+case=park_tx`` alone fails on it in the four-state simulator at its time 881,100 (cycle 4,405). The store fill probe that ``test=fill`` replaced, on ``test=random`` seed 61 (``tx_ready`` 99%), fires it at cycle 4,807 in the four-state simulator, where grant inserts read bank 0 and park their victims into it, and the run then fails at cycle 5,247.
     - serious
     - The store gives the dispatch core a registered park room flag, and a leaving entry parks only while it is set, so leaving entries hold at most three of the five entries and two stay for grant victims, which cannot be stalled. A victim that has sent no packet since its insert writes no progress, because the store holds its word already. Holding refills and handoffs on the flag as well was tried and dropped, because ``test=fill`` seed 57 then never drained, with a chunk of destination 35 reserved and not granted while the remote node had granted every reservation. No bound is proven for a long stream of grants whose head descriptors and moved victims sit in one bank, and the store keeps its assertion.
     - * ``test=limits`` in both simulators, passing, with at most three park entries held (four in the four-state simulator without the victim rule)
       * ``test=fill`` seeds 1 to 100 in both simulators, and that probe's seeds 1 to 100 in the four-state simulator, all passing, with at most four park entries held
       * the committed bench, with rates of 100, 100 and 100 percent in ``test=workload``
   * - F3
     - An inserted grant had to write its queue's record as started through port C while the victim's record took port B, and the head bank drains one word a cycle, so with a grant a cycle the four-entry mark queue filled and further marks were dropped silently. A queue whose mark was dropped and that stays resident for 8,192 cycles has its reserve flit sent again by the sweep, although it holds its grant.
     - ``test=fill`` seed 1 on main (163649e) in the bench's simulator, with an uncommitted counter of dropped marks: the first at 5,025 ns (destination 1) and 367 in the run. 61 of the seeds 1 to 100 drop marks, 7,604 in all, and every run passes, because none of those queues stayed resident that long. ``test=limits`` drops marks in the four-state simulator too.
     - serious
     - The mark write is gone. A flag for each destination is set a cycle after a grant insert and cleared a cycle after the queue's next record write, and the sweep sends no reserve flit for a waiting record whose flag is set. A record written in either lag is already merged into the sweep's read and is not due. A new assertion checks that the flag is clear when a grant inserts the queue again.
     - * the runs of F2, all passing. In that probe's seeds 47 and 58 the flag holds four resends of queues that stayed resident, where main writes their marks (and drops 7 and 3 others in those runs)
       * the new assertion, seen to fail when the flag is not cleared by port C's writes (``test=fill`` seed 1, four-state simulator, time 921,500)
   * - F4
     - F2's park room flag holds only leaving entries. A grant reads its queue's head descriptor, and its insert may park a victim that has sent since its own insert, so a matched grant can need two accesses to one single-port bank in its cycle, and grants cannot be stalled. The park entries have no bound under a stream of such grants (see Park entries under grant victims).
     - ``test=limits`` cases ``victims_tx`` and ``victims_credits``: 48 grants one a cycle for queues whose head descriptors sit in bank 1, while the class 0 window holds twelve moved queues of bank 1. The bank is read in every cycle of the stream and the sixth victim park in a row finds all five entries held at 5,111 ns, run alone with the store probe.
     - serious
     - While the store's park room flag is clear, no class window picks or chooses an entry for service, no entry leaves a window, and a grant's victim is an entry that has not moved since its insert whenever one qualifies. That choice passes over only the races that remain without a pick, so an entry written by a grant insert while the flag is clear is passed over only in the cycle of its write, and a window evicts at most two moved entries until the flag is set again. The store has 11 park entries, the three that the flag admits and two for each window, proven by argument (see Park entries under grant victims). The store keeps its assertion.
     - * ``test=limits`` cases ``victims_tx``, ``victims_credits``, ``victims_spread_tx``, ``victims_spread_credits``, ``victims_alternate_tx``, ``victims_alternate_credits``, ``victims_starting_tx``, ``victims_starting_credits``, ``victims_replay_tx`` and ``victims_replay_credits`` alone with the store probe: at most 4, 4, 8, 8, 4, 4, 9, 9, 9 and 9 entries needed of 11
       * with the victim rules of 4d058af and 11 entries, ``victims_starting`` fails the store's assertion at 5,208 ns and ``victims_replay`` at 5,623 ns, with either hold
       * ``victims_replay`` evicts four entries that wait for their replay start, and the bench then checks their replays at the ports
       * the first eight cases with seeds 2 to 5: the same peaks. Both ``victims_starting`` cases with ``+victims_wait`` of 4, 5, 7 and 8: at most 9 entries
       * ``test=fill`` seeds 1 to 100 in the bench's simulator, all passing
       * sign-off's design and bench checks (``--only design,bench``): 14 of 14 and 20 of 20 items pass, with rates of 100, 100 and 100 percent. The runs take 39.9 s in all, under the bench's 40 s, of which ``test=long_wait`` takes 17.7 s and ``test=limits`` 9.4 s. The same check before ``victims_replay`` was added took 43 s in all on a loaded machine, so the margin is within the spread of its load
       * pipeline model configurations ``dispatch`` and ``dispatch_window2``, for one window with one admitted park entry, and its faults ``no_park_hold``, ``pick_not_moved``, ``victims_always_park`` and ``no_moved_reserve``, each found with an error trace
       * pipeline model configurations ``dispatch_others`` and ``dispatch_others_window1``, with the parks of the other windows as an input, and the faults ``no_leave_hold``, ``room_without_park`` and ``no_pick_hold``, each found with an error trace (the last in a configuration whose run without the fault passes five minutes with no error and is not among the checked ones)
   * - F5
     - A grant whose destination leaves its window with a finished message in the grant's cycle is neither resident (the lookup leaves out entries that leave) nor in the handoff queue, which takes the queue a cycle later, so it is not dropped at S1. When the queue goes on to its next message nothing writes its record, and a queue that its grant inserted still has the wait record of that chunk in the head bank. A second grant of the chunk, which the remote node sends when the reserve flit was sent again, then matches that record and inserts the finished chunk a second time while its handoff is in flight.
     - ``test=limits`` case ``repeated_grants``: 32 queues send their reserve flits again after 8,192 cycles, and each gets both grants, the second 2 to 33 cycles after the first. For destination 155 the second grant reaches the queue state at time base 13,911, the cycle in which the finished message leaves window 3 and its handoff is taken. At S1 (13,912) it is not dropped and matches the wait record of chunk 0, it is inserted at S4 (13,915), and the assertion that an inserted queue has written its record since its last insert fails at 15,639 ns (124,648 ns in the whole ``test=limits`` run). Without the assertion the queue would be resident twice and would send the finished chunk's packets again.
     - moderate: it needs a second grant of a chunk, which follows a reserve flit sent again
     - The queue state drops a grant at S1 when a class window offers a finished message for its destination in the grant's cycle, since that queue's chunk is done and any grant for it is stale. The test reads the four windows' offers, not the leave arbitration's choice, so that it adds no depth after the arbitration; an offer that does not leave in that cycle belongs to a resident queue whose grant is stale as well.
     - * ``test=limits`` case ``repeated_grants``, failing on the RTL before the fix (assertion at 124,648 ns) and passing with it
       * the 12 bench runs in the bench's simulator with the fix, all passing with the cycle counts they had before (``test=limits`` 114,183 cycles)
       * ``test=limits`` case ``handoff_grants``, in which no grant that the engine takes is lost around the handoffs, passing
   * - F6
     - The class window's service pipeline names its entry by number and checked it again only by phase. An eviction accepted in one cycle was chosen again in the next from its registered need, an insert could take the freed entry while the stage still held it, and the stage offered the eviction for any granted entry that had not started. The stale eviction then removed the inserted chunk from every window and wrote the old destination's record, so the inserted destination never sent again.
     - One class (class 3) with three times ``WINDOW_DEPTH`` destinations, ``nmax`` 1, messages of 4 to 12 packets offered at 0.06 a cycle, grants 0 to 40 cycles after each reserve flit with a wait of 0 to 19 cycles (70%) or 100 to 400 cycles (30%), ``tx_ready`` high, driven at the ports by a stimulus outside the bench. On 4b8fc65 seeds 1 to 8 at ``WINDOW_DEPTH`` 12 and 1 to 4 at 24 each stop one destination for 6,000 cycles while the others go on (seed 1 at 12: destination 19 sends nothing after cycle 8,502). In each run a probe of the windows shows an eviction accepted for an entry that holds another destination than the staged one (seed 1: cycle 8,524, entry 2 of window 3, staged destination 46, entry granted for destination 19).
     - serious
     - ``need_evict`` leaves out an entry served in the cycle before, as the other needs that choose an entry do, so an entry that the select or offer stage holds is never free and no insert or refill reservation can take it. A new assertion checks this for every service kind. The eviction's stage check asks for a far start, as its need does. Clearing the stages' holds for entries that an insert writes or a refill reserves was tried first and dropped: with it the same RTL synthesized to 96,978 cells, because synthesis then kept its larger build.
     - * the stimulus of the failing case with the fix: seeds 1 to 8 at ``WINDOW_DEPTH`` 12 drain, with no such eviction and the new assertion passing. At ``WINDOW_DEPTH`` 24 seeds 1 to 4 drain with no such eviction, but one destination of each is silent for more than 6,000 cycles before the run drains. In seed 1 the silent destinations (79, 63, 31, 46, 47) hold a granted chunk whose start has passed, and each is among the highest of its group of 16 in the pending set, whose refill pick takes the lowest member first. This was not traced further. Seed 1 at 24 on 4b8fc65 never drains: destination 84 loses its granted chunk to a stale eviction at cycle 24,370
       * the new assertion on 4b8fc65 with the same stimulus: it fails in seed 1 at 7,058 ns
       * sign-off's lock, design and bench checks with both fixes: 2, 14 and 20 items pass, the 12 bench runs among them, with rates of 100, 100 and 100 percent
       * synthesis at three threads with both fixes: 91,761 cells, 240 more than 4b8fc65, and the clock met with 1 ps to spare in the estimate of the layout (2 ps on 4b8fc65)
       * the bench's rule case ``overfull_window`` (``test=limits``, seed 6, 6,000 cycles of traffic at 4%): on 4b8fc65 it fails at cycle 30,392 with destination 35 not drained 20,000 cycles after the offer ended; it passes at 12d3428 in the whole bench
   * - F7
     - A reinsert of the sweep took only a free entry and otherwise set its started queue pending, and a refill evicts no sending entry. A queue whose start had passed therefore waited for as long as the sending queues of its window had further messages, beyond the tick and sweep that the interface allows (section Sending a message). A started queue that a grant insert or a reinsert evicted was set pending as well, and came back only through a refill, so the same window held it out without bound.
     - ``nmin`` and ``nmax`` 64. Destination 20 (class 0) is granted a wait of 2100 for a 64-packet message, and from then ``WINDOW_DEPTH`` + 2 other destinations keep two 63-packet messages queued each in class 0, with ``tx_ready`` high, driven at the ports by a stimulus outside the bench. On 4b8fc65 nothing of destination 20 leaves 6,193 cycles after its start, at ``WINDOW_DEPTH`` 12 and 24, where a tick and a sweep are 4,128 cycles.
     - serious
     - A reinsert takes its entry by the victim rule of a grant insert, a free entry whenever one qualifies, so it evicts only from a window without one. Its class is known only from the head descriptor at S4, so every window arms its victim choice while a reinsert is at S3. No refill of the class reserves an entry beside it at S4, and entries that park wait while a reinsert is at S4, since its victim takes the park port. While the park room flag is clear the choice is the grant's, an entry that has not moved first, so a reinsert counts as a grant insert in the bound of Park entries under grant victims. A started queue that a grant insert or a reinsert evicts is parked as granted with the start code of the current tick, which is due at once, so it comes back through the sweep's reinsert, not a refill, within one tick and one sweep of its eviction. A reinsert that finds neither a free entry nor a victim leaves its queue parked and due for the sweep's next visit, where it set the queue pending. The victim choice, the stalls and the bypasses are unchanged. The bound of Park entries under grant victims still holds: an eviction parks the same descriptor word as before, the reinsert that brings a started queue back chooses its victim as a grant insert does, and the entry it writes is granted, started, replaying, sending, finished or waiting for a new chunk, as the argument asks of an entry written by a grant insert. The fallback writes only a head bank record through port B, in a cycle without a victim, and the write queue's bound (F1) already lets port B write in every cycle.
     - * the stimulus of the failing case with the fix: the first decision of destination 20 61 cycles after its start at ``WINDOW_DEPTH`` 12, and 45, 81 and 73 cycles with waits of 2500, 4000 and 9000, each of which fails on 4b8fc65
       * sign-off's lock, design and bench checks and synthesis, as for F6
       * the pipeline model (Model checking, section Reinsert of a due queue): a due parked queue is reinserted through the refill path in the sweep's place, takes a victim by the insert's rule, and one left pending while an entry could be taken is an error; configuration ``dispatch`` passes (2,730,470 states, 253 s at 989be8c) and the fault ``reinsert_free_only``, the rule of 4b8fc65, gives an error trace. The model still returns a started victim by refill, not as the due parked queue of the fix's second part
       * not run: any bound on the park entries by simulation
       * the bench's rule cases: ``parked_start`` fails on 4b8fc65 at cycle 10,667 with no decision of the parked queue by one tick and one sweep after its start at 6,517, and passes with the fix, its first decision 80 cycles after its start; ``evicted_start`` fails on 32a9b23 (the sweep's reinsert mended, a started victim still set pending) at cycle 8,625 with no decision of destination 97 within one tick and one sweep of its eviction, and passes at 12d3428, destination 97 sending again 118 cycles after its eviction
   * - F8
     - The resend timer of a chunk waiting for its grant was the time base's tick at the park, kept in the waiting record, not the departure of its reserve flit. A reserve flit waits in the reservation unit's queue while channel 0 has no credit, and its chunk parks meanwhile, so a flit held back for more than 8,192 cycles was sent again as soon as it left, and the remote node reserved the chunk twice.
     - A directed stimulus at the ports: after the lifetime window the router forwards no channel 0 flit and returns no credit for 9,700 cycles, eight 16-packet messages of class 1 take the engine's eight credits, and a 20-packet message to destination 40 (class 1) starts 200 cycles later. On 4b8fc65 destination 40's reserve flit leaves at cycle 13,941, when the credits return, and its repeat at 13,942, and the bench fails on a reserve flit repeated 1 cycle after the previous one.
     - moderate: a chunk is reserved twice at the remote node
     - The resend timer uses a reserve time, a 15-bit counter that stands still while a reserve flit waits for channel 0, so a chunk's tick is at most three of its cycles before the flit's departure, and a chunk is due 130 ticks of 64 cycles after its tick, more than 8,192 cycles after the departure. The tick is taken when the flit is queued, and a parked chunk's waiting record keeps it (F12).
     - * the directed stimulus on the mend (0928222): destination 40's reserve flit leaves at cycle 13,941 with no repeat, its next chunk's at 14,015, and the run passes
       * sign-off's lock, design and bench checks at 0928222: 2 of 2, 14 of 14 and 20 of 20 items pass, rates 100, 100 and 100 percent, with ``test=grant_window``, which fails when a chunk held without a grant for 8,192 cycles sends no repeat
       * the bench's rule case ``held_reserve``: on 4b8fc65 it fails at cycle 14,098 on a reserve flit repeated 1 cycle after the previous one, and at 12d3428 the parked chunk's repeat leaves 8,365 cycles after its flit. ``resident_reserve``, which also requires the repeat of the chunk that speculates in its window, is F12's case
   * - F9
     - The tracker keeps two time-to-wait values and an epoch bit a slot. When ``ttw`` changed while a slot of the other epoch was held, it overwrote the current epoch's value in place, so every chunk of that epoch changed the time-to-wait of its speculative decisions in mid-chunk, and chunks that had started but not yet sent a decision carried a value that was never configured for them.
     - A directed stimulus at the ports: ``nmax`` 64, four messages of 30 to 60 packets to 64 destinations per round, grants 20 to 120 cycles after the reserve flit, and ``ttw`` written a random value twice a round, 10 to 120 cycles apart, for 120 rounds. On 4b8fc65 the bench, run on past failures, reaches its limit of 40 failures at cycle 10,772, the first at cycle 6,022: 20 speculative decisions that change their chunk's time-to-wait and 20 first decisions with a value not configured when their chunk started.
     - moderate: the remote node drops speculative packets at the wrong time; replays keep delivery
     - Each slot keeps the ``ttw`` of its allocation (F11). The first fix, two values with an epoch bit a slot and speculation held while a change waited for a value to be freed, brought F11's fault and was replaced. ``spec_enable`` reaches the reservation unit through the tracker's register, a cycle later than the windows read it, within the interface's four cycles, so that the chunk-start decision starts from a flop.
     - * the directed stimulus on the mend (0928222): no failure, the run passing at cycle 26,785
       * the same sign-off run at 0928222, whose ``test=fill`` runs (seeds 25, 1 and 6) write ``ttw`` in mid-traffic
       * the bench's rule case ``ttw_rewrite``: on 4b8fc65 it fails at cycle 4,505 on a speculative decision that changes its chunk's time-to-wait, and it passes at 12d3428
   * - F10
     - A finished message's window entry left through the class window's service pipeline (registered need, select, stage and acceptance) and the destination's next message came back through the handoff queue and S0 to S4 of the insert pipeline, about ten cycles from the last pick to the next message's first pick. Plain messages to one destination therefore left at far less than the one decision a cycle of the requirements' Function.
     - Plain messages (``nmin`` 4095) to destination 77 (class 1), queued with ``tx_ready`` low, then ``tx_ready`` high. On 4b8fc65 the bench's rule case ``back_to_back`` measures 0.093, 0.169, 0.236, 0.453 and 0.777 decisions a cycle for messages of 1, 2, 3, 8 and 32 packets.
     - serious: the throughput that the requirements state, for one destination
     - A plain train in the queue state serves one destination at a time (the specification, the dispatch pipeline's handoff). It reads the destination's next messages through a chained read of the descriptor store, which reads a bank in the cycle of its request and takes the link of the word that the store delivers in that cycle, so a list is read one slot a cycle, and keeps up to three written plain messages with nothing sent. A message of the current entry's class takes the entry in place at its last pick. A message of another class is handed into a free entry of its own window once the current entry is at its last packet; the current entry frees at its last pick and the new entry becomes current. Each change of window starts a segment with the next of sixteen epochs, and a segment's first decision waits in its window's follower hold while the segment before it has picks to come or a last decision in any buffer or hold, so one destination's decisions leave in order across the windows (F13). The former read-ahead (12d3428 to 6cd7685), which held one message of the entry's class through S0 to S4, is gone. A train also starts at a handoff into a free entry of another class (F14). Since fdabf8b two trains run, each for one destination, so two destinations whose plain messages alternate are served by one train each (F14).
     - * the bench's rule cases ``back_to_back`` (messages of 1, 2, 3, 8 and 32 packets, class 1) and ``back_to_back_classes`` (the same with the class changing at every message), in the whole bench from 3e68de1: both fail on 6cd7685 (0.172, 0.342, 0.511, 1.000 and 1.000, and 0.093, 0.169, 0.236, 0.453 and 0.777 decisions a cycle), and both give 1.000 for every size at 48cc193
       * the bench's rule case ``one_destination_intake`` (one-packet plain messages offered in every cycle with ``tx_ready`` high, classes in turn, descriptors counted from cycle 500 to cycle 3,000): on 6cd7685 it fails with 0.214 descriptors a cycle for destination 77 and 0.322 for destinations 40 and 41 in turn; at 48cc193 it takes 1.000 for destination 77 and 0.624 for destinations 40 and 41; with the second train it runs in the whole bench from fdabf8b and takes 1.000 for both (F14)
       * the pipeline model of Model checking holds the former read-ahead and not the train; the train is not modelled
   * - F11
     - F9's fix kept two time-to-wait values for the 32 slots and an epoch bit a slot. While a slot of each epoch was held and ``ttw`` was neither value, no starting chunk took a slot, for as long as the older value's last slot lasted, which a granted wait can put off without bound. The interface, section Sending a message, lets every starting chunk speculate while a slot is free.
     - The bench's rule case ``ttw_third``: ``nmax`` 64, a 64-packet message to destination 10 that speculates with ``ttw`` 1024, ``ttw`` written 500, a message to destination 11 that speculates with 500, ``ttw`` written 700, then a 20-packet message every 1,000 cycles to destinations 12 to 17, while the grants of 10 and 11 are held. At 12d3428 it fails at cycle 9,966: none of the six chunks started after the write of 700 speculates.
     - moderate: speculation stops while chunks with two older values hold slots; every message is still sent after its grant
     - Each slot keeps the 11-bit value of ``ttw`` of the cycle in which it is allocated, written a cycle later with its owner, and the arbiter reads it by the slot of the speculative decision it takes. The epoch bits, the two values and the hold of speculation are gone.
     - * ``ttw_third`` in the whole bench: at 6cd7685 destination 10 speculates 16 packets with 1024, destination 11 16 with 500, and the six later chunks speculate with 700
       * ``ttw_rewrite``, in which every speculative decision must keep its chunk's value, passes
   * - F12
     - A chunk waiting for its grant was timed only by the waiting record that a park writes. A chunk that stayed in its window, speculating or waiting while other classes or a low ``tx_ready`` kept it from being picked, never sent its reserve flit again, and one that parked late was timed from the park.
     - The bench's rule cases ``busy_resend`` (``class_policy`` 1 and eight class 0 destinations with two 23-packet messages queued each, so class 0 takes a decision in every cycle; a 30-packet message of class 1 whose first reserve flit the remote node drops, and at e4e16e3 ten of each of classes 1, 2 and 3, which hold entries 0 to 9 of those windows) and ``resident_reserve`` (F8's case with a second chunk that speculates in its window with ``tx_ready`` low). At 12d3428 ``busy_resend`` fails at cycle 17,007 with one class 1 chunk and at 17,063 with the 30 chunks of e4e16e3, with no repeat within 12,492 cycles of the flit, and ``resident_reserve`` at cycle 26,707.
     - serious: a chunk whose reserve flit a reserving node lost in a core reset is never sent while its window keeps it
     - Each window entry keeps the reserve time's tick at which its chunk's reserve flit is queued, in its start field, which a chunk waiting for its grant does not use otherwise. Each window tests one entry a cycle and marks a waiting or speculating entry whose tick is 130 ticks old due. A resend service, chosen after the leaving entries and before the new ones, offers the flit again, with the entry's destination, class, chunk number and chunk length, to the reservation unit's resend input behind the sweep's; it is offered while a pick of the entry waits in the candidate buffer, leaves the entry's picks and place as they are, and takes the tick of that cycle. A park or eviction writes the entry's tick into the waiting record, so the sweep times a parked chunk from its flit.
     - * ``busy_resend`` and ``resident_reserve`` in the whole bench: at 6cd7685 the repeat leaves 8,312 cycles after the first flit in ``busy_resend`` (8,288 to 8,327 for the 30 chunks of e4e16e3) and 8,304 cycles after it for the chunk in its window in ``resident_reserve``, where the parked chunk's repeat leaves after 8,365
       * the mutants check of CI at 2a15a70, and of signoff_15, left survivor 0, the due flag of entry 2 of class window 3 stuck clear, since ``busy_resend`` then held entry 0 of class window 1 only; the case of e4e16e3 fails on a copy of the RTL with that mutant at cycle 17,049
       * ``test=grant_window``, which fails when a chunk held without a grant for 8,192 cycles sends no repeat, passes
       * not in the pipeline model: the resend service moves no entry, so the model's stalls, bypasses and victim choice are unchanged
   * - F13
     - F10's train put a segment's first decision at the head of its class's two-entry candidate buffer, where it waited while the segment before it was open. A class picks only while the second entry of its buffer is empty, so the whole class stopped: no decision of another destination, urgent or not, left behind the waiting one. When the segment before it was in a class without priority whose buffer held other destinations' decisions, the wait lasted as long as the classes with priority were backlogged.
     - The bench's rule case ``follower_class_share``: ``nmin`` 4095, ``class_policy`` 7, destination 77's one-packet messages in classes 2 and 3 in turn behind six 150-packet messages of class 3, and 24 messages of 150 packets in classes 0, 1 and 2. On 48cc193 classes 0, 1, 2 and 3 take 500, 500, 0 and 0 of 1,000 decisions. The case ``urgent_behind_follower``: a speculative decision of class 2, marked urgent by its grant, behind a waiting first decision of a train whose segment before is in class 3 among eleven busy entries; on 48cc193 it leaves 28 cycles after the grant's acceptance.
     - serious: one destination's order holds its whole class, and urgent speculative decisions wait with the port ready
     - Each class window has a follower hold beside its candidate buffer (the specification, section Dispatch). A segment's first decision goes into the hold and waits there; while it waits, its entry gives at most one more decision to the buffer, marked behind the hold, no other follower of the window is picked, and the class offers the first decision of its buffer that is not behind. Once the segment before has no pick left and no decision in a buffer or hold, the class offers the hold ahead of its buffer.
     - * ``follower_class_share`` and ``urgent_behind_follower`` in the whole bench from 9084c70: at c7968ca classes 0, 1, 2 and 3 take 333, 333, 334 and 0 of the 1,000 decisions, and the urgent decision leaves 6 cycles after its grant's acceptance; both fail on 48cc193 as above
       * ``back_to_back`` and ``back_to_back_classes`` still give 1.000 decisions a cycle for every size at c7968ca
       * the train, and with it the hold, is not in the pipeline model of Model checking
   * - F14
     - Three limits kept plain messages from one decision and one descriptor a cycle. A train started only at an insert in place, so a destination whose next message always had another class reached its windows by handoffs into a free entry and never started a train, even while none ran. Only one train ran, so while it served one destination another took the handoff path, about ten cycles a message. And with random destinations the store's five intake entries filled: a bank takes the intake write of a message's old tail and, soon after, the insert's read of it; a read whose slot had a pending write, answered from the pool, still held its bank, and the entries drained lowest first, so entries whose reads were still to come were written early and their reads then kept the bank from draining.
     - The bench's rule cases, each with ``tx_ready`` high and a one-packet message offered in every cycle. ``class_change_intake``: destinations 40 and 41 in turn, then 41 alone in classes 1 and 3 in turn; on 48cc193 0.088 descriptors and 0.091 decisions a cycle over cycles 2,500 to 3,499. ``pair_classes_intake``: 40 in classes 1 and 3, 41 in classes 2 and 0, in turn; on 48cc193 0.621 descriptors a cycle from cycle 500, 0.178 over the last 500 cycles. ``random_intake``: random destinations 1 to 239 in eight sequences; on 48cc193 seeds 1, 3, 9 and 47 lose 1, 5, 3 and 8 of 2,500 descriptors.
     - moderate: the throughput that the requirements state, for destinations whose classes change and for patterns that crowd one bank
     - A train also starts at a handoff into the highest free entry of another class's window, which becomes its current entry (the specification, section Dispatch). The store has sixteen intake entries, drained oldest first, and a read port request whose slot has an intake write pending leaves its bank to a drain; the intake's room comes from registered entry flags only (the specification, section Descriptor path). From fdabf8b a second train serves a second destination, and the two trains share the insert bus and the store's chained read (the specification, section Dispatch).
     - * ``class_change_intake`` and ``random_intake`` in the whole bench from 0d7a061: at 6c3b95f ``class_change_intake`` takes and sends 1.000 a cycle, and at 30b9b05 every sequence of ``random_intake`` takes 2,500 of 2,500
       * ``pair_classes_intake`` and ``one_destination_intake`` in the whole bench from fdabf8b: in sign-off's bench (20 of 20 items) ``pair_classes_intake`` takes 1.000 descriptors a cycle from cycle 500 and 1.000 over cycles 2,500 to 2,999, and ``one_destination_intake`` 1.000 for destination 77 and 1.000 for destinations 40 and 41 in turn; both fail at 30b9b05 (0.828 from cycle 500 and 0.916 over the last 500 cycles; 0.828 for 40 and 41)
       * not in the models of Model checking, whose pipeline model holds the store's park entries and park room flag but not its intake entries, and which hold neither train

Review of F1
~~~~~~~~~~~~

The fix was reviewed by working the fill case through the RTL of the queue state, the intake and the descriptor store cycle by cycle, and by a breadth-first search of an occupancy abstraction of the write queue and the hold queue.
In the abstraction, port B and the late pending set may be valid in every cycle, since grants are never stalled, port C only while the queue's load is at most 3, the intake commits only while the flag is set, each arrival may or may not be an activation, and a drain is lost to a grant's read of the head word a bounded number of times in the run.
The search starts from reset and covers every input sequence.
It sees a bad flag: with the commit term taken out of the flag the hold queue overflows with no drain lost, and with the spare word taken out the write queue overflows with one.
No bench or simulator run was made for this review.

The flag acts two cycles after it is formed: it is registered, and ``arrival_valid`` is the registered ``second_commit``, so a commit allowed by the flag formed in cycle t is an activation in cycle t + 2.
With grant victims entering port B in every cycle and every drain taken, the queue's load stays constant except for activations, and the flag lets it rise to 8 (seven words and a staged victim record).
One lost drain then fills the queue to exactly eight words, and the load cannot fall while victims keep arriving.

.. list-table:: Bounds under the room flag, fill case with ``tx_ready`` low
   :header-rows: 1
   :widths: 18 12 40 30

   * - Queue
     - Depth
     - What holds it
     - Result
   * - head bank write queue
     - 8
     - the room flag, which leaves one word for one lost drain
     - holds with at most one drain lost in a stretch of victim records with no gap. Reaches 7 words with no drain lost and 8 with one (abstraction). Two lost drains overflow, see below.
   * - pending-set hold queue
     - 5
     - the room flag. The queue grows only in a cycle with both an activation and a late set, and pops in every other cycle in which it holds a request
     - holds, and the bound is tight: the abstraction reaches 5 held requests and never overflows. No drain of the hold queue can be lost
   * - handoff queue
     - 2
     - its own stall: a finished message leaves only while entry 1 is free, so the overflow assertion cannot fail
     - holds by construction. The flag plays no part
   * - intake entries of the store
     - 16
     - ``intake_room``, from the registered entry flags only; an entry that drains in a cycle is free from the next
     - holds by construction
   * - park entries of the store
     - 5
     - nothing. Parks come from grant victims and leaving entries, and neither waits for a free park entry
     - not held. Six parks to one bank while grant reads keep that bank busy overflow it. The four-state run of seed 61 fails on these entries, on the frozen RTL as well, and its cause was not examined here

The write queue still overflows when two drains are lost in a stretch of victim records.
In the abstraction's shortest trace the queue holds 0, 3, 5 and 7 words in four consecutive cycles, with a victim record staged and an activation in each, and a port C record staged in the first two.
The first drain is lost at 5 words, and the second at 7 words, with an activation that the flag allowed two cycles before and a staged victim record, which gives 9 words against a depth of 8.
In the RTL the same case needs matched grants to parked destinations in a full window in four consecutive cycles, then two grants in consecutive cycles that read the head word (for example for destinations 2k and 2k + 1, where word k is at the head).
Any grant reads the bank at S0, also one dropped later as stale or in flight, and refills and the sweep are the only readers kept off the head word.
The case was not reproduced in simulation, and no grant order of the bench's link model was searched for it.
The hazard does not depend on arrivals: with the intake stopped, six lost drains in one stretch of victim records overflow the queue in the abstraction.
The room flag is therefore sufficient for one lost drain only.
The drain of the write queue, below, no longer loses a drain to a grant's read while the queue holds two words or more.

With a peer that grants each reservation once, the flag does not stay low forever.
Its inputs fall when arrivals stop, and arrivals stop two cycles after it is cleared.
Then the write queue loses a word in every cycle without a victim record, and the hold queue pops in every cycle without an activation.
Victim records and late sets come only from grants, or from handoffs, reinserts and refills, which enter S0 only while the queue is calm, and a matched grant needs a parked chunk that waits for it.
While the load is above 4 no refill enters S0, so no new reservation is sent, and the number of matched grants is bounded by the reservations already sent.
Neither queue's drain waits for the intake or the store, so there is no cycle of waits through the flag.
A withheld credit on the control link only removes sources: refills wait for ``reserve_ready`` and the sweep waits for ``resend_accept``.
A stream of grants that read the head word in every cycle can hold only a lone entry of the write queue, which cannot hold the flag low.
Activations can hold the load at 5 with the flag set (load, activation and commit add to 7), which keeps refills, handoffs and reinserts off S0 as they were before the fix.
This ends within 256 activations, because a destination becomes inactive only through a finished message, which needs a load of at most 3.

The pipeline model follows the change as a free hold of the intake's second stage and first stage in any cycle in which the second stage is valid, with no arrival event in that cycle.
That covers every stall pattern of the flag and of the store's entries, the flag's two-cycle latency included, because the model holds neither queue.
It therefore cannot show either bound or that the flag returns.
The dispatch configuration of ``make -C murphi``, run with ``THREADS=2 LIMIT=1200``, gives no error, with 1,983,844 states, the count that the fix reports, in 369 s with two threads, which is past the five-minute limit at that thread count.
The mutant ``tail_forward_by_destination``, which the hold is most likely to mask, is still found (28 states).
The other 14 mutants and the message model were not run.

The ``test=limits`` cases ``drains_tx`` and ``drains_credits`` later drove the write queue case through the ports: a stale second grant for each of two destinations that share the head word, in consecutive cycles, each read at S0 costing a drain, while matched grants to parked queues write victims and arrivals activate queues. Run alone, each fails the write queue assertion at 5,078 ns on 1ea43df in both simulators, and at 5,082 ns in the four-state simulator once F2 and F3 are in, and passes with the moved drain described below.

Not checked here: the bench and four-state runs of the F1 row, the count of cycles from the last grant until the flag returns, timing of the flag's path, and any RTL simulation of the two overflow cases above (the write queue and the park entries).

Park entries under grant victims
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store drains a bank only in a cycle in which that bank is not read (``drain`` and ``bank_read`` in ``descriptor_store``), and it has one read a cycle, the registered ``read_valid`` of the queue state's S1.
Every operation that enters S0 reads the store at S1 unless it is dropped there, and a grant takes S0 in any cycle in which one arrives.
Channel 1 is handled one flit a cycle with no buffer, so grants can arrive in every cycle and nothing holds them.
A stream of grants for parked queues whose head descriptors sit in one bank therefore keeps that bank from draining for as long as it lasts.

The dispatch core presents one park a cycle at most.
Leaving entries park only while the registered park room flag is set, which holds them to three entries.
A victim of a grant insert parks whenever it has moved, that is, whenever its class window has picked it since its own insert, and the flag does not hold it.
Each matched grant at S4 whose window is full evicts one entry, so with its head descriptor and its victim in one bank a grant reads that bank once and parks into it once, two accesses of a single-port bank for every cycle of the stream.
Nothing else limits the stream: refills, handoffs and reinserts wait while grants arrive, so no queue can reach the window by another way, and with ``tx_ready`` high a window picks one entry a cycle and so keeps moving the queues that later grants evict.
The length of such a stream is bounded only by the queues that wait for a grant with their head descriptors in the bank, up to 256, so the number of parks that must wait has no bound near five.
This is an argument for a counterexample, not a proof of a bound, and the bench shows it.

In ``victims_tx`` the twelve queues of the class 0 window have each sent two packets when ``tx_ready`` falls, and the grants then enter S0 from 5,100 ns, one a cycle.
From 5,102 ns bank 1 is read in every cycle, at slots 0x100, 0x101 and on, the head descriptors of destinations 1, 5, 9 and on.
From 5,105 ns each grant at S4 evicts one of the moved queues and parks its word into bank 1 (slots 0x132, 0x131, 0x130, 0x13b, 0x13a and 0x139).
The park room flag falls at 5,108 ns, which holds no victim, and the sixth park meets five held entries at 5,111 ns, where the store's assertion fails.
Ten of the twelve queues are evicted with moved words, and five of those parks find no entry.
In ``victims_credits`` the queues that the grants insert keep sending and are themselves evicted later, and 38 of the 48 parks find no entry.
The lost progress shows at the ports once the hold ends: destination 213 in ``victims_tx`` and destination 1 in ``victims_credits`` start their messages again from packet 0.

The store probe (``tb/park_probe.sv``) counts the park entries needed in a cycle, the held ones and the park that arrives, and the case prints the peak before it ends the hold and fails above five.
Sign-off's bench may not read inside the engine, so the probe is bound in only for a run by itself: the bench's build command that sign-off writes beside its log, with ``tb/park_probe.sv`` added after the bench's files, and ``+test=limits +case=victims_tx`` or ``+case=victims_credits``.
Without the probe the peak stays unknown, and the store's assertion is the check.
Seeds 1 to 10 give the same figures, since the waits of 0 to 2 cycles change only the start times.

A fix needs the victim parks to stop at the grant rate, because the grant reads cannot be stalled or moved.
Holding every class window's pick while the park room flag is clear, and taking a victim that has not moved first while it is clear, passes both cases with four entries needed at most.
Commit 4d058af did so and sized the store by every window entry that may have moved when the flag falls, 51 park entries, because the exclusions of the victim choice can pass over any number of unmoved entries at once: the entry written in the cycle, the entry that a refill reserves, entries that a grant or nack looks up or updates, entries chosen for service or in the service stages, granted entries that start in the next cycle, entries that have started and wait for their replay start, reserved entries and entries whose start is far.
A trial synthesis of 4d058af, which is not among the recorded runs, gave about 15,600 cells more (17.6%), which the fixed die cannot take.

The fix
^^^^^^^

The exclusions were taken one by one.
Most only guard the choice at S3 against a change before the write at S4, and a pick is one of those changes, but no pick is made while the flag is clear.

* The entry written in the cycle holds another queue at S4. It stays excluded.
* An entry that a refill reserves is reserved at S4, and a reserved entry is never a victim. Both stay.
* An entry in the service stages, or chosen for service, could be served and evicted at once. It stays excluded, but while the flag is clear no window chooses an entry for service (``service_first`` in ``class_window``), and no entry leaves a window, a finished one included (``leave_request`` in ``queue_state``).
* A lookup at S3 becomes an update at S4, and an update in the cycle of the eviction would be lost. A response updates only a speculating or waiting entry (``update_apply``), so only such an entry stays excluded (``timed``). A grant or nack for an entry in another phase is dropped whether the entry is resident or parked.
* A granted entry that starts in the next cycle was excluded because, if it holds a speculation slot, it waits at S4 for its replay start, a phase that was no victim. Such an entry may now be evicted. Its record is written as started and its queue is set pending (``victim_record``), so its refill finds the slot still held and the refilled entry hands it to the tracker, as for a victim that replays. If the window gives the replay start in the cycle of the eviction, the refill gives it again, which only sets the slot's go flag once more, and allocation clears that flag.
* The last in round-robin order among sending entries is taken only to keep the pick's winner out, and is not needed without a pick (4d058af already takes one alone).
* Entries in the candidate buffer have always moved.
* Entries whose start is far stay excluded. No entry written while the flag is clear can reach that phase, as shown below.

So while the flag is clear the unmoved choice (``victim_unmoved``, from the ``calm`` vectors) passes over only the entry written in the cycle, an entry reserved or being served, and a speculating or waiting entry that a response looks up or updates.
The write accepts an entry that has started and waits for its replay, and an entry whose update leaves it unchanged (``victim_eligible``), so every victim chosen at S3 still qualifies at S4: no entry is picked, no entry chosen can be reserved or enter a service stage, an entry chosen outside those phases cannot become speculating or waiting by S4 (only a service result, an insert or a pick can make it so), and every phase that starts, replays or ends reaches is accepted.
The choice while the flag is set, and the one without an unmoved victim, are those of 4d058af.

Bound
^^^^^

Let held(c) be the park entries held in cycle c and P(c) the park presented in cycle c, 0 or 1. The park presented in c is staged in c + 1 and takes an entry in c + 2.
The store probe counts held(c) plus the park staged in c, that is held(c) + P(c - 1), and a park finds an entry whenever that count is at most ``PARK_ENTRIES``.
The count in c + 1 is at most the count in c plus P(c), since a staged park takes at most one entry and drains and cancels only remove entries.
The flag in cycle c + 1 is set exactly when held(c + 1) + P(c) is at most 2 (``park_load``), so while the flag is set in c + 1 the count in c + 2 is at most 3.

Let the flag be set in cycle f - 1, clear from f to r - 1, and set again in r.
The count in f is at most 3, and from f to r - 1 no entry leaves, so every park presented in those cycles is a grant victim at S4 that has moved.
The count in any cycle up to r is therefore at most 3 plus the moved victims at S4 in f to r - 1, and from r the argument starts again.

Those victims were chosen at S3 in f - 1 to r - 2, all with the flag clear except the first.
Call an entry new when a grant insert that evicted a moved entry at S4 in f or later has written it, whether or not another grant insert has written it again since.
Until r a new entry has not moved, because no pick is made.
It holds a queue that a grant inserted, so it is granted, has started, replays, sends, is finished or waits for a new chunk. No service is chosen for it, so its phase changes only by its start, its replay start and its replay end, and it never speculates or waits, so no response updates it.
It is never free or reserved, since nothing leaves a window and only free entries are reserved, and it is never in the candidate buffer or a service stage.
An insert that writes it is a grant insert that evicts it.
With the flag clear, a new entry is therefore passed over only in the cycle in which it is written.

Suppose that a window evicts moved entries at S4 in cycles s1 < s2 < s3, all in f to r - 1.
The victim of s3 is chosen in c = s3 - 1, with the flag clear because c is at least f + 1, and no unmoved entry qualified.
The entry written in s1 is new in c.
If s2 is less than c, the entry written in s2 is new in c as well, and only one of the two can be written in c.
If s2 equals c, the entry written in c is the moved entry evicted in s2.
Either way a new entry qualifies in c, which contradicts the choice of a moved victim.
Each window thus evicts at most two moved entries from f to r - 1, and the count never exceeds 3 + 4 x 2 = 11, which is ``PARK_ENTRIES`` (``PARK_RESERVE`` of 8).

What is proven, and how.
The bound of 11 is proven by the argument above, from the RTL rules that it names, for any stream, any bank placement of slots and any ``WINDOW_DEPTH``.
That every victim chosen at S3 qualifies at S4 is argued above and checked only in simulation, by the queue state's six-cycle assertion in every bench run.
No formal tool has checked either argument. The pipeline model holds the park entries, the flag and the moved flag for a single window, with one admitted entry in place of three, and a single window cannot reach the two moved victims of this bound (see the Karaj-CCE model checking document).
The model now also takes parks of the other three windows as an input, with at most two of their moved victims while the flag is clear, so the flag can fall while its window holds a moved entry. Its configurations ``dispatch_others`` and ``dispatch_others_window1`` pass, and breaking the hold of picks, the hold of leaves, or the flag's count of the park presented in its own cycle gives an error trace there; the moved-first order of the victim choice still gives none at the model's size. The two victims a window of the other windows are taken from this argument, not checked.
Whether 11 entries can all be needed is not shown: the cases below reach 9.

Review of the bound
^^^^^^^^^^^^^^^^^^^

The bound was worked through a second time from ``descriptor_store``, ``queue_state`` and ``class_window`` alone, and it holds.

The dispatch core has one park output.
In a cycle with a grant victim at S4 the victim owns it, and ``park_valid`` is then the victim's moved flag.
A leave that parks is requested only without a matched grant at S4 (``!s4_grant``), and an eviction for a refill only with S4 empty, so at most one park is presented a cycle.
The four windows share one S4 stage, so at most one window evicts in a cycle.

A park presented in cycle c is staged in c + 1 and takes an entry at the end of c + 1.
The flag is formed in c from the entries held in c + 1 and the park of c, registered, and wired without a further stage to the leave arbitration, the service choice and the pick of all four windows, which use it in c + 1.
Its constant 1 stands for the one park that may still be presented in c + 1.
So when the flag falls in f, at most 2 entries are held in f, and the park presented in f - 1 makes the count exactly 3.
``park_load`` is four bits wide and reaches 13 at most with 11 entries, so its compare does not wrap.

Every kind of leave tests the flag in its own cycle, so no leave parks while it is clear, and a service chosen before the fall waits at its stage or is dropped.
Every park from f on is therefore a grant victim at S4 whose moved flag is set, at most one a cycle.
Those victims were chosen at S3 from f - 1 on, only the first with the flag set, and since no pick is made, an entry that was unmoved when it was chosen is still unmoved at S4, where ``moved`` is read from the flops.
With the argument above of two moved victims a window, the count stays at or below 3 + 4 x 2 = 11, and a twelfth park would fire the store's assertion.

Whether the eleventh entry can be needed was not settled.
The park of f - 1 comes from one window, and that window evicts fewer moved entries afterwards.
If the park was a victim, the queue written in its place has not moved and qualifies for every later choice of that window except in a cycle that writes it again, so the window evicts at most one moved entry after the fall.
If it was a leave, the window's next grant takes the freed entry as a free one, unless a refill reserves it first.
A refill can reserve it only in a cycle without a grant at S0, and, while it is the only free entry, without a grant at S1 or a grant of that window at S2 or S3 (``grant_ahead_one`` and ``grant_ahead_two`` in ``refill_ready``).
The window's first grant after that reaches S3 in the cycle of the refill's write at the earliest, where the written entry is passed over and a moved entry may be evicted.
The next choice passes over the refilled entry only if it speculates or waits and a response for its destination is looked up in that cycle.
Whether a stream can meet that without a cycle in which the bank drains was not worked out.
Without that path the window of the last park before the fall evicts at most one moved entry after it, and 10 entries would do.
No run drives either case, and 11 stays.

Cost: the six park entries beyond the five of F2 are 450 flops (a 10-bit slot, a 64-bit word and a valid flag each) and six clock gates, against 3,450 flops and 46 clock gates for the 46 that 4d058af added, and the victim choice gains a second set of eligibility vectors a window. The RTL was not synthesized (no synthesis was run for this change), so no cell count is given.

Cases
^^^^^

Every case below puts the first slots of its queues in bank 1, holds the traffic (``tx_ready`` low, or the router's credits withheld), and then sends one grant a cycle, so that bank 1 is read in every cycle of the stream.
The counts are the store probe's peaks, from runs alone with ``tb/park_probe.sv`` bound in and seed 1, in the bench's simulator. Seeds 2 to 5 give the same peaks for the first eight cases.
``tb/victim_probe.sv``, bound in beside it, counts the victims that wait for their replay start.
``Rules of 4d058af`` is the RTL of baa9179 with ``PARK_RESERVE`` set to 8, so 11 entries.

.. list-table:: Park entries needed, ``test=limits`` cases with the store probe
   :header-rows: 1

   * - Case
     - Stream
     - Rules of 4d058af, 11 entries
     - Fix (11 entries)
   * - ``victims_tx``, ``victims_credits``
     - 48 grants, class 0 window of twelve moved queues
     - 4 and 4
     - 4 and 4
   * - ``victims_spread_tx``, ``victims_spread_credits``
     - 16 grants, classes in turn in pairs, four windows of twelve moved queues
     - 8 and 8
     - 8 and 8
   * - ``victims_alternate_tx``, ``victims_alternate_credits``
     - 16 grants, classes in turn one by one
     - 4 and 4
     - 4 and 4
   * - ``victims_starting_tx``, ``victims_starting_credits``
     - 16 grants, classes in turn in threes, the first of each three with a wait of 6 cycles
     - both fail the store's assertion at 5,208 ns
     - 9 and 9
   * - ``victims_replay_tx``, ``victims_replay_credits``
     - as ``victims_starting``, with speculation before the queues park, so that the queue that starts holds a slot
     - both fail the store's assertion at 5,623 ns
     - 9 and 9, with four victims that wait for their replay start

``victims_spread`` sends each window its grants in pairs, the pattern of the bound's two moved victims a window: the second grant of a pair finds the first one's entry being written.
In ``victims_starting`` the first queue of each three starts in the cycle in which the third grant's victim is chosen. The rules of 4d058af pass it over and evict a third moved queue in every window, and the fix takes it.
In ``victims_replay`` that queue holds a slot, so at the write it waits for its replay start and is evicted as started. Its replay leaves after the hold ends, and the bench checks it.
The started record itself is not told apart by these cases: with the granted record in its place (a scratch change), ``victims_replay`` passes with the same figures, because the start has just passed, so the sweep finds the granted record due at once and sets the queue pending as well. The started record matters for an entry that has waited some cycles for its replay start, whose granted record would name a start about 4,096 cycles later by a reading of ``near_code`` (not run), and no case drives that.
No case passes over a new entry for a lookup or a service, since neither can do so after the fix, and none reaches 11, which needs three entries held in the bank when the flag falls as well as two moved victims in every window.

Drain of the write queue
~~~~~~~~~~~~~~~~~~~~~~~~

A word of the head bank is never read and written in one cycle, and a grant takes the read port at S0 whatever becomes of it later, also when it is dropped at S1 as stale or in flight.
With the room flag alone, a grant that read the word at the head of the write queue therefore held the drain.
In ``test=limits`` case ``drains_tx``, matched grants to parked queues write a record through port B in every cycle while an activation enters through port A.
The queue holds 4 words when the stale second grants for destinations 96 and 97 arrive in consecutive cycles while their word 48 is at the head.
It grows to 6 and then 8 words, and the write queue assertion fails at 5,078 ns with a staged record and an activation on top (on 1ea43df; with F2 and F3 the same sequence comes four cycles later and fails at 5,082 ns).

The drain is now moved instead of lost.
In a cycle in which a grant reads the head's word, the second entry is written to the bank if it belongs to another word, which no read touches in that cycle, because the grant holds the read port and the sweep and refills are not issued.
If the second entry belongs to the head's word, it is merged into the head entry, its fields over the head's, and the write port rests.
Either way a word leaves the queue, and later reads still lay the remaining entries over the bank in their order.
Only a lone entry waits while a grant reads its word.

The bound follows from that rule.
Whenever the queue holds two words or more, one word leaves it, as if no grant had read the head.
A wait needs a lone entry, so after any run of grants the queue holds at most one word more than a queue that was never held, and only until that queue is empty again.
The occupancy abstraction of the review was rerun with this rule: a lone entry may wait in any cycle and without limit, any other non-empty cycle drains one word, port B may be valid in every cycle, port C while the load is at most 3, and any commit the flag allows may become an activation.
It never overflows, and the words, staged records and activation of a cycle never exceed 8.
The same search with a held drain overflows with two lost drains and holds with one, as in the review.
With the moved drain it also holds with the flag's spare word taken away, so that word is now margin; it is kept, which leaves the intake's rate unchanged.
The hold queue and the store's park entries are not affected by the change.

The bench sees both new paths.
In the four-state simulator, with an uncommitted counter in the queue state, ``drains_tx`` has 8 grant reads of the head word, each moved to the second entry, ``drains_credits`` with ``+drains_lag=0 +drains_stream=4`` has 4 (2 written from the second entry, 2 merged), the whole ``test=limits`` run has 18 (17 written from the second entry, 1 with a lone entry), and ``test=fill`` seed 25 has 9 (2 written from the second entry, 7 with a lone entry).
The assertion's sum of words, staged records and activation reaches 8 in the ``test=limits`` runs and 6 in ``test=fill`` seed 25.
A merge that drops the second entry's fields fails the ``drains_credits`` run above on a decision check at cycle 7,666.
Writing the second entry's data at the head's word fails the bank's read-and-write assertion in ``drains_tx``, ``drains_credits``, ``test=limits`` and ``test=fill`` seed 25.

The new logic is a compare of the first two entries' word addresses, from flops, and a two-way select of the write port's address, data and mask by the existing compare of the grant's word with the head's.
The merge feeds only the head entry's flops.
Synthesis at three threads of the change on 1ea43df, before F2 and F3, gives 87,926 cells and misses the clock by 46 ps in its estimate of the layout, on a path from the S1 read merge through the head descriptor read to the reservation unit, which the change does not alter.
Main was not synthesized at three threads beside it, so no change of the margin is assigned to the change.
Not run: the pipeline model, whose head bank writes are immediate and which has no write queue, and layout.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
   * - ``test=workload``
     - R2, R5, R7, R11
   * - ``test=grant_window``
     - R3, R12, S1, M2, M4, M5, M6
   * - ``test=replay``
     - R1, R3 (a grant for a window full of replaying queues), S2, S3, M1, M3
   * - ``test=credits``
     - R4, R8, R14
   * - ``test=resets`` (the core reset case, then the pass-through reset case, in one run)
     - R6, R9, S4
   * - ``test=fill`` seeds 25, 1 and 6 (random traffic, then a fill of the store with ``tx_ready`` low)
     - F1
   * - ``test=limits`` (the store, the intake entries, the park entries, the write and hold queues, the handoff queue, grant victims in one bank, and a long run at one bank's edge, each with ``tx_ready`` low and with credits withheld, except the grant victims with speculation, with ``tx_ready`` low only; grants at the end of speculated messages beside a busy handoff queue; second grants of a chunk around the end of its message; victims among started queues, the first decision of a grant inserted among them, and parks beside decisions, for the park room flag and the victim choice's mutants)
     - F1, F2, F4, F5
   * - ``test=long_wait``
     - S5
   * - ``test=scan_clocks``
     - none; it runs the engine and the pass-through bus on the scan clocks with ``test_mode`` high
   * - ``test=limits``, rule cases after the limit cases (``case=NAME`` runs one alone): ``back_to_back`` (plain messages of 1, 2, 3, 8 and 32 packets to one destination, queued with ``tx_ready`` low, must leave at one decision a cycle); ``back_to_back_classes`` (the same with the class changing at every message); ``one_destination_intake`` (one-packet plain messages offered in every cycle with ``tx_ready`` high must be taken at one descriptor a cycle, for destination 77 and for destinations 40 and 41 in turn); ``ttw_rewrite`` (``ttw`` written while one chunk holds a slot from before the previous write and another still speculates, whose decisions must keep the ``ttw`` that it started with); ``parked_start`` (a queue parked by a grant of wait 2100 beside a class window held by plain messages of ``WINDOW_DEPTH`` + 2 destinations, whose first decision must come within one tick and one sweep of its start, plus the picks that may go ahead of it); ``overfull_window`` (class 3 alone with three times ``WINDOW_DEPTH`` destinations, one-packet chunks that speculate and grants with short and far waits, so that refills evict far granted queues while other grants are inserted, and every message must be sent); ``resident_reserve`` (a reserve flit of a parked chunk held back for 9,700 cycles by channel 0 credits is sent again no sooner than 8192 cycles after it left, and within the start code's tick and a sweep after that, and so is that of a second chunk that speculates in its window with ``tx_ready`` low; ``held_reserve``, run alone, requires only the parked chunk's); ``evicted_start`` (a started chunk evicted by a wait-0 grant into a class window of started chunks, which plain messages of ``WINDOW_DEPTH`` + 2 destinations then keep full, must send again within one tick and one sweep of its eviction, plus the picks that may go ahead of it); ``ttw_third`` (``ttw`` written twice while two chunks hold slots with the older values, after which every starting chunk must take a free slot and speculate with the newest value); ``busy_resend`` (a class 1 chunk whose first reserve flit the remote node drops, while class 0 takes a decision in every cycle under ``class_policy`` 1, must send the flit again within 8192 + 4,300 cycles). ``follower_class_share`` (under ``class_policy`` 7, with every message plain and destination 77's one-packet messages alternating between classes 2 and 3, 150-packet messages of classes 0, 1 and 2 must each take at least 300 of 1,000 decisions); ``urgent_behind_follower`` (a speculative decision marked urgent by its grant while a train follower waits ahead of it in its class must leave within 16 cycles of the grant's acceptance, eight after the latest mark); ``class_change_intake`` (one-packet plain messages offered in every cycle to destinations 40 and 41 in turn and then to destination 41 alone in classes 1 and 3 in turn must be taken and sent at one a cycle over cycles 2,500 to 3,499); ``pair_classes_intake`` (one-packet plain messages to destinations 40 and 41 in turn, with the class changing at every message, must be taken at one descriptor a cycle); ``random_intake`` (one-packet plain messages to random destinations, in eight sequences of fixed seeds, must be taken at one descriptor a cycle). ``back_to_back_long`` (8 and 32 packets) runs by name only
     - F6 (``overfull_window``), F7 (``parked_start``, ``evicted_start``), F8 (``resident_reserve``, ``held_reserve``), F9 (``ttw_rewrite``), F10 (``back_to_back``, ``back_to_back_classes``, ``one_destination_intake``), F11 (``ttw_third``), F12 (``busy_resend``, ``resident_reserve``), F13 (``follower_class_share``, ``urgent_behind_follower``), F14 (``class_change_intake``, ``pair_classes_intake``, ``random_intake``, ``one_destination_intake``); interface rules: a grant applied once (Where requests meet), a parked queue's start, a message below ``nmin`` sent at once, a starting chunk's speculation while a slot is free, and the reserve flit sent again (Sending a message), and chunks keeping their time-to-wait (Configuration registers)
   * - scan shift simulation and floorplan check
     - R10, R13, C1

