# nancy-cmu

nancy-cmu is the LSM-tree compaction merge unit of a key-value storage controller, in ASAP7 at 900 MHz. It takes six sorted runs of 4 KiB data blocks from one 256-bit fill stream, merges them by key, keeps the versions that live snapshots can still see, drops bottommost tombstones, and writes new prefix-compressed data blocks with restart points, fence keys and a CRC32C to the flash write path. It is built as six placements of one hardened partition, `run_reader` (CRC check, double buffer of four 64 x 256 SRAMs, entry decoder and one merge node each), around the top logic of `nancy_cmu` (root merge node, version filter, block builder, stations and control ring node), in a strip of about 6:1.

![nancy_cmu routed: six run_reader partitions, the top logic in the centre, corridors along the north and south edges](runs/pictures/nancy_cmu_route.png)

The design is **not signed off**. Both levels are scanned, clocked, routed and streamed to GDS by `make final`. `run_reader` (r08) has two router markers left on M4 at SRAM pins, and its full `signoff run --record` ended SIGNOFF FAIL with 23 checks passed, electrical failed and routing, slack and clocks open. `nancy_cmu` (r09), built on the routed partition's views, routed with no router marker, and its full `signoff run --record` ended SIGNOFF FAIL with 18 checks passed (LVS, grid, placement, power, gate-level simulation, coverage and mutants among them). Of its eleven failures, structure, crossings, equiv and rtl were configuration settings and pass with `--only` on the same layout; the others are hold and a small setup miss, slew, one clock leaf net, 111 nets that the router put on M8 (with one DRC marker there), the static drop and the partition's own verdict. Every miss stands in `signoff/pending` with its figure. The timing ECO stage (`make LEVEL-eco`) has run on the partition, whose ECO sign-off ended SIGNOFF FAIL with 20 checks passed (hold at FF from -95.0 to -37.7 ps, setup from -41.5 to -29.7 ps) and failed placement, routing, DRC and LVS at cells that the repair upsized in place. The script is fixed but has not been rerun, and the top's ECO has not run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns with 5% OCV and 30 ps uncertainty | run_reader routed, sign-off: -41.5 ps, 48 endpoints (decoder window offset, r08). nancy_cmu routed, sign-off on the partition's Liberty views: -5.3 ps, 2 endpoints (east station reset stage into its port clock gate, r09) | r08, r09 |
| hold at SS and FF | met | run_reader routed, sign-off: -31.8 ps at SS (1 endpoint), -95.0 ps at FF (289 endpoints, scan paths into the decoder slots on a detoured clock net, r08). nancy_cmu routed, sign-off: -50.6 ps at SS (555 endpoints), -102.4 ps at FF (805 endpoints, `fill_tid` into the west station, r09); the top's hold is left to its ECO, which has not run | r08, r09 |
| sustained rate | at least 0.85 input entries a cycle | 0.989 at `ENTRY_BUFFER_DEPTH` = 2 | bench `+test=workload`, commit `9fe8f57` |
| one run alone through every hop | one entry a cycle | 0.969 | bench `+test=hop`, commit `9e22acd` |
| fill latency | 6 cycles | 3 (runs 0 to 2) and 4 (runs 3 to 5, `u_run5` included), in simulation of the routed netlists | `scripts/latency.py`, r09 |
| output latency | 4 cycles | 2, in simulation of the routed netlists | `scripts/latency.py`, r09 |
| partition utilization | 54% | 54.05% routed, outline 158.652 x 140.64 um | r08, `scripts/utilization.tcl` |
| die | a strip of about 6:1 | 1,126.1 x 176.0 um (6.4:1) | r04 |
| partition cells | about 23,000 | 33,563 synthesized at depth 2, the accepted depth nearest the estimate; 41,491 after scan, clock tree and 6,477 hold buffers | r04 |
| top cells | about 15,000 | 41,495 synthesized, 56,705 placed with scan, 62,506 after the clock tree with 207 hold buffers; 51,757 routed, taps and fill aside | r08, r09 |
| SLVT share | at most 32% of cells | 0% (LVT only) in both routed levels and in the 290,743 cells of the whole design | `scripts/vt_mix.tcl`, r09 |
| static IR drop | 1.0% partition, 2.0% top | run_reader: `ir` passes at 1.5 mW a SRAM, an estimate on an abstract SRAM model (r08). nancy_cmu: VDD 18.5%, VSS 2.68% with bumps 50 um apart (`--only ir`, r09 layout), from a corridor rail that reaches its straps only at the channels | r08, r09 |
| DRC, LVS, antennas | clean | run_reader: DRC and LVS pass; the router's checker finds two M4 spacing markers at SRAM pins (r08). nancy_cmu: LVS passes, the router's checker finds no marker, the deck one M8 spacing marker on a signal wire that belongs on M7 (r09). The kit has no antenna rules | r08, r09 |
| scan | 4 chains in the partition, 9 at the top | 4 x 1,230 flops, shift passes on the routed partition; 8 x 4,929 to 4,931 and 1 x 498 flops, shift passes on the routed top with the routed partitions (367 s) | `scripts/scan_shift.py`, r09 |
| flat timing across both levels | met at SS and FF | setup -41.5 ps at SS (partition decoder); hold -66.6 ps at SS and -95.0 ps at FF; segment slack of every bus in the run record | `scripts/flat_timing.sh`, r09 |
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

