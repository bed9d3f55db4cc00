r13: the top rebuilt from its clock stage for the r12 misses
=============================================================

The partition ``run_reader`` was not rebuilt: its r11 ECO database, signed off in r11, is the one that the top reads. The top ``nancy_cmu`` was rebuilt from its clock stage on the r11 placement, routed, extracted and repaired by its ECO. Each fix below answers one miss of the r12 sign-off or flat timing.

Causes and fixes
----------------

* **Hold chains at partition pins.** The r12 ECO placed the chains of ``u_run3``'s outer stream inputs at the partition's origin, 155 um from the pins (setup -174.3 ps, slew 1.33 ns). ``flow/nancy_cmu/hold_chains.tcl`` places every chain at its pin (commit ``6480455``).
* **The mid station's clock gate.** The clock stage delayed the mid station's data gate, with its 256 registers, by 104 ps, bounded by the slack through the partition's timing view (266 ps). Flat timing then missed by 49.2 ps into ``u_run5``. The bound is now the partition's input budget (75% of the period after the mean arrival), less 10% of the launch clock arrival and 5% of the data path for the derates of flat timing and 40 ps for routing. It allowed 26.6 ps, one stage.
* **The fill valid decode.** ``beat_valid[5]`` missed hold at FF by 18.4 ps with 47.9 ps of setup at SS. The six ``beat_valid`` registers now move to the earliest cluster buffer within 20 um, 23 to 26 ps earlier at SS. A first try hung them on the long leaf net ahead of their cluster buffer, which made them 15 ps later with 100 ps of clock slew on the placement estimate, and was stopped at global route.
* **Partition taps late after routing** (new in the ECO). On the r13 sign-off parasitics the partitions' registers stood 16 to 86 ps after the top's mean at SS, though the clock stage had put them within 14 ps on placement parasitics: the stage chains of the central taps ran at 33 to 36 ps a stage against 29.3 ps. The ECO takes stages off each late tap where that brings it at least 5 ps nearer the mean at SS and FF together.
* **Hold repair against setup in the ECO.** The r12 ECO kept 10 ps of setup on its estimate while it repaired hold, and the west fill inputs came out at -6.0 ps. Hold repair and the hold chains now keep 20 ps, and a setup path that misses gives back the chain buffers that its hold allows.
* **Hold at a branch.** Where setup holds an endpoint's chain short, the ECO puts the chain at the latest input pin of the hold path whose own setup slack allows it, and a last pass with 2 ps of hold and 3 ps of setup takes what is left. On the routed top, ``beat_valid[1]`` had -8.85 ps of hold at FF from ``fill_tvalid`` against +59.1 ps of setup at SS, and -1.75 ps from ``fill_tid[1]`` against +25.1 ps, so its D pin had no room and each AND5 input needed its own chain.

Clock stage and routing
-----------------------

The clock stage ran in 5 minutes 38 seconds. Mean register arrival 735.2 ps at SS and 478.6 ps at FF on placement parasitics, every tap within 14.1 ps of it. The six ``beat_valid`` registers moved to ``clock_split_clknet_1_0_0_clock_tap_region_west_out_regs_0``, 23.4 to 25.7 ps earlier at SS. The mid station's gate took one stage (26.6 ps to the partition budget), and the east station's three slot gates two stages and a BUFx2 each as in r12. Hold chains: 1,724 buffers at 781 of 787 endpoints. Estimated slack after the stage: setup +4.4 ps, hold -9.6 ps (r12: -15.9 ps).

Global routing ended with no overflow and 962,259 um in 7 minutes, its setup repair at +0.1 ps. Detailed routing took 49 minutes on 12 threads and converged::

    round        0       1      2      3   4  5  6  7
    violations   19,931  3,214  2,317  89  4  1  1  0

Routed top, before the ECO
--------------------------

``signoff run signoff/nancy_cmu.toml --only parasitics,slack,clocks,electrical,corners,routing,placement -j 8`` (11 minutes)::

    PASS  placement    4 of 4 items passed
    FAIL  electrical   9 of 13 items passed     slew 0.347 ns at SS on 5 pins (place15762/Y)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 36 items passed    setup -21.6 ps at SS (4 endpoints), hold -38.9 ps at FF (341 endpoints)
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - figure, core_clk, before the ECO
     - r12
     - r13
   * - port skew at SS / FF
     - 23.0 / 20.7 ps
     - 28.7 / 18.5 ps
   * - clock slew at TT
     - 48.5 ps
     - 50.7 ps
   * - mean register arrival, SS / FF
     - 732.5 / 479.4 ps
     - 733.4 / 480.5 ps
   * - setup at SS
     - -28.7 ps (east station slot gates)
     - -21.6 ps (the same gates)
   * - hold at FF
     - -33.0 ps (340 endpoints)
     - -38.9 ps (341 endpoints, status counters and hops)
   * - worst ``beat_valid`` hold at FF / setup at SS
     - -26.4 / +47.9 ps
     - -9.1 / +15.5 ps
   * - mid station gate enable, setup at SS
     - +115.3 ps (after the ECO)
     - +42.5 ps

