# nancy-cmu

nancy-cmu is the LSM-tree compaction merge unit of a key-value storage controller, in ASAP7 at 900 MHz. It takes six sorted runs of 4 KiB data blocks from one 256-bit fill stream, merges them by key, keeps the versions that live snapshots can still see, drops bottommost tombstones, and writes new prefix-compressed data blocks with restart points, fence keys and a CRC32C to the flash write path. It is built as six placements of one hardened partition, `run_reader` (CRC check, double buffer of four 64 x 256 SRAMs, entry decoder and one merge node each), around the top logic of `nancy_cmu` (root merge node, version filter, block builder, stations and control ring node), in a strip of about 6:1.

![run_reader routed: four SRAMs in the outer south corner, decoder and merge node along the inner edge](runs/pictures/run_reader_route.png)

The design is **not signed off**. `run_reader` is scanned, clocked, routed and streamed to GDS by `make run_reader-final`, with two router markers left on M4 at SRAM pins. Its latest full `signoff run --record` (r08) ended SIGNOFF FAIL with 23 checks passed (DRC, LVS, equivalence, IR drop, power, gate-level simulation, mutants and coverage among them), electrical failed and three open (routing, slack, clocks), and each miss stands in `signoff/pending`. The top is built by `make nancy_cmu-final` against the routed partition's views. In r08 it was placed with its logic in the top-logic strip, clocked from a trunk with a tree under each tap and clock gate, and globally routed with 16 GCells over on six nets, all on the east edge of `u_run5` (x 1,110 to 1,113 um, y 25 to 57 um). Its detailed routing had not finished when this session's build ended, so there is no top GDS, no top sign-off verdict and no flat timing on extracted parasitics yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns with 5% OCV and 30 ps uncertainty | run_reader routed, sign-off: -41.5 ps, 48 endpoints (decoder window offset). nancy_cmu after global routing and its setup repair, the flow's figure: -7.9 ps, 1 endpoint (west station data clock gate enable) | r08 |
| hold at SS and FF | met | run_reader routed, sign-off: -31.8 ps at SS (1 endpoint), -95.0 ps at FF (289 endpoints, scan paths into the decoder slots on a detoured clock net). nancy_cmu after its clock tree and 207 hold buffers, the flow's figure: -60.6 ps, 1,512 endpoints before the repair; hold after routing is left to the ECO | r08 |
| sustained rate | at least 0.85 input entries a cycle | 0.989 at `ENTRY_BUFFER_DEPTH` = 2 | bench `+test=workload`, commit `9fe8f57` |
| one run alone through every hop | one entry a cycle | 0.969 | bench `+test=hop`, commit `9e22acd` |
| fill latency | 6 cycles | 3 (runs 0 to 2) and 4 (runs 3 to 5, `u_run5` included), in simulation of the scanned netlists | `scripts/latency.py`, commit `835289f` |
| output latency | 4 cycles | 2, in simulation of the scanned netlists | `scripts/latency.py`, commit `835289f` |
| partition utilization | 54% | 54.05% routed, outline 158.652 x 140.64 um | r08, `scripts/utilization.tcl` |
| die | a strip of about 6:1 | 1,126.1 x 176.0 um (6.4:1) | r04 |
| partition cells | about 23,000 | 33,563 synthesized at depth 2, the accepted depth nearest the estimate; 41,491 after scan, clock tree and 6,477 hold buffers | r04 |
| top cells | about 15,000 | 41,495 synthesized, 56,705 placed with scan, 62,506 after the clock tree with 207 hold buffers | r08 |
| SLVT share | at most 32% of cells | 0% (LVT only) | `scripts/vt_mix.tcl` on the scanned netlists |
| static IR drop | 1.0% partition, 2.0% top | run_reader: `ir` passes at 1.5 mW a SRAM, an estimate on an abstract SRAM model; top not signed off | r08 |
| DRC, LVS, antennas | clean | run_reader: DRC and LVS pass; the router's checker finds two M4 spacing markers at SRAM pins; the kit has no antenna rules | r08 |
| scan | 4 chains in the partition, 9 at the top | 4 x 1,230 flops, shift passes on the routed netlist of r08 (75 s); 8 x about 4,926 and 1 x 498 on the top's scanned netlist | `scripts/scan_shift.py`, r08 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI, commit `cc7faf4` |
| mutants | 26 of 30 and 14 of 20 | nancy_cmu 26 and 16, run_reader 28 and 19 | CI, commit `cc7faf4` |