`make final` builds both levels to GDS, and `make run_reader-final` or `make nancy_cmu-final` one of them, through the stages `synth`, `floorplan`, `place`, `cts`, `route` and `final`. Each stage is redone only when the content of its inputs changes. `make handoff` collects the views of each level (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) under `build/handoff/`. `make signoff` runs `signoff run` at both levels, repairs each routed level by its timing ECO (`make run_reader-eco`, `make nancy_cmu-eco`, written under `build/LEVEL/eco/`) and signs that off with `signoff/LEVEL_eco.toml`, and then runs `make checks`, the project's own checks: utilization, Vt mix, scan shift through every chain, the four-state reset simulation, both latencies in netlist simulation, and flat timing across both levels. Results go under `build/`.

## Open items

Each item below is work that has not been done or a target that is not met yet. The run records give the figures.

- The top's hold misses by up to 102.4 ps at FF (r09). The route stage repairs setup only, and the top's ECO has not run. The worst paths end in the west station, whose clock comes from the west end of the trunk through its repeaters while the port delays count from a register behind the centre tap's delay buffers. The tree was balanced at SS, and at FF the buffer chain shrinks more than the trunk's wires, so the west station falls 145 ps behind. The same leaf net breaks the clock slew and port skew limits at one register.
- The top's detailed router put 111 hop nets (309 um) on M8, with one DRC marker there (r09). `flow/nancy_cmu/config.mk` now bounds the router at M7 and the top's ECO routes those nets again. Neither has run yet.
- The top's static drop is 18.5% on VDD (r09 layout). The south corridor's top rail under `u_run3` to `u_run5` lies above the ends of the M5 straps, which stop one rail short of the partitions' halo, and reaches them only at the channels. The floorplan or the grid must reach that rail. With the bumps now 50 um apart, the rest of the die drops 2.68% at most, still above the top's 2.0%.
- The top's `scan_in[8]` has no port buffer (r09). `flow/nancy_cmu/scan.tcl` now buffers every scan input at its pin, which has not been built.
- The partition's worst hold paths and its clock slew misses at FF sit on a gated clock net that crosses the inner SRAM column, where 840 nets compete for about 985 M6 tracks, and that global routing detoured. Its outer stream's input registers are spread from x = 1.5 to 123 um (the SRAM group fills the outer edge below y = 94.7 um), and the latest of them fail port skew (r08, r09).
- The partition's ECO repaired setup to -9.6 ps and hold to -45.9 ps on the sign-off parasitics before routing, with 653 hold buffers. The hold repair stopped (RSZ-0064) with its worst endpoint at an outer stream input register, `u_outer/in_entry[116]`, for a reason not traced (r09). Its sign-off (r09) failed placement, routing, DRC and LVS where the repair upsized locked cells in place, 40 of them overlapping a neighbour. `flow/lib/eco.tcl` now legalizes resized cells and routes their nets again, and has not yet run to its end.
- The misses of both levels' `signoff run` stand in `signoff/pending` with their figures.
- Both levels are well above the cell estimates: the partition at 33,563 cells synthesized against 23,000, the top at 41,454 against 15,000 (decoder aligner, block packer, five-entry hop buffers, CRC steps), and the partition's hold repair adds about 6,500 buffers, most on the scan paths.
- The SRAM clocks lead the registers that drive them by about 27 ps rather than the planned 40, because the tree offers no ungated net nearer the target.
- Mutant survivors that no input at the ports can show are listed in the testbench record of the run records.
