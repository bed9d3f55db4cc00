Integration notes
=================

``nancy_cmu`` is one compaction merge engine of the storage controller. You place it as a hard block beside its twin engine in the strip between the flash channel controllers to the south and the host NoC to the north. The engine takes its fill stream from the NoC on its west edge, writes its output blocks to the flash write path from its east edge, and joins the control ring on both edges. Inside, six placements of the hardened partition ``run_reader`` stand in one row around the top logic. The behaviour at the ports is given in the interface specification, and the structure and budgets in the implementation plan.

The outline below is the one that the flow builds now. Until a build of it is routed, every measured figure in these notes comes from the earlier outline of 1,126.136 x 176.04 um and names its run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - block
     - width
     - height
     - area
   * - ``nancy_cmu`` die
     - 1,107.344 um
     - 176.04 um
     - 194,937 um2
   * - ``run_reader`` partition
     - 155.52 um
     - 140.64 um
     - 21,872 um2

The core is inset 1.08 um from the die on every side. From south to north the die holds a 17 um corridor, the partition row and a 16.24 um corridor. From west to east the core holds:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - orientation
   * - west station strip
     - 1.08 to 13.08
     -
   * - ``u_run0``, ``u_run1``, ``u_run2``
     - from 13.08 to 503.64, with 12 um channels
     - R0
   * - top logic
     - 503.64 to 603.64
     -
   * - ``u_run3``, ``u_run4``, ``u_run5``
     - from 603.64 to 1,094.20, with 12 um channels
     - MY
   * - east station strip
     - 1,094.20 to 1,106.264
     -

The partition row spans y = 18.08 to 158.72 um. The eastern three partitions are mirrored, so every inner edge faces the top logic.

Placing the twin engine
~~~~~~~~~~~~~~~~~~~~~~~

Each engine takes its fill stream and the incoming ring on its west edge and drives its output stream and the outgoing ring on its east edge. If you place the twin east of this engine in the same orientation, the two engines face each other across one gap. The ring then links across it, from the upper part of this engine's east edge to the bottom of the twin's west edge (see `Ring between engines`_). The same gap must carry this engine's output stream (293 pins in the lowest 60 um of its east edge) south to the flash channel controllers and the twin's fill stream (268 pins over most of its west edge) from the NoC. Plan the width of that gap for both buses.

Pins
----

Pins on the west and east edges alternate between M4 and M6 in the order of the table, from the bottom up. Pins on the north and south edges are on M5. Every pin stands on a track clear of the supply straps.

.. list-table::
   :header-rows: 1

   * - edge
     - port group
     - width
     - layer
     - position (um)
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``
     - 1, 1, 1, 8
     - M4, M6
     - lowest pins of the edge
   * - west
     - ``fill_credit``, ``fill_tready``, ``fill_tvalid``, ``fill_tlast``, ``fill_tid``, ``fill_tdata``
     - 6, 1, 1, 1, 3, 256
     - M4, M6
     - above the ring, up to y = 173.96
   * - east
     - ``out_tready``, ``out_tvalid``, ``out_tuser``, ``out_tlast``, ``out_tkeep``, ``out_tdata``
     - 1, 1, 2, 1, 32, 256
     - M4, M6
     - y = 2.08 to 62.08
   * - east
     - ``ring_out_frame``, ``ring_out_data``
     - 1, 8
     - M4, M6
     - y = 81.08 to 173.96
   * - north
     - ``core_clk``, ``core_rst_n``
     - 1, 1
     - M5
     - within 2 um of the top logic's centre, x = 553.64
   * - south
     - ``scan_in``, ``scan_en``, ``scan_out``
     - 9, 1, 9
     - M5
     - x = 538.64 to 568.64
   * - top
     - ``VDD``, ``VSS``
     -
     - M9
     - straps over the whole die

Supply
------

The grid has M1 and M2 rails and M5 and M6 straps over the top's own rows, and three layers of straps over the whole die:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um, 1.6 um apart
     - one VDD and VSS pair every 10 um
   * - M9
     - vertical
     - 1.6 um, 1.6 um apart
     - one VDD and VSS pair every 10 um

The partitions have their supply pins on M6, which reach the M7 straps through vias. The M8 and M9 pairs are 10 um apart because the deck allows no strap wider than 2 um, and a pair every 20 um dropped 2.7% at the partitions' pins (r09). You connect the chip's bumps to the M9 straps.

The static IR analysis assumes flip-chip bumps in a checkerboard over the die, and the top's sign-off configuration lists their feed points as power sources. ``scripts/bump_sources.tcl`` writes those points from the top's floorplan with a nominal pitch of 50 um:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - rows
     - one quarter and three quarters of the die height
     - y = 44.01 and 132.03 um
   * - columns
     - floor(1,107.344 / 50)
     - 22
   * - column pitch
     - 1,107.344 / 22
     - 50.33 um
   * - bumps
     - 22 columns x 2 rows, VDD and VSS alternating along each row and between the rows
     - 22 VDD, 22 VSS
   * - bump centre
     - the M9 strap of the bump's net nearest (column + 0.5) x 50.33 um
     -
   * - feed points
     - 5 along that strap under the 16 um pad, 4 um apart
     - 220

