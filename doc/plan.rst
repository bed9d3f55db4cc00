Implementation plan
===================

nancy-cmu is one compaction merge unit of a key-value storage controller. It takes six sorted runs of 4 KiB data blocks from one fill stream, merges them into one sorted stream, drops superseded versions and bottommost tombstones, and writes new data blocks to the flash write path. It is built in ASAP7 at 900 MHz as six placements of one hardened partition, ``run_reader``, around the top logic of ``nancy_cmu``, in a strip of about 6:1 between the flash channel controllers (south) and the host NoC (north). The ports, registers and block format are given in the interface specification. This document gives the structure, the pipelines, the clocks and the floorplan, and derives the main sizes and margins.

Structure
---------

Each partition holds one run. It checks every block's CRC32C, stores the block in one half of a double buffer of four 64 x 256 SRAMs, decodes the prefix-compressed entries into 309-bit entry words, and merges its own run with the stream from its outer neighbour in one two-input merge node. The merge chains run toward the centre: ``u_run0`` to ``u_run1`` to ``u_run2`` to the root, and ``u_run5`` to ``u_run4`` to ``u_run3`` to the root. The top logic holds the root merge node, the version filter, the block builder, the fill and output stations, and the ring node.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``fill_receiver``
     - run_reader
     - pin registers, half and word addressing, CRC32C check over 256 bits a beat, framing, credit pulse
   * - ``block_buffer``
     - run_reader
     - four ``sram_64x256`` wrappers. Half h is SRAMs 2h (words 0 to 63) and 2h+1 (words 64 to 127). One write and one read a cycle, always to different halves.
   * - ``entry_decoder``
     - run_reader
     - 96-byte window over three SRAM words, entry alignment, key rebuild, job and error control
   * - ``entry_buffer``
     - run_reader
     - ``ENTRY_BUFFER_DEPTH`` entries, with the head register that the merge node reads
   * - ``stream_buffer``
     - both
     - receiver side of a hop: input register, five-entry buffer, ready register
   * - ``merge_node``
     - both
     - two heads, 261-bit compare, select and pop in one cycle, registered output
   * - fill stations
     - nancy_cmu
     - west station (port registers, TID decode, credit registers), mid station for partitions 3 to 5
   * - ``version_filter``
     - nancy_cmu
     - same-key detection, snapshot rule, bottommost tombstone rule
   * - ``block_builder``
     - nancy_cmu
     - shared prefix, restarts, byte packer, trailer, fence keys, CRC32C, block close
   * - output stations
     - nancy_cmu
     - output station at the strip's south-east corner, east FIFO in the south corridor, port registers
   * - ``ring_node``, ``job_control``, ``status_counters``
     - nancy_cmu
     - ring protocol, registers, start and status handshakes, counters

Pipelines and latencies
-----------------------

Fill path
~~~~~~~~~

A fill beat is registered at the west port (edge 1). Partitions 0 to 2 register it at their pins from the west station (edge 2) and write their SRAM at the next edge (edge 3). Partitions 3 to 5 take it from the mid station above the top logic (edge 2), register it at their pins (edge 3) and write at edge 4. The specification allows 6 cycles, so two cycles are spare for one more station if a segment misses timing. The CRC is accumulated beside the write path and never delays a write.

Output path
~~~~~~~~~~~

The block builder's output register drives the output station beside it, at the south-east corner of the top-logic strip (edge 1). The station drives the east station's FIFO in the south corridor under ``u_run5`` and its port registers low on the east edge (edge 2), about 500 um away along the corridor. The specification allows 4 cycles. The first plan put the station under ``u_run4``, halfway, but the builder's output logic then reached it on repeaters over ``u_run3``, where global routing finds no track.

Merge loop
~~~~~~~~~~

Each merge node compares its two head registers over 261 bits, selects one, loads it into its output register and pops its source in one cycle. The pop reloads the head from the buffer's next register. Nothing else is in this loop, and every partition port is registered next to its pin, so no combinational path crosses a partition boundary or a channel.

Hop buffer
~~~~~~~~~~

A hop is registered at both ends, in data and in ready. From a pop at the receiver to the refilled head there are five registers: the receiver's ready register, the sender's ready register, the sender's output register, the receiver's input register and the head register. The receiver's buffer therefore holds five entries, so that a hop carries one entry every cycle while its receiver pops every cycle, and never drops one when the receiver stops. The root's two inputs have the same buffers. A three-entry buffer would carry three entries every five cycles.

