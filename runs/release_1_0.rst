Release 1.0: the release run of route_13
========================================

This is ``make signoff SIGNOFF_ARGS=--release`` at commit f32165e, the release commit, run to its
end at 6 jobs in a clean clone with an empty build folder. Under the release bars no pending row
stands, so every check is judged as it is. The make built synthesis and layout first (18:32 to
18:37); sign-off started at 18:37:38 and gave its verdict at 21:11:43 (9,245 s by its own clock);
the own checks followed, and the make ended at 21:18:23 after 9,972 s (2 h 46 min).

The build is route_13: the netlist and the final DEF that sign-off read have the same SHA-256 as
in signoff_13, the record run of route_13 (runs/route_13_signoff.rst); of the inputs that the
report hashes, only the GDS differs, in its date records.

The verdict is SIGNOFF FAIL: 25 checks passed, and clocks, sdc, constrained and exceptions failed,
each with the same error, the command's time-out on its timing audit. Nothing else failed. Five
checks had nothing to judge (frozen, antenna, rebuilt, levels, faults). The record check passed 17
of 17: every figure in ``runs/signoff.csv`` was measured again and equals the recorded value as
rounded there. The own checks all passed. The make ends with status 2,
because sign-off exits 1 on FAIL.

**The block is not signed off.** Only SIGNOFF PASS is signed off, and the release run's four
failures stand: the timing audit that clocks, sdc, constrained and exceptions read cannot end
within the command's one-hour time-out on this design (below). What stands in for them is named in
the README and in ``signoff/pending``: ``signoff --early`` passes sdc, constrained and exceptions in
every mode on the placed design in CI, and the own check clock-arrivals passes on this run's
extraction.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff run signoff/karaj_cce.toml -j 6 --release --out build/signoff/karaj_cce || status=$?; \
   make -k own-checks clock-arrivals CHECKS_DEF=/work/rel/build/pnr/results/asap7/karaj_cce/base/6_final.def || status=1; \
   exit $status
   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rel/signoff/karaj_cce
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 88 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 407 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 620 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 1122 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  power        4 of 4 items passed, 1410 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 1516 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 1850 s
   PASS  parasitics   3 of 3 items passed, 1931 s
   PASS  electrical   19 of 19 items passed, 1931 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1939 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1941 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        20 of 20 items passed, 2319 s
   PASS  routing      6 of 6 items passed, 2402 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 2421 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  rtl          7 of 7 items passed, 3365 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 15 of 56867 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 12 more)
   PASS  gatesim      24 of 24 items passed, 3504 s
   PASS  drc          3 of 3 items passed, 3598 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 84266 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3947 s
           note: survivor 92 (control): rtl/class_window.sv:990: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 99 (control): rtl/class_window.sv:1058: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   ERROR sdc          0 of 1 items passed, 9245 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rel/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same 
   ERROR exceptions   0 of 1 items passed, 9245 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rel/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same 
   ERROR clocks       0 of 1 items passed, 9245 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rel/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's ti
   ERROR constrained  0 of 1 items passed, 9245 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rel/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same 
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11047 synth_cells=91512 die_area_um2=36742 core_are
   SIGNOFF FAIL karaj_cce (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks
----------------------

Each of the four reports ``error run: openroad had not finished after 60 minutes (patience = 3
triples every time-out)``. The audit session of each mode traces every one of the 1,472 ports
alone, twice: before the path exceptions are replayed and after. How far each session came was
read from its facts file (``timing/MODE/SS/audit.tsv``), sampled every minute; the session writes
it in blocks, so a figure is the last block written, not the last port traced.

.. list-table:: Audit sessions of the release run
   :header-rows: 1

   * - Mode
     - Ran
     - Constraints read
     - Census of clock pairs
     - Ports of the first pass written
   * - func
     - 19:16 to 20:16
     - 19:25
     - to 19:37 (2 pairs)
     - 464 of 1,472 by 20:16, 463 of them in 39 minutes (about 5.1 s a port)
   * - shift
     - 19:11 to 20:11
     - 19:22
     - at least to 19:55 (26,448 start lines across the four scan clocks)
     - none written
   * - capture
     - 20:11 to 21:11
     - 20:21
     - to 20:52 (26,448 start lines)
     - 163 by 21:11, 131 of them in 7 minutes (about 3.2 s a port)

At these rates func's two passes over the ports take about 4.2 hours and capture's about 2.6
hours, beside the set-up and a census before each pass (about half an hour each in the test
modes); shift's rate could not be read. A mode thus needs about 4 to 5 hours. route_8's single
queries of 10.7 to 16.9 s had given 8.7 to 13.8 hours. In signoff_13 the audits stopped at much the
same places: func had written 464 ports, shift 32 and capture none.

The command's time-out is its patience times 20 minutes. The audits would need a patience of about
15 or more, and a whole run would then last more than six hours. No such run was made.

Figures
-------

.. list-table:: Sign-off figures of release 1.0 (this run's report)
   :header-rows: 1

   * - Figure
     - release 1.0
   * - setup slack, func SS / TT / FF
     - +36.2 / +286.1 / +363.2 ps
   * - worst func SS path
     - ``grants.first_low[0]`` to ``grants.second_addend[23]``
   * - setup slack, shift and capture SS
     - +621.5 ps (``dispatch.u_queue_state.s_record[3][4]`` to ``scan_out[11]``, from the
       session's setup report); the slack check names ``desc_valid`` to ``intake.port_valid`` at +651.9 ps
   * - hold slack, every mode, FF / TT / SS
     - +11.3 / +16.9 / +19.3 ps (``store.bypass_word_done[51]`` to ``store.parks[0].word[27]`` at FF)
   * - power (workload, TT), estimates
     - 92.21 mW (macros 60.24 mW, clock 8.54 mW)
   * - static IR drop, VDD and VSS
     - 1.36% (9.49 mV) at ``clkbuf_leaf_10__027801_``, 1.65% (11.5 mV) at the seq bank
   * - synthesized cells (sign-off's count), registers
     - 91,512 and 18,419
   * - cells placed, their area
     - 111,035, 14,955.5 um2
   * - die and core
     - 36,741.6 um2 and 35,869.1 um2
   * - wire length
     - 819,604 um
   * - DRC, router violations; stock markers not judged
     - 0 and 0; 84,266
   * - coverage, lines and branches
     - 98.52% and 97.42%
   * - mutants, all and control
     - 100% (30 of 30 caught) and 90% (18 of 20 caught); survivors 92 and 99, as listed in the README
   * - bench
     - 11,047 workload cycles, 31.4 s of RTL simulation
   * - RTL match
     - 18,405 of 18,420 registers' next states proved equal to the RTL; 15 of 56,867 compare points rest on random cycles

Every figure but the bench's simulation time (32.7 s in signoff_13) equals signoff_13's.

The flow's own extraction had read +10.9 ps of SS setup and +11.1 ps of FF hold on this layout
after the post-route repair (route_13).

Own checks
----------

``make -k own-checks clock-arrivals`` ran after the verdict, on the final DEF and this run's
extraction, and every one passed:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains (core chains 1,232 and
  1,233 flops, rx chains 580 and 581);
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.97% of cells (at most 28%), hold buffers 4.02% of cell area (under 8%);
- shift IR: passed. Shift power is 36.91 mW; at 1.25 times the larger of 92.21 mW (sign-off's
  functional power) and the shift power, 115.27 mW, the drop scales to 1.69% on VDD and 2.06% on
  VSS, under 3%;
- floorplan check: passed with nothing listed (utilization 0.513 from the netlist, 0.562 placed);
  bumps: passed, 6 x 3 bumps and 144 source points a rail match the layout's straps;
- clock-arrivals, on this run's extraction: passed at SS, TT and FF. The worst clock-pin slew at TT
  is 28.7 ps (``dispatch.g_window[1].u_window.buffer_handle[0][2]``), 31.3 ps under the 60 ps limit.
  Port registers lie within 18.5, 6.1 and 9.2 ps of the mean arrival at SS, TT and FF on
  ``core_clk`` (bound 55.6 ps) and within 3.9, 2.4 and 2.7 ps on ``rx_clk`` (bound 64.0 ps).

These are signoff_13's figures to the digit.

Time and memory
---------------

From a sample of the processes every 20 s and of the machine's memory every 30 s:

.. list-table:: Sign-off jobs over 1 GB (start and end to 20 s)
   :header-rows: 1

   * - Job
     - Start to end
     - Peak GB
   * - timing sessions, func SS / TT / FF
     - 18:42 to 18:53, 18:40 to 18:50, 18:48 to 18:57
     - 5.5, 5.3, 5.0
   * - timing sessions, shift SS / TT / FF
     - 18:55 to 19:07, 18:49 to 19:01, 18:43 to 18:54
     - 6.5, 6.3, 6.1
   * - timing sessions, capture SS / TT / FF
     - 18:54 to 19:07, 18:58 to 19:10, 18:58 to 19:09
     - 6.4, 6.3, 6.1
   * - audits, shift SS / func SS / capture SS
     - 19:12 to 20:12, 19:17 to 20:16, 20:12 to 21:11
     - 6.3, 5.3, 6.3
   * - power: clock activity, then power
     - 18:40 to 18:45, 18:58 to 19:01
     - 4.5, 2.1
   * - IR drop, VDD and VSS
     - 19:13 to 19:15, 19:17 to 19:18
     - 1.7, 1.6
   * - routing check, tiles 17 and 21 in four parts each
     - 18:53 to 19:18
     - 5.1 to 7.6
   * - crossings, one session a mode
     - 18:42 to 18:48
     - 1.4 to 1.8
   * - supply grid, VDD and VSS
     - 18:38 to 18:40
     - 1.4, 1.3

The machine's use peaked at 36.9 GB of 47 at 19:02, with six timing sessions at once; the sampled
processes held 36.6 GB at 19:04. Nothing else ran on the machine during the run but the samplers. The audits started 34 to 39 minutes into sign-off, two at
a time at 6 jobs, and capture's took the slot that shift's left.

Pictures
--------

``runs/route_13_karaj_cce.png`` (clock tree) and ``runs/route_13_karaj_cce_floorplan.png`` (cells
by unit) are drawn from route_13's final DEF, which is byte for byte this run's (the report's SHA-256
of ``6_final.def`` is the same in both runs); ``runs/karaj_cce.png`` and
``runs/karaj_cce_floorplan.png`` now show route_14.
