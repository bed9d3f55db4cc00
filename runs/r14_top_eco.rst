r14: the top's ECO, its routing and the fill valid decode
=========================================================

Neither level was rebuilt. The partition is the r11 ECO database, and the top's ECO started again from the routed r13 database (``build/nancy_cmu/results``) with the r13 sign-off parasitics. Three misses of the r13 ECO were worked on: the router's stall, the fill valid decode and five slew pins.

Causes and fixes
----------------

* **The ECO read the port delays from another register than sign-off.** The SDC counts the fill port delays from the register nearest the mean clock arrival (``at_mean_arrival``). The ECO read its SDC before its parasitics, so that register was chosen on no wires at all, and on the r13 ECO database the ECO's timer read the decode 5.4 ps better at SS than sign-off did. With the parasitics read ahead of the SDC, it read ``beat_valid[0]`` at -2.6 ps, as sign-off did (commit ``49ddca7``).
* **The decode's window.** The six ``beat_valid`` registers are the fill port's first registers, behind a five-input decode of ``fill_tid`` and ``fill_tvalid``. Their hold at FF needs up to seven BUFx2 on the decode, which scale 2.16 times from FF to SS, while the clock stage that they sit behind scales 1.65 times. Taking that stage off their clock and giving back the hold buffers that it frees opens the window: the ECO now clocks them from the input of their cluster buffer (26.9 ps ahead of the mean at SS, 13.8 ps at FF, against the port skew limit of 55.5 ps), and a second pass of the chain trim gives back BUFx2 down to 2 ps of hold for 3 ps of setup. The route stage's own hold buffers (``holdN``) now count in that trim. On the r13 parasitics this moved the decode from +17 ps of setup and -8.5 ps of hold to +6.0 to +10.6 ps and +3.7 to +8.9 ps.
* **Sizing steps finer than a buffer.** The last step sizes the decode's cells within their family, the ``beat_valid`` scan flops included (an SDFHx4 has 4.8 ps less hold time at FF for 2.7 ps of setup), until setup is 3 ps and hold 2 ps above zero with 4 ps to spare, or nothing improves.
* **Slew.** ``repair_design`` passed the five corridor buffers and the east station's 100-load net on its own wire estimates. The ECO now reads the slew violations on the sign-off parasitics, sizes the five BUFx3 up to BUFx6f and moves the far half of the 100 loads behind a BUFx12f.
* **The router's stall.** Within the ECO's session, every start of the router ended at about 500 markers, with or without the nets at them unrouted. A new session on the written database, with the nets at the markers unrouted, routed clean. That is now its own stage, ``flow/nancy_cmu/eco_route.tcl`` (commit ``7a97ed1``). A trial on the r13 result went from 1,198 markers to 0 in five rounds on 8 threads (34 minutes) before the stage was written.

The ECO
-------

``make nancy_cmu-eco`` (commit ``49ddca7``, 12 threads) read the routed r13 top with its sign-off parasitics. Its timer read setup -21.6 ps and hold -38.9 ps before the repair, as sign-off had. It took the same eight stages off five partition taps as in r13, moved the six ``beat_valid`` registers, sized five drivers and split one net for slew, and ended its repair at +9.25 ps of setup and +6.17 ps of hold on its estimate, with the decode at a worst margin of 4.2 ps after one swap. It rerouted 2,846 nets. Its routing ran as follows, the fourth row being the new stage::

    run 1 (ECO session)    2,799  528  (DRT-1231 on u_block_builder/packer/out_data[164] SE, again)
    run 2 (ECO session)    3,302  1,027  981  500  499  499  499  499  499  499  499
    run 3 (ECO session)    1,895  577  526  499  499  499  499  499  499  499  499  (392 nets unrouted first)
    eco_route.tcl          1,381  71  20  0  (the same 392 nets, new session, 12 threads)

The ECO session took 78 minutes, most of it the three routing runs, and the route stage with the final report and GDS 45 minutes.

Timing of the routed ECO database
---------------------------------

``signoff run signoff/nancy_cmu_eco.toml --only frozen,parasitics,slack,clocks,electrical,corners,routing,placement --out build/signoff/nancy_cmu_eco_timing`` (10 minutes)::

    PASS  placement, parasitics, corners, clocks
    FAIL  electrical   13 of 14 items passed    only the stale pending row: no pin over its slew
    FAIL  slack        34 of 37 items passed    hold -2.2 ps at FF, 5 endpoints (beat_valid), setup met
    FAIL  frozen       6 of 7 items passed      clock_tree: the six beat_valid registers (now listed)
    FAIL  routing      6 of 7 items passed      only the stale pending row: no short, no open

.. list-table::
   :header-rows: 1

   * - nancy_cmu ECO database
     - r13
     - r14
   * - setup at SS
     - -2.6 ps (2 endpoints)
     - +10.6 ps
   * - hold at FF
     - -1.8 ps (1 endpoint)
     - -2.2 ps (5 endpoints, all ``beat_valid``)
   * - decode, worst setup at SS / hold at FF
     - -2.6 / -1.8 ps
     - +15.7 / -2.2 ps
   * - slew, worst pin at SS
     - 0.347 ns, 5 pins over 0.32 ns
     - 0.311 ns, none over
   * - router markers / routing check
     - 503 / 1 short
     - 0 / clean
   * - core_clk port skew at SS / FF, clock slew at TT
     - 28.7 / 18.5 ps, 50.7 ps
     - 25.3 / 18.5 ps, 50.5 ps

