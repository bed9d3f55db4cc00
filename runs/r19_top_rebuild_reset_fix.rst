r19: the top rebuilt with a reset on the start acknowledge, and its ECO routed from guides
========================================================================================

This run rebuilt the top from synthesis to GDS at commit ``795984f``, in which the ring node clears its start acknowledge while its view of ``core_rst_n`` is asserted, and took the result through the ECO, the decode stage and sign-off. It ran in the clean clone ``/var/cache/nancy-cmu/release`` with the kept build folder, so the partition's stage databases and its r18 sign-off stand unchanged. ``make NUM_CORES=10 nancy_cmu-final`` ran first, then ``make NUM_CORES=10 signoff-nancy_cmu run_reader-views nancy_cmu-eco nancy_cmu-eco-decode``, ``signoff run signoff/nancy_cmu_eco.toml -j 10 --record`` and ``make checks``.

The reset fix
-------------

The r18 record traced the unknown outputs to the ring node's start acknowledge, which had no reset, and to the core's start request, which follows the synchronized acknowledge. The acknowledge is now cleared while the ring node's view of ``core_rst_n`` is asserted. The core discards a start handed over before its reset, so the clear loses nothing, and a ring reset alone still leaves the acknowledge as it is. The four-state reset simulation on the synthesized netlists of the two builds, each with the partition's ECO netlist, shows the change::

    r18 1_synth.v:  out_tvalid X unknown at 49000 ... reset xcheck: FAIL after 76 s
    r19 1_synth.v:  XCHECK PASS ... reset xcheck: PASS after 41 s

The top bench passed its 16 runs on the new RTL (input entries per cycle 0.989), and ``signoff run signoff/nancy_cmu.toml --only design,bench,mutants,coverage`` passed with the same seven survivors as before the change.

The top build
-------------

Synthesis to GDS took 74 minutes, of which detailed routing was 53 (19,627, 2,866, 2,239, 67, 6, 6 and 0 markers). On the sign-off extraction of the routed database the ECO read setup -134.0 ps and hold -90.3 ps. The partitions' registers now sit later against the top's mean clock arrival than in r18 (``u_run3`` +88.6 ps at SS against +58.0 ps), so the ECO took ten stages off six partition taps (seven off five in r18). The ``[frozen]`` exceptions of ``signoff/nancy_cmu_eco.toml`` were changed to those stages and to the cell after each chain, read from this build's ``6_final.odb`` before the ECO (commit ``0c327bf``). After the repair, before routing, the ECO's timer read::

    eco: after the repair, before routing
    worst slack max 7.57
    worst slack min 0.04

Routing the ECO
---------------

