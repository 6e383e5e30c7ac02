Layout of the RTL with F4 and F5, and the core_clk port buffer
============================================================

route_12 is the layout of the RTL with the fixes of F4 (the park entries under grant victims) and
F5 (a stale grant at a finished message's leave), and with the scan stitch's port buffer on
``core_clk``, the one item that the whole sign-off of route_11 failed beyond the four audit-fed
checks (``runs/route_11_signoff.rst``). It was built in a work tree at commit 73efc86 from an
empty build folder: synthesis at 8 threads, then ``make pnr-final`` at 8 threads, then
``make -k own-checks clock-arrivals`` on the final DEF with the flow's parasitics. Sign-off has not
run on it.

Synthesis and layout
--------------------

Synthesis gave 91,595 cells, 18,419 of them flops, against 89,167 and 17,969 for route_11, and met
the clock by its estimate with 1 ps to spare. F4's fix accounts for the difference: six more park
entries in the store (450 flops with their valid flags and six clock gates) and a second victim
choice in each class window for the cycles in which the store's park room flag is clear.

The floorplan script counted 14,156 um2 of cells with each flop as its scan twin (13,759 um2 on
route_11). At the frozen outline, a core of 267.84 x 133.92 um in a die of 270.00 x 136.08 um
(36,741.6 um2, the specification's goal), that is 53.6% starting utilization, over the 52% target
by more than the floorplan check's 1%. The floorplan script now keeps the die's goal before the
target (73efc86): before, it held the utilization within 53%, and would have grown the die to
about 37,800 um2. The miss stands in ``signoff/pending`` as ``floorplan_utilization``.

The scan stitch reported the groups' core flops as 5,241, 4,271, 4,549 and 3,197 (the store's new
entries are in group 0), made 16 chains with four lockup latches, and added 21 port buffers, the
new one ``core_clk_buffer`` (BUFx4), which is now the only load of the ``core_clk`` port. The flow
placed 111,504 standard cells of 15,569.9 um2. Global routing left one gcell edge over its adjusted
capacity by one track, with free tracks, as on route_11, and detailed routing ended with 0
violations.

The post-route repair found six hold endpoints under its 11 ps margin at FF:

.. code-block:: text

   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        10.4          0          0.0
     slow   hold         28.6          0          0.0
     fast   setup       347.0          0          0.0
     fast   hold          9.2          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 6
   left at the worst pin: slew 26.1 %, capacitance 55.2 %
   cells added 1, resized 2, moved 0, removed 0, pins rewired on 1
   nets on changed cells 9, wires destroyed 7, nets routed anew 9
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        10.4          0          0.0
     slow   hold         28.6          0          0.0
     fast   setup       347.0          0          0.0
     fast   hold         11.3          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   left at the worst pin: slew 26.1 %, capacitance 55.2 %
   runtime 33 s

The flow's extraction read SS setup 23.1 ps under sign-off's on route_11 (+17.3 against +40.4 ps).

Own checks
----------

``make -k own-checks clock-arrivals`` on the final DEF, with the flow's parasitics, at 73efc86:

- scan shift, four-state, on the final netlist: passed, 16 of 16 chains; core chains 1,232 and
  1,233 flops (within 0.1% of each other), rx chains 580 and 581;
- four-state reset check: passed, control outputs known in all 3,000 cycles after reset;
- shares: SLVT 11.88% of cells (at most 28%), hold buffers 4.09% of cell area (7,693 cells, under
  8%);
- floorplan check: one failure, ``floorplan_utilization`` (starting utilization 0.536, not
  0.52 +- 0.01; 0.579 placed), which commit 73efc86 did not list; the later ``signoff/pending``
  lists it, and the check then reports it as pending. Chains, macros, pins and keep-outs pass;
- bumps: passed;
- clock-arrivals, on the flow's parasitics: passed. The worst clock-pin slew at TT is 34.8 ps
  (``dispatch.g_window[2].u_window.victim_held[5]``), 25 ps under the 60 ps limit. Port registers
  lie within 25.3, 10.4 and 8.0 ps of the mean arrival at SS, TT and FF on ``core_clk`` (bound
  55.6 ps) and within 2.7, 2.4 and 2.9 ps on ``rx_clk`` (bound 64.0 ps);
- shift IR: failed, because it reads sign-off's power and IR report and no sign-off run has judged
  this layout; shift power is 37.20 mW (36.90 mW on route_11).

On the same RTL, ``signoff run --only lock,design,bench,mutants,coverage -j 6`` at 73efc86 passed
the bench (20 of 20 items, rates 100, 100 and 100%), coverage (98.17% of lines, 96.88% of
branches) and mutants (28 of 30, 17 of 20 in control logic), and failed only on the two pending
rows that no longer had a failure under them, which were then removed. The bench's runs took 43 s
together, over the 40 s that sign-off asks for. Survivors 1, 22 and 101 were new. The
``test=limits`` case ``victim_entry`` (b4015c6) then caught 101, and the same check at b4015c6 gave
28 of 30 and 18 of 20 mutants, 98.5% of lines and 97.4% of branches; 1 and 22 survive (the README's
Status). The layout's netlist is the same at b4015c6, which changed only the bench.

Sign-off, in part
-----------------

``signoff run signoff/karaj_cce.toml -j 6 --only parasitics,slack,corners,electrical`` on this
build at 73efc86, 10:24 to 11:11 (47 min), with its own ``--out``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 2793 s
   PASS  electrical   19 of 19 items passed, 2794 s
   PASS  slack        54 of 54 items passed, 2802 s
   PASS  corners      14 of 14 items passed, 2804 s

``port_buffers`` passes with the buffer on ``core_clk``. Setup slack: func SS +35.6 ps, TT
+267.2 ps, FF +361.5 ps; shift and capture SS +636.5 ps. Hold slack: +12.8 ps at FF, +20.8 ps at
TT and +28.6 ps at SS, the same in every mode. Sign-off read SS setup 25.2 ps over the flow's
extraction (+10.4 ps) and FF hold 1.5 ps over it (+11.3 ps).

Not run on route_12: the rest of sign-off (DRC, LVS, power, IR, equivalence of the final netlist,
gate simulation, the audits and the rest), and so the shift IR check, which reads sign-off's power
and IR report.

Pictures
--------

``runs/route_12_karaj_cce.png`` (``make pnr-picture``) and ``runs/route_12_karaj_cce_floorplan.png``
(``make floorplan-picture``) are drawn from this layout; ``runs/karaj_cce.png`` and
``runs/karaj_cce_floorplan.png`` now show route_13.
