Whole sign-off of route_11, to its verdict
=========================================

This is ``make signoff SIGNOFF_ARGS=--record`` at commit 7174d53, run to its end at 6 jobs
(``SIGNOFF_JOBS = 6``), on the layout of route_11 (the RTL with F1 to F3, see
``runs/route_11_fixed_rtl.rst``). It ran in a work tree checked out clean at 7174d53 whose build
folder held route_11's synthesis and layout; the content stamps of every stage were unchanged, so
no stage ran again and sign-off judged the DEF, GDS and netlists of route_11. It started at
05:26:43 and its verdict came at 08:40 (3 h 14 min); the project's own checks then ran for about
12 more minutes.

The verdict is SIGNOFF FAIL: 23 checks passed, one failed (electrical, one item), the four
audit-fed checks timed out and stand open under their ``tool:`` rows, and six had nothing to judge.
Goals passed (6 of 6). With ``--record`` the command wrote 15 figures to ``runs/signoff.csv``,
which is committed with this record and was not compared (there was no earlier file).

Checks
------

The command's own lines, in the order it printed them (times count from the start of the run):

.. code-block:: text

   signoff run signoff/karaj_cce.toml -j 6 --record --out build/signoff/karaj_cce || status=$?; \
   make -k own-checks clock-arrivals CHECKS_DEF=/work/wt-trial/build/pnr/results/asap7/karaj_cce/base/6_final.def || status=1; \
   exit $status
   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/karaj-trial/signoff/karaj_cce
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 106 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 136 s
           note: latches that are listed: 3
           note: unread inputs that are listed: 22
   PASS  grid         7 of 7 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 1046 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 1978 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  coverage     3 of 3 items passed, 2702 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        20 of 20 items passed, 2958 s
   PASS  equiv        6 of 6 items passed, 3128 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  power        4 of 4 items passed, 3326 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 3568 s
   PASS  parasitics   3 of 3 items passed, 4202 s
   FAIL  electrical   18 of 19 items passed, 4202 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 4211 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 4214 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 4373 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  routing      6 of 6 items passed, 4928 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 5167 s
   PASS  rtl          7 of 7 items passed, 5380 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 16 of 55517 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 13 more)
   PASS  drc          3 of 3 items passed, 5551 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 86035 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5987 s
           note: survivor 92 (control): rtl/class_window.sv:904: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 99 (control): rtl/class_window.sv:972: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  sdc          0 of 1 items passed, 11625 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-trial/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-port audit as clocks (two passes over the 1,472 ports a mode at 10.7 to 16.9 s a port, 8.7 to 13.8 hours), which the command
   OPEN  exceptions   0 of 1 items passed, 11625 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-trial/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-port audit as clocks (two passes over the 1,472 ports a mode at 10.7 to 16.9 s a port, 8.7 to 13.8 hours), which the command
   OPEN  clocks       0 of 1 items passed, 11625 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-trial/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's timing audit, whose facts this check reads, traces each of the 1,472 ports alone with the parasitics read (no bus bits together, a
   OPEN  constrained  0 of 1 items passed, 11625 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/karaj-trial/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-port audit as clocks (two passes over the 1,472 ports a mode at 10.7 to 16.9 s a port, 8.7 to 13.8 hours), which the command
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL karaj_cce (not signed off): 23 passed; failed: electrical; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure
---------------

