Whole sign-off of route_16, to its verdict
==========================================

This is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` at commit 312162d in a clean clone.
312162d carries the RTL of 48cc193 and the bench of 3e68de1; route_16 is the layout of the RTL with
the plain train of the design review's row F10 (``runs/route_16_plain_train.rst``). The clone's make
built synthesis and layout into an empty build folder in about 6 minutes; the netlist and the final
DEF are byte for byte those of the work-tree build of route_16 (SHA-256 beginning aa5b01029a61d8b8
and f501f92fa074075a).

Two earlier starts of the same clone did not end: in the first, the command's own processes and
their timing sessions, with a placed-design early run (``make early``, two jobs) beside them, ran
the machine out of its 47 GB and the kernel killed the command after its lvs check; in the second,
at 6 jobs and alone, the timing sessions (about 10 to 13 GB each at this size) did the same after
its grid check. Their output folder was emptied each time, and 32 GB of swap were added to the
machine. This run, at 4 jobs, started at 18:55 and gave its verdict 11,547 s into its run, by its
own clock; the own checks followed. Nothing else ran on the machine during sign-off but reads of
text files; CI's run on a clean clone started after the verdict, beside the own checks.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``, in place of route_15's,
and that file is committed with this record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rec16/signoff/karaj_cce
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 64 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 266 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 303 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  power        4 of 4 items passed, 2068 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 2797 s
   PASS  equiv        6 of 6 items passed, 2839 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        20 of 20 items passed, 3210 s
   PASS  ir           2 of 2 items passed, 3445 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  coverage     3 of 3 items passed, 3450 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 3752 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 16 of 60137 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 13 more)
   PASS  routing      6 of 6 items passed, 4053 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 4341 s
   PASS  electrical   19 of 19 items passed, 4342 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 4350 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 4351 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 5016 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 89076 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 5117 s
   PASS  mutants      2 of 2 items passed, 6318 s
           note: survivor 26 (all): rtl/descriptor_store.sv:255: store.first_pending[5] stuck at 0 as the condition of 'if (first_pending[b][i]) begin', in the logic of store.desc0.write_data
           note: survivor 91 (control): rtl/class_window.sv:1253: 'follow[i] <= 1'b0' inverted, in the logic of dispatch.g_window[3].u_window.follow
           note: survivor 93 (control): rtl/class_window.sv:1249: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 99 (control): rtl/class_window.sv:1321: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  sdc          0 of 1 items passed, 11547 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec16/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  exceptions   0 of 1 items passed, 11547 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec16/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  clocks       0 of 1 items passed, 11547 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec16/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's 
   OPEN  constrained  0 of 1 items passed, 11547 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec16/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11039 synth_cells=1.0364e+05 die_area_um2=36742 cor
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

From the report (``report.json``) of this run, against signoff_15 (route_15):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16
     - route_15
   * - setup, func SS
     - +20.7 ps, ``store.entry_valid[1]`` to the write data of ``store.desc3``
     - +24.3 ps
   * - setup, func TT and FF
     - +262.2 ps (from ``store.desc3``'s read data into the train's message queue), +363.8 ps
     - +262.9 ps, +365.7 ps
   * - hold, FF, in func, shift and capture; TT; SS
     - +13.2 ps; +23.5 ps; +31.8 ps
     - +13.8 ps; +22.1 ps; +31.9 ps
   * - shift and capture setup at SS
     - +645.1 ps
     - +684.6 ps
   * - synthesized cells (sign-off's count), flops, placed cells
     - 103,637; 19,509; 127,405
     - 95,515; 18,960; 119,019
   * - cell area, placed utilization (sign-off's count)
     - 16,629.5 um2; 60.8%
     - 15,719.6 um2
   * - wire length
     - 939,677 um on M2 to M7
     - 884,245 um
   * - power, workload
     - 94.63 mW
     - 93.45 mW
   * - static IR
     - VDD 1.21% (8.44 mV, at a macro clock buffer), VSS 1.64% (11.5 mV, at the seq bank)
     - VDD 1.20%, VSS 1.64%
   * - DRC
     - 0 violations on 76 of 378 windows; 89,076 markers of 14 rules that stock blocks also break, not judged
     - 0; 89,188 markers of 13 rules
   * - bench
     - 20 of 20 items, rates 100/100/100, 34.1 s of RTL simulation
     - 20 of 20, 27.4 s
   * - coverage
     - 98.88% of lines, 97.75% of branches
     - 98.80%, 97.60%
   * - mutants
     - 29 of 30 (96.7%, one other proved equivalent); 17 of 20 in control logic (85%, two others proved equivalent); survivors 26, 91, 93 and 99
     - 28 of 30; 17 of 20

The survivors:

- 26 takes park entry 5 out of bank 0's drain select (``first_pending``), so a drain of that entry
  writes slot 0 of bank 0 with a zero word while the entry is marked drained, and the parked
  progress word is lost. It reaches a read only if six park entries wait at once with the sixth for
  bank 0 and its message is read again; no bench case drives the park entries that deep into one
  bank, and no test was written in this round. The select was restructured by 48cc193 (the drain's
  data and address no longer follow the read's slot).
- 91 resets a class window's follower flags to 1. By reading, every entry is written by an insert
  or a cross hand-in, which set the flag, before it can be picked, so the reset value is never
  read; this was not proven.
- 93 and 99 are the mutations of signoff_15's survivors 92 and 98 (README, Status), at the lines
  that the RTL now has: a window's dirty flags left unreset, and an offered service dropped in a
  cycle of a victim insert, a delay that no port rule bounds.
- The mutant set of this run was drawn on the new RTL. It holds no survivor in the resend timer or
  the park offer, but this run does not show whether signoff_15's survivors 0 and 30 were drawn
  again; its 110 (the read-ahead's term in S4's decision valid) is gone with the read-ahead.

The audits
----------

The func and shift audits started at about 20:08 and were stopped at the hour; the capture audit
took a slot at 21:08 and was stopped at the hour. When they were stopped, the audit files held the
first pass's lines for 29 ports (func) and none (shift and capture) of the 1,472, against 373 and
none in signoff_15; the timing sessions shared the machine's memory with swap in this run.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with sign-off's extraction where it reads
parasitics:

- scan shift, four-state, 16 of 16 chains (core chains 1,310 and 1,311 flops, rx chains 580 and 581);
- four-state reset check on the final netlist: no control output unknown in 6,000 cycles after
  reset, 3,059 transmit decisions and 272 control flits;
- cell shares: SLVT 16.03% of cells, hold buffers 4.41% of cell area;
- shift IR: shift 37.61 mW, functional 94.63 mW; at 1.25 times (118.29 mW), VDD 1.51% and VSS
  2.05% (limit 3%);
- floorplan: passed with one open item, the starting utilization of 0.551 (``floorplan_utilization``
  in ``signoff/pending``), chains within their bounds;
- bumps: 6 x 3 bumps, 144 source points a rail on the layout's straps;
- clock arrivals: worst clock-pin slew 28.2 ps at TT on ``core_clk``; the port registers within
  54.1, 32.3 and 20.3 ps of the mean arrival at SS, TT and FF on ``core_clk`` (bound 55.6 ps; the
  farthest is ``intake.port_data[6]`` at every corner, against 27.0 ps at SS on route_15) and within
  5.6 ps on ``rx_clk``.

The make took 199 min 38 s and exited 0.

Pictures
--------

``runs/karaj_cce.png`` (clock tree) and ``runs/karaj_cce_floorplan.png`` (cells by unit) are drawn
from route_16's final DEF, which is byte for byte this run's.
