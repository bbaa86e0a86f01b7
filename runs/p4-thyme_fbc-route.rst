p4-thyme_fbc-route
==================

The top was rebuilt from synthesis on 2026-12-24 in a build folder of its own,
with the partition's views and chains taken from the routed partition of
p3-fbc_enc-route (``THYME_FBC_PARTITION_DB``), because the partition of
p4-fbc_enc-route was still being routed. That partition has the same outline
and pins, but older straps, so this top's layout cannot be merged with the new
partition's GDS, and its timing rests on the older partition views.

Global route
------------

The global route of p3-thyme_fbc-trial did not finish. Two causes were found.

The tree builder gives the root nets of every tree a non-default rule. Under
congestion the router gave up such a rule one net per round of 50 extra
iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_combiner.g_encoder\[0\].g_buffer\[0\].g_beat\[0\].beat_clk

With the rules taken off, a route of 10 extra iterations still left 2,643
overflows. 1,611 of them lay in gcells of no capacity inside the notch, on 140
nets that joined cells in the two legs beside it, such as::

    _01934_: u_combiner.g_encoder[1]...stored[115]/SI at (107, 25), u_combiner.g_encoder[3]...stored[113]/QN at (142, 24)

The placer had filled the 7 um legs with slot-buffer flops, and chains stitched
by location joined them across the notch. The rest lay at the legs' top
corners. The legs now have no rows, the trees are built without non-default
rules, and one tie cell per constant port replaces a shared tie cell that sat
at the north end of the spine and drove 12 ports on the notch.

The next route left 52 overflows, all on ``test_mode``, which reaches both
south partitions at pins 16 um above the die edge and was routed straight
across the notch on M6. Each south-partition pin of a net shared by both south
partitions now gets a buffer of its own beside it (146 pins).

Hold buffers
------------

