Thyme-FBC integration notes
===========================

Thyme-FBC (``thyme_fbc``) is a hard block of the GPU's memory interface. It
takes the four eviction streams of the L2 slices on its north edge, compresses
them in four encoder partitions (``fbc_enc``, instances ``u_enc0`` to
``u_enc3``), and writes payload and headers through one AXI4 write master on
the faces of a notch in its south edge, where the memory interface's write
queue sits. Software programs it over APB on its east edge. It is built in
ASAP7 for 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C) and timed
at TT and FF as well.

Both levels are signed off. Release 1.3 is commit ``b972e24``, built from a
clean checkout by ``make signoff`` (run release-1.3). Its layout is release
1.2's: release 1.1's partitions and top (``75bb241``) with a metal-only fix of
the APB register block at the top, made with 16 spare cells, and with the
same pins, budgets, pin order, abstracts and outline. Release 1.3 changes only
the write combiner's pick at four lanes, which the two-lane build does not
contain, and the project's own checks and documents. It gave SIGNOFF PASS at
``fbc_enc``, at ``thyme_fbc`` and on the fix, with flat timing across both
levels met on the fixed top. ``--release`` on the fix ran in release 1.2, on
the same layout against release 1.2's sources. One target of
the requirements is missed: the clock skew over every ``clk`` sink is 146.7 ps
at SS against 100 ps, because the register files are clocked early on purpose
(section Sign-off status). The hand-off views are written from the
partition's and the fixed top's final databases by ``make signoff``, or by
``make handoff`` with the fix's database as shown in section Hand-off views.

Instantiation and parameters
----------------------------

The chip instantiates ``thyme_fbc`` once, with no parameter override. Neither
``thyme_fbc`` nor ``fbc_enc`` has a module parameter. The settings of the design
are local parameters of the package ``fbc_pkg`` (``rtl/fbc_pkg.sv``), which the
testbench reads too, and a change to any of them is a new netlist and a new
hand-off set.

The lane count ``LANES`` sets the encoder's rate. An encoder takes ``LANES``
pixels a cycle, so a superblock of 256 pixels takes 256 / ``LANES`` cycles, and
a slice can send ``LANES`` / 4 beats a cycle on average before its ready output
throttles it. Two and four lanes are built, and the package sets 2, the count
whose partition comes nearest its estimated size (specification, section
Throughput). Only the encode path reads ``LANES``, so the ports of both levels
keep their widths, while the partition's netlist, views and outline change with
it. The hand-off views of a build name the lane count that they were built at.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - rule
     - at ``LANES`` = 2
   * - cycles per superblock of one encoder
     - 256 / ``LANES``
     - 128 (128.00 measured, testbench ``+test=workload``)
   * - beats a cycle that one stream can sustain
     - ``LANES`` / 4
     - 0.5
   * - sign-off goal ``superblock_rate_ratio``
     - cycles per superblock x ``LANES`` / 256, at most 1
     - 1 (bench at two lanes)

Other package settings that the chip sees are 8 surfaces, a 40-bit address,
256-bit AXI data, 9-bit AXI IDs and 64 tracker entries per encoder. The ports,
register map and protocols are specified in the interface specification.

Release 1.2 changes the register block. A write to a read-only register is
ignored and answers OKAY, where releases 1.0 and 1.1 answer ``pslverr``, and a
new read-only register ``REVISION`` at 0x00C reads 0x00000102 (major revision
1, minor revision 2). The earlier releases answer ``pslverr`` at 0x00C, so
software tells the releases apart by a read of that address. Software that
restores a saved image of the registers must skip the ``RING_SIZE`` word of a
surface that was never programmed, which reads 0 and whose write is still
refused (interface specification, section Register map). The ports, pins,
budgets and outline are those of release 1.1. Release 1.3 keeps this
hardware at two lanes, and ``REVISION`` still reads 0x00000102.

Ports and budgets
-----------------

The block has 1,088 signal ports and the supply pins ``VDD`` and ``VSS``.
Every top output comes from a register, and every top input is captured in a
register, except ``m_axi_awready`` and ``m_axi_wready``, which drive the load
enables of their channel's output registers.

