Karaj-CCE integration notes
===========================

Karaj-CCE is placed once for each port of the NIC, as one flat hard block.
The router's control link enters on the west edge, the host side's descriptor and transmit ports and the core clock on the east edge, and the receive data bus crosses the block from the MAC neighbour on the north edge to the DMA neighbour on the south edge.
Formats, registers and the rules seen at the ports are given in the Karaj-CCE interface document.
These notes cover what the chip integration must provide around the block.

Pins
----

Pins are placed by the floorplan script from the netlist's port list.
The final positions are those of the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``ctl_in_valid``, ``ctl_in_flit[63:0]``, ``ctl_in_credit[1:0]``, ``ctl_out_valid``, ``ctl_out_flit[63:0]``, ``ctl_out_credit[1:0]``
     - M4
     - one column centred on the edge, in that order from south to north, every second track
   * - west
     - ``scan_en``
     - M4
     - below the control link
   * - east
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, ``core_clk``, ``core_rst_n``, ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``tx_valid``, ``tx_ready``, ``tx_data[80:0]``
     - M4
     - one column centred on the edge, in that order from south to north, every second track
   * - north
     - ``rx_in_data[511:0]``, ``rx_in_sideband[63:0]``
     - M5
     - one row over the middle two thirds of the edge, data bits 0 to 511 then sideband bits 0 to 63, west to east, at a pitch of a whole number of M5 tracks (0.288 um for the first netlist)
   * - north
     - ``rx_clk``, ``rx_rst_n``
     - M5
     - just west of ``rx_in_data[0]``
   * - south
     - ``rx_out_data[511:0]``, ``rx_out_sideband[63:0]``
     - M5
     - each bit at the same x as its input bit on the north edge
   * - west and east
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4
     - on the side edge nearest to the first or last flop of each chain, chosen at scan stitching

The bus neighbours should place their bits at the same pitch and order, so the bus runs straight through the block.

Port timing
-----------

Every input is taken into a register at its pin, and every output is driven by a register, so the external budgets below leave the rest of the period inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Inside the block after the setup uncertainty
   * - control link
     - ``core_clk``
     - 555 ps
     - 523 ps
   * - descriptors, transmit decisions, ``core_rst_n``
     - ``core_clk``
     - 445 ps
     - 633 ps
   * - bus, ``rx_rst_n``
     - ``rx_clk``
     - 575 ps
     - 667 ps
   * - every port in ``shift`` and ``capture``
     - ``scan_clk0`` to ``scan_clk3``
     - 3.0 ns
     - 6.97 ns

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.
Both resets are synchronous: ``core_rst_n`` must come from a ``core_clk`` register and ``rx_rst_n`` from an ``rx_clk`` register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 900 MHz
     - setup uncertainty 33 ps, hold uncertainty 8 ps
   * - ``rx_clk``
     - 781.25 MHz
     - asynchronous to ``core_clk``, setup uncertainty 38 ps
   * - ``scan_clk0`` to ``scan_clk3``
     - 100 MHz
     - rising at 0, 2, 4 and 6 ns of each 10 ns period, high for 5 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, in which the scan clocks may be left still
   * - ``shift``
     - 1
     - 1
     - shifting the chains at 100 MHz
   * - ``capture``
     - 1
     - 0
     - one capture pulse for stuck-at tests

No signal crosses between ``core_clk`` and ``rx_clk``, so the block needs no synchronizer constraint from the chip.
The stagger of the scan clocks must be kept at the block's pins within the hold uncertainty, since the lockup latches rely on it.

Control link
------------

The control link has two virtual channels in each direction, each with eight buffer entries and its own credit bit.
Channel 0 carries reserve and configure flits, channel 1 grants, acks and nacks.
The router must keep channel 1 flits from waiting behind channel 0 flits, since the block's deadlock freedom rests on channel 1 always draining.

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
     - returns eight credits on each bit of ``ctl_in_credit``, then one for every flit that leaves its input buffer
     - returns eight credits on each bit of ``ctl_out_credit`` once it has seen the engine's first credit, then one for every flit that leaves its buffer

The engine counts ``ctl_out_credit`` pulses once its own reset has ended, a few cycles after ``core_rst_n`` is sampled high.
A router that returns its credits only after the engine's first credit pulse is therefore always counted, while one that returns them during the reset can lose them, and the link then runs with fewer than eight.

For 4096 core cycles after initialisation (4.55 us) the engine discards channel 1 flits and starts no reservation, because responses to flits sent before the reset can still be in the network.

Network and receiving node
--------------------------

