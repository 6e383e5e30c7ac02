Karaj-CCE integration notes
===========================

Karaj-CCE is placed once for each port of the NIC, as one flat hard block of 270.00 x 136.08 um.
The router's control link enters on the west edge, the host side's descriptor and transmit ports and the core clock on the east edge, and the receive data bus crosses the block from the MAC neighbour on the north edge to the DMA neighbour on the south edge.
Formats, registers and the rules seen at the ports are given in the Karaj-CCE interface document.
These notes cover what the chip integration must provide around the block.
Positions and counts are those of route_19, the layout of the RTL of commit fdabf8b with the flow of commit f21ac06, and route_19 is the block to hand over.
In that flow the clock nets from the port buffers to the five clock muxes carry no tree cells, so each shift group's clock tree starts at its mux.
Setup is judged and repaired after the tree and after routing with ``test_mode``, ``scan_en`` and the scan clocks held at 0, as in the functional mode, and hold with every mode's paths.
The post-route repair runs up to four rounds, and a last step puts a buffer at the pin of a clock port that drives none (``rx_clk``).
The figures in these notes were read from route_19's build and from the views that ``make views`` wrote for it.
Release 1.0, at commit f32165e, handed over route_13 and is not signed off.
Four of sign-off's checks (clocks, sdc, constrained and exceptions) read a per-port timing audit that cannot end within the sign-off command's one-hour time-out on this design, so they stand open in every whole run under their ``tool:`` rows.
Their subjects are judged elsewhere: the checks of the constraints (port budgets, every endpoint constrained, path exceptions) pass on the placed design (early sign-off, in every mode), and the clock-pin slew and the port registers' clock arrivals are judged by the project's own check on the routed design.
route_19's whole sign-off run, signoff_19 (``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` in a clean clone of a7dc7e9, which carries the RTL of fdabf8b), ended with SIGNOFF OPEN: 24 checks passed, and only the four audit-fed checks stood open, stopped by the command's time-out, and in its slack check all 54 items passed, setup and hold in every mode and corner; the figures in these notes that come from a whole sign-off run are its own.
Each section names the file that it was read from, in the layout's results (``build/pnr/results/asap7/karaj_cce/base``), its floorplan folder (``build/pnr/floorplan/base``) or the hand-off views (``build/views``).

Pins
----

Pins are placed by the floorplan script from the netlist's port list, and the scan ports are moved at scan stitching.
The table below was read from the floorplan script's output for route_19 (``pins.tcl`` in the floorplan folder) and, for the scan ports, from route_19's routed DEF (``6_final.def``).
Every other pin of the routed DEF stands where ``pins.tcl`` puts it, and the hand-off LEF (``karaj_cce.lef``) has every signal pin of the routed DEF with the same layer and shape.
Every pin stands on the die edge (x = 0 or 270.00 um, y = 0 or 136.08 um) and is 0.24 um deep and 0.024 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Span
     - Pitch
   * - west
     - ``ctl_in_valid``, ``ctl_in_flit[63:0]``, ``ctl_in_credit[1:0]``, ``ctl_out_valid``, ``ctl_out_flit[63:0]``, ``ctl_out_credit[1:0]``, south to north, bit 0 first
     - M4
     - y = 61.644 to 74.412 um
     - 0.096 um (two tracks)
   * - west
     - ``scan_en``
     - M4
     - y = 61.260 um
     -
   * - east
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, ``core_clk``, ``core_rst_n``, ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``tx_valid``, ``tx_ready``, ``tx_data[75:0]``, south to north, bit 0 first
     - M4
     - y = 60.828 to 75.228 um
     - 0.096 um (two tracks)
   * - north
     - ``rx_rst_n``, ``rx_clk``
     - M5
     - x = 51.804 and 51.996 um
     -
   * - north
     - ``rx_in_data[0]`` to ``rx_in_data[511]``, then ``rx_in_sideband[0]`` to ``rx_in_sideband[63]``, west to east
     - M5
     - x = 52.188 to 217.788 um (sideband from 199.644 um)
     - 0.288 um (six tracks)
   * - south
     - ``rx_out_data[511:0]``, ``rx_out_sideband[63:0]``, each bit at the x of its input bit
     - M5
     - x = 52.188 to 217.788 um
     - 0.288 um (six tracks)
   * - west and east
     - ``scan_in[15:0]``, ``scan_out[15:0]``, on the side edge nearest to the first or last flop of each chain
     - M4
     - given for each chain in the section Scan
     -

The bus neighbours should place their bits at the same pitch and order, so the bus runs straight through the block.

