Whole sign-off of the frozen design on one bump array
=====================================================

route_8 is ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone. Synthesis and the
layout flow ran from an empty build folder at commit 6e68789; the sign-off run and the project's own
checks ran at 00af664, whose changes after 6e68789 touch only records, documents and the own scan
check, so the build's content stamps were unchanged and no stage ran again. Its final DEF is byte
for byte that of route_7 (sha1 cdd0bcc), and the flow at the later commit fd7d754 (new make
structure for CI) gave the same DEF again.

The run gave no verdict. Twenty-three checks passed and three had nothing to judge in the first 96
minutes. The timing audits that feed clocks, sdc, constrained and exceptions, one a mode at SS,
started at 1 h 16 min; the command's time-out stopped func's after 55 minutes and shift's after 59,
and capture's had run 10 minutes when the run was stopped at 2 h 26 min, since those four checks
could no longer pass. Goals and record, judged last, had not run. There is no ``runs/signoff.csv``.

Checks
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 133 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 934 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 944 s
   PASS  bench        20 of 20 items passed, 1980 s
   PASS  coverage     3 of 3 items passed, 3559 s
   PASS  rtl          7 of 7 items passed, 3792 s
         note: not a full proof: 15 of 55070 compare points rest on 20000 random cycles (grants.first_high[10], grants.first_high[11], grants.first_high[12] and 12 more)
   PASS  power        4 of 4 items passed, 3871 s
   PASS  routing      6 of 6 items passed, 4006 s
   PASS  macros       11 of 11 items passed, 4008 s
   PASS  electrical   19 of 19 items passed, 4592 s
   PASS  parasitics   3 of 3 items passed, 4597 s
   PASS  slack        54 of 54 items passed, 4607 s
   PASS  corners      14 of 14 items passed, 4617 s
   PASS  ir           2 of 2 items passed, 4622 s
   PASS  gatesim      24 of 24 items passed, 4634 s
   PASS  drc          3 of 3 items passed, 5149 s
         note: the deck ran on 76 of the die's 378 windows; --seed draws others
         note: 85457 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5732 s

Stopped by the time-out or with the run: the audits of clocks, sdc, constrained and exceptions;
not run: goals, record.

Timing
------

.. list-table:: Worst slack of each mode and corner (sign-off reports), ps
   :header-rows: 1

   * - Mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - +49.8
     - +271.6
     - +343.8
     - +33.4
     - +19.6
     - +10.8
   * - shift
     - +522.5
     - +658.8
     - +736.0
     - +39.6
     - +25.1
     - +14.3
   * - capture
     - +522.5
     - +658.8
     - +736.0
     - +39.6
     - +25.1
     - +14.3

The worst functional setup path at SS runs from ``store.claim_bank[0]`` to ``store.claim_index[3]``;
at TT and FF from the ``tx_ready`` input to ``dispatch.u_arbiter.tx_data[2]``. The worst functional
hold path at every corner ends at ``receiver.response_tag[7]``.

IR and power
------------

92.69 mW on ``test=workload`` at TT; VDD 1.166% (8.16 mV at the head bank), VSS 1.657% (11.6 mV at
the seq bank), as on route_7. The drop map and the grid's design are in the record of route_7.

Own checks on the final layout
------------------------------

Run at fd46317 on the same final DEF (``make own-checks CHECKS_DEF=`` the final DEF, with sign-off's
power and IR figures of route_7), all passed:

.. code-block:: text

   scan shift check: passed (16 of 16 chains)            four-state, from unknown flops and memories
   XCHECK PASS: control outputs known in all 3000 cycles after reset
   pass shares_slvt: SLVT share of cells 13.55%, at most 28.0%
   pass shares_hold: hold-buffer share of cell area 4.41%, under 8.0%
   shift power 37.10 mW: cells 7.10 mW in the random-fill window, 9 macros 30.00 mW
   functional power 92.69 mW (sign-off); target 1.25 x 92.69 = 115.86 mW
   VDD      1.166%     1.457%   3.0%
   VSS      1.657%     2.071%   3.0%
   note: utilization 0.519 from the netlist, 0.566 placed
   note: core chains 1189 to 1190 flops, rx chains [580, 581]
   floorplan check: passed (0 failures, 0 pending)
   PASS bumps: 6 x 3 bumps, 144 VDD and 144 VSS source points in signoff/karaj_cce.toml match the layout's straps

