Macro clock pins on leaf buffers of their own
=============================================

The own check ``clock-arrivals`` passed route_8 with a worst clock-pin slew of 55.8 ps at TT, read
on the flow's parasitics. Since c2cef7a it reads sign-off's extraction of each corner once a
sign-off run has written it. On sign-off's extraction of route_8 (the routed DEF and
``parasitics/{SS,TT,FF}.spef`` of the whole sign-off run, copied into a build folder) the worst
slew is 55.2 ps, 4.8 ps or 8% under the 60 ps limit:

.. code-block:: text

   TT core_clk: 16672 clock pins, mean arrival 283.7 ps; 284 port registers, the farthest +8.6 ps from the mean (dispatch.u_queue_state.s_record[3][0]$_DFF_P_/CLK), bound 55.6 ps; worst clock-pin slew 55.2 ps (grants.sweep_word[1]$_DFFE_PP_/CLK)
   TT rx_clk: 1161 clock pins, mean arrival 380.4 ps; 1153 port registers, the farthest +5.9 ps from the mean (bus.stages[1].stage_one[61]$_DFF_P_/CLK), bound 64.0 ps; worst clock-pin slew 24.7 ps (bus.stages[7].stage_two[27]$_DFF_P_/CLK)

Port registers lie within 10.7, 8.6 and 11.5 ps of the mean at SS, TT and FF on ``core_clk``, and
within 4.9, 5.9 and 6.5 ps on ``rx_clk``. The check ran at 8c60ad8 with ``CHECKS_SPEF`` naming
sign-off's TT file, which equals its SS and FF files byte for byte (ASAP7 has one set of
extraction rules).

Cause
-----

The nine slowest leaf nets of the design are exactly the nine on which the post-tree hook had hung
a macro clock pin. The tree builder leaves the macros out, and the hook then connected each macro
clock pin to the leaf net of the nearest register of its clock. A macro clock pin loads 25 fF, as
much as about 40 register clock pins, on a leaf buffer that was sized for about 28 registers. The
slowest leaf net without a macro reaches 27.9 ps.

.. list-table:: Leaf nets with a macro clock pin, route_8, sign-off's extraction, TT
   :header-rows: 1

   * - Macro
     - Leaf driver
     - Pins
     - Input edge, ps
     - Worst slew, ps
   * - ``grants.seq_bank``
     - BUFx10
     - 29
     - 35.6
     - 55.2
   * - ``intake.tail_bank``
     - BUFx10
     - 28
     - 39.6
     - 54.5
   * - ``dispatch.u_rt1``
     - BUFx10
     - 30
     - 40.3
     - 52.9
   * - ``store.desc2``
     - BUFx10
     - 30
     - 41.0
     - 52.8
   * - ``dispatch.u_rt0``
     - BUFx10
     - 28
     - 38.8
     - 50.6
   * - ``store.desc1``
     - BUFx16f
     - 32
     - 24.4
     - 49.7
   * - ``dispatch.u_head_bank``
     - BUFx10
     - 25
     - 26.9
     - 49.0
   * - ``store.desc0``
     - BUFx24
     - 30
     - 39.7
     - 45.1
   * - ``store.desc3``
     - BUFx24
     - 16
     - 21.6
     - 43.5

Long leaf wires, large clusters, clock gate outputs and the lockup latches are not the cause: the
leaves behind the clock gates reach at most 24.7 ps, and the rx tree 24.7 ps.

Trials
------

Each trial rebuilt the tree from the placed database of route_8 (the flow reproduces route_8's
placed, tree and global-route databases byte for byte) and ran the tree stage with its timing
repair and global route. The slew is the worst clock-pin slew at TT on the tree stage's database
with placement estimates (clock wires as M5), which read 55.9 ps for route_8's tree, against
55.2 ps on sign-off's extraction of the routed layout; the global route estimates read 59.8 ps.
Setup and hold are the flow's last repair rows at global route; hold buffers are those of the tree
stage and global route together. The trials ran in this build at three and two threads, route_9
at four; the databases of the tree stage and global route came out byte for byte as at eight, but
the router's last overflow line reads 2 tracks on 2 edges here (all with free tracks) where
route_8's log at eight threads reads 1.

