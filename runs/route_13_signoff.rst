Whole sign-off of route_13, to its verdict
=========================================

This is ``make signoff SIGNOFF_ARGS=--record`` at commit 9f7cfb6, run to its end at 6 jobs in a
clean clone with an empty build folder. route_13 is the RTL of route_12 (F1 to F5) with the flow
that meets the starting utilization: synthesis and layout may use OAI22xp33 and OAI22xp5, so the
two-way selects take a flop's inverted output directly, and the floorplan holds the frozen outline
(``runs/synth_2_utilization_attempts.rst``). The make built synthesis and layout first, in about 4
minutes; the netlist and the final DEF are byte for byte those of the build of route_13 that the
utilization record reports. Sign-off started at 15:27 and gave its verdict at 18:10 (9,729 s by its own clock).

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``, in place of route_12's,
and this file is committed with this record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff run signoff/karaj_cce.toml -j 6 --record --out build/signoff/karaj_cce || status=$?; \
   make -k own-checks clock-arrivals CHECKS_DEF=/work/rec13/build/pnr/results/asap7/karaj_cce/base/6_final.def || status=1; \
   exit $status
   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-rec13/signoff/karaj_cce
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 84 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    4 of 4 items passed, 399 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 624 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 844 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 1743 s
   PASS  bench        20 of 20 items passed, 1882 s
   PASS  rtl          7 of 7 items passed, 1934 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 15 of 56867 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 12 more)
   PASS  coverage     3 of 3 items passed, 1971 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 2048 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   19 of 19 items passed, 2442 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2445 s
   PASS  slack        54 of 54 items passed, 2456 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 2457 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 2467 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  routing      6 of 6 items passed, 2659 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 3305 s
   PASS  drc          3 of 3 items passed, 3469 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 84266 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3842 s
           note: survivor 92 (control): rtl/class_window.sv:990: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 99 (control): rtl/class_window.sv:1058: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  sdc          0 of 1 items passed, 9729 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec13/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  exceptions   0 of 1 items passed, 9729 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec13/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   OPEN  clocks       0 of 1 items passed, 9729 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec13/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's 
   OPEN  constrained  0 of 1 items passed, 9729 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-rec13/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the sam
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11047 synth_cells=91512 die_area_um2=36742 core_are
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four audit-fed checks
-------------------------

The audits of func and shift started at 16:10 and 16:11 and were stopped by the command's time-out
after 60 minutes (``openroad had not finished after 60 minutes (patience = 3 triples every
time-out)``). Capture's audit waited for a slot until 17:10 and was stopped at 18:10, as in
route_12's run. Each of clocks, sdc, constrained and exceptions reports ``error run`` and stands
open under its ``tool:`` row in ``signoff/pending``. ``signoff --early`` judges sdc, constrained and
exceptions on the placed design in CI, and the own check clock-arrivals judges the clock pins, on
this run's extraction (below).

Figures
-------

