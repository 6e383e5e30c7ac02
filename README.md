# Karaj-CCE

Karaj-CCE is the speculative-reservation and congestion-avoidance engine of one port of a 400 Gb/s lossless cluster NIC.
It queues message descriptors for 256 destinations, reserves bandwidth at each destination with single-flit reservations, sends speculative packets while the reservation is in flight, replays the unacknowledged ones at the granted start time, and issues one transmit decision per cycle.
It also grants the reservations that other nodes make to this one, and carries the NIC's 576-bit receive data bus from the MAC on the north edge to the DMA engine on the south edge.
The block is one flat level, `karaj_cce`, in ASAP7 at 900 MHz, with nine SRAM macros and full scan in 16 chains over four staggered shift groups.

![Floorplan of route_19: standard cells by unit, the nine SRAM macros named, and the receive bus bands along the north and south edges](runs/karaj_cce_floorplan.png)

The routed layout of route_19 (the RTL of commit fdabf8b, with the mends F1 to F14 and the second plain train, and the flow of commit f21ac06), drawn by `make floorplan-picture`: each standard cell in the colour of its unit, the SRAM macros named, and the two bands of the pass-through bus along the north and south edges. [runs/karaj_cce.png](runs/karaj_cce.png) shows the same layout with its clock tree. route_18's pictures are kept as [runs/route_18_karaj_cce_floorplan.png](runs/route_18_karaj_cce_floorplan.png) and [runs/route_18_karaj_cce.png](runs/route_18_karaj_cce.png).

## Sign-off

**route_19, the layout of the RTL of commit fdabf8b (the mends F1 to F14 and the second plain train) with the flow of commit f21ac06, ran the whole sign-off to its verdict, SIGNOFF OPEN, and is not signed off.** `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4` in a clean clone of a7dc7e9 with an empty build folder built the same netlist and final DEF, byte for byte, as the work tree's route_19, and gave ([runs/route_19_signoff.rst](runs/route_19_signoff.rst)):
- 24 checks passed, goals among them (6 of 6), and nothing else failed; the worst setup slack is +15.4 ps at SS (func) and the worst hold slack +11.5 ps at FF;
- clocks, sdc, constrained and exceptions were stopped by the command's time-out and stand open under their `tool:` rows (below);
- six checks had nothing to judge (frozen, antenna, rebuilt, levels, faults, record);
- `runs/signoff.csv` holds the 15 figures that this run recorded;
- the own checks on its final netlist passed: four-state scan shift (16 of 16 chains), the four-state reset check (3,057 decisions and 271 control flits in 6,000 cycles, no control output unknown), shares, shift IR, bumps and the clock arrivals of the port registers; the floorplan check passed with its two pending items, the starting and the placed utilization (Status); `make equiv` proves the placed netlist equal to the RTL.

route_18 (the RTL of 30b9b05, one plain train) ran the same way to SIGNOFF OPEN, with the same four checks open, in signoff_18 ([runs/route_18_signoff.rst](runs/route_18_signoff.rst)).

Only SIGNOFF PASS is signed off. The block to hand over is route_19, which the integration notes describe.

Four checks cannot end on this design: clocks, sdc, constrained and exceptions.
- All four wait on one timing audit session a mode, which lists the paths at each of the 1,472 ports one at a time with the parasitics read, and goes over the ports twice a mode, before the path exceptions are replayed and after.
- In release 1.0's run func's first pass wrote 464 of the 1,472 ports in its hour, about 5.1 s a port, and capture's 163 ports at about 3.2 s a port after a census of half an hour; shift wrote none. A mode thus needs about 4 to 5 hours.
- The command's time-out stops each audit after an hour (patience 3), in every whole run so far. In signoff_19 func's first pass wrote 135 ports in its hour and shift and capture none. A patience of about 15 would let the audits end, and a whole run would then last over six hours; no such run was made.
- Each of the four stands in `signoff/pending` with a `tool:` reason, which the record run accepts (OPEN) and the release run does not (FAIL).
- What stands in for them: `signoff --early` judges sdc, constrained and exceptions in every mode on the placed design in CI, and the own check `make clock-arrivals` judges clock-pin slew and the port registers' clock arrivals on the routed design, with sign-off's extraction when a sign-off run has made one.

**Release 1.0 is commit f32165e, the layout route_13, and it is not signed off**: its release run, `make signoff SIGNOFF_ARGS=--release`, ended with SIGNOFF FAIL on those four checks ([runs/release_1_0.rst](runs/release_1_0.rst)). No release run has been made of a later layout.

