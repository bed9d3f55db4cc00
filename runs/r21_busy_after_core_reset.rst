r21: BUSY after a core reset at a start handover, and both levels laid out again
================================================================================

This run took the RTL of commit ``fc1ee7b`` through both levels, from an empty build folder on a new machine, with ``make -j2 NUM_CORES=10 run_reader-views signoff-nancy_cmu``, ``make NUM_CORES=10 nancy_cmu-eco`` and ``make NUM_CORES=10 nancy_cmu-eco-decode``. It holds the two handshake changes of ``795984f`` and ``5b82668`` and the change below.

BUSY held after a core reset
----------------------------

The ring node reads ``STATUS.BUSY`` as 1 from a start handover until a status copy that it requested after the core's start request fell has arrived. It sets ``handoff_done`` when it sees the request fall with its start acknowledge high. Since ``795984f`` a core reset clears that acknowledge. A core reset that came after a handover, before the ring node had seen the request fall, cleared the acknowledge first, so ``handoff_done`` never rose and ``BUSY`` read 1 with no job running until the next handover or a ring reset.

The ``core_reset`` bench run already placed a core reset at 24 steps of 1 ns (a quarter of a ring cycle) after the last beat of a job with the next start pending, from 9.4 ns before to 13.7 ns after the handover. It now also reads ``STATUS`` after each step: after a job that did not run, 200 ring cycles after the release, and 40 ring cycles after the last beat of a job that did run. With the ring node of ``fc1ee7b^`` it fails on 8 steps::

    ERROR STATUS reads 00000001, expected 00000000 (mask 00000001) with no job running after a core reset 11 ns after the last beat, 0.7 ns after the handover (time 57044000)
    ...
    ERROR STATUS reads 00000001, expected 00000000 (mask 00000001) with no job running after a core reset 18 ns after the last beat, 7.7 ns after the handover (time 72632000)
    BENCH FAIL: 8 errors

The ring node now also sets ``handoff_done`` while its view of ``core_rst_n`` is asserted (``fc1ee7b``). The copy request is held at 0 in that reset, so the first copy after the release is requested after ``handoff_done`` and clears the hold, and it carries the core's ``BUSY`` of 0. With it the ``core_reset`` run passes, and so do all 16 bench runs, coverage and mutants (``signoff run signoff/nancy_cmu.toml --only lock,design,bench,mutants,coverage``, 0.989 input entries a cycle). ``scripts/reset_xcheck.py`` passes in its three release orders on the synthesized top netlist at ``fc1ee7b`` (96 s).

The partition
-------------

``run_reader`` is unchanged. Rebuilt from empty it took 39 minutes to GDS (routing 28 minutes) and 19 minutes for its ECO and views, and ``signoff run signoff/run_reader_eco.toml -j 4 --record`` gave SIGNOFF PASS with 29 checks passed and the figures of r11 (setup +7.6 ps, hold +9.5 ps), so ``runs/signoff.csv`` did not change.

The top to GDS
--------------

The clock stage inserted 964 hold buffers, against 4,860 in r20, and read::

    worst slack min -6.13
    worst slack max 2.60

The top took 85 minutes from synthesis to GDS, of which 66 were detailed routing. Global routing ended with no overflow on any layer, where r20 had 238 on M6 at the east strip's corner with ``u_run5``. Its repair left -13.8 ps (TNS -49.3 ps) on five fill port inputs of the west station (``beat_data[193]`` the worst). Detailed routing went from 18,405 markers to 2,981, 2,157, 60, 3, 2, 2 and 0 in 3,970 s.

The ECO
-------

On the sign-off extraction of the routed database the ECO read::

    worst slack max -8.37
    worst slack min -47.31
    tns max -8.91

It took the last stage off the taps of ``u_run1`` to ``u_run4``, whose registers sat 21.0 to 46.8 ps after the mean at SS. It left the fill valid registers on their clock, since its source would have been 35.6 ps ahead of the mean, moved 19 sinks off buffer chains and sized 5 drivers for slew. Before routing it read setup +7.21 ps and hold +6.31 ps. The ``[frozen]`` exceptions of ``signoff/nancy_cmu_eco.toml`` now list the four removed stages and the cell that each drove.

Its session routed the whole level from 18,698 markers to 3,079, 2,024, 64, 1, 1 and 0, and the stage took 3,394 s. On the sign-off extraction of that database the decode stage read setup +1.62 ps at SS and hold +5.18 ps at FF, so the r20 miss on the builder's reset pipeline did not come back.

The decode stage
----------------

The decode stage now sizes the paths that the ECO's routing session left short of setup, on the sign-off extraction of the ECO database, before it balances the fill valid decode (``flow/nancy_cmu/eco_decode.tcl``, commit ``7e31f81``). Only sizing and pin swaps are allowed there, because a new cell's wires would have no parasitics. With a margin of 5 ps it found 2 endpoints, resized one cell and swapped the pins of another::

    worst slack max 1.62      (before)
    eco decode: after setup sizing
    worst slack max 5.76
    worst slack min 5.18