.. list-table:: Clock tree trials, flow figures
   :header-rows: 1

   * - Trial
     - Core clock buffers
     - Slew at TT, ps
     - Setup, tree / global route, ps
     - Hold, tree / global route, ps
     - Hold buffers
   * - route_8 tree (slew aim 37.5 ps from the libraries)
     - 985
     - 55.9
     - +1.0 / +19.3
     - +13.5 / +17.1
     - 8,331
   * - ``-max_slew 30``
     - 1,126
     - 86.9
     - +4.4 / +17.5
     - +12.7 / +11.4
     - 8,789
   * - ``-max_slew 25``
     - 1,540
     - 81.3
     - -2.0 / +2.4
     - +12.8 / +13.6
     - 8,964
   * - macro leaf buffers (chosen)
     - 985 and 9
     - 35.2
     - +11.2 / +20.5
     - +13.4 / +16.1
     - 8,283

A lower slew aim sharpened the register leaves (``grants.sweep_word[1]`` 50.4 ps at 30 ps) but
left the macros on register leaves. At 30 ps the nearest registers of ``store.desc1`` and
``store.desc3`` shared one leaf, which then read 86.9 ps, and at 25 ps the leaf of
``store.desc3`` read 81.3 ps. The 25 ps tree also took 555 more buffers, and setup at the tree
stage failed by 2.0 ps.

Change
------

9e2404d gives each macro clock pin a leaf buffer of its own: a copy of the buffer that drives the
nearest register on the same clock, fed from that buffer's input net and placed beside the
register, so the macro is clocked with the registers around it and their leaf net keeps its load.
The tree builder's settings are unchanged.

.. code-block:: text

   [INFO FLW-0973] grants.seq_bank.ram/rclk on clkbuf_macro15400 (BUFx10_ASAP7_75t_R) from clknet_6_0__f__019264_, beside grants.sweep_word\[1\]$_DFFE_PP_
   [INFO FLW-0973] store.desc0.ram/clk on clkbuf_macro15402 (BUFx24_ASAP7_75t_R) from clknet_5_8__f__019065_, beside store.bypass_word_done\[61\]$_DFF_P_

route_9
-------

