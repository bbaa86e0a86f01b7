Design review
=============

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
finding was shown on a failing case, and the design carries all the fixes. A
second review of the ordering, busy and reset rules followed the first fixes.
The protocol model check later refined the fixes of R3 and R6, and the rows give
the rules in force. The clock plan across both levels and the lane count were
each reviewed again when they were changed, on the requirements and the changed
sections alone. Testbench runs
are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Headers used the payload slot credits. At 2:1 a north encoder's header
       waited for a free slot buffer and two more arbitration turns, and its AW
       issued 20 to 38 cycles after the last payload response.
     - serious
     - Headers have their own ``hdr_`` link into a header register per encoder
       outside the credits, and take the next AW slot.
     - ``+test=workload`` (``order_latency_cycles`` at most 12),
       ``+test=raw_one``
   * - O2
     - An encoder with raw data needed 65 link cycles a superblock (16 slots and
       the header), and two slot buffers turned over only every 10 to 11 cycles.
       Slice 0 was throttled to 73 to 80% while the port had room.
     - serious
     - Headers off the payload link, three slot buffers per encoder, and a
       staging read paced by the payload rows already read out, so a half
       refills while the write former is still reading it.
     - ``+test=raw_one`` (slice 0 raw, slices 1 to 3 at 4:1): 64.00 cycles a
       superblock on encoder 0, 77.5 before the row pacing
   * - O3
     - One superblock flushed twice, 1,000 cycles apart. The first flush's
       responses took 3,000 cycles and the second's 300. The old header was
       written last and won.
     - serious
     - All headers of an encoder share one AXI ID. At allocation an open entry
       of the same superblock is superseded and writes no header.
     - ``+test=reflush`` (first flush's responses delayed, memory holds the
       second header)
   * - O4, B1
     - With ``m_axi_awready`` and ``m_axi_wready`` captured in registers, the
       port moved one beat every second cycle or sent a beat twice.
     - serious
     - The two readies drive the load enables of their channel's output
       registers directly, within the 507 ps that the 355 ps budget leaves.
     - ``+test=workload`` (port use), ``+test=stalls``, sign-off timing of the
       ready paths
   * - L1
     - A core reset with bursts and responses open. The memory kept a half-sent
       burst that the first W beat after the reset completed, and a stale
       response ended a reused entry's count early. The spine also left reset
       three cycles before the partitions, and ``bready`` took responses into
       logic still in reset.
     - serious
     - ``rst_n`` resets the whole write path, the memory's write port included.
       Every core flop leaves reset in the same cycle, and no port accepts a
       transfer before that.
     - ``+test=core_reset``, ``+test=reset_min``
   * - L2
     - A core reset alone cleared the core's surface records while the APB
       registers kept theirs. The next superblock on surface 2 saw a ring size
       of 0 and wrote 1 KB at address 0.
     - serious
     - After a core reset the core reloads all eight records over the crossing
       before the ``ev`` ready outputs rise.
     - ``+test=core_reset`` (traffic on every surface afterwards, every address
       checked)
   * - L3
     - Clock gates opened only on a functional enable. Gated flops saw no clock
       during the synchronous reset and kept a random state, for example a
       tracker entry that wrote a random header.
     - serious
     - The clock-gate wrapper opens its gate while its domain's reset is
       asserted.
     - ``scripts/reset_xcheck.sh`` (Icarus): no control output unknown in
       2000 cycles after both resets, XCHECK PASS. With one reset removed from
       a copy of the RTL it exits 1 on ``m_axi_wvalid`` unknown. Sign-off
       gatesim from random starts.
   * - L4
     - A ring of 8 slots took a raw superblock's 16 slots and wrote 512 bytes
       past its end. A ring of 32 slots with the pointer at 10 let the second
       superblock overwrite the first.
     - serious
     - A ring size below 16 answers ``pslverr`` and is not taken. The ring must
       hold the payload in use plus 15 slots.
     - ``+test=wrap`` (ring sizes 0, 1, 8 and 15 written, smallest legal ring)
   * - L5
     - A ring base changed while traffic ran. Its two words crossed separately
       and a grant in between went to address 0. A header base changed between a
       grant and its header and sent the header to the new table.
     - serious
     - Shadowed surface registers commit the whole record in one crossing. A
       busy count per surface is visible, and a record is applied only when its
       surface is idle.
     - ``+test=reprogram`` (every address checked against the record in force at
       the grant)
   * - L6
     - A repeated subblock made the line count reach 16 with one subblock
       missing, and stale staging rows were encoded.
     - minor
     - A 16-bit received mask. A repeat is a protocol error.
     - ``+test=proto``
   * - B2
     - At 2:1 counted on payload bytes alone, four encoders needed 68 beats in
       64 cycles, 33 bytes a cycle on a 32-byte port.
     - serious
     - The ratio counts slots and header. At 2:1 or better a superblock takes at
       most seven slots (15 beats). The specification states the 94% rate at
       eight slots.
     - ``+test=workload`` (input rate at seven and at eight slots)
   * - B3
     - With two slot buffers a north encoder issued one burst every 9 to 10
       cycles. Slice 0 with raw data ran at 80 to 89% while the port was less
       than half busy.
     - serious
     - Three slot buffers per encoder. The AW issues once link beat 1 is in,
       the north credit skips the combiner's register and beat 0 of the next
       slot waits in the payload buffer's output register, so the loop takes 8
       cycles.
     - ``+test=raw_one``, as for O2
   * - B4
     - Bumps modelled as single feed points 50 um apart gave about 2.7% static
       drop from the SRAMs alone, against a top share of 1.5%.
     - serious
     - Each bump is modelled as source points along the M9 straps under its 16
       um pad. The pitch is derived from a power estimate that includes the
       logic.
     - sign-off ir at the top and at each partition
   * - B5
     - About 640 pins on the spine's 50 um north edge, and 292 on the notch's 30
       um top face, needed more slots than one layer has at the pin placer's
       spacing, and the floorplan stage stopped.
     - serious
     - Pins alternate between M5 and M7 on both edges.
     - the top's floorplan stage, ``scripts/check_floorplan.py``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partial flush wrapped the ring onto payload written by the previous
       whole-surface flush, which the live headers of the other superblocks
       still pointed to.
     - serious
     - The ring must hold all payload written since the last completed
       whole-surface flush began, plus 15 slots. This is a rule for software, stated in the
       specification, section Rings and surface records.
     - none, a rule for software
   * - R2
     - A grant reused ring slots whose older writes were still open under
       another AXI ID, and the memory could complete the old write last.
     - serious
     - An open-write count per ring half. A grant that enters a half waits until
       its count is zero.
     - ``+test=reflush`` with a memory that reorders across IDs
   * - R3
     - A superseded superblock wrote no header, so its surface's busy count
       never fell to zero and the surface stayed busy.
     - serious
     - A superseded entry is dropped, with a drop notice (``sts_drop``) that
       subtracts one from the busy count, in any cycle in which it is valid,
       superseded and fully issued and its response count is zero. A drop taken
       only at a response would never free an entry superseded after its last
       response.
     - ``+test=reflush`` (re-flush after all responses of the first flush), the
       message model
   * - R4
     - ``BUSY`` read idle while a surface's lines were still in an encoder or
       its writes on their way to memory, and a new record could take effect
       under them.
     - serious
     - The busy count runs from the superblock's first accepted line
       (``sts_open``) until its header's write response or its drop notice.
     - ``+test=reprogram``
   * - R5
     - A core reset in the middle of a line left the stream misaligned, so the
       beats after the reset were taken as the wrong pixel rows.
     - serious
     - ``rst_n`` also makes each slice abandon its transfer and send its open
       superblock again from beat 0 of its first line.
     - ``+test=core_reset``, with the reset after each beat of a line
   * - R6
     - An entry superseded after its header had left was freed once by the
       supersede and again at ``hdr_done``.
     - serious
     - Only entries whose header has not been sent are superseded, and an entry
       counts as sent from the cycle in which the ready select picks it. An
       entry whose header was sent stays open until ``hdr_done``. In a cycle
       with a grant, an entry that the supersede compare matches cannot be
       picked by the ready select, so the two never meet on one entry.
     - ``+test=reflush`` (last response in the grant cycle, re-flush with the
       header in flight), the tracker model