The points in the configuration were written again from the present floorplan. If your bump map differs, the IR figures below do not hold for it.

.. list-table::
   :header-rows: 1

   * - static drop
     - limit
     - measured
     - run
   * - top, bumps to partition pins and top cells
     - 2.0%
     - VDD 1.86%, VSS 1.89%
     - r10
   * - ``run_reader``, pins to cells
     - 1.0%
     - 0.34%
     - r10

The two shares add up to the specification's 3% on each rail. The drop on the present outline is not yet measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
     - insertion delay at SS
     - insertion delay at FF
   * - ``core_clk``
     - north edge, centre of the top logic
     - 900 MHz (1,111 ps)
     - 100 MHz
     - 733.7 ps at the top's registers (r15)
     - 480.6 ps at the top's registers (r15)
   * - ``ring_clk``
     - west edge, lowest pin
     - 250 MHz (4,000 ps)
     - 100 MHz
     - 448.3 ps (r15)
     - 307.6 ps (r15)

The insertion delays are the mean register arrivals of the top's sign-off in r15, on its hand-off database after the ECO and the decode stage. The partitions' registers add their own latency behind their clock pin (277.3 ps at SS in r11), which the partition's views give. ``make handoff`` writes the mean register latency of each corner next to the Liberty views (``nancy_cmu_WC.latency``, ``_TC`` and ``_BC``).

``core_clk`` feeds a trunk along the north corridor, with a tap over each partition clock pin and over each station strip. Every stage of the trunk is a BUFx16f with at most 50 um of wire, and the taps are balanced to the mean at SS and FF together, within 28.7 ps at the port registers in r13. ``ring_clk`` runs on its own repeaters along the south corridor to the ring node in the top logic. The two clocks are asynchronous, and every crossing is a two-flop synchronizer on a handshake, so you need no phase relation between them. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

Port budgets
------------

Every port delay counts from the mean clock arrival at the engine's registers, not from the clock pin. You must clock the NoC's and the flash write path's port registers at that arrival, or the difference comes out of their share. The budgets assume a BUFx2 driver on every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, maximum
     - outside, minimum
     - inside
   * - NoC fill stream, west
     - ``fill_tdata``, ``fill_tid``, ``fill_tlast``, ``fill_tvalid`` in, ``fill_tready``, ``fill_credit`` out
     - ``core_clk``
     - 720 ps
     - 0 ps
     - 361 ps
   * - flash write path, east
     - ``out_*`` out, ``out_tready`` in
     - ``core_clk``
     - 500 ps
     - 0 ps
     - 581 ps
   * - control ring
     - ``ring_in_*`` in (west), ``ring_out_*`` out (east)
     - ``ring_clk``
     - 1,600 ps
     - 0 ps
     - 2,370 ps
   * - scan, functional mode
     - ``scan_in``, ``scan_out``, ``scan_en``
     - chain's own clock
     - half the period
     - 0 ps
     - half the period
   * - every port, shift mode
     -
     - both at 10 ns
     - 5,000 ps
     - 0 ps
     - 5,000 ps

The NoC must drive the fill inputs from a register so that they arrive at most 720 ps after the clock reaches the engine's registers, and hold them until at least that moment. It must capture ``fill_tready`` and ``fill_credit`` with at most 720 ps from the pin, setup included. The flash write path must do the same for ``out_tready`` and the ``out_*`` outputs with 500 ps. The ring neighbours must do the same with 1,600 ps on ``ring_clk``.

The resets have no clock to meet. ``core_rst_n`` is bounded at two core periods (2,222 ps) from its pin, and ``ring_rst_n`` at two ring periods (8,000 ps).

The protocol at these ports is the interface specification's. These points concern the neighbours:

* The NoC sender keeps two credits for each run after every core reset, spends one on the first beat of each block, and sends no block without one. ``fill_tready`` never falls outside a core reset, so the credits are its only flow control.
* The NoC sender and the flash write path's sink must be reset with ``core_rst_n``. The sink drops a packet that a core reset cuts short.
* ``out_tkeep`` is tied high.

Port segment slack
~~~~~~~~~~~~~~~~~~

The last measured slack of each port segment, from the flat analysis in functional mode (r09, on the earlier outline with the partitions of r08):

.. list-table::
   :header-rows: 1

   * - segment
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - fill inputs to the west station
     - 58.0 ps
     - -62.3 ps
     - 215.2 ps
     - -86.4 ps
   * - west station to ``fill_credit`` and ``fill_tready``
     - 161.4 ps
     - 141.0 ps
     - 232.7 ps
     - 91.0 ps
   * - east station to the ``out_*`` outputs
     - 383.7 ps
     - 81.5 ps
     - 457.6 ps
     - 62.4 ps
   * - ``out_tready`` to the east station
     - 144.9 ps
     - 91.1 ps
     - 357.6 ps
     - 15.7 ps
   * - ``ring_in_*`` to the ring node
     - 1,515.3 ps
     - 493.7 ps
     - 1,774.7 ps
     - 309.0 ps
   * - ring node to ``ring_out_*``
     - 1,628.8 ps
     - 465.6 ps
     - 1,840.2 ps
     - 289.7 ps

