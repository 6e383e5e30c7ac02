# Karaj-CCE

Karaj-CCE is the speculative-reservation and congestion-avoidance engine of one port of a 400 Gb/s lossless cluster NIC.
It queues message descriptors for 256 destinations, reserves bandwidth at each destination with single-flit reservations, sends speculative packets while the reservation is in flight, replays the unacknowledged ones at the granted start time, and issues one transmit decision per cycle.
It also grants the reservations that other nodes make to this one, and carries the NIC's 576-bit receive data bus from the MAC on the north edge to the DMA engine on the south edge.
The block is one flat level, `karaj_cce`, in ASAP7 at 900 MHz, with nine SRAM macros and full scan in 16 chains over four staggered shift groups.

![Floorplan of route_18: standard cells by unit, the nine SRAM macros named, and the receive bus bands along the north and south edges](runs/karaj_cce_floorplan.png)

The routed layout of route_18 (the RTL of commit 30b9b05, with the mends F1 to F14, and the flow of commit 3cedd8c), drawn by `make floorplan-picture`: each standard cell in the colour of its unit, the SRAM macros named, and the two bands of the pass-through bus along the north and south edges. [runs/karaj_cce.png](runs/karaj_cce.png) shows the same layout with its clock tree. route_16's pictures are kept as [runs/route_16_karaj_cce_floorplan.png](runs/route_16_karaj_cce_floorplan.png) and [runs/route_16_karaj_cce.png](runs/route_16_karaj_cce.png).

## Sign-off

**The RTL of this commit (30b9b05: the follower hold of F13, and the train's start at a handoff and the store's sixteen intake entries of F14) is laid out as route_17, which misses setup and has no sign-off run.** `make synth pnr-final` routes it with 0 router violations, but after the post-route repair its worst setup slack at SS is -38.4 ps at 489 endpoints on the flow's extraction, against +0.2 ps for route_16; the worst paths start at the phase flops of class window 1, whose clock arrives 107 ps after that of the capturing flops in another scan group's clock tree, on the train's hand-in path between windows ([runs/route_17_follower_hold.rst](runs/route_17_follower_hold.rst)). The last layout with a whole sign-off is route_16, of the RTL of 48cc193, below; the figures of the targets table are route_16's unless a row names route_17.

**route_16, the layout of commit 48cc193 (the RTL with the mends F1 to F12 and the plain train of F10), ran the whole sign-off to its verdict, SIGNOFF OPEN, and is not signed off.** `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4` in a clean clone of 312162d with an empty build folder, 3 h 12 min of sign-off ([runs/route_16_signoff.rst](runs/route_16_signoff.rst)):
- 24 checks passed, goals among them (6 of 6), and nothing else failed;
- clocks, sdc, constrained and exceptions were stopped by the command's time-out and stand open under their `tool:` rows (below);
- six checks had nothing to judge (frozen, antenna, rebuilt, levels, faults, record);
- `runs/signoff.csv` holds the 15 figures that this run recorded;
- the own checks on its final netlist: four-state scan shift (16 of 16 chains), the four-state reset check (3,059 decisions and 272 control flits in 6,000 cycles, no control output unknown), shares, shift IR and bumps passed; the floorplan check passed with its one open item, the starting utilization of 55.1%; clock arrivals passed, with the farthest port register, `intake.port_data[6]`, 54.1 ps from the mean arrival at SS against the 55.6 ps bound. The make took 3 h 20 min and exited 0.

The clean clone built the same netlist and final DEF, byte for byte, as the work tree's build of route_16. Two earlier starts of that clone were killed by the kernel for lack of memory, the first with an early run of the placed design beside it and the second at 6 jobs alone: at this size a timing session takes 10 to 13 GB. The run above used 4 jobs, with 32 GB of swap added to the machine.

route_15 (commit 6cd7685, the mends F11 and F12) and route_14 (commit 12d3428, the mends F6 to F10) ended their whole runs the same way, SIGNOFF OPEN ([runs/route_15_signoff.rst](runs/route_15_signoff.rst), [runs/route_14_signoff.rst](runs/route_14_signoff.rst)).

**Release 1.0 is commit f32165e, the layout route_13, and it is not signed off.** Its release run, `make signoff SIGNOFF_ARGS=--release` in a clean clone of f32165e with an empty build folder, ended with **SIGNOFF FAIL** ([runs/release_1_0.rst](runs/release_1_0.rst)): clocks, sdc, constrained and exceptions failed on the command's time-out, under the release bars their `tool:` rows do not stand, and the other 25 checks passed, `record` among them. The record run of route_13 before it, signoff_13 at 9f7cfb6, ended with SIGNOFF OPEN ([runs/route_13_signoff.rst](runs/route_13_signoff.rst)). No release run of route_14, route_15 or route_16 has been made: it would fail on the same four checks, and route_16 still carries the misses listed under Status.

Only SIGNOFF PASS is signed off. What stands in for the four audit-fed checks is listed below.

A whole run took 2 h 35 min to 2 h 45 min at 6 jobs up to route_15, and 3 h 12 min at 4 jobs on route_16, whose timing sessions do not fit the machine's memory six at a time.