.. list-table:: Sign-off figures of route_13 (this run's report) against route_12 (signoff_12)
   :header-rows: 1

   * - Figure
     - route_13
     - route_12
   * - setup slack, func SS / TT / FF
     - +36.2 / +286.1 / +363.2 ps
     - +35.6 / +267.2 / +361.5 ps
   * - worst func SS path
     - ``grants.first_low[0]`` to ``grants.second_addend[23]``
     - ``dispatch.g_window[2].u_window.left[9][1]`` to ``dispatch.u_queue_state.stage_c_data[60]``
   * - setup slack, shift and capture SS
     - +621.5 ps
     - +636.5 ps
   * - hold slack, every mode, FF / TT / SS
     - +11.3 / +16.9 / +19.3 ps (``store.bypass_word_done[51]`` to ``store.parks[0].word[27]`` at FF)
     - +12.8 / +20.8 / +28.6 ps
   * - power (workload, TT), estimates
     - 92.21 mW (macros 60.24 mW, clock 8.54 mW)
     - 92.15 mW (macros 60.24 mW, clock 8.17 mW)
   * - static IR drop, VDD and VSS
     - 1.36% (9.5 mV), 1.65% (11.5 mV)
     - 1.17% (8.2 mV), 1.66% (11.7 mV)
   * - synthesized cells (sign-off's count), registers
     - 91,512 and 18,419
     - 91,586 and 18,419
   * - cells placed, their area
     - 111,035, 14,955.5 um2
     - 111,504, 15,569.9 um2
   * - wire length
     - 819,604 um
     - 890,453 um
   * - DRC, router violations; stock markers not judged
     - 0 and 0; 84,266
     - 0 and 0; 89,571
   * - coverage, lines and branches
     - 98.52% and 97.42%
     - 98.52% and 97.42%
   * - mutants, all and control
     - 100% (30 of 30) and 90% (18 of 20); survivors 92 and 99, as listed in the README
     - 93.3% and 90%
   * - bench
     - 11,047 workload cycles, 32.7 s of RTL simulation
     - 11,047 cycles, 31.5 s
   * - RTL match
     - 15 of 56,867 compare points rest on random cycles
     - 14 of 56,867

The flow's own extraction had read +10.9 ps of SS setup and +11.1 ps of FF hold on this layout
after the post-route repair.

Own checks
----------

``make -k own-checks clock-arrivals`` first ran in the same work tree while the audits ran (16:25
to 16:34), on the final DEF and this run's extraction, and passed but for shift IR, which needs the
run's report. After the verdict the make ran them all again; the figures below are those of that
second round:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains (core chains 1,232 and
  1,233 flops, rx chains 580 and 581);
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.97% of cells (at most 28%), hold buffers 4.02% of cell area (under 8%);
- shift IR: passed. Shift power is 36.91 mW; at 1.25 times the larger of 92.21 mW (sign-off's
  functional power) and the shift power, the drop scales to 1.69% on VDD and 2.06% on VSS, under
  3%;
- floorplan check: passed with nothing listed (utilization 0.513 from the netlist, 0.562 placed);
  bumps: passed;
- clock-arrivals, on this run's extraction: passed at SS, TT and FF. The worst clock-pin slew at TT
  is 28.7 ps (``dispatch.g_window[1].u_window.buffer_handle[0][2]``), 31 ps under the 60 ps limit.
  Port registers lie within 18.5, 6.1 and 9.2 ps of the mean arrival at SS, TT and FF on
  ``core_clk`` (bound 55.6 ps) and within 3.9, 2.4 and 2.7 ps on ``rx_clk`` (bound 64.0 ps).

The own checks gave the same figures in both rounds. The make ended with status 0, since sign-off's
OPEN verdict exits 0; with synthesis, layout and the own checks it took 2 h 53 min 22 s of wall time.

Time and memory
---------------

From a sample of the processes every 20 s:

.. list-table:: Sign-off jobs over 1 GB (start and end to 20 s)
   :header-rows: 1

   * - Job
     - Start to end
     - Minutes
     - Peak GB
   * - timing sessions, func SS / TT / FF
     - 15:39 to 15:51, 15:32 to 15:42, 15:30 to 15:39
     - 12.0, 10.3, 9.0
     - 5.5, 5.3, 5.0
   * - timing sessions, shift SS / TT / FF
     - 15:30 to 15:42, 15:36 to 15:50, 15:46 to 15:58
     - 12.3, 13.0, 12.3
     - 6.5, 6.3, 6.1
   * - timing sessions, capture SS / TT / FF
     - 15:43 to 15:57, 15:46 to 16:00, 15:56 to 16:09
     - 14.0, 14.0, 13.0
     - 6.4, 6.3, 6.1
   * - audits, func SS / shift SS / capture SS
     - 16:10 to 17:10, 16:11 to 17:11, 17:10 to 18:10
     - about 60 each
     - 5.3, 6.3, 6.3
   * - power: clock activity, then power
     - 15:32 to 15:36, 15:59 to 16:02
     - 4.7, 3.7
     - 4.5, 2.1
   * - IR drop, VDD and VSS
     - 16:03 to 16:04, 16:08 to 16:09
     - 1.0, 1.0
     - 1.8, 1.6
   * - routing check, tiles 17 and 21 in four parts each
     - 15:56 to 16:12
     - 0.3 to 1.0 each
     - 5.0 to 7.9
   * - supply grid, VDD and VSS
     - 15:29 to 15:30
     - 0.7, 0.7
     - 1.3, 1.3

The machine's use peaked at 38.3 GB of 47 at 15:49, with six timing sessions at once, of which the
run's own jobs held 35.8 GB; a CI run of another clone (16:05 to 16:18) and the own checks of this
tree (16:25 to 16:34) shared the machine later. The audits started 40 minutes into sign-off, two at
a time as at 6 jobs in route_12's run.

Pictures
--------

``runs/route_13_karaj_cce.png`` (clock tree) and ``runs/route_13_karaj_cce_floorplan.png`` (cells by
unit) are drawn from this layout (``make pnr-picture`` and ``make floorplan-picture`` on the build of
route_13 whose final DEF is byte for byte this run's).
