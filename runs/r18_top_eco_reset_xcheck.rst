r18: the top's ECO at the new RTL, a partition bench, and an unknown at the east port
=====================================================================================

This run took the second r17 top build (commit ``ab12b58``, routed, GDS) through its ECO, the decode stage and sign-off, in the clean clone ``/var/cache/nancy-cmu/release`` with the kept build folder. The partition's stage databases were unchanged. ``make NUM_CORES=10 signoff-nancy_cmu run_reader-views nancy_cmu-eco nancy_cmu-eco-decode`` extracted both routed levels and ran the top's ECO at commit ``fe491bb``, the decode stage ran at commit ``8396256``, and ``signoff run signoff/nancy_cmu_eco.toml -j 10 --record`` followed. The partition was signed off again beside the ECO with a new testbench at its own ports.

The top's ECO
-------------

The ECO took the same seven stages off the same five partition taps as in the first r17 build, so the ``[frozen]`` exceptions of ``signoff/nancy_cmu_eco.toml`` hold as written (checked on the second build's ``6_final.odb`` before its ECO). It clocked the six fill valid registers from ``clknet_1_0__leaf_clock_tap_region_west_out_regs``, 18.3 ps ahead of the mean at SS, sized 8 drivers for slew and added 6 hold buffers and 2 delay buffers. On the sign-off parasitics its timer read::

    eco: before the repair          worst slack max 6.46    worst slack min -44.78
    eco: after the repair, before routing   worst slack max 9.90   worst slack min -0.29

Routing inside the ECO's own session failed. Each run routed the whole level again, and three of four stopped in their third round on a pin without access points, each time on a new scan pin of an untouched net::

    [ERROR DRT-1231] Pin u_version_filter/previous_key\[123\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_root_west_buffer/g_spare.g_slot\[0\].stored_entry\[113\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_version_filter/g_slot\[0\].stored\[232\]$_DFF_P_/SI does not have access point

The fourth run went 4,524, 2,273, 2,219, 1,701 and then stayed at 1,692 markers from its fifth round to its eleventh. The second session (``flow/nancy_cmu/eco_route.tcl``) read the written database and reached 0 markers in four rounds (2,326, 148, 67, 1, 0) in 35 minutes. The stage took 12,049 s, of which about 2.5 hours were the four routing runs in the first session.

The decode stage has the same kind of routing inside its session. It now leaves its nets unrouted and ``flow/nancy_cmu/route_session.tcl`` routes them in a new session (commit ``8396256``). The decode stage read setup +7.58 ps and hold -10.48 ps on the extraction of the ECO database, put 8 buffers at branch pins of hold paths and 4 on the ``u_run2`` hop, made 10 swaps on the fill valid decode and left 43 touched nets unrouted (94 nets without wires in the written database). The routing session took them from 302 to 260, 259, 2 and 0 markers in 37 minutes. The ECO stage itself was left as it was, so that its stage key still matches the database of this run. The same change there (its nets left to the second session) is the next change to the flow, and will rebuild the ECO.

The partition bench
-------------------

Ten mutants survived the top's and the partition's benches in r17. Nine of them cannot be seen at the ports of ``nancy_cmu``, for the reasons given in the testbench notes (section Logic that no port can observe). Two of those nine can be seen at the ports of ``run_reader``: the merge node's end flag without its reset raises ``inner_end`` as the partition enters reset, and a decoder that keeps its held start in the wrong states loses a start that reaches it before it is idle. ``tb/run_reader_tb.sv`` drives one partition at its own ports in three runs (0.2 s together) and is run by the partition's sign-off as an extra bench. It catches both (commit ``fe491bb``)::

    mutant 104 on, +test=reset: ERROR partition in reset at edge 77, but inner_end high after it (edge 78, time 86000)
    mutant 15 on, +test=jobs:  BENCH FAIL: no fill beat or inner transfer for 3000 cycles, 4 of 5 jobs ended

``signoff run signoff/run_reader_eco.toml -j 4 --record`` then passed again (SIGNOFF PASS, 28 checks, 1,519 s), with survivor 21 alone, which no port of either level can show, and the same recorded figures as r17.

An unknown at the east port
---------------------------

``make checks`` on the ECO databases of both levels stopped at the four-state reset simulation::

    ERROR out_tvalid is X out of reset (time 49000)
    ERROR out_tlast is X out of reset (time 49000)
    ERROR out_tuser is X out of reset (time 49000)
    ERROR out_tvalid is not 0 with no job (time 472000)
    XCHECK FAIL: 4 errors

The unknown comes from the start handshake. Since commit ``1962dca`` the ring node's start acknowledge takes no reset. In the netlist it stays unknown after both resets, the core's request follows the synchronized acknowledge and so does the ring node's view of that request, so the two never leave X. From the core's request the unknown reaches ``job_control``, the block builder, the output credit counter and the output and east stations. With the top's RTL in place of its netlist (the partition as its netlist) the same simulation passes, because an ``if`` on X takes its ``else`` branch. By reasoning, not by a run: silicon starts from 0 or 1, and with either value the handshake settles within a few ring cycles, so the design functions. The four-state check cannot show that, which is what it exists to catch. The check is a target of the specification all the same, so it stays failed, and ``signoff/pending`` lists it as ``reset_xcheck``.

The fix is an RTL change: the ring node clears the acknowledge while its view of ``core_rst_n`` is asserted. The core discards a start handed over before its reset, so clearing the acknowledge then loses nothing, and a ring reset alone still leaves it. It needs a new top build, which did not fit in this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (RTL before ``1962dca``)
     - r18
   * - top sign-off of the ECO database
     - SIGNOFF PASS, 30 checks, setup +5.4 ps, hold +4.9 ps
     - SIGNOFF PASS, 29 checks, setup +2.6 ps at SS (``fill_tvalid`` into ``u_fill_west_station.u_data_gate.u_icg/ENA``), hold +0.3 ps at FF (``fill_tdata[44]`` into ``beat_data[44]``)
   * - flat timing across both levels
     - setup +1.0 ps at SS, hold +3.5 ps at FF
     - setup +6.5 ps at SS, hold +1.6 ps at FF; shift mode meets, worst ``scan_en`` setup +3,459 ps at SS
   * - four-state reset simulation
     - pass
     - fail, ``out_tvalid``, ``out_tlast`` and ``out_tuser`` unknown
   * - scan shift through every chain
     - pass
     - pass (run_reader 4 x 1,230, nancy_cmu 8 x 4,929 to 4,931 and 1 x 499 flops)
   * - utilization and Vt mix
     - 54.18%, 0% SLVT
     - 54.18%, 0% SLVT
   * - fill and output latency
     - 3 and 4 cycles, 2 cycles
     - 3 and 4 cycles, 2 cycles

.. figure:: pictures/nancy_cmu_r18_eco.png

   The top's ECO database after the decode stage (``scripts/layout_picture.tcl``).

The top's sign-off ran for 43 minutes, the sampled DRC windows taking most of it::

    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    10 of 10 items passed, 202 s
    PASS  routing      6 of 6 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 2519 s
    SIGNOFF PASS nancy_cmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Port skew was 27.9 ps at SS, clock slew 55.2 ps at TT, and static drop 1.84% on VDD. Flat timing is ``scripts/flat_timing.sh`` on the sign-off extraction of both ECO databases. Because ``make checks`` stops at its first failure, its steps after the reset simulation (latencies, flat timing) were run by hand in the clone with the same commands.

Not run
-------

* ``make drc-whole``, ``make handoff`` and ``make bus-plan`` did not run.
* The ECO stage's own routing was not changed, so a rebuild of the ECO from this commit repeats the four failed runs.
