# Karaj-CCE

Karaj-CCE is the speculative-reservation and congestion-avoidance engine of one port of a 400 Gb/s lossless cluster NIC.
It queues message descriptors for 256 destinations, reserves bandwidth at each destination with single-flit reservations, sends speculative packets while the reservation is in flight, replays the unacknowledged ones at the granted start time, and issues one transmit decision per cycle.
It also grants the reservations that other nodes make to this one, and carries the NIC's 576-bit receive data bus from the MAC on the north edge to the DMA engine on the south edge.
The block is one flat level, `karaj_cce`, in ASAP7 at 900 MHz, with nine SRAM macros and full scan in 16 chains over four staggered shift groups.

![Routed layout](runs/karaj_cce.png)

The design is not signed off. The table below gives the targets of the specification against the latest measured figures, and the pending list in `signoff/pending` holds every open miss (none at present).

## RTL freeze

The RTL is frozen at the commit that adds this section. The floorplan script gives the frozen netlist (87,939 cells, 17,820 flops) a die of 270.00 x 136.08 um and a core of 267.84 x 133.92 um at (1.08, 1.08), at 51.9% utilization for the 52% target. After freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target (specification) | Measured | Run and commit |
| --- | --- | --- |
| Core clock 900 MHz (1111 ps) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | sign-off, every mode: +26.6 ps worst setup slack (func SS) | route_4, 419b652 |
| | sign-off timing of the frozen RTL: +41.5 ps (func SS) | route_5 (M8/M9 straps every 10 um) |
| | the flow's timing at global route on the current grid: +1.6 ps | route_6 |
| Receive bus clock 781.25 MHz, 38 ps uncertainty | met in every sign-off session | route_4, route_5 |
| Hold at FF, 8 ps uncertainty, both modes | sign-off: +9.3 ps (func FF), +14.0 ps (shift FF); frozen RTL +14.1 and +15.4 ps | route_4; route_5 |
| Port budgets 555, 445 and 575 ps from the mean clock arrival | sdc, constrained and exceptions pass in func, shift and capture | route_4 |
| Port buffers at every digital port | failed on three scan clocks and three scan outputs; with the stitch script buffering them, electrical passes 19 of 19 | route_4; route_5 |
| 2:1 outline, longer east-west, 52% starting utilization | 267.84 x 133.92 um core at 51.9% | floorplan of the frozen netlist |
| Signal routing on M1 to M7, power on M8 and M9 | M1 to M7 only; M1/M2 rails, M5/M6 straps, M7, and M8/M9 filled with straps of both rails | route_6 |
| Static IR 2.4% at the workload's power (sign-off) | VDD 1.37%, VSS 2.32% at 92.3 mW | route_6, `--only power,ir` |
| Static IR 3% at 1.25 times the larger of functional and shift power | shift 37.1 mW, functional 92.3 mW; at 115.4 mW VDD 1.71%, VSS 2.90% | route_6, own IR check on four-state shift activity |
| SLVT at most 28% of cells | 13.0% of 107,966 cells | route_6, own shares check |
| Hold buffers under 8% of cell area | 4.39% (7,921 cells, 662.5 um2) | route_6, own shares check |
| 16 scan chains, four a shift group, core chains within 10% | 16 chains; core chains 1189 to 1190 flops, rx chains 580 and 581 | route_6, chain check |
| Lockup latch at every step between shift groups, none between 0 and 3 | four-state shift simulation passes on all 16 chains of the final netlist; no control output unknown in 3000 cycles after reset (four-state) | route_6, own scan check |
| DRC and LVS | pass (DRC on 76 of 378 windows; LVS traces metal to pins, no devices) | route_4 |
| Gate simulation, equivalence, crossings | pass | route_4 |
| Descriptor, control and transmit rates 100% | 100, 100, 100 | bench `test=workload` |
| Grant selectable within six cycles | the queue state's assertion holds in all twelve runs, also for a class window full of replaying queues | bench, 620f118 |
| About 108,000 cells as placed (planned size, corrected at trial synthesis) | 107,966 placed, 87,939 synthesized at `WINDOW_DEPTH` 12 | route_6, frozen RTL |
| Nine SRAM macros, 5,056.1 um2 | nine macros, 5,056.13 um2 | floorplan |
| Bench on the RTL (twelve runs) | all twelve pass | `signoff --only lock,design,bench` |
| Mutants: 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 18 of 20 (90%) | CI, frozen RTL |
| Coverage: 90% of lines and branches | 98.1% of lines, 96.6% of branches | CI, frozen RTL |
| Murphi models of the protocol and the dispatch pipeline | both pass; 15 planted faults found | `make model` |

