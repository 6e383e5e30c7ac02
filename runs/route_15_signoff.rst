Whole sign-off of route_15, to its verdict
==========================================

This is ``make signoff SIGNOFF_ARGS=--record`` at commit 2a15a70, at 6 jobs in a clean clone with
an empty build folder. 2a15a70 carries the RTL of 6cd7685 and the bench of c651431; route_15 is the
layout of the RTL with the mends F11 and F12 of the design review (``runs/route_15_rtl_mends.rst``).
The make, started at 23:32, built synthesis and layout in about 4 minutes; the netlist and the final
DEF are byte for byte those of the work-tree build of route_15 (SHA-256 beginning 6b03dd53a6ddfaf5
and dbb0900cae5d4495). Sign-off gave its verdict 9,142 s into its run, by its own clock, and the
own checks followed. The make took 9,879 s (2 h 45 min) and exited 0. Nothing else ran on the
machine during sign-off but reads of text files, capped at 4 GB, and three runs of one bench case
at one thread each in the same group.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``, in place of route_14's,
and that file is committed with this record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rec15/signoff/karaj_cce
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 71 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    4 of 4 items passed, 226 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 399 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 673 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 937 s
   PASS  bench        20 of 20 items passed, 1051 s
   PASS  coverage     3 of 3 items passed, 1478 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 1594 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 1926 s
   PASS  electrical   19 of 19 items passed, 1926 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1932 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1932 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 1952 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  routing      6 of 6 items passed, 2288 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2586 s
   PASS  drc          3 of 3 items passed, 2774 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 89188 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 2921 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 14 of 58490 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 11 more)
   PASS  mutants      2 of 2 items passed, 3413 s
           note: survivor 0 (all): rtl/class_window.sv:715: 'check_expired && check_entry == ENTRY_W'(i)' stuck at 0 in 'resend_due[i] <= 1'b1;', in the logic of dispatch.g_window[3].u_window.resend_due
           note: survivor 30 (all): rtl/class_window.sv:786: bit 1 of 'phase[i]' stuck at 0 in 'phase[i] == P_SPEC', in the logic of dispatch.g_window[1].u_window.stage_current (Yosys's $eq, pin A, bit 1
           note: survivor 92 (control): rtl/class_window.sv:1119: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 98 (control): rtl/class_window.sv:1187: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
           note: survivor 110 (control): rtl/queue_state.sv:1432: 's_ahead[4]' stuck at 0, in the logic of dispatch.u_queue_state.decide_valid
   OPEN  sdc          0 of 1 items passed, 9142 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec15/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  exceptions   0 of 1 items passed, 9142 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec15/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  clocks       0 of 1 items passed, 9142 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec15/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's 
   OPEN  constrained  0 of 1 items passed, 9142 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec15/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11064 synth_cells=95515 die_area_um2=36742 core_are
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

From the report (``report.json``) of this run, against signoff_14 (route_14):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15
     - route_14
   * - setup, func SS
     - +24.3 ps, ``store.claim_bank[0]`` to ``store.claim_index[0]``
     - +34.1 ps
   * - setup, func TT and FF
     - +262.9 ps, +365.7 ps
     - +291.8 ps, +366.5 ps
   * - hold, FF, in func, shift and capture; TT; SS
     - +13.8 ps; +22.1 ps; +31.9 ps
     - +12.2 ps; +20.7 ps; +32.0 ps
   * - shift and capture setup at SS
     - +684.6 ps
     - +682.8 ps
   * - synthesized cells (sign-off's count), flops, placed cells
     - 95,515; 18,960; 119,019
     - 95,191; 18,541; 115,360
   * - cell area, placed utilization (floorplan check)
     - 15,719.6 um2; 58.3%
     - 15,261.2 um2; 57.0%
   * - wire length
     - 884,245 um on M2 to M7
     - 855,480 um
   * - power, workload
     - 93.45 mW
     - 91.84 mW
   * - static IR
     - VDD 1.20% (8.39 mV, at a macro clock buffer), VSS 1.64% (11.5 mV, at the seq bank)
     - VDD 1.18%, VSS 1.67%
   * - DRC
     - 0 violations on 76 of 378 windows; 89,188 markers of 13 rules that stock blocks also break, not judged
     - 0; 86,496 markers of 12 rules
   * - bench
     - 20 of 20 items, rates 100/100/100, 27.4 s of RTL simulation
     - 20 of 20, 22.9 s
   * - coverage
     - 98.80% of lines, 97.60% of branches
     - 98.68%, 97.43%
   * - mutants
     - 28 of 30 (93.3%, one other proved equivalent); 17 of 20 in control logic (85%, two others proved equivalent); survivors 0, 30, 92, 98 and 110
     - 30 of 30; 17 of 20

The worst setup path moved from the store's park entries to its bank claim, logic that these mends
do not touch; the class windows' ready flags, which the post-route repair had mended on the flow's
extraction, are not among the worst paths here.

The survivors:

- 0 holds the resend timer's due flag clear for entry 2 of class window 3. The bench of 2a15a70
  held a chunk that stays in its window only in classes 1 (``busy_resend``) and 2
  (``resident_reserve``). ``busy_resend`` of e4e16e3 holds chunks in entries 0 to 9 of class
  windows 1 to 3 and fails on a copy of the RTL with this mutant at cycle 17,049; the whole bench
  with it was not run by sign-off, only by CI's bench part. (25adf43, one chunk a window, did not
  reach entry 2: CI's mutants check at d87d3ea left the survivor.)
- 30 takes bit 1 of the phase out of the test that a park offer still stands for a speculating
  entry, so the offer also stands for an entry granted in the meantime. By reading, the offer stage
  keeps its entry into the cycle after a grant's update only while a victim insert holds the read
  port, so the mutant parks a granted entry only when a grant meets an entry in the offer stage and
  victim inserts of its window follow in the two next cycles; the chunk would then wait for its
  resend and a second grant. No bench case reaches that cycle pattern, and no test was written.
- 92, 98 and 110 are route_14's survivors (README, Status): 92 leaves a window's dirty flags
  unreset, 98 drops an offered service in a cycle of a victim insert, a delay that no port rule
  bounds, and 110 takes the read-ahead out of S4's decision valid term, judged equivalent by
  reading, not proven.

The audits
----------

The func audit started at 00:09 and the shift audit at 00:11; both were stopped at the hour. The
capture audit took func's slot at 01:09 and was stopped at the hour. When they were stopped, the
audit files held the first pass's lines for 373 ports (func) and none (shift and capture) of the
1,472; shift and capture had written the census of their starts across the four scan clocks
(32,553 lines each). signoff_14 had reached 528 and 199 ports. The run was not made at a higher
patience, which would let the audits end but take the whole run past six hours.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with sign-off's extraction where it reads
parasitics, all passed:

- scan shift, four-state, 16 of 16 chains (core chains 1,271 and 1,272 flops, rx chains 580 and 581);
- four-state reset check on the final netlist: no control output unknown in 6,000 cycles after
  reset, 3,059 transmit decisions (1,941 inside the lifetime window, 375 speculative, 57 replays)
  and 272 control flits (181 grants, 91 reserve flits), the figures of route_14;
- cell shares: SLVT 12.72% of cells, hold buffers 4.74% of cell area (9,212 cells, 745.3 um2);
- shift IR: shift 37.11 mW, functional 93.45 mW; at 1.25 times, VDD 1.50% and VSS 2.05% (limit 3%);
- floorplan: 52.6% from the netlist, 58.3% placed, chains within their bounds;
- bumps: 6 x 3 bumps, 144 source points a rail on the layout's straps;
- clock arrivals: worst clock-pin slew 28.9 ps at TT on ``core_clk``; the port registers within
  27.0, 23.6 and 21.2 ps of the mean arrival at SS, TT and FF on ``core_clk`` (bound 55.6 ps) and
  within 4.4 ps on ``rx_clk``.

Pictures
--------

``runs/route_15_karaj_cce.png`` (clock tree) and ``runs/route_15_karaj_cce_floorplan.png`` (cells by unit) are drawn
from route_15's final DEF, which is byte for byte this run's.
