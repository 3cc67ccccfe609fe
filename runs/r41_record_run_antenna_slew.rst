R41 record run of the settings copy rows
========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 7653d44, the layout of runs record R40 at placement seed 1, gave::

    SIGNOFF FAIL positano_avg (not signed off): 28 passed; failed: antenna, clocks, faults

Every own check passed on its build. The three failures had separate causes.

Antenna
-------

The sign-off's antenna check flagged one net, ``net511``, a wire with 377 um of met4 into the line table macro's input ``u_corr_table.u_table.u_macro/din0[21]``, at a ratio of 10,620 against 400. The router's own check had passed it at 2,491 against 3,377, because it sums the gate area of every pin on the wire, where the sign-off's checker takes the macro pin's 0.06 um2 gate alone and credits the pin no diffusion.

The ECO now writes a DEF after its last routing change and runs the open antenna checker (``scripts/antenna_pins.tcl``) on the nets into macro inputs. It puts a buf_2 beside each failing pin, 3 um outside the macro's halo on the pin's nearest side, routes the changed nets again and checks once more. A pin still failing after two rounds fails the stage. On R41's routed DEF the script flags exactly ``net511``, so it is seen to fail on a bad input.

Clock slew
----------

The clocks check failed the slew limit at the typical corner in all three modes::

    slew/func/tt   150.01 ps   limit 150   u_smp_fifo.entry[612] CLK

The leaf is ``ctree_25_net23024``: one clkbuf_16 behind a copy of entry 6's clock gate drives 24 of the sample FIFO's registers over a box of 145 x 60 um and 361 um of routed wire. 61 register clock pins came over 140 ps at tt, every one a sample FIFO entry. On the nominal extraction, as the ECO now reads the typical corner, 228 pins on 11 leaves came over 139.5 ps (7% under the limit), again all in the sample FIFO, with the same pin worst at 156.1 ps.

Three repairs were tried on the routed database of R41's layout before the one kept:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - A copy of the leaf driver beside the half of the loads farthest from it, on every leaf over 139.5 ps on the slow rules (27 leaves)
     - The rows around those leaves have no free gap over 7.4 um within 30 um, against 11.5 um for a clkbuf_16 with its padding. The legalizer moved 26 of the 27 copies over 12 rows, one by 505 um, and the late leaves then gave hold misses down to -0.116 ns, which took 512 hold buffers. Undoing every copy moved over 20 um undid all 27.
   * - The 11 leaves routed again at twice the spacing on every layer
     - The worst pin rose from 156.1 to 164.3 ps, because the new routes were longer.
   * - Every leaf gate copy of the design at 20 registers instead of 24 (clock tree stage)
     - 118 more gate copies and boosters; global routing left 10 crowded gcells after its repairs, against the limit of 8.
   * - The sample FIFO's gate copies alone at 20 registers (kept)
     - 27 more gate copies and boosters; global routing left 2 crowded gcells, setup +0.087 ns at ss; clk_core's latest leaf at the tree stage 4.494 ns against 4.519 ns before.

The tree's setting ``cts_gate_leaf_unit_sizes`` holds the sample FIFO at 20 registers per leaf. The ECO lists the register clock pins over 139.5 ps at the typical corner on the nominal extraction, so a layout can be judged before sign-off.

Utilization and the faults check
--------------------------------

The faults check could not start its ``cell_in_column_gap`` fault, because ``make check-floorplan`` failed on the clean design::

    check_floorplan: FAIL utilization/floorplan              58.5% by the floorplan record (at most 55%, outline frozen)

The floorplan record puts 970,099 um2 of cells in 1,658,330 um2 of free core. The 17 settings copy rows add 5,780 flip-flops and their read selection, about 134,500 um2, in the outline that was frozen at RTL freeze. 55% would need 58,000 um2 less. Latches in place of the rows' flip-flops (dlxtp_1 at 15.01 um2 against dfxtp_1 at 20.02) save about 29,000 um2 and give 56.7%, and the storage and read selection alone come to about 116,000 um2, so no cell of the kit holds the rows within 55%. The item is listed open in ``signoff/pending`` with this figure, and the floorplan check reads that list: a listed item that misses prints OPEN, and a listed item that passes fails the check.
