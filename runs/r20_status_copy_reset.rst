r20: the status copy handshake after power-up, and the top laid out again
=========================================================================

This run took the RTL of commit ``5b82668`` through both levels. In it the ring node holds its status copy request at 0 while its view of ``core_rst_n`` is asserted, and the core's status acknowledge clears in reset once its synchronized request is 0. The top's placement also puts the block builder's reset pipeline inside the builder (commit ``efbbfa4``). The top was first built to GDS in the clean clone ``/var/cache/nancy-cmu/release`` with the partition's kept stages. That build folder was then lost with its machine, so both levels were built again from an empty folder with ``make -j2 NUM_CORES=10 run_reader-views signoff-nancy_cmu``, followed by ``make NUM_CORES=10 nancy_cmu-eco`` and the stages below. The second build gave the same figures as the first at every stage that both reached (4,860 hold buffers at the clock stage, global routing overflow 238, and the same marker counts in each detailed routing round).

The four-state check
--------------------

``scripts/reset_xcheck.py`` now builds the netlist once and runs three release orders: the core first (5 and 5 edges), the ring first (40 core edges after 5 ring edges), and the ring first with ``core_rst_n`` held for 400 core edges. After each, it reads every register over the ring and requires each bit known. On the synthesized top netlist of r19 the core-first order passed and both ring-first orders failed::

    STATUS 0000000X ... JOBS_DONE xxxxxxxx ... ring_out_data unknown
    reset xcheck: FAIL

On the synthesized netlist at ``5b82668`` all three orders passed in 133 s. ``signoff run signoff/nancy_cmu.toml --only lock,design,bench,mutants,coverage`` passed at the same commit, with 16 of 16 bench runs, 0.989 input entries a cycle, and the same seven surviving mutants as before.

The builder's reset pipeline
----------------------------

In r19 the stage registers of ``u_builder_reset`` were placed in the south corridor under ``u_run3`` and took their clock from that partition's region, 88.6 ps after the mean at SS, so the reset paths into the builder missed setup by 134.0 ps before the ECO and by 124.2 ps after it. ``flow/nancy_cmu/place.tcl`` now moves the pipeline to the centroid of the block builder after global placement (3 cells). After the clock stage, every region of the top sits within 23 ps of the mean arrival, and the stage reads::

    [INFO RSZ-0032] Inserted 4860 hold buffers.
    worst slack min 5.01
    worst slack max -21.55

Global routing ended with an overflow of 238 on M6 (3 at most in one GCell), where the east strip meets the south-east corner of ``u_run5``. Its repair left -35.07 ps of setup (TNS -82.7 ps) at the mid station's data clock gate enable (``u_fill_mid_station.u_data_gate.u_icg/ENA``).

Five shorts with u_run5
-----------------------

Detailed routing went 19,722, 3,172, 2,453, 105, 15, 6, 6 and then 5 markers for the remaining 23 of its 30 rounds. All five are shorts of one net with ``u_run5``::

    violation type: Short
        srcs: inst:u_run5 net:net21416
        bbox = (1093.1660, 47.0400) - (1093.2350, 47.0720) on Layer M6

``net21416`` carries ``station_data[112]`` from a buffer in the south corridor (1,044.5, 15.4 um) to an inverter in the east strip (1,096.3, 47.5 um). Its global route runs east on M6 in the corridor, north on M7 over ``u_run5`` in the GCell column from 1,092.69 to 1,093.26 um, and then drops to M6 in that column, which lies inside the partition's east edge (1,094.232 um). The global router counted M6 capacity in that column, and the detailed router, held to the guide, could not reach the east strip there without crossing the partition's obstruction. Why the global router saw capacity there was not looked into. The ECO keeps every guide and routes the whole level from them, so it would have met the same guide.

The ECO and the decode stage now unroute every net at a routing report's markers, and give a net whose marker names a partition guides on every layer over its pins and 3 um around them (``flow/nancy_cmu/marker_nets.tcl``, commit ``aad39da``). The ECO applies this to the route stage's report ahead of its routing session, and the decode stage to the report of the ECO's session. For ``net21416`` the guides cover (1,041.7, 12.4) to (1,099.4, 50.8) um, which holds the south corridor and the east strip.

The ECO
-------

On the sign-off extraction of the routed database, before its repair, the ECO read::

    worst slack max -4.14
    worst slack min -47.93
    tns max -5.08

It took seven stages off five partition taps (``u_run0`` 1, ``u_run1`` 2, ``u_run2`` 2, ``u_run3`` 1, ``u_run4`` 1), against ten off six in r19, since the partitions' registers sat 8.1 to 68.8 ps after the mean at SS instead of up to 88.6 ps. It clocked the six fill valid registers one stage earlier, 2.3 ps ahead of the mean, moved 6 sinks off buffer chains, sized 8 drivers and split 5 nets for slew, and put 5 buffers at 4 hold branch pins. Before routing it read setup +10.93 ps and hold +0.16 ps. The ``[frozen]`` exceptions of ``signoff/nancy_cmu_eco.toml`` were changed to these stages and to the cell after each chain, read from the ``6_final.odb`` before the ECO (commit ``6705f39``).