Clock plan review
-----------------

The clock plan was changed to put every sink on ``clk`` in one window, with the
spine's tree matched to the partitions' mean latency from two spine taps and the
lockup latches on the spine's tree (specification, section Clock tree). The
review worked the figures of that section through at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A partition's scan input is driven by a lockup latch, which passes its
       bit only after the falling edge, at least 484 ps after the mean arrival
       at SS. The partition's 45% input budget (400 ps) ended before the latch
       opened, so a partition path from ``scan_in`` of 300 ps met its own
       sign-off and missed in flat timing by about 65 ps. In shift mode the
       budget (4.5 ns) ended before the latch opened at 5 ns.
     - serious
     - The partition's scan inputs are budgeted from half the period plus
       150 ps for the latch and its wire, in both modes (594.5 ps in
       functional mode, 5.15 ns in shift), in its constraints and sign-off
       configuration.
     - partition sign-off, flat timing in both modes
   * - C2
     - The spine's bounds of 412.0 to 545.3 ps accepted spine sinks from 415
       to 540 ps, a 125 ps window. With one partition tap 18.4 ps later, or a
       partition re-routed 17.4 ps later at its latest flop, the tree-stage
       figures gave a window of 101.1 ps and 100.1 ps.
     - serious
     - The window is judged as the latest minus the earliest arrival over
       every flop and latch on ``clk`` of both levels, at SS and FF, by flat
       timing and the target script. The bounds in the specification guide the
       spine's tree only. The top's tree stage is redone whenever the
       partition's recorded latency changes.
     - flat timing, ``make targets`` (``clock_skew``)
   * - C3
     - The register files arrive 370 to 401 ps at SS, so the spread over every
       sink on ``clk`` is about 142 ps. Their lead at FF is only 22 ps against
       a 50 ps write hold.
     - serious
     - The register files may stand ahead of the window as a stated exception,
       for their hold time on writes, and are reported on a line of their own,
       at most 150 ps ahead of the window or inside it, never after it. Their write hold is timed by the
       partition's sign-off at every corner, with hold cells where the lead
       falls short.
     - partition sign-off (hold at FF), ``make targets``
       (``register_file_clock``)
   * - C4
     - Hold across spine-to-partition hops was given as 48 ps of derate at
       480 ps. With the spine from 429.3 ps and the partitions to 512.0 ps,
       the derates open 111 to 130 ps at SS and about 94 ps at FF, so hops
       take up to about 75 ps of delay cells each.
     - minor
     - Hold repair adds the delay, and every cell it adds is moved onto the
       register or partition pin that it feeds. Hold-cell area is measured
       against its 10% limit.
     - flat timing (hold), ``make targets`` (``hold_buffer_area``)
   * - C5
     - The text left open how the early gates' delay buffers are rounded, set
       the lockup latches both at the spine's target and at their launching
       registers' latency, stated the window at SS only, and aimed the spine
       1.9 ps below the partitions' mean because the spine taps switch before
       the partition taps.
     - minor
     - One buffer for each stage of lead, rounded to the nearest. The latches
       are spine sinks on the spine's target, which lies within the launching
       registers' window. The window is measured at SS and FF. The offset of
       the spine taps is within the tap spread.
     - specification, section Clock tree; flat timing at SS and FF

