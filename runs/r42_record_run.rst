R42 record run of release 1.6
=============================

``make signoff SIGNOFF_FLAGS=--record`` at commit edeb5c3, with the repairs of runs record R41, rebuilt every stage from synthesis and gave::

    SIGNOFF PASS positano_avg: 31 passed; not applicable: rebuilt, levels, record

It wrote ``runs/signoff.csv``, committed as 990d19c. Every own check of ``make signoff`` passed on its build, and a CI run of ``.ci/run`` in a fresh clone of edeb5c3 with an empty home passed 10 of 10 checks, the floorplan check with its utilization item open.

.. list-table::
   :header-rows: 1

   * - Figure
     - R41 (7653d44)
     - R42 (edeb5c3)
   * - Verdict
     - FAIL: antenna, clocks, faults
     - PASS, 31 checks
   * - Antenna
     - 1 net (ratio 10,620 against 400)
     - 0 nets
   * - Worst register clock slew at tt
     - 150.01 ps (sample FIFO)
     - 136.23 ps (``u_event_out.storage[1379]``)
   * - Setup at ss
     - +0.419 ns
     - +0.320 ns (``u_prefetch.stage_group[3]`` to a slot 3 macro address)
   * - Hold
     - +0.087 ns
     - +0.083 ns
   * - clk_core insertion and skew at ss (sign-off SPEF)
     - 4.376 and 0.510 ns
     - 4.375 and 0.512 ns
   * - power_mw
     - 257.9 mW
     - 258.1 mW
   * - Idle ratio
     - 10.5% (17.244 of 163.618 mW)
     - 10.5% (17.276 of 163.771 mW)
   * - SRAM read-data hold
     - +0.002 ns
     - +0.082 ns
   * - Cell area (sign-off)
     - 1,191,080 um2
     - 1,192,190 um2
   * - Wire length
     - 5.466 m
     - 5.491 m
   * - Crowded gcells after global routing, seed 1
     - 0
     - 2
   * - clk_core's latest leaf at the tree stage, seed 1
     - 4.519 ns
     - 4.494 ns

The sample FIFO's 27 more gate copies and boosters account for the cell area and the wire. On this layout the ECO's open antenna check found no failing macro input, so it placed no buffer. The SRAM read-data hold margin went from +0.002 to +0.082 ns; the paths of the two runs were not compared.

The other figures of the run: static drop 0.497% on VSS and 0.484% on VDD, grid current at most 0.556 of the DC limits, 16 scan chains with 17,549 flip-flops and the longest 1,191, 101 spare groups of 16 cells with the farthest cell of the function 148.9 um from a group, coverage 97.9% of lines and 95.7% of branches, mutants 27 of 30 and 14 of 20, and every planted fault caught.

Draws
-----

The same commit was placed at seeds 2 and 3 and read at global routing in builds of their own:

.. list-table::
   :header-rows: 1

   * - Seed
     - Crowded gcells after the repairs
     - Setup at ss after global routing
     - clk_core's latest leaf at the tree stage
   * - 1 (committed)
     - 2
     - +0.087 ns
     - 4.494 ns
   * - 2
     - 10
     - +0.394 ns
     - 4.626 ns
   * - 3
     - 38
     - +0.142 ns
     - 4.450 ns

Seeds 2 and 3 miss the limit of 8 crowded gcells, and seed 2 the tree stage's 4.5 ns, so the layout meets its targets at seed 1 alone. The open items say so.
