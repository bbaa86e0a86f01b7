# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed top](doc/images/thyme_fbc_route.png)

The design is **not signed off**. The partition `fbc_enc` is signed off: a full `signoff run` on its routed layout of run p9-fbc_enc-route gave SIGNOFF PASS. The top is not: its full `signoff run` on the routed database of run p9-thyme_fbc-route, without the eco, whose route did not converge, leaves setup and slew open, as listed in `signoff/pending`. The picture shows that top, rendered by `flow/common/layout_image.py`: the four partitions as blocks, drawn as their abstract's obstruction, the filled spine between them, the channel across, and the legs beside the notch, which hold no cells.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc`: setup +5.5 ps at SS; top without its eco: -237.8 ps at SS on 523 endpoints | p9-fbc_enc-route, p9-thyme_fbc-route |
| hold | met at every corner | `fbc_enc`: met (+3.4 ps); top without its eco: -5.6 ps at SS, -6.2 ps at FF | p9-fbc_enc-route, p9-thyme_fbc-route |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.0% at the floorplan, 55.98% after routing | p2-fbc_enc-place, p9-fbc_enc-route |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.224 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 11.0% (`fbc_enc`), 8.0% (spine) | p9-fbc_enc-route, p9-thyme_fbc-route |
| hold buffers | under 10% of cell area | 1.9% (`fbc_enc`), 5.9% (spine) | p9-fbc_enc-route, p9-thyme_fbc-route |
| H-tree tap spread | at most 20 ps | 15.6 ps at SS, 14.5 at TT, 13.6 at FF on the routed top without the eco's tap trim | p9-thyme_fbc-route |
| clock insertion | at most 595 ps | 680.6 ps at SS in flat timing | p9-thyme_fbc-route |
| register-to-register skew | at most 100 ps | register arrivals span 494.1 ps at SS in flat timing | p9-thyme_fbc-route |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | VDD 1.13% (partition 0.38%, top 0.75%); VSS 1.21% (partition 0.42%, top 0.79%) | p9-fbc_enc-route, p9-thyme_fbc-route |
| scan shift | every chain loads and unloads | partition routed netlist: 0 mismatches; routed top with that partition: 879,815 bits checked with capture, 0 mismatches | p9-fbc_enc-route, p9-thyme_fbc-route |
| flat timing across both levels | met | setup -176.4 ps at SS, hold -17.9 ps at SS and -31.5 ps at FF, on the top without its eco | p9-thyme_fbc-route |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (`fbc_enc`) and 99.8% (`thyme_fbc`) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 28 and 17, partition 26 and 18 | sign-off of p9-thyme_fbc-route and p9-fbc_enc-route |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF PASS; `thyme_fbc` without its eco: SIGNOFF OPEN, open slack and electrical, with clocks, IR drop, levels, macros, drc, LVS, gatesim, power, rtl and equiv passing | p9-fbc_enc-route, p9-thyme_fbc-route |

## Status

The RTL is frozen at commit `ec9cdbd` with the outline given in the specification, section RTL freeze: partitions of 98.928 x 146.880 um, a 10.224 um channel, a 50.004 um spine, a 30 x 40 um notch, and a die of 247.860 x 304.020 um (75,354 um² bounding box). Four later changes are listed in that section with the report and run that called for each: two from the signoff command's RTL comparison, the skid buffer's loads, which no longer take the eviction valid inputs into clock-gate enables, and the write combiner's registered beat select, whose decode missed setup by 146.7 ps.

Closed: the specification, interface and design-review documents; the reference model and Murphi models; the RTL and its self-checking testbench; coverage and mutants in CI; the partition from synthesis to GDS, signed off with SIGNOFF PASS (p9-fbc_enc-route), with every clock gate balanced against the mean register arrival, sparse leaves split and a strap pair along its east edge; the top from synthesis to a routed database and GDS on that partition, with its H-tree, scan chains reordered by clock leaf, and a full `signoff run` (p9-thyme_fbc-route), in which clocks, IR drop, levels, macros, DRC on its sample, LVS, gatesim, power, rtl and equiv pass; IR drop across both levels (1.13% on VDD, 1.21% on VSS); the tap report, flat timing and the scripts for the project's targets (`make targets`) and the top's scan shift (`make top-scan-shift`), each seen to fail on a bad input.

Open, each with its row in `signoff/pending`:
- The top's eco did not route: its detailed route started at 24,512 markers and stood at 8,383 after seven passes, when it was stopped. The top was signed off without it. Setup misses by 237.8 ps at SS on eviction inputs of the north-east station, through delay cells that the tree stage's hold repair put on long wires, and by 76.5 ps on the write data register, hold misses by up to 6.2 ps, and 265 pins are over the slew limit; the eco addresses all three, and on the routed database of p8-thyme_fbc-route it estimated setup at -66 ps.
- Clock insertion (680.6 ps) and register arrival spread (494.1 ps) across both levels miss in flat timing. The spread runs from the lockup latches at the taps to the spine's gated registers behind their port delay buffers.
- Partition utilization after routing is 55.98% against the 53% at which the outline was sized.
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
| `doc/` | specification, interface, design review, integration notes |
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
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`, and a check that the set is whole and agrees with itself (`make handoff-catches` shows that check failing on five bad sets) |

The test command is `make test`. Build results go to `build/`, which may be a link to a cache folder.
