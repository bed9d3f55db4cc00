Runs
====

Each row is one run of the flow. Timing is setup at SS (0.63 V, 100 C) with 5% derates and 30 ps of uncertainty, with ideal clocks until the clock tree is built. Hold, overflow and DRC are given once the run reaches the stage that measures them. Area is the die. The records below the table give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ``67ab597``
     - run_reader
     - placement
     - +15.3
     - 0
     - not run
     - not routed
     - not routed
     - 20,942 (54%)
   * - r01
     - ``67ab597``
     - nancy_cmu
     - placement
     - -32.6
     - -153.7
     - not run
     - not routed
     - not routed
     - 178,469
   * - r02
     - ``a40aeb0``
     - run_reader
     - placement
     - +13.4
     - 0
     - not run
     - not routed
     - not routed
     - 20,942 (53%)
   * - r02
     - ``a40aeb0``
     - nancy_cmu
     - placement
     - -107.1
     - -680.7
     - not run
     - not routed
     - not routed
     - 185,167

   * - r03
     - ``9924ba7``
     - run_reader
     - placement
     - +53.7
     - 0
     - not run
     - not routed
     - not routed
     - 20,942 (53%)
   * - r03
     - ``9924ba7``
     - nancy_cmu
     - placement
     - +5.3
     - 0
     - not run
     - not routed
     - not routed
     - 185,167
   * - r04
     - ``d7685bf``
     - run_reader
     - clock tree (136.32 um outline)
     - -63.9 (clock gate enable)
     - -63.9
     - 7,327 buffers, 56.4%
     - not routed
     - not routed
     - 21,628
   * - r04
     - ``9fe8f57``
     - nancy_cmu
     - placement, trial on placed views
     - -27.3
     - -95.9
     - not run
     - not routed
     - not routed
     - 198,245
   * - r05
     - ``1bf15bd``
     - run_reader
     - detailed routing
     - -34.9 (flow, global route)
     - -39.1
     - -70.0 (flow, global route)
     - 0
     - 2 router markers
     - 22,313 (54.4%)
   * - r06
     - ``3b6ba9a``
     - nancy_cmu
     - clock tree; global routing did not converge
     - -85.2 (flow, clock tree)
     - -225.5
     - -104.9 (flow, after 11,485 buffers)
     - about 2,200 GCells after 20 extra rounds
     - not routed
     - 198,245

   * - r07
     - ``8c922fd``
     - nancy_cmu
     - global routing; detailed routing not finished
     - -66.4 (flow, global route)
     - -66.4
     - -30 (flow, global route, 1,074 endpoints)
     - 11 GCells after 20 extra rounds
     - not routed
     - 198,245

   * - r08
     - ``aa4faa6``
     - run_reader
     - sign-off (FAIL)
     - -41.5 (sign-off)
     - -474.9
     - -95.0 (sign-off, FF, 289 endpoints)
     - 0
     - 2 router markers
     - 22,313 (54.05%)

   * - r08
     - ``496165f``
     - nancy_cmu
     - detailed routing started
     - -7.9 (flow, global route)
     - -7.9
     - -60.6 (flow, clock tree, 207 buffers); not repaired after global routing
     - 16 GCells (290 tracks)
     - not routed
     - 198,245

   * - r09
     - ``2d26694``
     - nancy_cmu
     - sign-off (FAIL)
     - -5.3 (sign-off)
     - -8.6
     - -102.4 (sign-off, FF, 805 endpoints)
     - 16 GCells (290 tracks), resolved by detailed routing
     - 0 router markers; 1 deck marker (M8.S.5); 111 nets on M8
     - 198,245

   * - r09
     - ``718e6b9``
     - run_reader ECO
     - sign-off (FAIL, 20 passed)
     - -29.7 (sign-off)
     - -280.2
     - -37.7 (sign-off, FF, 195 endpoints)
     - 0
     - 8 router markers, 37 shorts, 38 deck markers
     - 22,313

   * - r10
     - ``7b40357``
     - run_reader
     - sign-off (FAIL, 22 passed)
     - +10.9 (sign-off)
     - 0
     - -13.0 (sign-off, SS, 1 endpoint)
     - 0
     - 2 router markers (M4, SRAM pins); deck clean
     - 22,313

   * - r10
     - ``4701bd1``
     - nancy_cmu
     - sign-off ``--only`` logic, layout, decks, timing (FAIL)
     - -1.8 (sign-off)
     - -1.8
     - -61.1 (sign-off, FF, 292 endpoints)
     - 283 tracks (``u_run5`` east edge), left to detailed routing
     - 6 router markers at ``u_run5``'s east edge; deck clean in 407 sampled windows
     - 198,245
   * - r11
     - ``dc0c18b``
     - run_reader
     - ECO, sign-off ``--record``
     - +7.6 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0 router markers; deck clean
     - 21,872 (54.18%)
   * - r11
     - ``f8211f3``
     - nancy_cmu
     - routed, sign-off ``--only`` timing, clocks, electrical, routing, placement (before its ECO)
     - +2.9 (sign-off)
     - 0
     - -55.4 (sign-off, FF, 352 endpoints)
     - 0
     - 0 router markers, no short; deck not run
     - 194,937
   * - r11
     - ``862aeb4``
     - nancy_cmu
     - ECO, stopped in detailed routing (DRT-1231)
     - -105.7 (ECO's own timing after repair)
     - not measured
     - not measured
     - 0
     - 527 router markers when it stopped
     - 194,937
   * - r12
     - ``fc88f7c``
     - nancy_cmu
     - global route (stopped in detailed routing: the mid station's gate enable)
     - -41.7 (global route)
     - -95.9
     - not measured
     - 0
     - not routed
     - 194,937
   * - r12
     - ``ff82749``
     - nancy_cmu
     - routed, sign-off ``--only`` timing, clocks, electrical, routing, placement (before its ECO)
     - -28.7 (sign-off)
     - -55.7
     - -33.0 (sign-off, FF, 340 endpoints)
     - 0
     - 0 router markers
     - 194,937
   * - r12
     - ``7f33d4d``
     - nancy_cmu
     - ECO, sign-off ``--record``
     - -174.3 (sign-off, 44 endpoints)
     - -858.3
     - -18.4 (sign-off, FF, 12 endpoints)
     - 0
     - 0 router markers
     - 194,937
   * - r13
     - ``fe6a66f``
     - nancy_cmu
     - global route (stopped: the fill valid registers hung on a long leaf net, 100 ps of clock slew)
     - not measured
     - not measured
     - -38.6 (placement estimate, FF)
     - not routed
     - not routed
     - 194,937
   * - r13
     - ``8ef1210``
     - nancy_cmu
     - routed, sign-off ``--only`` timing, clocks, electrical, routing, placement (before its ECO)
     - -21.6 (sign-off, 4 endpoints)
     - -58.5
     - -38.9 (sign-off, FF, 341 endpoints)
     - 0
     - 0 router markers
     - 194,937
   * - r13
     - ``5f5ff04``
     - nancy_cmu
     - ECO, sign-off ``--record``
     - -2.6 (sign-off, 2 endpoints)
     - -5.1
     - -1.8 (sign-off, FF, 1 endpoint)
     - 0
     - 503 router markers, 1 short in sign-off's routing check
     - 194,937
   * - r14
     - ``7a97ed1``
     - nancy_cmu
     - ECO and its route stage, sign-off ``--record``
     - +10.6 (sign-off)
     - 0
     - -2.2 (sign-off, FF, 5 endpoints)
     - 0
     - 0 router markers, routing check clean
     - 194,937
   * - r15
     - ``0cf9adc``
     - nancy_cmu
     - decode stage on the r14 ECO database, sign-off ``--record``, release run
     - +5.4 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0 router markers, routing check clean
     - 194,937
   * - r16
     - ``e2ef568``
     - run_reader
     - from an empty build folder to the ECO database, sign-off ``--record``, whole-die DRC
     - +7.6 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0 router markers; whole die: 2 markers of ``M4.W.5`` beyond the allowed rules
     - 21,872 (54.18%)
   * - r16
     - ``e2ef568``
     - nancy_cmu
     - from an empty build folder to GDS, before its ECO
     - +0.1 (global route estimate)
     - 0
     - not run
     - 0
     - 0 router markers
     - 194,937
   * - r17
     - ``a1fe3d1``
     - run_reader
     - from an empty build folder to the ECO database, sign-off ``--record`` (twice, the second at ``e177515``)
     - +7.6 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0 router markers
     - 21,872 (54.18%)
   * - r17
     - ``a1fe3d1``
     - nancy_cmu
     - new RTL of the start and status handshakes, to GDS; sign-off of the routed database failed equivalence at ``beat_valid[5]`` (moved onto a gated clock), ECO stopped
     - -29.6 (global route estimate), +7.2 (ECO repair on sign-off parasitics)
     - -29.6 (global route estimate)
     - -46.5 (sign-off before the ECO, FF), +0.4 (ECO repair, FF)
     - 0
     - 0 router markers before the ECO
     - 194,937
   * - r17
     - ``ab12b58``
     - nancy_cmu
     - second build from the clock stage, with the fill valid registers kept off gated clusters, to GDS
     - -25.6 (global route estimate)
     - -25.6 (global route estimate)
     - not run
     - 0
     - 0 router markers
     - 194,937
   * - r18
     - ``8396256``
     - nancy_cmu
     - ECO and decode stage on the second r17 build, signed off (SIGNOFF PASS); the four-state reset simulation fails
     - +2.6 (sign-off, SS)
     - 0
     - +0.3 (sign-off, FF)
     - 0
     - 0 router markers, sampled deck passes
     - 194,937
   * - r19
     - ``79b13bc``
     - nancy_cmu
     - rebuilt to GDS at ``795984f``, ECO routed from its guides; not signed off, setup missed on the builder reset net
     - -412.8 (decode stage's read of the ECO database, SS)
     - -180,700.6
     - +0.8 (same read, FF)
     - 0
     - 0 router markers after the ECO
     - 194,937
   * - r20
     - ``6705f39``
     - run_reader
     - rebuilt from an empty build folder, ECO, signed off (SIGNOFF PASS, 28 checks)
     - +7.6 (sign-off, SS)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 21,872
   * - r20
     - ``efbbfa4``
     - nancy_cmu
     - rebuilt to GDS at ``5b82668`` from an empty build folder
     - -35.1 (repair after global routing)
     - -82.7
     - +5.0 (clock stage)
     - 238
     - 5 shorts of one net with ``u_run5``
     - 194,937
   * - r20
     - ``aad39da``
     - nancy_cmu
     - ECO routed from its guides, widened at the partition markers; not signed off, setup missed on nets that the chain shortcut loaded
     - -202.8 (decode stage's read of the ECO database, SS)
     - -1,945.1
     - -1.0 (same read)
     - 238 (route stage)
     - 0 router markers after the ECO
     - 194,937
   * - r20
     - ``bb57a8b``
     - nancy_cmu
     - ECO again with the chain shortcut bounded; not signed off, decode stage not run
     - -15.4 (sign-off extraction of the ECO database, SS)
     - -145.0
     - -2.7 (same extraction)
     - 238 (route stage)
     - 0 router markers after the ECO
     - 194,937
   * - r21
     - ``fc1ee7b``
     - run_reader
     - rebuilt from an empty build folder, ECO, signed off (SIGNOFF PASS, 29 checks)
     - +7.6 (sign-off, SS)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 21,872
   * - r21
     - ``fc1ee7b``
     - nancy_cmu
     - rebuilt to GDS from an empty build folder
     - -13.8 (repair after global routing)
     - -49.3
     - -6.1 (clock stage)
     - 0
     - 0
     - 194,937
   * - r21
     - ``e30494c``
     - nancy_cmu
     - ECO, decode stage with setup and slew sizing, signed off (SIGNOFF PASS, 30 checks), flat timing and checks pass
     - +6.5 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 194,937

Records
-------

* `r01: first synthesis and placement of both levels <r01_trial_placement.rst>`_
* `r02 and r03: entry buffer depth, top-logic strip and scan enable <r02_depth_and_strip.rst>`_
* `Testbench and mutants at the trial netlist <bench_trial.rst>`_
* `Project checks seen to fail <checks.rst>`_
* `r04: scan, clock trees and the first routing of run_reader <r04_scan_and_clocks.rst>`_
* `r05: run_reader routed <r05_partition_route.rst>`_
* `r06: nancy_cmu clock trunk and route <r06_top_route.rst>`_
* `r07: nancy_cmu in its strip, with trees below the taps <r07_top_strip_and_clock.rst>`_
* `r08: both levels rebuilt, partition clock and scan changes <r08_rebuild.rst>`_
* `r09: nancy_cmu routed and signed off, first run_reader ECO <r09_top_signoff.rst>`_
* `r10: top grid and taps, partition pins above the SRAM group <r10_grid_pins_and_clocks.rst>`_
* `r11: new outline, both levels rebuilt, the partition's ECO <r11_closure.rst>`_
* `r12: the top's clock rebuilt to track the mean at both corners <r12_top_clock.rst>`_
* `r13: the top rebuilt from its clock stage for the r12 misses <r13_top_closure.rst>`_
* `r14: the top's ECO, its routing and the fill valid decode <r14_top_eco.rst>`_
* `r15: the decode stage on the routed top, the u_run2 hop and release 1.0 <r15_decode_stage.rst>`_
* `r16: a build from an empty build folder, and the deck over the whole die <r16_empty_build.rst>`_
* `r17: start and status handshakes against resets, scan_en timed in shift mode <r17_handshake_resets.rst>`_
* `r18: the top's ECO at the new RTL, a partition bench, and an unknown at the east port <r18_top_eco_reset_xcheck.rst>`_
* `r19: the top rebuilt with a reset on the start acknowledge, and its ECO routed from guides <r19_top_rebuild_reset_fix.rst>`_
* `r20: the status copy handshake after power-up, and the top laid out again <r20_status_copy_reset.rst>`_
* `r21: BUSY after a core reset at a start handover, and both levels laid out again <r21_busy_after_core_reset.rst>`_