Budgets are input and output delays counted from the mean clock arrival at the
block's registers, in the specification's sense: the chip's logic outside a
port may take the budget, and the block keeps the rest of the period less the
27 ps setup uncertainty. The minimum delay is 0 on every port. Inputs are timed
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load.

The order, side, layers and stretch of each group of top pins are set in
``flow/thyme_fbc/pin_order.tcl``, which the floorplan stage reads. The
partition's edge, layer, gap between groups and order are set in
``flow/fbc_enc/pin_order.tcl``.
The hand-off's pin table gives the final location of every pin, read from the
routed databases.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 24 15 14 13 11 11 12

   * - ports
     - side
     - layers
     - clock
     - input delay
     - output delay
     - inside (in, out), or bound
   * - ``ev<i>_valid``, ``ev<i>_data``, ``ev<i>_line``, ``ev<i>_surf``, ``ev<i>_ready``
     - north
     - M5, M7
     - ``clk``
     - 490 ps
     - 445 ps
     - 372 ps, 417 ps
   * - ``m_axi_w*``
     - notch top face
     - M5, M7
     - ``clk``
     - 355 ps
     - 355 ps
     - 507 ps, 507 ps
   * - ``m_axi_aw*``
     - notch west face
     - M4, M6
     - ``clk``
     - 355 ps
     - 355 ps
     - 507 ps, 507 ps
   * - ``m_axi_b*``
     - notch east face
     - M4, M6
     - ``clk``
     - 355 ps
     - 355 ps
     - 507 ps, 507 ps
   * - ``apb_*``
     - east, at the channel
     - M4, M6
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 5.97 ns, 5.97 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - M5, M7
     - ``clk``
     - 200 ps
     - 200 ps
     -
   * - ``scan_in[4]``, ``scan_out[4]``
     - north
     - M5, M7
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
     -
   * - ``scan_en``, ``test_mode``
     - north
     - M5, M7
     - ``clk``
     - 200 ps
     -
     - bound of 3,556 ps (four core cycles)
   * - ``rst_n``
     - notch top face
     - M5
     - asynchronous
     -
     -
     - bound of 889 ps, no hold check
   * - ``presetn``
     - east
     - M6
     - asynchronous
     -
     -
     - bound of 889 ps, no hold check

In scan shift (``shift``) both clocks run at 10 ns, ``scan_en`` and
``test_mode`` are held at 1, and every other port has 2.0 ns of input or output
delay on its clock. The reset bounds and the clock-crossing bounds of the
functional mode stay in force.

The budgets file gives each port bit with its clock, its delays in both modes,
its exceptions, the driver and load assumed, and the side, layer and position
of its pin in the final database. The bounds on ``scan_en``, ``test_mode``,
``rst_n`` and ``presetn`` are maximum delays from the port that leave out clock
latency. The outputs ``m_axi_awaddr[3:0]`` and ``m_axi_awlen[7:1]`` are
constant, because every burst starts on a 16-byte header or a 64-byte slot and
carries one or two beats, and ``apb_paddr[1:0]`` is not read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port and place
     - functional period
     - shift period
     - reaches
   * - ``clk``
     - ``clk``, M7, in the middle of the notch's top face
     - 889 ps
     - 10 ns
     - the spine and the four partitions, through the H-tree
   * - ``pclk``
     - ``pclk``, M4, east edge at the channel
     - 10 ns
     - 10 ns
     - the APB block, the ``pclk`` side of the crossings and scan chain 4

The two clocks are asynchronous. The uncertainty is 27 ps for setup and 8 ps
for hold in both modes. Every signal between the domains passes a two-stage
synchronizer or a request and acknowledge handshake, and the constraints bound
each crossing to one core period without a hold check. The chip needs no
relation between the two clocks.

Because the budgets count from the mean register arrival, the chip's registers
on the other side of a port must be clocked at that arrival. At sign-off of run
p10-thyme_fbc-route the mean arrival at the port registers of ``clk`` was
454.9 ps after the ``clk`` pin at SS, and five of them lay 50.0 ps ahead of it,
against a window of 44.45 ps. The final top of run p15-thyme_fbc-route, on
the two-lane partition, passed sign-off's port skew check.

