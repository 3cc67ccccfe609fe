Positano-AVG integration guide
==============================

Positano-AVG is delivered as one hardened sky130hd block, ``positano_avg``, placed beside the DRAM controller of the detection processor. This guide tells you what the chip around it must provide, how to connect and balance it, and how the test team drives its clock controllers. Ports and registers are defined in the interface specification, and the function in the specification. Figures name the runs record that made them. The tables below come from the build of release 1.6's record run (runs record R42), and the hand-off views from its release run (runs record R43).

Views
-----

``make signoff`` and then ``make handoff`` build every view into ``build/handoff/`` from a clean checkout. The parasitics come from that sign-off run, and ``make handoff`` stops without it, or when the run extracted another layout. The views of release 1.6 were written by ``make handoff`` on the build of the release run (runs record R43), from its layout and the parasitics of its sign-off run, and each was read back by the hand-off check. Each timing view is written with one corner loaded, so the fast view carries the fast corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - What it leaves out
   * - Layout
     - ``positano_avg.gds``
     - Nothing is left out. The kit's cell and SRAM layouts are merged in. The hand-off check reads only its header, and sign-off DRC took the SRAMs as black boxes and did not check density.
   * - Abstract
     - ``positano_avg.lef``
     - Everything inside the block, which is one obstruction on met1 to met4. met5 is left open, and its supply straps stand as the pins ``VDD`` and ``VSS``.
   * - Timing, one file per corner
     - ``positano_avg_<corner>.lib``
     - The model writer drops the on-chip variation derates and every exception with ``-to`` or ``-through``, so the models are tighter than the block's constraints, and the chip must apply its own 5% derate. The SRAMs have a typical view only, which stands in at every corner, so every arc through a macro is an estimate at ss and ff. The driving cell of the inputs is left out, because the chip times its own drivers.
   * - Timing in the test modes, one file per corner
     - ``positano_avg_shift_<corner>.lib``, ``positano_avg_capture_<corner>.lib``
     - As for the functional timing views.
   * - Netlist, without and with supplies
     - ``positano_avg.v``, ``positano_avg.pg.v``
     - Nothing is left out. The SRAMs are instances of the kit's macro.
   * - Parasitics, one file per corner
     - ``positano_avg_<corner>.spef``
     - Nothing within the block. Coupling to the chip's wires over the block is not known to it.
   * - Constraints by mode
     - ``positano_avg_func.sdc``, ``positano_avg_shift.sdc``, ``positano_avg_capture.sdc``
     - Nothing is left out. The port delays count from a reference register beside the mean clock arrival, and the file header gives that arrival at each corner.

The corners are those of the kit's cell libraries: ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

Pins
----

Signals use met2 on the north and south edges and met3 on the west edge. The east edge has no pins. The test pins stand in the east part of the north edge, except ``scan_clk``, which stands on the west edge beside the functional clocks so that its way to the clock controllers is short.

Release 1.6 is pin-compatible with releases 1.5 to 1.2 and replaces them. Every pin stands at release 1.2's place with release 1.2's shape, in the same order, and the outline is the same; the sign-off's frozen check holds both against a start view of release 1.2's routed layout (runs record R42), so the chip's abstract keeps its channels. Release 1.3 moved the buffer macros inside 10 um east, which the chip does not see, and later releases keep that floorplan. Release 1.2's ``evt_*`` and ``axi_*`` pins stand on the north edge at the same x positions and in the same order as in release 1.0; their shapes are 0.14 x 0.49 um on met2, against 0.14 x 0.485 um in release 1.0, and the pins on the south edge and the test pins are 0.14 x 0.485 um. Release 1.1 had the ``evt_*`` and ``axi_*`` pins on the west edge, against the requirements' interfaces, and is not pin-compatible with any other release. Against release 1.0, clk_core, clk_cfg, rst_core_n, rst_cfg_n and scan_clk moved from the west part of the north edge to the middle of the west edge, where the clock trees' insertion delay stays within 4.5 ns (specification, Floorplan), and the pin placer chose the positions of the other pins inside their stretches anew in release 1.2, so take every position from the table below. ``make integration-pins`` writes these tables from the routed DEF, with the build's runs record given as ``INTEGRATION_RUN``.

