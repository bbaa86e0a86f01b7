p10-thyme_fbc-route
===================

The top was built again from the floorplan to GDS on 2026-12-25 with one clock
plan across both levels (specification, section Clock tree), on the partition
of p9-fbc_enc-route: placed, clocked and routed on views written from that
partition's routed database before its eco, as in p9, and signed off with the
views of its final database. The partition at two lanes (p10-fbc_enc-route)
was built at the same time and is not yet in this top. Four threads ran up to
the tree stage and eight from global route on, in ``build/thyme_p10``.

Clock plan
----------

Flat timing of p9-thyme_fbc-route put register arrivals on ``clk`` from
186.4 ps (lockup latches on the taps) to 680.6 ps (spine registers behind a
clock gate and a port delay buffer) at SS. Read at the tree stage of p9, the
spine's registers arrived 477.5 to 686.0 ps at SS, mean 575.6 ps, against a partition
register mean of 478 ps from the same port. The spine tree's insertion from its
tap was 372.5 ps against 287.1 ps inside a partition, because one tap at the
north end of the spine fed sinks down to the notch, 230 um away, and 746 delay
buffers stood in front of early port registers.

The new tree was worked out in trials of the tree stage alone on the placement
of p9 (``build/cts_t1`` to ``cts_t7``), each read by a script that lists every
spine register's nominal arrival at SS by clock gate, side and kind, after
the stage's repair. A fourth trial (t4, moves tried one gate at a time) was
stopped as too slow.

