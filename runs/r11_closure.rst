r11: new outline, both levels rebuilt, the partition's ECO
=========================================================

Both levels were rebuilt from synthesis on the outline of the RTL-freeze table (partition 155.52 x 140.64 um, die 1,107.344 x 176.04 um), with the fixes that r10's review called for. The build folder started empty, so every stage ran. The commit messages of this run call its builds s13.

run_reader
----------

Changes against r10:

* The two SRAMs of a column stand 0.48 um apart (commit ``f04c450``). Abutted, the lowest M4 pin of the upper SRAM (``rd_out[0]``, the net ``macro_data[512]`` or ``macro_data[0]``) lay 48 nm above the lower SRAM's M4 obstruction. The technology LEF counts that obstruction as wide metal, which needs 72 nm (``SPACINGTABLE ... WIDTH 0.025 0.072``), so the router could not clear the marker in r05, r08 or r10. The macro pins were on their tracks all along, which the placement check confirms.
* Placement density 0.50, ``scan_en`` as a planned tree of BUFx4f with at most 24 loads, and a buffer at every scan input (commits ``f9a77d4`` and ``77da35e``).

Global routing ended with no overflow and 382,845 um. Detailed routing converged in six rounds and 1,740 s on 8 threads (9,739 s on 5 threads in r10), with no marker left:

::

    round        0       1      2      3   4  5
    violations   12,668  2,045  1,351  48  1  0

The first sign-off of this database stopped in five checks with a netlist that yosys would not read::

    ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

``distribute_scan_enable`` had named each buffer's output net after the buffer, and the top's grouped tie cells did the same. The nets now end in ``_out`` (commit ``96e7790``), and the placed-design check of CI fails on any net that is named like an instance. It failed on this run's placement with ``272 nets share the name of an instance, scan_enable_0_116 first``. The partition was placed and routed again with the fix, and gave the same global route and the same detailed-routing rounds.

``signoff run signoff/run_reader.toml -j 5`` on the rebuilt database passed every check but one hold path and the pending rows that nothing fails under any more (the two M4 markers and the scan port buffer): setup +6.3 ps at SS, port skew 22.3 ps, clock slew 50.1 ps, DRC and LVS clean, utilization 53.95%. The hold path runs from ``scan_in[1]`` through its port buffer and one hold buffer of the route stage into the first flop of chain 1 (``u_entries.count[2]``), -14.8 ps at FF, because that flop's clock arrives 38 ps after the mean from which the port's input delay counts.

The partition's ECO
-------------------

The ECO works on the routed database with sign-off's parasitics: repair of slew, setup (10 ps margin) and hold (10 ps margin), legalization of new and resized cells, and routing of the nets whose pins changed. Its first run left the scan path at -17.3 ps (``RSZ-0064 Unable to repair all hold checks within margin``) and was stopped. ``flow/lib/eco.tcl`` now puts a chain of BUFx2 ahead of each hold endpoint that the repair leaves (four on that pin, two on ``u_merge/b_smaller[0]``).

The second run routed clean in 1,778 s on 4 threads, and its sign-off passed hold but failed setup: 207 outer stream inputs at -31.5 ps at SS. The ECO session had not applied the flow's cell list, so hold repair used HB4xp67, which takes 93 ps at SS::

    outer_entry[226] (in)                       1.1413
    hold8810/Y (HB4xp67_ASAP7_75t_L)   0.0927   1.2340
    ...
    -0.0315   slack (VIOLATED)

The ECO now applies ``DONT_USE_CELLS`` and keeps the setup margin during hold repair (commit ``dc0c18b``). Its third run inserted 667 hold buffers, with setup at +9.5 ps and hold at +9.0 ps in the ECO's own timing, and rerouted 1,325 nets.

Detailed routing in the ECO still visits the whole partition in its first rounds, about 9 minutes a round on 4 threads beside the top's routing, although only the rerouted nets change. The rounds are bounded at ten.

Its sign-off, ``signoff run signoff/run_reader_eco.toml --record -j 4``, is given below the top's part.

nancy_cmu
---------

The top was synthesized on the views of the routed partition before its ECO. The ECO changes cells under the partition's obstructions only, and ``make run_reader-eco-abstract`` checks that the ECO database's abstract is the same file: it printed ``the abstract equals the one that the top was built with``. The top's ECO and its sign-off read the views of the ECO database.

Changes against r10, all tried here for the first time at the top:

* The constant inputs of ``u_run0`` and ``u_run5`` are tied in groups of up to eight pins on one tie cell beside them (618 pins), instead of one tie cell whose net ran along the partition's edge.
* ``scan_en`` is a planned tree (10,464 loads, 512, 32 and 2 buffers by level).
* Leaf clusters of the clock trees below the taps are at most 30 um across (commit ``f8211f3``).