Lane count review
-----------------

The lane count was set to 2, with the encode path built at two and four lanes
(specification, section Throughput). The review worked the rate, the staging
and payload pacing, the packer's queue, the coder's channel sequence, the
tracker depth, the port's beat budget and the outline through at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Back-to-back superblocks A (subblock 0 constant, 1 to 15 raw) and B
       (0 to 14 raw, 15 constant) were taken to leave A's tail of eight words
       in the packer's queue through B and to add B's tail on top, 15 words
       against a depth of 9 at two lanes (7 against 5 at four).
     - serious
     - None in the RTL. B's idle windows come before its tail is captured and
       drain A's backlog, and a cycle model and a counter in simulation both
       put the peak at exactly the depth, 9 at two lanes and 5 at four. A
       queue one entry shallower fails the new phase at both counts.
     - ``+test=raw_one`` (packer phase: A, B and codes of 30 and 31 units,
       back to back, one slice at full rate and then all four)
   * - L2
     - The specification called the partition's corrected size of about 30,000
       cells and the top's locked 30,000 cells "planned", where the
       requirements estimate 24,000 a partition and 15,000 for the spine.
     - serious
     - The specification gives the requirements' estimates, the locked figures
       as the locks' own, and the partition's corrected size with its reason,
       the tracker's 64 entries in flops.
     - specification, sections Throughput and Floorplan
   * - L3
     - Two frozen outlines stood in the specification, and the growth of 8.7%
       from the floorplan to the routed design was taken from the four-lane
       partition.
     - serious
     - The four-lane outline is marked as superseded by the outline at two
       lanes. The growth counts cells and taps after routing against cells at
       the floorplan, since utilization counts both, and the two-lane run
       reports its own utilization after routing.
     - p10-fbc_enc-route (utilization after routing)
   * - L4
     - "2 to 4 are accepted" while 3 stops elaboration.
     - minor
     - The text gives the requirements' range, the built counts 2 and 4, and
       why 3 is not built.
     - ``scripts/bench_lanes.sh 3`` fails at elaboration
   * - L5
     - Zero rows of missing subblocks might bypass the payload-row pacing gate
       and overwrite row 0 of an older superblock in the same payload half
       before the write former reads it.
     - minor
     - None in the RTL, since the gate applies to every row slot. A copy with
       the gate skipped for missing rows fails the new phase at both counts.
     - ``+test=proto`` (missing subblocks 0 to 3 behind a held grant on a
       16-slot ring with AXI stalls)
   * - L6
     - The tracker depth was derived at seven slots and four lanes only.
     - minor
     - At two lanes an entry is held for up to 83 cycles plus the response
       latency at 15 slots, and 64 entries cover 8,109 cycles.
     - specification, section Tracker depth

