Whole sign-off of route_12, to its verdict
=========================================

This is ``make signoff SIGNOFF_ARGS=--record`` at commit fd25028, run to its end at 6 jobs
(``SIGNOFF_JOBS = 6``) in a clean clone with an empty build folder. The make built synthesis and
layout first: the netlist, placed DEF and final DEF are byte for byte those of route_12 (the RTL
with F4 and F5, ``runs/route_12_f4_f5.rst``), and a second build of the same commit in another
folder gave the same three files and a GDS that differs only in its date records. Synthesis and
layout took 5 minutes (12:35 to 12:40). Sign-off started at 12:40 and gave its verdict at 15:22;
the project's own checks then ran for about 15 more minutes.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed, and electrical's
``port_buffers``, which failed on route_11, passes with the ``core_clk`` port buffer. Goals passed
(6 of 6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``, which is
committed with this record; it did not compare them with route_11's.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff run signoff/karaj_cce.toml -j 6 --record --out build/signoff/karaj_cce || status=$?; \
   make -k own-checks clock-arrivals CHECKS_DEF=/work/rec12/build/pnr/results/asap7/karaj_cce/base/6_final.def || status=1; \
   exit $status
   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rec12/signoff/karaj_cce
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 90 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  design       14 of 14 items passed, 92 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  crossings    4 of 4 items passed, 317 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 438 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1331 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 1909 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        20 of 20 items passed, 2001 s
   PASS  macros       11 of 11 items passed, 2100 s
   PASS  electrical   19 of 19 items passed, 2388 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2395 s
   PASS  slack        54 of 54 items passed, 2404 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 2406 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          7 of 7 items passed, 2447 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 14 of 56867 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 11 more)
   PASS  gatesim      24 of 24 items passed, 3215 s
   PASS  power        4 of 4 items passed, 3485 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 3855 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 3888 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 89571 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3892 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  mutants      2 of 2 items passed, 4506 s
           note: survivor 1 (all): rtl/class_window.sv:389: 'phase[i] == P_SEND' stuck at 1, in the logic of dispatch.g_window[0].u_window.victim_started
           note: survivor 22 (all): rtl/class_window.sv:409: '!in_buffer[i] && !(update_hit[i] && timed[i])' stuck at 0, in the logic of dispatch.g_window[2].u_window.calm
           note: survivor 92 (control): rtl/class_window.sv:990: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 99 (control): rtl/class_window.sv:1058: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  sdc          0 of 1 items passed, 9618 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec12/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  exceptions   0 of 1 items passed, 9618 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec12/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  constrained  0 of 1 items passed, 9618 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec12/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  clocks       0 of 1 items passed, 9618 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec12/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's 
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11047 synth_cells=91586 die_area_um2=36742 core_are
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four audit-fed checks
-------------------------

The audits of func and shift started at 13:21 and 13:22 and were stopped by the command's time-out
after 60 minutes (``openroad had not finished after 60 minutes (patience = 3 triples every
time-out)``). Capture's audit waited for a slot until 14:22 and was stopped at 15:22, so the run
holds at most two audits at once at 6 jobs, as in route_11's run. Each of clocks, sdc, constrained
and exceptions reports ``error run`` and stands open under its ``tool:`` row in
``signoff/pending``. ``signoff --early`` judges sdc, constrained and exceptions on the placed
design in CI, and the own check clock-arrivals judges the clock pins, on this run's extraction
(below).

Figures
-------

.. list-table:: Sign-off figures of route_12 (this run's report)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +35.6 / +267.2 / +361.5 ps (SS: ``dispatch.g_window[2].u_window.left[9][1]`` to
       ``dispatch.u_queue_state.stage_c_data[60]``)
   * - setup slack, shift and capture SS
     - +636.5 ps (``scan_in[1]`` to ``dispatch.u_tracker.owner[15][3]``)
   * - hold slack, every mode, FF / TT / SS
     - +12.8 / +20.8 / +28.6 ps (FF: ``timer.now[13]`` to ``timer.now[12]``, a scan link)
   * - power (workload, TT)
     - 92.15 mW (macros 60.24 mW, clock 8.17 mW), estimates
   * - static IR drop
     - VSS 1.66% (11.7 mV, at the seq bank), VDD 1.17% (8.2 mV)
   * - DRC, router violations
     - 0 and 0 (the deck ran on 76 of 378 windows)
   * - die, core, cells placed
     - 36,741.6 um2, 35,869.1 um2, 111,504 cells of 15,569.9 um2
   * - synthesized cells, registers
     - 91,586 (91,206 without buffers and ties) and 18,419
   * - wire length
     - 890,453 um, M2 to M7
   * - coverage, lines and branches
     - 98.52% and 97.42%
   * - mutants, all and control
     - 93.3% (28 of 30) and 90% (18 of 20); survivors 1, 22, 92 and 99, as listed in the README
   * - bench
     - 20 of 20 items, rates 100 / 100 / 100%, 11,047 workload cycles, 31.5 s of RTL simulation
   * - RTL match
     - 14 of 56,867 compare points rest on random cycles