The ECO first left its 3,493 changed nets to a new routing session. That session stopped on a pin without access points in three runs of three, each time on a pin of a net that was routed before the session and that a round had ripped up::

    [ERROR DRT-1231] Pin u_version_filter/g_slot\[0\].stored\[91\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_status_counters/job_done_pulse$_SDFF_PN0_/D does not have access point
    [ERROR DRT-1231] Pin u_root_east_buffer/next_entry\[17\]$_DFF_P_/SI does not have access point

Each net so unrouted routed without a stop in the next run, and the next stop came on a new pin, about 25 minutes into each run. The first retry also failed to find its pin, because the database keeps the escaped name (commit ``2b21308`` looks for both forms). The pin access step of the session covers every instance (32,972 groups), so the cause is not a cell left without access points. The flow's route of the whole level from its guides has never stopped so, so the ECO now removes every signal and clock wire and keeps the guides of its incremental global route, and the session routes the whole level (commit ``79b13bc``).

The routed ECO
--------------

The session reached 0 markers in seven rounds (19,598, 2,991 and down to 6, 6 and 0), and the ECO stage took 3,090 s, against 12,049 s in r18. The decode stage then read the sign-off extraction of that database and found setup far off::

    worst slack max -412.78
    worst slack min 0.79

A report on the same database and extraction (OpenROAD, the flow SDC) gives the worst path from the block builder's reset pipeline into the packer's clock gate::

    u_builder_reset.stage[2]$_DFF_P_/CLK    clock arrival 792.7 ps (clock region u_run3)
    _1750_/Y (INVx13)          fanout 183   cap 154.5 fF
    u_block_builder/packer/_19027_/A        slew 1312.9 ps, wire delay 429.0 ps
    u_block_builder/packer/window_gate.u_icg/ENA   slack -412.8 ps

Before the ECO the same reset paths missed setup by 134.0 ps through a chain of ten buffers behind ``_1750_``, with the launch register in clock region ``u_run3`` and the capture in the centre region. The ECO's chain shortcut then moved 160 sinks from that chain onto the net of ``_1750_``. Its timer kept the net's extracted parasitics, which had no wires to the moved sinks, so it read +7.57 ps after the repair. Routed, the net spans the block builder with 183 loads.

The decode stage was stopped, since nothing after it could pass. The ECO was changed in two ways (commit ``31324fd``). It aligns the clock region taps of the top's own registers with the mean arrival, as it already did the partition taps, and a pass of the chain shortcut moves at most 8 sinks onto one net. The next ECO run read the regions ``u_run0`` and ``u_run1`` 101.5 ps and 161.9 ps late at SS and took 19 stages off 10 taps, but it crashed (signal 11 in ``sta::SearchThru::searchThru`` under ``RequiredVisitor``) in the setup repair, right after the hold chain trim had taken one buffer off for the first time in this build. The same crash followed when the trim used the resizer's ``remove_buffers`` instead of its own netlist edits. Two variants of the ECO, run by hand up to routing, did not crash, and in neither did the trim take a buffer off: with the sink limit alone it moved 29 sinks and read +7.57 ps and +0.04 ps before routing, and with the region alignment alone it moved 348 sinks and read +8.43 ps and +6.75 ps. So the crash comes with a removed hold buffer followed by the setup repair, and its cause in the timer is not known. The region alignment was taken out again and the sink limit kept (commit ``645185c``). That ECO routed the whole level to 0 markers in 3,267 s. On its sign-off extraction (``signoff run --only parasitics``) OpenROAD reads::

    worst slack max -124.16
    u_block_builder/packer/accumulator[446]$_SDFF_PN0_/D   -124.16 (VIOLATED)

These are the reset paths that missed by 134.0 ps before the ECO. The sink limit removes the slew trap, and what is left is the late launch clock of ``u_builder_reset.stage[2]`` in clock region ``u_run3`` against the centre, which the ECO's sizing cannot make up.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (RTL ``1962dca``)
     - r19 (RTL ``795984f``)
   * - four-state reset simulation
     - fail on the ECO netlists, ``out_tvalid``, ``out_tlast``, ``out_tuser`` unknown
     - pass on the synthesized and on the routed top netlist before the ECO, with the partition's ECO netlist
   * - scan shift through every chain
     - pass
     - pass on the routed top netlist before the ECO (8 x 4,929 to 4,932 and 1 x 499 flops)
   * - fill and output latency
     - 3 and 4 cycles, 2 cycles
     - 3 and 4 cycles, 2 cycles, on the routed top netlist before the ECO
   * - top setup at SS
     - +2.6 ps (sign-off of the ECO database)
     - -134.0 ps before the ECO, -412.8 ps after it (decode stage's read)
   * - top sign-off
     - SIGNOFF PASS, 29 checks
     - not run
   * - ECO stage
     - 12,049 s, in-session routing stopped three times
     - 3,090 s, whole level routed from guides, 0 markers

.. figure:: pictures/nancy_cmu_r19_eco_route.png

   The top's r19 ECO database before the decode stage (``scripts/layout_picture.tcl``).

Not run
-------

* The decode stage, the top's sign-off, flat timing and the project's checks on an ECO database at ``795984f``. The partition was not rebuilt; its r18 sign-off stands.
* ``make drc-whole``, ``make handoff`` and ``make bus-plan``.
* The decode stage and sign-off on the ECO database at ``645185c``, which misses setup by 124.2 ps. The late clock regions ``u_run0`` and ``u_run1`` are not aligned.
