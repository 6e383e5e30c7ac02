Layout of the first fill fix, and a whole sign-off that the kernel stopped
==========================================================================

route_10 is the layout of the RTL with the queue state's room flag (0c489e6, the design review's F1),
the macro clock leaf buffers of route_9 and the post-route repair stage. It was built by
``make signoff SIGNOFF_ARGS=--record`` in a clean clone at 163649e, synthesis and layout from an empty
build folder. That sign-off run was stopped by hand 15 minutes in, to list the coverage and mutants
checks in ``signoff/pending`` while ``test=limits`` fails, and started again in a clean clone at
3b63450 on the same build folder; the build's content stamps were unchanged, so no stage ran again.
Both commits have the RTL of 0c489e6; the later fixes F2 and F3 and the drains case of
``test=limits`` came after it.

The sign-off run did not end. At 7 jobs it started seven of the nine timing sessions side by side.
With the command's own process at 8.9 GB and seven sessions at 5 to 6.2 GB each, memory fell to
0.5 GB free at 03:02:08, and the kernel killed the command 24 minutes into the run (its log:
``Out of memory: Killed process ... (python3) ... anon-rss:8887992kB``). The Makefile is back at 6
jobs, where route_8 peaked at 39 GB. There is no verdict and no ``runs/signoff.csv`` from this run.

Checks
------

Passed before the kill (the report's lines):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 113 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  size         2 of 2 items passed, 144 s
   PASS  structure    7 of 7 items passed, 173 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 766 s
         note: compared only with scan_en = 0

The first attempt at 163649e had also passed crossings (4 of 4, 624 s) before it was stopped.

The timing sessions that the command had started went on after it was killed and wrote their
reports: seven of the nine (capture at TT and FF had not started). Their worst paths, read from
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, are below. They are the reports' own figures, not
a verdict of the slack check, which never ran.

.. list-table:: Worst slack in sign-off's timing sessions of route_10, ps (route_8 in brackets)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +23.5 (+49.8)
     - +32.2 (+33.4)
   * - func
     - TT
     - +282.3 (+271.6)
     - +20.4 (+19.6)
   * - func
     - FF
     - +357.2 (+343.8)
     - +12.9 (+10.8)
   * - shift
     - SS
     - +607.8 (+522.5)
     - +37.4 (+39.6)
   * - shift
     - TT
     - +726.7 (+658.8)
     - +22.7 (+25.1)
   * - shift
     - FF
     - +789.2 (+736.0)
     - +12.9 (+14.3)
   * - capture
     - SS
     - +607.8 (+522.5)
     - +37.4 (+39.6)

The worst func setup path at SS runs from ``receiver.response_wait[26]`` to
``dispatch.u_queue_state.code_addend[21]``. The flow's post-route repair read +2.6 ps at SS and
+12.8 ps at FF on its own extraction and had nothing to fix (report below); sign-off's extraction
reads 20.9 ps better at SS, inside the 10 to 37 ps that the stage's setup margin was derived from.

Layout
------

Synthesis gave 88,102 cells, 17,832 of them flops, met by its estimate with 4 ps to spare. The
flow placed 109,234 standard cells (cell area 15,195.6 um2) and the nine macros, global routing
ended with no overflow, and detailed routing with 0 violations. The post-route repair stage:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup         2.6          0          0.0
     slow   hold         32.1          0          0.0
     fast   setup       336.8          0          0.0
     fast   hold         12.8          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   left at the worst pin: slew 24.4 %, capacitance 46.7 %
   nothing to fix: the database is handed on unchanged (cells added 0, resized 0, moved 0, wires destroyed 0, nets routed anew 0)

Own checks
----------

``make -k own-checks clock-arrivals`` ran on the final DEF after the sign-off command had gone:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains (core chains 1,190 and 1,191
  flops, rx chains 580 and 581);
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 13.40% of cells (at most 28%), hold buffers 4.65% of cell area (under 8%), 8,632 cells;
- floorplan check and bumps: passed;
- shift IR: failed, because it reads sign-off's power and IR results from the run's report, which
  the killed run never wrote; shift power was 37.10 mW;
- clock-arrivals, on sign-off's extraction of this layout: passed, but the worst clock-pin slew at TT
  is 55.3 ps at ``store.desc0.ram/clk``, 4.7 ps under the 60 ps limit, on the leaf buffer that
  route_9 gave that macro; its input edge is 69.5 ps. On route_9 the same buffers read 29.6 ps at
  worst. Port registers lie within 14.4, 8.2 and 10.9 ps of the mean at SS, TT and FF on
  ``core_clk``, and within 3.6, 4.6 and 5.6 ps on ``rx_clk``.

.. code-block:: text

   TT core_clk: 16684 clock pins, mean arrival 306.4 ps; 284 port registers, the farthest +8.2 ps from the mean (dispatch.u_queue_state.pending[394]$_DFFE_PP_/CLK), bound 55.6 ps; worst clock-pin slew 55.3 ps (store.desc0.ram/clk)
     TT core_clk: leaf net clknet_macro14900 (BUFx8_ASAP7_75t_R with a 69.5 ps input edge, 1 clock pins): slew 55.3 to 55.3 ps (store.desc0.ram/clk)
     TT core_clk: leaf net clknet_macro14902 (BUFx10_ASAP7_75t_R with a 71.3 ps input edge, 1 clock pins): slew 45.7 to 45.7 ps (store.desc2.ram/clk)

The margin under 10% means that the macro buffers of route_9 depend on where the placement puts
them: here three of them hang on parent nets with a 69 to 71 ps edge. That is open, and the tree is
being changed for it.

Pictures
--------

``make pnr-picture`` and ``make floorplan-picture`` drew this layout at 297e222; the pictures in
``runs/`` have since been drawn again from route_11.
