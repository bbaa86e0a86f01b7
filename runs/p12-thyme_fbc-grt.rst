p12-thyme_fbc-grt
=================

Top on the two-lane partition of p10-fbc_enc-route, flow of p11 with two
changes: the south streams' skid stages moved halfway down the spine after
global placement, and setup repaired with a 20 ps margin at global route.
Stopped in the first global route. Placement trials of the fixes that followed
(p13) are recorded here too.

Skid stages in the middle of the spine
--------------------------------------

In p10 and p11 the south stream repeaters sat beside their stations at the
north edge (mean height 266 um) and their outputs ran about 150 um to the
partition pins (mean 117 um). The placement stage moved each stage as a
whole, 315 cells, by 65.4 um and 65.9 um::

    south stream repeater of u_enc2: 315 cells moved by -65.4 um, station at 283.6 um, stream pins at 116.6 um
    south stream repeater of u_enc3: 315 cells moved by -65.9 um, station at 284.1 um, stream pins at 116.6 um

At the tree stage setup was -32.2 ps at SS (the header address path from
``u_enc3/hdr_surf[0]``, whose pin drives 41 um of wire to its first buffer, 10.1
fF and 450.7 ps after ``clk``), and hold -19.3 ps at FF on the station
inputs. Global routing then spent 10 minutes on pin access and was still
removing overflow after 21 extra iterations, 25 minutes in, where p11 needed
5. The run was stopped there. The stage's 630 registers and their multiplexers
joined the north partitions' header and write repeaters at mid-spine.

Placement trials (p13)
----------------------

Each trial ran the placement stage alone on the floorplan of p12.

.. list-table::
   :header-rows: 1

   * - placement stage
     - worst setup
     - TNS
     - spine cell area
   * - p11
     - +4.1 ps
     - 0
     - 8,406.6 um²
   * - p12, stages moved
     - -0.6 ps
     - -0.9 ps
     - 8,402.3 um²
   * - buffer at every partition output (1,392)
     - -10.1 ps
     - -73.3 ps
     - 8,544.2 um²
   * - buffer at partition outputs whose nearest load is over 8 um away (621)
     - -3.4 ps
     - -13.6 ps
     - 8,465.4 um²
   * - as above, with ``repair_design -max_wire_length 60``
     - -28.3 ps
     - -373.1 ps
     - 8,838.6 um²

A buffer beside every output pin costs its own delay where the first load is
near, so only pins with a far first load keep one. Repeating every wire over
60 um added 3,237 cells and put buffers on critical paths that the following
setup repair did not take out, so the limit was dropped. The committed flow
(p14-thyme_fbc-route) keeps the output buffers over 8 um, gives each south
stream net longer than 100 um a buffer halfway in place of moving the stages,
and keeps the 20 ps margin at global route.