route_19 has 1,472 signal pins (735 inputs and 737 outputs).
The scan ports are placed beside the ends of their chains, so they move with every new layout.
Seven of them stand in line with the control link or the descriptor port, on its 0.096 um pitch: ``scan_out[12]``, ``scan_in[8]`` and ``scan_in[4]`` fill the three tracks between ``scan_en`` and ``ctl_in_valid``, ``scan_out[0]``, ``scan_in[1]`` and ``scan_out[7]`` follow ``ctl_out_credit[1]`` to the north, and ``scan_out[11]`` stands just south of ``desc_valid``.

Power grid
----------

The grid below was read from ``flow/pdn.tcl`` and ``flow/config.mk``, and route_19's routed DEF (``6_final.def``) has these widths and pitches.
Signal routing stops at M7, so M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - followpins of both rails, 0.018 um wide, every 0.54 um
   * - M5
     - 0.12 um, every 5.4 um a rail over the cells and every 1.35 um over the macros, whose supply pins are M4 stripes
   * - M6
     - 0.288 um, every 5.4 um a rail, and every 2.7 um over the macros
   * - M7
     - 0.544 um, every 10.8 um a rail, and every 2.7 um over the macros with vias up to M8
   * - M8 (east-west), M9 (north-south)
     - 2 um, both rails in turn, every 50/8 um (6.25 um) a rail, so a VDD and a VSS strap stand 3.125 um apart centre to centre with a 1.125 um gap; VDD straps a quarter pitch (1.5625 um) past each bump site, VSS straps a quarter pitch before it

The top meets the block on M9.
The hand-off LEF has the ``VDD`` and ``VSS`` pins on the M9 straps and an obstruction over the whole outline on every layer from M1 to M9, so the top routes no signal over the block.
The strap positions follow from the bump array and are given exactly by the hand-off LEF.

Bump array and supply
---------------------

The block is supplied from one array of bumps on a 50 um pitch, the distance between any two neighbouring bumps whatever their rail: six columns and three rows, centred on the die, from (10.00, 18.04) um.
VDD and VSS alternate along both rows and columns, so a bump's four nearest neighbours carry the other rail, and each rail has nine bumps.
The sites below are in the block's coordinates (um, origin at the die's south-west corner); ``flow/pdn.tcl`` computes them and ``scripts/bump_points.py`` gives the sign-off sources from the routed DEF.

.. list-table:: Bump sites and rails
   :header-rows: 1

   * - y \\ x
     - 10
     - 60
     - 110
     - 160
     - 210
     - 260
   * - 118.04
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 68.04
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 18.04
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each 16 um pad covers two whole M9 straps and two whole M8 straps of each rail, and must join only the two M9 straps of its own rail: at a site (x, y), VDD straps stand at x - 4.6875 and x + 1.5625 um and VSS straps at x - 1.5625 and x + 4.6875 um, and likewise in y on M8.
Straps of the other rail pass under every pad.
On route_19's routed DEF (``6_final.def``) the M8 and M9 straps of both rails stand at these offsets from every site, to the DEF's 1 nm grid.

Sign-off computes the static drop with ideal supplies at 144 points a rail, a point every 2 um along each pad's two straps of its rail, so the drop in the bumps, the pads and above them adds to the block's.
The IR results of both workloads are in the section IR results below.

Clocks and modes
----------------

The clocks, case values and budgets below were read from ``constraints/func.sdc``, ``constraints/shift.sdc`` and ``constraints/capture.sdc``, which are the hand-off SDC files, and the clock pins from route_19's routed DEF (``6_final.def``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period and waveform
     - Setup and hold uncertainty
     - Modes
   * - ``core_clk``
     - east, M4, y = 67.164 um
     - 1111 ps (900 MHz)
     - 33 ps, 8 ps
     - ``func``
   * - ``rx_clk``
     - north, M5, x = 51.996 um
     - 1280 ps (781.25 MHz), asynchronous to ``core_clk``
     - 38 ps, 8 ps
     - ``func``
   * - ``scan_clk0`` to ``scan_clk3``
     - east, M4, y = 67.356 to 67.644 um
     - 10 ns, rising at 0, 2, 4 and 6 ns and high for 5 ns
     - 33 ps, 8 ps
     - ``shift``, ``capture``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk0`` to ``scan_clk3``
     - ``core_clk``, ``rx_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - running
     - normal operation
   * - ``shift``
     - 1
     - 1
     - running
     - 0
     - shifting the chains at 100 MHz
   * - ``capture``
     - 1
     - 0
     - running
     - 0
     - one capture pulse for stuck-at tests

