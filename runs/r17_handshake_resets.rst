r17: start and status handshakes against resets, scan_en timed in shift mode
============================================================================

This run rebuilt both levels after an RTL change to the control ring's start and status handshakes and a change to the shift-mode SDCs. The build folder was empty again, so the partition was built from synthesis as well, from a clean clone with ``make NUM_CORES=10 run_reader-abstract run_reader-views``, and the top from commit ``a1fe3d1`` with ``make NUM_CORES=10 nancy_cmu-final`` and then ``make NUM_CORES=10 signoff-nancy_cmu_eco``. A fault in the top's clock stage (below) made a second top build from the clock stage necessary, at commit ``ab12b58``.

Causes and fixes
----------------

Four defects broke rules of the Interface specification with legal input. Each was reproduced by a new testbench phase on the RTL before the change (commit ``431c197``) and passes after it.

* **A start pending at a core reset was lost.** The core's start request stays high for five core edges after ``core_rst_n`` falls, and for the whole reset when ``core_clk`` is stopped, so the ring node handed the pending start to a core in reset. The ring node now stops handovers as soon as ``core_rst_n`` is asserted, through a second reset synchronizer of ``core_rst_n`` on ``ring_clk`` whose release comes one ring cycle after the request synchronizer has settled (commit ``1962dca``).
* **A ring reset just before a handover did not cancel the start.** The ring node's reset is one pipeline stage behind its synchronizer, so the handover could still fire at the first ring edge of the reset. The output of the ring reset synchronizer, asserted asynchronously, now stops handovers too. The ring's start acknowledge takes no ring reset, and the held configuration follows the registers until the handover and then holds while the acknowledge is high, so a start already handed over survives a ring reset at any clock ratio and the held copy's clock gate never sees the asynchronous gating.
* **A core reset reloaded the status copy while the ring node could capture it.** The synchronous reset cleared the copy acknowledge while the ring's request was still high, so the copy reopened with cleared counters. The acknowledge now stops during a core reset instead of clearing, and nothing is copied in reset.
* **BUSY 0 with the error flag of the job before.** ``BUSY`` and ``LAST_JOB_ERROR`` entered the copy three core cycles ahead of ``JOBS_DONE``. ``LAST_JOB_ERROR`` now takes the same three cycles, and the copied ``BUSY`` reads 1 while the core is busy or was in those cycles (commit ``2382ac7``). A delay of ``BUSY`` alone left a hole, found while the specification was checked against the RTL. With ``core_clk`` far below ``ring_clk`` the first copy after a handover can be loaded three core cycles after the start and cleared the ring node's BUSY hold during a job. A unit simulation of ``ring_node``, ``job_control`` and ``status_counters`` at core half periods of 12, 20 and 40 ns, with the acknowledge seen 3 ns late, then gave no ring cycle with START 0 and BUSY 0 during a job in 400 jobs each.

The testbench phases, from its own record of the runs on both RTLs::

    before 1962dca   core_reset FAIL (29 errors), ring_reset FAIL (3), crc FAIL (5)
      ERROR CONTROL reads 00000000, expected 00000001 (mask ffffffff) after START written in core reset with core_clk stopped
      ERROR core reset 1 ns after the last beat, 9.4 ns before the handover: CONTROL.START reads 0 in the reset
      ERROR ring reset 3.5 ns before the handover, with START still 1: the cancelled job ran
      ERROR BLOCKS_IN reads 0 23 ns into a core reset, expected the 6 copied before it (24 of 40 reads wrong)
      ERROR job 119: the first STATUS read with BUSY 0 has LAST_JOB_ERROR 0 after a CRC error
    after            all 12 runs pass

**scan_en was timed in no mode.** The shift SDCs held it at 1 and the flat timing script false-pathed it. The shift SDCs now leave it free and budget it at half the 10 ns period, against ``core_clk`` at both levels and also against ``ring_clk`` at the top. The first form of the top's SDC false-pathed the pairing of one clock's budget with the other clock's registers, and the early sign-off on the top's synthesized netlist failed on it::

    FAIL  constrained  18 of 19 items passed, 37 s
            fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring_node/u_config_gate.u_icg/SE, ...

A ``set_max_delay`` of one shift period with ``-through [get_ports scan_en]`` replaced the false paths (commit ``cece29d``), and the early checks pass at both levels (``constrained`` 19 of 19).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (r11 partition, r13 to r15 top)
     - r17
   * - partition detailed routing, violations by round
     - 12,668  2,045  1,351  48  1  0
     - the same
   * - partition sign-off of the ECO database
     - SIGNOFF PASS, setup +7.6 ps, hold +9.5 ps, 22,470 timed endpoints
     - SIGNOFF PASS, setup +7.6 ps, hold +9.5 ps, 27,408 timed endpoints
   * - partition ``scan_en`` in shift mode
     - not timed
     - setup +4,376 ps at SS (to ``u_decoder/u_head_gate.u_icg/SE``), hold +43.7 ps at FF
   * - top global route, wire length and setup after repair
     - 962,259 um, +0.1 ps
     - first build: 963,359 um, -29.6 ps at ``u_fill_mid_station.u_data_gate.u_icg/ENA``
   * - top detailed routing, violations by round
     - 19,931  3,214  2,317  89  4  1  1  0
     - first build: 19,091  3,069  2,229  63  4  4  0
   * - top ``scan_en`` in shift mode, first build, routed database before the ECO
     - not timed
     - setup +3,403 ps at SS (ring_clk, ``u_ring_node/counter[24]``), hold +90.7 ps at FF (core_clk)

