# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![placed top](doc/images/thyme_fbc_place.png)

The design is **not signed off**. Both levels have been placed; clock trees, routing and the full sign-off run are still to come (see Status). The picture shows the placed top: the four partitions as blocks, the spine down the middle and the notch on the south edge.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | placed WNS +45.9 ps (`fbc_enc`), +2.2 ps (`thyme_fbc`) at SS, ideal clocks | p2-fbc_enc-place, p2-thyme_fbc-place |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53% | p2-fbc_enc-place |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.2 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 12.3% (`fbc_enc`, placed) | p2-fbc_enc-place |
| spine size | 1.5 x 30,000 cells (sign-off bar) | 39,118 cells, buffers and ties aside | p2-thyme_fbc-place |
| scan shift, partition | every chain loads and unloads | 4 chains, 129,321 bits checked, 0 mismatches | p2-fbc_enc-scan |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | not built yet | |
| hold buffers | under 10% of cell area | not built yet | |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | not run | |
| flat timing across both levels | met | not run | |
| mutation check | 26 of 30 and 14 of 20 caught | top 27 and 19, partition 26 and 17 | `signoff run --only mutants` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | not run past `--only lock,design,bench,mutants` and `--early` | |

## Status

Done: the specification, interface and design-review documents; the Python reference model with its generated vectors; two Murphi protocol models (`make model`); the full RTL of both levels; the self-checking testbench, whose twelve runs pass on the RTL; the four-state reset simulation, which passes; synthesis, floorplan, macro and pin placement, a first power grid, scan-flop swap and global placement with repair at both levels; the partition's four scan chains, stitched by location and shifted at gate level (`make scan-shift`). Figures name their run in `runs/`.

Open:
- Mutation check: it passes at both levels (top 27 of 30 and 19 of 20, partition 26 of 30 and 17 of 20). Each survivor is analysed in the specification, section Test.
- The partition has about 35,000 cells and the spine about 39,000 logic cells, against the estimates of 24,000 and 15,000 (see the specification, section Floorplan). Only four lanes are built. Two lanes would come nearer 24,000 cells, since the analyzer, coder and packer (about 17,000 cells at four lanes, by unit synthesis) would roughly halve, at 128 cycles a superblock; that choice is still open.
- Clock trees (the H-tree), the top's scan chains, routing, GDS, the partition's final views, flat timing, IR drop and the full `signoff run` have not been run. The design is not signed off.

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
| `scripts/` | landing checks, floorplan check, four-state reset check |
| `doc/` | specification, interface, design review |
| `runs/` | runs table and run records |

## Tools

The flow needs the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,mutants` at both levels, the four-state reset check, the partition flow through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make fbc_enc-place`, `make thyme_fbc-place` | synthesis, floorplan and placement of one level |
| `make model` | the Murphi protocol models (not in CI) |
| `make xcheck` | four-state reset simulation (Icarus) |
| `make scan-shift` | stitches the partition's chains and shifts a pattern through them at gate level (Icarus, about 6 minutes) |

The test command is `make test`. Build results go to `build/`, which may be a link to a cache folder.