Every clock root has a ``clock_mux`` that selects the scan clock of its shift group while ``test_mode`` is high, and the rx root selects ``scan_clk3``.
The clock buffers below were read from route_19's hand-off netlist (``karaj_cce.v``), and their places and wires from its routed DEF (``6_final.def``).
The five muxes are ``OA222x2_ASAP7_75t_SL`` cells that stand together beside the ``core_clk`` port buffer, within 5 um of the east edge and level with the clock pins.
The only load of the ``core_clk`` pin is a port buffer (``core_clk_buffer19403``, a ``BUFx4_ASAP7_75t_R``).
Each scan clock has one port buffer of its own, also a ``BUFx4_ASAP7_75t_R``, which drives both scan clock inputs of every mux that the clock feeds.
The ``core_clk`` port buffer drives the eight ``core_clk`` inputs of the four shift groups' muxes on one net, with no clock tree buffer in front of any mux, because the flow keeps the nets from the port buffers to the muxes as they are and builds each group's tree behind its mux (the specification, section Clock structure).
``rx_clk`` drives one port buffer at its pin on the north edge (``rx_clk_port_buffer50621``, a ``BUFx12f_ASAP7_75t_R``, put in after the post-route repair), and that buffer drives both ``rx_clk`` inputs of the rx mux over 285 um of wire, with no tree cell between, for the same reason as above.
The timing views of route_19 give ``core_clk`` an input capacitance of 0.7017 fF at the slow corner and 0.7723 fF at the fast corner (``karaj_cce_slow.lib``, ``karaj_cce_fast.lib``, estimates).
They give ``rx_clk`` 2.6458 fF at the slow corner and 3.0718 fF at the fast corner, the port buffer's input and the wire to it (estimates).
The clocks that a mode does not use must be held low, because the muxes are built of gates whose glitch-free terms would otherwise pass them.
``test_mode`` and ``scan_en`` are static within a mode.
No signal crosses between ``core_clk`` and ``rx_clk``, so the block needs no synchronizer constraint from the chip.
The stagger of the scan clocks must be kept at the block's pins within the hold uncertainty, since the lockup latches rely on it.

Port timing
-----------

Every input is taken into a register at its pin, and every output is driven by a register.
The budgets below are the sign-off limits, and the SDC files set them as input and output delays.
They were read from the SDC files of route_19.
They count from the mean arrival of the clock at the block's registers (``at_mean_arrival``), not from the clock pin, so the block's clock insertion delay is outside them.
The timing views are written with the built clock tree, so they carry that delay.
Every input is timed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay, maximum and minimum
     - Left inside the block after the setup uncertainty
   * - ``ctl_in_*``, ``ctl_out_*``
     - ``func``
     - ``core_clk``
     - 555 ps, 0
     - 523 ps
   * - ``desc_*``, ``tx_*``, ``core_rst_n``
     - ``func``
     - ``core_clk``
     - 445 ps, 0
     - 633 ps
   * - ``rx_in_*``, ``rx_out_*``, ``rx_rst_n``
     - ``func``
     - ``rx_clk``
     - 575 ps, 0
     - 667 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``func``
     - ``core_clk``
     - 445 ps, 0
     - 633 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``func``
     - ``rx_clk``
     - 445 ps, 0
     - 797 ps
   * - every input but the clocks
     - ``shift``, ``capture``
     - ``scan_clk3``
     - 3.0 ns, 0
     - at least 1 ns to the register of any group
   * - every output
     - ``shift``, ``capture``
     - ``scan_clk0``
     - 3.0 ns, 0
     - at least 1 ns from the register of any group

In the test modes inputs count from the last group's edge and outputs from the first group's, so that one budget serves all four groups.
Both resets are synchronous: ``core_rst_n`` must come from a ``core_clk`` register and ``rx_rst_n`` from an ``rx_clk`` register.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are independent, and each is sampled in a port register of its own domain.
The behaviour below was read from the interface document, section Resets, and from the RTL of fdabf8b that route_19 carries (``reset_pipeline``, ``descriptor_intake``, ``control_receiver``, ``control_transmitter`` and ``receive_bus_pipeline``).
E is the first rising edge at which a reset is sampled low, and F the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Core reset alone
     - Pass-through reset alone
   * - ``desc_ready``, ``tx_valid``, ``ctl_out_valid``, ``ctl_in_credit``
     - low from edge E + 2 until initialisation ends, at most 200 cycles after F (about 130 cycles, set by the 128-cycle sweeps of the tail, head and sequence banks)
     - unchanged
   * - ``desc_valid``, ``desc_data``, ``ctl_in_valid``, ``ctl_in_flit``, ``tx_ready``
     - a transfer at edge E, E + 1 or E + 2 is discarded, and none follows until initialisation ends, since ``desc_ready`` and ``tx_valid`` are low and the router holds no credit
     - unchanged
   * - ``tx_data``, ``ctl_out_flit``
     - no meaning while their valid is low
     - unchanged
   * - ``ctl_out_credit``
     - pulses are counted once the engine's own reset copy has ended, a few cycles after F
     - unchanged
   * - ``rx_out_data``, ``rx_out_sideband``
     - unchanged, the bus keeps running
     - zeros from edge E + 2 for as long as the reset is sampled low, then ``rx_in_data`` and ``rx_in_sideband`` of two edges earlier, as the interface document gives
   * - ``scan_out``
     - the last flop of each chain, through a buffer, with no meaning in ``func``
     - the same