The engine's rules hold only with these properties of the network and of the NIC's receive path around it:

* the network delivers or drops every packet and control flit within 2048 cycles beyond its time-to-wait, so that with ``ttw`` at most 2047 every packet and response is gone within the 4096-cycle window,
* it keeps the order of non-speculative packets between two nodes, and drops only speculative packets,
* the receiving NIC accepts a speculative packet only at the next place of its source's stream (the message sequence and packet index that the transmit decision carries), nacks one at any other place, and acks and discards a duplicate, which includes a replay of a packet that had arrived.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are independent.
A core reset alone leaves the bus running, and a bus reset alone leaves the engine running.
While the core is in reset or initialising, ``desc_ready``, ``tx_valid`` and ``ctl_out_valid`` are low, so the host and the router see no transfer.
During a bus reset the DMA neighbour sees zeros on ``rx_out_data`` and ``rx_out_sideband``, with the timing that the interface document gives.

Scan
----

The block has full scan with 16 chains, four for each shift group.
The scan chain definition of the hand-off lists every chain's flops in shift order, the lockup latches between groups and the polarity of every step.
Every scan flop inverts the bit that it shifts on, because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock of the first flop
     - Flops
   * - 0 to 3
     - ``scan_clk0``
     - core clock, starting in the descriptor path and the retransmit tracker
   * - 4 to 7
     - ``scan_clk1``
     - core clock, starting in the grant issuer and class windows 0 and 1
   * - 8 to 11
     - ``scan_clk2``
     - core clock, starting in the control link units, class windows 2 and 3 and the transmit side
   * - 12, 13
     - ``scan_clk3``
     - core clock, queue state
   * - 14, 15
     - ``scan_clk3``
     - receive bus clock, the two pass-through stages and the rx reset register

A core chain can continue into the next group through a lockup latch, so that the 14 core chains are of equal length within 10%.
``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``.
The tester drives ``test_mode`` high for both test modes, holds ``core_rst_n`` and ``rx_rst_n`` high, and pulses the four scan clocks with their stagger in both.
A chain step between shift groups has a lockup latch, and no chain steps between groups 0 and 3.

Hand-off views
--------------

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
     - timing views of the ``func`` mode at the slow and fast corners, each written with its own corner alone and without the input driver of ``func.sdc``, estimates (typical-only SRAM models)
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

.. list-table:: Reads of the route_6 views
   :header-rows: 1

   * - View
     - Result
   * - LEF
     - 270.0 by 136.08 um, 1,472 signal pins and 2 supply pins, 15 obstructions
   * - netlist
     - 107,975 instances with 9 macros, 109,560 nets, 1,472 ports that match the abstract
   * - scan chain definition
     - 17,824 cells, every one an instance of the netlist with its listed master
   * - Liberty
     - 705 setup, 705 hold and 1,474 clock-to-output timing groups at each corner; minimum period of ``core_clk`` 1,103.5 ps at the slow corner (7.5 ps below the 1,111 ps period) and 717.2 ps at the fast corner, estimates
   * - SPEF
     - 109,471 of 109,560 nets annotated at each corner; the other 89 are outputs that drive no pin (unused SRAM read bits and full-adder carries), which have no wire, estimates
   * - SDC
     - ``func`` with 2 clocks, ``shift`` and ``capture`` with 4, no warning
   * - GDS
     - top cell ``karaj_cce`` over (0, 0) to (270.0, 136.08) um, 353 cells, 44 layer and datatype pairs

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

On route_6 the links hold 3,951 buffers and 478 inverters, an even number of inverters in every link, so the polarity at ``scan_out`` follows the number of flops on that database.
A later database can differ, and the file, not the length, gives the polarity.

.. list-table:: Chains of route_6
   :header-rows: 1

   * - Chains
     - Group
     - Domain
     - Flops
     - Lockup latches
     - Inversions
     - At ``scan_out``
   * - 0
     - 0
     - ``core_clk``
     - 1,189
     - 0
     - 1,199
     - inverted
   * - 1 to 3
     - 0
     - ``core_clk``
     - 1,190 each
     - 0
     - 1,190 to 1,194
     - true
   * - 4 to 7
     - 1
     - ``core_clk``
     - 1,190 each
     - 3 in chain 7
     - 1,204 to 1,300
     - true
   * - 8 to 11
     - 2
     - ``core_clk``
     - 1,190 each
     - 1 in chain 11
     - 1,190 to 1,292
     - true
   * - 12, 13
     - 3
     - ``core_clk``
     - 1,190 each
     - 0
     - 1,194 and 1,204
     - true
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
     - 585
     - inverted