Spare cell review
-----------------

Spare cells were added at both levels for metal-only fixes (specification,
section Spare cells), and the stages of both levels were changed to read their
constraints after their parasitics. The review worked the reach on both levels'
rows, the utilization margin, the spares' drive, the scan and clock hook-up of
the spare flops, the sign-off checks that tied inputs and open outputs meet,
and the eviction inputs' hold budget on release 1.0's routed top. It was held
while the first partition run with spares (p16-fbc_enc-route) was routing, and
before the top's run.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The eviction inputs' hold cells were put down to skid registers clocked
       28 to 40 ps after the budget's reference register. Those figures are
       the hold check's derates. Without derates the skid registers are level
       with the reference (419.7 to 447.3 ps at SS against 444.3 ps), and the
       check recovers no common clock path between the reference register and
       the capture register, although both hang below the spine's north tap
       (27.1 ps at SS, 16.9 ps at FF). Without the cells all 620 skid bits and
       462 of the output register bits miss hold at FF, by up to 40.0 ps.
       Closing hold by clock alone needs the stations' branches at about
       384 ps at SS, 29 ps below the register window's floor of 413 ps, so
       the window would grow to about 130 ps against 100.
     - serious
     - None in the tree. Station branches fed from further up gain about half
       as much at FF as at SS, so the lead that FF needs costs at least 70 ps
       at SS and a window of 145 ps, and it moves hold onto the stations'
       outputs. The delay cells stay as the least cost, and the open item is
       restated with figures without derates.
     - p15t-thyme_fbc-cts (four tree builds), ``make hold-buffers``
   * - S2
     - The top's tree, global route and eco stages still read their
       constraints before their parasitics after the partition's stages were
       changed.
     - serious
     - The top's tree stage estimates before its last read, global route
       reads after its first estimate of the routes, and the eco after both
       SPEF reads.
     - p15t-thyme_fbc-cts, p17-thyme_fbc-route
   * - S3
     - The ``pclk`` spare flops stood within 30 um of the centroid of the APB
       block's registers, which spread over 93 x 91 um. 460 of its 1,537
       registers had no ``pclk`` spare within 25 um, the farthest 70.6 um away,
       and a fix there would have had to change a clock net.
     - serious
     - Every cluster within 25 um of a register on ``pclk`` holds a ``pclk``
       flop (24 clusters), and the spares stage fails if a register on
       ``pclk`` lies farther than 25 um from one.
     - the top's spares stage (17.6 um at most on release 1.0's placement)
   * - S4
     - The first spares stage left the spare cells' supply pins unconnected,
       marked the tie nets dont_touch, which stops the chains' stitch from
       cutting a scan input, and left the spare flops' QN without a net for
       the chain.
     - serious
     - The stage connects the supplies and fails on an unconnected supply
       pin, leaves the tie nets free, and gives each spare flop a QN net.
     - both spares stages (``check_supplies``), p16-fbc_enc-route
   * - S5
     - The partition's global route stage picks the budgets' reference
       register on its estimates of the full route, in which the clock nets
       run on M2 and M3, before the stage puts back their M4 and M5 guides.
     - minor
     - None. Repair in that stage keeps 10 ps of setup margin, and the eco
       reads the constraints again on extracted parasitics. A second read of
       the constraints in one session was left out, because the signoff
       command's SDC procedures refuse some changes of a referenced input
       delay.
     - the eco's and sign-off's slack on the same ports (run record of
       p16-fbc_enc-route)
   * - S6
     - The specification gave the partition's spares 66 um², where the stage
       reports 67.1 um² with the tie cells, 0.50 points of the core, and left
       0.24 points of margin to the utilization target unstated.
     - minor
     - The specification gives both figures.
     - p16-fbc_enc-route (utilization after routing)