At the end of initialisation ``desc_ready`` rises, and a descriptor offered in that cycle is taken.
Initialisation also starts the credit return and the lifetime window described under Control link.
In the test modes the reset flops are ordinary scan flops, and the tester holds ``core_rst_n`` and ``rx_rst_n`` high.

Control link
------------

The control link has two virtual channels in each direction, each with eight buffer entries and its own credit bit.
Channel 0 carries reserve and configure flits, channel 1 grants, acks and nacks.
The router must keep channel 1 flits from waiting behind channel 0 flits, since the block's deadlock freedom rests on channel 1 always draining.
The link's rules below were read from the interface document and from the RTL of fdabf8b that route_19 carries.

Reset and initial credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's end of both credit loops must be reset with ``core_rst_n``, so that no credit is held across a core reset by either end.

.. list-table::
   :header-rows: 1

   * - Step
     - Engine
     - Router's end
   * - ``core_rst_n`` sampled low
     - discards every flit in its buffers and every credit it held, and from the second edge after sends no flit and returns no credit
     - discards its buffers and credits
   * - initialisation, at most 200 cycles after ``core_rst_n`` is sampled high
     - output credit counters at zero
     - sends nothing, since it holds no credit
   * - end of initialisation
     - returns eight credits on each bit of ``ctl_in_credit``, one pulse a cycle from the cycle after ``desc_ready`` rises, then one for every flit that leaves its input buffer
     - returns eight credits on each bit of ``ctl_out_credit`` once it has seen the engine's first credit, then one for every flit that leaves its buffer

The engine's output credit counters are four bits wide, start at zero and count a pulse one cycle after it arrives.
The engine counts ``ctl_out_credit`` pulses once its own reset has ended, a few cycles after ``core_rst_n`` is sampled high.
A router that returns its credits only after the engine's first credit pulse is therefore always counted, while one that returns them during the reset can lose them, and the link then runs with fewer than eight.

For 4096 core cycles after initialisation (4.55 us) the engine takes channel 1 flits and discards them, returning their credits, and starts no reservation, because responses to flits sent before the reset can still be in the network.

Network and receiving node
--------------------------

The engine's rules hold only with these properties of the network and of the NIC's receive path around it, which were read from the interface document and hold for route_19:

* every response (grant, ack or nack) arrives, or is lost, within 2048 cycles beyond the time-to-wait of the packet or reserve flit that it answers, counted from that one's sending, so that with ``ttw`` at most 2047 every packet and response leaves the network within the 4096-cycle window,
* the network keeps the order of non-speculative packets between two nodes, and drops only speculative packets,
* it keeps the order of the control flits of one virtual channel between two nodes,
* the receiving NIC accepts a speculative packet only at the next place of its source's stream (the message sequence and packet index that the transmit decision carries), nacks one at any other place, and acks and discards a duplicate, which includes a replay of a packet that had arrived,
* a core reset restarts this node's message sequences at 0 without telling other nodes, so each receiving node must restart this node's stream at sequence 0, packet 0, after every packet sent before the reset has left the network and before the first packet sent after it arrives, which the chip does outside the block.

Scan
----

The block has full scan with 16 chains, four for each shift group.
The chains below were read from route_19's scan chain definition (``karaj_cce_scan.txt`` in the views) and the stitch table beside its database (``scan_chains.tsv``), which agree chain by chain and cell by cell, the scan ports from route_19's routed DEF (``6_final.def``), and the scan flow from ``flow/scan_stitch.tcl``.
Each group's core flops fill its own chains first, and the surplus of a group fills a chain of a group that is short of flops, so that the 14 core-clock chains are equal within 10%. Groups 0 and 3 never share a chain: where only one of them has room for the other's surplus, the middle group next to the giver takes that surplus and passes as many of its own flops on.
The two rx chains hold only ``rx_clk`` flops and are in group 3.
On route_19 chain 14 holds the 576 stage-one flops of the north band and chain 15 the 576 stage-two flops of the south band, and the nine rx reset flops are shared between them, four and five.
route_19 has 20,963 scan flops.
Its 14 core-clock chains hold 1,414 or 1,415 flops, and the rx chains 580 and 581.
A test program must be made from route_19's scan chain definition.
``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``.
The scan chain definition of the hand-off lists every chain's flops in shift order, the lockup latches between groups and the polarity of every step.
Every scan flop inverts the bit that it shifts on, because the kit's scan flop has only an inverted output.

