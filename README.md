# Thyme-FBC

Thyme-FBC is the lossless framebuffer-compression writeback encoder of a mobile GPU's memory interface. Each of the GPU's four L2 slices sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition (`fbc_enc`), which codes 1 KB superblocks of 16x16 pixels into a variable-length payload of 64-byte slots and a 16-byte header. The top level (`thyme_fbc`) holds the spine: eviction-stream stations, the slot allocator, the write combiner onto one AXI4 write port (256-bit data, 40-bit address), the response router and an APB register block on its own clock. The target is ASAP7 at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C).

![routed partition](doc/images/fbc_enc_route.png)

The design is **not signed off**. The partition `fbc_enc` is routed to GDS and has had a full `signoff run`, which ends in SIGNOFF FAIL with every failure listed in `signoff/pending`. The top is placed, stitched and has its H-tree in a trial, but its global route has not converged, so it has no routed database or GDS yet. The picture shows the routed partition's cells: the staging column against the west edge, the payload and header column midway, and the pins on the east edge.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock period, core | 889 ps | `fbc_enc` routed and extracted: setup WNS +7.6 ps at SS; top trial after its tree -0.6 ps | p3-fbc_enc-route, p3-thyme_fbc-trial |
| hold | met at every corner | `fbc_enc`: 14 scan inputs miss at FF, worst -39.4 ps; top trial -13.1 ps before routing | p3-fbc_enc-route, p3-thyme_fbc-trial |
| superblock interval, 4 lanes | 64 cycles (256 / lanes) | 64.00 cycles | testbench `+test=workload` |
| raw slice at full input rate | 64 cycles | 64.00 cycles | testbench `+test=raw_one` |
| input rate at eight slots | 94% (64/68) | 94.3% (67.85 cycles) | testbench `+test=workload` |
| ordering latency | at most 12 cycles | 10 cycles | testbench `+test=workload` |
| partition utilization | 53% | 53.0% at the floorplan, 57.4% after routing | p2-fbc_enc-place, p3-fbc_enc-route |
| partition aspect | about 1:1.5 | 98.9 x 146.9 um (1:1.48) | p2-fbc_enc-place |
| channel between partitions | at most 12 um | 10.224 um | p2-thyme_fbc-place |
| SLVT share | at most 28% of cells | 11.0% (`fbc_enc`, routed), 5.8% (spine, trial after its tree) | p3-fbc_enc-route, p3-thyme_fbc-trial |
| hold buffers | under 10% of cell area | 4.0% (`fbc_enc`), 11.4% (spine, trial) | p3-fbc_enc-route, p3-thyme_fbc-trial |
| H-tree tap spread | at most 20 ps | 5.0 ps at SS, before routing | p3-thyme_fbc-trial |
| clock insertion | at most 595 ps | partition 429 ps at SS after routing plus 162 ps to its tap (trial); flat timing not run | p3-fbc_enc-route, p3-thyme_fbc-trial |
| register-to-register skew | at most 100 ps | partition register latency spans 108 to 429 ps at SS | p3-fbc_enc-route |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 1.08% VDD, 1.14% VSS; top not run | p3-fbc_enc-route |
| scan shift | every chain loads and unloads | partition routed netlist: 129,321 bits, 0 mismatches; top stitched on the placed top of p2-thyme_fbc-place with the partition's stitched netlist: 788,855 bits, 0 mismatches | p3-fbc_enc-route, `scripts/top_scan_shift.sh` |
| flat timing across both levels | met | not run, the top is not routed | |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (`fbc_enc`) and 99.8% (`thyme_fbc`) | `signoff run --only coverage` |
| mutation check | 26 of 30 and 14 of 20 caught | top 27 and 19, partition 26 and 17 | `signoff run --only mutants` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | `fbc_enc`: SIGNOFF FAIL (rtl, ir, slack, clocks, electrical, record); `thyme_fbc`: not run in full | p3-fbc_enc-route |

## Status

The RTL is frozen at commit `ec9cdbd` with the outline given in the specification, section RTL freeze: partitions of 98.928 x 146.880 um, a 10.224 um channel, a 50.004 um spine, a 30 x 40 um notch, and a die of 247.860 x 304.020 um (75,354 um² bounding box).

Closed: the specification, interface and design-review documents; the reference model and Murphi models; the RTL and its self-checking testbench; coverage and mutants in CI; the partition from synthesis to GDS with its clock tree, scan chains, eco and fill; the top's scan chains, H-tree and its own tree in a trial; the scripts for flat timing (`make flat-timing`), the tap report (`make taps`), the project's targets (`make targets`) and the top's scan shift (`make top-scan-shift`), each seen to fail on a bad input.

Open, each with its row in `signoff/pending`:
- The partition's routed netlist differs from the RTL in 58 registers of one tracker entry's count, by the signoff command's `rtl` check, while its gate-level simulation passes. The cause is not found yet.
- Partition hold (14 scan inputs), clock-pin slew and port-register skew of a tree whose gated branches are not balanced, 62 data pins over the slew limit, and IR drop inside the partition (1.1% against 0.5%).
- The top's global route does not converge, so the top has no routed database, GDS, tap report on the final layout, IR drop or full `signoff run`, and flat timing has not run. `make signoff` runs all of these and fails at the first level that has no layout.
- Hold buffers at the top (11.4% on the trial) and register skew across both levels.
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
