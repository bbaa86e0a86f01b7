# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The design is **not signed off**. Both levels have been routed to GDS and have had a full `signoff run`, and each ended in SIGNOFF FAIL with its misses listed in `signoff/pending`. The picture shows the routed top of run p4-thyme_fbc-route: the four partitions as blocks, the filled spine between them with the channel across, and the legs beside the notch, which hold no cells. That top was built on the partition layout of p3-fbc_enc-route. The partition of the current flow routed clean in run p6-fbc_enc-route, and the top has not yet been rebuilt on it.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc` of the current flow, routed: setup +6.2 ps at SS; top after the eco: -70.3 ps at SS on 94 endpoints | p6-fbc_enc-route, p5-thyme_fbc-route |
| hold | met at every corner | `fbc_enc` of the current flow: met (+3.9 ps); top after the eco: met (+3.2 ps at FF) | p6-fbc_enc-route, p5-thyme_fbc-route |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.0% at the floorplan, 57.4% after routing | p2-fbc_enc-place, p3-fbc_enc-route |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.224 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 11.0% (`fbc_enc`, routed), 6.5% (spine, routed) | p3-fbc_enc-route, p4-thyme_fbc-route |
| hold buffers | under 10% of cell area | 4.0% (`fbc_enc`), 5.5% (spine) | p3-fbc_enc-route, p4-thyme_fbc-route |
| H-tree tap spread | at most 20 ps | 21.8 ps at SS, 17.0 at TT, 14.7 at FF on the routed top | p4-thyme_fbc-route |
| clock insertion | at most 595 ps | 682.3 ps at SS in flat timing | p4-thyme_fbc-route |
| register-to-register skew | at most 100 ps | register arrivals span 483.9 ps at SS in flat timing | p4-thyme_fbc-route |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.64% VDD, 0.59% VSS; top 3.69% VDD, 4.03% VSS on the new grid, 0.63% and 0.47% on a trial with the partition straps in pieces | p6-fbc_enc-route, p5-thyme_fbc-route |
| scan shift | every chain loads and unloads | partition routed netlist: 129,321 bits, 0 mismatches; top stitched on the placed top of p2-thyme_fbc-place: 788,855 bits, 0 mismatches | p3-fbc_enc-route, `scripts/top_scan_shift.sh` |
| flat timing across both levels | met | setup -131.4 ps at SS, hold -39.3 ps at FF | p4-thyme_fbc-route |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (`fbc_enc`) and 99.8% (`thyme_fbc`) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 27 and 19, partition 26 and 17 | `signoff run --only mutants` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF FAIL (rtl, ir, slack, clocks, electrical, record); `thyme_fbc`: SIGNOFF FAIL; on the rerun gatesim, power, LVS and routing pass, and ir, slack, clocks and electrical fail; equiv, rtl, structure and crossings pass with the configuration fixes | p3-fbc_enc-route, p4-thyme_fbc-route |

The top's figures rest on the partition layout and views of p3-fbc_enc-route, because the partition of the current flow had not finished detailed routing (p4-fbc_enc-route).

## Status

The RTL is frozen at commit `ec9cdbd` with the outline given in the specification, section RTL freeze: partitions of 98.928 x 146.880 um, a 10.224 um channel, a 50.004 um spine, a 30 x 40 um notch, and a die of 247.860 x 304.020 um (75,354 um² bounding box). Two later changes, which the signoff command's RTL comparison called for, are listed in that section with their run.

Closed: the specification, interface and design-review documents; the reference model and Murphi models; the RTL and its self-checking testbench; coverage and mutants in CI; the partition from synthesis to GDS (p3-fbc_enc-route); the top from synthesis to GDS with its H-tree, scan chains reordered by clock leaf, and a full `signoff run` (p4-thyme_fbc-route); the tap report and flat timing on the routed top; the scripts for the project's targets (`make targets`) and the top's scan shift (`make top-scan-shift`), each seen to fail on a bad input.

Open, each with its row in `signoff/pending`:
- The partition of the current flow (RTL comparison fix, clock guides kept on M4 and M5, tracker key gates without trees) routed clean and went through eco and GDS (p6-fbc_enc-route). Sign-off of slack, clocks, electrical, ir and routing on it: setup and hold met, 3 slew pins, 0.64% of drop against 0.5%, and the tracker key flops, now without a tree, miss port skew (77.9 ps) and clock slew (153 ps at TT). Its eco route ended with 239 markers, and the full sign-off with `--record` has not yet run on it.
- The top has an eco stage now (setup -70.3 ps at SS after it, hold met) and lockup latches and port registers that meet port skew, but clock slew at TT (84.5 ps) and 103 slew pins remain on the build with the clock fixes, whose eco did not finish. Its grid now meets the via rules on sample regions and reads 3.69% of drop against 1.5%; the partition abstract with its straps in pieces, which read 0.63% on a trial, has not yet been on a full top (p5-thyme_fbc-route).
- Clock insertion and register skew across both levels miss in flat timing, on a partition whose clock leaves ran on M2 and M3.
- The cell counts exceed the estimates (partition about 35,000 against 24,000, spine about 39,000 logic cells against 15,000), and only four lanes are built (see the specification, section Floorplan).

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
| `scripts/` | landing checks, floorplan check, four-state reset check, scan shift, tap report, flat timing, target and bump-map scripts |
| `doc/` | specification, interface, design review |
| `runs/` | runs table and run records |

## Tools

The flow needs the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset check, the partition flow through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make fbc_enc-place`, `make thyme_fbc-place` | synthesis, floorplan and placement of one level |
| `make model` | the Murphi protocol models (not in CI) |
| `make xcheck` | four-state reset simulation (Icarus) |
| `make fbc_enc-gds`, `make thyme_fbc-gds` | one level through clock tree, global and detailed route, eco (partition), fill and GDS |
| `make scan-shift`, `make top-scan-shift` | gate-level shift through every chain of the partition (Icarus, about 4 minutes) and of the top (Verilator, about 6 minutes) |
| `make taps`, `make flat-timing`, `make targets` | tap arrivals at every corner, flat timing across both levels in sta, and the specification's targets that the signoff command does not measure |
| `make signoff` | every level to GDS, `signoff run` in full at each level, and the project's own checks (hours, outside CI) |

The test command is `make test`. Build results go to `build/`, which may be a link to a cache folder.
