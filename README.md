# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The picture is the streamed GDS of the fixed top of run release-1.2 with the partitions' layouts in place (the same picture, byte for byte, as that of release 1.1's top, since it draws no signal wire), drawn by `flow/common/layout_picture.py` (`make thyme_fbc-picture`): the spine's cells in orange, the partitions' cells in light blue with their seven register files each in dark blue, the H-tree on M6 and M7 and its buffers in red, and the eviction, AXI and APB pins in green.

Release 1.3, commit `b972e24`, is signed off at both levels and on its fix, with one target of the requirements missed and open: the clock skew over every `clk` sink is 146.7 ps at SS against 100 ps, because the register files are clocked ahead of the flops for their write hold (specification, section Clock budget). Release 1.3 keeps release 1.2's layout and its two-lane logic, so `REVISION` still reads 0x00000102. At four lanes the write combiner now keeps a raw slice at full rate beside compressed ones while the port has room (specification, section Throughput). The encoder runs two pixel lanes. A clean-checkout `make signoff` (run release-1.3) gave SIGNOFF PASS at `fbc_enc`, at `thyme_fbc` and on the fix (`thyme_fbc_release_1_2`, judged against release 1.3's sources). `signoff run --release` was not run in release 1.3, and passed on the same layout in release 1.2 (section Release 1.3). Flat timing across both levels on the fixed top meets setup (+1.3 ps at SS) and hold at both corners, and the project's target script passes every other target.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +28.3 ps at SS; top: setup +5.3 ps at SS; flat +1.3 ps at SS | release-1.3 at `b972e24` |
| hold | met at every corner | `fbc_enc`: met (+3.0 ps at FF); top: met (+4.0 ps at FF); flat: met (+6.9 ps at SS, +1.4 ps at FF) | release-1.3 at `b972e24` |
| lane count | 2 to 4, nearest the partition estimate | 2 lanes: 30,253 cells against 35,237 at four lanes | p10-fbc_enc-route |
| superblock interval | 256 / lanes | 128.00 cycles at two lanes, 64.00 at four | testbench `+test=workload`, `scripts/bench_lanes.sh 4` |
| raw slice at full input rate | 256 / lanes | 128.00 cycles at two lanes and 64.00 at four, beside three slices at 1 to 4 slots (3 or 15 at two lanes); beside two raw slices, slices at 1 to 3 slots keep 64.00 at four lanes | testbench `+test=raw_one` (release 1.3's sources), `scripts/bench_lanes.sh 4` |
| input rate at eight slots | full at two lanes (94% at four) | 100% (128.00 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.74% after routing | release-1.3 at `b972e24` |
| partition aspect | about 1:1.5 | 96.768 x 144.720 um (1:1.496) | release-1.3 at `b972e24` |
| channel between partitions | at most 12 um | 10.224 um | release-1.3 at `b972e24` |
| SLVT share | at most 28% of cells | 9.43% (`fbc_enc`), 8.22% (top) | release-1.3 at `b972e24` |
| hold buffers | under 10% of cell area | 2.12% (`fbc_enc`), 3.15% (top), the eco stages' delay cells included | release-1.3 at `b972e24` |
| H-tree tap spread | at most 20 ps | 13.4 ps at SS, 11.6 at TT, 10.9 at FF (tap report of the fixed top; the target script reads 11.0 at FF from the same arrivals) | release-1.3 at `b972e24` |
| clock insertion | at most 595 ps | 494.4 ps at SS in flat timing | release-1.3 at `b972e24` |
| clock skew | at most 100 ps | missed, open: 146.7 ps at SS over every `clk` sink (347.7 to 494.4 ps), 99.3 ps at FF, in flat timing. The registers and latches lie within 79.6 ps at SS (414.8 to 494.4 ps) and 63.9 ps at FF, and the register files at 347.7 to 402.4 ps at SS, clocked early for their write hold (specification, section Clock budget) | release-1.3 at `b972e24` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | VDD 0.97% (partition 0.40%, top 0.57%); VSS 1.03% (partition 0.36%, top 0.67%) | release-1.3 at `b972e24` |
| scan shift | every chain loads and unloads | partition: 124,206 bits, 0 mismatches; top: 857,996 bits with capture, 0 mismatches | release-1.3 at `b972e24` |
| spare cells | about 1.5% of cells (at least 1%), every site within 25 um of a full cluster | partition 480 (1.44%), 20.6 um; top 789 (1.51%), 18.5 um, 16 of them used by release 1.2's fix | release-1.3 at `b972e24` |
| coverage | 90% of lines and branches | lines 100%, branches 496 of 497 (`thyme_fbc` bench at two lanes) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 28 and 19, partition 27 and 18 | release-1.3 at `b972e24` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF PASS (28 passed); `thyme_fbc`: SIGNOFF PASS (29 passed); the fix `thyme_fbc_release_1_2` on release 1.3's sources: SIGNOFF PASS (30 passed); `--release` on the fix in release-1.2 and at both levels in release-1.1, on the same databases, not in release-1.3 | release-1.3 at `b972e24` |

## Release 1.3

Release 1.3 is commit `b972e24`, built from a clean checkout with an empty build folder on a new machine (run release-1.3, record `runs/release-1.3.rst`). Both levels were built to GDS at `972e2b3`, which holds every stage input of the release, and `make signoff` ran after the clone was brought to `b972e24`. The release keeps release 1.2's layout: the partition, the top and release 1.2's metal-only fix are rebuilt from the same inputs, and the stage reports and the target script now count the eco stages' hold delay cells. Its RTL and testbench change stands in `eco/` as a second pair of patches, applied after release 1.2's to a copy (`make release-1.3-sources`).

At four lanes a raw slice beside three slices at 2 to 4 slots took 66.7 to 77.6 cycles a superblock against 64, because its slots waited behind the others' bursts longer than its credits cover. While the port has room, the write combiner now picks the slots of the encoder with the most work requested and not yet written, and falls back to round robin once the port binds, so that slices with little work keep their rate there. The testbench's `raw_one` run gains these cases at both lane counts and fails on release 1.2's RTL at four lanes (11 failed checks). At two lanes the combiner's new inputs are unread and the logic is release 1.2's. The netlists synthesized from the two releases' sources differ only in ABC's mapping (41,345 and 41,451 cells in sign-off's count), and sign-off's `equiv` on the fix proves release 1.2's fixed netlist equal to release 1.3's netlist, so the layout is not built again.

| level | sign-off | `--release` |
|---|---|---|
| `fbc_enc` | SIGNOFF PASS, 28 checks passed | not run (release 1.1's, on the same database) |
| `thyme_fbc`, release 1.1's top | SIGNOFF PASS, 29 checks passed | not run (release 1.1's, on the same database) |
| `thyme_fbc_release_1_2`, the fix, on release 1.3's sources | SIGNOFF PASS, 30 checks passed | not run (release 1.2's, on the same database against release 1.2's sources) |
| both levels, flat, on the fix | setup +1.3 ps at SS, hold +6.9 ps at SS and +1.4 ps at FF | |

| figure | release 1.2 (`70206fa`) | release 1.3 (`b972e24`) |
|---|---|---|
| hold buffers, partition / top, as counted | 2.12% / 3.14% (repair cells only) | 2.12% / 3.15% (with the eco stages' delay cells) |
| hold buffers on the eviction inputs | 882 (578 delay cells, 9 SLVT) | 882 (578 delay cells, 9 SLVT), none of them from an eco stage |
| clock skew over every `clk` sink, SS | not reported (window 79.6 ps) | 146.7 ps, open (window 79.6 ps) |
| raw slice beside three at 4 slots, four lanes | 77.58 cycles | 64.00 cycles |
| two-lane netlist | 41,345 cells | 41,451 cells, proved equal |
| setup at SS, top / flat; hold at FF, top / flat | +5.3 / +1.3 ps; +4.0 / +1.4 ps | +5.3 / +1.3 ps; +4.0 / +1.4 ps |

`signoff/thyme_fbc_release_1_2.toml` now judges the fix against release 1.3's sources and netlist. Release 1.2's own sign-off of the fix, against its patches alone, runs at commit `70206fa`. The rehearsal edit lists and their configurations (`signoff/fbc_enc_spare_eco.toml`, `signoff/thyme_fbc_spare_eco.toml`) stay outside `make signoff` and CI. They run at release 1.1's commit `75bb241`, and their runs are recorded as e4-fbc_enc-spare and e5-thyme_fbc-spare.

## Release 1.2

Release 1.2 is commit `70206fa`, built from a clean checkout with an empty build folder (run release-1.2, record `runs/release-1.2.rst`). Its partition was built by a first `make fbc_enc-gds` in the same clone at `ed75dfb`, before the clone was brought to `70206fa`, which changes no input of any stage, and `make signoff` then found the partition up to date. It keeps the RTL, testbench and scripts of release 1.1, so make rebuilds release 1.1's databases byte for byte, and it changes the APB register block by a metal-only fix on the top's final database. A write to a read-only register is ignored and answers OKAY instead of `pslverr`, and `REVISION` at 0x00C reads 0x00000102, so software tells the releases apart by a read of that address. The change stands in `eco/` as patches to the RTL and testbench, applied to a copy, and as an edit list that rewires 16 spare cells near the APB block (notes on metal-only fixes, section Release 1.2 register fix). The partitions are not touched.

| level | sign-off | `--release` |
|---|---|---|
| `fbc_enc` | SIGNOFF PASS, 28 checks passed | not run (release 1.1's, on the same database) |
| `thyme_fbc`, release 1.1's top | SIGNOFF PASS, 29 checks passed | not run (release 1.1's, on the same database) |
| `thyme_fbc_release_1_2`, the fix | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 passed, record 19 of 19 |
| both levels, flat, on the fix | setup +1.3 ps at SS, hold +6.9 ps at SS and +1.4 ps at FF | |

| figure | release 1.1 (`75bb241`) | release 1.2 (`70206fa`) |
|---|---|---|
| spares used at the top, by function | none | 16 of 789: NOR2 5, AND3 3, AO21 3, inverter 3 (two as tie-high for `REVISION`), OA21 2 |
| spares left at the top | 789 | 773: inverter 99, buffer 51, NAND2 102, NOR2 97, AOI21 51, OAI22 51, XNOR2 51, AO21 48, OA211 51, OA21 49, AND3 48, flops 51 on `clk` and 24 on `pclk` |
| nets rerouted by the fix | | 39 (16 new, 14 tapped, 9 tie nets), 0 router markers |
| frozen: cells added, moved, resized, removed | | 0, 0, 0, 0; base layers, pins, pin order and outline unchanged |
| wire length at the top | 607,902 um | 608,561 um |
| setup at SS, top / flat | +5.3 / +1.3 ps | +5.3 / +1.3 ps |
| hold at FF, top / flat | +4.0 / +1.4 ps | +4.0 / +1.4 ps |
| power at the top | 232.6 mW | 232.6 mW |
| clock insertion, window at SS, tap spread | 494.4 ps, 79.6 ps, 13.4 ps | 494.4 ps, 79.6 ps, 13.4 ps |
| mutants at the top | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (patched RTL and bench) |
| sign-off | SIGNOFF PASS at both levels, and with `--release` | SIGNOFF PASS at both levels and on the fix, and with `--release` on the fix |

The patched testbench fails on release 1.1's RTL (53 failed checks in `+test=registers`, 5 in `+test=apb_reset`) and passes on the patched RTL and, in sign-off's gate simulation, on the fixed netlist. Sign-off's `equiv` proves the fixed netlist equal to the netlist synthesized from the patched RTL, and against release 1.1's netlist it fails on exactly the three changed registers (run e6-thyme_fbc-fix). The hand-off set from the fixed top passed its check. Against release 1.1's, the partition's views, the pin tables, the budgets files, the pin-order files, the H-tree script, the tap reports and both abstracts are byte-identical, the partition's layout and parasitics differ only in dates, and the top's SDCs differ only in the register that the `clk` budgets count from. The top's netlist, parasitics and layout are new with the fix.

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

Closed: the specification, interface, design-review and integration documents, with reviews of the changed clock plan and lane count; the reference model and Murphi models; the RTL at two and four lanes and its self-checking testbench; coverage, mutants and a short bench at four lanes in CI; the partition at two lanes from synthesis to GDS, signed off with SIGNOFF PASS (p10-fbc_enc-route) at 53.26% utilization after routing; one clock plan across both levels, with insertion 513.1 ps, a register window of 99.3 ps at SS and a tap spread of 13.5 ps; flat timing across both levels met at SS and FF in both modes; the top on the two-lane partition from synthesis to GDS, signed off with SIGNOFF PASS (p15-thyme_fbc-route); the hand-off views (`make handoff`) and their check; release 1.0 from a clean checkout (run release-1.0); the H-tree script (`flow/thyme_fbc/htree.tcl`) and one pin-order file for each level; spare cells at both levels, the metal-only fix stage and its rehearsal at both levels, release 1.1 from a clean checkout (run release-1.1); release 1.2's register fix as patches and a metal-only fix on release 1.1's top, signed off from a clean checkout (run release-1.2); and release 1.3's four-lane slot pick as patches on release 1.2's layout, with the eco stages' hold cells counted and the clock skew measured over every sink, signed off from a clean checkout (run release-1.3).

Open (the open-item list `tb/pending` holds the clock skew alone):
- The clock skew over every `clk` sink is 146.7 ps at SS against the requirements' 100 ps (run release-1.3), since the register files are clocked ahead of the flops for the hold of their write inputs (specification, section Clock budget). The registers and latches lie within 79.6 ps. Bringing the register files within 100 ps of the latest flop needs a new partition clock tree, which this release does not build.
- At four lanes, where one raw slice beside three slices at 5 slots leaves the port 2 beats short a superblock, the raw slice takes 75.03 cycles against the 68.13 that the port's remaining beats allow, while the others keep full rate. With `awready` low 80% of the cycles, slices at 3 slots beside a raw one take 79.5 cycles (release 1.2: 75.1), where neither release can give them full rate. The four-lane pick has not been synthesized or timed (design review, section Four-lane pick review).
- The eviction inputs carry hold delay cells (1,155 in release 1.0, 882 in release 1.1, 578 of them delay cells, and the same 882 in release 1.3, where the eco stages' cells are counted too). Without derates their registers are clocked level with the register that the eviction budget counts from, but the hold check adds its derates and recovers no common clock path between the two. Closing hold by the clock would widen the register window to about 145 ps against 100 (run p15t-thyme_fbc-cts), so the cells stay as the least cost.
- The partition's eco route leaves one short at the header register file (p16, p18, release-1.1), which the eco's make rule routes again with every other wire held. Why the incremental route draws that wire is not known.
- Release 1.2 keeps `pslverr` on a `RING_SIZE` write below 16, so a restore of a saved register image must skip the `RING_SIZE` word of a surface that was never programmed (design review, finding M1). The interface specification says so, and the patched bench's restore case covers it.
- No mutant of sign-off's draw falls on the lines that release 1.2 changed, so the change is covered by the patched bench's directed cases. Two hand mutants of it (`REVISION` read as 0x103, and `STATUS` writes refused again) each failed the bench (recorded with run release-1.2).
- Only the two bits of `REVISION` that read 1 have spare gates. A later fix that sets another bit takes one more AND-OR gate and inverter, from cluster 46 or 50, since the AND-OR gates of clusters 47 to 49 are used.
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
| `eco/` | release 1.2's register change as patches to `rtl/` and `tb/` and its edit list (generated by `flow/thyme_fbc/release_1_2_edits.tcl`), release 1.3's four-lane pick as patches applied after them, and the neutral rehearsal edits of each level |
| `runs/` | runs table and run records |

## Tools

The flow needs the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels and on the fix with release 1.3's sources, a short bench at four lanes on release 1.3's sources, the four-state reset check, the partition flow through global placement, the floorplan check, the hold buffer sort on a small case database, and `signoff run --early` at both levels |
| `make fbc_enc-place`, `make thyme_fbc-place` | synthesis, floorplan and placement of one level |
| `make model` | the Murphi protocol models (not in CI) |
| `make bench-lanes` | a short bench run at two and four lanes (`scripts/bench_lanes.sh`; CI runs it at four, the count that the package does not set, on release 1.3's sources with `--design build/release_1_3/design.json`) |
| `make xcheck` | four-state reset simulation (Icarus) |
| `make fbc_enc-gds`, `make thyme_fbc-gds` | one level through clock tree, global and detailed route, eco, clock buffer swaps (partition) or threshold swaps (top), fill and GDS |
| `make scan-shift`, `make top-scan-shift` | gate-level shift through every chain of the partition (Icarus, about 4 minutes) and of the top (Verilator, about 6 minutes) |
| `make taps`, `make flat-timing`, `make targets` | tap arrivals at every corner, flat timing across both levels in sta, and the specification's targets that the signoff command does not measure |
| `make hold-buffers` | the top's hold buffers sorted by the path that each serves (eviction inputs, spine to partition, partition to spine, inside the spine, other ports), with area, delay cells and SLVT cells per class and one line per buffer in `build/thyme_fbc/reports/hold_buffers.tsv` (`make hold-buffers-catches` shows the sort on a small case and its refusal of a truncated database and of a stray hold name) |
| `make signoff` | every level to GDS, release 1.2's fix on the top, release 1.3's sources and netlist, `signoff run` in full at each level and on the fix, and the project's own checks on the fixed top (hours, outside CI) |
| `make release-1.2-sources`, `make release-1.2-synth` | the copy of `rtl/` and `tb/` in `build/release_1_2` with release 1.2's patches alone and its design file, and the netlist synthesized from it, which was the fix's reference for equivalence in release 1.2 |
| `make release-1.3-sources`, `make release-1.3-synth` | the copy in `build/release_1_3` with release 1.2's and release 1.3's patches and its design file, and the two-lane netlist synthesized from it, which the fix's sign-off holds the fixed top to |
| `make thyme_fbc-release-1.2`, `make release-1.2-edits` | release 1.2's fix on the top's final database into `build/release_1_2/fix`, and the edit list written again from that database and compared with the committed one |
| `make fbc_enc-spare-candidates`, `make fbc_enc-spare-eco SPARE_EDITS=FILE` (and `thyme_fbc-`) | the nets near each spare cluster that suit a rehearsal, and a metal-only fix from an edit list in `eco/` on a level's final database, written to the fix's own folder with its slack before and after (notes on metal-only fixes) |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`, and a check that the set is whole and agrees with itself (`make handoff-catches` shows that check failing on five bad sets) |

The test command is `make test`. Build results go to `build/`, which may be a link to a cache folder.
