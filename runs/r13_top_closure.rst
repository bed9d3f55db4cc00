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
* **Hold at a branch.** Where setup holds an endpoint's chain short, the ECO puts the chain at the latest input pin of the hold path whose own setup slack allows it, and a last pass with 2 ps of hold and 3 ps of setup takes what is left.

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