The flow's own extraction had read +10.4 ps of SS setup and +11.3 ps of FF hold on this layout,
25.2 ps under sign-off's setup and 1.5 ps under its hold. The figures agree with the ``--only``
run on route_12's first build (+35.6 and +12.8 ps).

Own checks
----------

``make -k own-checks clock-arrivals`` ran after the verdict, on the final DEF and this run's
extraction:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains (core chains 1,232 and
  1,233 flops, rx chains 580 and 581);
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.88% of cells (at most 28%), hold buffers 4.09% of cell area (under 8%);
- shift IR: passed. Shift power is 37.20 mW; at 1.25 times the larger of 92.15 mW (sign-off's
  functional power) and the shift power, the drop scales to 1.46% on VDD and 2.08% on VSS, under
  3%;
- floorplan check: passed with one listed miss, ``pending floorplan_utilization: starting
  utilization 0.536, not 0.52 +- 0.01`` (0.579 placed); bumps: passed;
- clock-arrivals, on this run's extraction: passed at SS, TT and FF. The worst clock-pin slew at TT
  is 34.0 ps (``dispatch.g_window[2].u_window.victim_held[5]``, on a 52-pin leaf net), 26 ps under
  the 60 ps limit. Port registers lie within 26.1, 10.7 and 8.1 ps of the mean arrival at SS, TT and
  FF on ``core_clk`` (bound 55.6 ps) and within 2.3, 2.5 and 3.0 ps on ``rx_clk`` (bound 64.0 ps).

The make ended with status 0: sign-off's OPEN verdict exits 0 and the own checks passed. With
synthesis, layout and the own checks the run took 3 h 02 min 47 s of wall time.

Time and memory
---------------

The run's own process held 10 to 11.9 GB. From a sample of the processes every 20 s:

.. list-table:: Sign-off jobs over 1 GB (start and end to 20 s)
   :header-rows: 1

   * - Job
     - Start to end
     - Minutes
     - Peak GB
   * - timing sessions, func SS / TT / FF
     - 12:44 to 12:57, 12:44 to 12:57, 12:44 to 12:56
     - 13.0, 12.7, 12.0
     - 5.7, 5.5, 5.3
   * - timing sessions, shift SS / TT / FF
     - 12:48 to 13:02, 13:03 to 13:18, 12:44 to 12:57
     - 14.0, 15.0, 13.0
     - 6.5, 6.4, 6.2
   * - timing sessions, capture SS / TT / FF
     - 13:03 to 13:20, 13:02 to 13:18, 12:59 to 13:14
     - 16.7, 16.0, 15.0
     - 6.6, 6.4, 6.2
   * - audits, func SS / shift SS / capture SS
     - 13:21 to 14:22, 13:22 to 14:23, 14:22 to 15:22
     - 61.0, 61.0, 59.8
     - 5.5, 6.3, 6.3
   * - power: clock activity, then power
     - 12:51 to 12:58, 13:31 to 13:40
     - 6.7, 8.6
     - 4.8, 2.3
   * - IR drop, VDD and VSS
     - 13:41 to 13:42, 13:45 to 13:46
     - 1.7, 1.3
     - 1.6, 1.6
   * - routing check, tiles 17 and 21 in four parts each
     - 13:15 to 13:46
     - 0.3 to 1.0 each
     - 5.5 to 8.2
   * - supply grid, VDD and VSS
     - 12:41 to 12:42
     - 0.3, 0.7
     - 1.3, 1.3

The timing sessions ran in half the time that route_11's took (12 to 17 minutes against 21 to 30),
and the whole run gave its verdict 52 minutes sooner, because the audits started 40 minutes in
rather than 74. The machine's use peaked at 46.1 GB of 47 at 12:54, with five timing sessions and
the power activity run at once and, beside them, a second build of the layout in another folder
and a GDS comparison; the run's own jobs held about 38.7 GB then. Simulations and builds of other
work ran in a memory group capped at 6 GB for most of the run. With the audits at one hour each
and two at a time, a whole run takes about 2 h 40 min at 6 jobs.

Pictures
--------

``runs/route_12_karaj_cce.png`` (clock tree) and ``runs/route_12_karaj_cce_floorplan.png`` (cells by
unit) are drawn from this layout (``make pnr-picture`` and ``make floorplan-picture`` on route_12's
first build, whose final DEF is byte for byte this run's). ``runs/karaj_cce.png`` and ``runs/karaj_cce_floorplan.png`` now
show route_13.