The routed ECO
--------------

The ECO widened the guides of ``net21416`` from the route stage's report and its session routed the whole level from 20,137 markers to 3,242, 2,445, 136, 40, 7, 7 and 0. The stage took 4,704 s. The decode stage then read the sign-off extraction of that database and found setup far off::

    worst slack max -202.76
    worst slack min -0.98

A report on the same database and extraction (OpenROAD, the flow SDC) gave 37 failing endpoints and a TNS of -1,945.1 ps, in two groups. The first is every path into the east station behind the output station's valid register::

    u_output_station.out_valid$_SDFF_PN0_/QN (SDFHx1)   fanout 2   cap 81.0 fF   slew 1043.6 ps
    _2074_/Y (INVx1)                                     slew 321.8 ps   delay 457.6 ps
    u_east_station/g_slot[0].u_slot_gate.u_icg/ENA       slack -202.8 ps

Before the ECO, ``_2074_`` (in the east strip at x = 1,098.4 um) took that signal from the end of a chain of ten BUFx6f repeaters along the south corridor from the register at x = 602.0 um. The ECO's chain shortcut moved it onto the register's own net, 496 um away. Its timer kept that net's extracted parasitics, which have no wire to the moved sink, so it read the move as a gain. The second group is the packer's output data, where one sink from behind three buffers was moved onto the output of the ``final_pending`` register. That net grew from 1.8 fF to 11.9 fF, the register's clock-to-output went from 72.2 ps to 120.7 ps at SS, and the paths through its own chain to ``u_block_builder/packer/out_data[249]`` went from +24.0 ps before the ECO to -59.6 ps. This is the trap of the 160 sinks in r19, which the limit of 8 sinks a net did not close. The decode stage was stopped in its routing session.

The chain shortcut now keeps a sink on its chain when it lies more than 50 um from the driver of the net ahead of the chain, or when a register drives that net (commits ``df8f40f`` and ``bb57a8b``). The ECO was run again at ``bb57a8b``. It took the same seven tap stages off, moved 2 sinks and left 3 on their chains, and read +10.93 ps and +0.16 ps before routing. Its session went from 20,257 markers to 3,349, 2,568, 165, 32 and 0, and the stage took 5,415 s. On its sign-off extraction (``signoff run --only parasitics``) OpenROAD reads::

    worst slack max -15.36
    tns max -145.00
    worst slack min -2.66
    u_builder_reset.stage[2]$_DFF_P_ -> u_block_builder/packer/restart_offsets[144]$_SDFF_PP0_   -15.4 (VIOLATED)

The decode stage has not run on that database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (RTL ``795984f``)
     - r20 (RTL ``5b82668``)
   * - four-state reset simulation
     - ring first: fail (``STATUS``, counters and ``ring_out_data`` unknown)
     - pass in all three orders, on the synthesized netlist and on the netlist of the ECO at ``aad39da``
   * - partition sign-off
     - r18 database
     - SIGNOFF PASS, 28 checks, rebuilt from an empty build folder
   * - top setup at SS before the ECO (sign-off extraction)
     - -134.0 ps
     - -4.1 ps
   * - top hold before the ECO
     - -90.3 ps
     - -47.9 ps
   * - partition tap stages taken off by the ECO
     - 10 on 6 taps
     - 7 on 5 taps
   * - top setup at SS after the ECO (sign-off extraction)
     - -124.2 ps (``645185c``)
     - -202.8 ps (``aad39da``)
   * - top setup at SS after the ECO at ``bb57a8b`` (sign-off extraction, before the decode stage)
     - not run
     - -15.4 ps, hold -2.7 ps
   * - router markers after the ECO
     - 0
     - 0
   * - scan shift through every chain
     - pass on the routed netlist before the ECO
     - pass on the netlist of the ECO at ``aad39da`` (8 x 4,929 to 4,932 and 1 x 499 flops)
   * - fill and output latency
     - 3 and 4 cycles, 2 cycles, on the routed netlist before the ECO
     - 3 and 4 cycles, 2 cycles, on the netlist of the ECO at ``aad39da``

.. figure:: pictures/nancy_cmu_r20_eco.png

   The top's ECO database at ``aad39da``, before the decode stage (``scripts/layout_picture.tcl``).

Not run
-------

* The decode stage, the top's sign-off, flat timing, utilization and the Vt mix on an ECO database at ``5b82668``. The decode stage on the database of ``aad39da`` was stopped in its routing session, and it has not run on the database of ``bb57a8b``.
* ``make drc-whole``, ``make handoff`` and ``make bus-plan``.
* The four-state check, scan shift and the latencies were run on the netlist of the ECO at ``aad39da`` only, whose database misses setup.
* Why the global router counted M6 capacity inside the east edge of ``u_run5``, and the over-capacity corner of the east strip.
