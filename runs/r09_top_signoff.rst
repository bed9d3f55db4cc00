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

Project checks on the routed levels
-----------------------------------

The project's netlist checks ran on the flow's final netlists of both levels (``build/LEVEL/results/6_final.v``), the partition's copied into each of the six places. Utilization and Vt mix read the routed databases.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``scripts/utilization.tcl``, run_reader
     - PASS, 54.05%
     - seconds
   * - ``scripts/vt_mix.tcl``
     - PASS, 0 SLVT of 39,831 partition cells, 51,757 top cells and 290,743 in the design
     - seconds
   * - ``scripts/scan_shift.py``, nancy_cmu
     - PASS, 8 chains of 4,929 to 4,931 flops and 1 of 498
     - 367 s
   * - ``scripts/scan_shift.py``, run_reader
     - PASS, 4 chains of 1,230 flops
     - 547 s
   * - ``scripts/reset_xcheck.py``
     - PASS, no control output unknown after reset with the clocks stopped
     - 132 s
   * - ``scripts/latency.py``
     - PASS, fill 3 cycles (runs 0 to 2) and 4 (runs 3 to 5), output 2
     - 1,608 s

These ran beside the sign-off run on a loaded machine, so the times are long.

run_reader timing ECO
---------------------

``make run_reader-eco`` read the routed partition of r08 with the SS and FF parasitics of its sign-off run, locked every placed cell and repaired on the flow SDC, in which ``scan_en`` is free. The first attempt read only one SPEF, under a name that sign-off does not write, and was corrected before it ran. Its repair:

::

    eco: before the repair              setup -41.46 ps   hold -95.00 ps
    repair_design                       4 buffers, 1 cell resized (5 slew, 1 capacitance miss)
    repair_timing -setup                62 cells upsized, 4 pin swaps, 2 clones (RSZ-0062: not all repaired)
    repair_timing -hold                 653 hold buffers (RSZ-0064: not all repaired within margin)
    eco: after the repair               setup  -9.57 ps   hold -45.95 ps (u_outer/in_entry[116], D)
    eco: 1294 nets to route again

Detailed routing then ran over the whole partition on 3 threads beside the top's runs. The first run was stopped after fourteen rounds, because it sat at 8 to 10 markers from the third round on, at up to ten minutes a round. The router is now stopped after ten rounds. The second run took 7,583 s in all and left 8 markers: the two M4 spacing markers of r08 at SRAM pins, and six M1 spacing markers at new hold buffers and aligner cells.

Its sign-off (``signoff/run_reader_eco.toml``) failed placement at once: 40 overlaps, each between a hold buffer that the setup or hold repair had upsized in place (BUFx2 to BUFx3) and its neighbour. The repair had resized cells that were still locked, so the legalizer did not move them. ``flow/lib/eco.tcl`` now frees every cell whose master changed before legalizing, and routes again each net of a cell that changed or moved. That version has not yet run to its end. A trial of it on the same database legalized 56 resized cells and marked 1,404 nets for routing (against 1,294) before it was left routing when the session ended.

The rest of that sign-off run, on the ECO database with the overlaps, against r08 on the database before the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - ECO
   * - setup at SS
     - -41.5 ps, 48 endpoints
     - -29.7 ps, 56 endpoints
   * - hold at FF
     - -95.0 ps, 289 endpoints
     - -37.7 ps, 195 endpoints (outer stream inputs)
   * - hold at TT
     - -70.3 ps
     - -14.9 ps, 24 endpoints
   * - slew
     - 19 aligner pins at SS, 12 clock leaf pins at FF
     - 8 clock leaf buffer inputs of the ring[2] gated clock, 0.446 ns at FF
   * - capacitance
     - 1 pin, 25.56 fF
     - passes
   * - port buffers
     - pass
     - ``scan_in[3]`` meets logic without a buffer
   * - port skew, clock slew
     - 104 ps, 279 ps
     - 104 ps, 280 ps (the ECO does not touch the tree)
   * - LVS
     - pass
     - 33 shorts, at the overlapping and upsized cells
   * - frozen
     - none
     - 7 of 8: the fill cell exception matched nothing

The run ended SIGNOFF FAIL with 20 checks passed (IR, power, gate-level simulation, mutants, equivalence and rtl among them). Its layout checks found the overlaps again: 37 M1 shorts, the 8 router markers, and 38 markers of the deck in four base-layer rules (ACTIVE.S.2A, LIG.LISD.S.9A, NSELECT.PSELECT.AUX.1, V0.M1.AUX.3), which stock blocks do not break.