H-tree and taps
---------------

The core clock is distributed by a scripted H-tree on M6 and M7
(``flow/thyme_fbc/htree.tcl``, sourced by the tree stage). From the ``clk`` pin a trunk on M7 runs up the
spine to the centre of the channel, a bar on M6 spans the spine, and legs on M7
run north and south to the four partitions' ``clk`` pins, which sit at the
middle of their spine-facing edges. The spine's own leg runs beside the trunk
and ends in two taps level with the partition taps, each feeding the spine's
sinks on its side of the bar. The tree's buffers are ``BUFx16f`` cells named
``htree_*``. The taps are the partition pins ``u_enc0/clk`` to ``u_enc3/clk``,
each driven by its ``htree_tap_*`` buffer, and the outputs of
``htree_tap_spine_north`` and ``htree_tap_spine_south``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
     - run
   * - spread of the six tap arrivals, SS, TT, FF
     - 20 ps
     - 13.5, 12.9, 12.3 ps
     - p15-thyme_fbc-route
   * - clock insertion, flat across both levels, SS
     - 595 ps
     - 513.1 ps
     - p15-thyme_fbc-route
   * - window of register and latch arrivals, flat, SS and FF
     - 100 ps
     - 99.3 ps and 65.4 ps
     - p15-thyme_fbc-route

``make taps`` reports each tap's arrival at each corner on the routed top.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The two may overlap in any way.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - set by
   * - ``rst_n``
     - ``clk``, the whole write path with the four partitions
     - 16 ``clk`` cycles (14.2 ns), with ``pclk`` running
     - the ``pclk`` side of the record crossing, plus 4 cycles of margin
   * - ``presetn``
     - ``pclk``, the APB registers and both sides of the record crossing
     - 4 ``pclk`` cycles (40 ns)
     - the ``clk`` side of the crossing, plus 1 cycle of margin