A whole run took 3 h 32 min to its verdict at 4 jobs on route_19, beside route_18's whole run for its first two hours, with 55 GB of swap, 71 GB from its second half hour, beside the machine's 47 GB: at this size a timing session takes 10 to 15 GB, and runs at 6 jobs were killed by the kernel for lack of memory. [runs/runs.csv](runs/runs.csv) lists every layout and sign-off run with its record.

## RTL freeze

The RTL was frozen at commit 63adb7c, whose netlist (87,939 cells, 17,820 flops) gave the frozen outline: a die of 270.00 x 136.08 um and a core of 267.84 x 133.92 um at (1.08, 1.08), at 51.9% utilization for the 52% target.
Every change since then mends a fault that a bench run or a drive of the ports found, and each is a row of the design review, F1 to F14, with its cause, fix, commits and tests.
The floorplan script takes the frozen outline for every netlist.
The RTL of route_19 synthesizes to 117,700 cells, 20,963 of them flops, and starts the frozen outline at 59.7%; the specification's section Size counts it by unit.

## Targets and results

Figures come from signoff_19, the whole sign-off of route_19 (a clean clone of a7dc7e9: the RTL of fdabf8b with the mends F1 to F14 and the second plain train, and the flow of f21ac06, [runs/route_19_signoff.rst](runs/route_19_signoff.rst)), and its own checks, unless the last column names another run. Release 1.0 (commit f32165e, route_13) gave the figures of [runs/release_1_0.rst](runs/release_1_0.rst).

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Core clock 900 MHz (1111 ps) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | +15.4 ps worst setup slack (func SS, `dispatch.u_queue_state.bus_entry[2]` to `victim_held[0]` of class window 1); +244.5 ps at TT, +341.3 ps at FF; +0.3 ps on the flow's extraction after the post-route repair (route_19) | signoff_19; route_19 |
| Receive bus clock 781.25 MHz, 38 ps uncertainty | met in every session (slack 54 of 54) | signoff_19 |
| Hold at FF, 8 ps uncertainty, every mode | +11.5 ps at FF in func, shift and capture, +17.6 ps at TT, +28.6 ps at SS; +11.6 ps on the flow's extraction (route_19) | signoff_19; route_19 |
| Shift and capture at the 10 ns scan clocks, 2 ns stagger | setup +582.5 ps at SS, hold +11.5 ps at FF | signoff_19 |
| Port budgets 555, 445 and 575 ps from the mean clock arrival | sdc, constrained and exceptions open on the command's time-out under `tool:` rows (they failed release 1.0's run); `signoff --early` passes all three in func, shift and capture on the placed design in CI | signoff_19; CI |
| Clock-pin slew 60 ps at TT; port registers within 5% or 30 ps of the mean arrival | clocks open on the command's time-out under its `tool:` row; own check on sign-off's extraction: worst clock-pin slew at TT 27.3 ps on `core_clk` and 35.1 ps on `rx_clk`, port registers within 18.0, 8.5 and 9.6 ps of the mean at SS, TT and FF on `core_clk` (bound 55.6 ps) and within 11.2 ps on `rx_clk` | signoff_19, own check clock-arrivals |
| Port buffers, slew, capacitance at every digital port | electrical 19 of 19, `port_buffers` among them | signoff_19 |
| 2:1 outline, longer east-west, 52% starting utilization; die at most 36,742 um2 | die 270.00 x 136.08 um (36,741.6 um2, goals 6 of 6), core 267.84 x 133.92 um; missed: 59.7% starting utilization for route_19 (0.598 in the floorplan check), open in `signoff/pending` as `floorplan_utilization`, since the die goal leaves no larger outline; the placed utilization, 66.0%, is over the floorplan check's 65% bound and is held under the same pending row; route_19 routes with 0 router violations | signoff_19; route_19, floorplan check |
| Signal routing on M1 to M7, power on M8 and M9 | routing 6 of 6; wire on M2 to M7 only (1,010,980 um) | signoff_19 |
| Bumps: one 50 um array, rails alternating | 6 x 3 bumps from (10.00, 18.04) um, nine a rail; own check `bumps` holds the sign-off sources to the straps | signoff_19 |
| Static IR 2.4% at the workload's power (sign-off) | VSS 1.69% (11.8 mV, at the seq bank), VDD 1.19% (8.31 mV, at the head bank) at 97.06 mW | signoff_19 |
| Static IR 3% at 1.25 times the larger of functional and shift power | shift 38.21 mW, functional 97.06 mW; at 121.33 mW VDD 1.48%, VSS 2.12% | signoff_19, own IR check |
| SLVT at most 28% of cells | 17.19% | signoff_19, own shares check |
| Hold buffers under 8% of cell area | 4.55% | signoff_19, own shares check |
| 16 scan chains, four a shift group, core chains within 10% | 16 chains; core chains 1,414 and 1,415 flops, rx chains 580 and 581 | signoff_19, floorplan check |
| Lockup latch at every step between shift groups, none between 0 and 3 | four lockup latches; the four-state scan shift simulation of the final netlist passes on all 16 chains; the four-state reset check on the final netlist: no control output unknown in 6,000 cycles after reset, with 3,057 transmit decisions (1,941 plain ones inside the lifetime window, 375 speculative, 57 replays) and 271 control flits sent (181 grants, 90 reserve flits) | signoff_19, own scan checks |
| DRC and LVS | 0 DRC violations on 76 of the die's 378 windows; LVS traces the GDS's metal to the cells' pins (ASAP7 has no LVS deck) | signoff_19 |
| Equivalence, RTL match, gate simulation, crossings, structure | pass (the RTL match rests on random cycles at 16 of 64,499 compare points); gate simulation 24 of 24 | signoff_19 |
| Descriptor, control and transmit rates 100% | 100, 100, 100 in `test=workload` (goals 6 of 6) | signoff_19 |
| One transmit decision a cycle, also for plain messages to one destination (requirements, Function) | met in the whole bench at fdabf8b: 1.000 decisions a cycle for plain messages of 1, 2, 3, 8 and 32 packets to one destination, of one class (`back_to_back`) and with the class changing at every message (`back_to_back_classes`); 1.000 descriptors a cycle for destination 77 and for destinations 40 and 41 in turn with classes in turn (`one_destination_intake`), and for 40 in classes 1 and 3 and 41 in classes 2 and 0 in turn, from cycle 500 and over the last 500 cycles (`pair_classes_intake`; 0.828 at 30b9b05); destination 41 alone in classes 1 and 3 after 40 and 41 in turn, 1.000 descriptors and 1.000 decisions a cycle (`class_change_intake`); random destinations, 2,500 of 2,500 descriptors in each of eight sequences (`random_intake`); under `class_policy` 7 with a train in classes 2 and 3, classes 0 to 3 take 333, 333, 334 and 0 of 1,000 decisions (`follower_class_share`) | signoff_19 |
| Grant selectable within six cycles | the queue state's assertion holds in every bench run, the `test=limits` grant victim cases included; at the ports, the first decision of a wait-0 grant inserted among started queues leaves 17 and 20 cycles after the grant, within the 28 that the documents allow (`test=limits` case `victim_entry`) | signoff_19; 082a306 |
| Planned size: about 118,000 cells synthesized, 145,000 placed (corrected at trial synthesis from about 50,000 to 88,000 and 108,000, and after the fixes and mends that followed the freeze) | 117,691 synthesized (sign-off's count) and 145,008 standard cells as routed (route_19) | signoff_19; route_19 |
| Nine SRAM macros, 5,056.1 um2 | nine macros, 5,056.13 um2 | signoff_19 |
| Mutants: 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 17 of 20 (85%); survivors listed under Status | signoff_19; CI at 2255cb7 |
| Coverage: 90% of lines and branches | 98.96% of lines, 97.86% of branches | signoff_19 |
| Bench within sign-off's 40 s | missed on this machine: 20 of 20 items, but 43.5 s of RTL simulation in signoff_19, 49.1 s in CI on a clean clone of 2255cb7 and 40.3 s on one of 8f6c1df, and 48.0 s in a bench-only run with one other timing session on the machine, where route_18's RTL took 46.7 s; 27.7 s for route_18's RTL in CI on a clean clone of 5a85855 on an earlier machine | signoff_19; CI at 2255cb7; bench-only runs |
| Murphi models of the protocol and the dispatch pipeline | all eight configurations pass: the message model (9,504,299 and 6,736,165 states) and the pipeline model with one window entry (2,730,470 states, 253 s, with the sweep's reinsert of a due queue in the refill path), two entries (2,193,824 states, 156 s), the parks of the other three windows as an input (1,271,752 states, 196 s, and 478,618 states, 164 s), and the read-ahead of a destination's next plain message with one and two entries (634,268 states, 37 s, and 2,429,160 states, 199 s); 25 planted faults give error traces, among them the reinsert that takes only a free entry and two faults of the read-ahead; the moved-first victim order gives no error when broken, so it rests on the design review's argument (Status); the read-ahead configurations model the design before 48cc193, and the plain trains that replaced it are not modelled | `make -C murphi` (1,090 s) and `make -C murphi mutants` (1,066 s) at 989be8c to 55ea818, 3 threads |
| CI within 20 minutes | on a clean clone of 8f6c1df (the RTL, bench and flow of route_19) with an empty HOME, its three parts side by side took 720 s (bench), 389 s (layout) and 10 s (checks); 944 s, 555 s and 17 s on a clean clone of 2255cb7 beside route_19's sign-off | clean clones |

## Status

route_19 is the block to hand over: the layout of the RTL of commit fdabf8b with the flow of commit f21ac06, whose whole sign-off run, signoff_19, ended SIGNOFF OPEN on the four audit-fed checks alone (section Sign-off). The integration notes, the specification's sections Dispatch, Size, Outline, Clock structure and Post-route repair, the design review and `signoff/pending` follow it.

- Plain messages of two destinations in turn are taken at one descriptor a cycle: the queue state runs two plain trains, each for one destination, sharing the insert bus and the store's chained read (the specification, section Dispatch; the design review, F14). In the whole bench of signoff_19, `pair_classes_intake` takes 1.000 descriptors a cycle from cycle 500 and 1.000 over its last 500 cycles, and `one_destination_intake` 1.000 for destination 77 and 1.000 for destinations 40 and 41 in turn (0.828 for both at 30b9b05); `back_to_back` and `back_to_back_classes` give 1.000 decisions a cycle for every size, `class_change_intake` 1.000 and 1.000, `random_intake` 2,500 of 2,500 in all eight sequences, `follower_class_share` 333, 333, 334 and 0, and `urgent_behind_follower` 6 cycles.
- Setup at SS is judged and repaired in the functional view after the clock tree and after routing: with `test_mode`, `scan_en` and the scan clocks free, the timer took each clock select's delay over every state of its other inputs, which put about 85 ps of false skew on the paths between shift groups; the second train's layout then went from -23.7 ps at 469 ends to +0.3 ps ([runs/route_19_second_train.rst](runs/route_19_second_train.rst)).

Open:

- The bench's time: sign-off's bench check took 43.5 s of RTL simulation in signoff_19, with route_18's whole run on the machine, over the 40 s that sign-off asks of it; CI on a clean clone of 2255cb7 took 49.1 s beside route_19's sign-off and on a clean clone of 8f6c1df 40.3 s, and a bench-only run 48.0 s, where the RTL of route_18 took 46.7 s in the same conditions (27.7 s in CI at 5a85855 on an earlier machine). The whole `test=limits` run ends at cycle 332,895 with the rule cases of F13 and F14.
- The starting utilization: the follower hold, the sixteen intake entries and the second plain train bring the netlist to 117,700 cells and 19,799.9 um2 with the macros, 59.7% of the frozen outline, whose die the specification's 36,742 um2 goal and the locked limits hold; the floorplan check's 52% +- 1% is missed and stands in `signoff/pending` as `floorplan_utilization`. The placed utilization, 66.0%, is over the floorplan check's 65% bound, and is held under the same pending row. One attempt to win area back was made on 48cc193 and gave no smaller netlist; route_19 routes with 0 router violations and meets setup at SS.
- The plain trains and the follower hold are not model-checked, nor the store's intake entries: the pipeline model holds the former read-ahead (Model checking, section Read-ahead) and the store's park entries, and the trains rest on the bench's rule cases, the whole bench and the queue state's assertions. The store's sixteen intake entries rest on measured read delays: a pattern whose reads come much later while one bank takes every write could still fill them.
- A queue that an insert evicts before its chunk has started (a new or plain message) still returns only through a refill, which needs a free entry, and the refill pick takes the lowest pending destination of a group of 16 first; at `WINDOW_DEPTH` 24, the stimulus of F6 left destinations silent for over 6,000 cycles before its runs drained (not traced further; the design review, F6).
- A sweep reinsert writes its entry's start and far flags from the fields of the pipeline's grant stage, not from the queue's record; this affects only which granted entry a later insert takes as its victim, and was not traced.
- clocks, sdc, constrained and exceptions: stopped by the sign-off command's time-out in every whole run; they stand open under their `tool:` rows in the record runs and fail release 1.0's run, so release 1.0 is not signed off (section Sign-off above).
- Mutants in signoff_19 (the RTL of fdabf8b): 29 of 30 and 17 of 20 in control logic are caught (one and two others proved equivalent), and four survive. 14 inverts the clock input of the clock gate of intake entry 9 (of 16) in the descriptor store; no bench run fills the intake entries that deep, and no test was written for it. 92 resets the class windows' follower flags to 1, which by reading no pick can see, since an insert or a cross hand-in writes the flag before an entry can be picked; not proven. 94 leaves a window's dirty flags unreset (below). 101 clears window 1's offer stage in every cycle of a victim insert, so the offered service is dropped and chosen again a few cycles later, a delay that no port rule bounds, like the survivor below that drops an offered service in that cycle. They are the mutations that survive at 30b9b05 (14, 92, 94 and 100 in signoff_18). No better test was written for 14, 92 or 101.
- Mutants in earlier rounds: the `test=limits` case `turnover` (185 queues' tails moved into one bank, 6,000 messages at its edge, then a fill) catches the search-rotation mutant that random traffic could not (32 slots leak and the fill takes 739 of at least 760). The case `victim_entry` catches the park room flag cleared after every park (store): with it the windows lose a pick in each cycle after a park, and only 171 of 200 cycles carry a decision while class 1 queues park about every seventh cycle beside plain class 0 messages (200 of 200 on the design). In the run at 082a306 (`--only lock,design,mutants -j 3`), 30 of 30 mutants and 18 of 20 in control logic are caught, three others are proved equivalent, and two survive:
  - One leaves the class window's dirty flags unreset, which no served phase can read before an insert writes them (equivalent in two-state simulation).
  - One drops a class window's offered service in the cycle of a victim insert: it only delays a finished message's handoff, a park, an eviction or a new message's start by about three cycles, and the interface bounds decision latency only from a wait-0 grant with no other work (section Sending a message, checked by `test=grant_window`), which this mutant does not delay, and leaves the order between destinations free, so no port check can catch it.

  The run at the same commit with the bench and coverage (`--only lock,design,bench,mutants,coverage -j 3`) caught 29 of 30 and 16 of 20. Its set-aside analysis was killed for lack of memory in the 6 GB that the run had, and its proofs gave no verdict for the three mutants that the other run proves equivalent (window 2's `winner_last` term, a dirty flag's reset value, and the handoff condition of the queue state's first stage), and they count there as survivors.
- The pipeline model shows three of F4's flag rules only since it takes the parks of the other three windows as an input: breaking the hold of picks, the hold of leaves, or the flag's count of the park presented in its own cycle now gives an error trace. The fourth, taking moved entries first, still gives none, because a window of one or two entries in the model never holds two moved entries at a grant insert; a window of three entries is over the model's five-minute limit. The other windows' parks are cut down to stay within it (two of their moved victims while the flag is clear, not the design's six, and two descriptors), their limit of two moved victims a window is taken from the design review's argument, and the configuration in which the broken pick hold is found does not finish within five minutes without the fault (2.87 million states, no error). A second working of F4's bound from the RTL finds that 11 park entries are never exceeded, and leaves open whether 10 would do (Model checking, and the design review, F4).
- Holding refills, handoffs and sweep reinserts on the park room flag as well was tried and dropped: with it `test=fill` seed 57 lost a grant and never drained. On the committed RTL no grant that a chunk still waits for can meet its destination in the handoff queue or as a handoff in S1 to S4, where the queue state drops grants: a message finishes only after its last chunk's grant, start and replay, and the next chunk's reserve flit leaves only after the handoff's insert. The `test=limits` case `handoff_grants` drives grants into that window and passes, with the bench's check that no reserve flit is sent again after the engine has taken its chunk's grant.

The first estimate of the block was about 50,000 cells. The RTL of route_19 has 117,700 cells after synthesis and 145,008 standard cells as routed, because the four class windows of 142-flop entries take 42% of the netlist, the free and written maps are 2,048 flops, 8,181 flops still drive an inverter at their only, inverted output, and layout adds repair, hold, clock tree and port buffers (the specification, section Size, counts them by unit, and the run records give each layout's count). The specification's planned size is now that figure.

Known weaknesses, found in unit runs and by reading the design:

- The plain trains' chained read goes from a descriptor bank's output to the banks' address in one cycle. On route_19 the worst setup path at TT, +244.5 ps, runs from the head bank's read data to class window 2's `left[4][5]`, and the block's SS setup margin at sign-off is 15.4 ps, from the queue state's registered insert-bus entry (`bus_entry[2]`) to class window 1's `victim_held[0]` (signoff_19); the paths between class windows of different shift groups carry the timing derates of the trees behind their selects, and met at SS in the flow's functional view with 0.3 ps to spare.

- The sign-off bench's simulator starts every flop at zero, so its runs cannot show a lost reset whose stale value the 128 cycles of initialisation after a core reset wash out. With the descriptor store's entry flags unreset, eight core resets in mid-traffic with one to three intake writes pending give the same port values in every cycle as the design, from a zero start in the four-state simulator; from random starts in the bench's simulator the engine stalls in 7 of 16 runs of `test=workload` and `test=resets` (seeds 1 to 8, RTL assertions off), where the design passes all 16. These were scratch runs on the RTL of 3a47736 and are not in the repository. CI runs the four-state reset check on the RTL (`make xcheck-rtl`), which shows that fault as `desc_ready` unknown from core cycle 195 after reset, and `make xcheck-fails` holds that it rejects the RTL with those flags unreset. A lost reset whose unknown an if on the RTL hides shows only from an unknown or random start of a netlist: in the four-state check of the netlist and in sign-off's gate simulation, which runs the bench from random starts; both run in a sign-off run and not in CI.
- From a random two-state start the queue state's assertions fire at time 1, before the reset has acted, since their disable term reads the reset pipeline's output, which starts at random too; no check runs the RTL from random starts.
- A parked wait above 8,355,839 cycles starts its chunk at that bound, early. Reserving nodes of this design never grant that much.
- Sixteen intake entries hold a bank's writes until the inserts read them back. How many a pattern needs was measured only with a probe of the pool that is not in the repository, and no bench run is known to fill all sixteen (mutant 14 under Status); `desc_ready` is high only while an intake entry is free, so a full pool refuses descriptors and loses none.
- Among granted victims the window prefers far starts by a flag, not the latest start.
- The refill of an evicted replaying queue waits for its slot's end, but no bench case can tell that wait from the arbiter's replay priority, so a fault in the wait would pass the bench.
- A chunk in its window is due for its resend within 12 cycles of its 130th tick, since each window tests one entry a cycle, and its resend waits behind the sweep's resends and every chunk start at the reservation unit; a grant that arrives after the resend has been taken makes the remote node grant the repeat too, and the second grant is dropped as stale, as the interface states.
- The seq bank in the north-west corner and the head bank keep their nearest bump of one rail 41.6 and 42.5 um away, because the six-by-three array puts the same rail on both west corners; the macros stay where the floorplan's logic columns put them (the design review, P3). On route_19 the VSS drop, 1.69%, is the block's worst, at the seq bank, and the worst VDD drop, 1.19%, is at the head bank (signoff_19).
- The scan shift check takes a chain's polarity from its number of flops, which holds while every link has an even number of inverters (true on route_8, route_12 and route_13); the scan chain definition gives the polarity of every cell.
- DRC ran on 76 of the die's 378 windows that sign-off draws, and 84,266 markers of 12 rules that stock blocks also break are not judged (signoff_13). LVS traces metal to pins and extracts no devices.
- The layout's dont-use list is not applied by the setup repair after detailed placement nor by the post-route repair, so route_12's placed database holds fractional-size cells that the platform bars for congestion (12,463 INVxp33, 2,289 INVxp67, 2,178 HB1xp67 and 2,011 NOR2xp33, counted in the utilization attempts). Both layouts route with no overflow at the end and 0 router violations.
- The `victim_entry` port bound counts seven decisions held between a class window and `tx_data`, read from the documents (two in the candidate buffer, five that may leave after a stop). The specification does not describe the arbiter's two-entry skid buffer and port register (the RTL holds five), and window 0's mutant is caught only because a plain message takes the entry that the leaving queue frees.
- Mutant figures from runs in a memory-capped group vary: a proof that is killed counts its mutant as a survivor (29 of 30 and 16 of 20 in one run at 082a306, 30 of 30 and 18 of 20 in another).
- The Liberty and SPEF views and every figure that touches the SRAMs rest on typical-only macro models and are estimates.
- The slow timing view gives `core_clk` a minimum period of 1,112.78 ps, 1.78 ps above the period, where sign-off's timing of route_19 on its own extraction gives +15.4 ps of setup at SS and the flow's functional view +0.3 ps; the figures were not reconciled (the integration notes, section Hand-off views).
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
