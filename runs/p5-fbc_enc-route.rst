p5-fbc_enc-route
================

The partition was rebuilt from the floorplan on 2026-12-24 (``make
fbc_enc-route``, eight threads from the tree on) to find why detailed routing
of p4-fbc_enc-route did not converge. It was stopped in detailed routing
again, after eight passes, so it has no eco, GDS or sign-off.

Where the markers were
----------------------

The global-route database of p4-fbc_enc-route was routed once more for two
passes with a marker report (``detailed_route -droute_end_iter 1``). Of the
6,415 markers left, 3,086 lay at x = 80 to 86 um and y = 40 to 70 um, a
column over the header tracker's key registers and their compare logic::

    x (um)    76    78    80     82    84    86    88
    markers  185   399   694  1,978   414   352    38

The cells there filled 79% of the rows, against 56% over the core, with 126
scan flops, 117 XNOR2x2, 107 OA22x2, 37 clock gates and 72 24x buffers of the
key clock trees in a 6 by 30 um window. A VDD and VSS strap pair stood at
x = 81.9 um, in the middle of the column, with its stacks from M2 to M5 at
every rail. Clock nets took part in 1,120 of the markers and the supply nets
in 911; the rest were signal wires on M2 to M4 in the same cells.

Changes
-------

- The strap grid is back at its first offset (0.3 um from the core edge), which
  puts its pairs at x = 79.6 and 85.0 um, at the edges of the column. The
  middle column still moves to the place where pairs lie nearest its rows
  (1.6 um on each side).
- The clock trees' root buffers are 16x instead of 24x (1.19 against 1.62 um
  wide), since a root drives at most two leaf buffers.

Detailed route
--------------

.. list-table:: Markers after each detailed-route pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - p4-fbc_enc-route
     - 20,350
     - 6,415
     - 5,775
     - 2,391
     - 1,894
     - 1,772
     - 1,551
     - not run
   * - this run
     - 20,420
     - 5,877
     - 4,970
     - 1,954
     - 1,583
     - 1,375
     - 1,204
     - 1,173

Global route ended with no overflow and, at its estimate, setup +18.5 ps at SS
and hold -2.5 ps at SS and -27.7 ps at FF, with 1,379 hold buffers (1.7% of
cell area). The passes were 8 to 25 minutes each, and the count stalled near
1,200 as before, so the run was stopped after 2 hours 10 minutes.

The density of the column was then read at each stage (cell area over row
area, x in um, y = 20 to 95 um)::

    stage        78-84   84-90   72-78   66-72   60-66
    placement    0.593   0.587   0.574   0.490   0.456
    clock tree   0.698   0.661   0.589   0.483   0.472

The tree adds 10.5% over the column and 1 to 2% elsewhere. Between the
placement and the tree, the column gained 196 16x clock buffers (63 um²) and 61
clock gates moved in beside their flops (16 um²). Each tracker key is 25 flops
behind its own clock gate, spread over about 20 by 35 um, and every key got a
root and two leaf buffers.

Three trials of the tree on the same placed netlist left the column as it was
(0.698 to 0.699 after the tree), so none of them was kept:

- the builder's own cluster diameter instead of the 20 um limit (900 16x
  buffers in all, against 834);
- clusters of up to 30 sinks (814);
- 4x and 6x buffers added to the tree's buffer list (822; the builder still
  took 16x).

What remains to try is to give the key flops fewer clock gates in the RTL, or
to spread the compare logic before the tree. Both change more than a setting
and are left to the next run.

Two trials on the same netlist did not help and were dropped:

- Routability-driven global placement (``-routability_driven``) left 21
  windows of 3 by 3 um above 85% density after the tree, against 14 without
  it. The placer reported that it could not reach its congestion target.
- A 30% layer adjustment in global route needed 40 extra passes to reach no
  overflow, and the incremental route after repair then stopped on a key
  clock net (``[ERROR GRT-0183] Net clknet_0_u_header_tracker.g_key\[44\].key_clock:
  heap underflow during 3D maze routing``).
