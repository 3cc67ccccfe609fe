R01 first synthesis
===================

The first synthesis of the full design at CHANNELS = 4 ran at commit 0b671a8 with the slow Liberty (ss, 1.60 V, 100 C), the flow's SDC, 8 threads, every RTL register kept in its polarity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 68,532
   * - Registers
     - 17,833
   * - Macros
     - 13
   * - Root clock gates (sdlclkp_4)
     - 10
   * - Area, macros included
     - 4,522,705 um2
   * - Macro area
     - 3,699,000 um2
   * - Standard-cell area
     - 823,705 um2

Synthesis reports a worst slack of -19.4 ns by ideal clocks and fanout-only wires, all of it on unbuffered high-fanout enables (a nor3_1 driving 64 writer FIFO enables), which synthesis leaves to the layout. Its own layout estimate meets 9.41 ns with 0.05 ns to spare.

CHANNELS stays at 4. The requirements accept 2 to 4, and 4 is the value nearest the estimate of about 90,000 cells, since the tree, repair, scan and port buffers still add 10 to 20% to this count.

The register count decided one change. Thirteen core chains of at most 1,200 flip-flops hold 15,600, and the core domain had about 15,670, so 17 chains would be needed against the 16 scan ports. The RTL was reworked to cut core flip-flops (record R02).