.. generated pins table begins

.. Written by scripts/integration_tables.py pins from build/flow/finish/final.def; edit the script, not this table.

The tables below are generated by ``scripts/integration_tables.py`` from the routed DEF of runs record R42. Positions are pin centres in um from the lower-left corner of the die, which is 2,987.46 x 1,993.32 um.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 10 36

   * - Edge
     - Pins
     - Count
     - Layer
     - Position along the edge (um)
   * - West
     - ``enc_index``
     - 1
     - met3
     - 559.30
   * - West
     - ``enc_time[31:0]``
     - 32
     - met3
     - 560.66 to 643.62
   * - West
     - ``enc_valid``
     - 1
     - met3
     - 587.86
   * - West
     - ``adc_data[63:0]``
     - 64
     - met3
     - 829.94 to 956.42
   * - West
     - ``rst_smp_n``
     - 1
     - met3
     - 881.62
   * - West
     - ``clk_smp``
     - 1
     - met3
     - 882.98
   * - West
     - ``adc_valid``
     - 1
     - met3
     - 884.34
   * - West
     - ``scan_clk``
     - 1
     - met3
     - 995.86
   * - West
     - ``rst_core_n``
     - 1
     - met3
     - 1,072.02
   * - West
     - ``rst_cfg_n``
     - 1
     - met3
     - 1,073.38
   * - West
     - ``clk_core``
     - 1
     - met3
     - 1,074.74
   * - West
     - ``clk_cfg``
     - 1
     - met3
     - 1,076.10
   * - South
     - ``dram_wr_dat_data[63:0]``
     - 64
     - met2
     - 747.27 to 989.23
   * - South
     - ``dram_wr_dat_ready``
     - 1
     - met2
     - 796.95
   * - South
     - ``dram_wr_dat_valid``
     - 1
     - met2
     - 797.87
   * - South
     - ``dram_wr_req_addr[31:0]``
     - 32
     - met2
     - 798.79 to 1,134.59
   * - South
     - ``dram_wr_req_ready``
     - 1
     - met2
     - 820.87
   * - South
     - ``dram_wr_req_valid``
     - 1
     - met2
     - 821.79
   * - South
     - ``dram_rd_req_addr[31:0]``
     - 32
     - met2
     - 1,195.31 to 1,709.59
   * - South
     - ``dram_rd_ret_ready``
     - 1
     - met2
     - 1,219.23
   * - South
     - ``dram_rd_ret_valid``
     - 1
     - met2
     - 1,220.15
   * - South
     - ``dram_rd_req_ready``
     - 1
     - met2
     - 1,222.91
   * - South
     - ``dram_rd_req_valid``
     - 1
     - met2
     - 1,281.79
   * - South
     - ``dram_rd_ret_data[255:0]``
     - 256
     - met2
     - 1,442.79 to 2,927.67
   * - North
     - ``axi_awaddr[11:0]``
     - 12
     - met2
     - 30.59 to 413.31
   * - North
     - ``evt_data[63:0]``
     - 64
     - met2
     - 47.15 to 391.23
   * - North
     - ``axi_wdata[31:0]``
     - 32
     - met2
     - 275.31 to 428.95
   * - North
     - ``axi_rdata[31:0]``
     - 32
     - met2
     - 291.87 to 378.35
   * - North
     - ``axi_araddr[11:0]``
     - 12
     - met2
     - 376.51 to 716.91
   * - North
     - ``axi_wstrb[3:0]``
     - 4
     - met2
     - 380.19 to 429.87
   * - North
     - ``axi_rresp[1:0]``
     - 2
     - met2
     - 381.11 to 386.63
   * - North
     - ``evt_ready``
     - 1
     - met2
     - 388.47
   * - North
     - ``axi_arvalid``
     - 1
     - met2
     - 397.67
   * - North
     - ``axi_awvalid``
     - 1
     - met2
     - 398.59
   * - North
     - ``axi_wvalid``
     - 1
     - met2
     - 400.43
   * - North
     - ``axi_bresp[1:0]``
     - 2
     - met2
     - 401.35 to 406.87
   * - North
     - ``axi_bready``
     - 1
     - met2
     - 402.27
   * - North
     - ``axi_rready``
     - 1
     - met2
     - 403.19
   * - North
     - ``axi_bvalid``
     - 1
     - met2
     - 404.11
   * - North
     - ``axi_rvalid``
     - 1
     - met2
     - 407.79
   * - North
     - ``axi_arready``
     - 1
     - met2
     - 412.39
   * - North
     - ``evt_valid``
     - 1
     - met2
     - 414.23
   * - North
     - ``axi_awready``
     - 1
     - met2
     - 416.99
   * - North
     - ``axi_wready``
     - 1
     - met2
     - 417.91
   * - North
     - ``test_mode``
     - 1
     - met2
     - 2,270.79
   * - North
     - ``scan_out[15:0]``
     - 16
     - met2
     - 2,271.71 to 2,296.55
   * - North
     - ``scan_en``
     - 1
     - met2
     - 2,278.15
   * - North
     - ``scan_in[15:0]``
     - 16
     - met2
     - 2,279.07 to 2,926.75