``make clock-arrivals`` at fd7d754 on the same final DEF with the flow's parasitics, the own check
that stands in for the clocks check (func constraints, clocks propagated, one timing session a
corner, four minutes in all):

.. code-block:: text

   SS core_clk: 16672 clock pins, mean arrival 391.2 ps; 284 port registers, the farthest +11.0 ps from the mean, bound 55.6 ps; worst clock-pin slew 82.1 ps
   SS rx_clk: 1161 clock pins, mean arrival 497.1 ps; 1153 port registers, the farthest +4.6 ps from the mean, bound 64.0 ps; worst clock-pin slew 38.8 ps
   TT core_clk: 16672 clock pins, mean arrival 283.6 ps; 284 port registers, the farthest -8.0 ps from the mean, bound 55.6 ps; worst clock-pin slew 55.8 ps
   TT rx_clk: 1161 clock pins, mean arrival 371.0 ps; 1153 port registers, the farthest +5.7 ps from the mean, bound 64.0 ps; worst clock-pin slew 26.2 ps
   FF core_clk: 16672 clock pins, mean arrival 222.8 ps; 284 port registers, the farthest -11.9 ps from the mean, bound 55.6 ps; worst clock-pin slew 42.7 ps
   FF rx_clk: 1161 clock pins, mean arrival 297.2 ps; 1153 port registers, the farthest +6.3 ps from the mean, bound 64.0 ps; worst clock-pin slew 20.1 ps
   clock arrivals check: passed (0 failures, corners FF, SS, TT)

The worst clock-pin slew at TT, 55.8 ps at ``grants.sweep_word[1]``, keeps 4.2 ps of the 60 ps
limit. The check reads the flow's own parasitics, not sign-off's extraction, and takes the bound as
5% of the period or 30 ps, whichever is more.

Why the clocks, sdc, constrained and exceptions checks do not end
-----------------------------------------------------------------

These four checks wait on one timing audit session a mode at the slow corner; in route_8 capture's
started only when shift's was stopped. In
route_8 the func and shift audits started 1 h 16 min into the run, and their fact tables stop in the
middle of a line at a 4 KB boundary, with no end in their logs, after 55 and 59 minutes: the
command's time-out stopped them, func after the ports up to ``ctl_out_valid``, about 135 of 1,472.
In route_4 and route_5, at two jobs, the same sessions were still queued or running after five
hours. The audit script lists the paths that start or end at each port, one port at a time,
with the extracted parasitics read: in a whole run no bus is traced as one, while ``--early`` traces
the bits of a bus together. An own timing session on route_8's final database and SS parasitics
(``openroad``, one thread, func constraints, clocks propagated) timed that query for nine ports:

.. code-block:: text

   PROBE first full timing 494878 ms
   PROBE desc_data[3] input 2 ends 12039 ms
   PROBE desc_valid input 2 ends 10707 ms
   PROBE tx_ready input 156 ends 13125 ms
   PROBE core_rst_n input 2 ends 16947 ms
   PROBE ctl_in_flit[5] input 2 ends 14248 ms
   PROBE ctl_in_valid input 2 ends 14006 ms
   PROBE rx_in_data[100] input 2 ends 14328 ms
   PROBE rx_rst_n input 2 ends 13804 ms
   PROBE scan_en input 0 ends 14553 ms