The decode's window opened as planned, to 13.5 ps, but its balance came out on the hold side. The registers' new clock pins had no parasitics in the ECO's timer, and the routed wire to them, 42 um from their BUFx24, put them 7.6 ps later at FF than the ECO had them.

The decode stage
----------------

``flow/nancy_cmu/eco_decode.tcl`` (commit ``2993675``, ``make nancy_cmu-eco-decode``) repeats the decode's last two steps on the routed ECO database with its own sign-off extraction: branch delays at 2 ps of hold and 3 ps of setup, then the sizing. Stopped before routing on the extraction above, it reached::

    eco: 4 buffers at 4 branch pins of 5 hold paths
    eco: 3 buffers at 3 branch pins of 4 hold paths
    eco: 1 buffers at 1 branch pins of 2 hold paths
    eco: fill valid decode, 7 registers, 81 cells, worst margin -3.9 ps
    eco: 9 swaps on the fill valid decode, worst margin 2.8 ps
    decode u_fill_west_station.beat_valid[4]$_SDFF_PN0_/D     setup 5.8 hold 4.8

The first sizing pass stopped at -1.3 ps, because it kept only swaps that raised the worst of seven registers and two of them stood level. It now also keeps a swap that raises their sum without lowering the worst. Its first full run was stopped at its routing: it took every net of the partitions' pins as touched (3,418 nets), since the partitions are not placed cells like the rest, and that was fixed. The corrected stage was not run to routing in this session, so the database signed off below is the ECO's with its route stage, and the decode stage stays to be run.

Flat timing and checks on the r14 databases
-------------------------------------------

``scripts/flat_timing.sh`` read both netlists flat, every partition copy with the r11 partition's sign-off SPEF and the top with the extraction of the r14 ECO database from the ``--only`` run above (the full run below extracts the same database). Four sessions of 5 to 6 minutes, two at a time.

.. list-table::
   :header-rows: 1

   * - flat timing
     - r13
     - r14
   * - setup at SS, functional
     - -3.2 ps (2 endpoints, ``beat_valid[0]``)
     - +5.7 ps
   * - hold at FF, functional and shift
     - -0.8 ps (3 endpoints)
     - -1.1 ps (8 endpoints, ``u_run2/u_merge/out_entry`` into ``u_root_west_buffer/in_entry``)
   * - fill ports into the west station, SS setup / FF hold
     - -3.2 / -0.1 ps
     - +7.0 / +0.9 ps
   * - shift mode at SS
     - passes
     - passes

Segment slack in functional mode (ps), from ``build/checks/flat_timing/buses_func.rpt``::

    segment                                  SS setup  SS hold  FF setup  FF hold
    fill ports -> u_fill_west_station             7.0     33.6     165.8      0.9
    u_fill_mid_station -> u_run5                 14.0    352.0     328.8    210.2
    u_run4 -> u_run3                            662.1     82.2     855.9     13.2
    u_run2 -> u_root_west_buffer                712.3     34.7     885.0     -1.1
    u_run3 -> u_root_east_buffer                714.7     68.7     875.5     21.2

The remaining flat miss is the hop from ``u_run2`` into the root, which the top's ECO times through the partition's timing view and sees met. ``scripts/port_budgets.tcl`` wrote the budget tables and SDC files again, with 1,270 pin checks outside the partition's budget in functional mode, as in r13.

On the r14 top ECO netlist with the r11 partition ECO netlist, scan shift through all nine chains passes, the four-state reset simulation passes, the latencies are 3 cycles (runs 0 to 2) and 4 cycles (runs 3 to 5) for a fill beat and 2 cycles for an output beat, and ``scripts/vt_mix.tcl`` reads 0% SLVT. ``make bus-plan RUN=r14`` wrote ``doc/bus_plan.rst`` from these.

Sign-off of the top's ECO database
----------------------------------

``signoff run signoff/nancy_cmu_eco.toml --record -j 10`` on the ECO database with its route stage (40 minutes, most of it the DRC sample and the mutants) ended ``SIGNOFF OPEN``, 29 checks passed::

    OPEN  slack        34 of 36 items passed    hold -2.2 ps at FF (5 beat_valid endpoints), on the pending list
    PASS  frozen       7 of 7 items passed      clock_tree: 19 changes allowed by [frozen] except
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc, lvs, ir, power, gatesim, mutants, equiv, bench, coverage, clocks, corners, placement, structure, crossings, grid, levels, goals, sdc, constrained, exceptions, macros, rtl, design, size, lock
    SIGNOFF OPEN nancy_cmu_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

Static drop is 1.84% (12.9 mV) at the worst node and power 148.7 mW at TT on the workload's activity. The ECO added 1,432 cells, removed 8 and resized 11, and 3,248 nets were routed again.

What failed or was not run
--------------------------

* Hold at FF on five ``beat_valid`` registers (-2.2 ps). The decode stage that answers it was tested to its estimate only.
* The flat hop from ``u_run2`` into the root (-1.1 ps at FF).
* The whole-die DRC, ``make handoff``, the release run of ``make signoff`` and the partition's checks (its database has not changed since r11) were not run.
