Whole sign-off of route_14, to its verdict
==========================================

This is ``make signoff SIGNOFF_ARGS=--record`` at commit 12d3428, at 6 jobs in a clean clone.
route_14 is the layout of the RTL with the mends F6 to F10 of the design review
(``runs/route_14_rtl_mends.rst``). The first make, started at 18:48 with an empty build folder,
built synthesis and layout in about 5 minutes (the netlist and the final DEF are byte for byte
those of the work-tree build of route_14) and started sign-off. 14 minutes into sign-off, with
lock, placement, size, structure, grid, design, crossings, equiv and lvs passed, the kernel killed
the sign-off command for lack of memory (its own process held 10.5 GB), because an equivalence run
of another build had been started beside it. Nothing else ran beside the second make, started at
19:10 in the same clone on the same build folder; it went straight to sign-off, which gave its
verdict at 21:36 (8,745 s by its own clock), and the own checks followed. The make took 150 min
and exited 0.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``, in place of route_13's,
and this file is committed with this record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rec14/signoff/karaj_cce
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 62 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  crossings    4 of 4 items passed, 319 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 411 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 454 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 1098 s
   PASS  bench        20 of 20 items passed, 1261 s
   PASS  power        4 of 4 items passed, 1321 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 1407 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 15 of 57233 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 12 more)
   PASS  coverage     3 of 3 items passed, 1416 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 1522 s
   PASS  electrical   19 of 19 items passed, 1522 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1529 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1529 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 1583 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  routing      6 of 6 items passed, 1830 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2143 s
   PASS  drc          3 of 3 items passed, 2397 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 86496 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2817 s
           note: survivor 92 (control): rtl/class_window.sv:1055: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 98 (control): rtl/class_window.sv:1123: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
           note: survivor 110 (control): rtl/queue_state.sv:1423: 's_ahead[4]' stuck at 0, in the logic of dispatch.u_queue_state.decide_valid
   OPEN  sdc          0 of 1 items passed, 8745 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec14/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  exceptions   0 of 1 items passed, 8745 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec14/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  clocks       0 of 1 items passed, 8745 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec14/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's 
   OPEN  constrained  0 of 1 items passed, 8745 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec14/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11064 synth_cells=95191 die_area_um2=36742 core_are
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS bumps: 6 x 3 bumps, 144 VDD and 144 VSS source points in signoff/karaj_cce.toml match the layout's straps

Figures
-------

From the report (``report.json``) of this run, against signoff_13 (route_13):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_14
     - route_13
   * - setup, func SS
     - +34.1 ps, ``store.parks[4].slot[8]`` to ``store.desc3.ram/wd_in[15]``
     - +36.2 ps
   * - setup, func TT and FF
     - +291.8 ps, +366.5 ps
     - +286.1 ps, +363.2 ps
   * - hold, FF, in func, shift and capture
     - +12.2 ps
     - +11.3 ps
   * - shift and capture setup at SS
     - +682.8 ps
     - +621.5 ps
   * - synthesized cells (sign-off's count), placed cells
     - 95,191; 115,360
     - 91,512; 111,035
   * - cell area, placed utilization
     - 15,261.2 um2; 57.0%
     - 14,955.5 um2
   * - wire length
     - 855,480 um on M2 to M7
     - 819,604 um
   * - power, workload
     - 91.84 mW
     - 92.21 mW
   * - static IR
     - VDD 1.18% (8.29 mV, at a macro clock buffer), VSS 1.67% (11.7 mV, at the seq bank)
     - VDD 1.36%, VSS 1.65%
   * - DRC
     - 0 violations on 76 of 378 windows; 86,496 markers of 12 rules that stock blocks also break, not judged
     - 0; 84,266 markers
   * - bench
     - 20 of 20 items, rates 100/100/100, 22.9 s of RTL simulation
     - 20 of 20, 32.7 s
   * - coverage
     - 98.68% of lines, 97.43% of branches
     - 98.52%, 97.42%
   * - mutants
     - 30 of 30 (100%); 17 of 20 in control logic (85%); survivors 92, 98 and 110
     - 30 of 30; 18 of 20

The three survivors (README, Status): 92 leaves a window's dirty flags unreset, which no served
phase reads before an insert writes them, as on route_13. 98 clears window 1's offer stage in
every cycle of a victim insert: the offered service is dropped and chosen again, a delay of a few
cycles that no port rule bounds, as for the survivor of route_13 that drops an offered service in
that cycle. 110 takes the read-ahead out of the decision's valid term at S4: a read-ahead whose
message is of the entry's class is an in-place handoff, whose valid term is set anyway, and one of
another class is never held, so by reading the mutant changes nothing that the ports see; this was
not proven.

The audits
----------

The func audit started at 19:35 and the shift audit at 19:40; both were stopped at the hour. The
capture audit took func's slot at 20:35 and was stopped at 21:35. When they were stopped, the audit
files held the first pass's lines for 528 ports (func) and 199 ports (shift and capture) of the
1,472, against 464, none and 163 in release 1.0's run.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with sign-off's extraction where it reads
parasitics, all passed:

- scan shift, four-state, 16 of 16 chains (core chains 1,241 and 1,242 flops, rx chains 580 and 581);
- four-state reset check on the final netlist: no control output unknown in 6,000 cycles after
  reset, 3,059 transmit decisions (1,941 inside the lifetime window, 375 speculative, 57 replays)
  and 272 control flits (181 grants, 91 reserve flits);
- cell shares: SLVT 13.14% of cells, hold buffers 4.02% of cell area (7,584 cells, 613.5 um2);
- shift IR: shift 36.91 mW, functional 91.84 mW; at 1.25 times, VDD 1.48% and VSS 2.08% (limit 3%);
- floorplan: 52.1% from the netlist, 57.0% placed, chains within their bounds;
- bumps: 6 x 3 bumps, 144 source points a rail on the layout's straps;
- clock arrivals: worst clock-pin slew 27.0 ps at TT on ``core_clk``; the port registers within
  13.3, 8.7 and 6.1 ps of the mean arrival at SS, TT and FF on ``core_clk`` (bound 55.6 ps) and
  within 7.8 ps on ``rx_clk``.

Time and memory
---------------

Sign-off took 146 minutes at 6 jobs. The first attempt shows that this design's run leaves no room
for another large job on the machine: sign-off's own process alone held 10.5 GB, beside its timing
sessions.

Pictures
--------

``runs/karaj_cce.png`` (clock tree) and ``runs/karaj_cce_floorplan.png`` (cells by unit) are drawn
from route_14's final DEF, which is byte for byte this run's.