The ``ev`` ready outputs, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` fall within 2 ``clk`` cycles of ``rst_n`` asserting and stay
low during a core reset. After it the core reloads all eight surface records
over the crossing. A record transfer takes at most 6 ``pclk`` plus 6 ``clk``
cycles, and a commit waits at most one transfer. With no commit meanwhile, the
``ev`` ready outputs rise at most 8 x (6 ``pclk`` + 6 ``clk``) cycles after
``rst_n`` is released (``STATUS.READY``). ``apb_pready`` is low during an APB
reset.

The memory interface's write port must reset with ``rst_n`` and drop every
open burst and response with it. A slice must resend its open superblock from
beat 0 of its first line after a core reset.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Each partition has M1 and M2
rails and M5 straps, which are its supply pins. The top owns M8 and M9 as a mesh
over the whole die: 0.6 um M8 straps of each net on a pitch of about 3.57 um,
and 1.6 um M9 straps of each net every 5.4 um. Stacked vias join M8 to the M5
straps of the partitions and the spine.

The M9 straps are the block's supply pins, and the chip's bumps land on them.
The block was signed off with 16 um bumps on a 30 um checkerboard, 38 for each
net, each modelled as source points along the M9 straps under its pad
(``signoff/thyme_fbc_bumps.toml``, written by ``scripts/bump_map.py``). A chip
bump plan that differs must be run through the top's drop analysis again.

The static IR-drop limit of 2% of the supply is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 18 28

   * - level
     - power at TT (estimate)
     - drop limit
     - drop, VDD and VSS (estimate)
     - run
   * - one ``fbc_enc`` at two lanes
     - 54.8 mW
     - 0.5%
     - 0.41%, 0.36%
     - p10-fbc_enc-route
   * - ``thyme_fbc``, partitions included
     - 232.1 mW
     - 1.5%
     - 0.79%, 0.70%
     - p15-thyme_fbc-route
   * - both levels together
     -
     - 2%
     - 1.20%, 1.06%
     - p10-fbc_enc-route and p15-thyme_fbc-route (sum of the two)

On the p9 databases the block drew about 352 mA on each net at 0.7 V, of which
each partition drew about 81 mA; the p10 figures are a few percent lower. The power comes from sign-off's power check on the workload
run's activity. Each register file counts with at least 3 mW, taken from its
typical-only view, so the power, the currents and the drops are estimates.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layers
     - owner
     - in the block's abstract
   * - M1 to M5
     - partitions, and the spine between them
     - obstructed over the die outline
   * - M6, M7
     - top: H-tree and long signal routes
     - obstructed over the die outline
   * - M8
     - top: supply mesh
     - the straps as obstructions
   * - M9
     - top: supply mesh
     - the straps as supply pins

The die is 243.540 x 299.700 um, a bounding box of 72,989 um², and the
abstract's size is that box. The obstructions follow the die outline, so the
notch is free on every layer. The chip must route no signal over the block on
M9 either, although the abstract does not obstruct the gaps between the M9
straps. Inside the block the spine's rows stop 2 um short of the partitions'
pin edges and 1 um short of their north and south edges, and the legs of the
spine beside the notch (about 7 um wide) hold no cells, only wires to the
notch's side faces.

The notch and the write queue
-----------------------------

The notch is 30 um wide and 40 um deep, centred on the south edge (x from
108.93 to 138.93 um, y from 0 to 40 um in the block's frame). The memory
interface's write queue stands in it and takes the AXI port on its three
faces.

.. list-table::
   :header-rows: 1

   * - face
     - ports
     - layers
   * - top
     - ``m_axi_w*``, with ``clk`` and ``rst_n`` in the middle (293 pins on
       30 um)
     - M5 and M7, alternating
   * - west
     - ``m_axi_aw*``
     - M4 and M6, alternating
   * - east
     - ``m_axi_b*``
     - M4 and M6, alternating

The queue has 355 ps of each cycle on every AXI signal, counted from the
block's mean register arrival. ``m_axi_awready`` and ``m_axi_wready`` feed
the load enables of the block's AXI output registers, which leaves 507 ps for
that path inside the block. ``m_axi_bready`` is high whenever the block is out
of reset, and the block never holds back a response. The queue must reset with
``rst_n`` (section Resets). The chip's ``clk`` and ``rst_n`` must reach the
notch too, since both pins sit in the middle of its top face.

Scan
----

The block uses full scan with five chains. Chains 0 to 3 run on ``clk``. Chain
k passes a segment of the spine's ``clk`` flops and then chain k of each
partition in turn, with a lockup latch (``DLLx1``, named ``scan_lockup_*``) at
each change of clock tap. Chain 4 holds the ``pclk`` flops. No chain mixes the
two clocks, and the reset synchronizer flops are left off the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - length
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - a spine segment and four partition chains of 1,816 or 1,817 flops
       each at two lanes (p10-fbc_enc-route)
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - the ``pclk`` flops

The chain file of the routed top (``build/thyme_fbc/4_cts_scan_chains.txt``,
written by ``make thyme_fbc-cts``) lists every flop and latch of each chain in
order with its inversion, and is the reference for the chains' lengths in the
final database. On the top of p15-thyme_fbc-route, chains 0 to 3 held 10,554
or 10,559 flops (3,290 or 3,291 of them in the spine, four partition segments
and four lockup latches each) and chain 4 held 1,767. ASAP7's scan flop has only an inverting
output, so a chain may invert overall.

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
``scan_en`` is the test enable of every clock gate and opens them all, and
``test_mode`` only holds the reset synchronizers' outputs inactive. In capture
(``scan_en`` 0, ``test_mode`` 1) the gates follow their functional enables. ``scan_en`` and ``test_mode`` may change only between shift and
capture, at least four core cycles before the next active clock edge, and are
held at 0 in functional operation. ``make top-scan-shift`` loaded, captured and
unloaded every chain of the routed top with 853,471 bits checked and no
mismatch (run p15-thyme_fbc-route).

Spare cells
-----------

Both levels carry spare cells for metal-only fixes (specification, section
Spare cells). Each partition has 40 clusters of 12 spares on a grid of about
19 x 18 um, and the spine has 51 clusters of 15 spares along the spine and the
channel arms, with a ``pclk`` flop in the 24 clusters near the APB block's
registers. Every row site of either level lies within 25 um of a cluster that
holds one of each function. A cluster's cells are named ``spare_c<NN>_<function>_<k>``
(for example ``spare_c07_nand2_0``), its tie cells ``spare_c<NN>_tielo_<k>`` on
the nets ``spare_c<NN>_low_<k>``. Gate inputs are tied low and outputs are open.
The spare flops are clocked from the free-running branch of their clock and sit
on the scan chains, so a fix that uses one changes no clock net and no chain.

A fix is an edit list in ``eco/`` applied to a level's final database by the
metal-only fix stage, and it is judged by that level's fix configuration of
sign-off, whose frozen table keeps the base layers, pins, pin order and outline
(notes on metal-only fixes). A fix inside a partition changes the partition's
GDS, netlist, SPEF and timing views, but not its abstract, so the top takes
the new views and is timed again without a new floorplan.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database
of each level (``build/fbc_enc/6_final.odb``, ``build/thyme_fbc/6_final.odb``),
the layouts that the flow streamed, and sign-off's extracted parasitics. It
rebuilds none of these. They come from ``make fbc_enc-gds``,
``make thyme_fbc-gds`` and ``signoff run`` of each level, all of which
``make signoff`` runs. On the p9 databases with four threads the views took
under three minutes.

From release 1.2 the top's views come from the fixed database. ``make
signoff`` writes them so, and by hand the fix's database, sign-off folder and
tap reports are given as

.. code-block:: sh

   make handoff HANDOFF_TOP_DB=build/release_1_2/fix/6_final.odb \
     HANDOFF_TOP_SIGNOFF=build/signoff/thyme_fbc_release_1_2 \
     HANDOFF_TAPS=build/release_1_2/fix/reports

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - file
     - content
     - written by
   * - ``fbc_enc/fbc_enc.gds``
     - partition layout
     - the flow (copy)
   * - ``fbc_enc/fbc_enc.lef``
     - partition abstract, pins on the spine-facing edge (M4), M5 straps as
       supply pins, M1 to M5 obstructed
     - ``flow/thyme_fbc/partition_views.tcl``
   * - ``fbc_enc/fbc_enc_{slow,typical,fast}.lib``
     - partition timing models at SS, TT and FF, arcs against ``clk``
     - ``flow/thyme_fbc/partition_views.tcl``
   * - ``fbc_enc/fbc_enc_clock_{slow,typical,fast}.txt``
     - clock latency from the partition's ``clk`` pin to its flops and to its
       register files (count, least, mean and most) at SS, TT and FF
     - ``flow/thyme_fbc/partition_views.tcl``
   * - ``fbc_enc/fbc_enc.v``
     - partition netlist without fill and taps
     - ``flow/handoff/fbc_enc.tcl``
   * - ``fbc_enc/fbc_enc_{SS,TT,FF}.spef``
     - partition parasitics
     - sign-off (copy)
   * - ``fbc_enc/fbc_enc_{func,shift}.sdc``
     - partition constraints of each mode
     - ``flow/handoff/fbc_enc.tcl``
   * - ``fbc_enc/fbc_enc_pins.csv``, ``fbc_enc/fbc_enc_budgets.csv``
     - partition pins, and their budgets
     - ``scripts/handoff.py``
   * - ``thyme_fbc/thyme_fbc.gds``
     - block layout with the four partitions in place
     - the flow (copy)
   * - ``thyme_fbc/thyme_fbc.lef``
     - block abstract for the chip (section Layers and keep-outs)
     - ``flow/handoff/thyme_fbc.tcl``, ``scripts/handoff.py``
   * - ``thyme_fbc/thyme_fbc.v``
     - top netlist, with the partitions as instances of ``fbc_enc``
     - ``flow/handoff/thyme_fbc.tcl``
   * - ``thyme_fbc/thyme_fbc_{SS,TT,FF}.spef``
     - top parasitics, partitions excluded
     - sign-off (copy)
   * - ``thyme_fbc/thyme_fbc_{func,shift}.sdc``
     - block constraints of each mode
     - ``flow/handoff/thyme_fbc.tcl``
   * - ``thyme_fbc/thyme_fbc_pins.csv``
     - pin of each port: name, direction, layer, centre and side
     - ``scripts/handoff.py``
   * - ``thyme_fbc/thyme_fbc_budgets.csv``
     - budgets of each port bit in both modes, with its pin
     - ``scripts/handoff.py``
   * - ``manifest.csv``
     - each file with its database, the database's checksum and its own
     - ``scripts/handoff.py``

The following points apply to the views.

- The constraints are written resolved by the tool, with no sourced helper.
  Each port delay names the register that sits at the mean clock arrival, which
  is chosen at SS on sign-off's parasitics. Sign-off picks that register at each
  corner, so at TT and FF it may name another one.
- The timing models are written one corner a session, from the routed netlist
  and its parasitics, with constraints that set no driving cell, so that the
  clock driver is not counted into every arc. The register files have a typical
  view only, read at every corner, and the header of each model says so. The
  header also gives the number of port paths that reach or leave a register
  file, which the functional session counts. On the p9 partition there are
  none, so no arc of the models rests on that view.
- The kit has one set of extraction rules, so the three SPEF files of a level
  are the same extraction.
- No timing model of the top is written. The chip times the block flat, from
  the two netlists and their parasitics (each partition's SPEF read with the
  instance's path), or holds its side of each port to the budgets.

The check (``scripts/check_handoff.py``) runs last. It fails unless every file
is present and not empty, every view is recorded against the current checksum
of its database and has not changed since, the netlist's ports match the
database, the abstracts, the timing models, the pin tables, the budgets files
and the parasitics exactly, the partition abstract's size matches the partition
database and the four instances in the top database, the block abstract follows
the die outline, OpenROAD's LEF reader takes both abstracts as the check reads
them, the models' clock-to-output falls from slow to fast, and the
block layout holds the partition layout at the four places of the top database.
It also fails on any file that it cannot read. ``make handoff-catches`` puts one
fault at a time into a copy of the set and confirms that the check refuses each.

Sign-off status
---------------

The table gives release 1.3, which is the signed-off hand-off and replaces
release 1.2 with the same layout. Against release 1.1's set, the partition's
views, the pin tables, the budgets files, the pin-order files and both
abstracts are equal (record of run release-1.2). The top's netlist,
parasitics, layout and SDCs come from the fixed database, so the chip must
read every top view of this set together.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - level
     - run
     - verdict
     - open
   * - ``fbc_enc``, two lanes
     - release-1.3
     - SIGNOFF PASS
     - none
   * - ``thyme_fbc``, release 1.1's top
     - release-1.3
     - SIGNOFF PASS
     - none
   * - ``thyme_fbc`` with the fix (``thyme_fbc_release_1_2``), on release
       1.3's sources
     - release-1.3
     - SIGNOFF PASS (``--release`` in release-1.2)
     - none
   * - both levels, flat, on the fixed top
     - release-1.3
     - met
     - the clock skew over every ``clk`` sink, 146.7 ps at SS against
       100 ps. Setup +1.3 ps at SS, hold +6.9 ps at SS and +1.4 ps at FF,
       insertion 494.4 ps and register window 79.6 ps at SS are met.

The fix's full run passed slack (setup +5.3 ps at SS, hold +4.0 ps at FF),
frozen (no change to base layers, pins, pin order or outline), the goals (no
cell added, moved, resized or removed, 39 nets rerouted), levels, electrical,
clocks, IR drop, macros, DRC on its sample, LVS, gate-level simulation of the
patched bench on the fixed netlist, power, mutants, RTL comparison with the
patched RTL and equivalence with its synthesized netlist. ``--release`` at
``fbc_enc`` and ``thyme_fbc`` ran in release-1.1 on the same databases. The
open-item list (``tb/pending``) holds the clock skew alone.

The following are not settled by anything in the repository and stay open for
the chip team:

- the chip's bump plan against the one that the block was signed off with
  (section Power)
- the clock latency with which the chip drives ``clk`` at the notch, and the
  write queue's own clock arrival against the block's mean register arrival