The partition's RTL did not change, so its layout repeated r11 and r16 round by round. ``signoff run signoff/run_reader_eco.toml -j 4 --record`` ran twice, at 16:21 and, after the final testbench had been committed, at 18:12, and both ended with ``SIGNOFF PASS run_reader_eco: 28 passed``. Only two recorded figures changed: 27,408 timed endpoints instead of 22,470, because shift mode now times the scan enables and the clock gates' test enables, and 1 exception instead of 2, since the case analysis on ``scan_en`` is gone. The ``scan_en`` figures above come from the sign-off's parasitics and the committed shift SDCs, in a short OpenSTA session of their own, because sign-off reports only the worst paths. The top's figures are of its first build (see below), routed, before the ECO, with the partition's ECO views.

On the new RTL and testbench, ``signoff run signoff/nancy_cmu.toml --only design,bench,mutants,coverage`` passes: 12 runs, 985 of 985 lines and 389 of 389 branches, 26 of 30 and 17 of 20 mutants caught. The survivors (``stream_buffer`` of ``u_run0`` and ``u_run5``, whose outer inputs are tied to an ended stream, bit 19 of a counter, the west end source's reset, one merge compare term) lie outside this change, and no test was added for them in this run.

.. figure:: pictures/nancy_cmu_r17_route.png

   The first r17 top build, routed, before its ECO (``scripts/layout_picture.tcl``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run_reader
     - nancy_cmu, first build
   * - synthesis
     - 58 s
     - 76 s
   * - floorplan
     - 31 s
     - 33 s
   * - placement
     - 190 s
     - 326 s
   * - clock tree
     - 145 s
     - 365 s
   * - routing
     - 1,503 s
     - 3,940 s
   * - final report and GDS
     - 146 s
     - 122 s
   * - ECO, its routing, report and GDS
     - 1,029 s
     - started at 17:27, stopped at 19:52 with the first build
   * - sign-off of the ECO database (``-j 4``)
     - 1,883 s
     - not run

The first top build: a fill valid register on a gated clock
------------------------------------------------------------

To have the top's figures before its ECO, ``signoff run signoff/nancy_cmu.toml -j 5`` ran on the first top build while its ECO was routing. ``crossings`` (10 of 10, the new synchronizer included), ``bench``, ``structure`` and ``placement`` passed, but the routed netlist was wrong::

    FAIL  equiv        5 of 6 items passed, 387 s
            fail registers: 1 of 10425 registers' next states differ from the synthesised netlist: u_fill_west_station.beat_valid[5]
    FAIL  rtl          5 of 6 items passed, 505 s
            fail registers: 1 of 10427 registers' next states differ from the RTL: u_fill_mid_station.beat_valid_in
    ERROR power        0 of 1 items passed, 565 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: stopped after 41 errors

The clock stage moves each fill valid register to the earliest cluster buffer within 20 um, for hold at the fill port. In this build the earliest one near ``beat_valid[5]`` belonged to the west station's gated data clock, so the register loaded only when that gate was open::

    clock: u_fill_west_station.beat_valid\[5\]$_SDFF_PN0_ moved to clock_split_clknet_leaf_7_u_fill_west_station_data_clk_1, 15.8 ps earlier at WC

Nothing in the step excluded gated trees, and in r12 to r16 no gated cluster happened to be the earliest. The step now skips every cluster whose clock passes a clock gate (commit ``ab12b58``). On the first build's clock database the test marks all data clock clusters of the west station as gated and the port register taps as ungated. The sign-off run and the ECO of the first build were stopped, and the top was built again from its clock stage. The first build's other failures (hold at FF down to -46.5 ps in the root merge node's scan paths, slew up to 0.343 ns on 12 pins, LVS against the partition's ECO GDS) are what its ECO stage repairs, and were not looked at further.

Not run
-------

* The first build's ECO took seven stages off five partition taps and clocked the six fill valid registers 16.5 to 18.8 ps ahead of the mean at SS, and its repair ended at +7.2 ps setup and +0.4 ps hold on the sign-off parasitics. Its routing runs stopped twice on pins without access points (``u_version_filter/previous_key[123]`` SI, a ``u_root_west_buffer`` SE pin), and each run took 30 to 40 minutes. It was stopped with the first build. The ``[frozen]`` exceptions in ``signoff/nancy_cmu_eco.toml`` are the cells that this ECO changed, and must be compared with what the second build's ECO changes.
* The second top build, from its clock stage (360 s), routing (3,945 s, violations by round 19,228  2,887  2,191  88  6  6  0, global route 963,312 um with -25.6 ps at ``u_fill_mid_station.u_data_gate.u_icg/ENA``) and final stage (110 s), reached GDS at 21:09, with ``beat_valid[5]`` on the west port register tap's cluster. It was not signed off, and its ECO was not started. The top's ECO, decode stage and sign-off, the flat timing and ``make checks`` did not run on a top with the new RTL, so no top figure in this record is a sign-off figure.
* ``make drc-whole`` did not run.