## RTL freeze

The RTL is frozen at commit `9fe8f57`, from which every database from r04 to r06 is built. A later RTL change needs a reason from a report, a review or a failing test. One has been made since:

| commit | change | reason |
|---|---|---|
| `70c929f` | `reset_pipeline` keeps its registers (`(* keep *)` on its process) | synthesis had merged the top's thirteen equal reset pipelines into one register, whose net reached every synchronously reset register of the top in one cycle and missed setup by 283 ps at the east station (r07) |

| outline | width | height | area |
|---|---|---|---|
| die of `nancy_cmu` | 1,126.136 um | 176.04 um | 198,245 um2 (6.4:1) |
| die of `run_reader` | 158.652 um | 140.64 um | 22,313 um2 |

The partition outline holds 54.05% routed (r08), against the specification's 54%. The top's outline follows from six partitions, four 12 um channels, a 100 um top-logic strip, 12 um station strips, a 17 um south corridor and a 16 um north corridor.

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

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 and GNU make. Sign-off needs the `signoff` command of this machine (version 1.6d was used), which judges the design against `signoff/NAME.limits.toml`. Nothing is signed off unless `signoff run` ends with SIGNOFF PASS.

## Test

    make ci

This is what continuous integration runs. It checks the model, that the bench cases match their generator, the testbench, its coverage and its mutants at both levels with `signoff run --only lock,design,bench,mutants,coverage`, the flow of `run_reader` through global placement with scan stitched, `signoff run --early` on the placed `run_reader` and on the synthesized `nancy_cmu`, and the floorplan and scan targets.

`make final` builds both levels to GDS, and `make run_reader-final` or `make nancy_cmu-final` one of them, through the stages `synth`, `floorplan`, `place`, `cts`, `route` and `final`. Each stage is redone only when the content of its inputs changes. `make handoff` collects the views of each level (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) under `build/handoff/`. `make signoff` runs `signoff run` at both levels and then `make checks`, the project's own checks: utilization, Vt mix, scan shift through every chain, the four-state reset simulation, both latencies in netlist simulation, and flat timing across both levels. Results go under `build/`.

## Open items

Each item below is work that has not been done or a target that is not met yet. The run records give the figures.

- The top has not been run through `signoff run`, so flat timing across both levels on extracted parasitics, the bus segment slack and the project's netlist checks on the top's final netlist are not done either.
- Global routing of the top ends with 16 GCells one track over on six nets, all on the east edge of `u_run5` (r08). The one such net examined, on the trial with placed partition views, climbed M7 over the partition from a repeater in the south corridor and then stepped east out of it through GCells that have no horizontal capacity. Detailed routing is left to resolve them.
- After global routing the top repairs setup only. Its hold repair there ignores the round limit and was still running after an hour on 1,123 endpoints (worst -62 ps, the root's input buffers behind `u_run2` and `u_run3`), so hold is left to an ECO on the routed database, which has not been run (r08).
- The top's hold repair at the clock tree stopped after 207 buffers (RSZ-0064) with 1,512 endpoints short before it and -60.6 ps left. Its worst endpoints are `fill_tid` into the west station's run valids, whose registers see the clock about 100 ps after the register from which the port delays count, at FF with placement parasitics (r08).
- The partition's worst hold paths and its clock slew misses at FF sit on a gated clock net that crosses the inner SRAM column, where 840 nets compete for about 985 M6 tracks, and that global routing detoured. Its port skew and the clock slew of the outer stream's registers were not traced (r08).
- The misses of the partition's `signoff run` stand in `signoff/pending` with their figures.
- Both levels are well above the cell estimates: the partition at 33,563 cells synthesized against 23,000, the top at 41,454 against 15,000 (decoder aligner, block packer, five-entry hop buffers, CRC steps), and the partition's hold repair adds about 6,500 buffers, most on the scan paths.
- The SRAM clocks lead the registers that drive them by about 27 ps rather than the planned 40, because the tree offers no ungated net nearer the target.
- Mutant survivors that no input at the ports can show are listed in the testbench record of the run records.