Rate
~~~~

The root pops at most one entry a cycle. The fill stream carries 32 bytes a cycle for all six runs, which is about 1.3 entries a cycle at 24 bytes an entry, so the fill stream is not the limit. An input block of 4 KiB holds about 170 such entries. Each decoder sustains one entry a cycle for entries of up to 32 bytes, and each output block costs a few cycles of trailer and padding, about 3% at 4 KiB. The workload run measures the rate as the interface specification defines it, and the goal is 0.85.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - source
     - reaches
   * - ``core_clk``
     - 1,111 ps
     - 10,000 ps
     - north edge, centre
     - partitions, stations, top logic
   * - ``ring_clk``
     - 4,000 ps
     - 10,000 ps
     - west edge
     - ring ports and ring node

The two clocks are asynchronous. Every crossing is a two-flop synchronizer on a handshake level, with the data held stable in a holding register while the handshake is open. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Timing is closed at SS (0.63 V, 100 C) with 5% derates early and late, and hold also at FF. The SRAMs have only a typical view, so their delays are derated by 10%.

At the top, ``core_clk`` is carried by a trunk of its own before the tree builder runs. The trunk starts under the ``core_clk`` pin and runs west and east along the north corridor, with a node over each partition clock pin (the centre of the partition's north edge), and feeds continue from the last nodes down the two station strips. Every stage of the trunk and of the feeds is a BUFx16f that drives at most 50 um of wire (41.9 um between partition pins), so every tap sees the same mix of cell and wire delay per stage. Every clock sink of the top (register or clock gate) outside the top-logic strip is moved to a tap at the trunk node nearest to it along the die, and the strip stays on the tap under the root, whose tree comes down the strip. A tap whose sinks lie in the south corridor (the east station's FIFO) stands amid them and is fed from the trunk root down the strip and along the corridor, because a net from its trunk node would cross a partition. The taps of the west and east station strips stand at the mean height of their sinks. The tree builder then builds a tree under each tap and under each clock gate, and nowhere else (``-clk_nets``), since it otherwise rebuilds the trunk with about 370 ps of delay buffers. The clock gates are ICGx4, so each gated clock reaches its tree with a sharp edge.

The tree builder leaves leaf nets up to 148 um long in the station strips, where the registers stand in one column along the edge. Every leaf of a tree that has a leaf over 40 um is therefore cut into clusters of at most 20 um and 12 registers, each behind a BUFx4f at its centre, and the clusters of such a tree that arrive more than 8 ps before its mean are delayed towards it. The branches under one tap (the registers of each clock gate, and the ungated registers) are then delayed to the tap's latest, since the tree builder balances them only roughly.

Each partition clock pin then gets a tap buffer under its trunk node, and every tap is delayed to the latest. The delay comes in two kinds of element. A stage is a BUFx16f with one trunk stage's span of wire, laid back and forth beside the tap, and it scales between SS and FF as the trunk does (29.3 ps and 19.4 ps in r12). A BUFx2 scales as a cell does (17.5 ps and 9.7 ps). For each tap and each branch, the number of each is chosen so that it meets its target at SS and at FF together. In r11 the taps were delayed by BUFx2 chains alone, and since the trunk scales less between the corners than a chain does, the station taps at the die's ends arrived 56 ps before the mean at SS and 16 ps after it at FF, which broke the port skew limit. A partition's registers are taken at its clock pin plus its own mean register latency, which the partition's timing view session writes for each corner (231.2 ps at SS and 150.1 ps at FF for the routed partition of r11). The mean is used rather than the view's latest clock tree path, because the partition's port delays count from it.

The insertion delay is set by the path to the station strips at the die's ends: 13 trunk stages, four feed stages down the strip and the station's own tree, about 740 ps at SS behind the clock pin, to which every other tap is delayed. Since only the trunk root is common to a station and the register at the mean from which the port delays count, the 5% derates cost about 2 x 5% of the insertion delay on every port path, some 75 ps at SS and 48 ps at FF. At the fill inputs this is paid with BUFx2 chains on the data path, which the 720 ps input delay leaves room for at SS.

