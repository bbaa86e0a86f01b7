p11-thyme_fbc-grt
=================

The top was built on the two-lane partition of p10-fbc_enc-route, from
synthesis to global route, on 2026-12-25, with three changes that answer the
misses of p10-thyme_fbc-route. It was judged at global route, and its detailed
route and the eco's repair ran before the session ended; the eco's route, the
final stage and sign-off are the next run. Four threads ran up
to the tree stage and eight for global route, in ``build/thyme_p11``.

Changes
-------

Early leaves
  Five response router registers arrived 50.0 ps ahead of the mean at SS in
  sign-off of p10, against the 44.45 ps port window, and the spine's free
  south leaves were the earliest sinks in flat timing. Every leaf of the
  spine's tree, gated or not, whose registers arrive more than 15 ps ahead of
  the target now gets delay buffers at its own buffer, as early gates do.

Slew margins
  The 26 slew pins of p10 were the south repeaters' outputs into the south
  partitions, repaired by the eco and over the limit again on the wires of the
  eco's route. Global route now repairs slew to a 15% margin, and the eco's
  last repair to 20%.

Partition views
  The views were written from the final database of p10-fbc_enc-route. The
  partition's registers arrive 251.4 to 310.1 ps after its ``clk`` pin at SS,
  mean 275.7 ps (287.1 ps at four lanes).

Results
-------

The floorplan stage built the die from the two-lane partition by the rule of
the specification: 243.54 x 299.70 um (72,989 um² bounding box), partitions of
96.768 x 144.720 um, a 10.224 um channel and a 50.004 um spine. The spine's
cells take 59.4% of its rows at placement.

::

    partition register mean 275.7 ps, spine insertion 259.0 ps as built, 275.2 ps with 0 and 2 delay buffers at the north and south taps
    95 gated branches, 10 builder delay buffers taken out, 72 put in, now from 13.1 ps early to 39.5 ps late
    1340 leaves, 31 delay buffers at early leaves
    spine registers and latches 13185, arrival 447.2 to 515.9 ps, mean 463.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - p10-thyme_fbc-route
     - this run
   * - spine arrivals at SS, tree stage
     - 429.3 to 508.9 ps (79.6 ps)
     - 447.2 to 515.9 ps (68.7 ps)
   * - hold buffers at the tree stage
     - 2,313 (2.45%)
     - 2,232 (2.36%)
   * - global route overflow
     - 0
     - 0
   * - setup at SS, global route
     - -12.7 ps
     - +1.4 ps
   * - hold at FF, global route
     - -1.9 ps
     - +7.2 ps
   * - hold buffers at global route
     - 2,633 (2.8%)
     - 2,715 (2.9%)

Global route took 8.8 minutes with no overflow, and every endpoint meets setup
and hold on its parasitics. The spine's window at the tree stage is 68.7 ps;
in p10 the routed window came out about 40 ps wider than the tree stage's, so
the routed figure is what the next run must show.

Detailed route and the eco's repair
-----------------------------------

The detailed route was started after the stage above and took 32.8 minutes,
28,160 markers down to 0 in eight passes. On the extracted parasitics, before
its repair, the eco read::

    slow  setup worst slack -22.9 ps
    fast  hold  worst slack -0.2 ps
    -22.9     24  htree_root/A -> u_combiner.g_encoder[2].stored_header_addr[35]$_DFF_P_/D
    -21.9     29  htree_root/A -> u_combiner.awaddr[16]$_DFFE_PP_/D
    _40638_/Y                             320.00  387.12  -67.12 (VIOLATED)

Setup misses by 22.9 ps at SS (total -546.2 ps) on the combiner's header
address registers and AW address, and the allocator's open-write counts of p10
no longer lead. Slew is over the limit on the same kind of ``INVx2`` drivers
of the south repeaters' outputs as in p10, so the 15% margin at global route
did not reach them, and why ``repair_design`` leaves these nets is not yet
found. The eco's repair then brought the north spine tap to ``BUFx8`` (tap
spread 5.8 ps at SS, 9.3 ps before), added 101 cells and changed 447 nets, 36
of the cells being delay cells after partition outputs. Its route, stopped
with one session, was run again from the repair on the next: 33,529 markers at
the first pass, 0 after eight passes, 33.0 minutes on eight threads.

Final stage
-----------

The final database and GDS were built (``make thyme_fbc-gds``), and sign-off
was not run on them, since the flow's own final report already shows the
misses below. On the extracted parasitics of the final database::

    slow  setup worst slack -53.8 ps
    slow  hold  worst slack 5.6 ps
    fast  hold  worst slack 4.7 ps
    tns max -295.3
    _43716_/Y                             320.00  357.74  -37.74 (VIOLATED)
    -53.8     29  htree_root/A -> u_combiner.awaddr[16]$_DFFE_PP_/D

Hold is met at both corners. Four south repeater drivers are still over the
slew limit, all of them nets that the eco did not touch and that its route
took a new way: the route from guides gives every net new wires, and these
came out longer than before. Setup got worse through the eco route, to
-53.8 ps on the AW address. Its path runs from the busy counts through a cone
placed at y 150 to 200 um, far from the register at the notch. Its last two
stages drive 50 um and 105 um of wire from an ``OR3x1`` and an ``OA211x2``
(86.4 ps and 131.1 ps). Run p14-thyme_fbc-route adds buffers at the long partition
outputs and on the south stream nets, and a 20 ps setup margin at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - before the eco (extracted)
     - final
   * - setup at SS
     - -22.9 ps
     - -53.8 ps
   * - hold at FF
     - -0.2 ps
     - +4.7 ps
   * - slew pins over the limit
     - 32
     - 4
   * - cells
     - not reported
     - 91,301 (8.1% SLVT)
   * - hold buffers
     - not reported
     - 2,730, 2.9% of cell area
