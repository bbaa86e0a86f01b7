p5-thyme_fbc-route
==================

Three changes to the top were built and measured on 2026-12-24 and 25, each in
a build folder of its own and each on the partition layout and views of
p3-fbc_enc-route: the power grid (``h_pdn``), an eco stage (``h_eco``), and the
clock and scan fixes on top of the eco (``h_eco_clk``). Each started from the
top of p4-thyme_fbc-route with its name fix.

Power grid
----------

The deck of p4-thyme_fbc-route found its markers in the stacked vias from the
spine's and partitions' M5 straps to the 1.6 um M8 straps::

    36045 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    530 of 'Max. vertical width of M6 : 640nm'

Each stack is now one column of at most eight cuts at a 78 nm pitch under a
0.6 um M8 strap, so V6 cuts stand 46 nm apart and each M6 pad is 0.054 by
0.600 um (0.12 by 1.572 um before). M8 has a VSS and a VDD strap on a pitch of
about 3.57 um fitted between the partition rows, and M9 a 1.6 um strap of each
net every 5.4 um. The grid's M5 to M9 shapes of six sample regions were
streamed and run through the sign-off deck: 4,814 V6 spacing, 73 M6 width and 8
M6 width-multiple markers before, none after. The full top was routed again on
the new grid, clean after 17 passes in 30 minutes. The deck has not yet run on
a full GDS of the new grid.

The ir check, with the same bumps (38 of each net on a 30 um checkerboard):

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - p4-thyme_fbc-route
     - 8.30% (58.1 mV at ``u_enc3``)
     - 6.39% (44.7 mV at ``u_enc1``)
   * - new grid, routed again
     - 3.69% (25.8 mV at ``u_enc0``)
     - 4.03% (28.2 mV at ``u_enc1``)
   * - new grid, partition straps as 1.08 um pin pieces (trial database)
     - 0.63% (4.4 mV, spine cell)
     - 0.47%

The worst points of the first two rows lie at the middle of a partition's
straps. The check joins each pin shape of a hardened block at its middle, so a
partition fed all of its current into each 145 um strap at one point, and about
42 of the 58 mV were along the 0.12 um M5 strap inside the partition. The
partition's abstract now gives each strap as overlapping 1.08 um pieces, one
rail pair long, which is where the partition's own stacks feed it. The pieces
overlap by 0.7 um, because the grid builder dropped every stack that straddled
two pieces (26% of them) when they only abutted. With the overlap, the
floorplan keeps 3,725 VDD and 3,731 VSS stacks to M8, as with whole straps. The
last row was measured on a trial database with abutting pieces, and no full
top has yet been routed with the new abstract.

Eco stage
---------

The top had no repair after routing. The 400 setup misses at SS of
p4-thyme_fbc-route were read on extracted parasitics. The worst,
``u_combiner.head[3]`` to ``u_combiner.u_wdata.q[87]``, has five gates:

- 143 of the 186 missed W data paths carried 80 to 270 ps of hold cells on the
  register's D pins (164 ps on the worst). Hold repair before routing had put
  them there for the slot buffers' short path, which shares the pin.
- The head pointer's 1x scan flop drives the 256-bit select through three
  buffers, about 225 ps and 75 ps of wire.
- The launch flop is on the ungated branch at 635 ps, the capture register on a
  gated one at 588 ps.

The new eco stage extracts the routed top in a session of its own, turns hold
cells on missed setup paths into plain buffers, repairs slew, setup (scan flops
may be resized) and hold with both corners loaded, puts a delay cell in front
of each hold endpoint that repair leaves, and routes again incrementally. It
changed 166 hold cells, resized 85 cells, added 139 hold buffers and 15 delay
cells, and rerouted 699 nets in 24 minutes, with no marker left.

.. list-table:: Sign-off timing before and after the eco
   :header-rows: 1

   * - check
     - p4-thyme_fbc-route
     - with the eco
   * - setup at SS
     - -131.4 ps, 400 endpoints
     - -70.3 ps, 94 endpoints, TNS -0.63 ns
   * - hold at SS and FF
     - -2.9 and -7.0 ps
     - +9.1 and +3.2 ps
   * - slew at SS, pins over 320 ps
     - 64
     - 26 (worst 365 ps)

No combiner path misses after the eco. The misses left are the spine's lockup
latches into the east partitions' scan inputs (-70 and -49 ps), the header
repeater into the header address register (-27 ps), the eviction ports into
station registers (up to -19 ps) and the busy counts into ``awaddr`` (-18 ps).
The eco's ``repair_design`` found no parasitics for its estimate (EST-0027) and
fell back to wire-load models, so it left the 26 slew pins, mostly the 2x
inverters of the stream repeater into ``u_enc2``.

Lockup latches and port registers
---------------------------------

The clock slew misses of p4-thyme_fbc-route were the lockup latches
(``scan_lockup_u_enc1_3/CLK`` 242.6 ps at TT), each placed beside the scan
input that it feeds and clocked over up to 190 um of unbuffered tap wire. A
partition's latch now stands beside the launching partition's ``clk`` pin,
and the spine's latches hang on the spine's dummy leaf, which switches ahead
of the spine's delay buffers. Clocked with the spine registers, they had left
the half period to the first partition's scan input 70 ps short.

The port registers of p4-thyme_fbc-route lay up to 69.9 ps from the mean
arrival (``g_encoder[0].u_station.u_out_data`` clocked early). The tree stage
now gives a tree cell whose port registers arrive more than a quarter of the
44.45 ps window ahead of the spine's mean delay buffers in front of it (118
buffers), and the spine's tree is estimated on M3 and M4, where 91% of its leaf
wire was routed, instead of M6 and M7.

The top was built again from scan with these changes and the eco (build folder
``h_eco_clk``). Detailed routing ended clean. Sign-off on that routed database,
before the eco:

.. list-table::
   :header-rows: 1

   * - check
     - p4-thyme_fbc-route
     - this build, before the eco
   * - port skew at SS, TT, FF
     - 69.9, 59.4, 54.5 ps (limit 44.45)
     - passes at every corner
   * - clock slew at TT
     - 242.6 ps on 36 pins
     - 84.5 ps on 27 pins (``u_combiner.g_encoder[2].stored_header[99]/CLK``)
   * - setup at SS
     - -131.4 ps, 400 endpoints
     - -49.2 ps, 46 endpoints
   * - hold at FF
     - -7.0 ps, 19 endpoints
     - -23.2 ps, 42 endpoints (``ev2_data`` into the station's skid register)
   * - slew at SS, pins over 320 ps
     - 64
     - 103

The station port registers are now clocked later, so hold at the ports got
harder, and the hold buffers after the tree rose from 2,750 to 3,949 (4.1% of
the spine's cell area). The eco on this database did not finish: its detailed
route stayed at 1,477 markers for several passes and was stopped, so the
figures after the eco in the section above come from the build without these
clock changes.
