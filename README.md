# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The picture is the streamed GDS of the routed top of run p15-thyme_fbc-route with the partitions' layouts in place, drawn by `flow/common/layout_picture.py` (`make thyme_fbc-picture`): the spine's cells in orange, the partitions' cells in light blue with their seven register files each in dark blue, the H-tree on M6 and M7 and its buffers in red, and the eviction, AXI and APB pins in green.

Release 1.0, commit `ae22d3e`, is signed off at both levels. The flow on main adds spare cells for release 1.1, whose closure runs give SIGNOFF PASS at both levels but which has no clean-checkout run yet (section Release 1.1). The encoder runs two pixel lanes (section Throughput of the specification). A clean-checkout `make signoff` of that commit (run release-1.0) built both levels to GDS and gave SIGNOFF PASS at `fbc_enc` (27 checks passed) and at `thyme_fbc` (29 passed, setup +5.0 ps at SS, hold +2.1 ps at FF), and `signoff run --release` passed at both levels (section Release 1.0). Flat timing across both levels, on the partitions' routed netlists and parasitics, meets setup (+0.9 ps at SS) and hold at both corners, and the project's target script passes every target with an empty pending list. The release's databases are byte-identical to those of the closure runs p10-fbc_enc-route and p15-thyme_fbc-route, whose records give the details.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +15.7 ps at SS; top: setup +5.0 ps at SS; flat +0.9 ps at SS | release-1.0 at `ae22d3e` |
| hold | met at every corner | `fbc_enc`: met (+3.1 ps at FF); top: met (+2.1 ps at FF); flat: met (+5.1 ps at SS, +1.4 ps at FF) | release-1.0 at `ae22d3e` |
| lane count | 2 to 4, nearest the partition estimate | 2 lanes: 30,253 cells against 35,237 at four lanes | p10-fbc_enc-route |
| superblock interval | 256 / lanes | 128.00 cycles at two lanes, 64.00 at four | testbench `+test=workload`, `scripts/bench_lanes.sh 4` |
| raw slice at full input rate | 256 / lanes | 128.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | full at two lanes (94% at four) | 100% (128.00 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.26% after routing | release-1.0 at `ae22d3e` |
| partition aspect | about 1:1.5 | 96.768 x 144.720 um (1:1.496) | release-1.0 at `ae22d3e` |
| channel between partitions | at most 12 um | 10.224 um | release-1.0 at `ae22d3e` |
| SLVT share | at most 28% of cells | 9.56% (`fbc_enc`), 8.57% (top) | release-1.0 at `ae22d3e` |
| hold buffers | under 10% of cell area | 2.14% (`fbc_enc`), 3.12% (top) | release-1.0 at `ae22d3e` |
| H-tree tap spread | at most 20 ps | 13.5 ps at SS, 12.9 at TT, 12.3 at FF | release-1.0 at `ae22d3e` |
| clock insertion | at most 595 ps | 513.1 ps at SS in flat timing | release-1.0 at `ae22d3e` |
| register and latch window | at most 100 ps | 99.3 ps at SS (413.8 to 513.1 ps), 65.4 ps at FF, in flat timing; register files 344.9 to 391.2 ps at SS (68.9 ps ahead of the window) and 218.1 to 251.4 ps at FF (32.5 ps ahead to 0.8 ps inside it), within the 150 ps that the specification allows them | release-1.0 at `ae22d3e` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | VDD 1.20% (partition 0.41%, top 0.79%); VSS 1.06% (partition 0.36%, top 0.70%) | release-1.0 at `ae22d3e` |
| scan shift | every chain loads and unloads | partition: 123,526 bits, 0 mismatches; top: 853,471 bits with capture, 0 mismatches | release-1.0 at `ae22d3e` |
| coverage | 90% of lines and branches | lines 100%, branches 496 of 497 (`thyme_fbc` bench at two lanes) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 28 and 19, partition 27 and 18 (release-1.0: top 28 and 17, with the testbench of `ae22d3e`) | `signoff run --only mutants` at both levels at commit `93261bf`; release-1.0 at `ae22d3e` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF PASS (27 passed); `thyme_fbc`: SIGNOFF PASS (29 passed) | release-1.0 at `ae22d3e` |

## Release 1.0

Release 1.0 is commit `ae22d3e`, built from a clean checkout with an empty build folder by `make signoff` in 4 h 46 min (run release-1.0, record `runs/release-1.0.rst`).

| level | sign-off | `--release` |
|---|---|---|
| `fbc_enc` | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 passed |
| `thyme_fbc` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 passed |
| both levels, flat | setup +0.9 ps at SS, hold +5.1 ps at SS and +1.4 ps at FF | |

The project's checks passed in the same run: scan shift at both levels, the tap report, flat timing and every target. The hand-off set (`make handoff`, listed in the integration notes, section Hand-off views) holds the partition's GDS, abstract, timing models at SS, TT and FF, clock latencies, netlist, SPEF, SDC, pins and budgets, the top's GDS with the partitions in place, abstract, netlist, SPEF, SDC, pins and budgets, the H-tree script with its tap reports, and both pin-order files. In the release run its check failed on the three partition clock latency files, which it did not list. The check and the manifest were corrected in the next commit, and `make handoff` with them passed on the release's databases, with `make handoff-catches` refusing all five bad sets; that is the released set.

The databases of the release are byte-identical to those of p10-fbc_enc-route and p15-thyme_fbc-route, so the figures in the table above are the release's. Later commits change only the testbench (mutation check 19 of 20 in control logic at the top), the hand-off check and the documents.

## Release 1.1 (in progress)

Release 1.1 adds spare cells for metal-only fixes at both levels, inside release 1.0's outline, with the RTL, pins and budgets of release 1.0 (specification, section Spare cells; integration notes, section Spare cells). It has no commit yet, because the clean-checkout `make signoff` has not been run. The closure runs p18c-fbc_enc-route and p19-thyme_fbc-route, built in a second checkout on the flow of commits `4800d61` and `9c42658`, give SIGNOFF PASS at both levels with the figures below.

| figure | release 1.0 (`ae22d3e`) | with spares (p18c, p19) |
|---|---|---|
| cells, partition / spine | 32,838 / 51,204 | 33,387 / 51,897 |
| cell area, partition / spine | 5,331.8 / 9,762.9 um² | 5,396.5 / 9,874.6 um² |
| spares, partition / spine | none | 480 in 40 clusters (1.44%) / 789 in 51 clusters (1.52%), every row site within 20.6 / 18.5 um of a full cluster |
| partition utilization after routing | 53.26% | 53.74% |
| setup at SS, partition / top / flat | +15.7 / +5.0 / +0.9 ps | +28.3 / +6.6 / +2.9 ps |
| hold at FF, partition / top / flat | +3.1 / +2.1 / +1.4 ps | +3.0 / +4.5 / +3.0 ps |
| power, partition / top | 54.8 / 232.1 mW | 54.8 / 232.8 mW |
| static IR drop, VDD / VSS, both levels | 1.20% / 1.06% | 1.03% / 0.95% |
| hold buffers, partition / top | 2.14% / 3.12% of cell area | 2.12% / 2.82% |
| hold buffers on the eviction inputs | 1,155 (757 delay cells, 14 SLVT) | 898 (675 delay cells, 28 SLVT) |
| SLVT share, partition / top | 9.56% / 8.57% | 9.43% / 8.48% |
| clock insertion, window at SS, tap spread | 513.1 ps, 99.3 ps, 13.5 ps | 498.2 ps, 82.9 ps, 14.6 ps |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (27 and 28 passed), in a checkout without the lock |

Three causes found on the way are fixed in the flow. The partition's tracker keys came out up to 45.0 ps late against the 44.45 ps port window (p18-fbc_enc-route), and a new stage after the eco swaps the threshold flavour of the clock buffers ahead of such registers. The top's threshold swap stage had swapped hold buffers toward the faster flavour, which left nine eviction inputs short of hold at FF (p17v-thyme_fbc-vt), and its setup loop now reads paths again each round. The `pclk` spare flops had pulled the APB tree across the die (101.5 ps of clock slew in p17), and they now join that tree after it is built. The top was built on views written from p18, before the partition's clock swaps, and merged p18c's layout; flat timing reads p18c's own netlist and is met. The metal-only fix stage was rehearsed at both levels on these signed-off databases (runs e4-fbc_enc-spare and e5-thyme_fbc-spare: four nets rerouted, no cell added, moved or removed, in 143 s and 225 s; frozen, equivalence, routing, gate simulation and DRC passed at both). `make handoff` on the two databases passed its check, and its pin tables, budgets files, pin-order files and abstracts are equal to release 1.0's (record of p19-thyme_fbc-route).

## Status

The RTL was frozen at commit `ec9cdbd`, and the lane count was set to 2 afterwards, which re-froze the partition's outline at 96.768 x 144.720 um (specification, section RTL freeze). The top's die follows from the partition: 243.54 x 299.70 um, a 72,989 um² bounding box (run p15-thyme_fbc-route), which the locked limits now hold as the outline of release 1.0. The later RTL changes are listed in that section with the report and run that called for each.

Closed: the specification, interface, design-review and integration documents, with reviews of the changed clock plan and lane count; the reference model and Murphi models; the RTL at two and four lanes and its self-checking testbench; coverage, mutants and a short bench at four lanes in CI; the partition at two lanes from synthesis to GDS, signed off with SIGNOFF PASS (p10-fbc_enc-route) at 53.26% utilization after routing; one clock plan across both levels, with insertion 513.1 ps, a register window of 99.3 ps at SS and a tap spread of 13.5 ps; flat timing across both levels met at SS and FF in both modes; the top on the two-lane partition from synthesis to GDS, signed off with SIGNOFF PASS (p15-thyme_fbc-route); the hand-off views (`make handoff`) and their check; release 1.0 from a clean checkout (run release-1.0); the H-tree script (`flow/thyme_fbc/htree.tcl`) and one pin-order file for each level.

Open (the open-item list `tb/pending` is empty, since release 1.0 is signed off and release 1.1 has no sign-off run of its own yet):
- Release 1.1 is not built. Its clean-checkout `make signoff`, `--release` runs, hand-off and comparison with release 1.0's hand-off are still to run, and the new partition stage (clock swaps) has run by hand only (p18c-fbc_enc-route).
- The eviction inputs carry hold delay cells (1,155 in release 1.0, 898 in p19-thyme_fbc-route). Without derates their registers are clocked level with the register that the eviction budget counts from, but the hold check adds its derates and recovers no common clock path between the two. Closing hold by the clock would widen the register window to about 145 ps against 100 (run p15t-thyme_fbc-cts), so the cells stay as the least cost.
- The partition's eco route leaves one short at the header register file (p16, p18), which the eco's marker repair routes again with every other wire held. Why the incremental route draws that wire is not known, and the repair has run with the make rule's commands by hand, not inside a make run.
- The cell counts exceed the estimates (partition about 30,000 at two lanes against 24,000, spine about 39,000 logic cells against 15,000).
- The locked limits give `cells` as 48,000 for the top and 30,000 for the partition, twice the requirements' estimates of 24,000 a partition and 15,000 for the spine, and the partition's limits carry no port budgets. The limits are kept as locked.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fbc_pkg.sv` holds the lane count and widths |
| `sram/` | behavioural models of the ASAP7 register-file macros used by the wrappers |
| `tb/` | self-checking top-level testbench, the four-state reset bench, and an ICG model for the project's own simulations |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/cases/vectors/` | generated test vectors (`make model-vectors`) |
| `flow/` | ORFS synthesis settings, SDC by mode, and the own Tcl stages of each level |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | landing checks, floorplan check, four-state reset check, scan shift, tap report, flat timing, target, spare drive, hold buffer and bump-map scripts |
| `doc/` | specification, interface, design review, integration notes, metal-only fixes with spare cells |
| `eco/` | edit lists of metal-only fixes, with the neutral rehearsal of each level |
| `runs/` | runs table and run records |

## Tools

The flow needs the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, a short bench at four lanes, the four-state reset check, the partition flow through global placement, the floorplan check, the hold buffer sort on a small case database, and `signoff run --early` at both levels |
| `make fbc_enc-place`, `make thyme_fbc-place` | synthesis, floorplan and placement of one level |
| `make model` | the Murphi protocol models (not in CI) |
| `make bench-lanes` | a short bench run at two and four lanes (`scripts/bench_lanes.sh`, CI runs it at four, the count that the package does not set) |
| `make xcheck` | four-state reset simulation (Icarus) |
| `make fbc_enc-gds`, `make thyme_fbc-gds` | one level through clock tree, global and detailed route, eco, clock buffer swaps (partition) or threshold swaps (top), fill and GDS |
| `make scan-shift`, `make top-scan-shift` | gate-level shift through every chain of the partition (Icarus, about 4 minutes) and of the top (Verilator, about 6 minutes) |
| `make taps`, `make flat-timing`, `make targets` | tap arrivals at every corner, flat timing across both levels in sta, and the specification's targets that the signoff command does not measure |
| `make hold-buffers` | the top's hold buffers sorted by the path that each serves (eviction inputs, spine to partition, partition to spine, inside the spine, other ports), with area, delay cells and SLVT cells per class and one line per buffer in `build/thyme_fbc/reports/hold_buffers.tsv` (`make hold-buffers-catches` shows the sort on a small case and its refusal of a truncated database and of a stray hold name) |
| `make signoff` | every level to GDS, `signoff run` in full at each level, and the project's own checks (hours, outside CI) |
| `make fbc_enc-spare-candidates`, `make fbc_enc-spare-eco SPARE_EDITS=FILE` (and `thyme_fbc-`) | the nets near each spare cluster that suit a rehearsal, and a metal-only fix from an edit list in `eco/` on a level's final database, written to the fix's own folder with its slack before and after (notes on metal-only fixes) |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`, and a check that the set is whole and agrees with itself (`make handoff-catches` shows that check failing on five bad sets) |

The test command is `make test`. Build results go to `build/`, which may be a link to a cache folder.