A clock gate's clock pin leads its registers by the depth of the tree below it, so its enable path has about 130 ps less than a register path. Where a gate's enable misses and the registers that it gates launch with slack to spare, the gate is delayed with its registers. The mid station's data gate takes its enable from the west station's ``beat_valid`` registers 540 um away. Where the gated registers launch into a partition, the delay is bounded by the partition's input budget (the pin reached within 75% of the period after the mean arrival), less 10% of the launch clock arrival and 5% of the data path for the derates of flat timing, and 40 ps for the loss from the placement estimate to the routed parasitics. In r12 the bound was read through the partition's timing view, the gate was delayed by 104 ps, and flat timing found the path into ``u_run5`` 49.2 ps short. The budget allows about 27 ps (one stage). Gates of registers on port paths are not delayed, since port registers must stay within 5% of the period of the mean.

The six ``beat_valid`` registers of the west station decode ``fill_tid`` through one inverter and an AND5, so their hold paths from the ports are the shortest in the station. In r12 ``beat_valid[5]``, on the station's latest cluster, kept 18.4 ps of hold miss at FF with 47.9 ps of setup at SS. BUFx2 delay costs about 2.2 ps of SS setup for each ps of FF hold, while an earlier clock costs about 1.5, so each of these registers is moved to the cluster buffer within 20 um of it that arrives earliest, about 25 ps earlier at SS in r13. They stay well inside the port skew limit.

The clock stage balances each partition tap on placement parasitics. After routing, the stage chains of the taps near the centre ran slower than estimated (37.7 ps a stage for ``u_run3`` against 29.3 ps), and in the r12 sign-off parasitics the partitions' registers stood 14 to 105 ps after the top's mean at SS. The top's ECO therefore measures each partition tap on the sign-off parasitics and takes off the stages, from the end of its chain, that bring the partition nearest the mean at SS and FF together, where that gains at least 5 ps. The hops that this moves are repaired in the same ECO.

Inside ``run_reader`` the four SRAM clock pins leave the tree before it is built. Afterwards each gets a buffer at its pin, driven from a buffer at their centre, and that from a feed buffer hung on the ungated tree net that brings the SRAM clocks nearest 40 ps ahead of the mean arrival at the registers that drive the SRAM inputs. This meets the SRAMs' 50 ps hold with few buffers, and the read path gains the same time.

The partition's tree builder clusters sinks within 20 um, 16 to a leaf, so that the leaves of one gated branch arrive close together. After the tree is built, the outer stream's input registers, which sit at the outer edge, get leaves of their own (at most 16 registers within 25 um, six leaves to a mid buffer), fed from the ungated tree net driven from north of the SRAM group whose arrival brings them nearest the registers' mean, because their port delays count from that mean. A register that the builder leaves on a net that also drives leaf buffers is moved to the nearest leaf, since it otherwise sits at the far end of a long branch (279 ps of clock slew on one outer slot register in r08). Clock nets route on M4 to M6, and a clock gate with eight or more registers in the SRAM channel and others outside it gets a clone at the channel's north end for the channel registers, so that no branch crosses the inner SRAM column, where only M6 runs east-west. The branch of the ungated registers is then delayed with buffers at its head until its mean lies within 15 ps of the mean of all registers.

Resets
~~~~~~

Each reset input feeds a two-flop synchronizer in its own domain, asserted asynchronously and released synchronously. Every other register uses a synchronous reset from a pipelined reset tree of equal depth to every consumer, because the ASAP7 scan flops have no asynchronous reset. The partitions' ``rst_n`` pins are one stage of that tree. ``fill_tready``, ``fill_credit`` and ``out_tvalid`` are gated by ``core_rst_n`` and ``ring_out_frame`` by ``ring_rst_n`` directly, so they fall even with the clock stopped, and are released only after every register behind them has left reset.

