Layout of the RTL with F1 to F3, and the post-route repair at work
==================================================================

route_11 is the layout of the RTL with all four changes after the freeze (the design review, F1
to F3: the room flag and the moved drain of the write queue, the park room flag, and the inserted
flags in place of the mark queue), with the macro clock buffers at the macro pins (0496b46) and the
scan stitch that passes a surplus between groups 0 and 3 through a middle group (8caf81a) and the
outline that keeps the die within its goal (c86fe7d). It was built in a work tree whose flow, RTL,
constraints and scripts equal those of c86fe7d: synthesis at 8 threads, then
``make pnr-final PNR_THREADS=8``. A first build at 0585239, before the outline change, had a die of
271.08 x 136.62 um (37,035 um2, over the 36,742 um2 goal) and read SS setup +16.6 ps and FF hold
+12.4 ps after its post-route repair (one hold buffer added). Sign-off did not run on it; the figures below are
the flow's own and the project's own checks'.

Synthesis and layout
--------------------

Synthesis gave 89,167 cells, 17,969 of them flops, and met the clock by its estimate with 4 ps to
spare. The scan stitch reported the groups' core flops as 4,791, 4,271, 4,549 and 3,197, with room
for 11, 531 and 253 more in groups 0 to 2 and a surplus of 795 in group 3; before 8caf81a the stitch
stopped there (FLW-0916), because group 3's last 11 flops could only go to group 0, with which it
never shares a chain. The floorplan script kept the frozen outline, a core of 267.84 x 133.92 um at 52.5% utilization and
a die of 270.00 x 136.08 um (36,741.6 um2), where 52% would have given 37,035 um2. The flow placed
108,972 standard cells (cell area 15,154.1 um2) and the nine macros. Global routing ended with no
overflow, and detailed routing with 0 violations.

The post-route repair stage found two hold endpoints under its 11 ps margin at FF on its own
extraction of the routed layout, resized two cells, rerouted four nets and left no router violation:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        17.3          0          0.0
     slow   hold         30.3          0          0.0
     fast   setup       337.6          0          0.0
     fast   hold          9.7          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 2
   left at the worst pin: slew 26.2 %, capacitance 38.3 %
   cells added 0, resized 2, moved 0, removed 0, pins rewired on 0
   nets on changed cells 4, wires destroyed 4, nets routed anew 4
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        17.3          0          0.0
     slow   hold         30.2          0          0.0
     fast   setup       337.6          0          0.0
     fast   hold         13.8          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   runtime 32 s

On route_10 the same extraction read SS setup 20.9 ps worse than sign-off's; route_11 starts from
+17.3 ps there, against route_10's +2.6 ps. Sign-off's own timing of route_11 has not run.

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with the flow's parasitics (no sign-off run
has extracted this layout):

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains; core chains 1,200 and 1,201
  flops, rx chains 580 and 581;
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.19% of cells (at most 28%), hold buffers 4.03% of cell area (7,938 cells, under 8%);
- floorplan check and bumps: passed; the bump sources of the sign-off configuration match the
  layout's straps, since the outline is that of route_10;
- clock-arrivals, on the flow's parasitics: passed. The worst clock-pin slew at TT is 35.0 ps, at a
  register on a 50-pin leaf net, 25 ps under the 60 ps limit; no macro clock pin is among the five
  slowest leaf nets. Port registers lie within 28.3, 23.1 and 20.5 ps of the mean at SS, TT and FF on
  ``core_clk`` (bound 55.6 ps), and within 5.6, 4.2 and 4.2 ps on ``rx_clk``;
- shift IR: failed, because it reads sign-off's power and IR results, and no sign-off run has
  judged this layout; shift power was 36.90 mW.

.. code-block:: text

   TT core_clk: 16820 clock pins, mean arrival 266.0 ps; 284 port registers, the farthest +23.1 ps from the mean (intake.port_data[5]$_DFF_P_/CLK), bound 55.6 ps; worst clock-pin slew 35.0 ps (dispatch.g_window[3].u_window.buffer_entry[1][3]$_DFFE_PP_/CLK)
   TT rx_clk: 1161 clock pins, mean arrival 365.7 ps; 1153 port registers, the farthest +4.2 ps from the mean (bus.stages[7].stage_one[71]$_DFF_P_/CLK), bound 64.0 ps; worst clock-pin slew 32.1 ps (bus.stages[6].stage_one[22]$_DFF_P_/CLK)
   clock arrivals check: passed (0 failures, corners FF, SS, TT)

Not run on route_11: sign-off (its extraction, timing, DRC, LVS, power, IR, equivalence of the final
netlist, gate simulation and the rest), and so the shift IR check.

Pictures
--------

``runs/route_11_karaj_cce.png`` (``make pnr-picture``) and ``runs/route_11_karaj_cce_floorplan.png``
(``make floorplan-picture``) are drawn from this layout; the pictures without a run's name show the
latest layout.