Four checks cannot end on this design: clocks, sdc, constrained and exceptions.
- All four wait on one timing audit session a mode, which lists the paths at each of the 1,472 ports one at a time with the parasitics read.
- The audit goes over the ports twice a mode, before the path exceptions are replayed and after. In release 1.0's run func's first pass wrote 464 of the 1,472 ports in its hour, about 5.1 s a port, and capture's 163 ports at about 3.2 s a port after a census of half an hour; shift wrote none. In signoff_14 the stopped audits held the first pass's lines for 528 ports (func) and 199 (shift and capture), in signoff_15 for 373 (func) and none (shift and capture), and in signoff_16, with its timing sessions partly in swap, for 29 (func) and none. A mode thus needs about 4 to 5 hours. (route_8's single queries of 10.7 to 16.9 s had given 8.7 to 13.8 hours.)
- The command's time-out stops each audit after an hour (patience 3). In release 1.0's run it stopped shift's and func's at 20:12 and 20:16 and capture's, which waited an hour for a slot, at 21:11; signoff_16, signoff_15, signoff_14, signoff_13, signoff_12 and route_11's runs went the same way. A patience of about 15 would let the audits end, and a whole run would then last over six hours; no such run was made.
- Each of the four stands in `signoff/pending` with a `tool:` reason, which the record run accepts (OPEN) and the release run does not (FAIL).
- What stands in for them: `signoff --early` judges sdc, constrained and exceptions in every mode on the placed design in CI, and the own check `make clock-arrivals` judges clock-pin slew and the port registers' clock arrivals on the routed design, with sign-off's extraction when a sign-off run has made one.

Earlier whole runs: route_14 (signoff_14, SIGNOFF OPEN, above); route_13 (signoff_13, SIGNOFF OPEN, and release 1.0, SIGNOFF FAIL, above); route_12 (SIGNOFF OPEN, [runs/route_12_signoff.rst](runs/route_12_signoff.rst)); route_11 (the RTL with F1 to F3) ended with SIGNOFF FAIL on electrical's `port_buffers` and the four audit-fed checks ([runs/route_11_signoff.rst](runs/route_11_signoff.rst)); route_8, on the frozen RTL, passed 23 checks and was stopped at 2 h 26 min once the audits had timed out, with no verdict ([runs/route_8_signoff.rst](runs/route_8_signoff.rst)); route_10 ran at 7 jobs, and the kernel killed the command for lack of memory 24 minutes in ([runs/route_10_fill_fix.rst](runs/route_10_fill_fix.rst)). Sign-off runs at 6 jobs.

## RTL freeze

The RTL was frozen at commit 63adb7c. The floorplan script gives the frozen netlist (87,939 cells, 17,820 flops) a die of 270.00 x 136.08 um and a core of 267.84 x 133.92 um at (1.08, 1.08), at 51.9% utilization for the 52% target. Six changes followed the freeze, each for a failing bench run, each in its own commit and in the design review's Faults found after freeze: 0c489e6 holds the intake off the queue state's write queue and hold queue by a registered room flag, because `test=fill` seed 25 overflowed the write queue (F1); b2343cf gives the descriptor store a park room flag for leaving entries, and a victim that sent nothing parks no word, because `test=limits` overflowed the park entries (F2); 07cabdf and fea52d8 replace the mark queue, which dropped marks, by a flag for each destination inserted by a grant (F3); and 4075477 moves the write queue's drain to its second entry when a grant reads the head word, because two such reads in `test=limits` overflowed the write queue (F1). 6acca17 drops a grant whose destination a class window offers as a finished message, because `test=limits` case `repeated_grants` inserted a stale second grant of a finished chunk (F5). 4d058af and 6bc04e0 hold the windows' picks, services and leaves while the store's park room flag is clear, take unmoved victims first and give the store 11 park entries, because the `test=limits` grant victim cases overflowed the park entries (F4). The RTL with F1 to F3 synthesizes to 89,167 cells, 17,969 of them flops, at 52.5% starting utilization in the frozen outline (route_11); with F4 and F5 to 91,595 cells, 18,419 of them flops, at 53.6% (route_12), and, with the OAI22 selects open to synthesis and layout, to 91,521 cells at 51.4% (route_13). The floorplan script takes the frozen outline for every netlist. The mends F6 to F10 of the design review (a stale eviction, a started queue kept out of a window, the resend timer, a started chunk's time-to-wait and the read-ahead of a destination's next plain message) followed the faults that a drive of the ports found in release 1.0; with them the RTL synthesized to 95,200 cells, 18,541 of them flops, at 52.1% (route_14, commit 12d3428). The mends F11 and F12 (a time-to-wait for each speculation slot, and a resend timer for a chunk that stays in its window) followed faults that a drive of the ports found in route_14; with them the RTL synthesized to 95,524 cells, 18,960 of them flops, at 52.6% (route_15, commit 6cd7685). The plain train that mends F10 for every size and class of message (commit 48cc193) brings it to 103,646 cells, 19,509 of them flops, at 55.1%, over the 52% target and outside the floorplan check's 1%, which stands as an open item (route_16). The follower hold of F13 and the store's sixteen intake entries of F14 (RTL at 30b9b05) bring it to 108,722 cells, 20,574 of them flops, at 57.3% (route_17, and route_18, which lays out the same netlist with the flow of 3cedd8c). The specification's section Size counts the netlist of route_18 by unit.

## Targets and results

Figures come from signoff_16, the whole sign-off of route_16 (commit 312162d, the RTL of 48cc193 with the mends F1 to F12 and the plain train of F10, [runs/route_16_signoff.rst](runs/route_16_signoff.rst)), unless the last column names another run. Release 1.0 (commit f32165e, route_13) gave the figures of [runs/release_1_0.rst](runs/release_1_0.rst).

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Core clock 900 MHz (1111 ps) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | missed on route_17: -38.4 ps at SS on the flow's extraction after the post-route repair (489 endpoints; no sign-off run). route_16: +20.7 ps worst setup slack (func SS, `store.entry_valid[1]` to the write data of `store.desc3`); +262.2 ps at TT, +363.8 ps at FF; +0.2 ps on the flow's extraction after the post-route repair resized 63 cells (route_16) | route_17; signoff_16; route_16 |
| Receive bus clock 781.25 MHz, 38 ps uncertainty | met in every session (slack 54 of 54) | signoff_16 |
| Hold at FF, 8 ps uncertainty, every mode | +13.2 ps at FF in func, shift and capture, +23.5 ps at TT, +31.8 ps at SS; +14.5 ps on the flow's extraction (route_16) | signoff_16; route_16 |
| Shift and capture at the 10 ns scan clocks, 2 ns stagger | setup +645.1 ps at SS, hold +13.2 ps at FF | signoff_16 |
| Port budgets 555, 445 and 575 ps from the mean clock arrival | sdc, constrained and exceptions open on the command's time-out under `tool:` rows (they failed release 1.0's run); `signoff --early` passes all three in func, shift and capture on the placed design (route_16) | signoff_16; route_16; CI |
| Clock-pin slew 60 ps at TT; port registers within 5% or 30 ps of the mean arrival | clocks open on the command's time-out under its `tool:` row; own check on sign-off's extraction: worst clock-pin slew at TT 28.2 ps, port registers within 54.1, 32.3 and 20.3 ps of the mean at SS, TT and FF on `core_clk` (bound 55.6 ps; `intake.port_data[6]` is the farthest, 1.5 ps inside the bound at SS) and within 5.6 ps on `rx_clk` | signoff_16, own check clock-arrivals |
| Port buffers, slew, capacitance at every digital port | electrical 19 of 19, `port_buffers` among them | signoff_16 |
| 2:1 outline, longer east-west, 52% starting utilization; die at most 36,742 um2 | die 270.00 x 136.08 um (36,741.6 um2, goals 6 of 6), core 267.84 x 133.92 um; missed: 57.3% starting utilization for route_17 (58% after detailed placement; 55.1% for route_16), open in `signoff/pending` as `floorplan_utilization`, since the die goal leaves no larger outline | signoff_16; route_17, floorplan check |
| Signal routing on M1 to M7, power on M8 and M9 | routing 6 of 6; wire on M2 to M7 only (939,677 um) | signoff_16 |
| Bumps: one 50 um array, rails alternating | 6 x 3 bumps from (10.00, 18.04) um, nine a rail; own check `bumps` holds the sign-off sources to the straps | signoff_16 |
| Static IR 2.4% at the workload's power (sign-off) | VSS 1.64% (11.5 mV, at the seq bank), VDD 1.21% (8.44 mV) at 94.63 mW | signoff_16 |
| Static IR 3% at 1.25 times the larger of functional and shift power | shift 37.61 mW, functional 94.63 mW; at 118.29 mW VDD 1.51%, VSS 2.05% | signoff_16, own IR check |
| SLVT at most 28% of cells | 16.03% | signoff_16, own shares check |
| Hold buffers under 8% of cell area | 4.41% | signoff_16, own shares check |
| 16 scan chains, four a shift group, core chains within 10% | 16 chains; core chains 1,310 and 1,311 flops, rx chains 580 and 581 | signoff_16, floorplan check |
| Lockup latch at every step between shift groups, none between 0 and 3 | four lockup latches; the four-state scan shift simulation of the final netlist passes on all 16 chains; the four-state reset check on the final netlist: no control output unknown in 6,000 cycles after reset, with 3,059 transmit decisions (1,941 plain ones inside the lifetime window, 375 speculative, 57 replays) and 272 control flits sent (181 grants, 91 reserve flits) | signoff_16, own scan checks |
| DRC and LVS | 0 DRC violations on 76 of the die's 378 windows; LVS traces the GDS's metal to the cells' pins (ASAP7 has no LVS deck) | signoff_16 |
| Equivalence, RTL match, gate simulation, crossings, structure | pass (the RTL match rests on random cycles at 16 of 60,137 compare points); `make equiv` passes on route_16 | signoff_16; route_16 |
| Descriptor, control and transmit rates 100% | 100, 100, 100 in `test=workload` (goals 6 of 6) | signoff_16 |
| One transmit decision a cycle, also for plain messages to one destination (requirements, Function) | met in the whole bench at 30b9b05 for one destination and for classes and patterns that change: 1.000 decisions a cycle for plain messages of 1, 2, 3, 8 and 32 packets, of one class (`back_to_back`) and with the class changing at every message (`back_to_back_classes`); destination 41 alone in classes 1 and 3 after 40 and 41 in turn, 1.000 descriptors and 1.000 decisions a cycle (`class_change_intake`); random destinations, 2,500 of 2,500 descriptors in each of eight sequences (`random_intake`); under `class_policy` 7 with a train in classes 2 and 3, classes 0 to 3 take 333, 333, 334 and 0 of 1,000 decisions (`follower_class_share`). Missed for two destinations in turn: 0.828 descriptors a cycle for 40 and 41 with classes in turn (`one_destination_intake`), 0.828 from cycle 500 and 0.916 over the last 500 cycles of the offer with the class changing at every message (`pair_classes_intake`); both by `make bench-misses`, which fails | 30b9b05, 0d7a061 |
| Grant selectable within six cycles | the queue state's assertion holds in every bench run, the `test=limits` grant victim cases included; at the ports, the first decision of a wait-0 grant inserted among started queues leaves 17 and 20 cycles after the grant, within the 28 that the documents allow (`test=limits` case `victim_entry`) | signoff_16; 082a306 |
| Planned size: about 109,000 cells synthesized, 134,000 placed (corrected at trial synthesis from about 50,000 to 88,000 and 108,000, and after the fixes and mends that followed the freeze) | 108,722 synthesized and 133,512 placed (route_17); 103,637 synthesized (sign-off's count) and 127,405 placed (route_16) | route_17; signoff_16 |
| Nine SRAM macros, 5,056.1 um2 | nine macros, 5,056.13 um2 | signoff_16 |
| Mutants: 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 17 of 20 (85%) at 57f1496 and in signoff_16; four survivors listed under Status | CI at 57f1496; signoff_16 |
| Coverage: 90% of lines and branches | 98.88% of lines, 97.75% of branches | signoff_16 |
| Bench within sign-off's 40 s | missed at 57f1496: 20 of 20 items, but 41 s of RTL simulation in CI (58 s in a work-tree run beside a layout), since the whole `test=limits` run now ends at cycle 323,802 with the four rule cases of F13 and F14; 34.1 s in signoff_16 | CI at 57f1496; signoff_16 |
| Murphi models of the protocol and the dispatch pipeline | all eight configurations pass: the message model (9,504,299 and 6,736,165 states) and the pipeline model with one window entry (2,730,470 states, 253 s, with the sweep's reinsert of a due queue in the refill path), two entries (2,193,824 states, 156 s), the parks of the other three windows as an input (1,271,752 states, 196 s, and 478,618 states, 164 s), and the read-ahead of a destination's next plain message with one and two entries (634,268 states, 37 s, and 2,429,160 states, 199 s); 25 planted faults give error traces, among them the reinsert that takes only a free entry and two faults of the read-ahead; the moved-first victim order gives no error when broken, so it rests on the design review's argument (Status); the read-ahead configurations model the design before 48cc193, and the plain train that replaced it is not modelled | `make -C murphi` (1,090 s) and `make -C murphi mutants` (1,066 s) at 989be8c to 55ea818, 3 threads |
| CI within 20 minutes | 14 min 50 s on a clean clone of 0083cee with an empty HOME (bench part 888 s, layout part 594 s, checks 14 s with the four-state reset check on the RTL), the RTL and bench of route_17 | clean clone |

## Status

Closed in this round of work (RTL at 30b9b05, bench at 0d7a061), with the design review's rows F13 and F14, which give each fault, its cause, its fix and its runs:

- A train follower no longer holds its class (F13): a segment's first decision waits in its window's follower hold beside the candidate buffer, so the other destinations of its class, urgent speculative decisions among them, go on (the specification, section Dispatch). The cases `follower_class_share` (500, 500, 0 and 0 of 1,000 decisions for classes 0 to 3 on 48cc193; 333, 333, 334 and 0 at c7968ca) and `urgent_behind_follower` (the urgent decision leaves 28 cycles after its grant's acceptance on 48cc193, 6 at c7968ca; at most 16 allowed) are in the whole bench.
- A train starts at a handoff into a free entry of another class too (F14): `class_change_intake` takes and sends 0.088 and 0.091 a cycle on 48cc193 and 1.000 and 1.000 at 6c3b95f, in the whole bench.
- The store takes a descriptor a cycle for random destinations (F14): sixteen intake entries drained oldest first, a pooled read that leaves its bank to a drain, and the intake's room from registered entry flags; `random_intake` loses 1, 5, 3 and 8 of 2,500 descriptors with seeds 1, 3, 9 and 47 on 48cc193, and none in its eight sequences at 30b9b05, in the whole bench.
- These cases pass at window depth 24 as well (a scratch copy with `WINDOW_DEPTH` 24 in the RTL and the bench), and `back_to_back` and `back_to_back_classes` still give 1.000 for every size.
- The specification's sections Dispatch, Descriptor path, Class select, Size and Outline, the design review and `signoff/pending` follow the RTL of 30b9b05 and route_17; the integration notes still describe route_16, the last layout signed off to a verdict.
- CI on a clean clone of 57f1496 with an empty HOME passed its three parts in 13 min 27 s.

Closed in the round of route_16 (commit 48cc193), with the design review's row F10, which gives the fault, its cause, its fix and its runs:

- Plain messages to one destination at one decision a cycle, for every size and class (F10): a plain train in the queue state reads the destination's next messages through the descriptor store's chained read, one slot a cycle, hands a message of the current entry's class into the entry in place at its last pick, and one of another class into a free entry of its own window, and orders the windows' decisions by epochs (the specification, section Dispatch). The cases `back_to_back` (class 1) and `back_to_back_classes` (the class changing at every message) fail on 6cd7685 (0.172, 0.342, 0.511, 1.000 and 1.000, and 0.093, 0.169, 0.236, 0.453 and 0.777 decisions a cycle for 1, 2, 3, 8 and 32 packets) and give 1.000 for every size at 48cc193; both are back in the whole bench (3e68de1).
- Descriptors to one destination at one a cycle: the new case `one_destination_intake` offers a one-packet plain message in every cycle with `tx_ready` high; for destination 77 it counts 0.214 descriptors a cycle on 6cd7685 and 1.000 at 48cc193. Its second part, two destinations in turn, is still open (below).
- The two sentences of the specification that gave the read-ahead's rates as the design's, and the README's target row and Status item that did, are gone; the design review's row F10 gives the train and its tests.
- route_16, the layout of 48cc193: synthesis gives 103,646 cells, 19,509 of them flops, and 55.1% starting utilization in the frozen outline (open, below); the flow routes with 0 router violations, and the post-route repair resized 63 cells, leaving +0.2 ps of SS setup and +14.5 ps of FF hold on the flow's extraction ([runs/route_16_plain_train.rst](runs/route_16_plain_train.rst)). `make equiv`, `make views views-read` (nine reads), `signoff --early` on the placed design, the four-state reset check and the four-state scan shift simulation pass on it.
- A whole sign-off of route_16 to its verdict, SIGNOFF OPEN, with nothing failed beyond the four audit-fed checks, which were tried again and timed out, and the own checks on its final netlist (section Sign-off; [runs/route_16_signoff.rst](runs/route_16_signoff.rst)). Its bench judged the bench of 3e68de1, with both `back_to_back` cases in the whole run: 20 of 20 items in 34.1 s of RTL simulation, under the 40 s limit.
- The integration notes and Model checking follow route_16.
- CI on a clean clone of 5a6b72b with an empty HOME passed its three parts in 12 min 15 s.

Closed in the round of route_15 (commit 6cd7685), each fault with its rule case and its row F11 or F12 in the design review: speculation stopped by a third `ttw` value (F11, case `ttw_third`), and a chunk that stays in its window without a grant never sending its reserve flit again (F12, cases `busy_resend` and `resident_reserve`); its whole sign-off, signoff_15, ended SIGNOFF OPEN ([runs/route_15_signoff.rst](runs/route_15_signoff.rst)).

Closed in the round before (route_14, commit 12d3428), each fault with its rule case and its row F6 to F10 in the design review:

- A granted chunk freed from its class window by a stale eviction (F6, case `overfull_window`).
- A started queue kept out of a window full of sending queues (F7, cases `parked_start` and `evicted_start`).
- The gap between one destination's messages of one class, for messages of six packets or more (F10, case `back_to_back_long`; the plain train of route_16 replaced that read-ahead).
- The reserve flit's resend timer on a reserve time that stands still while a reserve flit waits for channel 0 (F8, case `held_reserve`).
- A started chunk's time-to-wait kept through changes of `ttw` (F9, case `ttw_rewrite`; the fix is now F11's).
- Signals used before their declaration, and a whole sign-off of route_14 to its verdict, SIGNOFF OPEN ([runs/route_14_signoff.rst](runs/route_14_signoff.rst)).

Closed in earlier rounds:

- Release 1.0: `make signoff SIGNOFF_ARGS=--release` at the release commit f32165e, in a clean clone with an empty build folder, ran to its verdict, SIGNOFF FAIL, with clocks, sdc, constrained and exceptions failed on the command's time-out and the other 25 checks passed, `record` among them; the block is not signed off ([runs/release_1_0.rst](runs/release_1_0.rst), section Sign-off above). The run also gave the audits' measured rates, which replace route_8's estimate in the pending rows.
- The pipeline model takes the parks of the other three class windows as an input, allowed only where the design can present one, in two new configurations that pass; three of F4's flag rules that gave no error when broken now give error traces and are in `make -C murphi mutants` (Model checking, section Parks of other windows; `make -C murphi -j 4 all mutants` at 50264fe: six configurations pass, 22 faults found, 529 s).
- A whole sign-off of route_13 to its verdict: `make signoff SIGNOFF_ARGS=--record` in a clean clone of 9f7cfb6 ended with SIGNOFF OPEN (the four audit-fed checks open, nothing else failed), with the starting utilization met, and wrote `runs/signoff.csv` ([runs/route_13_signoff.rst](runs/route_13_signoff.rst)).
- A whole sign-off of the RTL with F1 to F5 to its verdict: `make signoff SIGNOFF_ARGS=--record` on route_12, in a clean clone of fd25028 with an empty build folder, ended after 2 h 42 min at 6 jobs with SIGNOFF OPEN (24 passed, the four audit-fed checks open, nothing else failed) and wrote `runs/signoff.csv` ([runs/route_12_signoff.rst](runs/route_12_signoff.rst)). A second build of the same commit in another folder gave the same netlist, placed DEF and final DEF byte for byte, and a GDS that differs only in its date records, so a release run rebuilds the recorded layout. route_11's whole run before it ended with SIGNOFF FAIL on `port_buffers` ([runs/route_11_signoff.rst](runs/route_11_signoff.rst)).
- The starting utilization: four attempts on the synthesis and layout settings, none on the RTL ([runs/synth_2_utilization_attempts.rst](runs/synth_2_utilization_attempts.rst)). A count of route_12's netlist showed that 11,517 of its 18,040 inverters stood at flop outputs, mostly in front of AO32 cells used as two-way selects. With OAI22xp33 and OAI22xp5 open to synthesis and layout, the selects take the flop's inverted output directly; the netlist shrinks by 4.5% to 16,974.7 um2 and starts the frozen outline at 51.4%, and the floorplan script, which had shrunk the die for a smaller netlist, now holds the frozen outline. route_13 routes with +10.9 ps of SS setup and +11.1 ps of FF hold on the flow's extraction, and its row left `signoff/pending`. The area goal with a smaller synthesis derate and registers that may hold their complement changed nothing, and all fractional sizes overshot to 48.6% and lost 18.5 ps of setup.
- The bench's time: sign-off's bench check took 32.7 s of RTL simulation in signoff_13, 31.5 s in signoff_12 and 32.2 s at 082a306, under its 40 s (43 s at 73efc86).
- The integration notes and the specification's section Size follow route_13: pins, chains, lockup latches, polarity and the views' reads were read from its files, and its cells are counted by unit.
- The `core_clk` port buffer: the scan stitch now buffers `core_clk` at its port as it does the scan clocks, since the tree builder had left the clock mux cells on the port's net; sign-off's electrical passes 19 of 19 on route_12.
- One bump array of 50 um pitch, the rails alternating, six by three from (10.00, 18.04) um, and a grid redesigned where the drop was spent: the macros' M5 straps took most of it, so the macro grid gained M5 straps every 1.35 um and M6 and M7 straps every 2.7 um, and the M8/M9 straps stand 50/8 um apart a rail a quarter pitch off the sites (route_7; the design review, section Power grid review).
- The planned size and the outline of the specification, derived from the frozen netlist by unit.
- The rx chains' unknowns in four-state shift were the check's: it took a whole cycle as unknown when any chain was. The shift simulation is four-state on all 16 chains and passes.
- Shift and capture report the same worst paths because the scan flop checks D and SI whatever SE holds; capture times the functional paths at the scan clocks (route_8 record).
- CI runs its three parts side by side and took 17 min 33 s on a clean clone of 65f2766.
- The clock-pin slew margin on sign-off's extraction: the nine macro clock pins loaded register leaf nets to 55.2 ps at TT on route_8. Each got a leaf buffer of its own, and route_9 read 29.6 ps, but on route_10 those buffers stood at the nearest register, 34 to 45 um from the pins, on an overloaded parent net, and read 55.3 ps. They now stand at the macro pins, fed from the nearest parent driver of their clock ([runs/route_9_macro_clock_buffers.rst](runs/route_9_macro_clock_buffers.rst)).
- Two flow faults that the fixed RTL's netlist exposed: the scan stitch could not pass group 3's surplus to group 0, with which it never shares a chain, and now passes it through a middle group; and the floorplan's 52% rule would have grown the die to 37,035 um2, over its 36,742 um2 goal, so the core's height now snaps down within the check's 1% (52.5%).
- The write queue overflow of a store fill with `tx_ready` low (the design review, F1): arrivals and the victims of grant inserts entered the queue state's write queue and hold queue with no stall. The intake now commits only while a registered room flag is set, and the hold queue is five deep. A review of the fix found by a counting model that two drains lost to grant reads of the head word still overflow the write queue, and the `test=limits` cases `drains_tx` and `drains_credits` showed it in the RTL; a grant read of the head word now moves the drain to the second entry, so whenever the queue holds two words one leaves. The fill is a bench run, `test=fill` with seeds 25, 1 and 6 (seed 25 fails on the frozen RTL at 18,501 ns), and `test=limits` drives the store, the intake entries, the park entries, the write and hold queues and the handoff queue to their depth with `tx_ready` low and with credits withheld, and passes on the RTL with all four changes.
- The park entries' overflow (F2): a bank read in every cycle could not drain its parks. Leaving entries now park only while a registered park room flag of the store is set, and a victim that sent nothing parks no word (`test=limits` cases `park_tx` and `park_credits` fail on the frozen RTL and pass now).
- The mark queue's dropped marks (F3): it dropped 7,604 marks in 61 of 100 `test=fill` seeds on the first fix. A flag for each destination inserted by a grant replaces it, and the sweep sends no reserve flit for a waiting record whose flag is set; an assertion checks the flag.
- The park entries overflow under grant victims (the design review, F4): a stream of grants one a cycle for queues whose head descriptors and moved victims sit in one bank reads that bank in every cycle, so it cannot drain, while each insert parks a victim into it. While the park room flag is clear, the class windows now neither pick nor choose an entry for service, no entry leaves a window, and a grant's victim is an entry that has not moved since its insert whenever one qualifies, with only the exclusions that remain without a pick. A window then evicts at most two moved entries, so 11 park entries are enough, proven by argument in the design review. The `test=limits` grant victim cases need at most 9 (`victims_starting` and `victims_replay`, which fail at 5,208 and 5,623 ns with the victim rules of 4d058af and 11 entries).
- F5 (the design review), fixed: a stale second grant of a chunk, sent by the remote node for a reserve flit that went out again, was inserted when it came in the cycle in which the queue's finished message left its window for the next message, since it was neither resident nor yet in the handoff queue and the head bank still held the wait record that the first grant's insert left. `test=limits` failed on its case `repeated_grants` with the queue state's inserted-flag assertion at 124,648 ns. The queue state now drops a grant whose destination a class window offers as a finished message, and the 12 bench runs pass with that change.
- A post-route repair stage between detailed routing and the final database, in every build: it extracts the routed parasitics, repairs setup, hold, slew and capacitance to margins derived on route_8 (setup 0 ps, hold 11 ps), reroutes only the nets it touched, and reports what it changed; on a database with nothing to fix it hands it on unchanged and says so ([runs/eco_1_post_route_repair.rst](runs/eco_1_post_route_repair.rst)).
- The audit's runtime: it goes over the ports twice a mode, so a mode takes 8.7 to 13.8 hours, not six (route_8 record, pending rows). At 7 jobs the three modes' audits would run side by side, but so would seven timing sessions, and route_10's whole run was killed by the kernel for lack of memory; sign-off stays at 6 jobs.
- Hand-off views with the scan chain definition, each read back by the tool that takes it up, and the integration notes with the bump array, both workloads' IR and the views' reads.
- The two victim-choice mutants that only the queue state's six-cycle grant assertion caught, while the mutants check simulates without assertions. In window 0 the mutant counts entry 3 as a started victim in any phase, and in window 2 it never takes entry 3 as a valid victim at the write, so in both the grant's insert finds no victim and the grant is parked. `test=limits` case `victim_entry` now sends one wait-0 grant into a full window of started queues, beside the only queue without a grant (class 2) or beside a queue that a distant grant moves far (class 0), and requires its first decision on `tx_data` within 28 cycles of the grant. The bound follows from the documents: selectable by the seventh edge after the grant (the interface, section Sending a message), picked and driven in two cycles (the specification's grant timing), at most seven held decisions (the two of the class's candidate buffer and the five that the interface lets leave after a stop) and one pick of each other window entry ahead of it (section Class select), and the bench's cycle of sampling. The design sends it 17 and 20 cycles after the grant. Hand-edited copies of the RTL with each mutant, built without assertions as the mutants check runs them, fail the case; without the bound their decisions come 400 (window 0) and 469 cycles (window 2) after the grant. Both are caught in the run at 082a306.

Open:

- route_17's setup at the slow corner: -38.4 ps at 489 endpoints on the flow's extraction after the post-route repair (-50.8 ps at 400 before it), where route_16 had +0.2 ps; no sign-off run was made of it, so it is not signed off; its views were written and read back (nine reads) and the four-state scan shift and reset checks pass on its final netlist, but it is not handed over and the integration notes do not describe it. The worst paths run from class window 1's phase flops through the train's hand-in test into another window's entry update, and their launch clock arrives 107 ps after the capture clock, through another scan group's clock tree; the arbiter's skid data (-26.1 ps) and the queue state's active flags (-14.0 ps) start there too. A second, hand-run repair on the repaired database reached -35.9 ps. The tree was not rebalanced between the groups' clock trees and the hand-in was not cut by a register in this round ([runs/route_17_follower_hold.rst](runs/route_17_follower_hold.rst)).
- Plain messages of two destinations in turn: only one train runs, so while it serves one destination the other's plain messages take the handoff path of about ten cycles a message (the specification, section Dispatch). At 30b9b05 the second part of `one_destination_intake` (destinations 40 and 41 in turn, classes 0 to 3 in turn) takes 0.828 descriptors a cycle (0.624 at 48cc193), and `pair_classes_intake` (40 in classes 1 and 3, 41 in classes 2 and 0) 0.828 from cycle 500 and 0.916 over the last 500 cycles of the offer (0.621 and 0.178 at 48cc193); both fail and run only by `make bench-misses`. A second train, tried as a patch to the RTL of 30b9b05 and kept as [runs/trial_second_train_rtl.patch](runs/trial_second_train_rtl.patch), takes both cases at 1.000 in the four-state simulator with the other rule cases and the twelve bench runs passing there, but adds 389 flops and about 9,000 cells (117,700 synthesized, 59.7% starting utilization), and its layout with route_18's flow misses setup at SS by 23.7 ps at 469 endpoints after four rounds of post-route repair; it is not in the RTL ([runs/trial_second_train.rst](runs/trial_second_train.rst)).
- The bench's time: sign-off's bench check took 41 s of RTL simulation in CI at 57f1496, over its 40 s, with the four new rule cases in the whole `test=limits` run (which ends at cycle 323,802; its watchdog rose to 360,000 cycles).
- The starting utilization: the follower hold and the sixteen intake entries bring the netlist to 108,722 cells and 18,951.5 um2 (18,226.3 for route_16), 57.3% of the frozen outline, whose die the specification's 36,742 um2 goal and the locked limits hold; the floorplan check's 52% +- 1% is missed and stands in `signoff/pending` as `floorplan_utilization`. One attempt to win area back was made on 48cc193 and gave no smaller netlist; route_17 places at 58% and routes with 0 violations.
- The plain train and the follower hold are not model-checked, nor the store's intake entries: the pipeline model holds the former read-ahead (Model checking, section Read-ahead) and the store's park entries, and the train rests on the bench's rule cases and the whole bench. The store's sixteen intake entries rest on measured read delays: a pattern whose reads come much later while one bank takes every write could still fill them.
- A queue that an insert evicts before its chunk has started (a new or plain message) still returns only through a refill, which needs a free entry, and the refill pick takes the lowest pending destination of a group of 16 first; at `WINDOW_DEPTH` 24, the stimulus of F6 left destinations silent for over 6,000 cycles before its runs drained (not traced further; the design review, F6).
- A sweep reinsert writes its entry's start and far flags from the fields of the pipeline's grant stage, not from the queue's record; this affects only which granted entry a later insert takes as its victim, and was not traced.
- clocks, sdc, constrained and exceptions: stopped by the sign-off command's time-out in every whole run; they stand open under their `tool:` rows in the record runs and fail release 1.0's run, so release 1.0 is not signed off (section Sign-off above).
- Mutants in CI at 57f1496 (the RTL of 30b9b05): 29 of 30 and 17 of 20 in control logic are caught (one and two others proved equivalent), and four survive. 14 inverts the clock input of the clock gate of intake entry 9 (of 16) in the descriptor store; no bench run fills the intake entries that deep, and no test was written for it. 92 resets the class windows' follower flags to 1, which by reading no pick can see, since an insert or a cross hand-in writes the flag before an entry can be picked; not proven. 94 leaves a window's dirty flags unreset (below). 100 clears window 1's offer stage in every cycle of a victim insert, so the offered service is dropped and chosen again a few cycles later, a delay that no port rule bounds, like the survivor below that drops an offered service in that cycle. signoff_16's survivors 91, 93 and 99 are the same mutations as 92, 94 and 100, and its 26 (park entry 5 out of bank 0's drain select) was not drawn again. No better test was written for 14, 92 or 100.
- Mutants in earlier rounds: the `test=limits` case `turnover` (185 queues' tails moved into one bank, 6,000 messages at its edge, then a fill) catches the search-rotation mutant that random traffic could not (32 slots leak and the fill takes 739 of at least 760). The case `victim_entry` catches the park room flag cleared after every park (store): with it the windows lose a pick in each cycle after a park, and only 171 of 200 cycles carry a decision while class 1 queues park about every seventh cycle beside plain class 0 messages (200 of 200 on the design). In the run at 082a306 (`--only lock,design,mutants -j 3`), 30 of 30 mutants and 18 of 20 in control logic are caught, three others are proved equivalent, and two survive:
  - One leaves the class window's dirty flags unreset, which no served phase can read before an insert writes them (equivalent in two-state simulation).
  - One drops a class window's offered service in the cycle of a victim insert: it only delays a finished message's handoff, a park, an eviction or a new message's start by about three cycles, and the interface bounds decision latency only from a wait-0 grant with no other work (section Sending a message, checked by `test=grant_window`), which this mutant does not delay, and leaves the order between destinations free, so no port check can catch it.

  The run at the same commit with the bench and coverage (`--only lock,design,bench,mutants,coverage -j 3`) caught 29 of 30 and 16 of 20. Its set-aside analysis was killed for lack of memory in the 6 GB that the run had, and its proofs gave no verdict for the three mutants that the other run proves equivalent (window 2's `winner_last` term, a dirty flag's reset value, and the handoff condition of the queue state's first stage), and they count there as survivors.
- The pipeline model shows three of F4's flag rules only since it takes the parks of the other three windows as an input: breaking the hold of picks, the hold of leaves, or the flag's count of the park presented in its own cycle now gives an error trace. The fourth, taking moved entries first, still gives none, because a window of one or two entries in the model never holds two moved entries at a grant insert; a window of three entries is over the model's five-minute limit. The other windows' parks are cut down to stay within it (two of their moved victims while the flag is clear, not the design's six, and two descriptors), their limit of two moved victims a window is taken from the design review's argument, and the configuration in which the broken pick hold is found does not finish within five minutes without the fault (2.87 million states, no error). A second working of F4's bound from the RTL finds that 11 park entries are never exceeded, and leaves open whether 10 would do (Model checking, and the design review, F4).
- Holding refills, handoffs and sweep reinserts on the park room flag as well was tried and dropped: with it `test=fill` seed 57 lost a grant and never drained. On the committed RTL no grant that a chunk still waits for can meet its destination in the handoff queue or as a handoff in S1 to S4, where the queue state drops grants: a message finishes only after its last chunk's grant, start and replay, and the next chunk's reserve flit leaves only after the handoff's insert. The `test=limits` case `handoff_grants` drives grants into that window and passes, with the bench's check that no reserve flit is sent again after the engine has taken its chunk's grant.

The first estimate of the block was about 50,000 cells. The frozen RTL had 87,939 cells after synthesis and 108,206 as placed (route_8); the RTL with the fixes after the freeze had 91,521 after synthesis and 111,035 as placed (route_13), with the mends F6 to F10 it had 95,200 after synthesis and 115,360 as placed (route_14), with F11 and F12 95,524 and 119,019 (route_15), with the plain train 103,646 and 127,405 (route_16), and with the follower hold and the sixteen intake entries it has 108,722 after synthesis and 133,334 as placed (route_18), because the four class windows of 141-flop entries take 41% of the netlist, the free and written maps are 2,048 flops, 7,102 flops still drive an inverter at their only, inverted output, and layout adds repair, hold, clock tree and port buffers (the specification, section Size, counts them by unit). The specification's planned size is now that figure.

Known weaknesses, found in unit runs and by reading the design:

- The farthest `core_clk` port register, `intake.port_data[6]`, arrives 54.1 ps from the mean at SS on sign-off's extraction of route_16 (57.3 ps on the flow's own extraction), against the 55.6 ps bound; route_15 held its port registers within 27.0 ps. The clock tree was not rebalanced for it in this round.
- The plain train's chained read goes from a descriptor bank's output to the banks' address in one cycle; route_16 meets it with +262.2 ps at TT on the path from `store.desc3`'s read data into the train's message queue, and the SS setup margin of the block is 20.7 ps.

- The sign-off bench's simulator starts every flop at zero, so its runs cannot show a lost reset whose stale value the 128 cycles of initialisation after a core reset wash out. With the descriptor store's entry flags unreset, eight core resets in mid-traffic with one to three intake writes pending give the same port values in every cycle as the design, from a zero start in the four-state simulator; from random starts in the bench's simulator the engine stalls in 7 of 16 runs of `test=workload` and `test=resets` (seeds 1 to 8, RTL assertions off), where the design passes all 16. These were scratch runs on the RTL of 3a47736 and are not in the repository. CI runs the four-state reset check on the RTL (`make xcheck-rtl`), which shows that fault as `desc_ready` unknown from core cycle 195 after reset, and `make xcheck-fails` holds that it rejects the RTL with those flags unreset. A lost reset whose unknown an if on the RTL hides shows only from an unknown or random start of a netlist: in the four-state check of the netlist and in sign-off's gate simulation, which runs the bench from random starts; both run in a sign-off run and not in CI.
- From a random two-state start the queue state's assertions fire at time 1, before the reset has acted, since their disable term reads the reset pipeline's output, which starts at random too; no check runs the RTL from random starts.
- A parked wait above 8,355,839 cycles starts its chunk at that bound, early. Reserving nodes of this design never grant that much.
- Sixteen intake entries hold a bank's writes until the inserts read them back. How many a pattern needs was measured only with a probe of the pool that is not in the repository, and no bench run is known to fill all sixteen (mutant 14 under Status); `desc_ready` is high only while an intake entry is free, so a full pool refuses descriptors and loses none.
- Among granted victims the window prefers far starts by a flag, not the latest start.
- The refill of an evicted replaying queue waits for its slot's end, but no bench case can tell that wait from the arbiter's replay priority, so a fault in the wait would pass the bench.
- A chunk in its window is due for its resend within 12 cycles of its 130th tick, since each window tests one entry a cycle, and its resend waits behind the sweep's resends and every chunk start at the reservation unit; a grant that arrives after the resend has been taken makes the remote node grant the repeat too, and the second grant is dropped as stale, as the interface states.
- The seq bank in the north-west corner and the head bank keep their nearest bump of one rail 41.6 and 42.5 um away, because the six-by-three array puts the same rail on both west corners; the macros stay where the floorplan's logic columns put them (the design review, P3). On route_16 the VSS drop at the seq bank, 1.64%, is the block's worst, and the worst VDD drop, 1.21%, is at a macro clock buffer near the north edge (signoff_16).
- The scan shift check takes a chain's polarity from its number of flops, which holds while every link has an even number of inverters (true on route_8, route_12 and route_13); the scan chain definition gives the polarity of every cell.
- DRC ran on 76 of the die's 378 windows that sign-off draws, and 84,266 markers of 12 rules that stock blocks also break are not judged (signoff_13). LVS traces metal to pins and extracts no devices.
- The layout's dont-use list is not applied by the setup repair after detailed placement nor by the post-route repair, so route_12's placed database holds fractional-size cells that the platform bars for congestion (12,463 INVxp33, 2,289 INVxp67, 2,178 HB1xp67 and 2,011 NOR2xp33, counted in the utilization attempts). Both layouts route with no overflow at the end and 0 router violations.
- The `victim_entry` port bound counts seven decisions held between a class window and `tx_data`, read from the documents (two in the candidate buffer, five that may leave after a stop). The specification does not describe the arbiter's two-entry skid buffer and port register (the RTL holds five), and window 0's mutant is caught only because a plain message takes the entry that the leaving queue frees.
- Mutant figures from runs in a memory-capped group vary: a proof that is killed counts its mutant as a survivor (29 of 30 and 16 of 20 in one run at 082a306, 30 of 30 and 18 of 20 in another).
- The Liberty and SPEF views and every figure that touches the SRAMs rest on typical-only macro models and are estimates.
- The reference model's trace checker fixes a message's plain or reserved treatment at its first decision and reads `spec_enable` only at a chunk's start, while the interface, section Sending a message, applies changes of `nmin` and `spec_enable` in mid-message; the checker does not follow those changes as the interface states them.
- The pipeline model has no urgent priority in its arbiter (Model checking, section What the models leave out); the urgent order after a stop rests on the bench's checks at the ports.
- A receiving node follows this node's streams across a core reset only if the chip restarts them as the integration notes, section Network and receiving node, describe; the block cannot check that.

Timing across a hierarchy does not apply, because the block is one flat level.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: RTL lint, reference model tests, the bench, mutants and coverage through `signoff --only lock,design,bench,mutants,coverage`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, the floorplan and scan check, the four-state reset check on the RTL (`make xcheck-rtl`), and each own check's rejection of its bad input, in three parts side by side, each with its log in `build/ci` |
| `make` | everything from a clean checkout to GDS and the hand-off views, which it then reads back |
| `make views` | the hand-off views in `build/views`, from the final routed database, as the integration notes list them, with the scan chain definition held to the stitch table |
| `make views-read` | each hand-off view read back by the tool that takes it up; fails on any warning |
| `make signoff` | the whole sign-off on the routed design, then the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` judges every check under the release bars, as release 1.0 was run |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench-misses` | the bench's rule cases that the RTL still misses, `one_destination_intake` and `pair_classes_intake`, each alone on the RTL in the four-state simulator; it fails while any case fails (outside CI and the sign-off bench; section Status) |
| `make own-checks` | four-state scan shift simulation, four-state reset simulation, cell shares, shift IR, the floorplan check and the bump sources, on the placed design (`CHECKS_DEF=` the final DEF after layout) |
| `make floorplan-picture` | the floorplan picture above, from the final DEF |

`make ci` needs the machine's EDA tools and the `signoff` command, which is the project's sign-off and is not part of this repository.
`.ci/run` installs the Python packages that the checks import.
The tools and their versions, and which tool runs each step, are in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan and clocking, and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and every rule visible at the ports
- [doc/integration.rst](doc/integration.rst): pin map, bump array, power grid, IR results, clocks and modes, resets and credits, scan and the scan chain definition, hand-off views and how each was read
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and in the power grid, their fixes and the tests that cover them
- [doc/model_checking.rst](doc/model_checking.rst): the Murphi models of the protocol and the dispatch pipeline
- [runs/](runs/): the table of layout runs and a record of each run that decided something
