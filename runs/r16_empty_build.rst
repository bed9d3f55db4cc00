r16: a build from an empty build folder, and the deck over the whole die
=========================================================================

The build folder was empty at the start of this run, so ``make -j2 NUM_CORES=10 signoff SIGNOFF_FLAGS=--record`` was started from a clean clone of commit ``e2ef568`` at 21:39, to rebuild both levels from their committed scripts. In parallel, ``scripts/drc_whole_die.py`` (commit ``cf171cf`` and later) was written and run on the partition, for the whole-die DRC that sign-off does not give on a large die.

Causes and fixes
----------------

* **make -j2.** ``make signoff`` ran the partition's full sign-off (about 70 minutes) before the top's flow could start, although the top needs only the partition's views from before its ECO. The partition's ECO and sign-off now run beside the top's flow under ``make -j2`` (commit ``bdfabc5``). The first start failed at once, because the job server reached the flow's own make, which then started synthesis before canonicalization::

      ERROR: File `.../run_reader/results/1_1_yosys_canonicalize.rtlil' not found or is a directory

  The flow's make now always gets ``-j1`` (commit ``e2ef568``).
* **The deck over the whole die.** The flow's KLayout deck runs in deep mode. On the whole partition it ran out of memory in r12 and, flat in 20 um tiles, did not finish in r13. Its latch-up rule sizes every device by 30 um and merges the result, and that is the step that does not end (``"not_interacting" in: asap7.lydrc:186``). In this run a flat copy was still in it after 25 minutes on two of three 60 um stripes of the partition, and a deep copy with the change below after 10 minutes on the whole partition. ``scripts/drc_whole_die.py`` runs a flat copy of the deck in which the latch-up rule sizes the taps instead and flags each device with no tap of its well within 30 um. That is stricter than the deck's form, which passes every device of a merged group that holds one tap, so a pass is a pass of the deck. The latch-up lines run over the whole die in their own deck, and the rest runs on vertical stripes of 40 um, each read 2 um beyond its sides, in parallel. A marker counts once, in the stripe whose core holds its centre. The flow's design ``gcd`` is the stock block: a rule that it breaks is allowed. A marker of any other rule fails the check unless it lies inside one placed kit cell whose layout, checked alone, gives the same marker, or its rule stands in ``scripts/drc_whole_die_allowed.tsv`` with a place and a reason. ``make drc-whole`` runs it on both levels' hand-off GDS, and ``make signoff`` ends with it.
* **Kit cells beyond the stock block.** ``gcd`` places few of the kit's cells. A first stripe of the partition gave ``GATE.ACTIVE.S.4`` inside ``AO211x2_ASAP7_75t_L``, and the deck gives the same marker on that cell's layout alone, so the script now checks each such cell alone and allows only markers that match.
* **Router rules beyond the stock block.** ``gcd`` is small and routes little on M4 and M5, so it breaks none of the rules on wire ends and via landings that the partition's routing breaks. The six found (below) stand in the allowed table with their reasons.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run_reader
     - nancy_cmu
   * - synthesis
     - 127 s
     - 133 s
   * - floorplan
     - 52 s
     - 68 s
   * - placement
     - 390 s
     - 596 s
   * - clock tree
     - 263 s
     - 714 s
   * - routing
     - 2,949 s (detailed routing 41:50 on 10 threads)
     - 9,370 s (detailed routing 2:09:12 on 10 threads, beside the partition's ECO and sign-off)
   * - final report and GDS
     - 184 s
     - 241 s
   * - ECO, its routing, report and GDS
     - 2,364 s
     - not run
   * - sign-off of the ECO database (``-j 4``, beside the top's routing)
     - 4,280 s
     - not run

The two levels shared the machine from 22:48, the partition's ECO and sign-off beside the top's flow, with up to 16 threads on 15 cores.

The rebuild against the earlier runs
------------------------------------

Where the earlier records give figures, the rebuild repeated them. The partition's detailed routing gave the same violations round by round as r11, its ECO rerouted the same 1,325 nets, and the top's detailed routing left the same violations round by round as r13::

    run_reader routing, r11 and r16   12,668  2,045  1,351  48  1  0
    run_reader ECO, r16               689  191  177  2  0  (1,325 nets)
    nancy_cmu routing, r13 and r16    19,931  3,214  2,317  89  4  1  1  0

The top's global routing gave the same 962,259 um as r13, and its setup repair ended at +0.1 ps in both. The top was not timed after routing in r16.

``signoff run signoff/run_reader_eco.toml -j 4 --record`` on the rebuilt partition ECO database::

    PASS  slack        36 of 36 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 2641 s
    PASS  drc          3 of 3 items passed, 4210 s
    PASS  mutants      2 of 2 items passed, 4280 s
    SIGNOFF PASS run_reader_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal r11's: setup +7.6 ps at SS, hold +9.5 ps at FF, utilization 54.18%, port skew 22.2 ps, clock slew 50.2 ps, IR drop 0.45%. ``--record`` wrote the same 13 figures, so ``runs/signoff.csv`` did not change. ``lock`` had nothing to compare in a clone outside the project's workspace. CI runs it.

Whole-die DRC of the partition
------------------------------

``scripts/drc_whole_die.py`` on the partition's ECO GDS (the hand-off database above), 4 stripes and the latch-up deck, 6 jobs beside the top's routing, ran 81 minutes (4.1 CPU hours, at most 2.4 GB a process). Markers by rule over the whole die, from the script's ``summary.tsv``::

    rule               markers  judged as     first place (um) or cells
    M1.S.2                5193  stock block   31.433 132.655
    GATE.ACTIVE.S.4         47  kit cells     AO211x2_ASAP7_75t_L
    GATE.S.1                99  stock block   38.367 139.320
    LIG.LISD.S.7          4004  kit cells     TIELOx1_ASAP7_75t_L
    LISD.S.4-5            4920  stock block   31.274 138.130
    M1.S.4-5                 2  allowed       127.504 46.300
    M1.S.6                 101  allowed       32.391 130.469
    M4.S.3                  31  allowed       1.624 121.779
    M4.S.4                  19  allowed       1.624 121.779
    M4.S.5                1374  allowed       30.883 125.064
    M4.W.5                   2  beyond        155.297 118.428
    M5.S.5                 108  allowed       34.440 76.063
    V0.S.1                1019  kit cells     ICGx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
    V1.S.4                 872  stock block   38.331 47.079
    V2.M3.AUX.2           9922  stock block   33.780 124.740
    V4.M5.AUX.2          26188  stock block   34.001 130.950
    V5.M6.AUX.2           1027  stock block   VIA_VIA56
    drc_whole_die: FAIL: 2 markers of 1 rules beyond the stock block's, the kit cells' own and the allowed: M4.W.5

The latch-up deck found no device without a tap of its well within 30 um. ``gcd`` breaks 7 rules. Three more (``GATE.ACTIVE.S.4``, ``LIG.LISD.S.7``, ``V0.S.1``) lie only inside kit cells whose layouts alone give the same markers, 50 cells were checked alone for them. Six rules of the router's wire ends and via landings on M1, M4 and M5 stand in ``scripts/drc_whole_die_allowed.tsv`` with their reasons. Sign-off's own DRC report on its 48 of 240 windows of the same GDS names these six among the 15 rules that stock blocks break too (``14688 markers lie in 15 rules that stock blocks break too, and are not judged``), with ``GATE.ACTIVE.S.4``, ``LIG.LISD.S.7``, ``V0.S.1`` and the ones that ``gcd`` breaks. A few of each were looked up in the layout: the M1 markers lie between the M1 landing of a routed V1 via and the M1 pin of a cell, the M4 and M5 markers between routed wire ends and via landings.

The check fails on two markers of ``M4.W.5`` (minimum horizontal M4 width, 44 nm), on both sides of one shape at the east edge. There the router reaches the pin of ``inner_entry[156]`` with a VIA34 whose M4 landing, 40 nm wide (x = 155.257 to 155.297 um), is the only M4 drawn on layer 40/0, and the pin shape that continues it to the partition's edge is written on the pin datatype (40/251), which the deck does not read. The same shapes stand in the partition's GDS before its ECO. In the top's routed GDS of r16 the merged M4 at that place is still 40 by 24 nm in all six placements, since no M4 of the top touches it, so the top's whole-die run will give the same two markers six times. The sign-off's sampled windows did not include this place. The miss stays listed in ``signoff/pending`` and is not allowed in the table. Drawing the pin shape on 40/0 as well, in the partition's final stage, would remove it, and needs the partition and the top to be built again.

Not run
-------

* The top's ECO, its decode stage and its sign-off on the rebuilt databases, and ``make checks``. The top reached GDS at 01:53, and the ECO (about two hours in r14) could not end before the time of this run was up, so make was stopped when the ECO started. The stage databases up to the top's GDS stay in the build folder under their keys.
* ``make drc-whole`` on the top. A trial on the top's routed GDS before its ECO (28 stripes, 10 jobs) was stopped after 65 minutes, when only its westmost stripe had finished (63 minutes). In that stripe's core (x = 0 to 40 um: the west edge, the corridors and part of ``u_run0``), besides the partition's rules, it gave 1,392 markers of ``V6.M7.AUX.2`` and 147 of ``V7.M8.AUX.2`` at the top's power grid vias, and 2 each of ``M6.S.2`` and ``M6.S.3``. ``gcd`` has no grid above M6, and these were not looked at further, so the table does not allow them.
* The whole top. The partition took 4.1 CPU hours, and the top, about nine times its area, would take some 36, that is about three hours on 13 cores after the decode stage. A faster form, which checks the partition's own cell once on its GDS and at the top only the upper layers over the partitions, with the rest of the die in full, was not written.