The clock, reset and test pins stand as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - x (um)
     - y (um)
     - Size (um)
   * - ``clk_core``
     - West
     - met3
     - 0.40
     - 1,074.74
     - 0.80 x 0.30
   * - ``clk_smp``
     - West
     - met3
     - 0.40
     - 882.98
     - 0.80 x 0.30
   * - ``clk_cfg``
     - West
     - met3
     - 0.40
     - 1,076.10
     - 0.80 x 0.30
   * - ``scan_clk``
     - West
     - met3
     - 0.40
     - 995.86
     - 0.80 x 0.30
   * - ``rst_core_n``
     - West
     - met3
     - 0.40
     - 1,072.02
     - 0.80 x 0.30
   * - ``rst_smp_n``
     - West
     - met3
     - 0.40
     - 881.62
     - 0.80 x 0.30
   * - ``rst_cfg_n``
     - West
     - met3
     - 0.40
     - 1,073.38
     - 0.80 x 0.30
   * - ``test_mode``
     - North
     - met2
     - 2,270.79
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_en``
     - North
     - met2
     - 2,278.15
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[0]``
     - North
     - met2
     - 2,926.75
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[1]``
     - North
     - met2
     - 2,908.35
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[2]``
     - North
     - met2
     - 2,289.19
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[3]``
     - North
     - met2
     - 2,287.35
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[4]``
     - North
     - met2
     - 2,285.51
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[5]``
     - North
     - met2
     - 2,283.67
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[6]``
     - North
     - met2
     - 2,282.75
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[7]``
     - North
     - met2
     - 2,290.11
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[8]``
     - North
     - met2
     - 2,279.07
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[9]``
     - North
     - met2
     - 2,280.91
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[10]``
     - North
     - met2
     - 2,925.83
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[11]``
     - North
     - met2
     - 2,924.91
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[12]``
     - North
     - met2
     - 2,923.99
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[13]``
     - North
     - met2
     - 2,923.07
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[14]``
     - North
     - met2
     - 2,910.19
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_in[15]``
     - North
     - met2
     - 2,909.27
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[0]``
     - North
     - met2
     - 2,271.71
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[1]``
     - North
     - met2
     - 2,279.99
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[2]``
     - North
     - met2
     - 2,281.83
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[3]``
     - North
     - met2
     - 2,284.59
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[4]``
     - North
     - met2
     - 2,286.43
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[5]``
     - North
     - met2
     - 2,288.27
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[6]``
     - North
     - met2
     - 2,291.03
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[7]``
     - North
     - met2
     - 2,292.87
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[8]``
     - North
     - met2
     - 2,295.63
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[9]``
     - North
     - met2
     - 2,296.55
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[10]``
     - North
     - met2
     - 2,272.63
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[11]``
     - North
     - met2
     - 2,273.55
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[12]``
     - North
     - met2
     - 2,274.47
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[13]``
     - North
     - met2
     - 2,275.39
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[14]``
     - North
     - met2
     - 2,276.31
     - 1,993.08
     - 0.14 x 0.48
   * - ``scan_out[15]``
     - North
     - met2
     - 2,277.23
     - 1,993.08
     - 0.14 x 0.48

