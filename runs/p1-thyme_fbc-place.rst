p1-thyme_fbc-place
==================

The first placement of the top, through global placement with repair and
detailed placement, on 2026-12-24 (``make thyme_fbc-place``). The partitions
stand as timing views written from the partition placement of 01:21, and the
RTL is that of about 00:52. Both are older than the run p1-fbc_enc-place (RTL of
02:24), so the partitions here are 97.6 x 144.7 um rather than 98.928 x 146.880
um.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - placed
   * - die, bounding box (um)
     - 210 x 250
     - 245.3 x 299.7
   * - spine width (um)
     - 50
     - 50
   * - channel (um)
     - 10
     - 10.2
   * - notch (um)
     - 30 x 40
     - 30 x 40
   * - spine cells
     - about 15,000 (estimate)
     - 65,997 synthesized, 64,698 placed
   * - spine cell area (um²)
     -
     - 10,267 in 13,980 of rows
   * - WNS, TNS at SS (ps)
     -
     - -2.1, -2.1

The notch, where the memory interface's write queue sits, is cut out of the die
and the core as a polygon. On the notch, AW leaves by the west face and B enters by the east
face on M4 and M6, and W, ``clk`` and ``rst_n`` take the top face on M5 and M7.
The spine is placed at a density of 0.80, and its scan enable is held out of the
placer's timing-driven buffering. The test enables ``scan_en`` and
``test_mode`` are multicycled over four core cycles in ``func``, with the reason
written in the constraints: in test they change only between shift and capture,
a whole shift period ahead of the next edge.

The spine's synthesis has 65,997 cells including 7,280 buffers, and 15,415
flops. The combiner's slot buffers and header registers alone are 7,292 flops,
the stations 1,252, the busy queue 768, the north repeaters 768, and the two
copies of the surface records 752 each. The top's size check allows 1.5 times
the planned 30,000 cells, and the spine does not meet it (the specification,
section Floorplan).

One endpoint misses setup by 2.1 ps, a path from ``u_combiner.head`` to the
write data, through the fanout of the read select. Hold, the fast corner, clock
tree synthesis and routing were not run, so hold, routing overflow and DRC are
not known. The run is to be repeated with views of the current partition and the
current RTL.
