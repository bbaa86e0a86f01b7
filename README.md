# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The design is **not signed off**. Both levels have been routed to GDS and have had a full `signoff run --record`: the partition ended in SIGNOFF OPEN and the top in SIGNOFF FAIL, with their misses listed in `signoff/pending`. The picture shows the routed top of run p8-thyme_fbc-route: the four partitions as blocks, drawn as their abstract's obstruction, the filled spine between them, the channel across, and the legs beside the notch, which hold no cells. That top was built on the partition of run p8-fbc_enc-route.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +7.1 ps at SS; top: -228.1 ps at SS on 1,052 endpoints | p8-fbc_enc-route, p8-thyme_fbc-route |
| hold | met at every corner | `fbc_enc`: met (+3.7 ps); top: met (+3.4 ps) | p8-fbc_enc-route, p8-thyme_fbc-route |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.0% at the floorplan, 55.9% after routing | p2-fbc_enc-place, p8-fbc_enc-route |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.224 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 11.1% (`fbc_enc`), 8.2% (spine) | p8-fbc_enc-route, p8-thyme_fbc-route |
| hold buffers | under 10% of cell area | 1.8% (`fbc_enc`), 6.2% (spine) | p8-fbc_enc-route, p8-thyme_fbc-route |
| H-tree tap spread | at most 20 ps | 7.3 ps at SS, 8.5 at TT, 9.3 at FF on the routed top | p8-thyme_fbc-route |
| clock insertion | at most 595 ps | 728.4 ps at SS in flat timing | p8-thyme_fbc-route |
| register-to-register skew | at most 100 ps | register arrivals span 551.2 ps at SS in flat timing | p8-thyme_fbc-route |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | VDD 1.12% (partition 0.39%, top 0.73%); VSS 3.61% (partition 0.50%, top 3.11%) | p8-fbc_enc-route, p8-thyme_fbc-route |
| scan shift | every chain loads and unloads | partition routed netlist: 0 mismatches; routed top with that partition: 879,269 bits checked with capture, 0 mismatches | p8-fbc_enc-route, p8-thyme_fbc-route |
| flat timing across both levels | met | setup -159.8 ps at SS, hold -7.7 ps at SS and -4.5 ps at FF | p8-thyme_fbc-route |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (`fbc_enc`) and 99.8% (`thyme_fbc`) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 27 and 19, partition 26 and 17 | `signoff run --only mutants` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF OPEN, open ir, clocks and electrical; `thyme_fbc`: SIGNOFF FAIL, failed ir and clocks and a pending row since removed, open slack, electrical and levels; drc, LVS, gatesim, power, rtl, equiv and macros pass at both levels | p8-fbc_enc-route, p8-thyme_fbc-route |

## Status

The RTL is frozen at commit `ec9cdbd` with the outline given in the specification, section RTL freeze: partitions of 98.928 x 146.880 um, a 10.224 um channel, a 50.004 um spine, a 30 x 40 um notch, and a die of 247.860 x 304.020 um (75,354 um² bounding box). Three later changes are listed in that section with the report and run that called for each: two from the signoff command's RTL comparison, and the skid buffer's loads, which no longer take the eviction valid inputs into clock-gate enables.

Closed: the specification, interface and design-review documents; the reference model and Murphi models; the RTL and its self-checking testbench; coverage and mutants in CI; the partition from synthesis to GDS with a full `signoff run --record` (p8-fbc_enc-route); the top from synthesis to GDS on that partition, with its H-tree, scan chains reordered by clock leaf, and a full `signoff run --record` (p8-thyme_fbc-route); the tap spread, now 7.3 to 9.3 ps; the partition's abstract, which covers its outline and so no longer changes with its routing (the top's macros check passes); the tap report and flat timing on the routed top; the scripts for the project's targets (`make targets`) and the top's scan shift (`make top-scan-shift`), each seen to fail on a bad input.

Open, each with its row in `signoff/pending`:
- The partition (p8-fbc_enc-route) meets setup, hold, the deck and VDD drop, and its tracker keys no longer miss. Gated branches of the write former arrive up to 50 ps early at SS against 44.45 ps, two leaves give 67.6 ps of clock slew at TT, one port driver has 326 ps of slew, and VSS drops 0.502% at a clock buffer east of the last strap pair. An eco that delayed early leaves on the routed database broke hold and was not kept.
- The top (p8-thyme_fbc-route) meets hold, the tap spread and the macros check. Setup misses by 228 ps at SS on 1,052 endpoints, mostly eviction inputs that the eco's hold repair gave weak delay cells on long wires; 68 pins are over the slew limit; the APB clock has 74.3 ps of slew at TT; and VSS drops 3.1% at a `pclk` buffer in the channel's east end, where the rows have no straps.
- Clock insertion (728.4 ps) and register skew (551.2 ps) across both levels miss in flat timing, and IR drop across both levels is 3.61% on VSS.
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