Synthesis took 82 s, placement 246 s, the clock tree 176 s, global routing with its repair 8 minutes and detailed routing 55 minutes on 9 threads (10,291 s on 10 threads in r10, stopped at 30 rounds). The router converged with nothing left:

::

    round        0       1      2      3   4   5  6
    violations   18,739  3,031  2,349  70  13  6  0

The tie-off nets, which held every marker and the LVS short of r10, now route clean. Global routing ended with no overflow and 948,703 um.

``signoff run signoff/nancy_cmu.toml --only parasitics,slack,clocks,electrical,corners,routing,placement -j 6`` on the routed top, with the partition views of the first ECO run, gave:

::

    PASS  placement    4 of 4 items passed
    OPEN  electrical   9 of 13 items passed      slew 0.340 ns at SS on 4 pins (place15816/Y)
    FAIL  slack        30 of 37 items passed     hold -55.4 ps at FF, 352 endpoints
    OPEN  clocks       13 of 16 items passed     port skew 62.0 ps at SS, clock slew 110.1 ps at TT
    FAIL  routing      6 of 8 items passed       only the stale pending rows of r10's markers

Setup is met at +2.9 ps at SS (-1.8 ps in r10). The mean register clock arrival is 670.8 ps at SS and 408.5 ps at FF behind the clock port. The trunk alone takes 457 ps at SS to the western end (seven BUFx24 repeaters and nodes), and the taps' delay chains bring the nearer regions to the latest one, which is what sets the insertion delay. The port skew miss is the west station, whose registers sit 56 ps before the mean at SS and 16 ps after it at FF: the chain lengths balance the two corners only on average.

The top's ECO first crashed in its first setup pass (signal 11 in ``Resizer::stitchTrees`` under ``UnbufferMove::doMove``). Setup repair in the top's ECO now skips buffer removal. The tap delay step of the ECO added no buffer at the west tap, because its limit of 25 ps after the mean at FF allowed none with the west registers already 16 ps late there.

The second try stopped on a buffering move (``RSZ-0074 Failed to build tree from global routes for pin 'input951/Y' and net 'net950'``), so setup repair in the top's ECO now only sizes. The third try repaired setup to -13.3 ps and hold to -38.9 ps in its own timing (``RSZ-0064``), and the delay chains that it then put at 27 hold endpoints of the west station took those input paths to -105.7 ps of setup. The chains do not look at setup, and at the west station they cannot help: its registers are early at SS and late at FF, so hold at FF and setup at SS squeeze the same input paths. Detailed routing of its 5,182 nets then stopped in its third round, after 30 minutes::

    [ERROR DRT-1231] Pin u_block_builder/packer/last_key\[79\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_root_east_buffer/in_entry\[185\]$_DFF_P_/SE does not have access point

The top therefore has no ECO database in r11. The next top run needs three changes: the west station's clock branch built to track the mean at both corners, the delay chains bounded by the endpoint's setup slack, and the ECO's router given the nets at pins without access points to route again.

run_reader sign-off
-------------------

``signoff run signoff/run_reader_eco.toml --record -j 4`` on the third ECO database ended::

    SIGNOFF PASS run_reader_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (before ECO)
     - r11 before ECO
     - r11 after ECO
   * - setup at SS
     - +10.9 ps
     - +6.3 ps
     - +7.6 ps
   * - hold, worst corner
     - -13.0 ps (SS)
     - -14.8 ps (FF)
     - +9.5 ps
   * - port skew
     - within limit
     - 22.3 ps
     - 22.2 ps
   * - clock slew
     - within limit
     - 50.1 ps
     - 50.2 ps
   * - router markers
     - 2 (M4, SRAM pins)
     - 0
     - 0
   * - utilization
     - 52.93%
     - 53.95%
     - 54.18%
   * - placed cells
     - 37,147
     - 37,080
     - 37,748

The ECO added 668 cells and moved or resized none (``frozen`` passes). Static drop is 0.45% (3.1 mV) at 1.5 mW a SRAM, an estimate on the abstract SRAM model, and power 20.5 mW at the sustained workload. Mutants, coverage, gate-level simulation, DRC and LVS pass. The previous pending rows of the partition are gone. ``scripts/scan_shift.py`` on the ECO netlist shifts through all four chains (4 x 1,230 flops, 0 errors, 42 s), and ``scripts/utilization.tcl`` reads 54.18%.

Not run on r11
--------------

The top's ECO did not complete (above), so the top's hand-off database has no sign-off, and the top's deck, LVS, IR and gate-level checks did not run on r11. Flat timing, the bus plan, the port budgets, the scan shift of the top, the Vt mix, the four-state reset and latency simulations and ``make handoff`` did not run on r11 either.
