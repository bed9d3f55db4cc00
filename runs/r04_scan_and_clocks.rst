r04: scan, clock trees and the first routing of run_reader
==========================================================

This record covers the runs that took both levels from placement with ideal clocks to scan chains and clock trees, and the partition into routing. The partition ran in ``build/`` through ``make run_reader-final``. The top ran as trials in a scratch folder against views of the placed partition, because the routed partition was not ready yet.

Partition outline and hold buffers
----------------------------------

With scan flops in place the first clock tree run of ``run_reader`` (158.652 x 136.32 um, hold margin 10 ps) inserted 7,327 hold buffers and ended at 56.4% utilization. Nearly all of them sat on the scan paths from QN to SI. With ideal clocks those paths have about 17.5 ps of hold slack at FF (4,045 of 4,920 SI pins lie between 15 and 20 ps), so once the tree adds 10 to 20 ps of local skew, the 8 ps uncertainty and a 10 ps margin fail almost every hop by a few ps.

::

    [INFO RSZ-0046] Found 3400 endpoints with hold violations.
        final |       1 |    7327 |            0 |    +4.7% |  10.001 |   0.000 | u_outer/head_entry[280]$_DFF_P_/SI

The hold margin was lowered to 5 ps, which still covers the 4 to 6 ps by which flat timing reads a block's hold worse than the block alone, and the outline grew by 16 rows to 158.652 x 140.64 um.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - hold margin
     - hold buffers
     - utilization after the tree
   * - first
     - 158.652 x 136.32 um
     - 10 ps
     - 7,327
     - 56.4%
   * - second
     - 158.652 x 140.64 um
     - 5 ps
     - 5,784
     - 54.2%

Scan output at the port budget
------------------------------

Chain 0 first ended at the north-west corner of its strip, about 130 um from its ``scan_out`` pin on the south edge, and in functional mode that flop drives the port straight. Placement missed the 278 ps output budget:

::

    scan_out[0] (output)                  247.75  280.44  -32.69 (VIOLATED)

The stitching now keeps the flop nearest each ``scan_out`` pin for the end of its chain. Placement then closed at +24.5 ps.

Clock gate on the outer stream pin
----------------------------------

After the tree, the setup repair stopped at -61 ps on the enable of the clock gate of the outer stream's input register. That gate took its enable straight from the ``outer_valid`` pin. The gate sits at the top of its own branch, about 65 ps ahead of the registers' mean arrival, and the ICG's setup is 57 ps at SS, so the 278 ps inside the partition were not enough:

::

    833.2 1171.0 ^ input external delay
     23.6 1202.6 ^ input1576/Y (BUFx12f_ASAP7_75t_L)
     34.8 1237.4 ^ u_outer/u_in_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      8.0 1271.2 ^ u_outer/u_in_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -57.0 1184.2   library setup time
          -53.2   slack (VIOLATED)

The input register of ``stream_buffer`` now loads on every cycle, and it is read only under ``in_valid``. The workload bench was unchanged at 0.989 entries a cycle. The repair after the tree then ended at +4.7 ps.

SRAM clocks
-----------

The SRAM clock pins load about 30 fF each. A single BUFx4 at their centre gave 404 ps of slew, and a single BUFx24 still gave 209 ps at the pins because of the wires to the four corners of the group. Each pin now has a BUFx12f at the pin, driven from a BUFx24 at the centre and a feed buffer on the chosen tree net, with 34 ps of slew at SS. In the second run the SRAM clocks arrived at 300.8 ps against a target of 287.5 ps, so they lead the registers that drive them by about 27 ps rather than 40. Only the ungated nets of the tree are offered, since the SRAMs run on the free clock. An earlier version also offered the gated nets and chose one of them.

Top-logic strip and the block builder fence
-------------------------------------------

A trial of the top with the block builder fenced into the 80 um top-logic strip failed detailed placement:

::

    [INFO DPL-0034] Detailed placement failed on the following 1489 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failing cells were repair buffers (``place*``, ``wire*``, ``rebuffer*``) that were not members of the fence's group but lay inside its region, which the detailed placer forbids them, and the strip was too full to hold the rest of the top logic outside the fence. The fence was dropped, and the strip was widened to 100 um (die 1,126.1 x 176.0 um), which leaves room for the top logic near its feeds.

West port registers
-------------------

In the same trial the credit outputs missed their 361 ps budget by up to 227 ps, because the global placer left the west station's credit registers several hundred um from the west pins, behind six repeaters. The flow now pulls the register behind each ``fill_*`` and ``out_*`` port, and the cells between, to 3 um inside its pin after global placement. The worst port path went from -227.1 ps to -27.3 ps, and the remaining miss was on the reset bound below.

Reset bounds and the clock latency
----------------------------------

With the tree built, the ``core_rst_n`` bound failed by about the whole clock latency:

::

    fill_tready (output)                 1502.00 2799.19 -1297.19 (VIOLATED)

The reset ports had an input delay taken from the registers' mean clock arrival, and under ``set_max_delay -ignore_clock_latency`` that arrival still counted at the start of the path but not at its end. The asynchronous resets now carry no input delay, so each bound counts from the pin. ``signoff run --early`` on the top accepts this and notes that both resets are timed by their bound alone.

Top clock tree
--------------

The tree builder's own tree for the top, with the partition clock pins as sinks, reached 2.7 ns of latency at the top's registers and 1.8 ns of skew in the trial. The placed partition's view gave a clock tree path of 733 ps, which the builder balanced by chains of delay buffers hundreds of cells long. The partition pins now leave the tree and hang on a trunk in the north corridor, balanced by ``flow/nancy_cmu/clock.tcl`` against the insertion delay of the routed partition's slow view. With the placed view's 733 ps the trial balanced every partition to within -8 to +54 ps of the top's mean. The top's own tree still spans both station strips, and its latency at the east station's output register was about 325 ps above the mean.

Not run here
------------

The top was not routed in these trials, and no figure above comes from extracted parasitics.
