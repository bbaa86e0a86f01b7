# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The picture is the streamed GDS of the routed top of run release-1.1 with the partitions' layouts in place, drawn by `flow/common/layout_picture.py` (`make thyme_fbc-picture`): the spine's cells in orange, the partitions' cells in light blue with their seven register files each in dark blue, the H-tree on M6 and M7 and its buffers in red, and the eviction, AXI and APB pins in green.

Release 1.1, commit `75bb241`, is signed off at both levels. It adds spare cells for metal-only fixes to release 1.0 (`ae22d3e`), inside the same outline and with the same RTL, pins and budgets. The encoder runs two pixel lanes (section Throughput of the specification). A clean-checkout `make signoff` of that commit (run release-1.1) built both levels to GDS and gave SIGNOFF PASS at `fbc_enc` (28 checks passed, setup +28.3 ps at SS, hold +3.0 ps at FF) and at `thyme_fbc` (29 passed, setup +5.3 ps at SS, hold +4.0 ps at FF), and `signoff run --release` passed at both levels (section Release 1.1). Flat timing across both levels, on the partitions' routed netlists and parasitics, meets setup (+1.3 ps at SS) and hold at both corners, and the project's target script passes every target with an empty pending list.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +28.3 ps at SS; top: setup +5.3 ps at SS; flat +1.3 ps at SS | release-1.1 at `75bb241` |
| hold | met at every corner | `fbc_enc`: met (+3.0 ps at FF); top: met (+4.0 ps at FF); flat: met (+6.9 ps at SS, +1.4 ps at FF) | release-1.1 at `75bb241` |
| lane count | 2 to 4, nearest the partition estimate | 2 lanes: 30,253 cells against 35,237 at four lanes | p10-fbc_enc-route |
| superblock interval | 256 / lanes | 128.00 cycles at two lanes, 64.00 at four | testbench `+test=workload`, `scripts/bench_lanes.sh 4` |
| raw slice at full input rate | 256 / lanes | 128.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | full at two lanes (94% at four) | 100% (128.00 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.74% after routing | release-1.1 at `75bb241` |
| partition aspect | about 1:1.5 | 96.768 x 144.720 um (1:1.496) | release-1.1 at `75bb241` |
| channel between partitions | at most 12 um | 10.224 um | release-1.1 at `75bb241` |
| SLVT share | at most 28% of cells | 9.43% (`fbc_enc`), 8.22% (top) | release-1.1 at `75bb241` |
| hold buffers | under 10% of cell area | 2.12% (`fbc_enc`), 3.14% (top) | release-1.1 at `75bb241` |
| H-tree tap spread | at most 20 ps | 13.4 ps at SS, 11.6 at TT, 11.0 at FF | release-1.1 at `75bb241` |
| clock insertion | at most 595 ps | 494.4 ps at SS in flat timing | release-1.1 at `75bb241` |
| register and latch window | at most 100 ps | 79.6 ps at SS (414.8 to 494.4 ps), 63.9 ps at FF, in flat timing; register files 347.7 to 402.4 ps at SS (67.1 to 12.4 ps ahead of the window) and 219.0 to 259.2 ps at FF (35.3 ps ahead to 4.9 ps inside it), within the 150 ps that the specification allows them | release-1.1 at `75bb241` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | VDD 0.97% (partition 0.40%, top 0.57%); VSS 1.03% (partition 0.36%, top 0.67%) | release-1.1 at `75bb241` |
| scan shift | every chain loads and unloads | partition: 124,206 bits, 0 mismatches; top: 857,996 bits with capture, 0 mismatches | release-1.1 at `75bb241` |
| spare cells | about 1.5% of cells (at least 1%), every site within 25 um of a full cluster | partition 480 (1.44%), 20.6 um; top 789 (1.51%), 18.5 um | release-1.1 at `75bb241` |
| coverage | 90% of lines and branches | lines 100%, branches 496 of 497 (`thyme_fbc` bench at two lanes) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 28 and 19, partition 27 and 18 | release-1.1 at `75bb241` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF PASS (28 passed, 29 with `--release`); `thyme_fbc`: SIGNOFF PASS (29 passed, 30 with `--release`) | release-1.1 at `75bb241` |

## Release 1.1

Release 1.1 is commit `75bb241`, built from a clean checkout with an empty build folder by `make signoff` in 4 h 26 min (run release-1.1, record `runs/release-1.1.rst`). It adds spare cells for metal-only fixes at both levels, inside release 1.0's outline, with the RTL, pins and budgets of release 1.0 (specification, section Spare cells; integration notes, section Spare cells).

| level | sign-off | `--release` |
|---|---|---|
| `fbc_enc` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed |
| `thyme_fbc` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 passed |
| both levels, flat | setup +1.3 ps at SS, hold +6.9 ps at SS and +1.4 ps at FF | |

| figure | release 1.0 (`ae22d3e`) | release 1.1 (`75bb241`) |
|---|---|---|
| cells, partition / spine | 32,838 / 51,204 | 33,387 / 52,217 |
| cell area, partition / spine | 5,331.8 / 9,762.9 um² | 5,396.5 / 9,903.3 um² |
| spares, partition / spine | none | 480 in 40 clusters (1.44%) / 789 in 51 clusters (1.51%), every row site within 20.6 / 18.5 um of a full cluster |
| partition utilization after routing | 53.26% | 53.74% |
| setup at SS, partition / top / flat | +15.7 / +5.0 / +0.9 ps | +28.3 / +5.3 / +1.3 ps |
| hold at FF, partition / top / flat | +3.1 / +2.1 / +1.4 ps | +3.0 / +4.0 / +1.4 ps |
| power, partition / top | 54.8 / 232.1 mW | 54.8 / 232.6 mW |
| static IR drop, VDD / VSS, both levels | 1.20% / 1.06% | 0.97% / 1.03% |
| hold buffers, partition / top | 2.14% / 3.12% of cell area | 2.12% / 3.14% |
| hold buffers on the eviction inputs | 1,155 (757 delay cells, 14 SLVT) | 882 (578 delay cells, 9 SLVT) |
| SLVT share, partition / top | 9.56% / 8.57% | 9.43% / 8.22% |
| clock insertion, window at SS, tap spread | 513.1 ps, 99.3 ps, 13.5 ps | 494.4 ps, 79.6 ps, 13.4 ps |
| sign-off | SIGNOFF PASS at both levels, and with `--release` | SIGNOFF PASS at both levels, and with `--release` |

The partition's databases are byte-identical to those of the closure runs p18-fbc_enc-route and p18c-fbc_enc-route, and its eco and clock swap stages ran inside make (also run p18m-fbc_enc-eco). The top differs from the closure run p19-thyme_fbc-route, which was built on partition views written before the clock swaps, and its figures above are the release's own. The hand-off set passed its check. Its pin tables, budgets files, pin-order files, H-tree script and abstracts are equal to release 1.0's, and its SDCs differ only in the register that each budget counts from. Timing models, netlists, parasitics and layouts differ with the spares, trees and routing.

Three causes found on the way to this release are fixed in the flow. The partition's tracker keys came out up to 45.0 ps late against the 44.45 ps port window (p18-fbc_enc-route), and a new stage after the eco swaps the threshold flavour of the clock buffers ahead of such registers. The top's threshold swap stage had swapped hold buffers toward the faster flavour, which left nine eviction inputs short of hold at FF (p17v-thyme_fbc-vt), and its setup loop now reads paths again each round. The `pclk` spare flops had pulled the APB tree across the die (101.5 ps of clock slew in p17), and they now join that tree after it is built. The metal-only fix stage was rehearsed at both levels on the signed-off closure databases (runs e4-fbc_enc-spare, on a database byte-identical to the release's partition, and e5-thyme_fbc-spare: four nets rerouted, no cell added, moved or removed, in 143 s and 225 s; frozen, equivalence, routing, gate simulation and DRC passed at both). The rehearsal is not part of the release.

## Release 1.0

Release 1.0 is commit `ae22d3e`, built from a clean checkout with an empty build folder by `make signoff` in 4 h 46 min (run release-1.0, record `runs/release-1.0.rst`).

| level | sign-off | `--release` |
|---|---|---|
| `fbc_enc` | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 passed |
| `thyme_fbc` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 passed |
| both levels, flat | setup +0.9 ps at SS, hold +5.1 ps at SS and +1.4 ps at FF | |

The project's checks passed in the same run: scan shift at both levels, the tap report, flat timing and every target. The hand-off set (`make handoff`, listed in the integration notes, section Hand-off views) holds the partition's GDS, abstract, timing models at SS, TT and FF, clock latencies, netlist, SPEF, SDC, pins and budgets, the top's GDS with the partitions in place, abstract, netlist, SPEF, SDC, pins and budgets, the H-tree script with its tap reports, and both pin-order files. In the release run its check failed on the three partition clock latency files, which it did not list. The check and the manifest were corrected in the next commit, and `make handoff` with them passed on the release's databases, with `make handoff-catches` refusing all five bad sets; that is the released set.

The databases of the release are byte-identical to those of p10-fbc_enc-route and p15-thyme_fbc-route, whose records give its figures, and the table of section Release 1.1 sets them beside release 1.1's. Later commits change only the testbench (mutation check 19 of 20 in control logic at the top), the hand-off check and the documents.

## Status

The RTL was frozen at commit `ec9cdbd`, and the lane count was set to 2 afterwards, which re-froze the partition's outline at 96.768 x 144.720 um (specification, section RTL freeze). The top's die follows from the partition: 243.54 x 299.70 um, a 72,989 um² bounding box (run p15-thyme_fbc-route), which the locked limits now hold as the outline of release 1.0. The later RTL changes are listed in that section with the report and run that called for each.

Closed: the specification, interface, design-review and integration documents, with reviews of the changed clock plan and lane count; the reference model and Murphi models; the RTL at two and four lanes and its self-checking testbench; coverage, mutants and a short bench at four lanes in CI; the partition at two lanes from synthesis to GDS, signed off with SIGNOFF PASS (p10-fbc_enc-route) at 53.26% utilization after routing; one clock plan across both levels, with insertion 513.1 ps, a register window of 99.3 ps at SS and a tap spread of 13.5 ps; flat timing across both levels met at SS and FF in both modes; the top on the two-lane partition from synthesis to GDS, signed off with SIGNOFF PASS (p15-thyme_fbc-route); the hand-off views (`make handoff`) and their check; release 1.0 from a clean checkout (run release-1.0); the H-tree script (`flow/thyme_fbc/htree.tcl`) and one pin-order file for each level; spare cells at both levels, the metal-only fix stage and its rehearsal at both levels, and release 1.1 from a clean checkout (run release-1.1).

Open (the open-item list `tb/pending` is empty, since release 1.1 is signed off):
- The eviction inputs carry hold delay cells (1,155 in release 1.0, 882 in release 1.1, 578 of them delay cells). Without derates their registers are clocked level with the register that the eviction budget counts from, but the hold check adds its derates and recovers no common clock path between the two. Closing hold by the clock would widen the register window to about 145 ps against 100 (run p15t-thyme_fbc-cts), so the cells stay as the least cost.
- The partition's eco route leaves one short at the header register file (p16, p18, release-1.1), which the eco's make rule routes again with every other wire held. Why the incremental route draws that wire is not known.
- The cell counts exceed the estimates (partition about 30,000 at two lanes against 24,000, spine about 39,000 logic cells against 15,000).
- The locked limits give `cells` as 48,000 for the partition and 30,000 for the top, each twice that level's estimate (24,000 and 15,000), and sign-off's size bar is 1.5 times that figure. The partition's 30,246 synthesized cells (release-1.1) are under its 48,000. The top's 41,563 are above its 30,000 and under the bar of 45,000. The partition's limits carry no port budgets, which the project writes in its own budgets files.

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
