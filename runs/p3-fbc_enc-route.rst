p3-fbc_enc-route
================

The partition was taken from its placed and stitched database through the
clock tree, global route, detailed route, an eco on extracted parasitics,
fill and GDS on 2026-12-24 (``make fbc_enc-gds``, eight threads from the tree
on). Setup and hold were repaired with the SS and FF corners loaded together,
with 5% derates, 10% on the register files, and the specification's
uncertainty. Placement was repeated first, with the test-enable exception
below, and gave WNS +85.2 ps.

Clock tree
----------

The first tree hung the register files on the register tree. Hold repair then
stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 7691 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The register files were clocked 107 ps after the flops that write them (265
against 158 ps at FF), so every write pin missed its 50 ps hold time, and the
chains, stitched by location before the tree, stepped between leaves at 1,539
scan inputs. The register files now take their clock from a buffer of their own
beside their clock pins, fed from a tree buffer that switches 90 to 150 ps
ahead of the earliest flop. Their read data comes 200 ps after the clock, which
covers the early clock on the read side. After the tree each chain is reordered
to visit one clock leaf at a time (158 to 227 leaves a chain), and a buffer
beside the ``clk`` pin drives the wire to the tree's root, which had split the
root's two branches by 70 ps.

.. list-table:: Hold misses at FF before repair, by endpoint pin
   :header-rows: 1

   * - endpoint
     - first tree
     - final tree
   * - scan input
     - 1,539
     - 318
   * - data input
     - 649
     - 769
   * - register file inputs
     - 275
     - 0

Global route
------------

The first global route left 3,337 endpoints up to 111 ps short, nearly all
scan-enable pins, since the partition gave its test enables the 45% port budget
of one cycle. The partition's constraints now give them the four cycles that the
top already gave, under the same protocol, which the top's scan-shift testbench
asserts.

The global router held no clock net to the clock layer range (M4 and M5), and
the partition's insertion rose from 330 ps on the placement estimate to 525 ps.
The clock nets are now routed alone on M4 and M5 first and their guides kept.
Repair on routed wires stopped twice on one net::

    [ERROR GRT-0183] Net u_header_tracker.count_next\[250\]: heap underflow during 3D maze routing.

Repair now leaves that net alone. A full route after repair instead of
incremental routing broke the slew limit on 60 nets (up to 516 ps against 320),
so routing stays incremental.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final (extracted)
   * - setup WNS at SS (ps)
     - +10.2
     - +10.9
     - +7.6
   * - hold WNS at SS, FF (ps)
     - +25.6, +7.8
     - -28.3, -51.3
     - -16.3, -39.4
   * - hold buffers
     - 1,706 (2.1%)
     - 3,425 (4.0%)
     - 3,434 (4.0%)
   * - logic cell area (um²)
     - 6,045
     - 6,190
     - 6,190
   * - utilization of the core
     - 56%
     - 57%
     - 57%
   * - clock latency at SS, range (ps)
     - 100 to 342
     - 114 to 468
     - 108 to 429
   * - SLVT share
     - 11.5%
     - 11.0%
     - 11.0%

Global route ended with no overflow (M3 at 70% of its derated tracks) and
detailed route with no violation after 64 minutes. The eco added 9 hold buffers
and routed them clean, but 14 scan inputs still miss hold at FF by up to 39.4
ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9 hold buffers.

The final report's cell summary counts fill and decap cells among its 88,546
cells. The target script, which leaves them out, reads 4,334 SLVT cells of
39,487 (10.98%), hold buffers of 250.3 um² in 6,190.3 um² (4.04%) and a
utilization of 57.43% of the core, against the 53% at which the outline was
sized (``python3 scripts/targets.py``).

Open after this run: the remaining hold misses, and the skew of the partition's
tree. Gated branches are not balanced against free ones, and register latency
spans 320 ps at SS, against 100 ps of skew allowed between registers.

Sign-off
--------

``signoff run signoff/fbc_enc.toml`` ran in full on the final database and GDS
(ten cores) and reached its verdict::

    SIGNOFF FAIL fbc_enc (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical, record

Design, bench, coverage, mutants, gatesim, equivalence, crossings, placement,
macros, grid, routing, power (57.1 mW), DRC and LVS passed. The failures, each
a row of ``signoff/pending``:

- slack: hold at FF, 14 of 23,556 endpoints, worst -39.4 ps, as above.
- clocks: 502 port registers at SS lie more than 44.45 ps from the mean arrival
  (worst 64.9 ps), and 31 clock pins exceed 60 ps of slew at TT (worst 156 ps).
- electrical: 62 pins over the 320 ps slew limit at SS (worst 678 ps).
- ir: 1.08% on VDD and 1.14% on VSS against the 0.5% share of a partition,
  fed over 18 M5 pin shapes per net.
- rtl: 58 registers of ``u_header_tracker.entry_count[1]`` and 15 inputs of the
  header macro differ from the RTL in the routed netlist, compared with
  ``scan_en`` at 0. Gatesim on the same netlist passes. ``signoff run --only
  rtl`` on the earlier databases of this run gives the same 58 registers at the
  floorplan (after the scan-flop swap), placement, scan, tree and global route,
  while equivalence passes on the synthesized netlist, so the difference enters
  with the floorplan stage. The cause has not been found. It is the first item
  for the next run.
- record: the run was not made with ``--record``.

``make scan-shift`` on the routed netlist and the reordered chain file passed
(3,804 cycles, 129,321 bits checked, no mismatch, 250 s).