.. list-table::
   :header-rows: 1
   :widths: 8 52 22 18

   * - trial
     - change
     - spine arrivals at SS
     - hold buffers
   * - p9
     - one spine tap at the north end, port delay buffers
     - 477.5 to 686.0 ps, mean 575.6 ps, latches at 188.7 ps
     - 5,469
   * - t1
     - a tap at each end of the spine's leg, every spine sink on the spine's
       tree, no port delay buffers
     - 420.6 to 590.1 ps, mean 511.2 ps
     - 3,611
   * - t2
     - late gates moved up a tree level, latches beside the scan input they
       drive
     - 403.8 to 614.1 ps, mean 502.2 ps
     - 4,204
   * - t3
     - the builder's ``-balance_levels``, no moves
     - 403.8 to 590.6 ps, mean 506.2 ps (the builder's tree as in t1)
     - 3,229
   * - t5
     - spine gates as 4x cells, moves taken back unless they gain 5 ps
     - 420.4 to 537.0 ps, mean 482.9 ps
     - 2,615
   * - t6
     - the builder's delay buffer nearest a late gate taken out, in place of
       moves
     - 436.8 to 538.8 ps, mean 485.0 ps
     - 2,823
   * - t7
     - each tap delayed for its own side first, then late leaves (gated or
       not) lose the builder's nearest delay buffer, then early gates get
       delay buffers
     - 429.3 to 508.9 ps, mean 479.3 ps
     - 2,313

Three causes came out of the trials. The wrapper's ICGx1 took up to 114 ps to
drive its branch (``u_combiner.g_encoder[3].u_header_gate`` at SS), against
32 ps for a gate beside its first buffer. The builder balanced each gate's
branch with ``delaybuf`` cells ahead of the gate against the branch before the
long leaves were split, three of them (95 ps) on the path to each allocator
surface gate, which came out 45 to 50 ps late. And the north half of the spine
ran 20 to 40 ps later than the south, so one delay for both taps could not
centre both. Moving a late gate up onto a long upstream net made it later, up
to 134 ps in t2, and was dropped. t7 is the committed tree stage, and p10 built
the same tree from the same placement (identical report).

The lockup latches are spine sinks now. A partition's latch beside the
launching partition's clock pin, 160 um from the next scan input, missed the
half period at SS by 42.6 ps in t1 once it was clocked with the registers::

    slow setup worst slack -42.6 ps, scan_lockup_u_enc0_3/Q to u_enc2/scan_in[3]

It now stands beside the scan input it drives, and that path has +182.3 ps at
FF and is not among the worst at SS. Every cell that hold repair adds is moved
onto the register or partition pin that it feeds (1,240 at the tree stage, 162
at global route), and global route's incremental mode starts before each round
of edits.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - tree
     - 95 spine gates made 4x cells, 124 long leaves split, 0 and 3 delay
       buffers at the north and south taps, 6 of the builder's delay buffers
       taken out and 33 put in at early gates; spine arrivals 429.3 to
       508.9 ps at SS against a target of 478.4 ps; 2,313 hold buffers (2.45%
       of the spine's cell area), 1,240 of them moved onto their registers;
       setup +5.1 ps at SS, hold -3.8 ps at FF on placement estimates
   * - global route
     - 7.7 minutes (24 in p9), no overflow; setup -12.7 ps at SS
       (``ev0_data[21]`` into the west station's skid register), hold -1.9 ps
       at FF; 2,633 hold buffers (2.8%), 162 moved onto their registers
   * - detailed route
     - 33.6 minutes, 27,430 to 0 markers in 23 passes
   * - eco, before repair
     - setup -58.0 ps at SS (total -2,752.6 ps), led by the allocator's
       open-write counts (``u_allocator.half_count``); hold +0.4 ps at FF;
       63 slew misses
   * - eco
     - 5 delay cells on missed setup paths made plain buffers, the north spine
       tap on ``BUFx8`` (tap spread 16.0 ps at SS, 19.0 ps before), 9 hold
       buffers, 1 delay cell after a partition output; 38 cells added and 239
       nets changed (1,713 and 3,610 in p9)
   * - eco route
     - every signal net from its guides (see below), 33,348 to 0 markers in
       23 passes and 26 minutes, one session
   * - final
     - setup -19.3 ps at SS, hold +3.2 ps at FF, 26 pins over the slew limit

Eco route
---------

In p9 the eco's route started at 24,512 markers after 3,610 changed nets. This
eco changed 239 nets, and its first session still stopped after 10 minutes on
a scan enable pin that the eco had not touched::

    [ERROR DRT-1231] Pin u_combiner.g_encoder\[3\].g_buffer\[2\].g_beat\[0\].stored\[95\]$_DFF_P_/SE does not have access point

The router's first pass takes every net from its guides again, whatever the
eco changed, and on the wires that it keeps pins lose their access point. The
eco route now takes the wires of every signal net off before it routes (48,385
nets), and the session ran through in 26 minutes with no stop. Its first pass
left 33,348 markers and the original route's 27,430, so the cost is the one
full route the router was making anyway.

Sign-off
--------

``signoff run signoff/thyme_fbc.toml -D views=build/thyme_fbc/views_final
--record`` on the final layout, with the views of the partition of
p9-fbc_enc-route, ended in SIGNOFF FAIL after 21 minutes, with 25 checks
passed::

    fail setup/func/SS: -0.020607 ns (at least 0), u_enc2/sts_retire_surf[0] to u_allocator.half_count[119]$_SDFF_PN0_/D; 72 of 46035 endpoints miss, by 0.5155 ns in all
    pass hold/func/SS: 0.014995 ns (at least 0)
    fail port_skew/func/SS/clk: 0.049984 ns (at most 0.04445), u_router.response_id[6]$_DFF_P_/CLK at 0.4049, mean 0.4549; 5 of 1685 port registers over
    pass slew/func/TT: 44.616 ps (at most 60), u_combiner.g_encoder[0].g_buffer[2].g_beat[0].stored[26]$_DFF_P_/CLK; 0 of 14956 pins over
    fail slew/func/SS: 26 pins over; worst _40532_/Y 0.3889 ns (at most 0.32), _43756_/Y 0.3358 ns (at most 0.32)
    pass drop/VSS: 0.517 % (at most 1.5), 3.62 mV at delaybuf_1_clk9383 (110.376, 281.34)
    pass drop/VDD: 0.48729 % (at most 1.5), 3.41 mV at clkbuf_1_0__f_clock_spine_north (111.024, 148.23)
    fail fbc_enc: build/signoff/fbc_enc/report.json says PASS, but changed since: rtl/fbc_pkg.sv, rtl/fbc_enc.sv, rtl/fbc_encode_path.sv, rtl/fbc_funnel_packer.sv, rtl/fbc_payload_buffer.sv and 3 more

Hold is met at every corner. Setup misses by 20.6 ps at SS on 72 endpoints, the
allocator's open-write counts per ring half (``u_allocator.half_count``) from
the partitions' retire status, a 21-level path that the eco had estimated at
+0.5 ps before its route. The 26 slew pins are ``INVx2`` cells that drive the
south repeaters' outputs into the south partitions' input pins over long wires
(``_40532_`` drives ``u_enc2/in_line[11]``), repaired by the eco before its
route and over the limit again on the new wires. Five registers of the response
router arrive 50.0 ps ahead of the mean at SS, against the 44.45 ps port
window, since the port delay buffers are gone and the south free registers
arrive earliest. The levels check fails because this top is built on the
four-lane partition, whose sign-off predates the lane count of 2. The
``clocks`` and ``levels`` misses are added to the pending list; ``slack`` and
``electrical`` keep their rows with the new figures. The run was not repeated
with the new rows.

Flat timing, taps and targets
-----------------------------

``scripts/flat_timing.sh`` on the sign-off netlists and parasitics of this
top and of the partition of p9-fbc_enc-route:

.. list-table::
   :header-rows: 1

   * - figure
     - p9, SS
     - p10, SS
     - p10, FF
   * - setup WNS
     - -176.4 ps
     - -25.8 ps
     - +184.8 ps
   * - hold WNS
     - -17.9 ps
     - +6.7 ps
     - +3.4 ps
   * - clock insertion, largest
     - 680.6 ps
     - 527.1 ps
     - 335.1 ps
   * - register and latch window
     - 186.4 to 680.6 ps (494.1 ps)
     - 404.9 to 527.1 ps (122.2 ps)
     - 257.7 to 335.1 ps (77.4 ps)
   * - spine registers and latches
     - 186.4 to 680.6 ps
     - 404.9 to 527.1 ps, mean 454.9 ps
     - 257.7 to 335.1 ps, mean 284.0 ps
   * - partition register files
     - 
     - 349.2 to 387.9 ps
     - 224.4 to 254.6 ps
   * - hold into and out of the partitions
     - +164.9 and -17.9 ps
     - +90.6 and +35.4 ps
     - +27.3 and +6.2 ps

Insertion now meets the 595 ps limit at every corner, and the window meets
100 ps at FF. At SS it is 122.2 ps, from the response router's registers at
404.9 ps to a spine register at 527.1 ps. The spine's arrivals spread over
80 ps at the tree stage on estimated wires and over 122 ps once routed. The
tap report gives 16.0, 14.0 and 14.4 ps of spread at SS, TT and FF.

Still open, and the causes for the next run: the spine's routed spread (leaves
balanced on estimated wires only, and free leaves never delayed), the
allocator's open-write count path, and slew on the south repeaters' long
outputs after the eco's route. The top on the two-lane partition is not yet
built.