The supply pins are the horizontal straps of the grid.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Strap width (um)
     - Strap bottom edges, y (um)
     - Strap extent, x (um)
   * - ``VDD``
     - met5
     - 72
     - 1.60
     - 31.84 to 1,963.04
     - 5.06 to 2,967.46
   * - ``VSS``
     - met5
     - 73
     - 1.60
     - 18.24 to 1,976.64
     - 5.06 to 2,967.46

.. generated pins table ends

Clocks
------

``clk_core`` comes from the chip PLL at 106.25 MHz and ``clk_cfg`` from the same PLL at exactly half that rate, with rising edges aligned at the block's pins. ``clk_smp`` comes from the ADC receiver and is asynchronous to both. ``scan_clk`` comes from a test pin. Each fast clock passes its clock controller beside its pin and then its tree, and the specification holds the insertion delay to at most 4.5 ns from the pin, controllers included. Balance the neighbours' clocks to the mean arrivals below. The controllers' own registers are clocked before the controller's mux and talk to no port, so leave their rows out of the balancing.

The arrivals are timed without on-chip variation derates, so you can apply the chip's own. ``make clock-report`` reads the same extraction and takes the midpoint of the derated arrivals, which equals the arrival without derates, so its insertion delay is the latest arrival of this table (4.375 ns for clk_core at ss on the R42 build). The macros' clock pins are among the sinks, and their load comes from the SRAMs' typical view at every corner, so the figures at those pins are estimates. ``make clock-insertion``, with the build's runs record given as ``INTEGRATION_RUN``, runs ``scripts/clock_insertion.tcl`` once per mode and corner and writes the table.

.. generated clocks table begins

.. Written by scripts/integration_tables.py clocks from build/integration/clock_insertion.tsv; edit the script, not this table.