The setup miss is again the east station's slot gates behind the chain of BUFx12f, which the ECO mends. Most of the hold misses are the status counters' scan inputs and the partition hops, which the ECO repairs. The six ``beat_valid`` registers now miss hold by 4.0 to 9.1 ps instead of 18 to 26 ps.

The top's ECO
-------------

``make nancy_cmu-eco`` (commit ``5f5ff04``) read the routed top with the sign-off parasitics above. On those parasitics the partitions' registers stood 16.1 to 86.1 ps after the top's mean at SS and 9.8 to 66.6 ps at FF, and the ECO took eight stages off five partition taps::

    eco: u_run1 registers +68.5 ps (WC), +52.7 ps (BC) from the mean, stages of 36.4 and 25.0 ps, 2 taken off
    eco: u_run3 registers +86.1 ps (WC), +66.6 ps (BC) from the mean, stages of 36.0 and 25.0 ps, 2 taken off
    eco: u_run4 registers +16.1 ps (WC), +9.8 ps (BC) from the mean, stages of 29.6 and 19.9 ps, 0 taken off

It moved two sinks off the east station's buffer chain, and hold repair found 1,463 endpoints under its 10 ps margin, most of them hops whose receiving partition had moved earlier. Repair and the hold chains served all but six, the ``beat_valid`` registers, whose chains then went to their AND5 inputs (18 buffers in three passes). Its own timing before routing read setup +6.3 ps and hold -3.1 ps at ``beat_valid[4]``. It rerouted 2,670 nets.

Detailed routing stopped in its third round with DRT-1231 on the scan enable pin of ``u_block_builder/packer/out_data[164]``, a net that the ECO had not touched. The retry destroyed that net's wires and routed again, and its ten rounds ended at 503 markers, level from the fourth round::

    attempt 1    2,429  576  (DRT-1231 in round 2)
    attempt 2    2,939  1,078  989  505  503  503  503  503  503  503

The markers lie in the top-logic strip and the east station strip: 315 metal spacing, 124 shorts and 51 end-of-line keep-outs, 254 of them against VDD or VSS on M1 and M2 at the clock gates' output nets (``clknet_0_u_block_builder/packer/last_clock`` and others). A second ``detailed_route`` on the result, run by hand, took them to 173 in its first round and then stopped on the same DRT-1231. The flop's neighbours are registers and filler cells, none of them new, so the pin's lost access is not a placement change of the ECO. This is the next fix, and the ECO's database is the one signed off below.

Flat timing and checks on the r13 databases
-------------------------------------------

``scripts/flat_timing.sh`` read both netlists flat, every partition copy with the r11 partition's sign-off SPEF and the top with the SPEF that the timing part of the sign-off below extracted from the r13 ECO database (``signoff run signoff/nancy_cmu_eco.toml --only parasitics,slack,clocks,electrical,corners,routing --out build/signoff/nancy_cmu_eco_timing``). Four sessions, 5 to 6 minutes each, two at a time.

.. list-table::
   :header-rows: 1

   * - flat timing
     - r12
     - r13
   * - setup at SS, functional
     - -313.9 ps (338 endpoints, the misplaced chains)
     - -3.2 ps (2 endpoints, ``fill_tid[0]`` to ``beat_valid[0]``)
   * - hold at FF, functional and shift
     - -9.9 ps (142 endpoints)
     - -0.8 ps (3 endpoints: ``u_run2`` status into the counters, ``u_run2`` into the root buffer, ``beat_valid[4]``)
   * - mid station into ``u_run5``, setup at SS
     - -49.2 ps
     - +13.3 ps
   * - west fill ports into the station, setup at SS
     - -43.1 ps
     - -3.2 ps
   * - partitions' mean register arrival against the top's, SS
     - +20.7 to +116.9 ps
     - -9.9 to +20.1 ps
   * - shift mode at SS
     - passes
     - passes