The decode balance then swapped 3 cells (worst margin 4.3 ps), and the stage read setup +7.33 ps and hold +5.18 ps before routing 12 nets again. Its routing session went from 319 markers to 299, 299 and 0 in one run.

The first sign-off of that database failed one check, and was stopped once the timing checks had passed::

    FAIL  electrical   11 of 13 items passed, 236 s
            fail slew/func/SS: 2 pins over; worst place16186/Y 0.3335 ns (at most 0.32), place15622/Y 0.3293 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 238 s
    PASS  frozen       7 of 7 items passed, 255 s

Both are BUFx3 in the north corridor that drive fill bus bits to the pins of ``u_run4`` and ``u_run5``, 107 to 275 um away. The ECO had sized five such drivers on the route stage's extraction, and its routing session then made these two slower. The decode stage now also sizes the driver of every pin over the slew limit on its extraction to the largest size of its family up to x6 (commit ``e30494c``). The ECO's database was restored from a copy taken before the first decode stage, and the stage was run again::

    eco decode: place15622 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for slew
    eco decode: place16186 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for slew
    eco decode: 2 drivers over the slew limit, 0 left

It read setup +7.33 ps and hold +5.18 ps before routing 16 nets, and its routing session again went from 319 markers to 299, 299 and 0.

Sign-off and checks
-------------------

``signoff run signoff/nancy_cmu_eco.toml -j 10 --record`` on the database of the second decode stage took 52 minutes and ended::

    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  frozen       7 of 7 items passed, 222 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1698 s
    SIGNOFF PASS nancy_cmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +6.5 ps at SS (``fill_tid[0]`` into ``u_fill_west_station.beat_valid[4]``) and hold +5.3 ps at FF (``u_root_west_buffer/head_end`` into the scan input of the mid station's ``beat_data_out[210]``). The worst slew is exactly at its limit, 0.32 ns at SS on ``place16147``, another BUFx3 of the fill bus. Port skew is 29.8 ps at SS and 20.5 ps at FF, clock slew 54.9 ps at TT, and static IR drop 1.84% on VDD and 1.74% on VSS. ``runs/signoff.csv`` holds the new figures.

The commands of ``make checks`` were run on the ECO databases and netlists of both levels, the first five beside the sign-off and flat timing once the sign-off had written its netlist and extraction. All passed: utilization 54.18%, no SLVT cell in either level, scan shift through the 4 partition chains (4 x 1,230 flops) and the 9 top chains (8 x 4,929 to 4,932 and 1 x 499 flops), the four-state reset simulation in its three release orders with every register read, fill latency 3 cycles (runs 0 to 2) and 4 (runs 3 to 5), output latency 2 cycles, and flat timing::

    func SS   core_clk setup WNS 4.0    hold WNS 24.2
    func FF   core_clk setup WNS 131.9  hold WNS 5.3
    flat_timing.sh: PASS at func and shift, SS and FF

The same checks, apart from flat timing, had also passed on the netlists of the first decode stage.

Results
-------

The r20 column is the ECO at ``bb57a8b``, which was not taken through the decode stage or sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (RTL ``5b82668``)
     - r21 (RTL ``fc1ee7b``)
   * - ``core_reset`` bench run with the ``STATUS`` read after each step
     - not run (fails with that RTL's ring node, 8 of 24 steps)
     - pass
   * - hold buffers at the top's clock stage
     - 4,860
     - 964
   * - global routing overflow of the top
     - 238
     - 0
   * - route stage markers of the top
     - 5 shorts with ``u_run5``
     - 0
   * - partition tap stages taken off by the ECO
     - 7 on 5 taps
     - 4 on 4 taps
   * - top setup at SS after the ECO (sign-off extraction)
     - -15.4 ps
     - +1.6 ps
   * - top sign-off
     - not run
     - SIGNOFF PASS, 30 checks, setup +6.5 ps, hold +5.3 ps
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - flat timing
     - not run
     - pass, setup +4.0 ps at SS, hold +5.3 ps at FF
   * - four-state check, scan shift, latencies on the ECO netlists
     - pass on the ECO at ``aad39da``, not signed off
     - pass

.. figure:: pictures/nancy_cmu_r21_eco.png

   The top's ECO database after the decode stage (``scripts/layout_picture.tcl``).

Not run
-------

* ``make signoff`` as one command. The stages were run with their own make targets and the sign-offs and checks by their commands, in the order that ``make signoff`` uses.
* ``make drc-whole`` and ``make handoff``.
* The sign-off of the first decode stage's database was stopped after its timing checks, so its DRC, LVS, IR and mutant checks did not run.
* The ECO's chain shortcut left four hold chain buffers on the fill bus with no load (their output nets are single-pin nets without wire, which ``make bus-plan RUN=r21`` reports as 4 fill bus nets without wire). They were not removed.
* Why the global router counted M6 capacity inside the east edge of ``u_run5`` in r20. The r21 placement gave no overflow there.