``electrical``'s item ``port_buffers`` wants a buffer or pad between each port that switches and
the logic. In route_11, ``core_clk`` meets the four clock mux cells of the shift groups (OA222,
two pins each) straight at the port. The flow buffers data ports before the scan chains exist and
never buffers clock inputs, and the scan stitch added a port buffer only to the four scan clocks.
route_8 passed the item because the tree builder had hung two leaf buffers on ``core_clk`` beside
two mux cells; the netlist of route_11 has four mux cells and no register clocked from the port
itself, and the tree built nothing on that net. The scan stitch now puts a port buffer on
``core_clk`` as on the scan clocks (``flow/scan_stitch.tcl``). A layout with that change and F5,
route_12, has it (``core_clk_buffer``, a BUFx4, is the port's only load; see its record).

The four audit-fed checks
-------------------------

The audits of func and shift started at 06:40 and 06:42 and were stopped by the command's
time-out after 60 minutes (``openroad had not finished after 60 minutes (patience = 3 triples
every time-out)``); capture's waited for a slot until 07:40 and was stopped at 08:40. Each of
clocks, sdc, constrained and exceptions reports ``error run`` and stands open under its ``tool:``
row in ``signoff/pending``. ``signoff --early`` judges sdc, constrained and exceptions on the placed
design in CI, and the own check clock-arrivals judges the clock pins, on this run's extraction
(below).

Figures
-------

.. list-table:: Sign-off figures of route_11 (this run's report)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +40.4 / +294.6 / +354.8 ps
   * - setup slack, shift and capture SS
     - +546.6 ps
   * - hold slack, every mode, FF / TT / SS
     - +13.0 / +24.2 / +35.4 ps
   * - power (workload, TT)
     - 91.81 mW (macros 60.23 mW, clock 7.74 mW)
   * - static IR drop
     - 1.64% (11.5 mV), VSS
   * - DRC, router violations
     - 0 and 0 (the deck ran on 76 of 378 windows)
   * - die, core, cells placed
     - 36,741.6 um2, 35,869.1 um2, 108,972 cells of 15,154.1 um2
   * - synthesized cells, registers
     - 89,158 and 17,969
   * - coverage, lines and branches
     - 98.07% and 96.66%
   * - mutants, all and control
     - 100% and 90%; survivors 92 and 99, as listed in the README
   * - bench
     - 20 of 20 items, rates 100 / 100 / 100%, 11,047 workload cycles, 35.4 s of RTL simulation

The flow's own extraction had read +17.3 ps of SS setup and +13.8 ps of FF hold on this layout,
23.1 ps under sign-off's setup and 0.8 ps over its hold.

Own checks
----------

``make -k own-checks clock-arrivals`` ran after the verdict, on the final DEF and this run's
extraction:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains (core chains 1,200 and
  1,201 flops, rx chains 580 and 581);
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.19% of cells (at most 28%), hold buffers 4.03% of cell area (under 8%);
- shift IR: passed. Shift power is 36.90 mW; at 1.25 times the larger of 91.81 mW (sign-off's
  functional power) and the shift power, the drop scales to 1.44% on VDD and 2.06% on VSS, under
  3%;
- floorplan check: passed (utilization 0.524 from the netlist, 0.567 placed); bumps: passed;
- clock-arrivals, on this run's extraction: passed at SS, TT and FF. The worst clock-pin slew at TT
  is 34.0 ps (a register on a 50-pin leaf net, ``dispatch.g_window[3].u_window.buffer_entry[1][3]``),
  26 ps under the 60 ps limit; no macro clock pin is among the five slowest leaf nets. Port
  registers lie within 28.8, 24.8 and 21.8 ps of the mean arrival at SS, TT and FF on ``core_clk``
  (bound 55.6 ps) and within 6.6, 4.9 and 4.8 ps on ``rx_clk`` (bound 64.0 ps).

The make ended with status 2, from sign-off's FAIL; the own checks all passed. With them the run
took 3 h 25 min 52 s of wall time.

Time and memory
---------------

The run's own process held 10 to 12.4 GB. The whole machine's use peaked at 41.1 GB of 47 at
05:50, with five timing sessions at once. Other work shared the machine for part of the run:
simulations in a memory group capped at 7 GB from 05:35, and a synthesis and two layouts of the
next design in a group capped at 12 GB between 06:49 and 08:20. From a sample of the processes
every 20 s:

.. list-table:: Sign-off jobs over 1 GB (start and end to 20 s)
   :header-rows: 1

   * - Job
     - Start to end
     - Minutes
     - Peak GB
   * - timing sessions, func SS / TT / FF
     - 05:32 to 05:55, 05:37 to 05:59, 05:30 to 05:50
     - 23.4, 22.6, 20.6
     - 5.8, 5.6, 5.4
   * - timing sessions, shift SS / TT / FF
     - 05:29 to 05:56, 05:48 to 06:15, 05:40 to 06:06
     - 26.9, 27.2, 26.1
     - 6.8, 6.8, 6.7
   * - timing sessions, capture SS / TT / FF
     - 06:01 to 06:31, 06:07 to 06:36, 06:07 to 06:35
     - 29.6, 29.3, 28.6
     - 6.8, 6.8, 6.7
   * - audits, func SS / shift SS / capture SS
     - 06:40 to 07:40, 06:42 to 07:42, 07:40 to 08:40
     - 59.9, 59.9, 59.7
     - 5.6, 6.6, 6.6
   * - power: clock activity, then power
     - 05:30 to 05:42, 06:12 to 06:21
     - 11.9, 10.1
     - 4.9, 2.3
   * - IR drop, VDD and VSS
     - 06:31 to 06:33, 06:37 to 06:39
     - 2.3, 2.1
     - 1.6, 1.8
   * - supply grid, VDD and VSS
     - 05:28 to 05:29
     - 1.2, 1.1
     - 1.3, 1.4

The bench, coverage, mutants and gate simulations ran as many short simulator jobs of 0.3 to 2.1 GB
each (mutants ended at 1 h 40 min), the DRC deck as 76 window jobs of about 0.5 GB, and the routing
check as tile jobs of up to 7.2 GB (4 threads each). The capture audit waited an hour for a slot
because the other jobs held them; with the audits at one hour each, a whole run takes about
3 h 15 min at 6 jobs whatever the order.

Pictures
--------

``runs/route_11_karaj_cce.png`` (clock tree) and ``runs/route_11_karaj_cce_floorplan.png`` (cells by
unit) are drawn from this layout (``make pnr-picture`` and ``make floorplan-picture`` on route_11);
``runs/karaj_cce.png`` and ``runs/karaj_cce_floorplan.png`` now show route_12.
