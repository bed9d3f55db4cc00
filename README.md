# nancy-cmu

nancy-cmu is the LSM-tree compaction merge unit of a key-value storage controller, in ASAP7 at 900 MHz. It takes six sorted runs of 4 KiB data blocks from one 256-bit fill stream, merges them by key, keeps the versions that live snapshots can still see, drops bottommost tombstones, and writes new prefix-compressed data blocks with restart points, fence keys and a CRC32C to the flash write path. It is built as six placements of one hardened partition, `run_reader` (CRC check, double buffer of four 64 x 256 SRAMs, entry decoder and one merge node each), around the top logic of `nancy_cmu` (root merge node, version filter, block builder, stations and control ring node), in a strip of about 6:1.

![nancy_cmu after its ECO and decode stage in r21: six run_reader partitions, the top logic in the centre, corridors along the north and south edges](runs/pictures/nancy_cmu_r21_eco.png)

Both levels pass the sign-off command at the present RTL (commit `fc1ee7b`), in run r21, built from an empty build folder. `run_reader` gives SIGNOFF PASS on its ECO database (29 checks), and `nancy_cmu` gives SIGNOFF PASS on its ECO database after the decode stage (30 checks, setup +6.5 ps at SS, hold +5.3 ps at FF). Flat timing across both levels passes in both modes at SS and FF, and so do the project's other checks on those databases: utilization, Vt mix, scan shift through every chain, the four-state reset simulation (three release orders of the two resets, each followed by a read of every register over the ring) and both latencies in netlist simulation. The stages were run one after another with their make targets (`run_reader-views`, `signoff-nancy_cmu`, `nancy_cmu-eco`, `nancy_cmu-eco-decode`), each sign-off with `signoff run`, and the checks with the commands of `make checks`, rather than as one `make signoff`. The release is still **not signed off in full**, because the whole-die DRC that `make signoff` runs fails on two markers in the partition and has not run on the top (`signoff/pending` row `drc_whole`). Each level is scanned, clocked, routed and streamed to GDS by `make final`, and each has a scripted ECO stage (`make run_reader-eco`, `make nancy_cmu-eco`). Release 1.0 (tag `v1.0`, commit `0cf9adc`, run record r15) was signed off at both levels with the RTL before `1962dca`, and the last top layout before r21 that passed the sign-off command is that of r18 (commit `ab12b58`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns with 5% OCV and 30 ps uncertainty | run_reader ECO database, sign-off: +7.6 ps (r11, again in r21). nancy_cmu ECO database after the decode stage, sign-off: +6.5 ps (`fill_tid[0]` into the west station's `beat_valid[4]`) | r11, r21 |
| hold at SS and FF | met | run_reader ECO database, sign-off: +9.5 ps at the worst corner (r11, r21). nancy_cmu ECO database, sign-off: +5.3 ps at FF (the scan input of the mid station's `beat_data_out[210]`), +24.2 ps at SS | r11, r21 |
| sign-off verdict | SIGNOFF PASS at each level | run_reader: SIGNOFF PASS on its ECO database (`signoff/run_reader_eco.toml`, 29 checks passed, with the partition bench). nancy_cmu: SIGNOFF PASS on its ECO database after the decode stage (`signoff/nancy_cmu_eco.toml --record`, 30 checks passed) | r21 |
| port skew at port registers | 55.6 ps | run_reader 22.2 ps (r11, r21). nancy_cmu 29.8 ps at SS, 20.5 ps at FF | r11, r21 |
| clock slew | 60 ps at TT | run_reader 50.2 ps (r11, r21). nancy_cmu 54.9 ps | r11, r21 |
| sustained rate | at least 0.85 input entries a cycle | 0.989 at `ENTRY_BUFFER_DEPTH` = 2 | bench `+test=workload`, commit `9fe8f57` |
| one run alone through every hop (bench case `hop`: 2,000 entries in run 0 alone, all kept, 4 KiB output blocks, `out_tready` high) | at least 0.85 input entries a cycle | 0.969 | bench `+test=hop`, commit `9e22acd` |
| fill latency | 6 cycles | 3 (runs 0 to 2) and 4 (runs 3 to 5, `u_run5` included), in simulation of the r21 top ECO netlist with the partition's ECO netlist | `scripts/latency.py`, r21 |
| output latency | 4 cycles | 2, in simulation of the same netlists | `scripts/latency.py`, r21 |
| partition utilization | 54% | 54.18% routed after the ECO (53.95% before it) | r11, r21, `scripts/utilization.tcl` |
| die | a strip of about 6:1 | 1,107.344 x 176.04 um (6.3:1); partition 155.52 x 140.64 um | r11 |
| partition cells | about 23,000 | 33,555 synthesized at depth 2, the accepted depth nearest the estimate; 37,748 placed after scan, clock tree, hold repair and ECO | r11 |
| top cells | about 15,000 | 41,495 synthesized, 56,705 placed with scan, 62,506 after the clock tree with 207 hold buffers; 51,757 routed, taps and fill aside | r08, r09 |
| SLVT share | at most 32% of cells | 0% (LVT only) in both levels and in the whole design, on the r21 ECO databases | `scripts/vt_mix.tcl`, r21 |
| static IR drop | 1.0% partition, 2.0% top | run_reader: 0.45% (3.1 mV) at 1.5 mW a SRAM, an estimate on an abstract SRAM model (r11, r21). nancy_cmu ECO database: 1.84% (12.9 mV) on VDD and 1.74% on VSS at the worst node, fed at the 110 bump points of the sign-off configuration | r11, r21 |
| DRC, LVS, antennas | clean | run_reader: DRC and LVS pass, no router marker (r11, r21). nancy_cmu ECO database: no router marker, the routing check passes, LVS passes, and DRC passes on the 400 windows that the sign-off samples (r21). The kit has no antenna rules. Whole-die deck (`make drc-whole`) on the partition's ECO GDS: 55,000 markers, all in rules that the flow's `gcd` breaks, inside kit cells that give them alone, or allowed with a reason, but 2 markers of `M4.W.5` at the pin of `inner_entry[156]` (r16). Not yet run on the top | r11, r16, r21 |
| scan | 4 chains in the partition, 9 at the top | 4 x 1,230 flops, shift passes on the partition's ECO netlist (r11, r21). 8 x 4,929 to 4,932 and 1 x 499 flops, shift passes on the top's r21 ECO netlist with the partition's, and the four-state reset simulation passes on the same netlists | `scripts/scan_shift.py`, `scripts/reset_xcheck.py`, r21 |
| `scan_en` in shift mode | setup and hold met at 100 MHz | run_reader ECO database: setup +4,376 ps at SS, hold +9.5 ps at FF (r21). Flat timing across both levels in shift mode: worst `scan_en` setup +3,406 ps at SS (into `u_run2`), and every shift path meets hold at FF (+5.3 ps worst) | r21 |
| flat timing across both levels | met at SS and FF | setup +4.0 ps at SS; hold +5.3 ps at FF; shift mode meets at SS and FF | `scripts/flat_timing.sh`, r21 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI, commit `cc7faf4` |
| mutants | 26 of 30 and 14 of 20 | nancy_cmu 26 and 17; run_reader 29 and 20 with the partition bench at its own ports (28 and 19 by the top bench alone) | r21 sign-off |

## RTL freeze

The RTL is frozen at commit `9fe8f57`, from which every database from r04 to r06 is built. A later RTL change needs a reason from a report, a review or a failing test. These have been made since:

| commit | change | reason |
|---|---|---|
| `70c929f` | `reset_pipeline` keeps its registers (`(* keep *)` on its process) | synthesis had merged the top's thirteen equal reset pipelines into one register, whose net reached every synchronously reset register of the top in one cycle and missed setup by 283 ps at the east station (r07) |
| `1962dca` | the ring node stops start handovers as soon as `core_rst_n` or `ring_rst_n` is asserted, through a new view of `core_rst_n` on `ring_clk` (asserted asynchronously, released one ring cycle after the request synchronizer) and the ring reset synchronizer's output | a start pending at a core reset, or written during one with `core_clk` stopped, was handed to the core in reset and lost; a ring reset just before the handover did not cancel the pending start (testbench runs `core_reset` and `ring_reset`, r17) |
| `1962dca` | the ring's start acknowledge takes no ring reset, and the held configuration follows the registers until the handover and then holds while the acknowledge is high | found by reasoning, not by a test: a ring reset right after a handover cleared the acknowledge two ring cycles later, which a core clock below about 375 MHz can miss, and the held copy's clock gate would otherwise have been enabled by the asynchronous handover gating |
| `1962dca` | the core's status acknowledge stops during a core reset instead of clearing, and no copy is loaded in reset | a core reset cleared the acknowledge while the ring's request was high, so the copy was reloaded with cleared counters while the ring node could be capturing it (testbench run `core_reset`, r17) |
| `1962dca`, `2382ac7` | `LAST_JOB_ERROR` enters the status copy three cycles late, as far as `JOBS_DONE`, and the copied `BUSY` reads 1 while the core is busy or was in those cycles | the read that first showed `BUSY` 0 after a job with an input error could show `LAST_JOB_ERROR` 0 (testbench run `crc`, r17) |
| `795984f` | the ring's start acknowledge is cleared while the ring node's view of `core_rst_n` is asserted | the four-state reset simulation of the r18 netlists left `out_tvalid`, `out_tlast` and `out_tuser` unknown, because the acknowledge had no reset and it and the core's start request held each other at X (`scripts/reset_xcheck.py`, r18) |
| `5b82668` | the ring node holds its status copy request at 0 while its view of `core_rst_n` is asserted, and the core's status acknowledge clears in reset once its synchronized request is 0 | with `ring_rst_n` released before `core_rst_n` after power-up, the status copy request and acknowledge held each other unknown, and a read of `STATUS` and of every counter returned unknown bits on `ring_out_data` (`scripts/reset_xcheck.py` with the ring released first, on the r19 synthesized netlist) |
| `fc1ee7b` | the ring node ends its wait for the start handoff while its view of `core_rst_n` is asserted, so the first status copy after a core reset clears the held `BUSY` | since `795984f` a core reset that came within about two ring cycles after a start handover cleared the start acknowledge before the ring node had seen the core's request fall, and `STATUS.BUSY` then read 1 with no job running until the next handover or a ring reset (testbench run `core_reset`, which now reads `STATUS` after each of its reset steps) |

| outline | width | height | area |
|---|---|---|---|
| die of `nancy_cmu` | 1,107.344 um | 176.04 um | 194,937 um2 (6.3:1) |
| die of `run_reader` | 155.52 um | 140.64 um | 21,872 um2 |

The outline at RTL freeze was 158.652 x 140.64 um for the partition and 1,126.136 x 176.04 um for the die, and the specification's area limits are those figures. The r10 partition held 52.93% routed in it, so the partition was made 3.132 um narrower. In r11 it holds 53.95% routed and 54.18% after its ECO (`scripts/utilization.tcl`). The top's outline follows from six partitions, four 12 um channels, a 100 um top-logic strip, 12 um station strips, a 17 um south corridor and a 16 um north corridor.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | interface specification, implementation plan, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of the bench cases |
| `tests/` | model self-test, generated cases (`tests/cases/`) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, power grid and clock files |
| `designs/`, `signoff/` | sign-off configurations, with the specification's limits |
| `scripts/` | floorplan and scan target check, netlist checks (scan shift, four-state reset, latencies), utilization, Vt mix, flat timing, bump feed points, layout picture |
| `runs/` | table of runs, run records and pictures |

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Python 3, KLayout with its Python module (`$PYTHON_EXE`, for `make drc-whole`) and GNU make. Sign-off needs the `signoff` command of this machine (version 1.6d was used), which judges the design against `signoff/NAME.limits.toml`. Nothing is signed off unless `signoff run` ends with SIGNOFF PASS.

## Test

    make ci

This is what continuous integration runs. It checks the model, that the bench cases match their generator, the testbench, its coverage and its mutants at both levels with `signoff run --only lock,design,bench,mutants,coverage`, the flow of `run_reader` through global placement with scan stitched, `signoff run --early` on the placed `run_reader` and on the synthesized `nancy_cmu`, and the floorplan and scan targets.

`make final` builds both levels to GDS, and `make run_reader-final` or `make nancy_cmu-final` one of them, through the stages `synth`, `floorplan`, `place`, `cts`, `route` and `final`. Each stage is redone only when the content of its inputs changes, so a fresh checkout with a kept build folder rebuilds nothing. `make signoff` extracts each routed level as sign-off does, repairs it by its timing ECO (`make run_reader-eco`, `make nancy_cmu-eco`, written under `build/LEVEL/eco/`; the top's ECO routes the whole level again from its guides in a session of its own, and its decode stage `make nancy_cmu-eco-decode` then balances the fill valid decode on the routed database's extraction), signs off each ECO database with `signoff/LEVEL_eco.toml` (`SIGNOFF_FLAGS=--record` writes the verdicts to `runs/signoff.csv`), and then runs `make checks`, the project's own checks: utilization, Vt mix, scan shift through every chain, the four-state reset simulation (three release orders of the two resets, each followed by a read of every register over the ring), both latencies in netlist simulation, and flat timing across both levels. `make handoff` then collects the views of each level's ECO database (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at SS, TT and FF, and SDC by mode) and the partition's port budgets under `build/handoff/`, with checksums that show the partition views read by the top's ECO to be the handed-off files. `make bus-plan RUN=NAME` writes the bus plan (`doc/bus_plan.rst`) from the top's ECO database, the flat timing and the measured latencies. `make drc-whole`, the last step of `make signoff`, runs the flow's KLayout deck over the whole die of each level's ECO GDS (`scripts/drc_whole_die.py`), because sign-off runs it on a sample of a large die's windows. It runs the deck flat on 40 um stripes in parallel (`DRC_JOBS`, 8 by default), with the latch-up rule in a stricter form over the whole die, and fails on a marker of a rule that the flow's own design `gcd` does not break, unless the marker lies inside one kit cell whose layout alone gives it.

`make -j2 signoff` runs the partition's ECO and sign-off beside the top's flow. From an empty build folder the partition takes about 40 minutes to GDS and 17 more for its ECO, and the top about 80 minutes to GDS beside it (r17, on a machine of its own; r16 took 70 minutes and 3 hours on a shared one). The top's ECO, its decode stage and its sign-off add about 2.5 hours (r19: 52 minutes for the ECO with the whole level routed from its guides; r18: 51 minutes for the decode stage and 43 for sign-off). In r21, from an empty build folder with `make -j2 NUM_CORES=10 run_reader-views signoff-nancy_cmu`, the partition took 39 minutes to GDS and 19 for its ECO and views, and the top 85 more, of which 66 were detailed routing. The top's ECO then took 57 minutes, its decode stage 44 and its sign-off 52 (`-j 10`), and flat timing 19. The stages are kept in the build folder by content key, so a stopped build resumes at the stage that it had reached.

Scripts that the present layout no longer needs stay in the tree, outside the build and CI. `flow/nancy_cmu/eco_route.tcl`, the second routing session of the top's ECO in runs r14, r15 and r18, routed again the nets at the markers that the ECO's own session left. It runs with the Makefile of commit `be50fb7`, and since `795984f` the ECO routes the whole level in `flow/nancy_cmu/route_session.tcl` instead.

## Open items

`signoff/pending` holds one row, `drc_whole`, the first item below. The items below are weaknesses or work that has not been done. The run records give the figures.

- Sign-off runs the kit's deck on a sample of the top's 10 um windows (400 of 1,998 in r15). `make drc-whole` runs it over the whole die. On the partition's ECO GDS it fails on 2 markers of `M4.W.5` (minimum M4 width), a 40 nm via landing at the pin of `inner_entry[156]` on the east edge, whose pin shape lies on the pin datatype that the deck does not read (r16). It has not run in full on the top, where it would take about 36 CPU hours in its present form. One stripe of the top's routed GDS before its ECO also gave markers of `V6.M7.AUX.2`, `V7.M8.AUX.2` at the top's grid vias and a few of `M6.S.2` and `M6.S.3`, rules that `gcd` does not break (r16).
- The top's ECO times its repair on the extraction of the route stage and then routes the whole level again, so the database that it leaves differs from the one that it timed. In r20 that left -15.4 ps of setup on the builder's reset pipeline, and in r21 two fill bus drivers over the slew limit. The decode stage now sizes such paths and drivers on the extraction of the ECO's own database (r21), but it may only size cells, so a miss that needs a new buffer would need another ECO round. The ECO's chain shortcut moves no sink more than 50 um from the net's driver or onto a register's output, since its timer reads a moved sink on the old net's extracted parasitics (r20). In r19 an ECO that also aligned the clock region taps of the top's own registers (`31324fd`) crashed in the timer during its setup repair (signal 11 in the required-time search), twice, each time after its hold chain trim had taken a buffer off, and the cause is not known.
- The r21 top's ECO left four hold chain buffers on the fill bus without a load (`hold_chain_16427017`, `hold_chain_32027173`, `hold_chain_35627209`, `hold_chain_40427257`), because its chain shortcut moved their sinks onto the chain's root net and does not remove a buffer that this empties. They still load the fill bus nets, and the bus plan marks the fill bus as partly routed for their output nets, which have no wire. One clock split buffer at the west station (`clock_split_clknet_1_1_0_clock_tap_region_west_out_regs_0`) also has no load, from the clock stage. Sign-off passes with them in place.
- Global routing of the top ended over capacity on M6 (238 in r20) where the east strip meets the south-east corner of `u_run5`, and one net there was guided onto M6 inside the partition's edge and kept five shorts with it through 30 rounds of detailed routing. In r21, with the placement that the new synthesis gave, global routing ended with no overflow. The ECO and the decode stage route the nets at such markers again over wider guides (`flow/nancy_cmu/marker_nets.tcl`), but the corner itself is not mended, and why the global router counted M6 capacity inside the partition's edge was not looked into.
- The thinnest margins of the top's r21 sign-off are setup +6.5 ps at SS at the fill port (`fill_tid[0]` into the west station's `beat_valid[4]`), hold +5.3 ps at FF (a scan input of the mid station), and slew at exactly the 0.32 ns limit at SS on `place16147`, a fill bus driver in the north corridor. Registering `fill_tid` and `fill_tvalid` ahead of the decode would remove the problem, but the RTL is frozen.
- The partition's fast timing view puts the `inner_entry` outputs of `u_run2` about 9 ps later than the flat netlist does (r14), so the top's ECO reads the hops into the root with more hold than flat timing. The decode stage gives that hop 14 ps of hold at the top to cover it (86 BUFx2).
- Detailed routing of a partly routed level stops on pins without access points (DRT-1231): three runs of four inside the r18 ECO's session, and three of three in a new session that routed only the r19 ECO's 3,493 nets, each time on a pin of a net routed before the run that a round had ripped up. The top's ECO therefore removes every wire and `flow/nancy_cmu/route_session.tcl` routes the whole level from the guides of the incremental global route in a new session (0 markers in seven rounds, r19). The decode stage still routes only its touched nets there, with up to five runs, each after a stop starting again with the stopped pin's net unrouted.
- `flow/nancy_cmu/eco.tcl` keeps its own copies of the decode procedures, which `flow/nancy_cmu/decode_balance.tcl` holds in the later form that the decode stage uses, so that the ECO's stage key still matches the r14 database that it made. The decode stage's slew sizing likewise repeats the sizing part of the ECO's `repair_slew_pins`, so that the ECO's key stays that of r21.
- Detailed routing in an ECO still visits the whole level in its first rounds: the partition's ECO took 26 minutes on 5 threads for 1,325 nets, and each routing run of the top's decode stage about 25 minutes for 208 nets.
- Both levels are well above the cell estimates: the partition at 33,555 cells synthesized against 23,000, the top at 41,454 against 15,000 (decoder aligner, block packer, five-entry hop buffers, CRC steps).
- A ring reset leaves the bytes of a packet in passage zero at the ring output, and the next status copy after a ring reset sets `LAST_JOB_ERROR` again. The interface specification describes both as they are; the RTL is frozen.
- Mutant survivors that no input at the ports can show are explained in the testbench notes (`tb/README.rst`, Logic that no port can observe). Bit 19 of `ENTRIES_OUT` can be shown but needs about 524,288 output entries, and is not tested.