``core_rst_n`` also feeds a second synchronizer on ``ring_clk``. Its output, asserted asynchronously and released one ring cycle after the start request's own synchronizer has settled, stops the ring node from handing a start to a core in reset, whether ``core_clk`` runs or is stopped. The output of the ring reset synchronizer stops handovers in the same way during a ring reset. Neither handshake's acknowledge is raised or cut short by the reset of its own side. The ring's start acknowledge ignores the ring reset, and the core's status acknowledge never rises during a core reset and falls only once the ring's request has fallen, so that a reset of one side never reopens a copy that the ring node may be capturing. Both handshakes are tied to the ring node's view of ``core_rst_n``. While it is asserted, the start acknowledge is cleared, because the core discards a start handed over before its reset, and the status copy request is held at 0. These two terms also give both handshakes a known state after power-up, whichever reset is released first, where each acknowledge and its request would otherwise hold each other unknown. Each status copy takes the counters and ``LAST_JOB_ERROR`` from one core cycle, three cycles behind the events, and ``BUSY`` as 1 when the core was busy in any of those cycles, so a copy that shows ``BUSY`` 0 carries the ended job's count and flag. The ring node also reads ``BUSY`` as 1 from a handover until a copy requested after the core's start request has fallen arrives. A core reset ends that wait as well, because it clears the start acknowledge before the ring node may have seen the request fall, so the first copy after the reset reads 0.

Scan
~~~~

Scan is full scan, with every clock gate's test enable on ``scan_en``. ``run_reader`` has 4 chains. ``nancy_cmu`` has 9 chains on its south edge: chains 0 to 7 on ``core_clk``, each the top's own segment followed by three partition chains, and chain 8 on ``ring_clk``. No chain mixes clocks or ends on a synchronizer's first stage. The reset synchronizer flops are the only flops outside the chains.

Synthesis maps every register to a plain flop. After the floorplan each is replaced by the ASAP7 scan flop of the same drive (``SDFHx1`` to ``x3``, which has only an inverted output, so every stage inverts), and after global placement the chains are stitched by location:

* In ``run_reader`` the flops are cut into four strips by x, and each chain takes the flops of one clock gate at a time within its strip, a gate's flops on either side of the inner SRAM column counting as two groups, climbing and descending in rows of 5 um and turning at each change of gate, because every hop between two gated branches needs hold buffers. The flop nearest each ``scan_out`` pin is kept for the end of that chain, and drives the port through the port's buffer, so it must meet the port budget in functional mode.
* At the top the ``core_clk`` flops are split at their median x. Chains 0 to 3 take the western half in four bands by height, each walked westward from the scan pins under the top logic, then run through ``u_run0``, ``u_run1`` and ``u_run2``. Chains 4 to 7 do the same eastward through ``u_run5``, ``u_run4`` and ``u_run3``, so every chain ends next to the top logic. Each bit synchronizer's two stages stay adjacent, so the first stage feeds only the second.

The flow reads an implementation SDC in which ``scan_en`` is free and its setup dropped, so the scan paths from QN to SI get hold repair at both corners. The sign-off SDCs hold ``scan_en`` at 0 in functional mode. In shift mode they leave it free and time it as an input with half the 10 ns period as its budget, against ``core_clk`` at both levels and also against ``ring_clk`` at the top, so its paths to the scan enables and to the clock gates' test enables have setup and hold slacks of their own.

Floorplan
---------

The die is a strip of 1,126.1 x 176.0 um (6.4:1). From south to north it holds the south corridor (17 um), the partition row (140.64 um) and the north corridor (16.2 um). From west to east it holds a west station strip (12 um), ``u_run0``, ``u_run1``, ``u_run2``, the top logic (100 um), ``u_run3``, ``u_run4``, ``u_run5`` and an east station strip (12 um). Plain channels between neighbouring partitions are 12 um. ``u_run0`` to ``u_run2`` are placed R0 and ``u_run3`` to ``u_run5`` MY, so every inner edge faces the top logic.

The width follows from the partition outline (below) and from the top's own logic. The first plan had a 40 um top-logic strip, but the top synthesized to about 6,500 um2 of cells after placement, and scan flops and repair take it to about 8,000 um2. At 60% density that needs about 100 um of the row, and a narrower strip spills the top logic into the corridors, where the block builder once took the north corridor over ``u_run3`` to ``u_run5``. The run records give the figures. Even at 100 um the global placer spread the block builder and the output station along the corridors over and under the eastern partitions, so soft placement blockages cover both corridors along every partition. After global placement the flow brings any merge, filter or builder cell that is still outside the strip back to its edge, puts the builder's output register and the output station in the strip's south-east corner, the east station's FIFO in the corridor under ``u_run5``, and the output credit counter, whose ready feeds the builder's pop logic in the same cycle, into the builder. Repeaters and repair buffers can still stand in the corridors.

