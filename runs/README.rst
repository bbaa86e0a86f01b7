Runs
====

Each run of the flow that decided something is listed below, with a record of
its own under its id.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 11 6 6 7 7 7 14 11

   * - id
     - date
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC count
     - area
     - note
   * - p1-fbc_enc-place
     - 2026-12-24
     - ``fbc_enc``
     - global placement with repair
     - +11.5
     - 0
     - not run
     - not run
     - not run
     - cells 5,587 um², die 98.9 x 146.9 um
     - first placement of the full partition
   * - p1-thyme_fbc-place
     - 2026-12-24
     - ``thyme_fbc``
     - global placement with repair
     - -2.1
     - -2.1
     - not run
     - not run
     - not run
     - spine cells 10,267 um², die 245.3 x 299.7 um
     - partition views from an earlier partition placement, spine at 0.80
       density
   * - p2-fbc_enc-place
     - 2026-12-24
     - ``fbc_enc``
     - global placement with repair
     - +45.9
     - 0
     - not run
     - not run
     - not run
     - cells 5,572 um², die 98.9 x 146.9 um
     - RTL with row-level payload flow control
   * - p2-thyme_fbc-place
     - 2026-12-24
     - ``thyme_fbc``
     - global placement with repair
     - +2.2
     - 0
     - not run
     - not run
     - not run
     - spine cells 8,395 um², die 247.9 x 304.0 um
     - views from p2-fbc_enc-place, spine at 55.5% utilization
   * - p2-fbc_enc-scan
     - 2026-12-24
     - ``fbc_enc``
     - scan chains stitched, shift simulated
     - +45.9 (placed)
     - 0
     - not run
     - not run
     - not run
     - unchanged from p2-fbc_enc-place
     - four chains of 1,901 to 1,902 flops, gate-level shift passes
   * - p3-fbc_enc-route
     - 2026-12-24
     - ``fbc_enc``
     - detailed route, eco, fill, GDS, full ``signoff run`` (SIGNOFF FAIL)
     - +7.6
     - 0
     - -39.4 at FF, 14 endpoints
     - 0
     - 0
     - cells 6,190 um², 57.4% of the core, die 98.9 x 146.9 um
     - tree with register files clocked ahead, chains reordered by leaf
   * - p3-thyme_fbc-trial
     - 2026-12-24
     - ``thyme_fbc``
     - clock tree; global route stopped before converging
     - -0.6
     - not read
     - -13.1 at FF
     - not converged
     - not run
     - spine cells 10,437 um² with 11,644 hold buffers
     - views from the globally routed partition, H-tree taps within 5.0 ps
   * - p4-fbc_enc-route
     - 2026-12-24
     - ``fbc_enc``
     - detailed route, stopped unconverged
     - +6.6 (global route)
     - 0
     - -18.3 at FF (global route)
     - 0
     - 1,551 markers after 7 iterations
     - die 98.9 x 146.9 um
     - RTL comparison fix, straps beside the halos, clock guides restored
   * - p5-fbc_enc-route
     - 2026-12-24
     - ``fbc_enc``
     - detailed route, stopped unconverged
     - +18.5 (global route)
     - 0
     - -27.7 at FF (global route)
     - 0
     - 1,173 markers after 8 iterations
     - die 98.9 x 146.9 um
     - markers gathered over the tracker's compare logic; strap grid back at
       its first offset, 16x clock roots
   * - p4-thyme_fbc-route
     - 2026-12-24
     - ``thyme_fbc``
     - detailed route, fill, GDS, full ``signoff run`` (SIGNOFF FAIL)
     - -131.4
     - -8,820
     - -7.0 at FF, 19 endpoints
     - 0
     - 0 router markers; 36,575 deck markers on V6 and M6
     - spine cells 9,823 um² with 5,310 hold buffers (5.5%)
     - partition layout of p3-fbc_enc-route, legs without cells, chains by leaf
   * - p5-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - detailed route and eco (three builds on the partition of p3-fbc_enc-route)
     - -70.3 after the eco; -49.2 with the clock fixes, before the eco
     - -630 after the eco
     - +3.2 at FF after the eco
     - 0
     - 0 route markers; via rules met on grid samples, full deck not run
     - die 247.9 x 304.0 um
     - new grid, eco stage, lockup latches at the launching tap, port
       registers balanced
   * - p6-fbc_enc-route
     - 2026-12-25
     - ``fbc_enc``
     - GDS, sign-off of slack, clocks, electrical, ir and routing
     - +6.2
     - 0
     - +3.9
     - 0
     - 0 after detailed route, 239 after the eco
     - die 98.9 x 146.9 um
     - tracker key gates drive their flops without trees
   * - p7-fbc_enc-route
     - 2026-12-25
     - ``fbc_enc``
     - GDS, full sign-off with ``--record``
     - +0.8
     - 0
     - +4.1
     - 0
     - 0 after the eco
     - die 98.9 x 146.9 um
     - two leaf buffers under each key gate, eco route in its own sessions
   * - p6-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - GDS, full sign-off with ``--record``
     - -125.0
     - -18,020
     - -7.0 at SS
     - 0
     - 0 after the eco, deck passes on its sample
     - die 247.9 x 304.0 um
     - long clock leaves split, partition straps in pieces; clocks, ir and drc
       pass
   * - p7-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - eco route, stopped
     - -95.4 before the eco
     - -17,136
     - -6.1 at FF before the eco
     - 0
     - eco route stopped after four pins without access
     - die 247.9 x 304.0 um
     - abstract over the whole outline, eco with estimates for changed nets,
       tap trim; trial on the partition of p7-fbc_enc-route
   * - p8-fbc_enc-route
     - 2026-12-25
     - ``fbc_enc``
     - GDS, full sign-off with ``--record``
     - +7.1
     - 0
     - +3.7
     - 0
     - 0 after the eco
     - die 98.9 x 146.9 um
     - key leaves clustered and balanced, staging strap pair; clock-leaf eco
       tried and not kept
   * - p8-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - GDS, full sign-off with ``--record``
     - -228.1
     - -48,570
     - +3.4
     - 0
     - 0 after the eco, deck passes on its sample
     - die 247.9 x 304.0 um
     - skid-buffer RTL change; macros and tap spread met, setup, IR and slew
       worse
   * - p9-fbc_enc-route
     - 2026-12-25
     - ``fbc_enc``
     - GDS, full sign-off with ``--record``, then a full run without the
       pending rows
     - +5.5
     - 0
     - +3.4
     - 0
     - 0 after the eco, deck passes on its sample
     - die 98.9 x 146.9 um
     - every clock gate balanced, sparse leaves split, east strap pair;
       SIGNOFF PASS
   * - p9-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - detailed route; eco route stopped at 8,383 markers; GDS and full
       sign-off of the database without the eco, then with ``--record``
     - -237.8
     - -25,880
     - -6.2
     - 0
     - 0 without the eco, deck passes on its sample
     - die 247.9 x 304.0 um
     - registered write data select, channel straps, APB leaf split, eco hold
       repair with buffers; clocks, IR drop and levels met
   * - p10-fbc_enc-route
     - 2026-12-25
     - ``fbc_enc``
     - GDS at two lanes, full sign-off with ``--record`` (FAIL on one slew
       pin), eco again with a 20% slew margin, full sign-off with
       ``--record``
     - +15.7
     - 0
     - +3.1
     - 0
     - 0 after the eco, deck passes on its sample
     - die 96.8 x 144.7 um
     - lane count 2, outline for 53% after routing (53.26%), scan inputs
       budgeted from the latch's falling edge, eco route from guides;
       SIGNOFF PASS
   * - p10-thyme_fbc-route
     - 2026-12-25
     - ``thyme_fbc``
     - GDS on the partition of p9-fbc_enc-route, full sign-off with
       ``--record``, flat timing, taps
     - -20.6
     - -515.5
     - +3.2
     - 0
     - 0 after the eco, deck passes on its sample
     - die 247.9 x 304.0 um
     - one clock plan across both levels (two spine taps, spine matched to
       the partitions' mean, 4x gates, latches on the spine's tree), hold
       cells at their registers, eco route from guides; insertion met, window
       122.2 ps at SS
   * - p11-thyme_fbc-grt
     - 2026-12-25
     - ``thyme_fbc``
     - final database and GDS on the two-lane partition of p10-fbc_enc-route
       (sign-off not run)
     - -53.8
     - -295.3
     - +4.7
     - 0
     - 0 after the eco route
     - die 243.5 x 299.7 um
     - early leaves delayed at their buffers, slew margins at global route
       and in the eco; global route +1.4 ps setup and +7.2 ps hold; final
       setup from the flow's own report, 4 slew pins over
   * - p12-thyme_fbc-grt
     - 2026-12-26
     - ``thyme_fbc``
     - stopped in the first global route
     - -32.2 at the tree stage
     - not run
     - -19.3 at the tree stage
     - not converging
     - not run
     - die 243.5 x 299.7 um
     - south stream skid stages moved halfway down the spine; the router was
       still removing overflow after 21 extra iterations and was stopped
   * - p14-thyme_fbc-route
     - 2026-12-26
     - ``thyme_fbc``
     - sign-off of the final database on the two-lane partition of
       p10-fbc_enc-route, after a second eco and threshold swaps
     - -0.7
     - -0.7
     - met
     - 0
     - 0
     - die 243.5 x 299.7 um, spine cells 9,758.8 um²
     - buffers on long south stream nets and at far partition outputs, 20 ps
       setup margin at global route; first eco SIGNOFF FAIL on slack alone
       (-4.9 ps, 28 eviction inputs), every other check passed; flat window
       99.1 ps at SS
   * - p15-thyme_fbc-route
     - 2026-12-26
     - ``thyme_fbc``
     - threshold swaps and final stage again on the eco database of p14, full
       sign-off
     - +5.0
     - 0
     - +2.1
     - 0
     - 0
     - die 243.5 x 299.7 um, spine cells 9,762.9 um²
     - swap stage reads the SDC after the parasitics (the port budgets' mean
       register had been picked on the unrouted tree); 22 SLVT swaps; SIGNOFF
       PASS, flat timing and every target met
   * - release-1.0
     - 2026-12-26
     - both
     - clean-checkout ``make signoff`` of ``ae22d3e``, both levels to GDS,
       sign-off and the project's checks
     - +5.0
     - 0
     - +2.1
     - 0
     - 0
     - die 243.5 x 299.7 um, partition 96.768 x 144.720 um
     - databases byte-identical to p10-fbc_enc-route and p15-thyme_fbc-route;
       SIGNOFF PASS at both levels and with ``--release``; the hand-off check
       failed on three files that it did not list and passed once corrected
   * - p15t-thyme_fbc-cts
     - 2026-12-26
     - ``thyme_fbc``
     - four tree builds on p15's placement, one to global route
     - +5.2 (tree), +1.9 (global route)
     - 0
     - -11.7 (tree), +2.5 (global route)
     - 0
     - not run
     - unchanged
     - eviction inputs cannot close hold by the clock within the 100 ps
       window (476 delay cells left at a 145 ps window); lockup latches fed
       from further up take the window from 100.3 to 73.2 ps at the tree stage
   * - p16-fbc_enc-route
     - 2026-12-26
     - ``fbc_enc``
     - synthesis to GDS with spares, sign-off
     - +30.5
     - 0
     - +3.0
     - 0
     - 1 (M4 short left by the eco's route)
     - 53.76% utilization, 480 spares
     - first run with spares and with the SDC read after the parasitics;
       SIGNOFF FAIL on a lone spare flop 45.1 ps early (limit 44.45) and the
       short
   * - p16b-fbc_enc-route
     - 2026-12-26
     - ``fbc_enc``
     - p16's eco database, the short's net routed again with every other
       wire held, fill, GDS, sign-off
     - +30.5
     - 0
     - +3.0
     - 0
     - 0 in the route
     - as p16
     - SIGNOFF FAIL only on the spare flop's clock (clocks) and on the
       record of release 1.0's figures; routing passes
   * - p17-thyme_fbc-route
     - 2026-12-26
     - ``thyme_fbc``
     - synthesis to GDS with spares on p16's partition views
     - +5.3
     - 0
     - -7.7 (sign-off, FF)
     - 0
     - 0 in the eco's route; sign-off DRC not finished
     - 789 spares, die unchanged
     - SIGNOFF FAIL: hold on nine eviction inputs at FF, clock-pin slew of
       ``pclk`` spare flops in the channel arm, LVS against another
       partition layout
   * - p18-fbc_enc-route
     - 2026-12-26
     - ``fbc_enc``
     - eco route (stopped in the marker repair, eco database lost)
     - +20.4 (eco estimate)
     - 0
     - +4.1 (eco estimate)
     - 0
     - 1 (M4 short at the header register file)
     - as p16
     - partition tree with early leaves delayed (8 leaves, 9 buffers) and
       the eco's marker repair in the make rule
   * - p17v-thyme_fbc-vt
     - 2026-12-26
     - ``thyme_fbc``
     - threshold swaps and final stage again on p17's eco database, tree
       stage again on p17's placement, by hand
     - +5.3
     - 0
     - +3.0 (final stage, FF)
     - not run
     - not run
     - 3,101 hold buffers, unchanged
     - hold swaps only toward slower flavours (the old loop swapped R to L);
       ``pclk`` spare flops join the APB tree after it is built, longest APB
       leaf 51.0 um against 101.6 um
   * - e3-thyme_fbc-spare
     - 2026-12-27
     - ``thyme_fbc``
     - spare-cell fix rehearsal on the final database of p17v-thyme_fbc-vt:
       edits, route of the fix's nets with held wires, GDS, sign-off's
       frozen, equiv, gatesim, routing and drc
     - +5.3
     - 0
     - +3.0
     - not run
     - 0 router markers
     - unchanged
     - two spare inverters of cluster 5 put into ``_37125_``; 4 nets
       rerouted, 0 cells added, moved or removed; stage 283 s; the five
       checks pass
   * - p18c-fbc_enc-route
     - 2026-12-27
     - ``fbc_enc``
     - p18 finished by hand (eco route, marker repair, final), then the
       clock swap stage on a copy, final and sign-off
     - +28.3
     - 0
     - +3.0
     - 0
     - 0 after the marker repair
     - 53.74% utilization
     - p18 failed port skew (45.0 ps late on three key registers); nine key
       leaves swapped to SL; SIGNOFF PASS with ``--record`` (27 passed)
   * - p18m-fbc_enc-eco
     - 2026-12-27
     - ``fbc_enc``
     - eco with marker repair and clock swap stage inside make, on a copy of
       p18's build folder
     - not run
     - not run
     - not run
     - not run
     - 1 short, 0 after the marker repair
     - unchanged
     - ``5_3_eco.odb`` and ``5_4_clock.odb`` byte-identical to those made by
       hand in p18 and p18c
   * - p19-thyme_fbc-route
     - 2026-12-27
     - ``thyme_fbc``
     - views to GDS with spares on p18's partition views, p18c's layout
       merged, sign-off, flat timing, taps, scan shift and targets
     - +6.6
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     - 789 spares, die unchanged, hold buffers 2.82%
     - SIGNOFF PASS (28 passed); flat setup +2.9 ps, hold +6.9 / +3.0 ps;
       every target met; the swap stage's first pass had left -18.6 ps on
       one path, closed by reading paths again each round
   * - e4-fbc_enc-spare
     - 2026-12-27
     - ``fbc_enc``
     - spare-cell fix rehearsal on the final database of p18c-fbc_enc-route
       (signed off): edits, route of the fix's nets with held wires, GDS,
       sign-off's frozen, equiv, gatesim, routing and drc
     - +28.3
     - 0
     - +3.0
     - not run
     - 0 router markers
     - unchanged
     - two spare inverters of cluster 0 put into ``_18560_``; 4 nets
       rerouted, 0 cells added, moved or removed; stage 143 s; the five
       checks pass
   * - e5-thyme_fbc-spare
     - 2026-12-27
     - ``thyme_fbc``
     - spare-cell fix rehearsal on the final database of p19-thyme_fbc-route
       (signed off): edits, route of the fix's nets with held wires, GDS,
       sign-off's frozen, equiv, gatesim, routing and drc
     - +6.6
     - 0
     - +4.8
     - not run
     - 0 router markers
     - unchanged
     - two spare inverters of cluster 5 put into ``_37129_``; 4 nets
       rerouted, 0 cells added, moved or removed; stage 225 s; the five
       checks pass
   * - release-1.1
     - 2026-12-27
     - both
     - clean-checkout ``make signoff`` of ``75bb241``, both levels to GDS,
       sign-off, the project's checks and ``make handoff``
     - +5.3
     - 0
     - +4.0
     - 0
     - 0
     - die 243.5 x 299.7 um, partition 96.768 x 144.720 um at 53.74%
     - partition byte-identical to p18c-fbc_enc-route; SIGNOFF PASS at both
       levels and with ``--release``; flat setup +1.3 ps, hold +6.9 / +1.4 ps;
       every target met; hand-off pins, budgets, pin order and abstracts equal
       to release 1.0's
   * - e1-fbc_enc-spare
     - 2026-12-26
     - ``fbc_enc``
     - spare-cell fix rehearsal on release 1.0 with a trial cluster: edits,
       detailed route of one pass, GDS, sign-off's frozen, equiv and gatesim
     - +15.8
     - 0
     - +3.1
     - not run
     - 143 router markers, 12 on the fix's net
     - unchanged
     - two spare inverters put into ``net1822``; the router walks the whole
       die in every pass (about 20 minutes) and left shorts on the new net,
       so the stage failed
   * - e2-fbc_enc-spare
     - 2026-12-26
     - ``fbc_enc``
     - spare-cell fix rehearsal on the final database of p16-fbc_enc-route
       with the route with held wires: edits, route of the fix's nets, GDS,
       sign-off's frozen, equiv, gatesim, routing and drc
     - +30.5
     - 0
     - +3.0
     - not run
     - 0 router markers, 1 short from the start database in ``routing``
     - unchanged
     - two spare inverters of cluster 33 put into ``net2469``; 4 nets
       rerouted and 0 cells moved; stage 142 s; frozen, equiv, gatesim and
       drc pass
   * - e6-thyme_fbc-fix
     - 2026-12-27
     - ``thyme_fbc``
     - release 1.2's register fix on release 1.1's final database: edits,
       route of the fix's nets with held wires, GDS, sign-off
     - +5.3
     - 0
     - +4.0
     - not run
     - 0 router markers
     - unchanged
     - 16 spares of clusters 47 to 49; 39 nets rerouted, 0 cells added,
       moved or removed; stage 345 s; equiv against the patched RTL's netlist
       passes and against release 1.1's fails on the three changed registers;
       the full sign-off then passed 30 checks and failed only ``record``
   * - release-1.2
     - 2026-12-27
     - both
     - clean-checkout build of ``70206fa``: both levels to GDS, release 1.2's
       register fix on the top, sign-off at both levels and on the fix, the
       project's checks on the fixed top and ``make handoff``
     - +5.3
     - 0
     - +4.0
     - 0
     - 0
     - die 243.5 x 299.7 um, partition 96.768 x 144.720 um at 53.74%
     - both levels byte-identical to release 1.1; the fix uses 16 spares and
       reroutes 39 nets with 0 cells added, moved or removed; SIGNOFF PASS at
       both levels and on the fix, and with ``--release`` on the fix (31 passed); flat setup +1.3 ps, hold
       +6.9 / +1.4 ps; every target met; hand-off views of the partition,
       pins, budgets, pin order and abstracts equal to release 1.1's
   * - release-1.3
     - 2026-12-28
     - both
     - clean-checkout build of ``b972e24`` on a new machine: both levels to
       GDS, release 1.2's fix on the top, release 1.3's sources and netlist,
       sign-off at both levels and on the fix, the project's checks on the
       fixed top and ``make handoff``
     - +5.3
     - 0
     - +4.0
     - 0
     - 0
     - die 243.5 x 299.7 um, partition 96.768 x 144.720 um at 53.74%
     - every recorded figure equal to release 1.2's but the fix's netlist
       size; equiv of the fixed netlist with release 1.3's two-lane netlist
       passes; SIGNOFF PASS at both levels and on the fix (28, 29 and 30
       passed); hold cells counted with the eco stages'; clock skew over every
       ``clk`` sink 146.7 ps at SS, open; flat setup +1.3 ps, hold +6.9 / +1.4 ps; scan shift, taps,
       targets and hand-off pass; ``--release`` not run
