Whole sign-off of route_18, to its verdict
==========================================

This is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` at commit 869f351 in a clean clone
with an empty build folder. 869f351 carries the RTL of 30b9b05 and the flow of 2b4b60b; route_18
is the layout of the follower hold of the design review's row F13 and the train's start at a
handoff and the store's sixteen intake entries of row F14, with the clock groups parted at their
selects (``runs/route_18_clock_selects.rst``). The clone's make built synthesis and layout in
about 8 minutes; the netlist and the final DEF are byte for byte those of the work-tree build of
route_18 (SHA-256 beginning 2d8a26ef8bed5572 and b30a4b47eec72539).

The make was started three times in that clone. The first start, at 6 jobs, was stopped in
placement, and the second, at 4 jobs, failed in the clock tree stage, because the first start's
layout processes had not been stopped with it and two clock tree stages wrote the same log. The
build folder was then emptied and the third start, at 4 jobs, ran from synthesis to the end; its
sign-off started at about 06:55. A whole run of route_18 begun in the session before was cut off
with its machine before its verdict. During this run the machine also built two other layouts at
8 threads (a trial of the second plain train and route_19), their views and pictures, a bench and
mutants run of route_19's RTL at 2 jobs, and, from about 08:05, route_19's whole sign-off at 4
jobs, with 55 GB of swap beside its 47 GB of memory.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). The verdict came 11,279 s into the run, by its own clock, and the make, own checks included,
ended at 10:13 and exited 0. With ``--record`` the command wrote 15 figures to
``runs/signoff.csv``, in place of route_16's, and that file is committed with this record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/so18c/signoff/karaj_cce
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 65 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 263 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 502 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 566 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 1333 s
   PASS  power        4 of 4 items passed, 1924 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 2623 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 16 of 63332 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 13 more)
   PASS  ir           2 of 2 items passed, 3024 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  bench        20 of 20 items passed, 3314 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 3515 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 4029 s
   PASS  electrical   19 of 19 items passed, 4030 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 4037 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 4038 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 4145 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 5119 s
   PASS  drc          3 of 3 items passed, 5428 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 94928 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6548 s
           note: survivor 14 (all): rtl/clock_gate.sv:8: store.free_groups[0].gate.clk_in inverted at pin CLK of store.intakes[20].gate.icg
           note: survivor 92 (control): rtl/class_window.sv:1325: 'follow[i] <= 1'b0' inverted, in the logic of dispatch.g_window[3].u_window.follow
           note: survivor 94 (control): rtl/class_window.sv:1321: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 100 (control): rtl/class_window.sv:1393: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  clocks       0 of 1 items passed, 11279 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so18c/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's timing
   OPEN  sdc          0 of 1 items passed, 11279 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so18c/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-
   OPEN  exceptions   0 of 1 items passed, 11279 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so18c/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-
   OPEN  constrained  0 of 1 items passed, 11279 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so18c/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11074 synth_cells=1.0871e+05 die_area_um2=36742 cor
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

From the report (``report.json``) of this run, against signoff_16 (route_16):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_18
     - route_16
   * - setup, func SS
     - +17.0 ps, ``store.claim_bank[0]`` to ``store.claim_index[1]``
     - +20.7 ps
   * - setup, func TT and FF
     - +261.3 ps (from the tail bank's read data to ``store.park_room``), +343.3 ps
     - +262.2 ps, +363.8 ps
   * - hold, FF, in func, shift and capture; TT; SS
     - +10.9 ps; +18.0 ps; +25.8 ps
     - +13.2 ps; +23.5 ps; +31.8 ps
   * - shift and capture setup at SS
     - +618.3 ps
     - +645.1 ps
   * - synthesized cells (sign-off's count), flops, placed cells
     - 108,713; 20,574; 133,334
     - 103,637; 19,509; 127,405
   * - cell area, placed utilization (sign-off's count)
     - 17,582.0 um2; 63.5%
     - 16,629.5 um2; 60.8%
   * - wire length
     - 978,120 um on M2 to M7
     - 939,677 um
   * - power, workload
     - 95.80 mW
     - 94.63 mW
   * - static IR
     - VDD 1.38% (9.68 mV, at ``clkbuf_leaf_9__030072_``, (67.8, 40.8) um), VSS 1.68% (11.8 mV, at the seq bank, (5.5, 109.4) um)
     - VDD 1.21%, VSS 1.64%
   * - DRC
     - 0 violations on 76 of 378 windows; 94,928 markers of 12 rules that stock blocks also break, not judged
     - 0; 89,076 markers of 14 rules
   * - bench
     - 20 of 20 items, rates 100/100/100, 43.1 s of RTL simulation (the machine carried other runs)
     - 20 of 20, 34.1 s
   * - coverage
     - 98.91% of lines, 97.81% of branches
     - 98.88%, 97.75%
   * - mutants
     - 29 of 30 (96.7%, one other proved equivalent); 17 of 20 in control logic (85%, two others proved equivalent); survivors 14, 92, 94 and 100
     - 29 of 30; 17 of 20
   * - RTL match
     - 16 of 63,332 compare points rest on 20,000 random cycles
     - 16 of 60,137

The survivors are those of CI at 57f1496 and 5a85855 (README, Status): 14 inverts the clock input
of the clock gate of intake entry 9 in the descriptor store; 92 resets the class windows' follower
flags to 1; 94 leaves a window's dirty flags unreset; 100 clears window 1's offer stage in every
cycle of a victim insert.

The audits
----------

The shift and func audits started at about 08:01 and 08:03 and were stopped at the hour; the
capture audit took a slot at about 09:01 and was stopped at the hour. Their files
(``timing/MODE/SS/audit.tsv``) held the census lines only: 41,152 data pins and 4,420 lines of the
SDC in func, and 41,152 data pins, 15,040 starts and 4,430 SDC lines in shift and capture, with the
clock pairs before the exceptions are replayed; no port line had been written in any mode, against
29 ports in func in signoff_16. The timing sessions shared the machine's memory with swap in this
run.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with sign-off's extraction where it reads
parasitics:

- scan shift, four-state, 16 of 16 chains (core chains 1,386 and 1,387 flops, rx chains 580 and 581);
- four-state reset check on the final netlist: no control output unknown in 6,000 cycles after
  reset, 3,059 transmit decisions (1,941 plain ones inside the lifetime window, 375 speculative, 57
  replays) and 272 control flits (181 grants, 91 reserve flits);
- cell shares: SLVT 14.81% of cells, hold buffers 4.99% of cell area (10,319 buffers, 877.7 um2);
- shift IR: shift 37.91 mW, functional 95.80 mW; at 1.25 times (119.75 mW), VDD 1.729% and VSS
  2.100% (limit 3%);
- floorplan: passed with one open item, the starting utilization of 0.573 (``floorplan_utilization``
  in ``signoff/pending``), 0.635 placed, chains within their bounds;
- bumps: 6 x 3 bumps, 144 source points a rail on the layout's straps;
- clock arrivals: the 284 port registers of ``core_clk`` within 21.0, 11.7 and 8.8 ps of the mean
  arrival at SS, TT and FF (bound 55.6 ps; the farthest ``store.written_groups[2].bits[34]`` at SS
  and TT), and the 1,153 of ``rx_clk`` within 5.1, 5.8 and 6.0 ps (bound 64.0 ps); worst clock-pin
  slew 29.1 ps at TT on ``core_clk`` and 30.6 ps on ``rx_clk``.

Pictures
--------

``runs/route_18_karaj_cce.png`` (clock tree) and ``runs/route_18_karaj_cce_floorplan.png`` (cells
by unit) are drawn from route_18's final DEF, which is byte for byte this run's.