The stations' port registers must stand next to their pins, because the west budget leaves about 360 ps between pin and register. After global placement the flow pulls the register behind every ``fill_*`` and ``out_*`` port, with the buffers and the reset gate between them, to 3 um inside its pin, and detailed placement legalizes them there.

Partition
~~~~~~~~~

The master is drawn with its outer edge west and its inner edge east. Its four SRAMs (33.25 x 46.8 um, all pins on M4 on one edge) form a 2 x 2 group of about 90.5 x 93.6 um in the outer south corner. The two columns face each other, the outer column MY and the inner column R0, across a channel of about 24 um that holds the write-data drivers and the read multiplexer. Fill logic lies along the north edge, and the decoder, entry buffer and merge node along the inner edge. Every stream pin pair stands in the 41 um above the SRAM group, so that the outer stream's input registers stand at their pins. With two thirds of the pins beside the group (r08), those registers spread from x 1.5 to 123 um, and no tree brought their clock within the port skew limit.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``core_clk`` and ``rst_n`` at the centre, fill, ``job_start``, ``run_enable``, ``stat_*``
   * - west (outer)
     - M4, M6
     - ``outer_*``, above the SRAM group
   * - east (inner)
     - M4, M6
     - ``inner_*``, each at the height of the ``outer_*`` pin of the same bit
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``

The partition is sized for 54% utilization, counted as standard cells, taps and macros over the core. The first synthesis gave 4,679 um2 of standard cells, 70 um2 of taps and 6,224 um2 of SRAMs, so a core 129.87 um high had to be 156.5 um wide, and the first outline was 158.652 x 132 um. Scan flops (0.07 um2 more each), the clock tree and about 6,500 hold buffers then took the cells to about 5,500 um2, so the outline grew to 158.652 x 140.64 um (core 156.49 x 138.51 um). With the clock tree's sinks clustered by clock gate the hold buffers fell to about 2,100, and the routed partition holds 54.05% (run r08). Later layouts needed fewer hold buffers (52.93% routed in r10, 5,173 um2 of cells), so the width was cut to 155.52 um (core 153.36 x 138.51 um, 21,242 um2), which takes 3.132 um from each partition and 18.79 um from the die (1,107.344 x 176.04 um). The planned 142 um width would have given 61% before scan.

Layers
~~~~~~

``run_reader`` routes on M1 to M6. ``nancy_cmu`` routes on M1 to M7, and M7 is vertical, so it is the only top layer over a partition and no east-west top net crosses one. East-west buses run in the corridors on M4 and M6. M8 and M9 carry power only. The global router closes a layer that a macro obstructs below while the routing range ends above it, so with M7 as the top routing layer it found no track at all over a partition. Its range therefore takes M8 in with no capacity, which opens M7 over the partitions and keeps every signal off M8. Every top cell that repair puts over a partition is moved into the corridor on the side of its net's ends, from where its net has an L-shaped route along the corridor.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - stations
   * - fill
     - 263
     - west pins, west station, north corridor (M4, M6), M5 drops to partition pins
     - west, mid
   * - credit
     - 6
     - partition pins, north corridor, mid and west stations, west pins
     - mid, west
   * - neighbour hops
     - 311 and ready
     - partition edge to edge across a channel (M4, M6)
     - none
   * - output
     - 292 and ready
     - top logic, output station at the strip's south-east corner, south corridor (M4, M6), east FIFO under ``u_run5``, port registers low on the east edge, east pins
     - output, east
   * - ring
     - 9 each way
     - west pins, south corridor, ring node, south corridor, east pins
     - none

