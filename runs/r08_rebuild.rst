r08: both levels rebuilt, partition clock and scan changes
==========================================================

The build folder was lost with the machine before r07 reached detailed routing, so both levels were rebuilt from their scripts. The partition run carries the changes to its clock tree and scan chains that were developed beside r07 (sinks clustered within 20 um, leaves of their own for the outer stream's input registers, the ungated branch delayed to the registers' mean, chains that take one clock gate's flops at a time, and slew repair with a 25% margin after global routing). The top carries the mid station rule and the global routing fallback described below.

run_reader
----------

``make run_reader-final`` ran on 8 threads: synthesis 117 s, floorplan 42 s, placement 404 s, clock tree 458 s, routing 7,995 s and the GDS 202 s. Detailed routing ended after 57 iterations with the same two M4 spacing markers at SRAM pins as r05. ``signoff run signoff/run_reader.toml --record`` then ran every check in 46 minutes on 5 threads beside the top's flow:

::

    FAIL  electrical   0 of 13 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  clocks       5 of 10 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF FAIL run_reader (not signed off): 23 passed; failed: electrical; open: routing, slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - this run
   * - hold buffers at the clock tree
     - 6,477
     - 2,016 (786 endpoints)
   * - setup at SS, sign-off
     - -73.5 ps, 58 endpoints
     - -41.5 ps, 48 endpoints
   * - hold at FF, sign-off
     - -60.3 ps, 192 endpoints
     - -95.0 ps, 289 endpoints
   * - port skew at SS
     - 115 ps, 40 port registers
     - 104 ps, 201 port registers
   * - worst clock pin slew at TT
     - 73 ps
     - 279 ps
   * - utilization, routed
     - 55.16%
     - 54.05%
   * - scan outputs driven through the port buffer
     - no
     - yes (``port_buffers`` passes)
   * - power at TT
     - 21.15 mW
     - 21.03 mW

The clock changes cut the hold buffers at the tree to a third and gave back the point of utilization, but routing undid part of the gain. Global routing took the gated clock of the decoder's ``ring[2]`` slots around the inner SRAM column: the branch's driver stands east of the column at (93.7, 38.3) um, most of its leaves in the 24 um channel between the columns, and the horizontal tracks over the column (M6 only, since the SRAMs block M1 to M4) are taken by the read data and the outer stream. Its guides climb to y = 112 um above the SRAM group and come back, and the leaves at the far end see 184 ps of wire delay at FF (``clkbuf_leaf_0`` of that clock). The scan hops into those slots make the worst hold paths (-95.0 ps), and the same leaves break the slew limit (0.446 ns at FF). The outer stream's input registers, whose late and slow clock pins fail port skew and clock slew, are also fed across the SRAM group, so they may share the cause. Their clock nets were not traced in this run. The crossing is near its capacity: 840 nets have pins on both sides of the inner column, and global routing gives M6 over the column 6 tracks in each 0.57 um GCell, about 985 over the column's 93.6 um, of which M6 straps cover 10 um. The next partition run must keep clock nets off the SRAM crossing, for example with the level-one buffers of a branch placed on the side of its leaves, or take signal nets off it.

nancy_cmu
---------

The mid station's credit registers for ``u_run3`` to ``u_run5`` are now placed beside the station's beat register, with the gates that feed only them (3 registers and 12 cells). On placed partition views the top then met setup after its clock tree (+0.04 ps) where r07 had missed by 48.5 ps at that register.

On the same placed views, global routing and its repair ran through, but the parasitics estimate after the antenna check stopped the stage:

::

    Repair antennas...
    [INFO ANT-0002] Found 0 net violations.
    Estimate parasitics...
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The incremental rounds ended with the few GCells of overflow that ``-allow_congestion`` lets through, and the router then held no routes. ``flow/nancy_cmu/route.tcl`` now routes the whole design again whenever the router has no routes after an incremental round or before a parasitics estimate. On the second trial that happened once, before the last estimate, and cost 484 s.
