Whole sign-off of route_19, to its verdict
==========================================

This is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` at commit a7dc7e9 in a clean clone
with an empty build folder. a7dc7e9 carries the RTL of fdabf8b, with the second plain train, and
the flow of f21ac06, which repairs setup in the functional view; route_19 is its layout
(``runs/route_19_second_train.rst``). The clone's make first built synthesis and layout alone
(``make synth pnr-final``, about 12 minutes beside route_18's whole run), and ``make signoff`` in
the same clone then started the sign-off at about 08:04; the netlist and the final DEF are byte for
byte those of the work-tree build of route_19 (SHA-256 beginning 239bedf85b6d9c48 and
63ce71d31a50cf7c).

During this run the machine also ran route_18's whole sign-off to about 10:13 (signoff_18), and,
after it, CI on a clean clone of 2255cb7 and two bench runs; 55 GB of swap stood beside its 47 GB of
memory, 71 GB from about 08:26, and the timing sessions of both runs were partly in swap.

The verdict is SIGNOFF OPEN: 24 checks passed, the four audit-fed checks timed out and stand open
under their ``tool:`` rows, and six had nothing to judge. Nothing else failed. Goals passed (6 of
6). The verdict came 12,696 s into the run, by its own clock. With ``--record`` the command wrote 15
figures to ``runs/signoff.csv``, in place of route_18's, and that file is committed with this
record.

Checks
------

The command's lines, in the order it printed them (times count from the start of the run; long
lines are cut at 200 characters):

.. code-block:: text

   signoff 1.6d: karaj_cce (block, asap7); logs in /var/cache/so19/signoff/karaj_cce
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 96 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 22
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 534 s
           note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 1577 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 2038 s
   PASS  equiv        6 of 6 items passed, 2404 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  power        4 of 4 items passed, 3341 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 3492 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 16 of 64499 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 13 more)
   PASS  coverage     3 of 3 items passed, 4467 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  ir           2 of 2 items passed, 4781 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   PASS  bench        20 of 20 items passed, 4808 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  routing      6 of 6 items passed, 5033 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 5464 s
   PASS  electrical   19 of 19 items passed, 5464 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 5471 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 5474 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 5877 s
   PASS  drc          3 of 3 items passed, 6066 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 93260 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7271 s
           note: survivor 14 (all): rtl/clock_gate.sv:8: store.free_groups[0].gate.clk_in inverted at pin CLK of store.intakes[20].gate.icg
           note: survivor 92 (control): rtl/class_window.sv:1370: 'follow[i] <= 1'b0' inverted, in the logic of dispatch.g_window[3].u_window.follow
           note: survivor 94 (control): rtl/class_window.sv:1366: core_reset.reset_out_n[0] stuck at 1 in 'dirty[i] <= 1'b0', in the logic of dispatch.g_window[0].u_window.dirty
           note: survivor 101 (control): rtl/class_window.sv:1438: 'service_done != '0' stuck at 1, in the logic of dispatch.g_window[1].u_window.stage_here
   OPEN  sdc          0 of 1 items passed, 12696 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so19/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-p
   OPEN  exceptions   0 of 1 items passed, 12696 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so19/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-p
   OPEN  clocks       0 of 1 items passed, 12696 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so19/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: the whole run's timing 
   OPEN  constrained  0 of 1 items passed, 12696 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/so19/signoff/karaj_cce/timing/func/SS/audit.log [open: tool: waits on the same per-p
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_desc_rate_pct=100 bench_ctl_rate_pct=100 bench_tx_rate_pct=100 bench_full_rate_start_ns=4822 bench_full_rate_end_ns=7996 bench_cycles=11035 synth_cells=1.1769e+05 die_area_um2=36742 cor
   SIGNOFF OPEN karaj_cce (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

From the report (``report.json``) of this run, against signoff_18 (route_18):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_19
     - route_18
   * - setup, func SS
     - +15.4 ps, ``dispatch.u_queue_state.bus_entry[2]`` to ``victim_held[0]`` of class window 1
     - +17.0 ps
   * - setup, func TT and FF
     - +244.5 ps (from the head bank's read data to ``left[4][5]`` of class window 2), +341.3 ps
     - +261.3 ps, +343.3 ps
   * - hold, FF, in func, shift and capture; TT; SS (func)
     - +11.5 ps; +17.6 ps; +28.6 ps
     - +10.9 ps; +18.0 ps; +25.8 ps
   * - shift and capture setup at SS
     - +582.5 ps
     - +618.3 ps
   * - synthesized cells (sign-off's count), flops, placed cells
     - 117,691; 20,963; 145,008
     - 108,713; 20,574; 133,334
   * - cell area, placed utilization (sign-off's count)
     - 18,497.8 um2; 66.0%
     - 17,582.0 um2; 63.5%
   * - wire length
     - 1,010,980 um on M2 to M7
     - 978,120 um
   * - power, workload
     - 97.06 mW
     - 95.80 mW
   * - static IR
     - VDD 1.19% (8.31 mV, at the head bank, (60.3, 25.6) um), VSS 1.69% (11.8 mV, at the seq bank, (5.5, 109.4) um)
     - VDD 1.38%, VSS 1.68%
   * - DRC
     - 0 violations on 76 of 378 windows; 93,260 markers of 13 rules that stock blocks also break, not judged
     - 0; 94,928 markers of 12 rules
   * - bench
     - 20 of 20 items, rates 100/100/100, 43.5 s of RTL simulation (the machine carried other runs); the whole ``test=limits`` run ends at cycle 332,895
     - 20 of 20, 43.1 s; 323,802 cycles
   * - coverage
     - 98.96% of lines, 97.86% of branches
     - 98.91%, 97.81%
   * - mutants
     - 29 of 30 (96.7%, one other proved equivalent); 17 of 20 in control logic (85%, two others proved equivalent); survivors 14, 92, 94 and 101
     - 29 of 30; 17 of 20; survivors 14, 92, 94 and 100
   * - RTL match
     - 16 of 64,499 compare points rest on 20,000 random cycles
     - 16 of 63,332

The survivors are the mutations that survive at 30b9b05 (README, Status): 14 inverts the clock input
of the clock gate of intake entry 9 in the descriptor store; 92 resets the class windows' follower
flags to 1; 94 leaves a window's dirty flags unreset; 101 (100 in signoff_18) clears window 1's
offer stage in every cycle of a victim insert.

The audits
----------

The shift and func audits started at about 09:38 and 09:41 and were stopped at the hour; the
capture audit took a slot at about 10:36 and was stopped at the hour. Their files
(``timing/MODE/SS/audit.tsv``) held the census lines (41,929 data pins and 4,420 SDC lines in func;
41,929 data pins, 15,845 starts and 4,430 SDC lines in shift and capture) and the clock pairs before
the exceptions are replayed; func's first pass had written the lines of 135 of the 1,472 ports, and
shift and capture none.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with sign-off's extraction where it reads
parasitics:

- scan shift, four-state, 16 of 16 chains (core chains 1,414 and 1,415 flops, rx chains 580 and 581);
- four-state reset check on the final netlist: no control output unknown in 6,000 cycles after
  reset, 3,057 transmit decisions (1,941 plain ones inside the lifetime window, 375 speculative, 57
  replays) and 271 control flits (181 grants, 90 reserve flits);
- cell shares: SLVT 17.19% of cells, hold buffers 4.55% of cell area (9,910 buffers, 842.1 um2);
- shift IR: shift 38.21 mW, functional 97.06 mW; at 1.25 times (121.33 mW), VDD 1.484% and VSS
  2.115% (limit 3%);
- floorplan: passed with two open items under ``floorplan_utilization`` in ``signoff/pending``: the
  starting utilization of 0.598, and the placed utilization of 0.660, over the check's bound of
  0.65; chains within their bounds;
- bumps: 6 x 3 bumps, 144 source points a rail on the layout's straps;
- clock arrivals: the 284 port registers of ``core_clk`` within 18.0, 8.5 and 9.6 ps of the mean
  arrival at SS, TT and FF (bound 55.6 ps), and the 1,153 of ``rx_clk`` within 8.0, 10.1 and 11.2
  ps (bound 64.0 ps); worst clock-pin slew 27.3 ps at TT on ``core_clk`` and 35.1 ps on ``rx_clk``.

The make, own checks included, ended at 11:45 and exited 0. ``make equiv`` in the same clone
afterwards proved the placed netlist equal to the RTL (EQUIVALENT, exit 0, with ``scan_en`` held
at 0).

Pictures
--------

``runs/karaj_cce.png`` (clock tree) and ``runs/karaj_cce_floorplan.png`` (cells by unit) are drawn
from route_19's final DEF, which is byte for byte this run's.