The review also named a risk that it could not show as a failure: the spare
flops add 40 sinks to each partition's tree and 75 to the spine's (51 on
``clk`` and 24 on ``pclk``), twelve of them in the channel arms, up to 63 um
from the nearest spine register, while release 1.0's register window was
99.3 ps against 100 at SS. Flat timing of the runs with spares measures the
window.

Register fix review
-------------------

Release 1.2 changes the APB register block as a metal-only fix of release
1.1's top (specification, section RTL freeze). The review read the change, the
RTL patch, the edit list and its mapping (Metal-only fixes with spare cells,
section Release 1.2 register fix) against the requirements before the fix's
first sign-off run, and after its first trial on release 1.1's database (run
e6-thyme_fbc-fix). It worked an access in the first cycle after ``presetn``,
back-to-back accesses with and without a commit wait, and a read and a write
of every class of address through the patched RTL, a model of the rewired
netlist built from the edit list, and the interface specification. Those
three agreed in every case, over 90,753 cycles of simulation with random
accesses and resets, and a Yosys induction proof found the patched RTL and the
rewired model equal. It checked each net of the edit list against release
1.1's netlist and found the pins, nets and polarity as the mapping gives them.
The simulation and the proof were scratch work of the review and are not kept
in the repository. The equivalence of the fixed netlist with the patched RTL
is proved by the fix's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The change lets software restore a saved image of every register, but
       after ``presetn`` with only surface 0 programmed, the image's
       ``RING_SIZE`` words of 0 for surfaces 1 to 7 answer ``pslverr``, 7 of
       49 writes, and a restore that stops on an error stops there.
     - serious
     - None in the logic, since a ``RING_SIZE`` write below 16 must still be
       refused. The interface specification tells software to skip the
       ``RING_SIZE`` word of a surface that was never programmed, or to expect
       ``pslverr`` there.
     - the restore case of the patched ``+test=registers``
   * - M2
     - The register table listed ``REVISION`` (0x00C) before ``STATUS``
       (0x008).
     - minor
     - The rows are in address order.
     - interface specification, section Register map
   * - M3
     - The interface specification said that the ``REVISION`` bits come from
       tie cells, where only the two bits that read 1 do. The other bits read 0
       through release 1.1's logic, and the three AND-OR spares of clusters 47
       to 49 are all used.
     - minor
     - The text names the two bits and says what setting another bit takes,
       and the mapping says where its AND-OR gate would come from.
     - interface specification, section Register map
   * - M4
     - The first CI step for the fix ran the patched bench only, so a mutant
       of the patched register block would have shown only in
       ``make signoff``.
     - minor
     - CI runs the bench, mutants and coverage of the fix's configuration on
       the patched sources, beside the other groups.
     - CI (``scripts/ci_checks.sh``, group release)