The table below is generated by ``scripts/integration_tables.py`` from ``make clock-insertion`` on the routed layout of runs record R42, with that run's extracted parasitics of each corner. Each cell gives the earliest, mean and latest arrival in ns of the rising clock edge at the clock pins of the registers and macros, counted from the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 21 19 19 19

   * - Pin
     - Mode
     - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core``
     - func
     - 15,504 in the tree
     - 3.86 / 4.06 / 4.38
     - 2.10 / 2.23 / 2.44
     - 1.39 / 1.49 / 1.63
   * - ``clk_core``
     - func
     - 7 controller registers
     - 0.28 / 0.28 / 0.28
     - 0.15 / 0.15 / 0.15
     - 0.11 / 0.11 / 0.11
   * - ``clk_core``
     - shift
     - 7 controller registers
     - 0.28 / 0.28 / 0.28
     - 0.15 / 0.15 / 0.15
     - 0.11 / 0.11 / 0.11
   * - ``clk_core``
     - capture
     - 15,504 in the tree
     - 3.86 / 4.06 / 4.38
     - 2.10 / 2.23 / 2.44
     - 1.39 / 1.49 / 1.63
   * - ``clk_core``
     - capture
     - 7 controller registers
     - 0.28 / 0.28 / 0.28
     - 0.15 / 0.15 / 0.15
     - 0.11 / 0.11 / 0.11
   * - ``clk_smp``
     - func
     - 1,526 in the tree
     - 3.11 / 3.28 / 3.38
     - 1.65 / 1.75 / 1.80
     - 1.09 / 1.16 / 1.20
   * - ``clk_smp``
     - func
     - 8 controller registers
     - 0.33 / 0.33 / 0.33
     - 0.18 / 0.18 / 0.18
     - 0.12 / 0.12 / 0.12
   * - ``clk_smp``
     - shift
     - 8 controller registers
     - 0.33 / 0.33 / 0.33
     - 0.18 / 0.18 / 0.18
     - 0.12 / 0.12 / 0.12
   * - ``clk_smp``
     - capture
     - 1,526 in the tree
     - 3.11 / 3.28 / 3.38
     - 1.65 / 1.75 / 1.80
     - 1.09 / 1.16 / 1.20
   * - ``clk_smp``
     - capture
     - 8 controller registers
     - 0.33 / 0.33 / 0.33
     - 0.18 / 0.18 / 0.18
     - 0.12 / 0.12 / 0.12
   * - ``clk_cfg``
     - func
     - 6,325 in the tree
     - 3.90 / 4.01 / 4.15
     - 2.16 / 2.23 / 2.31
     - 1.44 / 1.50 / 1.56
   * - ``scan_clk``
     - shift
     - 23,355 in the tree
     - 2.87 / 3.80 / 4.18
     - 1.56 / 2.12 / 2.37
     - 1.04 / 1.43 / 1.59
   * - ``scan_clk``
     - capture
     - 6,325 in the tree
     - 3.71 / 3.82 / 3.96
     - 2.07 / 2.14 / 2.22
     - 1.38 / 1.44 / 1.50

.. generated clocks table ends

Spare cells
-----------

The block carries 101 groups of spare cells for metal-only changes, 1,616 cells in all, 1.71% of its 94,270 cells of the function, that is without spares, taps, fill, decap and diodes (runs record R42). Every group holds two inv_2, two nand2_2, two nor2_2, an a21oi_2, an o21ai_2, an a22o_2, a mux2_2, an xnor2_2, a buf_4, two dfxtp_1 and a dfrtp_1, and a conb_1 that ties all their inputs low (specification, Floorplan). Every cell of the function stands within 150 um of a group's centre, 148.9 um at the farthest on the routed layout. The groups are named ``spare_g000`` to ``spare_g100``, from the south-west, their cells ``spare_gNNN_<kind>_<k>``, their tie cells ``spare_gNNN_tie`` and their tie nets ``spare_gNNN_lo``, so you find them by name in the netlist, the DEF and the GDS.

.. image:: ../runs/spare_map.png
   :alt: Die outline with the 13 macros and a square at the centre of each of the 101 spare groups, spread over the west strip, the south band, the channels between the buffer rows and the north band

The picture marks each group's centre (``make spare-map`` on the routed DEF of runs record R42). To use a spare gate in a metal-only change, take its inputs off the group's tie net, wire them and its output, and leave the tie cell in place for the group's other cells. The spare flip-flops' clocks are tied low, so a change that uses one must also connect its clock pin to a leaf buffer of its domain's tree nearby; the leaf buffers stand among the registers, and ``make clock-report`` then tells the new arrival. The sign-off's checks take the spares as they are, and ``make spare-cells`` fails on a spare input left untied or a spare output that drives a net, so run it again on the changed layout and expect those failures only where you used a spare.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, which also feed the SRAMs' ``vccd1`` and ``vssd1`` inside it. Their pins are the met5 straps in the pin table above. Connect every strap at both of its ends, on the west and the east side of the block. The sign-off's static IR analysis fed the grid at exactly these points, and the block's drop holds only with them. Signals use met1 to met4 only, so the chip may route over the block on met5 between the straps. These are 1.6 um wide with 12 um between a VDD and a VSS strap, and 4.8 um wide with 8.8 um between them across each SRAM.

