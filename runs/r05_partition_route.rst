r05: run_reader routed
======================

``make run_reader-final`` at commit ``1bf15bd`` took the scanned partition (158.652 x 140.64 um) through the clock tree, global routing and detailed routing on 8 threads. The stage times were 11 minutes for the clock tree with its hold repair, 20 minutes for global routing with its repair, and over an hour for detailed routing.

Global routing
--------------

Global routing found no overflow on any layer, with M2 the fullest at 40%:

::

    M2              412451        166114           40.27%             0 /  0 /  0
    M3              551501        200833           36.42%             0 /  0 /  0
    M4              426143        100433           23.57%             0 /  0 /  0
    M5              474494         77799           16.40%             0 /  0 /  0
    M6              362389         79551           21.95%             0 /  0 /  0
    Total          2226978        624730           28.05%             0 /  0 /  0

The repair after global routing first read the SDC as the clock tree stage had written it. Its port delays counted from the clock pin of ``u_merge/out_entry[150]``, which had the registers' mean arrival after the tree, but with global-route parasitics that pin's arrival had moved. The repair then saw -79.6 ps of hold on the outer stream inputs and padded them with up to seven buffers each, while a fresh read of the same SDC, as sign-off makes, showed those paths at -130 ps of setup:

::

    u_outer/in_entry[178]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1402.09 1538.62 -136.53 (VIOLATED)

``flow/lib/route_timing.tcl`` now reads the SDC afresh before each repair after global routing. The rerun saw -70.0 ps of hold at the outer stream inputs, inserted 1,249 hold buffers and stopped with some of them unrepaired (RSZ-0064), and left the ``outer_ready`` output at -34.9 ps of setup. These are the flow's own figures with global-route parasitics. The registers of the outer stream input stand at the west edge, and their clock arrives about 70 ps after the registers' mean, from which the port delays count.

Detailed routing
----------------

The router's violations fell from 14,840 after the first iteration to 2,733, 2,322, 80 and 7, then stayed at two M4 spacing markers for many iterations, each slower than the last:

::

    [INFO DRT-0199]   Number of violations = 14840.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    eolKeepOut           0      0   4836      0    736      0    388      0     45      0      3
    ...
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

Most of the first iteration's markers were end-of-line keep-outs and shorts on M2 at the pins of the standard cells. The total wire length came to 363,000 um.

Sign-off
--------

``signoff run signoff/run_reader.toml`` ran on the routed database of this run, with every check, in 22 minutes. Lock, placement, size, structure, grid, macros, design, crossings, parasitics, corners, lvs, equiv (compared with ``scan_en`` at 0), bench, power and coverage passed first. Two checks failed early:

::

    FAIL  electrical   6 of 13 items passed, 188 s
            fail slew/func/SS: 271 pins over; worst u_buffer/_3656_/C 0.3878 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        29 of 36 items passed, 189 s
            fail setup/func/SS: -0.073501 ns (at least 0), u_decoder/window_position[3]$_SDFFE_PN0P_/QN to u_decoder/head_suffix[144]$_DFF_P_/D; 58 of 10914 endpoints miss, by 1.119 ns in all
            fail hold/func/FF: -0.06031 ns (at least 0), outer_entry[31] to u_outer/in_entry[31]$_DFF_P_/D; 192 of 10914 endpoints miss, by 2.754 ns in all

The clocks check failed later, on the same input registers:

::

    FAIL  clocks       5 of 10 items passed, 1160 s
            fail port_skew/func/SS/core_clk: 0.11512 ns (at most 0.05555), u_outer/in_entry[86]$_DFF_P_/CLK at 0.4234, mean 0.3083; 40 of 891 port registers over
            fail slew/func/TT: 73.082 ps (at most 60), u_outer/in_entry[76]$_DFF_P_/CLK; 13 of 4920 pins over

and constrained, sdc and rtl passed. The causes, as read from the reports:

* The slew misses are on the read data of the SRAMs, whose outputs drive the read multiplexer in ``u_buffer`` with no buffer, and the repair does not size a macro's output.
* The scan outputs are driven straight by the last flop of each chain. The flow buffers the ports before global placement, when ``scan_out`` was still tied low, and the chains are stitched after it.
* The setup miss is the decoder's window position fanning out into the byte aligner, with 202 ps on one long wire, captured on the decoder's gated head clock 78 ps earlier than the launch.
* The hold misses, the port skew and the clock slew all come from the outer stream's input registers at the west edge, which hang on a late, heavily loaded leaf of the tree, 115 ps after the registers' mean arrival at SS. The port delays count from that mean, so those inputs need hold padding, and the padding is what global routing could not finish.

The run ended with this verdict:

::

    FAIL  routing      5 of 6 items passed, 1319 s
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_buffer/g_macro[0].u_sram/u_macro and u_buffer/macro_data[512] at 34.312 47.928 um, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for run_reader: run once with --record, and commit it
    SIGNOFF FAIL run_reader (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

drc, ir, gatesim, mutants and exceptions passed as well. Figures of the run: power 21.2 mW, static drop 0.56% (3.9 mV, against the partition's 1.0%), clock latency 308 ps and skew 159 ps at SS, 43,426 placed cells, 55.16% utilization, wire length 363,000 um. The mutants left three survivors, within the bars. The project's own utilization check fails on the routed database at 55.16% (54% plus or minus one point), after the 1,249 hold buffers of global routing, and the scan shift through all four chains of the final netlist passes (4 x 1,230 flops). Every miss stands in ``signoff/pending`` with its cause.

Next
----

The next run gives the outer stream's input registers a leaf of their own in the clock tree, buffers the SRAM read data and the scan outputs, and fixes the decoder path by an ECO on the routed database before the partition's views go to the top.