Of the trial's 11,658 hold buffers, 9,200 lay on scan inputs of the spine
(6,752 in the combiner alone): the chains were stitched by location before the
tree, and every step between clock leaves became a hold miss. The chains'
runs of spine flops are now reordered by clock leaf after the tree, as in the
partition (12,171 scan inputs moved). After the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - p3-thyme_fbc-trial
     - this run
   * - hold buffers
     - 11,679 (11.35% of the spine's cell area)
     - 2,809 (2.99%)
   * - spine cells
     - 58,652
     - 49,785
   * - global route overflow
     - 2,643 after 10 extra iterations, not converged
     - 0

Lockup latches
--------------

A lockup latch launches on the falling edge, so the path from it to the next
scan input has half a period. The latches stood at the end of the segment
before them, and after global route the path from a spine latch to a north
partition's scan input missed setup by 88 ps at SS. They now stand beside the
scan input that they feed.

Route and finish
----------------

Global route ended with no overflow in 15 minutes, detailed route with no
marker after ten iterations in 33 minutes (31,381 markers after the first), on
eight threads. The finish stage first stopped at ``[ERROR DPL-0050] No fillers
found for RVTN``, and now places fillers of every threshold flavour, as the
partition does. The GDS merges the partition GDS of p3-fbc_enc-route.

.. list-table:: After routing, SS unless stated
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - -131.4 ps, -8,820 ps (400 endpoints), mostly ``u_combiner.u_wdata.q``
   * - hold WNS at SS, FF
     - -2.9 ps, -7.0 ps (19 endpoints at FF)
   * - hold buffers
     - 5,310, 538 um², 5.5% of the spine's cell area
   * - SLVT share
     - 6.5% of cells
   * - tap arrivals (``scripts/tap_report.sh`` on the extracted layout)
     - 177.4 to 199.2 ps at SS (spread 21.8 ps), 17.0 ps at TT, 14.7 ps at FF
   * - clock-pin slew
     - 242.6 ps at TT on ``scan_lockup_u_enc1_3/CLK``, 36 pins over 60 ps

The top has no eco stage, so setup was last repaired on global-route
parasitics, and the spine tree's nets were routed on any layer.

Sign-off
--------

``signoff run`` ran in full on this top (a configuration in the build folder
that points at it and at the older partition views) and reached its verdict::

    SIGNOFF FAIL thyme_s4 (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, slack, clocks, electrical, sdc, levels, record

Bench, coverage, mutants, placement, macros, grid, routing, LVS and corners
passed. Seven checks could not run, because the netlist gave a tie cell and its
net the same name::

    final.v:243339: ERROR: Failed to detect width for identifier \port_tie_0!

The tie nets are now named ``port_tie_net_N``, and the south-partition buffers'
nets ``south_split_net_N``. The other misses:

- drc: 36,045 V6 spacing markers and 530 M6 width markers in the stacked vias
  from the spine's M5 straps to the 1.6 um M8 straps. The M6 landing pad takes
  the M8 strap's width, above the 0.64 um that M6 allows.
- slack, clocks, electrical: as in the table above. Port registers lie up to
  70 ps from the mean arrival (limit 44.45 ps).
- sdc: the scan ports had no port entry for functional mode. The
  configuration now gives them one.
- parasitics: the 11 tie nets at the ports have no parasitics.
- levels: the partition's own sign-off predates its RTL change.
- record: no ``--record`` run.

Flat timing
-----------

``scripts/flat_timing.sh`` read this top's and the p3 partition's extracted
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - clk insertion (ps)
     - clk arrival spread (ps)
   * - func, SS
     - -131.4
     - -27.4
     - 198.4 to 682.3
     - 483.9
   * - func, FF
     - 0.0
     - -39.3
     - 128.8 to 436.0
     - 307.2

Hold between spine stations and partition port registers on different taps
read +126.3 ps into the partitions and -22.1 ps out of them at SS, and +36.0
and -11.4 ps at FF. The
insertion and the spread rest on the p3 partition, whose clock leaves ran on
M2 and M3 (see p4-fbc_enc-route).

Rerun with the name fix
-----------------------

The top was rebuilt with the tie and buffer nets renamed and the scan ports'
functional-mode entry (build folder ``thyme_s5``, same partition layout). Its
timing came out as above to the picosecond. ``signoff run`` in full then ran
the checks that had failed to start. Before its DRC had finished:

- passed: gatesim (24 of 24), power, parasitics, sdc, LVS, routing, bench,
  coverage;
- ir: 8.30% on VDD (58.1 mV at ``u_enc3``) and 6.39% on VSS against the top's
  1.5% share, with the 38 VDD and 38 VSS bumps of the bump map as sources;
- equiv and rtl: the 16 partition scan inputs that the chains rewire differ,
  and the 16 lockup latches have no partner. The configuration lists only the
  top's own scan ports as inserted;
- structure: 11 constant outputs (the address bits below 64-byte alignment
  and the fixed burst length) and the two unread APB address bits are not
  listed under an allowance;
- crossings: 198 crossings are unlisted, because the entries name the RTL's
  nets (``transfer_record``, ``snapshot``) and the routed netlist's registers
  go by their instances (``u_record_crossing.u_transfer.q``,
  ``u_status_crossing.u_snapshot.q``), and the core reset into the APB domain
  goes through ``u_reset.u_core_in_apb``.

These configuration gaps and the IR drop stand in the pending list.

Configuration fixes
-------------------

The top's sign-off configuration now holds the partitions' scan inputs at 0 in
functional mode along with ``scan_en`` and ``test_mode``, since the chains drive
pins that the RTL ties low and no partition flop reads them while ``scan_en`` is
0. It allows the 11 constant outputs and the two unread address bits with their
reasons, and names the crossing registers by instance, with the core reset into
the APB domain taken as a reset. The shift-mode reset entry was dropped, since
the check searches no crossing in that mode. ``signoff run --only
equiv,rtl,structure,crossings`` on the same routed top then passed all four::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    8 of 8 items passed, 32 s
    PASS  rtl          6 of 6 items passed, 50 s
            note: compared only with scan_en = 0, test_mode = 0, u_enc*/scan_in* = 0

The first try named the partition pins under ``ports``, which the check
refused (``u_enc*/scan_in* matches no port of the final netlist``).
