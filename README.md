# Karaj-CCE

Karaj-CCE is the speculative-reservation and congestion-avoidance engine of one port of a 400 Gb/s lossless cluster NIC.
It queues message descriptors for 256 destinations, reserves bandwidth at each destination with single-flit reservations, sends speculative packets while the reservation is in flight, replays the unacknowledged ones at the granted start time, and issues one transmit decision per cycle.
It also grants the reservations that other nodes make to this one, and carries the NIC's 576-bit receive data bus from the MAC on the north edge to the DMA engine on the south edge.
The block is one flat level, `karaj_cce`, in ASAP7 at 900 MHz, with nine SRAM macros and full scan in 16 chains over four staggered shift groups.

![Routed layout](runs/karaj_cce.png)

The design is not signed off. The table below gives the targets of the specification against the latest measured figures, and the pending list in `signoff/pending` holds every open miss.

## Targets and results

| Target (specification) | Measured | Run and commit |
| --- | --- | --- |
| Core clock 900 MHz (1111 ps) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | placed: +58.6 ps worst setup slack, no failing end | place_9, 92d3b22 (CI flow) |
| | routed, the flow's timing at global route: +2.0 ps, no failing end | route_3, 1643b04 |
| | sign-off timing of an older routed netlist (83,099 cells): -334.1 ps | route_1, dbaf328 (working tree) |
| Receive bus clock 781.25 MHz, 38 ps uncertainty | positive at every run (+404 ps placed) | place_1 onwards |
| Hold at FF, 8 ps uncertainty, both modes | +10.4 ps by the flow at global route; sign-off of the older netlist: -0.7 ps on one scan input, shift FF not timed | route_3, 1643b04; route_1 |
| Port budgets 555, 445 and 575 ps from the mean clock arrival | sdc, constrained and exceptions pass in func, shift and capture | `signoff --early`, placed DEF |
| 2:1 outline, longer east-west, 52% starting utilization | 266.76 x 133.38 um core at 52.2% | place_9, 92d3b22 |
| Signal routing on M1 to M7, power on M8 and M9 | M1 to M7 only; grid M1/M2 rails, M5/M6 straps, M7 to M9 mesh | route_1, floorplan check |
| Static IR 3% at 1.25 times the larger of functional and shift power | not measured yet (shift power 35.5 mW on the placed design) | pending `ir_shift` |
| SLVT at most 28% of cells | 13.18% of cells on the final DEF | route_3, own shares check |
| Hold buffers under 8% of cell area | 4.99% (9,484 cells) | route_3, own shares check |
| 16 scan chains, four a shift group, core chains within 10% | 16 chains; core chains 1189 to 1190 flops, rx chains 580 and 581 | place_8, floorplan check |
| Lockup latch at every step between shift groups, none between 0 and 3 | shift simulation passes on all 16 chains | own scan check, placed design |
| Descriptor, control and transmit rates 100% | 100, 100, 100 | bench `test=workload`, 1643b04 |
| Grant selectable within six cycles | the queue state's assertion holds in all twelve runs, also for a class window full of replaying queues at the end of `test=replay` | bench, 54eee0b |
| About 50,000 cells as placed | 87,456 synthesized at `WINDOW_DEPTH` 12, and 109,298 cells in the routed layout without fill and taps (missed: see Status) | route_3, 1643b04 |
| Nine SRAM macros, 5,056.1 um2 | nine macros, 5,056.13 um2 | route_3, final report |
| Bench on the RTL (twelve runs) | all twelve pass | `signoff --only lock,design,bench`, 54eee0b |
| Mutants: 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 18 of 20 (90%) | `signoff --only mutants`, 54eee0b |
| Coverage: 90% of lines and branches | 98.1% of lines (1910 of 1947), 96.6% of branches (687 of 711) | `signoff --only coverage`, 54eee0b |
| Murphi models of the protocol and the dispatch pipeline | both pass; 15 planted faults found | `make model` |

## Status

The full-size RTL of every unit is written, with `WINDOW_DEPTH` set to 12, and all twelve of its bench runs pass, including the sustained workload at 100% on every interface.
The two Murphi models pass.
Synthesis, the generated floorplan, the power grid, scan insertion with 16 balanced chains, placement, clock tree, routing and GDS run from `make` on committed files, and the placed design meets the core clock at the slow corner.

Open, each with its figure in `signoff/pending` or above:

- The design has 87,456 cells after synthesis and 109,298 in the routed layout, against the planned 50,000. A class window entry holds about 125 bits, the free and written maps are 2,048 registers, and every register carries an inverter because ASAP7's flops have only an inverted output. `WINDOW_DEPTH` is at its smallest legal value, and the size is not cut further by removing function.
- The restructured netlist is routed to GDS with no router violation and meets the core clock by the flow's own timing at global route, but sign-off has not timed it. The last sign-off timing (slack, electrical and clocks only) is of an older netlist that missed the core clock by 334 ps. The whole `make signoff`, with power, IR, DRC, LVS and gate simulation, has not been run.
- Static IR is not measured, so the shift-power IR check cannot run.
- The layout figures are of RTL older than commit 54eee0b, which lets a class window evict a replaying entry for a grant. That change has not been through synthesis or layout.
- The proof that the placed netlist equals the RTL ended without an answer on the current netlist (`equiv_placed`), where earlier placed netlists were proved equal in under a minute. Placement repair now rebuilds some cones of logic, which is the likely cause.
- CI took 40 minutes on a clean clone of commit 92d3b22, over its 20-minute aim, mostly in the mutants (14 minutes), the equivalence proof (15) and the early sign-off (10).

Known weaknesses, found in unit runs and by reading the design:

- The reserve flit's 8192-cycle resend timer counts from the cycle the chunk is parked, not from the flit's departure, so a flit held back by credits for that long is sent again early. A chunk that keeps speculating and never parks is never sent again.
- A parked wait above 8,355,839 cycles starts its chunk at that bound, early. Reserving nodes of this design never grant that much.
- The descriptor store's five park entries are guarded by an assertion only, and five intake entries absorb a bank that is blocked for five cycles at most. No bench run overflows either.
- Among granted victims the window prefers far starts by a flag, not the latest start.
- The speculation slots keep two time-to-wait values, so a chunk that holds a slot across two changes of `ttw` reports the newer one.
- In four-state shift simulation both rx chains read unknown, while they shift correctly in two-state simulation. The cause is not traced.

Timing across a hierarchy does not apply, because the block is one flat level.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: RTL lint, reference model tests, the bench, mutants and coverage through `signoff --only lock,design,bench,mutants,coverage`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, the floorplan and scan check, and each own check's rejection of its bad input |
| `make` | everything from a clean checkout to GDS and the hand-off views |
| `make views` | the hand-off views in `build/views`, from the final routed database, as the integration notes list them |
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
