r07: nancy_cmu in its strip, with trees below the taps
=====================================================

This run took the top from synthesis to GDS against the views of the r05 partition. It began from the r06 database, whose global routing had not converged, and changed the top's placement, clock tree and reset pipelines. Each change was first judged on the placed database with a clock tree trial that skipped the timing repair (``TRIAL`` below), then run by ``make``.

Top logic out of the south corridor
-----------------------------------

In r06 the block builder lay along 500 um of the 17 um south corridor beside the output bus, and about 2,200 GCells of that corridor still overflowed after 20 extra rounds of global routing. ``flow/nancy_cmu/floorplan.tcl`` now puts soft blockages under all six partitions, as it did over them. With that alone the placed top missed setup by 99.6 ps at 1,152 endpoints with ideal clocks, where r06 had met it:

::

    u_block_builder/block_data_end[11]$_SDFFE_PN0P_/D   1052.90  1152.49  -99.59 (VIOLATED)
    u_block_builder/packer/last_key[121]$_SDFF_PN0_/D   1042.48  1137.03  -94.55 (VIOLATED)

Every failing path started at the output credit counter, which the global placer had put 500 um east beside the east station's registered credit return, while its ready output enters the builder's pop logic in the same cycle. The placer had also drawn 171 of the builder's 256 output registers into the channels and corridors beside ``u_run4`` and ``u_run5``, toward the output station. ``flow/nancy_cmu/place.tcl`` now brings every merge, filter and builder cell that lies outside the strip to the strip's edge, lays the output station out in the south corridor under ``u_run4`` in bit order, moves the credit counter with its own gates into the builder, and removes the global placer's buffers from the nets of every cell it moved, since they stood at the cells' old places (1,728 buffers). The placed top then met setup by 51.6 ps with ideal clocks, with the top logic in the strip (see the picture).

.. image:: pictures/nancy_cmu_place.png

Trees below the taps only
-------------------------

The first trial with the top logic in the strip found the registers of the centre tap at up to 900 ps at SS and the partitions' taps delayed by up to 28 buffers to meet them. The clock path of a west station register showed why:

::

    delaybuf_82_core_clk/Y (BUFx24_ASAP7_75t_L)  ...  delaybuf_86_core_clk/Y      155.30 to 178.55
    clkbuf_1_0__f_clock_trunk_root_out/Y (BUFx24_ASAP7_75t_L)                    203.50
    delaybuf_71_core_clk/Y (BUFx24_ASAP7_75t_L)  ...  delaybuf_81_core_clk/Y      227.97 to 453.96
    u_fill_west_station.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)   slew 206.56   822.89

The tree builder had rebuilt the trunk's own root net and balanced its three branches with 16 delay buffers, about 370 ps that every register then carried. ``flow/nancy_cmu/clock_prepare.tcl`` now passes the tree builder the list of nets below the taps and the clock gates (``-clk_nets``), so the trunk stays as built, and upsizes the 46 clock gates from ICGx1 to ICGx4, whose gated clocks had reached their first buffer with 180 to 210 ps of slew.

The same trial showed the ungated registers of the centre tap spread from 504 to 636 ps at FF. One of them, the output station's valid register under ``u_run4``, had stretched the strip's tree 330 um east. Every sink outside the strip now takes the tap of its nearest trunk node, and a tap whose sinks lie in the south corridor stands amid them, fed from its trunk node by one net across the partition.

``flow/nancy_cmu/clock.tcl`` then delays the early branches below each region tap (one branch for each clock gate, and one for the ungated registers) to the tap's latest branch, before the taps are balanced against each other.

.. list-table::
   :header-rows: 1

   * - figure, clock tree stage before its repair
     - r06
     - trial, strip only
     - trial, trees below the taps
   * - centre tap registers at SS
     - 855 to 896 ps
     - 904 ps
     - 375 ps
   * - spread of the centre tap's ungated registers at FF
     - not measured
     - 504 to 636 ps
     - 389 to 409 ps
   * - registers after the taps were balanced, SS
     - about 900 ps
     - about 900 ps
     - 623 to 679 ps
   * - hold endpoints
     - 9,174, worst -144.9 ps
     - 3,805, worst -160.2 ps
     - 1,491, worst -103.6 ps

Most of the 1,491 hold endpoints left were short paths into the root input buffers (about 20 to 30 ps each) and the west station's port registers (about 70 ps, 256 endpoints).

One reset register for the whole die
------------------------------------

The trial with the trees below the taps missed setup by 283 ps at the east station's port clock gate. The path began at ``u_builder_reset.stage[2]``: synthesis had merged the seven equal reset pipelines of the top, and the six one-stage pipelines of the partitions, into one register, whose net then reached every synchronously reset register from the west station to the east station in one cycle. The setup repair after the tree stood at -96.2 ps on that path after 490 rounds. ``rtl/reset_pipeline.sv`` now keeps each pipeline's registers (``(* keep *)`` on its process), so each branch of the reset tree has its own registers, placed by its consumers. The function is unchanged, and the top's testbench passed on the new RTL (``signoff run --only lock,design,bench``, 16 of 16 items). This is the only RTL change since the freeze.

Clock tree stage on the new netlist
-----------------------------------

