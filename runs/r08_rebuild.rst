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

On the routed partition's views (mean register latency 268.7 ps at SS and 183.0 ps at FF), ``make nancy_cmu-final`` took the top through synthesis (41,495 cells, 175 s), the floorplan (66 s), placement (56,705 cells with scan) and the clock tree (349 s, 62,506 cells). After balancing, the taps' registers lie between 634.9 and 692.1 ps at SS and between 412.3 and 438.8 ps at FF. The clock stage's setup repair ended at +1.2 ps. Its hold repair found 1,512 endpoints and stopped after 207 buffers with -60.6 ps left (RSZ-0064), against 3,988 buffers and -11.0 ps in r07. The worst endpoint, ``fill_tid[2]`` into ``u_fill_west_station.beat_valid[5]``, was timed in a session of its own at FF with placement parasitics and the tree's M5 wire model:

::

    u_root_west_buffer/head_entry[21]$_DFF_P_/CLK   394.3   reference of the port delays
    u_fill_west_station.beat_valid[5]$_SDFF_PN0_/CLK 493.6
    slack (VIOLATED)                                 -53.9

The west station's registers see the clock about 100 ps after the register from which the port delays count, and the same path has 215 ps of setup slack in that FF session. Its setup slack at SS and the reason the repair stopped were not traced.

After global routing, ``repair_design`` with the 25% slew margin took 1,024 s, setup repair ended at -7.9 ps on the west station's data clock gate enable, and the hold repair faced 1,123 endpoints (worst -62.5 ps, the root's input buffers behind ``u_run2`` and ``u_run3``). It ignored ``-max_iterations 300``: after 310 rounds in about an hour TNS had gone from -22.4 to -12.4 ns. That run was stopped, and ``route.tcl`` now repairs setup alone after global routing and leaves hold to the ECO on the routed database.

The second route run (setup repair only) took 255 s for pin access and 508 s for global routing, which ended with 287 tracks of overflow (282 on M6) in 16 GCells on six nets, all on the east edge of ``u_run5`` between y = 25 and 57 um. Setup repair ended at -7.9 ps on ``u_fill_west_station.u_data_gate.u_icg/ENA``. As on the trial, the router held no routes before the last parasitics estimate, and the fallback routed the design again in 506 s with the same 16 GCells. Detailed routing started on 14 threads and was at 60% of its first iteration (8,481 violations) after 15 minutes, when the build was stopped, so the top has no routed database or GDS from this run.