The static drop was measured in the record run of release 1.6 (runs record R42) at tt with the workload's activity. The SRAMs are counted with their typical view and the 6 mW per macro that the specification assumes on top of it, so the drop and the power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Worst static drop in the block (R42)
     - 8.71 mV, 0.48%
     - 8.95 mV, 0.50%
   * - Share of the chip's budget of 3% per rail
     - 16%
     - 17%
   * - Left for the chip's grid up to the strap ends
     - 2.52%
     - 2.50%

The block draws 258.1 mW at tt in that run, 142.7 mW of it in the 13 macros, which is also an estimate (257.4 mW in release 1.5, runs record R39, 253.4 mW in release 1.4, R38, 255.0 mW in release 1.3, R33, 256.2 mW in release 1.2, R30, 251.7 mW in release 1.1, R28, and 306.4 mW in release 1.0, R23).

That figure is the average over the testbench's whole workload, which includes the table load, the spin-up, the spin-down and 12,000 idle cycles besides the sustained window (runs record R24). A full-load figure comes from the sustained window alone. There the standard cells draw 163.77 mW (the idle-power check on the build of R42), against 115.4 mW over the whole workload.

The drops of the chip's grid and of the block add, so the chip must keep its own drop at the strap ends within the share that is left. Every wire and via of the block's grid stays within the technology LEF's DC current limits with these feeds (runs record R42, worst 0.556 of the limit).

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer inside the block. Hold each reset low for at least its minimum length, which covers its own synchronizer and the other domains' reset-event synchronizers (specification, section Resets). No port of a domain accepts or offers a transfer while its reset is low, or for three cycles of its clock after the reset pin rises. At power-on, assert all three resets together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In ns
   * - ``rst_core_n``
     - 32 clk_core cycles
     - 301.2
   * - ``rst_smp_n``
     - 32 clk_smp cycles
     - 320.0
   * - ``rst_cfg_n``
     - 16 clk_cfg cycles
     - 301.2

In test mode each reset pin reaches its flip-flops directly, without the synchronizer, so a reset pin that goes low clears its domain at once. Hold all three high during shift and capture.

DRAM controller
---------------

The DRAM controller's port logic for this block must do three things (interface specification, section DRAM ports):

- be reset by ``rst_core_n`` together with the block, discard on that reset every accepted read whose beats have not been taken and every partial write burst, and raise no return valid or ready until ``rst_core_n`` has been high for one ``clk_core`` cycle;
- return read data in request order, two beats per request with the lower 32 bytes first, and return the written data for every read accepted after the last beat of that write was accepted;
- hold ``dram_wr_req_ready`` and ``dram_wr_dat_ready`` high while the block writes at the sustained rate, because the write stream then carries a beat in every cycle.

Where requests meet, the outcome is fixed as follows (interface specification, sections DRAM ports and Collisions and ordering).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read of a group whose write burst has not been accepted
     - Never issued. The block requests a group only after the last beat of the burst that holds it has been accepted.
   * - A read accepted after the last beat of a write to the same group
     - The controller must return the written data.
   * - A write request offered before, during or after earlier bursts' data
     - Allowed. The beats follow the order of the requests, and a burst's beats are offered only after its request has been accepted.
   * - Write readys low for long enough to fill the block's 32-beat FIFO
     - Each later burst that finds fewer than 16 free entries is dropped whole, with no request and no beat. ``WR_DROP_COUNT`` counts it and its revolution is never used as a prior.
   * - A return beat for a group that the current bin has reached or passed
     - The block takes the beat and discards it, and that group contributes zero. Returns later than about 900 core cycles at full rate end this way, and the affected bins are flagged in the event record.
   * - ``dram_rd_ret_ready`` low
     - Only while the staging register of the slot that the next beat belongs to is full, for at most two cycles.
   * - ``rst_core_n`` with reads outstanding or a burst half sent
     - The controller discards both, as required above. Without this, later returns would be filed under the wrong groups, because they carry no tag.

Encoder and ADC receiver
------------------------