The audit goes over the ports twice a mode: once before the path exceptions are replayed and once
after, to see what they cover (its script's census runs ``before`` and ``after``). At 10.7 to 16.9 s
a port, one pass over the 1,472 ports takes 4.4 to 6.9 hours, and the two passes 8.7 to 13.8 hours
a mode. func's first pass bears the upper figure out: the audit's constraint file was written at
20:34:58 and its fact table last grew at 21:12:38, 37.7 minutes for about 135 ports, 16.7 s a port,
which over two passes of 1,472 ports is 13.7 hours. The command's ``patience`` would have to
stretch its one-hour time-outs about fourteenfold, and the whole run would then take longer than a
working session. (An earlier version of this record gave six hours a mode, counting one pass.)
The port budgets are written with ``at_mean_arrival``, which puts a ``-reference_pin`` on a register
clock pin behind the clock mux and the clock gates into every port delay of a whole run (2,928
lines in the effective SDC of func). That is not what makes the query slow: a second session gave
``desc_data[5]`` to ``desc_data[7]`` plain port delays on ``core_clk`` with no reference pin, and
the query still took 14.0 to 16.8 s (``desc_data[3]``, ``[4]`` and ``[8]``, with the reference
pin, 14.6 to 15.6 s). Each query searches from its port over the whole design with parasitics, so
its cost is the design's size, not a structure of it.
Each of the four checks stands in ``signoff/pending`` with a
``tool:`` reason. In their place, ``signoff --early`` judges sdc, constrained and exceptions in
every mode on the placed design in CI (all pass on the CI clone of e42ed8f), and the own check
``clock-arrivals`` judges clock-pin slew and the port registers' clock arrivals on the routed design.

Memory and jobs
---------------

The clocks check ran first on its own, on route_6 (``--only clocks``), though other work shared
the machine (load 15 to 21 on 15 cores). At the default of 15 jobs it started all nine timing
sessions at once and used 38 GB within eight minutes, so it was stopped and started again at
``-j 2``, where two sessions ended after 22 minutes each at 6.1 GB. It was stopped after 39 minutes,
before any audit session had started, to give the memory to route_8. In route_8 a timing session of
one mode and corner also peaked at 6.1 GB and took 22 to 25 minutes, and the sign-off command's own
process held 9.7 to 12.1 GB. route_8 at ``-j 6`` peaked at 39 GB of 47 with five sessions and the
command's process, and the Makefile now runs sign-off at ``SIGNOFF_JOBS = 6``.

Shift and capture
-----------------

Both test modes give the same worst paths at every corner, as on route_5: setup from the
``desc_data[6]`` input (a 3.0 ns budget from scan_clk3's mean arrival) to
``intake.port_data[6]/D`` at scan_clk0, and hold on chain links ending at an ``SI`` pin
(``store.bypass_word_done[62]/SI`` at FF). The kit's scan flop checks setup and hold on D and on
SI whatever SE holds, so holding ``scan_en`` at 1 or 0 removes neither set: both modes time the
functional paths and the chain paths at the scan clocks. Capture therefore times the functional
paths at the scan clocks (the setup path above ends on D), and the constraints stay as they are.
The case value of ``scan_en`` still decides which clock gates pass the clock, which is where the
two modes differ.

Why route_6's flow margin moved
-------------------------------

route_6 changed only the M8 and M9 straps, above the signal layers, yet its placement differed from
route_5's and the flow's setup slack at global route fell from +7.1 to +1.6 ps. The router's
placement and repair read the supply grid: its repair moves cells off the rails that sag most
(``RSZ-9496``: 100 cells on route_5, 138 on route_6, 72 on route_7), and global placement starts
from a different point whenever an input changes. Repair at global route began from -24.0 ps at
173 endpoints on route_5, -50.6 ps at 396 on route_6 and -23.8 ps at 75 on route_7, and it stops
once no endpoint fails with no margin asked, so its last figure says where it stopped, not how much
margin the placement has. route_6's worst path at global route ended at
``dispatch.u_reservation.queue_flit[0][7]`` (the reservation unit's flit queue, fed from the class
windows across the die); route_7 ends at the same register with +19.3 ps. Sign-off read 34 ps more
than the flow at global route on route_5 (+41.5 against +7.1 ps), and 30.5 ps more on route_8
(+49.8 against +19.3 ps).

Pictures
--------

``runs/karaj_cce_floorplan.png`` (cells by unit) and ``runs/karaj_cce.png`` (clock tree) show the
final DEF of route_8.
