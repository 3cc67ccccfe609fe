Positano-AVG interface
======================

This page defines what you see at the ports and registers of ``positano_avg``. It is written so that a testbench can be built from it without the RTL. Functions and number formats are in the specification, and the words used here (bin, run, revolution, slot, group) are defined there.

Ports
-----

Every functional input is registered at the pin and every functional output comes straight from a register. Input and output delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 106.25 MHz (9.4117 ns)
   * - ``clk_smp``
     - in
     - 1
     -
     - Sample clock from the ADC receiver, 100 MHz, asynchronous to every other clock
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register clock, 53.125 MHz (18.8234 ns), rising edges aligned with ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 25 MHz (40 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - Sample domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk_smp
     - One sample of every channel
   * - ``adc_data``
     - in
     - 64
     - clk_smp
     - Channel c at bits 16c+15:16c, unsigned
   * - ``enc_valid``
     - in
     - 1
     - clk_core
     - One encoder line edge
   * - ``enc_index``
     - in
     - 1
     - clk_core
     - The edge is the index edge (line 0); read only with ``enc_valid``
   * - ``enc_time``
     - in
     - 32
     - clk_core
     - Edge time in sample periods, unsigned, 8 fraction bits
   * - ``dram_rd_req_valid``
     - out
     - 1
     - clk_core
     - Read request
   * - ``dram_rd_req_ready``
     - in
     - 1
     - clk_core
     - Controller accepts the read request
   * - ``dram_rd_req_addr``
     - out
     - 32
     - clk_core
     - Byte address of a 64-byte read, bits 5:0 zero
   * - ``dram_rd_ret_valid``
     - in
     - 1
     - clk_core
     - One 256-bit return beat
   * - ``dram_rd_ret_ready``
     - out
     - 1
     - clk_core
     - Block accepts the beat
   * - ``dram_rd_ret_data``
     - in
     - 256
     - clk_core
     - Four bins, bin j at bits 64j+63:64j
   * - ``dram_wr_req_valid``
     - out
     - 1
     - clk_core
     - Write burst request
   * - ``dram_wr_req_ready``
     - in
     - 1
     - clk_core
     - Controller accepts the request
   * - ``dram_wr_req_addr``
     - out
     - 32
     - clk_core
     - Byte address of a 128-byte burst, bits 6:0 zero
   * - ``dram_wr_dat_valid``
     - out
     - 1
     - clk_core
     - One 64-bit write beat
   * - ``dram_wr_dat_ready``
     - in
     - 1
     - clk_core
     - Controller accepts the beat
   * - ``dram_wr_dat_data``
     - out
     - 64
     - clk_core
     - One bin, channel c at bits 16c+15:16c
   * - ``evt_valid``
     - out
     - 1
     - clk_core
     - Event record present
   * - ``evt_ready``
     - in
     - 1
     - clk_core
     - Host takes the record
   * - ``evt_data``
     - out
     - 64
     - clk_core
     - Event record
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - clk_cfg
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - clk_cfg
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - clk_cfg
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - clk_cfg
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - clk_cfg
     - AXI4-Lite read data
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, held for the whole test
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, tied low in the RTL and connected when the chains are inserted

Pin edges
---------

Each port has one pin, on the edge of the die that faces the unit it connects to. The clocks and resets of the core and register domains enter on the west edge, because from the north edge the clock trees' insertion delay exceeded 4.5 ns (specification, Floorplan). The part of an edge is given in shares of its length, counted from its west end on the north and south edges and from its south end on the west edge. No pin stands on the east edge, which faces no other unit of the chip. ``make pin-edges`` checks a placed or routed layout against this table.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Ports
     - Edge
     - Part of the edge
   * - ``adc_*``, ``clk_smp``, ``rst_smp_n``
     - west
     - 0.00 to 1.00
   * - ``enc_*``
     - west
     - 0.00 to 1.00
   * - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``scan_clk``
     - west
     - 0.00 to 1.00
   * - ``dram_*``
     - south
     - 0.00 to 1.00
   * - ``evt_*``, ``axi_*``
     - north
     - 0.00 to 0.50
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``test_mode``
     - north
     - 0.50 to 1.00

Handshakes
----------

Every valid/ready port transfers a word on a rising edge of its clock at which both are high. A valid that is high stays high, with its data unchanged, until the transfer. A ready may rise and fall freely. The valid and ready outputs of the block are 0 while the logic behind them is in reset or clock-gated, so no port accepts or offers a transfer then.

Out of reset, the AXI response outputs change only together with a handshake output. ``axi_rdata`` and ``axi_rresp`` change only at an edge after which ``axi_arready`` or ``axi_rvalid`` is high, and ``axi_bresp`` only at an edge after which ``axi_awready`` or ``axi_bvalid`` is high. Between accesses they keep the last response.

DRAM ports
----------

Regions
~~~~~~~

DRAM holds four revolution regions in a ring, each 4 MiB, from ``DRAM_BASE``. A bin is 8 bytes, so bin b of revolution r lies at::

    address = DRAM_BASE + (r mod 4) * 0x40_0000 + 8 * b

A read request fetches one group of 8 bins (64 bytes) in two return beats, the lower four bins first. A write burst carries 16 bins (128 bytes) in 16 beats, in rising bin order.

Writes
~~~~~~

The request of a burst is offered as soon as the first bin of that burst is in the writer FIFO, and may be accepted before, during or after earlier bursts' data. A beat of burst k is offered only after request k has been accepted, and beats follow the requests' order. At the sustained rate the write stream carries a beat in every cycle, so the controller must hold ``dram_wr_req_ready`` and ``dram_wr_dat_ready`` high then. If the 32-beat FIFO has less than 16 free entries when a burst's first bin arrives, the whole burst of 16 bins is dropped: no request and no beat is sent for it, ``WR_DROP_COUNT`` counts it, and its revolution is damaged.

Reads
~~~~~

Returns come back in request order, two beats per request, and carry no tag. The block holds ``dram_rd_ret_ready`` high except while the staging register of the slot that the next beat belongs to is full, which lasts at most two cycles. The controller must return the written data for any read accepted after the last beat of that write has been accepted (read after write). The block never requests a group before the last beat of the burst holding it has been accepted.

Reset
~~~~~

The controller's port logic for this block must be reset by ``rst_core_n`` as well. On that reset it discards accepted reads whose beats have not been taken and partial write bursts, and it raises neither a return valid nor a ready until ``rst_core_n`` has been high for one ``clk_core`` cycle. Without this, returns after a core reset would be filed under the wrong groups, because they carry no tag.

Event stream
------------

One record is offered for each bin in which at least one channel exceeds its threshold. Records come in bin order from a 32-entry FIFO. When the FIFO is full, the new record is dropped and ``EVT_DROP_COUNT`` counts it. A record is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 18:0
     - ``bin``
     - Angle index of the bin in its revolution
   * - 30:19
     - ``rev``
     - Revolution number in the run, modulo 4,096
   * - 34:31
     - ``hit``
     - Channel c exceeded its threshold (bit 31+c)
   * - 37:35
     - ``missing``
     - Slot d contributed zero (bit 34+d, d = 1 to 3)
   * - 38
     - ``filler``
     - The current bin had no valid samples (a sample gap) and its values are zero
   * - 39
     - ``damaged``
     - The current revolution is damaged
   * - 59:40
     - ``sum``
     - Weighted sum of the lowest-numbered channel in ``hit``
   * - 63:60
     - ``grid``
     - G of the revolution

Register map
------------

Registers are 32 bits wide at 4-byte addresses on ``clk_cfg``. Address bits 1:0 are ignored. Bits that are not listed read 0 and ignore writes. A write obeys ``axi_wstrb`` byte by byte. An address outside the map reads 0, ignores writes and answers SLVERR. Every other access answers OKAY unless its row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5041_0104
     - 31:16 0x5041, 15:8 version 1, 7:0 CHANNELS
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``: arm the averager; a run starts at the next usable index edge. Clearing it ends the run at once.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 ``running``, 1 ``armed`` (``CTRL.enable`` is 1 and no run is in progress), 2 ``idle`` (clocks gated), 3 ``drain`` (idle requested, waiting for the units), 7:4 G in use, 19:8 revolution number of the run
   * - 0x00C
     - ``GRID``
     - RW
     - 3
     - 3:0 G, 0 to 8; a write above 8 stores 8. Takes effect at the next index edge.
   * - 0x010
     - ``IDLE_TIMEOUT``
     - RW
     - 0x0F_4240
     - 23:0 core cycles without an encoder edge before idle is entered; 0 disables idle
   * - 0x014
     - ``CORR_SHIFT``
     - RW
     - 0
     - 2:0 left shift applied to every line correction
   * - 0x018
     - ``DRAM_BASE``
     - RW
     - 0
     - 31:24 base address bits 31:24; bits 23:0 of the base are zero. Copied at each run start. A write takes effect at the next run.
   * - 0x01C
     - ``BASE_SHIFT``
     - RW
     - 8
     - 3:0 k, the baseline time constant (2^k bins). Takes effect at the next index edge.
   * - 0x020 + 4c
     - ``THRESH[c]``
     - RW
     - 0xF_FFFF
     - 19:0 event threshold above the baseline for channel c. Takes effect at the next index edge.
   * - 0x030
     - ``COUNT_CLEAR``
     - WO
     -
     - Any write, whatever its strobes, clears every counter below
   * - 0x034
     - ``STICKY``
     - RW1C
     - 0
     - 0 sample overflow, 1 write burst dropped, 2 event dropped, 3 table write refused, 4 index error, 5 sample gap
   * - 0x040 + 16c + 4d
     - ``WEIGHT[c][d]``
     - RW
     - 0x1000
     - 15:0 weight of revolution r-d for channel c, unsigned, 14 fraction bits. Takes effect at the next index edge.
   * - 0x080
     - ``SMP_OVERFLOW_COUNT``
     - RO
     - 0
     - Samples missing between consecutive samples in the resampler's window while a run is in progress, including those lost while the FIFO was gated in idle where the window still holds a sample from before them
   * - 0x084
     - ``WR_DROP_COUNT``
     - RO
     - 0
     - Write bursts dropped
   * - 0x088
     - ``MISSING_COUNT``
     - RO
     - 0
     - Prior contributions set to zero (one per slot and bin)
   * - 0x08C
     - ``EVT_DROP_COUNT``
     - RO
     - 0
     - Event records dropped
   * - 0x090
     - ``INDEX_ERROR_COUNT``
     - RO
     - 0
     - Index edges that did not follow line 2,047
   * - 0x094
     - ``GAP_COUNT``
     - RO
     - 0
     - Filler bins
   * - 0x098
     - ``BIN_COUNT``
     - RO
     - 0
     - Bins that reached the event decision
   * - 0x800 to 0xFFC
     - ``LINE_TABLE[i]``
     - RW
     - unknown
     - Word i holds the corrections of lines 4i to 4i+3, line 4i+j in bits 8j+7:8j, signed

Counters are 32 bits and stop at 0xFFFF_FFFF. They count in the core domain and are cleared by ``rst_core_n`` and by ``COUNT_CLEAR``.

Collisions and ordering
-----------------------

The outcome is fixed wherever two requests meet on one register, address or resource:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write and read that are both pending, to the same register or not
     - The slave chooses at the ``clk_cfg`` edge at which it is free: a write whose AW and W are both valid at that edge is performed first, and a read then returns the value after it. Otherwise the read is performed first, and a write that completes before its AR handshake follows it.
   * - AXI write address and write data in different cycles
     - The slave waits for both. It serves one access at a time, read or write, and offers ``axi_awready`` and ``axi_wready`` together.
   * - AXI read behind a write
     - A read waits while a write or its response is pending, so a master must not hold ``axi_bready`` low while it waits for read data. A write waits in the same way behind a read and its response.
   * - Write to ``LINE_TABLE`` while ``CTRL.enable`` is 1 or ``STATUS.running`` is 1
     - Refused: the table is unchanged, the response is SLVERR and ``STICKY`` bit 3 is set.
   * - ``LINE_TABLE`` access that a core reset (``rst_core_n``) meets: one that ``rst_core_n`` falls before its response, or that the slave accepts while ``rst_core_n`` is low or within 5 ``clk_cfg`` cycles after it rises
     - The response may be OKAY or SLVERR. A read that answers OKAY returns the table's word, and a write that answers OKAY is in the table. A write that answers SLVERR may leave the old word or the new one.
   * - Read of ``LINE_TABLE`` while running
     - Allowed. It uses the table's own port 0, so the interpolator's reads on port 1 are unchanged.
   * - Write of ``GRID``, ``WEIGHT``, ``THRESH`` or ``BASE_SHIFT`` during a revolution
     - The register reads back the new value at once. The averager uses it from the next index edge, and every bin of a revolution uses one set. A write within 16 core cycles after an index edge reaches ``enc_*`` may take effect at that edge or the next.
   * - Write of ``DRAM_BASE`` during a run
     - The register reads back the new value at once. The run keeps the base that it started with, for its writes and reads, and the next run uses the new one. A write within 16 core cycles after the index edge that starts a run reaches ``enc_*`` may take effect at that run or the next.
   * - An index edge at which G changes
     - Treated as a new run start: valid tags are cleared, outstanding returns are discarded, and the revolution number restarts at 0, so the next three revolutions have missing priors.
   * - ``COUNT_CLEAR`` in the same cycle as a counter increment
     - The counter is 0 afterwards.
   * - ``STICKY`` write of 1 in the same cycle as a new event on that bit
     - The bit stays set.
   * - DRAM read of a group whose write burst has not been accepted
     - Never issued: the prefetch waits for the burst's last beat to be accepted.
   * - A return beat for a group that the current bin has reached or passed
     - Discarded: the group is not written and its tag stays clear.
   * - Buffer address read and written in one cycle
     - Cannot occur: a group is written only while it is at least 16 bins ahead of the next bin.