``make nancy_cmu-cts`` on the new netlist placed the top with no setup miss with ideal clocks (+51.6 ps). After the trees and the tap balancing, the registers of every tap lay between 674 and 727 ps at SS and between 430 and 465 ps at FF. The setup repair left one endpoint at -29.1 ps, and the hold repair faced 2,102 endpoints (worst -78.6 ps, the west station's port registers) and inserted 582 buffers.

First global routing
--------------------

Global routing of that database overflowed in 17,657 GCells after its first five extra rounds, every one of them over a partition:

::

    region           direction    GCells
    over u_run3      horizontal     9,281
    over u_run5      vertical       6,888
    over u_run5      horizontal       683
    over u_run4      vertical         492
    over u_run1      vertical         246

Each overflowing GCell had a capacity of 0 and one net, so the router found no track at all over a partition in either direction. The nets were two-pin nets between repeaters: the builder's output bus from the middle of the strip's east edge (611, 108) to repeaters that detailed placement had put halfway up the channel between ``u_run3`` and ``u_run4`` (774, 76), the bus from the output station to the east station's buffer halfway up the east strip (1115, 124) over ``u_run5``, the output station's clock feed from its trunk node straight down over ``u_run4``, and a reset pipeline left in the north corridor over ``u_run4`` for consumers in the south corridor. Such a net has no route inside its bounding box. The run was stopped.

The second placement keeps every net of the output path in the south corridor. ``place.tcl`` puts the builder's output register in the strip's south-east corner, the east station's buffer (all but its port registers) in the corridor under ``u_run5``, and the reset pipelines of both stations beside them. ``flow/nancy_cmu/corridors.tcl`` moves every cell that the repair after placement or after the clock tree puts over a partition into the nearer corridor at the same x, from where a net has an L-shaped route through the corridor. ``clock_prepare.tcl`` feeds a tap in the south corridor from the trunk root down the strip and along the corridor, with a repeater every 120 um.

Second global routing
---------------------

The second placement overflowed in 8,867 GCells after five extra rounds, again all over partitions, now with vertical overflow over ``u_run0``, ``u_run1`` and ``u_run5`` on nets that cross a partition from one corridor to the other (branches of the ``scan_en`` and reset trees to registers in the north corridor, and repeaters of the output bus that the corridor rule had sent to opposite corridors). Every such GCell again had a capacity of 0, although M7 is free over a partition. The global router blocks a layer that a macro obstructs below while the routing range ends above it, and with M7 as the top routing layer that rule closed M7 over every partition. ``flow/nancy_cmu/fastroute.tcl`` now takes M8 into the router's range with no capacity. The router's resources then read:

::

    M7         Vertical      2903035       2060228          29.03%     (1533173 and 1037154 before)
    M8         Horizontal    3603880             0          100.00%

On the second placement's clock tree database, global routing with M7 open over the partitions ended its five trial rounds with 12,043 overflowing GCells instead of 17,657, nearly all horizontal over and under ``u_run5``, where the east station's buffer in the corridor fed port registers up the east edge, and one clock net across ``u_run2``. That net was ``ring_clk``, which the tree builder had repeated on the straight line from its pin low on the west edge to the ring node in the strip. The third placement puts the east station's buffer in the lower east strip beside its port registers, with the output pins in the lowest 60 um of the east edge, and ``clock_prepare.tcl`` brings ``ring_clk`` along the south corridor to the strip on repeaters of its own, as the bus plan routes the ring.

Third placement, clock tree and global routing
----------------------------------------------

With M7 open, the output path kept in the south corridor and the east station's buffer in the east strip, ``make`` took the top through placement (+48.7 ps with ideal clocks, 56,701 cells), the clock tree and global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - this run
   * - taps after balancing, SS
     - about 855 to 896 ps
     - 628 to 680 ps
   * - taps after balancing, FF
     - not measured
     - 403 to 432 ps
   * - setup after the clock tree repair
     - -85.2 ps, 15 endpoints
     - -48.5 ps, 1 endpoint
   * - hold endpoints before the clock tree repair
     - 9,174, worst -144.9 ps
     - 1,587
   * - hold buffers at the clock tree
     - 11,485 (stopped at the limit)
     - 3,988, -11.0 ps left
   * - global routing overflow
     - about 2,200 GCells after 20 rounds, not converged
     - 11 GCells (total overflow 259) after 20 rounds

The 11 GCells left all lie where the east strip meets ``u_run5`` (x 1,110 to 1,113 um, y 20 to 57 um), on four nets of the east station (``credit_return`` among them), where the strip is full. ``GLOBAL_ROUTE_ARGS`` lets global routing go on with them (``-allow_congestion``), and ``flow/nancy_cmu/route.tcl`` lets the incremental rounds after each repair do the same, since the first attempt stopped there (GRT-0232) after 28 minutes. The detailed router has the strip's tracks beside them.

The repair after global routing left one setup endpoint at -66.4 ps: the mid station's credit register for ``u_run5``, which the global placer put in the west station strip, 1,030 um from the ``fill_credit`` pin of ``u_run5``, where the bus plan puts it above the strip. The hold repair faced 1,074 endpoints (worst -30.0 ps, ``fill_tid`` into ``beat_valid[4]``, whose setup bound stops the repair).

Detailed routing was not reached. The second attempt, with ``-allow_congestion`` in the incremental rounds, was ended during global routing by a restart of the build machine, which also emptied the build folder. Both levels are rebuilt from their scripts in the next run.