.. list-table:: Chains of route_19
   :header-rows: 1

   * - Chain
     - Shift groups along the chain
     - Flops
     - Lockup latches
     - ``scan_in``
     - ``scan_out``
   * - 0
     - 0
     - 1414
     - 0
     - west, y = 48.300 um
     - west, y = 74.508 um
   * - 1
     - 0
     - 1414
     - 0
     - west, y = 74.604 um
     - east, y = 87.996 um
   * - 2
     - 0
     - 1415
     - 0
     - east, y = 87.516 um
     - east, y = 12.396 um
   * - 3
     - 0
     - 1414
     - 0
     - east, y = 11.580 um
     - east, y = 53.532 um
   * - 4
     - 1
     - 1415
     - 0
     - west, y = 61.548 um
     - west, y = 111.996 um
   * - 5
     - 1
     - 1414
     - 0
     - west, y = 111.084 um
     - east, y = 93.372 um
   * - 6
     - 1
     - 1415
     - 0
     - east, y = 93.468 um
     - east, y = 17.676 um
   * - 7
     - 1, 0, 1, 3
     - 1414
     - 3
     - east, y = 16.812 um
     - west, y = 74.700 um
   * - 8
     - 2
     - 1414
     - 0
     - west, y = 61.452 um
     - west, y = 86.124 um
   * - 9
     - 2
     - 1415
     - 0
     - west, y = 85.692 um
     - east, y = 117.228 um
   * - 10
     - 2
     - 1414
     - 0
     - east, y = 117.612 um
     - east, y = 55.884 um
   * - 11
     - 2, 3
     - 1415
     - 1
     - east, y = 54.108 um
     - east, y = 60.732 um
   * - 12
     - 3
     - 1414
     - 0
     - west, y = 1.212 um
     - west, y = 61.356 um
   * - 13
     - 3
     - 1415
     - 0
     - west, y = 59.964 um
     - west, y = 41.628 um
   * - 14
     - 3 (``rx_clk``)
     - 580
     - 0
     - west, y = 131.676 um
     - east, y = 130.668 um
   * - 15
     - 3 (``rx_clk``)
     - 581
     - 0
     - west, y = 5.100 um
     - east, y = 2.892 um

Every step of a chain from one shift group into another has a lockup latch clocked by the launching group's clock and open while that clock is low.
Scan stitching inserts ``DLLx1_ASAP7_75t_R``, and timing repair can resize it.
On route_19 the latches of chain 7, at positions 434, 1151 and 1153, are a ``DLLx2_ASAP7_75t_R``, a ``DLLx1_ASAP7_75t_L`` and a ``DLLx1_ASAP7_75t_R`` as inserted, and that of chain 11, at position 714, is a ``DLLx1_ASAP7_75t_L``, so timing repair has changed three of the four.
A chain never steps between groups 0 and 3, which is why chain 7 passes a flop of group 1 between its group 0 and group 3 parts.
A chain's ``scan_in`` is sampled by the clock of its first flop's group, and its ``scan_out`` is launched by that of its last flop's group.

Chains invert, because the kit's scan flop has only an inverted output.
Each flop takes its scan input from the inverted output of the flop before it, and the lockup latches do not invert.
Timing repair also leaves buffers and inverters in the links between cells.
A cell therefore holds the bit applied at ``scan_in`` inverted once for every flop before it and once for every inverter on the way, and ``scan_out`` shows a bit inverted once for every flop of the chain and every inverter in its links.
On route_19 every link and every entry from ``scan_in`` holds an even number of inverters, so the polarity of each cell and of each chain follows the number of flops before it.
Chains 2, 4, 6, 9, 11, 13 and 15 have an odd number of flops and return a pattern inverted, and chains 0, 1, 3, 5, 7, 8, 10, 12 and 14 return it as shifted in.
The scan chain definition gives the polarity of every cell and chain, and the tester must take it from there.

The tester drives ``test_mode`` high in both test modes, holds ``core_rst_n`` and ``rx_rst_n`` high and ``core_clk`` and ``rx_clk`` low, and pulses the four scan clocks with their stagger.

IR results
----------

