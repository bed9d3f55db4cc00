# nancy-cmu

nancy-cmu is the LSM-tree compaction merge unit of a key-value storage controller, in ASAP7 at 900 MHz. It takes six sorted runs of 4 KiB data blocks from one 256-bit fill stream, merges them by key, keeps the versions that live snapshots can still see, drops bottommost tombstones, and writes new prefix-compressed data blocks with restart points, fence keys and a CRC32C to the flash write path. It is built as six placements of one hardened partition, `run_reader` (CRC check, double buffer of four 64 x 256 SRAMs, entry decoder and one merge node each), around the top logic of `nancy_cmu` (root merge node, version filter, block builder, stations and control ring node), in a strip of about 6:1.

![nancy_cmu routed: six run_reader partitions, the top logic in the centre, corridors along the north and south edges](runs/pictures/nancy_cmu_route.png)

The design is **not signed off**. Both levels are scanned, clocked, routed and streamed to GDS by `make final`. The partition `run_reader` was rebuilt in r10 with its stream pins above the SRAM group and its clock branches kept off the inner SRAM column. Its full `signoff run --record` now passes setup, slew, capacitance, port skew and clock slew, and fails on one scan input without a port buffer (with one hold path behind it, -13.0 ps at SS) and, as before, two router markers at SRAM pins. The top `nancy_cmu` of r10 was rebuilt on the r08 partition with a denser supply grid, its router held to M7 and its station taps moved. A sign-off run of its logic, layout, deck and timing checks (r10, `--only`) passes IR (drop under 1.9% on both nets, 18.5% in r09), placement, grid, equivalence, structure and crossings, and misses hold (-61.1 ps at FF before any ECO), slew, one port register's skew by 0.5 ps, clock slew at the east station, and one short where six router markers remain at `u_run5`'s east edge. No ECO has run on either r10 level to its end, and the top has not been built on the r10 partition. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns with 5% OCV and 30 ps uncertainty | run_reader routed, sign-off: met, +10.9 ps (r10; -41.5 ps in r08). nancy_cmu routed on the r08 partition's views, sign-off: -1.8 ps, 1 endpoint in the block packer (r10) | r10 |
| hold at SS and FF | met | run_reader routed, sign-off: -13.0 ps at SS and -2.3 ps at FF, all on the one path from `scan_in[3]`, which has no port buffer (r10; -95.0 ps and 289 endpoints at FF in r08). nancy_cmu routed, sign-off: -27.3 ps at SS (71 endpoints), -61.1 ps at FF (292 endpoints), mainly `fill_tvalid` and `fill_tid` into the west station (r10); the top's hold is left to its ECO, which has not run | r10 |
| sustained rate | at least 0.85 input entries a cycle | 0.989 at `ENTRY_BUFFER_DEPTH` = 2 | bench `+test=workload`, commit `9fe8f57` |
| one run alone through every hop | one entry a cycle | 0.969 | bench `+test=hop`, commit `9e22acd` |
| fill latency | 6 cycles | 3 (runs 0 to 2) and 4 (runs 3 to 5, `u_run5` included), in simulation of the routed netlists | `scripts/latency.py`, r09 |
| output latency | 4 cycles | 2, in simulation of the routed netlists | `scripts/latency.py`, r09 |
| partition utilization | 54% | 52.93% routed in r10, below the script's 1-point tolerance, in the outline of 158.652 x 140.64 um that held 54.05% in r08; the r10 layout needs fewer hold buffers | r10, `scripts/utilization.tcl` |
| die | a strip of about 6:1 | 1,126.1 x 176.0 um (6.4:1) | r04 |
| partition cells | about 23,000 | 33,555 synthesized at depth 2, the accepted depth nearest the estimate; 37,147 placed after scan, clock tree and hold repair | r10 |
| top cells | about 15,000 | 41,495 synthesized, 56,705 placed with scan, 62,506 after the clock tree with 207 hold buffers; 51,757 routed, taps and fill aside | r08, r09 |
| SLVT share | at most 32% of cells | 0% (LVT only) in both routed levels and in the 276,019 cells of the whole design | `scripts/vt_mix.tcl`, r10 |
| static IR drop | 1.0% partition, 2.0% top | run_reader: `ir` passes at 1.5 mW a SRAM, an estimate on an abstract SRAM model (r10). nancy_cmu: `ir` passes, VDD 1.86% and VSS 1.89% at the worst node (the partitions' supply nodes), read from the sign-off's node voltages (r10, 18.5% on VDD in r09) | r10 |
| DRC, LVS, antennas | clean | run_reader: DRC and LVS pass; the router's checker finds two M4 spacing markers at SRAM pins (r08, r10). nancy_cmu: the deck finds nothing in the 407 windows it ran; the router left six markers where `u_run5`'s outer tie-off nets meet its east edge, and LVS finds one short there (r10); no signal wire above M7. The kit has no antenna rules | r10 |
| scan | 4 chains in the partition, 9 at the top | 4 x 1,230 flops, shift passes on the routed partition (r10); 8 x 4,929 to 4,931 and 1 x 498 flops, shift passes on the routed top with the routed partitions (367 s) | `scripts/scan_shift.py`, r09 |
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
| die of `nancy_cmu` | 1,107.344 um | 176.04 um | 194,937 um2 (6.3:1) |
| die of `run_reader` | 155.52 um | 140.64 um | 21,872 um2 |

The outline at RTL freeze was 158.652 x 140.64 um for the partition and 1,126.136 x 176.04 um for the die, and the specification's area limits are those figures. The r10 partition held 52.93% routed in it, so the partition is now 3.132 um narrower: its placed cells hold 52.11% of the new core in run s12, and r10 added about 400 um2 of clock and hold buffers after placement, which gives about 54% routed. The routed figure of the new outline has not been measured yet. The top's outline follows from six partitions, four 12 um channels, a 100 um top-logic strip, 12 um station strips, a 17 um south corridor and a 16 um north corridor.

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

- The top has not been built on the r10 partition, whose pins now stand above the SRAM group. The next build of the top takes the partition's new views and rebuilds from synthesis, and the partition itself rebuilds from placement for the scan input buffers (commit `77da35e`), which have not been built at that level.
- The top's hold misses by up to 61.1 ps at FF (r10). The route stage repairs setup only, and the top's ECO has not run. The west station's port registers arrive late at FF and early at SS against the mean, because the trunk's wires and the taps' delay buffers scale differently between the corners; the chain lengths balance the two corners only on average. One west station register exceeds the port skew limit by 0.5 ps at FF.
- The top's scan enable net reaches the root east buffer's SE pins with 0.398 ns of slew at SS (161 pins over 0.32 ns), and one east station leaf net reaches 18 clock pins with 102.8 ps of slew at TT (r10). The route stage's repair works on global-route parasitics and misses both; the ECO works on the extracted ones and has not run on the top.
- The top's router left six markers and LVS one short where the tie-off nets of `u_run5`'s outer inputs enter its east edge beside the east station's port registers (r10). In r09 the router cleared the same spot. With the r10 partition those pins move 90 um higher, away from the station.
- The partition's r10 ECO was started on the r10 database and had not finished routing when this record was written; the r09 ECO of the r08 partition failed placement, routing, DRC and LVS where the repair upsized locked cells in place, which `flow/lib/eco.tcl` now legalizes.
- The misses of both levels' `signoff run` stand in `signoff/pending` with their figures.
- Both levels are well above the cell estimates: the partition at 33,563 cells synthesized against 23,000, the top at 41,454 against 15,000 (decoder aligner, block packer, five-entry hop buffers, CRC steps), and the partition's hold repair adds about 6,500 buffers, most on the scan paths.
- The SRAM clocks lead the registers that drive them by about 27 ps rather than the planned 40, because the tree offers no ungated net nearer the target.
- Mutant survivors that no input at the ports can show are listed in the testbench record of the run records.
