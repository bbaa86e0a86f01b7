p11-thyme_fbc-grt
=================

The top was built on the two-lane partition of p10-fbc_enc-route, from
synthesis to global route, on 2026-12-25, with three changes that answer the
misses of p10-thyme_fbc-route. It was stopped after global route to land the
session; detailed route, eco and sign-off are the next run. Four threads ran up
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
the routed figure is what the next run must show. Nothing after global route
was run.