No feedthrough and no station is built into the partition master, because each would exist six times. The segment slack of each bus is measured on the placed and routed top and recorded in the run records.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - budget
   * - west pins to the first register, and the register to ``fill_tready`` and ``fill_credit``
     - 1,111 - 720 - 30
     - 361 ps, so the west station stands within about 150 um of the west pins
   * - east pins
     - 1,111 - 500 - 30
     - 581 ps
   * - ring pins
     - 4,000 - 1,600 - 30
     - 2,370 ps
   * - partition ports
     - registered next to the pin, 25% of the period inside the partition
     - 278 ps inside, about 800 ps left to the top for its longest segment (mid station to ``u_run5``, about 470 um)
   * - merge loop
     - head registers, 261-bit compare, pop fanout to two 309-bit registers
     - one cycle less setup, clock-to-output, 30 ps and 5%
   * - SRAM read
     - clock to output 218 ps, typical view only, derated 10%
     - 240 ps

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every ``run_reader`` port except the clock is registered next to its pin, so the partition needs only a short path on each side. Its constraints keep 25% of the period inside and model the rest as outside delay. The setup uncertainty comes out of the top's share.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - inside the partition, pin to register or register to pin
     - 0.25 x 1,111
     - 278 ps
   * - input and output delay in the partition's constraints (maximum)
     - 0.75 x 1,111
     - 833 ps
   * - input and output delay (minimum)
     -
     - 0 ps
   * - top segment, station register to partition pin
     - 1,111 - 278 - 30
     - 803 ps
   * - hop between neighbouring partitions (12 um channel)
     - 1,111 - 2 x 278 - 30
     - 525 ps
   * - every port in shift mode
     - 0.5 x 10,000
     - 5,000 ps

The scan enable is held at 0 in functional mode and timed in shift mode, where the last row applies to it. It fans out to every scan flop and clock gate, and the flow buffers it like any other high-fanout net.

Power
-----

``run_reader`` has M1 and M2 rails, M5 vertical and M6 horizontal straps, and its supply pins on M6. M5 straps cross the SRAMs to join their M4 supply pins. ``nancy_cmu`` has rails and M5 and M6 straps in its own areas, and M8 horizontal and M9 vertical straps over the whole die, with vias down to the partitions' M6 pins. The M8 and M9 straps are 1.6 um wide with a pair every 10 um, because the deck allows no strap wider than 2 um and a pair every 20 um dropped 2.7% at the partitions' pins (r09). The corridors' straps stop 0.5 um short of the partitions, so that the last rail of each corridor, which lies 1 um from the partition row, still gets its vias. The specification allows 3% of static drop on each rail, shared between the levels because their drops add: 1.0% inside ``run_reader`` from its pins, and 2.0% at the top from the bumps to the partition pins and top cells. Each SRAM is taken at 1.5 mW, which is an estimate on an abstract model.

The top is fed from flip-chip bumps in two rows along the strip, VDD and VSS alternating in a checkerboard about 50 um apart, each bump a 16 um pad over one M9 strap of its net. Sign-off feeds each bump at five points along that strap. With bumps 100 um apart and one point each, the routed top of r09 dropped 30 to 55 mV on both nets away from any local fault, against the 14 mV that 2.0% allows.

Cells and sizing
----------------

Standard cells are LVT, with SLVT on at most 32% of the cells of each level and of the whole design. The depth of each partition's entry buffer, ``ENTRY_BUFFER_DEPTH``, moves the partition's size most. It is planned at 4, and 2 to 6 are accepted. It is set to 2, the depth whose partition comes nearest 23,000 cells. The workload reaches 0.989 input entries a cycle at depth 2 (0.993 at depth 4). The partition still synthesizes well above the estimate, mainly because the decoder's byte aligner, the five-entry hop buffer and the two CRC steps are larger than planned, and the run records give the counts per unit.

Timing ECO
----------

Each level's last hold and setup misses are repaired on its routed database, not by running the flow again. ``make LEVEL-eco`` reads ``6_final.odb`` with the slow and fast parasitics that ``signoff run`` extracted from it, locks every placed cell, and runs ``repair_design``, setup repair and hold repair with 10 ps of margin. Only the new and resized cells are legalized, and only the nets whose pins changed lose their wires and are routed again. The repaired database replaces the fill stage's, so the flow's final report writes its netlist, SPEF and GDS under ``build/LEVEL/eco/results``. The ECO uses the flow SDC, in which ``scan_en`` is free, so the scan paths get their hold repair too.

``signoff/LEVEL_eco.toml`` signs off the result with the same limits and settings as the base level and a ``[frozen]`` table: ports, pins, pin order, outline, logic and clock tree must match the routed database, and no cell that it holds may move or go, except the fill cells, which are placed again. The top is built on the base partition's views, because the partition's ECO changes only cells inside it.
