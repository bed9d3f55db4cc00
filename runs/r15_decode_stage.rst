r15: the decode stage on the routed top, the u_run2 hop and release 1.0
========================================================================

Neither level was rebuilt. The partition is the r11 ECO database, and the top is the r14 ECO database with its route stage, on which the decode stage of ``make nancy_cmu-eco-decode`` ran for the first time to its end (commits ``326d548`` and ``3cfbee4``, 12 threads).

Causes and fixes
----------------

* **Hold at the fill valid decode.** r14 sign-off read -2.2 ps of hold at FF on five ``beat_valid`` registers, because the routed wire to their new clock pins put them 7.6 ps later than the ECO had them. The decode stage reads the sign-off extraction of that database, so the wire is in its timer. It put eight BUFx2 at branch pins of the hold paths and made nine swaps within their cell families (three hold buffers to BUFx3 and BUFx4, two AND5 to AND5x2, ``beat_valid[4]`` and ``[2]`` to SDFHx3, ``beat_valid[1]`` to SDFHx2)::

      eco: fill valid decode, 7 registers, 81 cells, worst margin -3.9 ps
      eco: 9 swaps on the fill valid decode, worst margin 2.8 ps
      worst slack max 5.75
      worst slack min 4.77

* **The u_run2 hop in flat timing.** Flat timing of r14 read -1.1 ps of hold at FF from ``u_run2/u_merge/out_entry`` into ``u_root_west_buffer/in_entry``, where the top read +7.9 ps. The two paths agree up to the partition's clock pin. From there the partition's fast view gives 188.8 ps to ``inner_entry[246]``, while the flat netlist with the partition's own extraction gives 182 ps, and the pin arrives 2.5 ps later in the top's timer. The view is written from the same extraction (``6_final.spef`` and sign-off's SPEF of the partition differ by 572 bytes), so the gap lies in the timing model's arcs, not in the parasitics. The stage now gives every hop endpoint of the root's west buffer 14 ps of hold at the top, with BUFx2 at its D pin, where setup has more than 700 ps. That took 86 buffers. The east hop has at least 30 ps of hold at the top and got none.
* **The router's stop on a pin without access points.** The first routing run of the stage stopped in its third round with DRT-1231 on the scan enable pin of ``u_block_builder/packer/out_data[164]``, as the ECO's first runs did in r13 and r14. The router computes access points only for the cells on the nets that it routes, and a round that rips up a neighbouring net can reach a pin without them. The stage now unroutes the net at such a pin and starts again, up to three times, and the Makefile runs the marker route session (``eco_route.tcl``) after it.
* **Stage keys.** The stage edits the ECO's database in place, so it is now a keyed stage (``build/nancy_cmu/eco/decode.done``) that runs once for each ECO database and set of its scripts. ``flow/nancy_cmu/eco.tcl`` is back to the text that made the r14 ECO database, so its stage key matches the cached database, and the decode stage keeps its own copy of the decode procedures in ``flow/nancy_cmu/decode_balance.tcl``. ``make signoff`` now only extracts the levels before their ECOs (``--only parasitics``), since those databases are not handed off and their verdicts stopped the make.

The stage
---------

A runner that calls the flow targets of ``make nancy_cmu-eco-decode`` with 12 threads ran the stage on the r14 ECO database with its r14 sign-off extraction. Its timer read setup +10.53 ps and hold -1.93 ps before it, as sign-off had. It added 8 branch buffers and 86 hop buffers, resized 9 cells and rerouted 208 nets::

    eco decode: 86 buffers on the u_run2 hop into the root
    eco decode: 9 cells resized
    eco decode: 208 nets to route again

Its routing ran as follows (markers after each round)::

    run 1 (decode session)   516  301  (DRT-1231 on u_block_builder/packer/out_data[164] SE)
    run 2 (decode session)   819  596  592  298  296  ... 296  (20 rounds, scan_enable_0_266_out unrouted first)
    eco_route.tcl            371  26  8  0  (146 nets at the markers, new session)

The decode session took 63 minutes, the route session 31 minutes and the report and GDS 2 minutes. The first run of the stage, before the retry was written, stopped at the same DRT-1231 after 29 minutes without writing its database.

Sign-off of the top's ECO database
----------------------------------

First ``signoff run signoff/nancy_cmu_eco.toml --only frozen,parasitics,slack,clocks,electrical,corners,routing,placement --out build/signoff/nancy_cmu_eco_timing`` (13 minutes). Every item passed but one::

    fail pending/hold/*: nothing fails under the pending row nancy_cmu_eco:slack:hold/*: remove the row

The row was removed, and with flat timing met (below) so was the ``flat_timing`` row, which left ``signoff/pending`` empty. Then ``signoff run signoff/nancy_cmu_eco.toml --record -j 10`` (58 minutes, the sampled DRC windows alone 55 minutes beside the flat timing)::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  frozen       7 of 7 items passed, 243 s
    PASS  routing      6 of 6 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 3309 s
            note: the deck ran on 400 of the die's 1998 windows; --seed draws others
    SIGNOFF PASS nancy_cmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - nancy_cmu ECO database
     - r14
     - r15
   * - verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS
   * - setup at SS
     - +10.6 ps
     - +5.4 ps (``fill_tvalid`` into ``beat_valid[4]``)
   * - hold at FF
     - -2.2 ps (5 endpoints)
     - +4.9 ps (``fill_tid[1]`` into ``beat_valid[4]``)
   * - core_clk port skew at SS / FF, clock slew at TT
     - 25.3 / 18.5 ps, 50.5 ps
     - 25.5 / 18.3 ps, 50.5 ps
   * - IR drop at the worst node, VDD
     - 1.84% (12.9 mV)
     - 1.84% (12.9 mV), VSS 1.74%
   * - power at the workload's activity, TT
     - 148.7 mW
     - 148.7 mW
   * - router markers, routing check
     - 0, clean
     - 0, clean

The decode now sits 5.4 ps from setup and 4.9 ps from hold, as balanced as its sizing steps allow.

Flat timing and checks
----------------------

``scripts/flat_timing.sh`` on the r15 top (extraction of the ``--only`` run above) and the r11 partition, every copy, in four sessions of 8 to 16 minutes, two at a time beside the sign-off run::

    flat_timing.sh: PASS at func and shift, SS and FF

.. list-table::
   :header-rows: 1

   * - flat timing
     - r14
     - r15
   * - setup at SS, functional
     - +5.7 ps
     - +1.0 ps (``fill_tvalid`` into ``beat_valid[4]``)
   * - hold at FF, functional and shift
     - -1.1 ps (8 endpoints)
     - +3.5 ps
   * - fill ports into the west station, SS setup / FF hold
     - +7.0 / +0.9 ps
     - +1.0 / +7.6 ps
   * - ``u_run2`` into ``u_root_west_buffer``, FF hold
     - -1.1 ps
     - +4.8 ps

The decode stage moved the decode toward setup, so flat setup at the fill ports is now the thinnest margin of the design, at 1.0 ps. The top's own sign-off reads that path at +5.4 ps. The gap is the reference of the port delays: flat timing counts them from ``u_run1/u_receiver.write_data[143]``, the register nearest the mean over both levels, and the top's SDC from the register nearest its own mean.

On the r15 top netlist with the r11 partition netlist, scan shift through all nine chains passes (8 x 4,929 to 4,931 and 1 x 498 flops), the four-state reset simulation passes, and the latencies are 3 cycles (runs 0 to 2) and 4 cycles (runs 3 to 5) for a fill beat and 2 cycles for an output beat. ``scripts/vt_mix.tcl`` reads 0% SLVT (54,390 own cells at the top). ``make bus-plan RUN=r15`` wrote ``doc/bus_plan.rst``, and ``make handoff`` collected the views of both levels under ``build/handoff``. The partition views that the top's ECO read are the handed-off files::

    f78fcc0e4f4b7e67...  run_reader.lef
    5fb6e34144bab6f6...  run_reader_WC.lib
    96f3ceb5249b9c5c...  run_reader_TC.lib
    f6896e7508ae291a...  run_reader_BC.lib
    dd0a122252188b7a...  run_reader.gds
    handoff: the partition views read by the top's ECO are the handed-off files

Not run
-------

Release run
-----------

``make signoff`` from a clean clone of commit ``0cf9adc`` (``/var/cache/nancy-cmu/release``), with its build folder a copy of the stage databases of ``build/run_reader`` and ``build/nancy_cmu`` and no sign-off folders. Every stage key matched the clone's files, so make rebuilt nothing and ran, in order, the extraction of the routed partition, the partition's ECO sign-off, the extraction of the routed top, the top's ECO sign-off and ``make checks``::

    release start 19:13:29 0cf9adc
    SIGNOFF PARTIAL run_reader (not signed off): 1 passed; not run: ...
    SIGNOFF PASS run_reader_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL nancy_cmu (not signed off): 1 passed; not run: ...
    SIGNOFF PASS nancy_cmu_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS: utilization 54.18% is within 1.0 point of 54.0%
    scan shift: PASS after 43 s
    scan shift: PASS after 174 s
    reset xcheck: PASS after 60 s
    latency: PASS after 486 s
    flat_timing.sh: PASS at func and shift, SS and FF
    release end 20:40:37 status 0

It took 87 minutes. Its figures are those of the runs above: setup +5.4 ps and hold +4.9 ps at the top, flat setup +1.0 ps at SS and hold +3.5 ps at FF, fill latency 3 and 4 cycles, output latency 2 cycles.

This agrees with the targets table of the README, which gives the figures of the same databases. The run rebuilt no database, so it shows that the cached databases are those of the release commit's scripts and that they sign off, not that an empty build folder reproduces them; that takes about ten hours and has not been run in one piece.

Not run
-------

* A DRC run of the deck over the whole die. Sign-off samples 400 of the top's 1,998 windows, and the deck over the whole partition did not finish in r12 or r13.
* A flow run from an empty build folder in one piece.
* The decode stage ran by a runner under ``/var/cache`` that calls the same flow targets as ``make nancy_cmu-eco-decode`` with 12 threads, on the r14 sign-off extraction (``build/signoff/nancy_cmu_eco``) rather than a new one, since that database had not changed. Its stage key and ``decode.done`` were then written by make.