Segment slack in functional mode (ps), from ``build/checks/flat_timing/buses_func.rpt``::

    segment                                  SS setup  SS hold  FF setup  FF hold
    fill ports -> u_fill_west_station            -3.2     30.7     155.8     -0.1
    u_fill_mid_station -> u_run5                 13.3    354.1     328.2    211.8
    u_run4 -> u_run3                            661.7     82.6     855.6     13.5
    u_run2 -> u_root_west_buffer                723.8     35.5     891.5     -0.2
    u_run3 -> u_root_east_buffer                715.2     68.3     875.9     20.8

``scripts/port_budgets.tcl`` wrote the six budget tables and SDC files of each mode, with 1,270 pin checks outside the partition's budget in functional mode, most of them hold at the inner stream pins. Those pins carry registered outputs of one partition into the next, whose hold the top pays with chains, so a pin's own hold budget of 0 ps against the mean is often broken while the flat path meets.

On the r13 top ECO netlist with the r11 partition ECO netlist: scan shift through all nine chains passes, the four-state reset simulation passes, and the latencies are 3 cycles (runs 0 to 2) and 4 cycles (runs 3 to 5) for a fill beat and 2 cycles for an output beat (``scripts/latency.py``, which now also writes ``latency.tsv``). ``scripts/vt_mix.tcl`` reads 0% SLVT. ``make bus-plan RUN=r13`` wrote ``doc/bus_plan.rst`` from the ECO database, the flat timing and those latencies.

Whole-die DRC
-------------

The sign-off's DRC check runs the flow's KLayout deck on a sample of the die's 10 um windows (a fifth of them on a die this size). A run of that deck over the whole of the partition's GDS was tried again, flat and in 20 um tiles on three threads (``tiles(20.um)`` in place of ``deep``, in a copy under the build folder), and was stopped after 68 minutes without a result. The deep mode of r12 had run out at 33 GB. No whole-die run exists for either level.

Sign-off of the top's ECO database
----------------------------------

``signoff run signoff/nancy_cmu_eco.toml --record -j 10`` (41 minutes, most of it the DRC sample) ended ``SIGNOFF FAIL``, 26 checks passed::

    FAIL  frozen       5 of 6 items passed     clock_tree: 13 changes (the tap stages the ECO took off)
    FAIL  electrical   9 of 13 items passed    slew 0.347 ns at SS on 5 pins (place15762/Y, place15533/Y)
    FAIL  slack        33 of 36 items passed   setup -2.6 ps at SS (2 endpoints), hold -1.8 ps at FF (1 endpoint)
    FAIL  routing      5 of 6 items passed     rules/Short/M6: inner_entry[1212] and inst:u_run2 at 503.418 153.232 um
    PASS  drc          3 of 3 items passed     the deck ran on 400 of the die's 1998 windows
    PASS  lvs, ir, power, gatesim, mutants, equiv, clocks, corners, placement, structure, crossings, grid, levels, goals

.. list-table::
   :header-rows: 1

   * - figure, nancy_cmu ECO database
     - r12
     - r13
   * - setup at SS
     - -174.3 ps (44 endpoints)
     - -2.6 ps (2 endpoints)
   * - hold at FF
     - -18.4 ps (12 endpoints)
     - -1.8 ps (1 endpoint)
   * - slew at SS
     - 1.326 ns on 575 pins
     - 0.347 ns on 5 pins
   * - routing check
     - passed
     - 1 short (M6, at ``u_run2``)
   * - static IR drop, worst node
     - 1.84%
     - 1.84% (12.9 mV)
   * - power at TT, workload activity
     - 149.2 mW
     - 148.7 mW

The routing check holds the non-default clock rules to the LEF's spacing, so most of the router's 503 markers, which are held to the wider rule, do not show in it, nor in the DRC sample. ``frozen`` failed on the clock tap cells that the ECO changes by design; ``signoff/nancy_cmu_eco.toml`` now lists them under ``[frozen] except`` with the reason, which this run did not yet read.

What failed or was not run
--------------------------

* The ECO's detailed routing did not converge (above). A second routing pass by hand on its result reached 173 markers and stopped on the same DRT-1231; it is not part of the flow, and the database signed off is the ECO's own.
* The fill valid decode keeps -2.6 ps of setup and -1.8 ps of hold, and five pins keep their slew.
* ``make handoff``, the partition's checks (its database did not change since r11) and the release run of ``make signoff`` were not run.