The review could not judge the fix's full sign-off, the clock after the fix
(some new wires run on M6 near the H-tree, where a held clock net loses its
doubled spacing in the route), the testbench patch or flat timing. The
release run's clock slew, tap report and flat timing measure the clock after
the fix.

Four-lane pick review
---------------------

Release 1.3 changes the write combiner's pick at four lanes (specification,
section Throughput). The review read the requirements, the specification's
sections Throughput and Spine, the interface's AXI ordering and the RTL and
testbench patches, and ran the four-lane bench on release 1.2's and release
1.3's sources with cases of its own: one raw slice beside slices at 1 to 8
slots, two raw slices beside slices at 4 to 7, ``awready`` low 50 to 80% of the
cycles, ``wready`` low 40 and 50%, and the bench's stall, re-flush, protocol
error, wrap, reprogramming and core reset runs. Its cases were scratch work and
are not kept in the repository, except where a row names the bench run that
now covers them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Slice 0 raw and slices 1 to 3 at 3 slots, with ``awready`` low 60% of
       the cycles. W went idle while a stalled AW held the next burst, each
       such cycle showed room, and the raw slice kept its priority: slice 3
       took 122.90 cycles a superblock, where release 1.2 keeps 64.00.
     - serious
     - A cycle shows room only when W has nothing to send and no address
       waits. The slices at 3 slots then keep 64.00 to 64.28 at 50 to 70%.
       At 80% they take 79.5 (release 1.2: 75.1), where the port cannot give
       them full rate in either release.
     - the ``awready`` phase of ``+test=raw_one`` at four lanes
   * - P2
     - One raw slice beside three at 5 slots leaves the port 2 beats short a
       superblock. The slices at 5 slots keep 64.00, and the raw slice takes
       75.03 cycles against the 68.13 that the port's remaining beats would
       allow (release 1.2: 84.97).
     - minor
     - None in this release. No requirement gives a figure for raw data where
       the port binds, and the slices at 2:1 or better keep full rate.
     - none
   * - P3
     - The phase with the other slices at 1 slot passes on release 1.2's RTL
       too, so it does not tell the releases apart.
     - minor
     - None. It stays as a check that the pick leaves that case at full rate.
     - ``+test=raw_one``
   * - P4
     - Under the ``stalls`` run the ordering latency reached 19 cycles at four
       lanes with the pick (10 on release 1.2's RTL) and 17 at two lanes in
       every release, because a header waits for the header link's credit and
       for a write-order entry while ``wready`` is low. The specification gave
       the one cycle that payload traffic adds without that condition.
     - minor
     - The specification, section Ordering latency, limits the one cycle to
       cycles with ``wready`` high and counts the waits behind W stalls as
       contention, which the requirement's bound leaves out. No RTL change.
     - ``+test=stalls`` (reports the latency, no check)

The review did not run the two-lane bench, the equivalence of the two-lane
netlists, synthesis or timing of the four-lane pick at 889 ps, a favoured
encoder whose grant is held back by a ring half with open writes, or resets
and protocol errors injected into the side-by-side traffic itself.