The hold misses at the fill inputs are left to the top's timing ECO, which has not run. The present build is not yet measured.

Ring between engines
~~~~~~~~~~~~~~~~~~~~

The ring is a daisy chain, so you link the ``ring_out_*`` pins of one engine to the ``ring_in_*`` pins of the next, bit for bit. Each engine keeps 2,370 ps of the 4,000 ps period inside, so a direct link between two engines is not covered by the budgets alone. You must either time the link at chip level with both engines' views, or put a register stage on ``ring_clk`` between them, which the packet protocol does not notice. With the slack of r09, a direct link had 4,000 - 30 - (2,370 - 1,628.8) - (2,370 - 1,515.3) = 2,374 ps left for its wire and the ``ring_clk`` skew between the engines. ``ring_rst_n`` should reach every node of the ring at once (see `Resets`_).

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain. A reset must be held low for at least 5 rising edges of its clock with the clock running. At power-up you start both clocks, hold both resets low, and release them in either order. ``scan_en`` must be low.

Core domain
~~~~~~~~~~~

1. Drive ``core_rst_n`` low. ``fill_tready``, ``fill_credit`` and ``out_tvalid`` fall at once, even with ``core_clk`` stopped.
2. Reset the NoC sender and the flash write path's sink at the same time, so that the sender holds two credits a run again and its next beat is the first of a block.
3. Keep ``core_clk`` running for at least 5 rising edges.
4. Release ``core_rst_n``. Every register of the core domain, in the top and in the partitions, leaves reset at the same edge, and ``fill_tready`` rises with the 7th rising edge of ``core_clk``. The specification allows up to 12 cycles.

The ring registers and a pending ``START`` are kept, and the core takes that start once it is out of reset.

Ring domain
~~~~~~~~~~~

1. Drive ``ring_rst_n`` low. ``ring_out_frame`` falls at once. ``ring_out_data`` still carries a forwarded byte after the next rising edge of ``ring_clk`` and is 0 from the edge after.
2. Keep ``ring_clk`` running for at least 5 rising edges.
3. Release ``ring_rst_n``. The ring node takes its first byte at the 4th rising edge of ``ring_clk``, and ``ring_out_frame`` can first rise after the 5th.

The core keeps running its job. A packet that passes through the engine while its ring node is in reset is cut, and its remaining bytes leave as 0 with no frame. A node downstream that has already seen the frame byte then acts on a packet with zeros in place of the lost bytes, which can make it the target of a write. Reset every node of the ring together, or reset an engine's ring node only while no packet is on the ring.

Scan
----

Scan is full scan. ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate, and no other test mode pin exists. In functional operation ``scan_en`` must stay low. In shift mode both clocks run at 100 MHz with ``scan_en`` high. The shift SDC budgets ``scan_en`` like the scan inputs, at half the 10 ns period against each clock, so a tester must switch it within that budget of the clock edge. The project's shift check holds both resets high. The six flops of the three reset synchronizers (the core reset on each clock and the ring reset) are the only flops outside the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - length (flops)
     - run
   * - 0 to 3
     - ``core_clk``
     - a band of the top's western half, then chain 0 to 3 of ``u_run0``, ``u_run1`` and ``u_run2``
     - 4,929 to 4,931
     - r09
   * - 4 to 7
     - ``core_clk``
     - a band of the top's eastern half, then chain 0 to 3 of ``u_run5``, ``u_run4`` and ``u_run3``
     - 4,929 to 4,931
     - r09
   * - 8
     - ``ring_clk``
     - every ``ring_clk`` flop
     - 498
     - r09
   * - each partition chain
     - ``core_clk``
     - the flops of one of four strips of the partition, cut by x
     - 1,230
     - r10

Shift passed through all nine chains of the routed top with the routed partitions (r09). The present build is not yet measured.

Keep-outs and routing
---------------------

The engine routes its signals on M1 to M7. Inside, each partition routes on M1 to M6, and M7, which is vertical, is the only top layer over a partition. M8 and M9 carry power only, with straps over the whole die. The hand-off LEF obstructs every layer that the engine occupies over its whole outline, so you can route no chip signal across the engine. Reach its pins from outside the outline, on M4 and M6 from the west and east and on M5 from the north and south.

Keep chip cells and fill out of the outline. The engine's own corridors, channels and station strips are part of its layout.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``nancy_cmu`` at the workload's activity, each partition counted at its own sign-off power
     - 152.1 mW
     - r09
   * - ``run_reader`` at the workload's activity, with each of its four SRAMs at the specification's estimate of 1.5 mW
     - 20.6 mW
     - r10

The workload is the sustained-rate bench run at 1,111 ps. Power on the present outline is not yet measured.