The static drop of each rail was computed on route_19 by its whole sign-off run, signoff_19, for both workloads.
The functional workload is the bench's ``test=workload`` on the final netlist at the typical corner, with the macros' power as the specification states it (sign-off's ``power`` and ``ir`` checks).
The shift workload is the random-fill window of the scan shift simulation on the final netlist (the project's shift IR check), and its drop is the functional drop map scaled by the ratio of the powers, since a static drop grows with the current and the shift current spreads over the same cells.
The specification's limit is 3% at 1.25 times the larger of the two powers, which is 2.4% at the functional power.
The average drops are those of sign-off's ``ir`` logs (``VDD.log``, ``VSS.log``), and the shift rows scale them by 1.25.

.. list-table:: Static IR per rail (route_19, its whole sign-off run signoff_19)
   :header-rows: 1

   * - Workload
     - Power
     - Factor
     - Rail
     - Worst drop
     - Average drop
     - Place of the worst drop
   * - functional (sign-off)
     - 97.06 mW
     - 1
     - VDD
     - 1.19% (8.31 mV)
     - 0.46% (3.19 mV)
     - the head bank, ``dispatch.u_head_bank.ram``, at (60.3, 25.6) um
   * - functional (sign-off)
     - 97.06 mW
     - 1
     - VSS
     - 1.69% (11.8 mV)
     - 0.39% (2.72 mV)
     - the seq bank, ``grants.seq_bank.ram``, at (5.5, 109.4) um
   * - shift, random fill (own check)
     - 38.21 mW, taken at 1.25 x 97.06 mW = 121.33 mW
     - 1.25 x the larger of the two powers
     - VDD
     - 1.484%
     - 0.57%
     - as functional
   * - shift, random fill (own check)
     - 38.21 mW, taken at 121.33 mW
     - 1.25 x the larger of the two powers
     - VSS
     - 2.115%
     - 0.49%
     - as functional

The bump map is the table in the section Bump array and supply.

Hand-off views
--------------

The files below were read from ``flow/views.mk`` and the ``flow/views_*.tcl`` scripts, and are the files that ``make views`` wrote for route_19 into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``karaj_cce.gds``
     - the routed block, merged with the kit's cells and the macro views
   * - LEF
     - ``karaj_cce.lef``
     - the block's abstract: outline, signal pins on M4 and M5 at the edges, ``VDD`` and ``VSS`` pins on the M9 straps, and an obstruction over the whole outline on every layer in use, M1 to M9
   * - Liberty
     - ``karaj_cce_slow.lib``, ``karaj_cce_fast.lib``
     - timing views of the ``func`` mode at the slow and fast corners, each written with its own corner alone, with the built clock tree and without the input driver of ``func.sdc``, estimates (typical-only SRAM models)
   * - netlist
     - ``karaj_cce.v``
     - the routed Verilog netlist with the scan chains and the clock tree, without fill, decap and tap cells, which have no logic
   * - SPEF
     - ``karaj_cce_slow.spef``, ``karaj_cce_fast.spef``
     - parasitics of the routed block at each corner, from the kit's one set of extraction rules, so the two files hold the same values, estimates (abstract SRAM views)
   * - SDC
     - ``karaj_cce_func.sdc``, ``karaj_cce_shift.sdc``, ``karaj_cce_capture.sdc``
     - the constraints of each mode as committed
   * - scan chain definition
     - ``karaj_cce_scan.txt``
     - every chain with its scan ports, shift group, clock and length, each flop and lockup latch in shift order, and the inversions along the chain, traced through the final routed database

``make views`` writes every view into ``build/views`` from the final routed database, and ``make`` builds them from a clean checkout and reads them back.
The SDC files source ``/opt/signoff/sdc.tcl`` for the port budgets (``at_mean_arrival``), so that file must be present wherever they are read.
The SRAMs are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``.
Their Liberty models are typical-only, so the slow and fast timing views take the same SRAM tables, and their LEF views are abstracts, against which the wires to the macro pins are extracted.
Every figure of the Liberty and SPEF views therefore rests on typical-only SRAM models and is an estimate, including the minimum periods and the parasitics quoted below.
The slow view gives ``core_clk`` a minimum period of 1,112.78 ps, 1.78 ps above the 1,111 ps period, while sign-off's timing of the routed block, on its own extraction, gives +15.4 ps of setup at SS in the functional mode (signoff_19); the two figures were not reconciled, and a top level that times the block through the view sees the view's figure.

Reading the views back
----------------------

``make views-read`` reads each view once in the tool that takes it up at the top level, and fails on an error, on a failed comparison, or on any warning in a session's log.
Every session but the GDS read runs in the router with the flow's settings of the kit, and reads the hand-off views alone, not the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - With
     - Held to
   * - LEF, netlist
     - the router: ``read_lef``, ``read_verilog``, ``link_design``
     - the kit's technology, cell and macro LEFs and the slow cell libraries
     - class ``BLOCK`` and a shape on every pin; every netlist port a pin of the abstract of the same direction, and every signal pin a port; every cell of the scan chain definition an instance of the netlist with the listed master
   * - Liberty, each corner
     - a timing session: ``read_liberty``
     - the technology LEF and the block's LEF
     - a library ``karaj_cce_slow`` or ``karaj_cce_fast`` with the cell ``karaj_cce``; its pins those of the abstract; an arc on every pin but the scan clocks, ``scan_en``, ``test_mode`` and the reserved bits 63 to 42 of ``desc_data``; one instance in a top of its own, linked with every pin connected, under the clocks of ``func.sdc``
   * - SPEF, each corner
     - a timing session: ``read_spef``
     - the netlist and the cell libraries of the same corner
     - parasitics on every net that has a load
   * - SDC, each mode
     - a timing session: ``read_sdc`` and ``check_setup``
     - the netlist and the slow cell libraries, clocks propagated through the netlist's tree
     - no object that matches nothing, no port without a delay, no unclocked register and no unconstrained endpoint
   * - GDS
     - KLayout
     - the block's LEF
     - one top cell, ``karaj_cce``, whose shapes stay inside the abstract's outline; no cell without shapes but the two SRAM cells, whose kit views are empty

``make views-read-fails`` shows the SDC read failing on a port bit that does not exist.
The other comparisons were seen to fail once, each on a copy of the route_6 views with one fault: a renamed pin in the LEF (netlist and Liberty reads), a library of another name, one net left out of the SPEF, a scan cell of another name, and an outline of 200 by 100 um against the GDS.

The table below was read from the log of ``make views views-read`` on route_19, the minimum periods from the logs of its two Liberty reads, and the nets without parasitics from the logs of its two SPEF reads.

.. list-table:: Reads of the route_19 views
   :header-rows: 1

   * - View
     - Result
   * - LEF
     - 270.0 by 136.08 um, 1,472 signal pins and 2 supply pins, 15 obstructions
   * - netlist
     - 145,017 instances with 9 macros, 146,552 nets, 1,472 ports that match the abstract
   * - scan chain definition
     - 20,967 cells (20,963 flops and 4 lockup latches), every one an instance of the netlist with its listed master
   * - Liberty
     - 705 setup, 705 hold and 1,474 clock-to-output timing groups at each corner; minimum period of ``core_clk`` 1,112.78 ps at the slow corner (1.78 ps above the 1,111 ps period) and 761.15 ps at the fast corner, estimates
   * - SPEF
     - 146,473 of 146,552 nets annotated at each corner; the other 79 are outputs that drive no pin (70 unused SRAM read bits and 9 carries of full adders), which have no wire, estimates
   * - SDC
     - ``func`` with 2 clocks, ``shift`` and ``capture`` with 4, no warning
   * - GDS
     - top cell ``karaj_cce`` over (0, 0) to (270.0, 136.08) um, 356 cells, 44 layer and datatype pairs

All nine reads passed.

Some things are not read here.
The GDS is read for its structure only, and its DRC and LVS are left to sign-off.
The Liberty views are not compared with timing of the flat netlist and parasitics, and the SDC files are read without the SPEF.
The netlist view is not simulated here, since the scan shift and four-state simulations run on a netlist written from the final DEF.
No test program reads the scan chain definition, whose cells are only matched against the netlist.

Scan chain definition
---------------------

``karaj_cce_scan.txt`` is written by ``flow/views_scan.tcl`` in a router session on the final routed database, after the last change to it.
The script follows each chain from its ``scan_in`` port, net by net, to the next scan input, through the buffers and inverters that timing repair left in the links, until it reaches a ``scan_out`` port.
It stops with an error where a link reaches no scan input or more than one, where a cell is reached twice, or where a scan flop of the database is on no chain.
``make views`` then compares the traced chains with the table that scan stitching wrote beside the database (``scan_chains.tsv``) and fails, naming the chain and position, where the two differ in the number of chains, the length of a chain, or the order, kind or shift group of its cells.
``make scan-view-fails`` shows that comparison failing on a definition with two flops swapped.

The file is plain text, and its first line gives the format version, now 1.
Lines that start with ``#`` are comments, and the header comment describes every column.
Fields are separated by one tab, and ``-`` stands for an empty field.
Each ``chain`` line is followed by one ``cell`` line for every flop and lockup latch of that chain, in shift order from ``scan_in``.
Instance names are those of the routed netlist, without the backslash and trailing space of a Verilog escaped identifier.

.. list-table:: Chain line, first field ``chain``
   :header-rows: 1

   * - Field
     - Content
   * - ``chain``
     - chain number
   * - ``scan_in``, ``scan_out``
     - the chain's scan ports
   * - ``group``
     - shift group of the first flop, 0 to 3, shifted by ``scan_clk0`` to ``scan_clk3``
   * - ``domain``
     - functional clock of the chain's flops
   * - ``length``
     - scan flops in the chain
   * - ``lockups``
     - lockup latches in the chain
   * - ``inversions``
     - inversions between ``scan_in`` and ``scan_out``, scan flops and inverters together
   * - ``polarity``
     - ``true`` where a bit applied at ``scan_in`` leaves ``scan_out`` unchanged, ``inverted`` where the number of inversions is odd
   * - ``entry``
     - buffers and inverters from ``scan_in`` to the first cell, in order, each inverter marked with a leading ``~``

.. list-table:: Cell line, first field ``cell``
   :header-rows: 1

   * - Field
     - Content
   * - ``chain``
     - chain number
   * - ``position``
     - place in the chain, 0 next to ``scan_in``, lockup latches counted like flops
   * - ``kind``
     - ``flop`` or ``lockup``
   * - ``instance``, ``master``
     - instance name and its cell
   * - ``group``
     - shift group of the cell's clock, which for a lockup latch is that of the flop before it
   * - ``load``
     - inversions from ``scan_in`` to the cell's scan input
   * - ``flips``
     - inversions from the cell's stored bit to the next scan input or to ``scan_out``: 1 for the output of a scan flop and 0 for a lockup latch, plus one for every inverter in the link
   * - ``unload``
     - inversions from the cell's stored bit to ``scan_out``
   * - ``link``
     - buffers and inverters from the cell's output to the next scan input or to ``scan_out``, in order, each inverter marked with a leading ``~``

To load a value into a cell, the tester applies it at ``scan_in`` inverted where ``load`` is odd.
A value captured in a cell leaves ``scan_out`` inverted where ``unload`` is odd.
``load`` and ``unload`` of a cell add up to the chain's ``inversions``.

The figures below were read from route_19's scan chain definition (``karaj_cce_scan.txt``).
On route_19 the links hold 4,173 buffers and 796 inverters, and the entries from ``scan_in`` another 76 buffers and 4 inverters, two in each of the entries of chains 6 and 10.
Every link and every entry holds an even number of inverters, so the polarity at ``scan_out`` follows the number of flops on that database.
A later database can differ, and the file, not the length, gives the polarity.
``make views`` held the traced chains of route_19 to the stitch table and passed (16 chains, 20,963 flops, 4 lockup latches, 7 chains inverted at ``scan_out``).

.. list-table:: Chains of route_19
   :header-rows: 1

   * - Chain
     - Group
     - Domain
     - Flops
     - Lockup latches
     - Inversions
     - At ``scan_out``
   * - 0
     - 0
     - ``core_clk``
     - 1,414
     - 0
     - 1,420
     - true
   * - 1
     - 0
     - ``core_clk``
     - 1,414
     - 0
     - 1,416
     - true
   * - 2
     - 0
     - ``core_clk``
     - 1,415
     - 0
     - 1,423
     - inverted
   * - 3
     - 0
     - ``core_clk``
     - 1,414
     - 0
     - 1,418
     - true
   * - 4
     - 1
     - ``core_clk``
     - 1,415
     - 0
     - 1,545
     - inverted
   * - 5
     - 1
     - ``core_clk``
     - 1,414
     - 0
     - 1,438
     - true
   * - 6
     - 1
     - ``core_clk``
     - 1,415
     - 0
     - 1,573
     - inverted
   * - 7
     - 1
     - ``core_clk``
     - 1,414
     - 3
     - 1,478
     - true
   * - 8
     - 2
     - ``core_clk``
     - 1,414
     - 0
     - 1,488
     - true
   * - 9
     - 2
     - ``core_clk``
     - 1,415
     - 0
     - 1,535
     - inverted
   * - 10
     - 2
     - ``core_clk``
     - 1,414
     - 0
     - 1,488
     - true
   * - 11
     - 2
     - ``core_clk``
     - 1,415
     - 1
     - 1,513
     - inverted
   * - 12
     - 3
     - ``core_clk``
     - 1,414
     - 0
     - 1,420
     - true
   * - 13
     - 3
     - ``core_clk``
     - 1,415
     - 0
     - 1,441
     - inverted
   * - 14
     - 3
     - ``rx_clk``
     - 580
     - 0
     - 580
     - true
   * - 15
     - 3
     - ``rx_clk``
     - 581
     - 0
     - 587
     - inverted
