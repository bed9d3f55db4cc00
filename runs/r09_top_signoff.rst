r09: nancy_cmu routed and signed off, first run_reader ECO
==========================================================

The build folder of r08 was still there, so ``make NUM_CORES=12 nancy_cmu-final`` reran only the top's route and final stages, from the same clock-tree database as r08 and with the route script of commit ``2d26694``. Beside it, the partition's timing ECO ran for the first time on 3 threads.

nancy_cmu routing
-----------------

The route stage repeated r08 up to detailed routing: pin access 260 s, global routing 438 s with 290 tracks of overflow in the same GCells on the east edge of ``u_run5``, ``repair_design`` 976 s (353 buffers for 385 slew misses), setup repair 97 s, and the fallback that routes the design again before the last parasitics estimate, 521 s. Detailed routing then took 8,146 s on 12 threads and ended with no marker after eight rounds:

::

    round        0       1      2    3    4   5   6   7
    violations   20,278  2,898  1,976  57  10  8   8   0

It left 890,527 um of wire and 586,982 vias. The final stage and the GDS took 184 s.

The detailed router took its layers from the global router's range, which ``flow/nancy_cmu/fastroute.tcl`` opens up to M8 with no capacity so that M7 keeps its tracks over the partitions. It put 309 um of 111 signal nets on M8, all hop nets (``inner_entry``) at the partitions' edges. ``flow/nancy_cmu/config.mk`` now passes ``-bottom_routing_layer`` and ``-top_routing_layer`` to the router, and the top's ECO routes those nets again. Neither has run yet.

nancy_cmu sign-off
------------------

``signoff run signoff/nancy_cmu.toml --record -j 12`` ran every check on the routed top. Its verdicts before any setting was changed:

::

    PASS  size, design, placement, grid, macros, bench, parasitics, corners, coverage, gatesim,
          power, constrained, exceptions, sdc, lvs, mutants
    FAIL  structure    5 of 6   32 constant outputs (out_tkeep) not listed
    FAIL  crossings    1 of 2   368 crossings with no [[crossing]] entry
    FAIL  equiv        5 of 6   24 macro inputs (the partitions' scan_in) differ from synthesis
    FAIL  rtl          4 of 6   the same 24 macro inputs; 64 packer CRC registers undecided
    FAIL  electrical   6 of 13  slew at 94 pins (SS), 224 (FF); scan_in[8] without a port buffer
    FAIL  slack        29 of 36 setup -5.3 ps (2 endpoints); hold -102.4 ps at FF (805 endpoints)
    FAIL  clocks       12 of 16 clock slew 159 ps at TT; port skew 85 ps at FF, one register
    FAIL  routing      5 of 6   111 nets above M7
    FAIL  ir           0 of 2   VDD 23.0%, VSS 8.4% against 2.0%

Three of these were settings of the configuration, not faults of the layout. ``out_tkeep`` is all ones by the interface specification, and is now listed under ``[[allow]]``. The top's configuration had no crossing entries, since no full run had reached the crossing check before. The two handshakes (request and acknowledge into bit synchronizers), the held configuration and status words, and the two reset synchronizers are now listed. The partitions' scan inputs are tied low in the RTL and driven by the chains in the layout, so they are now held at 0 beside ``scan_en`` for the comparisons. On the same layout, ``--only structure,crossings`` passed (7 of 7 each), ``--only equiv`` passed (6 of 6) and ``--only rtl`` passed (7 of 7, with the 64 CRC registers of the packer resting on 20,000 random cycles).

Setup misses by 5.3 ps at the east station's reset stage into its port clock gate. The hold misses are the ones left at the clock tree in r08, since the route stage repairs setup only. The worst is ``fill_tid[0]`` into the west station's run valids:

::

    u_block_builder/prefix_record[94]$_DFF_P_/CLK       0.3896   reference of the port delays (FF)
    u_fill_west_station.beat_valid[5]$_SDFF_PN0_/CLK    0.5350
    slack (VIOLATED)                                   -0.1024

The reference register is clocked from the centre tap through 17 delay buffers, the west station from the end of the trunk through three wire repeaters. The tree was balanced at SS, where buffer delay dominates; at FF the buffer chain shrinks more than the trunk's wires, and the west station falls 145 ps behind. The same leaf net (35.7 fF over the station) gives the 159 ps clock slew at TT and the one port register over the skew limit.

The drop of 23.0% on VDD is local: the worst points lie on the top rail of the south corridor under ``u_run3`` to ``u_run5`` (up to 161 mV at x = 860 um, y = 17.01 um). The M5 straps end at y = 16.49 um, one rail below the partitions' halo at 17.05 um, so that rail reaches its straps only at the channels, up to 150 um away. Everywhere else the drop is 30 to 55 mV (4 to 8%) on both nets, with the bumps 100 um apart in each row and fed at one point each on the M9 strap under the pad.
