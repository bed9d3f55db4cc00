Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, to show that it fails.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` holds the placed partition and the flow settings of both levels to the floorplan and scan targets: utilization within 54% plus or minus 3 points, the SRAM group of two columns (outer MY, inner R0) in the outer south corner, a 2 um keep-out around each SRAM with no cell inside it, every port on its edge and layer, each outer stream pin level with its inner partner, four scan chains declared at the south edge, the routing layers of both levels, and the top outline. On the r01 partition it passes::

    ok    utilization 55.6% (target 54%)
    ok    SRAM columns at x = 1.08 58.33 um, MY then R0
    ok    900 ports on their edges and layers
    ok    outer and inner stream pins level, bit by bit
    Floorplan check: all passed

``tests/cases/floorplan_fault.tcl`` turns one SRAM of the outer column to R0 and moves ``inner_valid`` up by four tracks in a copy of that database. The check then fails::

    FAIL: the SRAMs stand in 3 columns, not 2
    FAIL: u_buffer/g_macro\[0\].u_sram/u_macro has no placement blockage 2 um around it
    FAIL: 3207 cells lie inside an SRAM keep-out
    FAIL: 1 outer pins are not level with their inner partners
    Floorplan check: 4 failed

The check also traces each of the four chains from its ``scan_in`` pin through SI and QN, and through any buffers on the way, to its ``scan_out`` pin, and fails on a fork, a dead end, or a scan flop that no chain reaches. The fault script now also cuts the SI pin of the hundredth flop of chain 2. On the placed partition of commit ``835289f`` the good database passes and the damaged copy fails::

    ok    4 chains stitched through all 4920 flops
    FAIL: chain 2 from scan_in[2] ends at a dead end at net outer_head_entry\[34\] after 99 flops
    Floorplan check: 5 failed

Flow checks after placement
---------------------------

``flow/lib/check.tcl`` runs in ``make flow-ci`` on the placed database in each mode. It fails on an SDC query that matches nothing, any ``check_setup`` error (unconstrained endpoints, missing port delays, loops), a macro that is not fixed, lies outside the core, is off the routing tracks or overlaps another, an illegal placement, a pin on a supply strap's track, and a supply pin on no net or a broken supply grid. It was run once on a bad SDC and a damaged database, and caught each of the six faults planted there. It also caught a real fault during the first runs: buffers added by repair had no supply until the flow ran ``global_connect``.

Hop rate in the testbench
-------------------------

The ``hop`` run fails when all keys in run 0 cross the hops at fewer than 0.85 entries a cycle. With the hop buffer's ready rule limited to three entries, in a scratch copy of the RTL, it reported 0.599 and failed. See the testbench record.

Netlist checks
--------------

``scripts/scan_shift.py`` traces every chain of a netlist and shifts a pseudo-random pattern through all of them at once, in Verilator or in Icarus. ``scripts/reset_xcheck.py`` runs Icarus from an unknown start with both clocks stopped in reset, then releases the resets and checks that no control output is unknown. ``scripts/latency.py`` measures the fill latency of every run and the output latency in Verilator. Each was run on the scanned netlists of the placed levels, and once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan shift, structure
     - ``tests/cases/scan_cut_si.sed`` applied to ``tests/cases/scan_small_run_reader.v``
     - ``chain 1: broken, the chain reaches tie_low (TIELOx1_ASAP7_75t_L) pin L``, exit 1
   * - scan shift, simulation
     - ``--break-chain 5`` on the top's scanned netlist (one SI left open in a copy)
     - ``scan: chain 5: scan_out is 0 after edge 4930, expected 1``
   * - four-state reset
     - ``--open-gate fill_tready`` (the reset input of that gate tied high in a copy), and ``tests/cases/reset_xcheck_ungated.v``
     - ``resets asserted, clocks stopped: fill_tready x`` then ``reset xcheck: FAIL``
   * - latencies
     - ``--extra-stages 3`` (three registers ahead of ``u_run5``'s fill pins in a copy)
     - ``run 5  640  7  7  6  FAIL``

The bad inputs of the reset and latency checks on the full netlists are written by the scripts' test modes, because the net names change from one netlist to the next.

Static checks
-------------

``scripts/utilization.tcl`` fails when the partition's cells, taps and macros cover more or less than 54% of its core by over one point. ``scripts/vt_mix.tcl`` fails when SLVT cells are over 32% of a level or of the whole design with the partition counted six times. ``scripts/flat_timing.tcl`` fails on a missing file, a SPEF that leaves drivers unannotated, or a negative slack.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - utilization
     - ``tests/cases/utilization_overfull.tcl`` (900 um2 of buffers added to a copy)
     - ``FAIL: utilization 57.03% is more than 1.0 point from 54.0%``
   * - Vt mix
     - ``tests/cases/vt_mix_partition.v`` and ``tests/cases/vt_mix_top.v``
     - ``FAIL: run_reader has 57.14% SLVT cells, above 32%``
   * - flat timing, parasitics
     - ``tests/cases/flat_timing_partial.spef``
     - ``FAIL: 41733 drivers of nancy_cmu SPEF lack parasitics``
   * - flat timing, slack
     - ``tests/cases/flat_timing_tight.sdc`` (900 ps of setup uncertainty)
     - ``FAIL: setup core_clk: 29206 endpoints, worst -637.5 ps``

Whole-die DRC
-------------

``scripts/drc_whole_die.py`` runs a flat copy of the flow's KLayout deck on vertical stripes of a GDS, reading 2 um beyond each side of a stripe, and counts each marker once, in the stripe whose core holds its centre. The latch-up rule, which reaches 30 um, runs over the whole die in a deck of its own. The script runs the same deck on the flow's own design ``gcd`` as the stock block and fails on any marker of a rule that the stock block does not break, unless the marker lies inside one placed kit cell whose layout alone gives the same marker, or its rule stands in ``scripts/drc_whole_die_allowed.tsv`` with a place and a reason. It also fails on a run that does not finish and on an allowed rule without a reason. On the ``gcd`` GDS itself, in four stripes of 3 um, it counted 272 markers in seven rules, the same counts by rule as one flat run of the copy over the whole GDS, and passed.

``tests/cases/drc_bad_input.py`` adds an M2 wire 10 nm wide beside the ``gcd`` die in a copy. The check then fails::

    drc_whole_die: 'M2.W.1'             M2.W.1                      1  beyond       9.579 1.500
    drc_whole_die: FAIL: 1 markers of 1 rules beyond the stock block's, the kit cells' own and the allowed: M2.W.1