The hold repair moved the worst hold from the ring[2] scan paths to the outer stream's input ports, whose late clock leaves it did not repair. Why the port buffer of ``scan_in[3]`` no longer counts after the ECO was not traced.

Flat timing and bus segments
----------------------------

``scripts/flat_timing.sh`` read both levels' sign-off netlists and SPEFs, the partition's once for each of the six copies (290,767 leaf instances), and timed each mode at SS and FF. Its first run stopped before timing: 1,293 drivers had no parasitics, most of them the clock tree's dummy loads (``clkload*``), whose outputs drive nothing. The script searches for the loads of each unannotated driver only below a count, which was 1,000, so it took them all for unannotated nets. With the bound at 10,000 the second run timed all four sessions, each in about 12 minutes on a loaded machine, and failed on these misses:

::

    func SS: setup core_clk: 81 endpoints, worst -41.5 ps (u_run1 decoder offset to tail_pending)
    func SS: hold core_clk: 623 endpoints, worst -66.6 ps (scan_in[0] to the root's west buffer)
    func FF: hold core_clk: 1526 endpoints, worst -95.0 ps (u_run0 decoder ring[2] slots, scan path)
    shift SS and FF: the same hold misses as func

Setup across the hierarchy is the partition's own decoder path. The one bus segment that misses setup, the mid station to ``u_run5`` (-21.2 ps at SS), meets timing at the top alone, on the partition's Liberty view. Hold misses at the port registers of the west station, of both root buffers and, at FF, of four hop receivers. The clock reaches the partitions' registers 9 to 45 ps earlier than the top's at SS, on average, and 7 to 42 ps later at FF:

::

    clock      place        registers    mean SS   mean - top   mean FF   mean - top
    core_clk   top               9916      741.1         0.0      446.5         0.0
    core_clk   u_run0            4920      696.3       -44.9      479.8        33.3
    core_clk   u_run2            4920      732.1        -9.0      459.4        12.9
    core_clk   u_run3            4920      723.4       -17.8      453.2         6.7
    core_clk   u_run5            4920      714.5       -26.7      488.9        42.4

The trunk taps were balanced against the partition's insertion delay at SS. The trunk's wires and the partition's tree scale differently from SS to FF, so a tap that is balanced at one corner is not at the other. The west station misses for the same reason inside the top's own tree (see above). The hop receivers are the partition's outer stream input registers, whose late leaves already fail port skew in the partition's own sign-off.

Segment slack in functional mode (ps), from ``build/checks/flat_timing/buses_func.rpt``:

::

    segment                                   SS setup   SS hold   FF setup   FF hold
    fill ports -> u_fill_west_station             58.0     -62.3      215.2     -86.4
    u_fill_west_station -> u_fill_mid_station    115.1     358.6      384.6     272.7
    u_fill_west_station -> u_run0                441.9     281.5      667.6     142.9
    u_fill_west_station -> u_run2                111.0     472.8      440.5     303.6
    u_fill_mid_station -> u_run3                 414.9     161.6      694.9      58.7
    u_fill_mid_station -> u_run5                 -21.2     359.3      333.6     155.0
    u_run3 -> u_fill_mid_station (credit)        807.6      17.7      906.0      28.8
    u_fill_west_station -> fill_credit, tready   161.4     141.0      232.7      91.0
    u_run0 -> u_run1 (hop)                       732.4      37.0      909.5     -18.5
    u_run2 -> u_root_west_buffer                 814.4     -57.9      920.2     -32.2
    u_run3 -> u_root_east_buffer                 831.4     -62.9      929.8     -37.4
    u_block_builder -> u_output_station          589.9      44.3      809.8      15.6
    u_output_station -> u_east_station            38.9     368.9      492.9     148.4
    u_east_station -> out ports                  383.7      81.5      457.6      62.4
    out_tready -> u_east_station                 144.9      91.1      357.6      15.7
    ring_in ports -> u_ring_node                1515.3     493.7     1774.7     309.0
    u_ring_node -> ring_out ports               1628.8     465.6     1840.2     289.7

Not run
-------

The top's timing ECO, which would repair the hold misses above and route the M8 nets again, has not run. The flow changes of this run (router bounded at M7, scan input buffers) take effect at the next top build. 