The ADC receiver must stamp encoder edges on the same count of valid samples that the block keeps, and must reset that count together with ``rst_smp_n``. An edge must reach ``enc_*`` no later than 4 sample periods after the sample with the index of its integer time.

Clock controller programming notes
----------------------------------

Each fast clock has an on-chip clock controller, ``u_occ_core`` for ``clk_core`` and ``u_occ_smp`` for ``clk_smp``. In shift both pass ``scan_clk``, so every domain shifts on it. In capture ``u_occ_core`` gives exactly two ``clk_core`` pulses (launch and capture), then ``u_occ_smp`` gives exactly two ``clk_smp`` pulses, and then the tester gives the cfg domain its capture pulse on ``scan_clk``. The PLL and the ADC receiver clock must run through the whole test.

The controllers' muxes are plain muxes that switch on ``scan_en``, so both of their inputs must be low while the select changes. You ensure this by holding ``scan_clk`` low around every edge of ``scan_en``, while the controllers keep their own gates closed. The sequence is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What the tester does
   * - Enter test
     - Set ``test_mode`` to 1 and keep it there for the whole test. Hold the three resets high.
   * - Shift
     - Hold ``scan_en`` at 1 and clock ``scan_clk`` at up to 25 MHz for 1,152 cycles, the length of the longest chain (46.08 us at 25 MHz).
   * - End of shift
     - Stop ``scan_clk`` low. Wait at least 100 ns, then lower ``scan_en``.
   * - At-speed pulses
     - Keep ``scan_clk`` low for at least 400 ns after ``scan_en`` falls. The controllers give their pulses in that time without any action of yours.
   * - cfg capture
     - Give one ``scan_clk`` pulse.
   * - Back to shift
     - With ``scan_clk`` low, wait at least 100 ns, raise ``scan_en``, wait at least 100 ns, and shift again.

Each wait in clock cycles:

.. list-table::
   :header-rows: 1

   * - Wait
     - ns
     - scan_clk periods
     - clk_core periods
     - clk_smp periods
   * - Around each edge of ``scan_en``, with ``scan_clk`` low
     - 100
     - 2.5
     - 10.6
     - 10
   * - From ``scan_en`` falling to the cfg capture pulse
     - 400
     - 10
     - 42.5
     - 40

The 400 ns cover both controllers with a margin of about three times. ``u_occ_core`` synchronizes ``scan_en`` over three ``clk_core`` cycles, opens its gate on the next and gives its two pulses on the two after that, at most 7 cycles (66 ns) after ``scan_en`` falls. ``u_occ_smp`` learns through a two-stage synchronizer that ``u_occ_core`` is done, and gives its two pulses at most 6 ``clk_smp`` cycles (60 ns) later. A controller gives no further pulse until ``scan_en`` has risen and fallen again.

The 16 chains come from the scan stitch, each inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops per chain
   * - 0
     - clk_cfg
     - 885
   * - 1 to 12
     - clk_core
     - 1,152
   * - 13
     - clk_core
     - 1,151
   * - 14, 15
     - clk_smp
     - 763

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and inverts nothing, so a bit shifted in appears unchanged at ``scan_out[i]`` after as many rising edges of ``scan_clk`` as the chain has flip-flops. ``make scan-shift`` checks this on the routed netlist for all 17,386 flip-flops. After a capture, ``scan_out[i]`` shows the captured value of the chain's last flip-flop before the first shift edge, and the next one after each rising edge. The scan ports have a quarter of the scan_clk period outside the block, counted like every port budget from the mean clock arrival at the block's registers (interface specification, section Ports). Drive ``scan_in`` within 10 ns after a rising edge and sample ``scan_out`` in the last 10 ns before the next one. The shorter chains are unloaded completely after their own length, and the bits that follow are the start of the new load, so mask them. The capture registers at the macros' read ports are on the chains, and what they capture depends on the macro contents, which shifting does not set. The capture simulation therefore writes the macros first (runs record R14).