## Status

`make signoff` was run once from an empty build folder (route_4, commit 419b652). It synthesized the RTL, took it to GDS and ran every check of the sign-off command in func, shift and capture, then the project's own checks. Timing was met in every mode and corner, and DRC, LVS, equivalence, gate simulation, crossings, coverage and power passed. It failed on static IR (VSS 9.85%), on six unbuffered scan ports, and on a stale pending row, and the bench of that RTL caught 24 of 30 mutants.

Those misses and the bench's last findings led to the last RTL changes and to the current flow, which were judged in parts (route_5, route_6): timing sign-off in every mode and corner, power and IR, the equivalence proof in CI, and the project's own checks. No whole sign-off has been run on the current flow, and that run is the next work.

The first estimate was about 50,000 cells. The frozen RTL has 87,939 cells after synthesis and 107,966 as placed on route_6, because the four class windows of 132-flop entries take 43% of the netlist, the free and written maps are 2,048 flops, 11,449 flops drive an inverter at their only, inverted output, and layout adds repair, hold, clock tree and port buffers (the specification, section Size, counts them by unit).

Open:

- The current grid (route_6) has not been through sign-off timing, DRC or LVS. Its placement differs from route_5's, and the flow reads +1.6 ps of setup slack at global route there.
- VSS keeps 0.08 points of IR margin on route_6.
- CI took 19.5 minutes (1171 s) on a clean clone of commit 40d9fb8, within its 20-minute aim by half a minute. Other runs shared the machine, and its one-minute load average, with the 6 cores that CI used on average, was 14 (5 to 19) on 15 cores. The bench part ended after 908 s, and the layout part after 1167 s, of which the early run took 811 s. The early run's timing sessions and their checks run one to a core, so they set the time.

Known weaknesses, found in unit runs and by reading the design:

- The reserve flit's 8192-cycle resend timer counts from the cycle the chunk is parked, not from the flit's departure, so a flit held back by credits for that long is sent again early. A chunk that keeps speculating and never parks is never sent again.
- A parked wait above 8,355,839 cycles starts its chunk at that bound, early. Reserving nodes of this design never grant that much.
- The descriptor store's five park entries are guarded by an assertion only, and five intake entries absorb a bank that is blocked for five cycles at most. No bench run overflows either.
- Among granted victims the window prefers far starts by a flag, not the latest start.
- The refill of an evicted replaying queue waits for its slot's end, but no bench case can tell that wait from the arbiter's replay priority, so a fault in the wait would pass the bench.
- The speculation slots keep two time-to-wait values, so a chunk that holds a slot across two changes of `ttw` reports the newer one.

Timing across a hierarchy does not apply, because the block is one flat level.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: RTL lint, reference model tests, the bench, mutants and coverage through `signoff --only lock,design,bench,mutants,coverage`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, the floorplan and scan check, and each own check's rejection of its bad input, in three parts side by side, each with its log in `build/ci` |
| `make` | everything from a clean checkout to GDS and the hand-off views, which it then reads back |
| `make views` | the hand-off views in `build/views`, from the final routed database, as the integration notes list them, with the scan chain definition held to the stitch table |
| `make views-read` | each hand-off view read back by the tool that takes it up; fails on any warning |
| `make signoff` | the whole sign-off on the routed design, then the project's own checks |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make own-checks` | scan shift simulation, four-state reset simulation, cell shares, shift IR and the floorplan check on the placed design |

`make ci` needs the machine's EDA tools and the `signoff` command, which is the project's sign-off and is not part of this repository.
`.ci/run` installs the Python packages that the checks import.
The tools and their versions, and which tool runs each step, are in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan and clocking, and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and every rule visible at the ports
- [doc/integration.rst](doc/integration.rst): pin map, clocks and modes, link reset and credits, scan
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [doc/model_checking.rst](doc/model_checking.rst): the Murphi models of the protocol and the dispatch pipeline
- [runs/](runs/): the table of layout runs and a record of each run that decided something
