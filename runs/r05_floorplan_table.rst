R05 table macro in the south-west
=================================

R02 left a placement that met timing but overflowed global routing by 42,582 tracks, almost all over the north-west table macro and the band above it. These runs moved the table and judged each idea by an actual global route (met1 to met4, adjustments 0.45, 0.35, 0.10, 0.10) over three placement seeds, since the seed alone moved overflow by up to half. The first ten rows use the netlist of R02 mk (62,804 cells); the last two use the RTL of commit 7884a06 (62,458 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, seeds 1 / 2 / 3
     - Die over 100%
     - WNS (ns)
     - Hold (ns)
   * - b
     - north-west table (R02)
     - 42,582 / 39,459 / 46,287
     - 9.4 to 10.7%
     - +0.13 to +0.42
     - 0.266
   * - s1
     - table flush west, level with buffer row 0
     - 35,832
     - 7.3%
     - +0.376
     - 0.265
   * - s2
     - table mirrored, band under it and its east gap held thin
     - 28,336 / 47,744 / 55,721
     - 5.2 to 12.7%
     - +0.077 or better
     - 0.263
   * - s4
     - north band 33 um (rejected)
     - 32,205
     - 5.3%
     - +0.055
     - 0.265
   * - s6
     - enc and adc pins packed low on the west edge
     - 24.4k / 25.1k / 23.5k
     - 4.5 to 4.8%
     - +0.154 or better
     - 0.213
   * - s8
     - east gap 36 um for a 58.6 um south band (rejected)
     - 26.5k / 28.0k / 32.6k
     - 4.9 to 5.7%
     - +0.063 or better
     - 0.245
   * - n
     - north-west table, current RTL
     - 28.0k / 38.3k / 35.9k
     - 7.4 to 9.7%
     - +0.043 or better
     - 0.264
   * - f
     - south-west table, current RTL (committed, 2735e2c)
     - 22.4k / 25.1k / 21.8k
     - 3.4 to 4.6%
     - +0.244 or better
     - 0.210

The committed run f at seed 1: die 2917.14 x 1952.52 um (5.70 mm2, 1.49:1), utilization 54.9% as the architecture defines it, 910,507 um2 of cells with 17,386 scan flip-flops, setup WNS +0.419 ns, TNS 0, hold +0.210 ns at ss in func.

The table cannot be flush with the south edge as well: it has pins on all four sides, and the port that faced the edge would leave its 32 read-data pins more than 100 um from any row. Mirrored, its register port faces the strip and the interpolator's port faces the south band, which halves the wires across its row.

What still overflows
--------------------

- The table's east gap (45 um, the widest that keeps 55% utilization with a 50 um south band) reaches 280% with about 150 nets, mostly between the writer FIFO and the write stream pins.
- The staging registers of all three slots sit under columns 2 and 3 beside the return pins, so slot 1's write data runs 1 mm west along the 51.7 um south band, and the upper rows' data climbs the gap between columns 2 and 3. The fix lies in the prefetch's structure (staging beside each slot column) or the band height.

Detailed routing was not started, since global routing still overflows.