route_9 is ``make pnr-final`` at 9e2404d from the synthesized netlist of route_8 (floorplan and
placement came out as route_8's), then ``signoff run signoff/karaj_cce.toml --only parasitics
--out build/so-par -j 2`` and ``make clock-arrivals`` on its final DEF with those parasitics.

.. code-block:: text

   TT core_clk: 16672 clock pins, mean arrival 284.2 ps; 284 port registers, the farthest -9.3 ps from the mean (intake.skid_data[51]$_DFFE_PP_/CLK), bound 55.6 ps; worst clock-pin slew 29.6 ps (grants.seq_bank.ram/rclk)
     TT core_clk: leaf net clknet_macro15325 (BUFx10_ASAP7_75t_R with a 37.7 ps input edge, 1 clock pins): slew 29.6 to 29.6 ps (grants.seq_bank.ram/rclk)
     TT core_clk: leaf net clknet_macro15324 (BUFx10_ASAP7_75t_R with a 42.0 ps input edge, 1 clock pins): slew 29.4 to 29.4 ps (dispatch.u_rt1.ram/clk)
     TT core_clk: leaf net clknet_leaf_143__019264_ (BUFx10_ASAP7_75t_R with a 21.5 ps input edge, 24 clock pins): slew 24.1 to 28.0 ps (dispatch.g_window[0].u_window.has_slot[4]$_SDFF_PP0_/CLK)
   TT rx_clk: 1161 clock pins, mean arrival 385.3 ps; 1153 port registers, the farthest +5.7 ps from the mean (bus.stages[2].stage_one[11]$_DFF_P_/CLK), bound 64.0 ps; worst clock-pin slew 24.7 ps (bus.stages[7].stage_two[27]$_DFF_P_/CLK)
   clock arrivals check: passed (0 failures, corners FF, SS, TT)

.. list-table:: route_8 and route_9, own check on sign-off's extraction
   :header-rows: 1

   * - Figure
     - route_8
     - route_9
   * - Worst clock-pin slew at TT, ``core_clk``
     - 55.2 ps (``grants.sweep_word[1]``)
     - 29.6 ps (``grants.seq_bank.ram/rclk``); 28.0 ps at a register
   * - Worst clock-pin slew at TT, ``rx_clk``
     - 24.7 ps
     - 24.7 ps
   * - Margin to 60 ps
     - 4.8 ps (8%)
     - 30.4 ps (51%)
   * - Port registers off the mean, ``core_clk``, SS / TT / FF
     - 10.7 / 8.6 / 11.5 ps
     - 11.1 / 9.3 / 13.2 ps
   * - Port registers off the mean, ``rx_clk``, SS / TT / FF
     - 4.9 / 5.9 / 6.5 ps
     - 4.7 / 5.7 / 6.2 ps
   * - Spread of register and macro clock arrivals at TT, ``core_clk``
     - 31.7 ps (latest: the head bank)
     - 23.8 ps
   * - Macro clock arrivals at TT
     - 292.8 to 304.3 ps, slew 37.7 to 45.3 ps
     - 286.2 to 297.2 ps, slew 20.3 to 29.6 ps
   * - Setup and hold at global route (flow)
     - +19.3 ps, +17.1 ps
     - +20.5 ps, +16.1 ps
   * - Hold buffers (own check ``shares``)
     - 8,328, 4.41% of cell area
     - 8,283, 4.39% of cell area
   * - Detailed route violations
     - 0
     - 0

The flow's own parasitics of route_9 read 29.6 ps at TT as well (``make clock-arrivals`` with
the flow's SPEF). The tree builder's settings did not change, so the tree's skew is route_8's
(27.9 ps by the tree builder). Sign-off's TT and SS files of route_9 are equal byte for byte; the
FF corner of the check read the TT file, since the parasitics run had not written its FF file yet
when the check ran.

The macros now arrive 1 to 9 ps earlier at TT than on route_8, closer to the mean of the
registers, and hold at global route stays above the flow's 10 ps margin.

The parasitics run was stopped after 46 minutes, so its check gave no verdict. Its extraction
was written in the first three minutes; it then times every mode at every corner, and its ``func``
sessions at SS, TT and FF had written their reports while ``shift`` at SS was running. At two
jobs the other five sessions would have taken about another 75 minutes. Those reports, set
against the same reports of route_8's whole sign-off (worst slack of ``func``, ps):

.. list-table:: Sign-off's ``func`` timing sessions, route_8 and route_9
   :header-rows: 1

   * - Corner
     - route_8 setup
     - route_9 setup
     - route_8 hold
     - route_9 hold
   * - SS
     - +49.8
     - +51.0
     - +33.4
     - +36.6
   * - TT
     - +271.6
     - +257.6
     - +19.6
     - +23.1
   * - FF
     - +343.8
     - +332.8
     - +10.8
     - +12.6

The worst setup path at SS no longer runs from ``store.claim_bank[0]`` to ``store.claim_index[3]``,
whose registers shared the leaf of ``store.desc3``; it now ends at
``dispatch.u_queue_state.handoff_destination[0][4]``. The worst hold path at FF ends at
``store.bypass_word_done[33]``. At TT and FF the worst setup path still starts at ``tx_ready``.

Not run on route_9: the whole sign-off, so the verdicts of sign-off's parasitics, slack,
electrical and clocks checks, the ``shift`` and ``capture`` modes, and the own checks other than
``clock-arrivals`` and ``shares``. The trials ``-max_slew 30`` and
``-max_slew 25`` set ``CTS_ARGS`` on the make command line and were not routed.

Buffers at the macro pins
-------------------------

On the layout of 3b63450 (new RTL, its own placement) the worst clock-pin slew at TT on sign-off's
extraction was 55.3 ps at ``store.desc0.ram/clk``, under the 60 ps limit by less than the 10% that
the project keeps. Two things made the copies of the leaf buffers slow on that placement:

- The copy sat at the nearest register, which for ``store.desc0``, ``store.desc2`` and
  ``dispatch.u_rt1`` lies 45, 40 and 34 um from the macro clock pin. The 25 fF pin at the end of
  such a wire gives a slow edge whatever drives it: about 50 ps from 40 um on M5.
- All three copies of the descriptor store hung on ``clknet_6_10__f__019636_``, whose driver is a
  BUFx4f built for seven leaf buffers close by. With the three copies, one of them 53 um away, its
  edge reached 68 ps at TT, and each copy had a 69 to 71 ps input edge.

0496b46 places each macro's buffer (BUFx12) just outside the halo at the macro clock pin, and
hangs its input on the parent net of a register leaf buffer of the same clock whose driver is
nearest the pin, one macro to a parent while another is free. The macros stay one buffer below
the same tree level as the register leaf buffers.

Both runs are ``make pnr-final`` at four threads from the synthesized netlist of 3b63450 (this
build reproduced that layout's placed and tree databases byte for byte). Clock figures are
``make clock-arrivals`` on each run's final DEF with the flow's own ``6_final.spef``
(``CHECKS_SPEF``). Arrival is against the mean of the 16,684 ``core_clk`` pins.

.. list-table:: Macro clock pins at TT, flow's extraction
   :header-rows: 1

   * - Macro
     - Slew before, ps
     - Slew after, ps
     - Input edge before / after, ps
     - Arrival off the mean before / after, ps
   * - ``store.desc0``
     - 54.4
     - 23.2
     - 72.1 / 41.6
     - +36.8 / +2.9
   * - ``dispatch.u_rt1``
     - 46.2
     - 23.1
     - 24.5 / 32.3
     - +20.0 / +18.7
   * - ``store.desc2``
     - 44.5
     - 24.5
     - 73.9 / 40.5
     - +30.8 / +19.1
   * - ``store.desc1``
     - 30.6
     - 23.6
     - 71.8 / 56.1
     - +25.9 / +9.8
   * - ``store.desc3``
     - 30.6
     - 22.4
     - 24.0 / 38.1
     - +8.6 / +10.5
   * - ``dispatch.u_head_bank``
     - 30.5
     - 23.1
     - 26.2 / 27.6
     - +13.6 / +10.5
   * - ``grants.seq_bank``
     - 30.2
     - 23.5
     - 24.3 / 24.4
     - +4.0 / +3.1
   * - ``dispatch.u_rt0``
     - 29.8
     - 22.9
     - 24.9 / 25.6
     - +12.4 / +7.5
   * - ``intake.tail_bank``
     - 26.5
     - 22.9
     - 21.7 / 21.9
     - +9.2 / +8.6

.. code-block:: text

   TT core_clk: 16684 clock pins, mean arrival 306.8 ps; 284 port registers, the farthest +7.8 ps from the mean (intake.port_data[31]$_DFF_P_/CLK), bound 55.6 ps; worst clock-pin slew 27.0 ps (store.free_groups[15].bits[20]$_SDFFE_PP1P_/CLK)
   SS core_clk: 16684 clock pins, mean arrival 427.4 ps; 284 port registers, the farthest -16.1 ps from the mean (transmitter.ctl_out_flit[31]$_DFFE_PP_/CLK), bound 55.6 ps; worst clock-pin slew 39.6 ps (store.free_groups[15].bits[20]$_SDFFE_PP1P_/CLK)
   clock arrivals check: passed (0 failures, corners FF, SS, TT)

.. list-table:: Flow figures, before (3b63450's layout) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst clock-pin slew at TT, ``core_clk``, flow's extraction
     - 54.4 ps (``store.desc0``)
     - 27.0 ps (a register), 24.5 ps at a macro
   * - Worst macro clock-pin slew at SS / FF
     - 70.5 / 47.0 ps
     - 35.3 / 19.2 ps
   * - Worst clock-pin slew at TT at the tree stage (placement estimates, clock wires as M5)
     - 89.9 ps (``store.desc0``)
     - 27.8 ps (a register), 26.2 ps at a macro
   * - Setup / hold at the tree stage
     - +0.8 / +4.3 ps
     - +3.3 / +13.8 ps
   * - Setup / hold, last repair rows at global route
     - +4.1 / +12.2 ps
     - +7.9 / +11.1 ps
   * - Post-route repair report, SS setup before / after repair
     - +2.6 / +2.6 ps
     - -3.4 / +5.0 ps (one cell resized)
   * - Post-route repair report, FF hold
     - +12.8 ps
     - +12.2 ps
   * - Hold buffers, tree stage and global route
     - 8,654
     - 8,169

Hold at FF after the post-route repair is 0.6 ps lower than before, and 1.1 ps lower at global
route, both above the flow's margins of 11 and 10 ps; the worst hold paths were not traced to the
macros. Not run: sign-off's extraction and timing of this layout, the own checks other than
``clock-arrivals``, and the change on any other placement.
