# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The design is **not signed off**. Both levels have been routed to GDS and have had a full `signoff run --record`, and each ended in SIGNOFF FAIL with its misses listed in `signoff/pending`. The picture shows the routed top of run p6-thyme_fbc-route: the four partitions as blocks, the filled spine between them with the channel across, and the legs beside the notch, which hold no cells. That top was built on the partition layout and views of p6-fbc_enc-route and signed off with those of p7-fbc_enc-route, the partition of the current flow.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +0.8 ps at SS; top: -125.0 ps at SS on 518 endpoints | p7-fbc_enc-route, p6-thyme_fbc-route |
| hold | met at every corner | `fbc_enc`: met (+4.1 ps); top: -7.0 ps at SS on 6 partition outputs, judged with newer partition views than it was built with | p7-fbc_enc-route, p6-thyme_fbc-route |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.0% at the floorplan, 56.1% after routing | p2-fbc_enc-place, p7-fbc_enc-route |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.224 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 10.9% (`fbc_enc`), 6.9% (spine) | p7-fbc_enc-route, p6-thyme_fbc-route |
| hold buffers | under 10% of cell area | 2.3% (`fbc_enc`), 5.1% (spine) | p7-fbc_enc-route, p6-thyme_fbc-route |
| H-tree tap spread | at most 20 ps | 20.5 ps at SS, 19.0 at TT, 17.7 at FF on the routed top | p6-thyme_fbc-route |
| clock insertion | at most 595 ps | 630.8 ps at SS in flat timing | p6-thyme_fbc-route |
| register-to-register skew | at most 100 ps | register arrivals span 449.9 ps at SS in flat timing | p6-thyme_fbc-route |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | 1.41% on VDD and 1.24% on VSS across both levels: partition 0.64% and 0.59%, top 0.77% and 0.64% | p7-fbc_enc-route, p6-thyme_fbc-route |
| scan shift | every chain loads and unloads | partition routed netlist: 129,268 bits, 0 mismatches; routed top with that partition: 788,635 bits shifted, 879,269 checked with capture, 0 mismatches | p7-fbc_enc-route, p6-thyme_fbc-route |
| flat timing across both levels | met | setup -78.2 ps at SS, hold -27.0 ps at SS and -7.7 ps at FF | p6-thyme_fbc-route |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (`fbc_enc`) and 99.8% (`thyme_fbc`) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 27 and 19, partition 26 and 17 | `signoff run --only mutants` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF FAIL, open ir, clocks (tracker key flops) and electrical, and four pending rows since removed; `thyme_fbc`: SIGNOFF FAIL, open slack, electrical and levels, failed macros (views newer than the layout), and pending rows since removed; clocks, ir, drc, LVS, gatesim and power pass at both levels | p7-fbc_enc-route, p6-thyme_fbc-route |

## Status

The RTL is frozen at commit `ec9cdbd` with the outline given in the specification, section RTL freeze: partitions of 98.928 x 146.880 um, a 10.224 um channel, a 50.004 um spine, a 30 x 40 um notch, and a die of 247.860 x 304.020 um (75,354 um² bounding box). Two later changes, which the signoff command's RTL comparison called for, are listed in that section with their run.

Closed: the specification, interface and design-review documents; the reference model and Murphi models; the RTL and its self-checking testbench; coverage and mutants in CI; the partition from synthesis to GDS with a full `signoff run --record` (p7-fbc_enc-route); the top from synthesis to GDS with its H-tree, scan chains reordered by clock leaf, and a full `signoff run --record` (p6-thyme_fbc-route); the tap report and flat timing on the routed top; the scripts for the project's targets (`make targets`) and the top's scan shift (`make top-scan-shift`), each seen to fail on a bad input.

Open, each with its row in `signoff/pending`:
- The partition (p7-fbc_enc-route) meets setup and hold, and its eco route ends clean. About ten tracker keys spread their flops over up to 77 um, and their leaf buffers leave clock slew up to 121 ps at TT and port skew up to 67.6 ps. Five pins are over the slew limit, and its drop is 0.64% against its 0.5% share.
- The top (p6-thyme_fbc-route) now meets clock slew, port skew, IR drop and the deck. Setup misses by 125 ps at SS on 518 endpoints, 21 pins are over the slew limit, and it must be built again on the partition of the current flow, whose views it was judged with.
- Clock insertion (630.8 ps) and register skew (449.9 ps) across both levels miss in flat timing, and the tap spread at SS is 20.5 ps.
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
