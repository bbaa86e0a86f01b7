Thyme-FBC specification
=======================

Thyme-FBC is the writeback encoder that compresses render targets on their way
from a GPU's four L2 slices to memory. During a render-target flush each slice
sends evicted 64-byte lines of RGBA8 pixels to its own encoder partition
(``fbc_enc``). The encoder gathers 1 KB superblocks of 16x16 pixels, codes each
of the sixteen 4x4 subblocks losslessly, and writes the result as a payload of
64-byte slots in a ring per surface, followed by a 16-byte header. The top level
(``thyme_fbc``) holds the spine, which contains the eviction stations, the slot
allocator, the write combiner onto one AXI4 write port, the response router and
the APB register block.

The design is built in ASAP7 for 1.125 GHz (889 ps) at the slow corner (SS, 0.63
V, 100 C) and is also signed off at TT and FF. It contains 28 SRAM macros in
four instances of one partition netlist (seven macros each) and a spine. The first
estimate was about 111,000 placed cells, and the first placements are larger
(section Floorplan).

The ports, pins, link protocols and registers are given in the interface
specification.

Function
--------

A slice sends each line as four 128-bit beats with its line index and surface
number. The encoder stores a superblock's sixteen lines in staging SRAM, then
reads it back ``LANES`` pixels a cycle (section Throughput). For each subblock it
finds the minimum and maximum of each channel and chooses the shortest code that
applies (constant, residual or raw). A funnel packer joins the sixteen codes into 64-byte slots.

When a superblock's code is complete, the encoder asks the spine's allocator for
the number of slots it needs. The allocator returns the first slot's index in
the surface's ring and its address. The encoder then writes the slots and counts
their write responses. The header, which holds the payload pointer and the
sixteen size codes, is written only after all payload responses of that
superblock have returned. A reader that finds a header therefore always finds
its payload in memory.

Eight surfaces are supported. Each has a record (ring base, ring size and header
table base) that software programs over APB.

Data format
-----------

Pixels and lines
~~~~~~~~~~~~~~~~

A pixel has 32 bits, with R in bits [7:0], G in [15:8], B in [23:16] and A in
[31:24]. A 64-byte line holds one 4x4 subblock as four 128-bit beats. Beat b (0
to 3) carries pixel row b, and pixel p (0 to 3) of the row is in bits
[32p+31:32p]. The pixel index within the subblock is j = 4b + p.

The 24-bit line index (the line address in 64-byte units, relative to the
surface) is {superblock index [23:4], subblock [3:0]}. Subblocks are numbered in
raster order within the superblock.

Subblock codes
~~~~~~~~~~~~~~

For each channel c (R, G, B, A in that order) the coder takes the minimum and
maximum over the subblock's 16 pixels. The channel width W_c is the bit length
of (max - min), from 0 to 8, and W is the sum of the four widths. The code is
chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 52 14

   * - form
     - condition
     - bytes
     - length
   * - constant
     - all W_c are 0
     - the colour in the order R, G, B, A
     - 4
   * - residual
     - 6 + 2W < 64 (W at most 28)
     - bytes 0 to 3 hold the minima of R, G, B and A. Byte 4 is W_R | W_G << 4
       and byte 5 is W_B | W_A << 4. Then follow the channel blocks of R, G, B
       and A, each 2W_c bytes long.
     - 6 + 2W
   * - raw
     - otherwise
     - pixel j in bytes 4j to 4j+3, little-endian
     - 64

In a channel block the residual of pixel j (pixel value minus the channel
minimum) occupies block bits [j*W_c +: W_c]. Block bit i is bit i%8 of block
byte i/8 (LSB first). The size code of a subblock is its length in bytes minus
one (3 for constant, 5 + 2W for residual, 63 for raw).

When ``FORCE_RAW`` is set (the interface specification, section Register map),
all subblocks are coded raw.

Payload and header
~~~~~~~~~~~~~~~~~~

A superblock's payload is its sixteen codes in subblock order 0 to 15, packed
byte-contiguous and padded with zero bytes to a whole number of 64-byte slots.
It takes 1 to 16 slots and is never larger than the input.

The header has 128 bits. Bits [31:0] hold the payload pointer, which is the
first slot's index within the surface's ring (24 bits, zero-extended). Bits
[37+6k:32+6k] hold the size code of subblock k.

Memory layout
~~~~~~~~~~~~~

Slot s of a payload is written to ring_base + (pointer + s) * 64. Byte i of a
slot is carried in AXI beat i/32 on byte lane i%32. The header of superblock n
is written to header_base + 16n as a single AXI beat, in the lane half selected
by address bit 4.

Ingest
------

A slice sends the 16 lines of a superblock back to back, in any order. The first
line accepted while no superblock is open opens one, identified by its surface
and superblock index. A 16-bit mask records the subblocks received, and the
superblock closes normally when the mask is full.

A line whose surface or superblock index differs from the open superblock's, or
whose subblock is already in the mask, is a protocol error. The open superblock
is closed, one protocol error is counted, and the line opens a new superblock.
Each missing subblock of the closed superblock is coded as 16 zero pixels (the
constant code 00 00 00 00, size code 3, and under ``FORCE_RAW``, raw zero
pixels, size code 63). A superblock closed by a protocol error
is encoded and written like any other, header included.

A superblock stays open until its sixteenth line or until a line of another
superblock arrives. Note that a superblock left open holds its surface busy
(section Busy count and records).

Partition
---------

Each partition pin is captured in a register inside the partition or driven from
one. The partition never sees the surface records. The allocator returns the
address of each grant's first slot, and the combiner forms the header address
from the superblock index.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - line ingest
     - pin registers with a two-entry skid buffer, beat counter, received mask,
       protocol-error detection, writes into the filling staging pair
   * - staging
     - four 64x64 macros as two pairs of 128-bit rows, one superblock a pair,
       row = subblock * 4 + pixel row. One pair fills while the other is read,
       ``LANES`` pixels a cycle. Four lanes read both macros of a row at once,
       and two lanes read the low macro of a row and then its high macro.
   * - subblock analyzer
     - takes ``LANES`` pixels a cycle from the encoding pair, minimum and
       maximum per channel, channel widths. Rows of subblocks missing from the
       mask read as zero.
   * - residual coder
     - form choice, residuals and the code bytes, in windows of 4 * ``LANES``
       bytes a cycle (16 bytes at four lanes, 8 at two)
   * - funnel packer
     - byte funnel into words of 32 * ``LANES`` bits, with the byte rotate split
       over two stages, writing the payload buffer
   * - payload buffer
     - two 128x64 macros side by side, 128 bits by 128 rows, two halves of 64
       rows, one superblock a half. A write is one packer word, a whole row at
       four lanes and one macro of a row at two (packer word w in row w / 2,
       the low macro for even w). A read is always a whole row.
   * - write former
     - allocation request once a superblock's slot count is known, then one slot
       (four link beats) whenever a credit is free, and the count of rows read
       out of each half
   * - header builder and tracker
     - 64 entries in flops (valid, surface, superblock index, outstanding count,
       all issued, superseded, header sent, ring halves). Headers are kept in
       one 128x64 macro, entry e in rows 2e and 2e+1.

Macro outputs are captured in registers before any logic. The macros have only a
typical timing view and carry a 10% derate at all corners. Logic is kept to
about 20 gate levels a stage.

The payload buffer is paced row by row. For each half the write former reports
how many leading rows it has already read out (``pack_rows_free``, 0 to 64). The
count is set to 0 when the packer hands over a superblock in that half
(``pack_done``), becomes r + 1 when payload row r has been captured in the
buffer's output register, and becomes 64 after the last row of the superblock's
last slot. Staging reads its row r for half h (at two lanes, both reads of the
row) only while r is below the count of h, and pauses in the middle of a
superblock when it is not. The codes of subblocks 0 to k take at most 64 (k + 1)
bytes, which is payload rows 0 to 4k + 3, and the packer writes no byte of
subblock k before staging row 4k + 3, the last row of that subblock, has been
read. The zero padding after subblock 15 follows the read of staging row 63,
which waits for a count of 64. Each packer write therefore lands at a payload
row no higher than a staging row already read, at either lane count and whatever
the word width, so the packer never writes a row that the write former has still
to read. Staging starts a superblock in a half only once the previous superblock
of that half has been handed over. It takes ``pack_done`` one cycle late, so
that the handover and the count of 0 it causes arrive together.

The write former reads beat 0 of its next slot into the payload buffer's output
register before it holds a credit, so a returning credit sends that beat in the
next cycle. The credit is spent, and the tracker counts the slot as issued, in
the cycle in which the slot is sent.

The tracker marks a header ready once all its slots are issued and all their
responses have returned, provided the entry is neither superseded nor already
sent. Ready headers leave in any order, one at a time, because the header link
has a single credit. An entry counts as sent from the cycle in which the ready
select picks it, not from ``hdr_valid``. The credit returns from the partition's
register on ``hdr_done``, with no bypass from the pin.

The write former raises ``alloc_req`` only while a tracker entry is free, and the
entry is taken at the grant. In a cycle with a grant, an entry that the supersede
compare matches (section Superseding) cannot be picked by the ready select.
Without this mask, an entry picked in the cycle of its own re-flush's grant
would become both sent and superseded. It would be dropped while its header rows
were still being read, the header of a superseded flush would be written, and
the entry would be freed twice.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - eviction stations
     - ``ev`` input registers and registered ``ev`` ready at the north edge
       (skid buffers), with a repeater stage for the two south streams
   * - slot allocator
     - per surface the ring base, ring size, header base, write pointer and two
       open-write counts. One grant a cycle, round robin over encoders.
   * - write combiner
     - three 64-byte slot buffers for each encoder (the ``wr_`` credits), one
       header register for each encoder outside the credits, header address,
       arbitration of whole bursts with a waiting header first on AW (at four
       lanes, while the port has room, the slots of the encoder with the most
       unwritten work first), AXI registers at the notch
   * - response router
     - B capture at the notch, decode of the ID, a repeater stage for the north
       partitions, payload responses to the partitions and header responses to
       the busy counts
   * - APB block
     - registers on ``pclk``, surface records crossed to ``clk`` by a request
       and acknowledge handshake, status crossed back continuously

The links to the north partitions (``u_enc0``, ``u_enc1``) run the length of the
spine from the notch and carry one repeater register in each direction. The
links to the south partitions have none. Because the eviction streams enter at
the north edge, the repeater on their path serves the two south partitions
instead.

``m_axi_awready`` and ``m_axi_wready`` drive the load enables of their channel's
output registers directly, because a registered ready would allow only one beat
every second cycle. They are the only top inputs not captured in a register.

A slot buffer may issue its AW once link beat 1 has arrived. The link sends the
four beats back to back, so beat 3 is in place before the second W beat is taken.
The combiner returns ``wr_credit`` when it takes the slot's second W beat. For a
north partition the credit goes from the combiner straight into the repeater
register, and for a south partition it leaves from the combiner's own register.
The W beats follow a write-order queue of four bursts, filled at AW issue. Its
last entry is kept for a header, so a header can issue while three payload
bursts wait for their W beats.

Throughput
----------

The encoder handles ``LANES`` pixels a cycle (a parameter of the package that
the testbench also reads). The plan named 4 lanes and accepted 2 to 4, and 2 and
4 are built, with the package set to 2 (below). A superblock then takes 256 / ``LANES`` cycles, which is 64 cycles at four lanes,
the same time that the slice needs to send its 64 beats, and 128 cycles at two
lanes. The package takes ``LANES`` from the define ``FBC_LANES`` when one is
given, and from its own default otherwise.

Two and four lanes are built. Three lanes are not, because a pixel row of four
does not split into three lanes and 256 / 3 is not a whole number of cycles. The
encode path stops elaboration with a message for 3 and for every value other
than 2 and 4. The code format, the header, the payload layout and the partition
pins are the same at both counts, and only the rate changes.

.. list-table:: Encode path at each lane count
   :header-rows: 1

   * - unit
     - four lanes
     - two lanes
   * - staging read
     - a 128-bit row, both macros of a pair
     - 64 bits, the low macro of a row and then its high macro
   * - subblock analyzer
     - four pixels a cycle, two compare stages before the running range
     - two pixels a cycle, one compare stage before the running range
   * - residual coder, residuals
     - all four channels in the cycle the subblock arrives
     - one channel a cycle, in the four cycles after the subblock arrives
   * - residual coder, windows
     - 16 bytes, four a subblock
     - 8 bytes, eight a subblock
   * - funnel packer
     - 128-bit words, a queue of five words
     - 64-bit words, a queue of nine words
   * - payload buffer write
     - a whole row
     - one macro of a row

The line ingest, the write former, the tracker and the payload buffer's 128-bit
read side do not change with the lane count. At two lanes a subblock arrives at
the coder at most once in eight cycles, so one residual network serves the four
channels in turn. The packer's queue holds one slot of tail writes and one word
more, which is nine 64-bit words at two lanes against five 128-bit words at four.

The lane count also sets the size. The partition's synthesis gives these cell
counts against the estimate of about 24,000. The tracker (about 10,700 cells),
the write former and the ingest do not scale with lanes. The first synthesis at
four lanes was of an earlier RTL, and the second is of the RTL that also builds
two lanes, synthesized by the partition's flow with the package default at 4.

.. list-table:: Partition cells after synthesis
   :header-rows: 1

   * - lanes
     - cells
     - run
   * - 4, first synthesis
     - 35,716
     - p1-fbc_enc-place
   * - 4
     - 35,237
     - synthesis of the two-lane RTL at four lanes, outside the runs table
   * - 2
     - 30,253
     - p10-fbc_enc-route

The lane count is set to 2, the built count nearest the estimate. The input rate
of each slice is then half a beat a cycle, and a superblock takes 128 cycles.
The partition stays about 6,000 cells over the estimate at two lanes. The
tracker's 64 entries are kept in flops with their compare and ready-select
logic (section Tracker depth), about 10,700 cells that no lane count changes,
so the partition's planned size is corrected to about 30,000 cells. The
four-lane datapath stays buildable, and CI runs a short bench run at four lanes
(``scripts/bench_lanes.sh``) beside the full bench at two.

At two lanes the partition placed 30,227 cells with a worst setup slack of
+98.5 ps at SS (run p10-fbc_enc-route). A trial placement of the four-lane RTL
in the same flow gave 34,785 cells and +58.7 ps. The worst path at both counts
is in the tracker.

Four encoders take 16 * ``LANES`` bytes a cycle (64 at four lanes) and the AXI
port carries 32. The compression ratio of a superblock is its 1,024 bytes over
what it occupies in memory, which is its payload slots and its 16-byte header::

    ratio = 1024 / (64 * slots + 16)

On the port a superblock takes two beats a slot and one beat for the header, so
four encoders need 4 * (2 * slots + 1) beats in one superblock time, in which
the port carries 256 / ``LANES`` beats. The input rate is therefore::

    rate = min(1, (256 / LANES) / (4 * (2 * slots + 1)))

.. list-table::
   :header-rows: 1

   * - slots
     - ratio
     - port beats (four encoders)
     - input rate, four lanes (64 beats)
     - input rate, two lanes (128 beats)
   * - 1
     - 12.8
     - 12
     - full
     - full
   * - 7
     - 2.21
     - 60
     - full
     - full
   * - 8
     - 1.94
     - 68
     - 64/68 = 94%
     - full
   * - 15
     - 1.05
     - 124
     - 64/124 = 52%
     - full
   * - 16
     - 0.98
     - 132
     - 64/132 = 48%
     - 128/132 = 97%

A ratio of 2:1 or better therefore means at most seven slots, and the input rate
is full there at either count. At four lanes and eight slots the payload alone
would pass as 2:1, but 17 beats a superblock cannot pass a 32-byte port, and the
encoders run at 94% of the input rate. At two lanes the port binds only when the
four encoders together need more than 62 slots in one superblock time, which
takes data that is nearly all raw. Where the port binds it throttles the
encoders, which pass the back-pressure to the slices through the ``ev`` ready
outputs. At two lanes the encoders also take only half a beat a cycle, so each
slice's ready output is low about half the time even where the port has room.

The combiner issues W beats back to back across bursts of different encoders.
Without contention a north encoder's credit loop (slot out, AW and W issued,
credit back, next slot out) takes 8 cycles, and three slot buffers cover 12 link
cycles. The early AW, the credit that skips the combiner's register and the
prefetched beat 0 keep the loop this short (sections Partition and Spine). One
encoder alone can therefore write a slot every four cycles (16 slots in 64
cycles). Because headers do not use the slot credits, one encoder writing raw
data (33 beats a superblock) keeps its full input rate on the link while the
other three run at 4:1 (three slots, seven beats each), 54 beats in all.

At four lanes that raw encoder's link carries a slot every four cycles without
an idle cycle, and its credits leave only 4 cycles of the loop to spare. The
other encoders send their few slots back to back once a superblock, so a raw
slot picked in turn behind their bursts would hold its credit too long, and the
link cycle that it loses is never made up. While the port has room, the
combiner therefore picks the slots of the encoder with the most work requested
from the allocator and not yet written, and the other encoders' slots leave one
write-order entry free for its next slot. A cycle shows room only when W has
nothing to send and no address waits, so a stalled AW counts as binding. Once
the port has shown no room for a superblock time it binds, and the pick is
round robin, so that the encoders with little work keep their input rate and
the port throttles the raw data. At two lanes a link needs a slot only every 8 cycles and the credits
leave 16 cycles to spare, so the pick is always round robin.

A raw superblock (16 slots) fills a whole payload half. Because the staging read
is paced by the rows already read out of that half (section Partition), the
packer refills a half while the write former is still reading it, and an
all-raw stream keeps 256 / ``LANES`` cycles a superblock.

The sustained workload run prints ``FIGURE superblock_cycles`` (steady-state
cycles between accepted superblocks of one encoder, the mean over encoders),
``FIGURE lanes`` and ``FIGURE order_latency_cycles``. The limits hold the first
to 256 / ``LANES`` and the last to 12.

.. list-table:: Measured throughput
   :header-rows: 1

   * - figure
     - four lanes, target
     - four lanes, measured
     - two lanes, target
     - two lanes, measured
   * - superblock cycles at seven slots (``+test=workload``)
     - 64
     - 64.00
     - 128
     - 128.00
   * - input rate at eight slots (``+test=workload``)
     - 94%
     - 94.3% (67.85 cycles)
     - full
     - 100% (128.00 cycles)
   * - superblock cycles of one raw encoder, others at 4:1 (``+test=raw_one``)
     - 64
     - 64.00
     - 128
     - 128.00
   * - superblock cycles with all four encoders raw (``+test=raw_one``)
     - 132
     - 132.00
     - 132
     - 132.00
   * - superblock cycles of one raw encoder and of the three others, each of
       them at 1, 2, 3 or 4 slots (3 or 15 at two lanes), the raw encoder on
       each slice in turn (``+test=raw_one``)
     - 64
     - 64.00 to 64.05
     - 128
     - 128.00
   * - superblock cycles of two encoders at 1, 2 or 3 slots (3 at two lanes)
       beside two raw encoders (``+test=raw_one``)
     - 64
     - 64.00
     - 128
     - 128.00
   * - superblock cycles of the two raw encoders in that case, at 1, 2 and 3
       slots (``+test=raw_one``)
     - 72.8, 78.2, 84.5
     - 72.90, 78.17, 84.53
     - 128
     - 128.00
   * - superblock cycles of three encoders at 3 slots beside a raw encoder,
       ``awready`` low 60% of the cycles (``+test=raw_one``)
     - 64
     - 64.00
     - 128
     - 128.00

The expected interval is the larger of 256 / ``LANES`` and 4 * (2 * slots + 1)
cycles. Where two raw encoders share the port with two at s slots, which keep
full rate, each raw encoder's expected interval is the larger of 256 /
``LANES`` and 66 * F / (F - 2 * (2 * s + 1)) cycles, F being 256 / ``LANES``.
These phases of the raw_one run measure superblocks 10 to 50 of each slice. A
measured interval passes when it lies no more than 0.5 cycles below it, and no more than
0.5 cycles above it at full rate or 5% above it where the port binds. In the all-raw phase the first 40 superblocks of each slice are not
measured, since the buffers take about 30 superblocks before the port throttles.
The ordering latency does not depend on the lane count, and the workload run
measures 10 cycles at both.

Ordering latency
----------------

The ordering latency runs from the B handshake of a superblock's last payload
response at the port to its header's ``m_axi_awvalid``. The limit is 12 cycles.
Without contention the path takes 10 cycles for a north partition.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - B port register
     - 1
   * - repeater in the spine
     - 1
   * - partition ``rsp_`` register
     - 1
   * - tracker count update and ready select
     - 1
   * - header macro, two rows
     - 2
   * - partition ``hdr_`` register
     - 1
   * - repeater in the spine
     - 1
   * - combiner header register
     - 1
   * - arbitration and AW port register
     - 1
   * - total
     - 10

A south partition has no repeaters and takes 8 cycles. Because a header bypasses
the slot credits and wins the next AW slot, payload traffic adds at most one
cycle while ``m_axi_wready`` is high. Its W beat follows the beats already
committed, which AXI allows. While W is stalled, a header can also wait for the
W beats of earlier bursts, both for the header link's credit, which returns once
the encoder's previous header beat has left, and for a write-order entry. Those
cycles are contention. The workload run reports the largest latency less the
cycles in which ``m_axi_awready`` was low or the AW channel carried another
burst, and measures 10 cycles. By the same count the stalls run, in which W
stalls too, reaches 17 cycles at two lanes and 19 at four lanes with release
1.3's slot pick.

Tracker depth
-------------

A superblock holds a tracker entry from its allocation until the spine has
issued its header. At seven slots and without contention the entry is held for
about 50 cycles plus the memory's response latency.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - allocation request and grant, through both repeaters
     - 5
   * - seven slots on the ``wr_`` link, four beats each
     - 28
   * - last slot to the port and its two W beats
     - 5
   * - memory response latency
     - L
   * - ordering latency
     - 10
   * - header AW and W issued, ``hdr_done`` back
     - 3
   * - total
     - 51 + L

At four lanes an encoder allocates one entry every 64 cycles at full rate, and
64 entries last 64 * 64 = 4,096 cycles. The tracker therefore covers a response
latency of about 4,000 cycles (3.6 us) at full rate, and twice that at two
lanes, where the entry is held for up to 83 cycles plus the response latency
at 15 slots (60 link cycles), and 64 * 128 - 83 = 8,109 cycles are covered.
Longer latencies, or superseded entries
waiting for their responses, make an allocation wait for a free entry, which
throttles the encoder through its ready output and loses no data.

Rings and surface records
-------------------------

Ring size
~~~~~~~~~

Each surface's payload goes into a ring of 64-byte slots. The allocator hands
out contiguous slots and never splits a superblock over the end of the ring. A
superblock that does not fit before the end starts at slot 0. A wrap therefore
skips at most 15 slots. A grant of n slots starts at the write pointer p, or at
slot 0 if p + n is larger than the ring size, and the pointer then moves to the
grant's first slot plus n. A ring size below 16 slots is refused by the register
block, and a ring size of 0 means that the surface is not programmed. The
allocator grants nothing on it.

Software must size each ring so that it holds all payload written since the last
completed whole-surface flush of that surface began, plus 15 slots. The headers that are
live in memory point to payload written in that time, and a partial flush adds
payload without freeing any.

Applying a surface record sets the write pointer to 0, and so does the record
reload after a core reset. Payload written before that point is then no longer
protected. A surface is reprogrammed (or the core reset) only before a
whole-surface flush, or else the new ring must not overlap the old one.

Open writes in each ring half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload writes of different tracker entries use different AXI IDs, and memory
may complete them in any order. To avoid a new write to a slot overtaking an
older write to the same slot, the allocator keeps for each surface an open-write
count for each half of the ring. The upper half starts at slot size/2 (rounded
down), and the lower half holds the slots below it.

A grant proceeds only if each half whose first slot lies inside the granted
range has a count of zero. The grant adds one to the count of each half it
touches (``alloc_half``). When the entry has issued all its slots and all their
responses have returned, ``sts_retire`` subtracts one from each half in
``sts_retire_half``. A request that must wait does not hold up requests of other
encoders.

The rule guarantees only that no two writes to one slot are open at once. It
does not keep payload alive, and a superblock that is not flushed again loses its
payload once the ring wraps over it. The ring size rule above prevents that for
the payload that live headers point to.

Superseding
~~~~~~~~~~~

A superblock can be flushed twice. At allocation, the tracker marks as
superseded any open entry of the same surface and superblock whose header has
not yet been sent. A superseded entry writes no header. It is dropped, and
``sts_drop`` reports it, in any cycle in which it is valid, superseded and fully
issued and its count of outstanding responses is zero. The drop is taken from
this state and not from the arrival of a response, because an entry superseded
after its last response had returned would otherwise never be freed.

An entry whose header has already been sent is left alone. It stays open until
the spine has issued the header (``hdr_done``), and only then is its entry
freed. All headers of one encoder use one AXI ID and the header link holds one
header at a time. The newer header is therefore issued after the older one and
lands last. This holds only within one encoder, so software must send every
flush of one superblock through the same slice. Across slices the order of the
headers is free.

Busy count and records
~~~~~~~~~~~~~~~~~~~~~~

The spine keeps a busy count for each surface. The count rises by one when a
superblock opens (``sts_open``) and falls by one when its header's AW issues or
at its drop notice (``sts_drop``). A superblock counts as open from the cycle in
which its first beat is written into staging. While staging is full, up to four
beats of ``ev0`` or ``ev1``, and six of ``ev2`` or ``ev3``, wait ahead of that
uncounted. The surface stays
busy while the count is not zero, and also until each encoder's latest header
for that surface has its write response. For this the spine numbers the headers
of each encoder and keeps, for each encoder and surface, the sequence number of
the latest header and a waiting flag. The flag is set at header issue and
cleared by the response with that number. One encoder's headers share one ID and
complete in issue order, so this is equivalent to counting each superblock until
its header's write response. An encoder may have at most 62 header writes
unanswered, and beyond that its header issue stalls.

A surface's records are shadowed in the register block. A write to the last
register of a surface commits the whole record, which crosses to ``clk`` in one
transfer. The core applies a committed record only when the surface is idle,
and then sets its write pointer to 0. A surface whose record in force
has a ring size of 0 has nothing granted, and a record committed to it is
applied at once. ``STATUS.PENDING`` of the surface is set from the commit until
the record has been applied. The APB side holds it from the commit until a
status snapshot confirms that the record has reached the core, and the core
holds it from then until the apply.

Applying a record leaves the open-write counts of the ring halves as they are.
A header's write response can reach the spine before the same entry's
``sts_retire``, so a surface can be idle while its last entry still counts in a
half.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - relation
   * - ``clk``
     - ``clk`` (top and partition)
     - 0.889 ns
     - 10 ns
     - core
   * - ``pclk``
     - ``pclk`` (top only)
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

The uncertainty is 27 ps for setup and 8 ps for hold in both modes. The sign-off
modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are
static. The top and the partition time them over four core cycles (a multicycle
of 4 for setup and 3 for hold from the pins), because in test they change only
between shift and capture, a whole shift period ahead of the next edge, which
the top's scan-shift testbench asserts. In ``shift`` both are held at 1 by case
analysis, and both clocks run at 100 MHz.

Clock gates are instances of the kit's integrated clock gate behind a wrapper,
with the test enable on ``scan_en``. A gate is open while its domain's reset is
asserted, because flops behind a gate must see clock edges to take their
synchronous reset. The only signals between the two clock domains are the record
requests and transfers, the status counts and bits, ``FORCE_RAW`` and the two
resets, and the core's mask of missing records. Single bits cross through a
two-stage synchronizer, and so does that mask, whose bits are independent.
Records and counts cross by a request and acknowledge handshake, which never
samples a value while it changes.

Resets
------

Structure
~~~~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active
low, asserted asynchronously and released through a two-stage synchronizer in
their own domain. Because ASAP7 scan flops have no asynchronous reset, all other
flops reset synchronously.

The spine registers its synchronized core reset once more for each partition,
and each partition synchronizes it again at its ``rst_n`` pin (two stages). The
spine's own logic takes its reset through the same number of stages (2 + 1 + 2),
so all core flops leave reset in the same cycle. In ``test_mode`` the
synchronizer outputs are held inactive.

The record crossing has logic on both sides. Each side is held in reset by
either domain's reset, each reset being synchronized into the other domain. A
reset of one domain alone therefore leaves no half-done handshake. A record is
applied only when its transfer is complete.

While a domain is in reset, no port of that domain accepts a transfer. The
``ev`` ready outputs, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``
fall within 2 ``clk`` cycles of ``rst_n`` asserting, because the assertion passes
the first synchronizer at once, and stay low during a core reset.
``apb_pready`` is low during an APB reset. ``m_axi_bready`` rises within 6
``clk`` cycles after ``rst_n`` is released, and ``apb_pready`` within 3 ``pclk``
cycles after ``presetn`` is released.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is the reset of the whole write path. It clears the four partitions,
the open superblocks and tracker entries, the slot buffers, the busy and
open-write counts, the protocol and write error counters, and the core's copies
of the surface records. The memory interface's write port must reset with
``rst_n`` too. With bursts or responses open it would otherwise keep a half-sent
burst, complete it with the first W beat after the reset, and deliver stale
responses to reused tracker entries.

After a core reset each slice abandons any transfer in progress and sends its
open superblock again from beat 0 of the superblock's first line. The partition
counts beats from reset, and a stream that resumed in the middle of a line would
be misaligned.

The APB registers keep their values. After the reset the core sends its mask
of missing records (all eight) across, and the APB side sends each committed
record in turn. A record transfer takes at most 6 ``pclk`` plus 6 ``clk``
cycles, and a commit waits at most one transfer. With no commit meanwhile, the
``ev`` ready outputs rise at most 8 x (6 ``pclk`` + 6 ``clk``) cycles after
``rst_n`` is released. ``STATUS.READY`` shows this. A commit whose setup phase
starts one ``pclk`` cycle or more after ``rst_n`` asserts completes without wait
states, and the core takes the record with the reload.
Payload written before the reset without its header is left unreferenced in the
ring.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` clears the APB registers, the shadow and committed records, the
``pclk`` side of the status crossing, and both sides of the record crossing. A
record transfer in progress is abandoned, and the core keeps the record it had.
The core's records in force and its pending records are not affected, and
traffic continues. Surface registers then read 0 until software programs them
again. A core reset before that reloads these zero records, which leaves those
surfaces unprogrammed. ``STATUS`` and the counters are crossed again within a few
``pclk`` cycles.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The specified lengths are derived as if each reset had to stay asserted until
each synchronizer and pipeline stage that it must clear has seen it, including
the other domain's side of the crossing.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ``clk`` cycles
   * - spine synchronizer asserts (asynchronously)
     - 0
   * - the spine's three further stages (a partition sees it after the first)
     - 3
   * - clock gates open (enable captured in the low phase)
     - 1
   * - core flops take their reset
     - 1
   * - core flops, in all
     - 5
   * - ``pclk`` side of the crossing samples the core reset (one ``pclk`` period
       plus setup and hold, 10.2 ns)
     - 12
   * - required, the longer of the two
     - 12

``rst_n`` must be asserted for at least 16 ``clk`` cycles (14.2 ns). The
crossing sets the length, and 4 cycles are margin.

.. list-table:: ``presetn``
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ``pclk`` cycles
   * - ``pclk`` synchronizer asserts (asynchronously)
     - 0
   * - clock gates open
     - 1
   * - ``pclk`` flops take their reset
     - 1
   * - ``clk`` side of the crossing samples the reset, two stages, and resets
       (under 4 ns)
     - 1
   * - required
     - 3

``presetn`` must be asserted for at least 4 ``pclk`` cycles (40 ns), one cycle
of which is margin. The two resets may overlap in any way. At other clock
periods ``rst_n`` must also last one ``pclk`` period plus 4 ``clk`` cycles, and
``presetn`` 3 ``pclk`` cycles plus 5 ``clk`` cycles.

Of these minimums the design as built uses 2 ``clk`` cycles of ``rst_n`` (with
``pclk`` running) and 2 ``pclk`` cycles of ``presetn``, and the rest is margin.
Every synchronizer asserts its output at once and holds it for two cycles of its
own clock after its input is released, so the stages after it see the reset
however short it was.

Port budgets
------------

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. What the top
keeps inside is the period less the budget and the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - inside (in, out)
   * - ``ev*``
     - 490 ps
     - 445 ps
     - 372 ps, 417 ps
   * - ``m_axi_*``
     - 355 ps
     - 355 ps
     - 507 ps, 507 ps
   * - ``apb_*``
     - 4.0 ns
     - 4.0 ns
     - 5.97 ns, 5.97 ns

Top inputs are captured in registers at their edge, except ``m_axi_awready`` and
``m_axi_wready``, which have the 507 ps to the load enables of their channel's
output registers. Top outputs come from registers.

Partition pins
~~~~~~~~~~~~~~

Each link between the spine and a partition runs from a register on one side to
a register on the other, and each hop has 889 - 27 = 862 ps. The partition
registers each pin next to the pin, and its share is only the pin-to-register
path. The rest belongs to the spine, which carries the launching register's
clock-to-output time, the spine wire with its buffers, and the clock difference
between the spine's tap and the partition's tap.

The repeater registers bound each hop to about 150 um (for example from the
mid-spine repeater to the far end of a north partition's pin edge). With an
allowance of 1 ps a micrometre for buffered wire at the slow corner, 70 ps of
clock-to-output and 55 ps for the tap spread (20 ps) and 5% OCV on the clock
paths after the bar (about 35 ps), the spine needs about 280 ps.

The budget in force is 400 ps (45% of the period) as input and output delay on
every partition pin but the scan inputs, in both directions. The spine's share of each hop is then
400 ps, 120 ps more than its estimate, and the partition keeps 462 ps for a path
from the pin to its register, which needs far less. The first estimate gave the
partition pins the eviction ports' 490 ps and 445 ps, which would give the
spine a further 90 ps and 45 ps that it does not need. One figure for every pin and both directions
keeps the constraints the same for all links.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - input delay
     - output delay
     - inside the partition
   * - the links and ``rst_n`` in ``func``
     - 400 ps
     -
     - 462 ps
   * - ``scan_en`` and ``test_mode`` in ``func``, over four cycles
     - 400 ps
     -
     - 3.13 ns
   * - ``scan_in`` in ``func``
     - 594.5 ps
     -
     - 267.5 ps
   * - every output in ``func`` (the links, ``scan_out``)
     -
     - 400 ps
     - 462 ps
   * - every pin in ``shift`` but ``scan_in``
     - 4.5 ns
     - 4.5 ns
     - 5.47 ns
   * - ``scan_in`` in ``shift``
     - 5.15 ns
     -
     - 4.82 ns

``rst_n`` is timed as recovery at the reset synchronizer. Each scan input is
driven by a lockup latch in the spine, which passes its bit only after the
falling edge, so its input delay is half the period plus 150 ps for the latch
and its short wire. In ``shift``, ``scan_en`` and ``test_mode`` are held at 1 by
case analysis. The minimum input
and output delays are 0 on all pins, inputs are driven by a BUFx4 cell and
outputs carry 10 fF. Hold across these hops is timed flat, with both taps and
OCV.

.. list-table:: Flat timing across both levels
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - worst setup slack on a spine-partition hop, SS
     - at least 0
     - see runs
   * - worst hold slack on a spine-partition hop, FF
     - at least 0
     - see runs

Floorplan
---------

Outline and regions
~~~~~~~~~~~~~~~~~~~

The outline is a rectangle with a notch in the middle of its south edge, where
the memory interface's write queue sits. The spine runs from the north edge down
to the notch, and two partitions sit on each side of it. The east pair is
mirrored, and each partition has its pins on the edge that faces the spine.

The first outline below was planned before synthesis, for 53% partition
utilization and a partition aspect of about 1:1.5.

.. list-table:: First outline
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - orientation
   * - ``u_enc2`` south-west
     - 0 to 80
     - 0 to 120
     - R0, pins east
   * - ``u_enc0`` north-west
     - 0 to 80
     - 130 to 250
     - R0, pins east
   * - ``u_enc3`` south-east
     - 130 to 210
     - 0 to 120
     - MY, pins west
   * - ``u_enc1`` north-east
     - 130 to 210
     - 130 to 250
     - MY, pins west
   * - spine
     - 80 to 130
     - 40 to 250, plus the legs beside the notch
     -
   * - notch
     - 90 to 120
     - 0 to 40
     -

The channel between the north and south partitions is 10 um, within the limit of
12 um for plain channels.

The outline is resized from the first placement of the partition, at 53%
utilization, the same aspect and the same spine width. The partition's floorplan
stage takes its die from the cell and macro area of the netlist that it reads,
with 1.5% added for the cells that placement adds. The top's floorplan stage
builds its die from the partition's size, two partition widths and the spine
across and two partition heights and the channel high, rounded up to whole sites
and rows, with the notch cut out of the die polygon.

.. list-table:: Resized outline
   :header-rows: 1
   :widths: 34 22 24 20

   * - figure
     - first outline
     - resized
     - run
   * - partition cells
     - about 24,000 (estimate)
     - 35,568 synthesized, 35,047 placed
     - p2-fbc_enc-place
   * - partition cell area, macros excluded (um²)
     - not known
     - 5,572
     - p2-fbc_enc-place
   * - partition width x height (um)
     - 80 x 120
     - 98.928 x 146.880
     - p2-fbc_enc-place
   * - partition utilization (cells, taps and macros over the core)
     - 53% (planned)
     - 53.0%
     - p2-fbc_enc-place
   * - spine cells
     - about 15,000 (estimate)
     - 41,534 synthesized, 44,071 placed
     - p2-thyme_fbc-place
   * - spine width (um)
     - 50
     - 50.004
     - p2-thyme_fbc-place
   * - channel (um)
     - 10
     - 10.224
     - p2-thyme_fbc-place
   * - die width x height, bounding box (um)
     - 210 x 250
     - 247.860 x 304.020
     - p2-thyme_fbc-place
   * - notch width x depth (um)
     - 30 x 40
     - 30 x 40
     - p2-thyme_fbc-place

The resized outline was the frozen outline of the four-lane design until the
lane count was set (below). Its bounding box is 75,354 um² (0.0754 mm²), and
the die polygon without the notch is 74,154 um². Clock trees, hold repair and
routing raised the partition's utilization above the 53% at which it was sized,
to 58% of the core after routing (run p3-fbc_enc-route) and 55.98% on run
p9-fbc_enc-route.

Both levels are larger than planned. A four-lane partition had about 35,000
cells against an estimate of 24,000 (30,253 at two lanes), and the spine has 39,118 logic cells (41,534 synthesized
cells less buffers and ties, run p2-thyme_fbc-place) against 15,000. The
estimate did not count the spine's storage in full. The combiner's slot buffers
and header registers alone hold 7,292 flops, and the eviction stations, the north
repeaters and the copies of the surface records follow. The first synthesis
(p1-thyme_fbc-place) gave 65,997 cells. Loading the register banks through clock
gates instead of hold multiplexers, and keeping a header sequence number per
encoder and surface in place of a queue of surfaces, brought the spine within
sign-off's size bar at the top, which is 1.5 times the 30,000 cells of the
top's locked limits. The requirements estimate the spine at about 15,000 cells,
so the locked figure is twice the estimate.

The outline is frozen again for the lane count of 2 (section Throughput). The
partition's floorplan stage now adds 8.7% to the netlist's cell area, the growth
from the floorplan to the routed design on run p9-fbc_enc-route (5,575 um² of
cells at the floorplan, 6,061 um² of cells and taps after routing), so that
utilization after routing comes to 53%. The top's die follows from the
partition by the same rule as before.

.. list-table:: Outline at two lanes
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run
   * - partition cells
     - 30,253 synthesized, 30,227 placed
     - p10-fbc_enc-route
   * - partition cell area at the floorplan, macros excluded (um²)
     - 4,894.8
     - p10-fbc_enc-route
   * - partition width x height (um)
     - 96.768 x 144.720 (1:1.496)
     - p10-fbc_enc-route
   * - partition utilization after routing (cells, taps and macros)
     - 53.26%
     - p10-fbc_enc-route
   * - die width x height, bounding box (um)
     - 243.54 x 299.70, 72,989 um², with a 50.004 um spine and a 10.224 um
       channel
     - p11-thyme_fbc-grt

Pins and layers
~~~~~~~~~~~~~~~

Partitions route on M1 to M5. The top owns M6 and M7 over the whole die, and M8
and M9 carry power.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - place
     - layers
   * - ``ev*``, ``scan_*``, ``scan_en``, ``test_mode``
     - north edge of the spine (about 640 pins on 50 um)
     - M5 and M7, alternating
   * - ``m_axi_w*``, ``clk`` and ``rst_n``
     - top face of the notch, ``clk`` and ``rst_n`` in the middle (293 pins on
       30 um)
     - M5 and M7, alternating
   * - ``m_axi_aw*``
     - west face of the notch
     - M4 and M6, alternating
   * - ``m_axi_b*``
     - east face of the notch
     - M4 and M6, alternating
   * - ``apb_*``, ``pclk``, ``presetn``
     - east edge at the channel, routed along the channel to the spine
     - M4 and M6, alternating
   * - partition pins
     - the partition's spine-facing edge
     - M4

The legs of the spine beside the notch are about 7 um wide between the
partition halos and the notch. They hold no rows and no cells, only the wires
to the notch's side faces. With logic placed there, registers on the two legs
were joined by nets that the global router took straight through the notch,
where there is no track (run p4-thyme_fbc-route). A constant output port gets a
tie cell of its own beside its pin.

Three kinds of buffer are placed by the top's placement stage after global
placement. A net that reaches both south partitions gets a buffer beside each
of their pins. A partition output whose nearest load lies more than 8 um from
the pin gets a buffer beside the pin, because the partitions drive their
outputs from small cells (6.4 ps/fF at SS in the view). A south stream net
longer than 100 um, from the skid stage beside its station to the partition's
pin, gets a buffer halfway, because its INVx2 driver went over the slew limit
on the routed wire (runs p10-thyme_fbc-route and p11-thyme_fbc-grt).

Within a partition the pins are ordered along the edge by link, with each group
facing its spine unit. The ``in_`` pins lie toward the north end of the edge,
where the eviction stations are, and the allocation, write, header and response
pins toward the south end, nearest the notch. The order is the same in all four
instances, which share one netlist.

Macro columns
~~~~~~~~~~~~~

The seven macros of a partition stand in two columns. The four staging macros
(64x64, 8.36 x 28.0 um each, 112 um in all) form a column against the outer
edge. The two payload macros and the header macro (128x64, 8.36 x 33.6 um each,
101 um in all) form a second column midway across the partition, with the header
macro at the bottom. In the
partition's own frame, with its pins on the east edge, the macros are placed MY
so that their pins face the partition pins. Data flows from the ingest registers
at the pin edge to the staging column, back through the analyzer, coder and
packer to the payload column, and out through the write former to the pins.

Clock tree
----------

The core clock is distributed by a scripted H-tree on M6 and M7. It starts at
the ``clk`` pin on the notch's top face. A trunk on M7 runs up the spine to the
centre of the channel, a bar on M6 spans the spine, and legs on M7 run north and
south to the ``clk`` pins of the four partitions, at the middle of their
spine-facing edges. The spine's own leg runs beside the trunk and ends in two
taps level with the partition taps, one north and one south of the bar. Each
spine tap feeds the spine's sinks on its side. The notch puts the trunk's start
off centre, and the balance is made in the bar and legs.

Clock budget
~~~~~~~~~~~~

Every sequential sink on ``clk`` is clocked inside one window: the partitions'
flops, the spine's flops, gated or not, and the lockup latches. The partitions
set the window, since their latency from the ``clk`` pin is fixed once a
partition is routed, and the spine's tree is built to fall inside it. The
figures below are nominal arrivals, without the 5% derates, from the tap
report of the routed top of run p9-thyme_fbc-route and the partition views of
run p9-fbc_enc-route.

.. list-table::
   :header-rows: 1

   * - segment
     - SS
     - TT
     - FF
   * - ``clk`` port to each partition tap
     - 192.4 to 194.0 ps
     - 149.5 to 151.0 ps
     - 125.4 to 126.9 ps
   * - partition ``clk`` pin to its flops
     - 252.9 to 318.0 ps, mean 287.1 ps
     - 191.9 to 246.6 ps, mean 215.6 ps
     - 157.9 to 207.1 ps, mean 176.3 ps
   * - partition ``clk`` pin to its register files
     - 177.7 to 206.8 ps
     - 137.1 to 161.4 ps
     - 113.9 to 135.8 ps
   * - window of the partitions' flops, from the ``clk`` port
     - 445.3 to 512.0 ps (66.7 ps)
     - 341.4 to 397.6 ps (56.2 ps)
     - 283.3 to 334.0 ps (50.7 ps)

The limits are a window of at most 100 ps that ends at or below 595 ps at SS,
and a tap spread of at most 20 ps at SS, TT and FF. The partitions' flops take
66.7 ps of the window at SS, so the spine's flops and latches are held to the
same mean and must stay below 445.3 + 100 = 545.3 ps and above
512.0 - 100 = 412.0 ps. With the full tap spread of 20 ps the partitions' own
window grows to about 85 ps, which leaves the spine 15 ps on either side. The
window ends near 512 ps at SS, 83 ps inside the insertion limit.

The register files may stand ahead of the window. A register file launches its
read data about 200 ps after its clock and needs 50 ps of hold on its write
inputs, so it is clocked from buffers of its own that switch 90 to 150 ps ahead
of the earliest flop of its partition at the tree stage. In the routed partition
of run p9-fbc_enc-route the register files' clock pins lead its earliest flop by
46 to 75 ps at SS. The target script reports the register files on a line of
their own and holds each to at most 150 ps ahead of the window, or inside it,
and never after it. At FF the latest register file lies 0.8 ps inside the
window, which starts at a flop of another partition, and the window is the same
with it (run p15-thyme_fbc-route).

The requirement's clock skew of at most 100 ps is therefore met over the
registers and latches but not over every ``clk`` sink. With the register files
the arrivals spread over 146.7 ps at SS in flat timing (run release-1.3), and
the target script reports that figure as ``clock_skew``, which stands on the
open-item list. Bringing the register files within 100 ps of the latest flop
needs a new partition clock tree.

Spine tree
~~~~~~~~~~

The H-tree is built by ``flow/thyme_fbc/htree.tcl``, which the tree stage
sources. Its buffers (BUFx16f, named ``htree_*``) are placed by query at points
computed from the four partition ``clk`` pins, with the bar midway between the
north and south pins and the trunk midway between the west and east ones, off
the M5 and M8 straps. The global router does not hold clock nets to a layer
range, so the H-tree's nets are routed alone on M6 and M7 first and their guides
replace the general ones.

The spine's tree is built from its two taps by the tree builder, on one
latency target: the taps' mean arrival plus the mean latency of the partition's
flops from its ``clk`` pin, which the session that writes the partition views
records beside them (287.1 ps at SS for run p9-fbc_enc-route). Every sink of the
spine counts toward it, and a clock gate's own delay counts inside its branch.
The steps are these.

- The spine's clock gates on ``clk`` are 4x cells before the tree is built. The
  wrapper's ICGx1 took up to 114 ps to drive its branch at SS, where a gate
  beside its first buffer took 32 ps.
- Each spine tap gets delay buffers until the mean of its side's sinks is within
  half a buffer of the target. The delay that matches the partitions therefore
  sits once, at the tap, and not in front of individual registers.
- The builder balances each gate's branch with delay buffers ahead of the gate,
  against the branch as it stands before long leaves are split. A leaf whose
  registers arrive more than 15 ps after the target loses the builder's delay
  buffer nearest to it on its path.
- A gate whose registers arrive more than 15 ps before the target gets one
  ``BUFx12f`` at its clock pin for each stage of lead.

At the tree stage on the placement of run p9-thyme_fbc-route, this gave spine
arrivals of 429.3 to 508.9 ps at SS (mean 479.3 ps) against a target of
478.4 ps, where one tap at the north end of the spine, the tree builder's own
balance and delay buffers in front of early port registers had given 478 to
686 ps. From one tap, the tree reached the notch 230 um away, and the spine's
flops arrived 372 ps after the tap against 287 ps inside a partition. Routed,
flat timing read the spine's flops and latches at 404.9 to 527.1 ps at SS, and
the window over every flop and latch of both levels at 122.2 ps at SS and
77.4 ps at FF, with a largest insertion of 527.1 ps (run p10-thyme_fbc-route).
The routed spread is about 40 ps wider than the estimate of the tree stage.

Lockup latches (section Test) are spine sinks like any other, so each is
clocked at the latency of the registers that launch into it.

Inside a partition, the register files are clocked from buffers of their own
as above, and the chains are reordered by clock leaf after the tree. The 64
tracker key gates are 4x cells outside the tree builder, because the trees'
buffers over the compare logic kept detailed routing from converging (run
p6-fbc_enc-route). A key's 25 flops lie in the bit slices of the compare and
header logic, up to 100 um apart. Each key gate drives one ``BUFx6f`` leaf for
every cluster of its flops within 20 um (up to six), and each key is then
balanced against the mean register arrival: a key more than 10 ps late has its
gate moved up one tree level where the gate's enable keeps the slack for it,
and a key more than 10 ps early gets delay buffers ahead of its gate. Every
other clock gate is balanced the same way, with delay buffers only: the tree
builder placed the write former's and the header registers' gates so that
their registers came out 40 to 50 ps ahead of the mean at SS once routed (run
p8-fbc_enc-route), and a gate whose registers are more than 15 ps early now
gets one ``BUFx12f`` for each 17 ps. A leaf whose buffer and flops span more
than 70 um is split by k-means into clusters of at most 25 um, each with a copy
of the buffer at the same level. Under a clock gate the builder's clusters
ignore their diameter, and two such leaves gave 67.6 ps of clock slew at TT.

Keys whose gates cannot move up stay late, up to 45 ps on the tree stage's
estimate. Every partition register lies on a port path, because ``scan_en``
reaches them all, so each must be clocked within 44.45 ps (5% of the period)
of the mean register arrival at every corner. A stage after the eco
(``make fbc_enc-clock``) reads each register's arrival as sign-off does, the
middle of its early and late arrival against the mean of all registers, and
gives the clock buffer ahead of any register more than 40.45 ps off a faster
or slower threshold flavour. A flavour swap keeps the cell's layout, so it
needs no new wire. A swap that costs setup at SS or hold at FF is taken back.

On the routed top the eco gives the earliest tap's buffer the drive that
narrows the spread of the six taps most, read on the extracted parasitics.
The tap report (``make taps``) gives each tap's arrival at SS, TT and FF, and
flat timing (``make flat-timing``) gives the window, the insertion and the
register files' arrivals at SS and FF across both levels.

Hold between spine registers and partition port registers on different taps
must close under 5% OCV at both corners. With every register near the same
latency of about 480 ps at SS, the derates open about 48 ps between an early
launch and a late capture of the same edge, several times the 8 ps hold
uncertainty. Hold repair adds delay cells for it, and every cell that hold
repair adds is moved onto the register or partition pin that it feeds, so that
no delay cell drives a long wire.

``pclk`` drives only the APB block, the ``pclk`` side of the crossings and scan
chain 4. It is built by the ordinary clock tree synthesis of the spine. The APB
block's registers lie along the channel toward their pins, and its leaves are
split beyond 30 um of span, where the spine's are split beyond 50 um, since
APB leaves of 43 to 50 um gave 74.3 ps of clock slew at TT (run
p8-thyme_fbc-route).

Power
-----

Grid
~~~~

A partition has M1 and M2 rails and M5 straps, and its M5 straps are its power
pins. The straps are 0.12 um wide, in VSS and VDD pairs 0.072 um apart on a
5.4 um pitch, starting 0.3 um from the core edge. Rails that end at a macro's
halo are fed from one side only, so the middle column is moved by up to half a
pitch to the place where pairs lie nearest its rows on both sides (1.6 um). At
5 um of rail between a halo and the first strap, the partition read 1.14% of
drop (run p3-fbc_enc-route). A 2.7 um pitch took so much of M4 and M5 between
the middle macros that global routing did not converge. The regular pairs
cross the staging macros' 0.1 um M4 supply bars only near their ends, so one
more pair runs over the middle of the staging column. The last regular pair
ends 4.4 um short of the core's east edge, so one more pair runs 0.5 um inside
that edge.

The top owns M8 and M9 as a mesh over the whole die. Each net has 0.6 um M8
straps, with 1.0 um between a VSS and a VDD strap, on a pitch of about 3.57 um
that is fitted a whole number of times between the two partition rows, so that
all four partitions see one pattern. Each net has 1.6 um M9 straps every 5.4 um.
M8 reaches the partition and spine M5 straps through stacks of one column of at
most eight cuts at a 78 nm pitch, which keeps the V6 cuts 45 nm apart and the M6
pads within their 640 nm width limit.

The spine's M5 straps stop 0.3 um short of the partitions' north and south
edges and 1 um short of their east and west edges. At 1 um on all sides they
missed the outer rails of the channel rows, which were then fed only from the
spine, 80 um away at the channel's ends (run p8-thyme_fbc-route).

The partition's abstract gives each M5 strap as pieces one rail pair (1.08 um)
long, overlapping by 0.7 um. The top's drop analysis joins each pin shape of a
hardened block at its middle, and a single shape for each 145 um strap drew the
partition's whole current there (3.69% on VDD at the top, run
p5-thyme_fbc-route). The overlap keeps every M8 crossing inside one piece,
because the grid builder drops a stack that no single pin shape holds whole.

The static IR drop limit of 2% of the supply is shared between the levels,
because their drops add: 0.5% inside a partition (from its M5 pins to the rails)
and 1.5% at the top (from the bumps to the partition and spine straps). At the
typical corner (0.7 V) these are 3.5 mV and 10.5 mV on each net.

Each SRAM macro is counted with at least 3 mW. The macro Liberty files already
carry clock-pin energy. The power report is read first, and only a macro that
counts with less is given the difference.

Bumps
~~~~~

Bumps are 16 um pads on a regular grid. Each is modelled as source points along
the M9 straps under its pad and given to sign-off as power sources.

The pitch follows from a power estimate that includes the logic. Its basis is
the typical corner at 1.125 GHz with no clock gating:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part
     - power
   * - 28 macros at 3 mW
     - 84 mW
   * - logic, 111,000 cells at 1.0 uW a cell
     - 111 mW
   * - total, rounded up
     - 200 mW

The logic allowance is about twice a bottom-up estimate, which takes about
32,000 flops at 1 fJ a cycle (clock pin, internal clock power from the Liberty,
and the tree's share) and the other 79,000 cells at 0.2 fJ a cycle (about 1.5 fF
switched at 15% activity, with internal power). On the die of 51,300 um² the
estimate gives 3.9 W/mm², 0.29 A, and a current density J of 5.6 uA/um².

The first placements have more cells than planned (section Floorplan). At their
counts, 45,727 flops and about 160,000 other cells, the bottom-up estimate is
about 87 mW, which the logic allowance still covers, and the larger die lowers
the current density. The pitch derived below therefore stands.

Each net's mesh acts as a sheet of R = 0.40 ohm/sq * 10 / 2 = 2.0 ohm/sq in each
direction. Around a bump of pitch P, with the pad's source points taken as a
disc of radius a = 5 um and the cell as a disc of radius b = P / sqrt(pi), the
largest drop across the mesh is::

    dV = (R * J / 2) * (b^2 * ln(b / a) - (b^2 - a^2) / 2)

.. list-table::
   :header-rows: 1

   * - bump pitch of one net
     - mesh drop
     - with 20% for the macro columns
   * - 40 um
     - 2.9 mV
     - 3.5 mV
   * - 50 um
     - 5.5 mV
     - 6.6 mV
   * - 60 um
     - 9.1 mV
     - 10.9 mV

A 40 um cell that holds a staging column draws about 20% more than the average
cell, hence the last column.

The sign-off power figure of the routed design replaces the estimate: 242 mW at
the typical corner, four partitions at 57.1 mW each (their seven macros at 3 mW
or more among it) and 13.9 mW of spine. On the die of 0.0742 mm² that is
3.3 W/mm², or 346 mA on each net at 0.7 V. The bumps stand on a 30 um
checkerboard, so each net has one bump per 1,800 um² (38 bumps at 9.1 mA). With
the M8 and M9 straps above, each net's mesh is about 1.8 ohm/sq, and the drop
spreading from a bump, I * R / (2 * pi) * ln(s / 16 um) with s = 42.4 um between
bumps of one net, is 2.6 mV. A stack from M5 to M8 is 3.5 ohm, and about 740
stacks a net in each partition carry 0.11 mA each (0.4 mV). The M5 between
stacks adds 0.2 mV, so the top's share comes to about 3.2 mV of its 10.5 mV. At
a 34 um pitch a bump would carry 10.8 mA and the spreading term would reach
3.4 mV, a third of the share, so 30 um is kept.

.. list-table:: Measured power and IR drop
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - power in the workload run
     -
     - see runs
   * - static IR drop inside a partition
     - 0.5%
     - see runs
   * - static IR drop at the top
     - 1.5%
     - see runs

Test
----

The design uses full scan. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). At the top, chain k (0 to 3) runs through a segment of the
spine's ``clk`` flops and then through chain k of each partition in turn. Chain
4 holds the ``pclk`` flops. No chain mixes the two clocks.

Reset synchronizer flops stay off the chains, and ``test_mode`` holds their
outputs inactive. The scan shift simulation shifts a pattern through all five
chains.

In the partition the chains are stitched after placement (``make
fbc_enc-scan``). The scan flops are sorted into four horizontal bands of equal
count, and each chain snakes along strips a few rows high from the end nearest
its ``scan_in`` pin, which keeps a chain's flop-to-flop wire near 3 mm. ASAP7's
scan flop has only QN, so each link inverts, and a chain of odd length inverts
overall. The chain file (``scan_chains.txt`` in the build folder) lists every
flop in order with its inversion. ``make scan-shift`` writes the stitched
netlist, simulates it at gate level in Icarus with ``test_mode`` and
``scan_en`` held at 1, shifts a pseudo-random pattern through all four chains,
and compares ``scan_out`` and the state of every flop after each of the last 16
edges with the chain file. A chain file with two neighbouring flops swapped, or
a netlist with one SI reconnected, makes it fail. At the top (``flow/thyme_fbc/scan.tcl``) the spine's ``clk`` flops are cut
into four bands and snaked like the partition's, and each chain then passes the
four partitions in the order that gives the shortest wire, with a lockup latch
(DLLx1, open while its clock is low) at each change of clock tap. Each latch
stands in the spine beside the scan input that it drives and is clocked from
the spine's tree, at the latency of the registers that launch into it (section
Clock tree). The long wire from the launching segment then has a whole period
to the latch's closing edge, and only the short wire to the next scan input
has the half period after the latch opens. A partition's latch beside the
launching partition's ``clk`` pin, 160 um from the next scan input, missed that
half period by 42.6 ps at SS at the tree stage once it was clocked with the
registers. A latch opens on the falling edge, which comes up to 50 ps after the rising
edge at SS, so a latch whose falling edge would come after the latest flop's
rising edge is fed from further up the tree until it does not, and the latches
stay inside the register window (run p15t-thyme_fbc-cts). ``make top-scan-shift``
loads, captures and unloads every top chain in Verilator and reads every flop
by name, and it asserts that ``scan_en`` and ``test_mode`` change at least four
core cycles before the next active clock edge, which is the protocol behind the
four-cycle bound on the test enables in the constraints.

Mutation check
~~~~~~~~~~~~~~

Sign-off's mutation check (``signoff run --only mutants``) runs in every landing
at both levels, on the top testbench. With the deep tracker and full tracker
phases of ``+test=reflush``, the 8192-slot phase of ``+test=wrap`` and the
twin-encoder phase of ``+test=stalls`` it gives the following at two lanes (a
run on the commit that added the twin-encoder phase).

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``thyme_fbc``
     - 28 of 30 (bar 26), one more proved equivalent
     - 19 of 20 (bar 14)
   * - ``fbc_enc``
     - 27 of 30, one more proved equivalent
     - 18 of 20, one more proved equivalent, one set aside

The surviving mutants were each read, and most were applied by hand to a copy
of the RTL and run on all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - why no test catches it
   * - ``write_ptr`` reset value (allocator)
     - Applying a record sets the pointer to 0, every core reset reloads and
       applies all eight records, and nothing is granted while the ring size is
       0. An attempt reads the pointer and the ring size in the same cycle, and
       the size leaves 0 only at an apply, which also clears the pointer. The
       reset value cannot reach an output. A copy of the RTL with bit 3 of the
       reset value set on every surface passes all twelve runs.
   * - ``grant_ptr`` hold path, bits 13 and 20 (partition)
     - The pointer is read only in the cycle after it loads, when the header row
       is written. A fault on the load itself is caught by the 8192-slot phase.
       A copy with bit 13 cleared in every cycle without a grant, in
       ``u_enc3`` alone, passes all twelve runs.
   * - ``entry_count`` bit 0 in ``last_next`` (tracker)
     - It differs only for an entry with nothing outstanding, which no response
       can reach before the entry is freed and cleared.
   * - ``pack_rows_free`` low bit stuck (write former, control)
     - The count reads one row low, so staging can lag one row. Data and rate
       stay the same (64.00 cycles on a raw slice). In one instance alone, as
       the top draws it, the fault is caught by the twin-encoder phase of
       ``+test=stalls`` (below). The same fault in all four instances, as the
       partition draws it, still reaches no check.
   * - ``read_go`` stuck in a staging read enable (partition)
     - The extra reads fall in cycles without a real read, and the output
       register takes macro data only in the cycle after a real read.
   * - ``read_final`` in the reset branch of ``issue_last`` (write former)
     - The tracker then counts down from the first slot, but a slot's credit
       always reaches the encoder before that slot's response, so an entry's
       count never reaches zero before its last slot is sent.
   * - ``free_hold`` low bit (tracker)
     - A request can start one cycle earlier, and the free-entry search catches
       up within three cycles, well before the grant returns.
   * - ``open_mask`` update on every beat (ingest, control)
     - The four beats of a line carry the same index, so later beats set the
       same mask bit again.
   * - packer ``pop`` on ``pack_write_row`` (control)
     - The row is used only with ``pack_write``, in cycles where the loaded value
       is the same.
   * - coder ``taken_first`` inverted (two lanes, control)
     - The mutation inverts both the register's output and the value that it
       holds, and the register is always read exactly four cycles after it
       loads, so the two inversions cancel. A plain inversion of its output in
       a copy of the RTL fails the bench.
   * - ``entry_sent[53]`` set term (tracker)
     - Now caught by the full tracker phase of ``+test=reflush``. The drawn
       mutant holds the flag's own value at 1 where the set term is ORed in,
       so entry 53 counts as sent from the second cycle after its grant. It
       never joins the ready headers and is never superseded. The free-entry
       search takes the lowest free entry, so entry 53 is used only while 54
       flushes of one encoder are open, and the deep tracker phase reaches
       entry 50 at most. The full tracker phase keeps 64 flushes open
       on every encoder, lets the first flush of each take the header credit
       while AW is held closed, and retires the other 63 behind it. The flush
       on entry 53 then never gets a header, and the phase fails with "4
       retired flushes still without a header". With the set term removed
       instead, entry 53 stays ready while its header is in flight and is sent
       again after ``hdr_done``, which the scoreboard reports as a header for
       a flush that already has one.
   * - ``count_next`` bit 2 on allocation (tracker, top draw)
     - Now caught by the full tracker phase of ``+test=reflush``, whose flushes
       are raw, so every entry of every encoder counts 16 slots outstanding.
       With bit 2 of entry 48 of ``u_enc3`` held at 0, the count wraps from 3
       to 0 at every fourth slot and reads 0 once all 16 slots are sent. The
       entry then counts as retired while all its responses are held, and the
       scoreboard reports its header "while the write of slot 768 is still
       open".
   * - ``entry_count`` bit 4 in the increment (tracker, top draw)
     - The increment is used only when a slot of the entry is sent, and bit 4
       is set only at a count of 16. An entry reaches 16 only when all 16 slots
       of a raw superblock are out with no response back, and no slot of that
       entry follows. The count is cleared at allocation, and every response
       answers a slot already counted. A copy with the bit held at 0 on entry
       14 of ``u_enc1`` passes all twelve runs, the full tracker phase
       included.

The four partitions are one netlist, the two north ones have the same links to
the spine, and so have the two south ones. The twin-encoder phase, at the start
of ``+test=stalls``, sends the same six raw superblocks through each slice in
turn to its fresh encoder, with the memory's timing started from the same seed
and 85% of write data cycles stalled, so that staging waits for payload rows to
be read out. The line beats, addresses and last write beats of the two encoders
of a pair must fall in the same cycles. With the low bit of ``u_enc2``'s count
for payload half 1 stuck, staging has one more row to read at the end of every
superblock in that half, and the phase fails with "encoders 2 and 3 part at
port event 389: line beat at cycle 641 against line beat at cycle 639". The
phase sees a fault in one instance only.

The ``drop_pending`` set term of the tracker survived at first and is now
caught by a sweep in ``+test=reflush`` in which a grant frees two entries in one
cycle while another drop is pending. Each round times its first flush from the
first line to its payload address (162 cycles at four lanes, 233 at two) and
sweeps the release of the responses from 16 to 10 cycles before that time. The
grant path at two lanes is 71 cycles longer than at four, not the 64 that the
superblock time alone would give.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late functional
fix can be made by changing metal and vias only. Such a fix is most often a
missing or inverted term in a condition, a wrong select, or a register that
must hold one more cycle. It needs a few gates and perhaps a flop close to the
logic that it changes, and a wire that the router can take on the layers that
are free there.

Mix
~~~

The mix covers the functions that each level's netlist uses most (release 1.0,
counted on the final databases), together with the generic gates that any
logic can be built from. Every cell is LVT, as the level's registers are, and
the flop is the level's own register cell.

.. list-table:: Spare cells of one cluster
   :header-rows: 1

   * - function
     - partition
     - spine
     - use in a fix
   * - inverter
     - 2 INVx2
     - 2 INVx2
     - polarity, a term's complement
   * - buffer
     - BUFx2
     - BUFx2
     - a long new wire, a delay for hold
   * - NAND2, NOR2
     - 2 NAND2x2, NOR2x2
     - 2 NAND2x2, 2 NOR2x2
     - any added term
   * - AOI and OAI
     - AOI21x1, OAI21x1
     - AOI21x1, OAI22x1
     - a select or an enable term in one cell
   * - XOR
     - XNOR2x2
     - XNOR2x2
     - compare, parity and count bits
   * - most used complex gates
     - AO21x1, OA211x2
     - AO21x1, OA211x2, OA21x2, AND3x1
     - terms as synthesis built them
   * - flop
     - SDFHx1
     - SDFHx1 on ``clk``, and one on ``pclk`` in every cluster within 25 um of
       a register on ``pclk``
     - one more cycle, a missing state bit

OAI21 is the OAI that the partition uses most (554 cells) and OAI22 the one
that the spine uses most (3,085 cells). The partition's netlist uses XNOR2 1,988
times and the spine's 788 times.

Each spare drives 25 um of wire into four gate inputs (11.8 fF at the platform's
wire estimate) with an output slew of at most 150 ps at SS, against the kit's
320 ps limit (``make spare-drive``). The x1 cells (AOI21, OAI21, OAI22, AO21,
AND3 and the flop) are the slowest, at 140 to 150 ps.

Count and placement
~~~~~~~~~~~~~~~~~~~

Spares are grouped in clusters on a regular grid, each cluster holding one or
more of every function. The reach bounds the grid. A fix at any standard-cell
site must find a full cluster within 25 um (Manhattan), the wire length that the
drive figures above assume. The grid is placed so that every row site lies within
20 um of a cluster centre, which leaves 5 um for the cluster's own extent and
for legalization.

- Partition: 5 columns by 8 rows over the core (18.9 x 17.8 um), 40 clusters of
  12 spares. Grid points that fall on a macro column move to the nearest row.
- Spine: 3 columns across the spine (16.7 um) and a row every 19.98 um, 51
  clusters of 15 spares (16 where a ``pclk`` flop is added). The grid's columns
  continue into the channel arms, six clusters on each. The legs beside the
  notch hold no rows (section Pins and layers), so the AXI registers at the
  notch are served by the clusters of the spine's lowest row. Clusters stand
  near every unit: the stations at the north edge, the combiner, allocator and
  response router along the spine, and the APB block, whose registers spread
  from the spine north of the channel along the east arm. The 24 clusters within
  25 um of a register on ``pclk`` also hold a ``pclk`` flop, so that every such
  register lies within 25 um of one (17.6 um at most on release 1.0's
  placement).

About 1.5% of the standard cells are spares, 480 in the partition and 789 in the
spine. The count follows from the reach and the mix, and it is held there by the
partition's utilization target. The partition had 53.26% after routing in
release 1.0, and its spares with their 80 tie cells take 67.1 um², 0.50 points
of its 13,487 um² core, which leaves 0.24 points (32 um²) below the target's
upper bound of 54% for the growth of repair. A second cluster grid would leave
no room for hold and timing repair. Release 1.1 came out at 53.74% after
routing (run release-1.1).

The spares are placed by a stage of their own after global placement and
placement repair (``make fbc_enc-spares``, ``make thyme_fbc-spares``), before
the chains are stitched. The other cells are legalized around the clusters.
``scripts/targets.py`` counts the spares of each level by function and measures
the reach from every row point to the nearest cluster that holds every function.

Ties, flops and scan
~~~~~~~~~~~~~~~~~~~~

Every gate input is tied low by one of the cluster's TIELOx1 cells, at most 16
inputs to a tie cell, and every gate output is left open. A fix cuts an input
from its tie net and joins it to its new driver in metal, without cutting a
rail. Spare gates and tie cells are marked dont_touch, so repair neither
removes nor resizes them. The tie nets are left free, because a marked net's
pins cannot be cut.

The spare flops are clocked from the tree in the base layout, from the ungated
``clk`` (or ``pclk``) branch, and are stitched into the scan chains like any
other register, with D tied low and SE on the nearest register's scan enable.
The ``pclk`` spares are left off the clock while the top's trees are built,
since spread over the spine they pulled the APB tree's root to the middle of
the die and left leaf buffers up to 100 um from their registers. Each then
joins the free-running net of the APB tree with the nearest pin, through a
BUFx4f repeater for each 30 um beyond the first (7 repeaters, 63.8 um at most,
on the placement of run p17-thyme_fbc-route).
A fix that uses a spare flop therefore changes no clock net, and the flop
already shifts and captures in scan test, so the chains, the chain files and
the scan shift test stay valid. The flops are not dont_touch, because the tree
builder refuses a dont_touch sink.

A fix that uses a spare flop must:

- cut D from the tie net and join it to the new logic;
- take the output from QN, which is inverted, and keep its link to the next
  chain flop's SI;
- build any reset or enable into the D logic with spare gates, since the flop
  has no reset (the design resets synchronously);
- keep the flop on the free-running branch, because no gated clock is spare.

Protocol model check
--------------------

The ordering protocol is model-checked with two Murphi models, at the smallest
size at which requests collide. ``make model`` translates both with rumur,
compiles them with -O2 -mcx16 and runs them on four threads with a timeout of
five minutes. A verifier that reports an error or a deadlock, or that runs past
the timeout, fails the target. The models are not run in CI.

Models
~~~~~~

The message model (``model/murphi/messages.m``) covers the allocator, the
trackers, the header link, the response router and a memory that completes
writes of different IDs in any order. It includes superseding, the busy counts
and the open-write counts of the ring halves, and treats any message that a
state does not expect as an error. It checks that a slot is never written while
an older write to it is open, that each slot holds its newest grant, that the
header in memory always points to the payload of the newest flush, and that each
superblock ends in a header or a drop notice, so no state deadlocks.

The tracker model (``model/murphi/tracker.m``) follows the tracker's pipeline
cycle by cycle, with its entry table and header rows and only the stalls and
bypasses that this specification states. Responses, allocations and
``hdr_done`` may arrive in the same cycle. It checks that each entry is freed
once and only once, that a header leaves only after all its responses, that a
superseded entry writes no header, and, as liveness, that every flush finishes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 13 11 8 16

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - messages
     - two encoders with two entries each, a ring of 4 slots, superblocks of 1
       or 2 slots, 2 credits. Encoder 0 flushes superblock 0 three times and
       encoder 1 flushes superblock 1 once.
     - 6,175,230
     - 31.6 M
     - 18 s
     - no error
   * - tracker
     - one encoder, 3 entries, four flushes of superblocks 0, 1, 0 and 0
     - 101,583
     - 283,070
     - 10 s
     - no error

Larger message models were stopped. With encoder 1 flushing twice the state
count passed 175 million after 10 minutes, and with three flushes on both
encoders it passed 230 million.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The tracker model found a collision between an allocation and the header ready
select. The last response for entry A reaches the ``rsp_`` pins in the cycle of
the ``alloc_gnt`` for the re-flush of A's superblock. In that cycle the ready
select picks A while the allocation's supersede compare still sees A as unsent,
so A becomes both sent and superseded. It is dropped while its header is still
being read, the header of a superseded flush is written, and the entry is freed
twice. The rule adopted is that in a cycle with a grant, an entry that the
supersede compare matches cannot be picked by the ready select (section
Partition).

Writing the models forced the following rules, each of which is stated in its
own section:

- A superseded entry is dropped whenever it is valid, superseded, fully issued
  and its count is zero (section Superseding). A drop tied to the arrival of a
  response never frees an entry superseded after its last response, and the
  tracker deadlocks.
- "Header sent" is set at the ready select, not at ``hdr_valid``, and the header
  credit returns at the registered ``hdr_done`` with no bypass (section
  Partition).
- The write former requests a grant only while an entry is free, and the entry
  is taken at the grant (section Partition).
- The upper ring half starts at slot size/2, a grant enters a half when its range
  contains that half's first slot, ``alloc_half`` is the set of halves that the
  grant touches, and the pointer becomes the grant's start plus its slots, with a
  wrap only if pointer plus slots is larger than the ring size (section Rings and
  surface records).
- The ring-half rule guarantees only that no two writes to one slot are open at
  once (section Open writes in each ring half).
- Every flush of one superblock must come through the same encoder, and across
  encoders the order of the headers is free (section Superseding).
- Applying a record must not clear the open-write counts of the ring halves,
  because a header's write response can reach the spine before the same entry's
  ``sts_retire`` (section Busy count and records). This rule is not modelled.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one surface only, with no record commit and no apply gated
by the busy count. Arbitration and header priority are a free choice, a superset
of the rule in force. AW and W are one message, and a write lands in memory at
its B response. There are no ``bresp`` errors and no ingest, and ``sts_open``
and ``sts_drop`` reach the busy count at once. It has 2 credits instead of 3, a
ring of 4 slots and superblocks of 1 or 2 slots.

The tracker model has one encoder, with the surface folded into the superblock
compare. Its inputs may arrive in any cycle, a superset of the real latencies,
and the select among ready entries is a free choice. The header macro is written
at allocation, and its second row one cycle later.

Broken rules
~~~~~~~~~~~~

Each check was shown to fail by a run with one rule broken.

.. list-table::
   :header-rows: 1
   :widths: 34 12 38 16

   * - broken rule
     - model
     - failure reported
     - trace
   * - supersede allowed for an entry whose header was sent
     - tracker
     - invariant "one ending a flush" (entry freed twice)
     - 835 states, 13 cycles
   * - supersede allowed for an entry whose header was sent
     - messages
     - assertion "entry freed twice"
     - 17 steps
   * - no select mask
     - tracker
     - header of a superseded flush
     - 16 cycles
   * - no ring-half rule
     - messages
     - slot granted while an earlier write to it is open
     - 9 steps
   * - no supersede at all
     - messages
     - older header lands over a newer one
     - 30 steps
   * - header sent before its responses
     - messages
     - header before its payload
     - 6 steps
   * - retire before all slots are issued
     - messages
     - slot granted while an earlier write to it is open
     - 16 steps
   * - drop only on a response
     - messages
     - deadlock
     - 45 steps
   * - one credit too many
     - messages
     - invariant "finished cleanly"
     - 52 steps

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - case
     - run
     - expected
   * - the last payload response of a superblock's first flush reaches the
       encoder in the cycle of the grant for its re-flush, with the response
       delay swept across the grant cycle
     - ``+test=reflush``
     - the second header in memory, one drop, busy count back to 0
   * - a re-flush while the first flush's header is in flight
       (``m_axi_awready`` held low)
     - ``+test=reflush``
     - both headers in order, the second last, no drop, busy count 0
   * - a re-flush after all responses of the first flush have returned but
       before its header leaves (another header holds the credit)
     - ``+test=reflush``
     - an immediate drop and no hang
   * - two encoders on one surface with a ring of 16 slots and a long response
       delay on one encoder
     - ``+test=wrap``
     - the grant at the wrap waits until the half it enters has retired

RTL freeze
----------

The RTL is frozen at commit ``ec9cdbd`` (row-level flow control between the
write former and the staging read), the last commit that changed ``rtl/`` or
``sram/``. The frozen outline is the resized outline of section Floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen value
   * - partition width x height
     - 98.928 x 146.880 um (aspect 1:1.48) at 53.0% utilization
   * - channel between north and south partitions
     - 10.224 um
   * - spine width
     - 50.004 um
   * - notch width x depth
     - 30 x 40 um, centred on the south edge
   * - die bounding box
     - 247.860 x 304.020 um, 75,354 um²

The lane count was then set to 2, which changed the encode path and re-froze the
outline (section Floorplan, table Outline at two lanes) at commit ``5a75ed7``:
partitions of 96.768 x 144.720 um (run p10-fbc_enc-route), and a die of
243.54 x 299.70 um (72,989 um² bounding box, run p11-thyme_fbc-grt). Release
1.0 was built at this outline, and the locked limits now hold each level to it:
at most 14,005 um² for the partition and 72,989 um² for the die.

Release 1.1 keeps the RTL of release 1.0. It adds spare cells (section Spare
cells) and changes constraints and flow scripts only.

Release 1.2 keeps the RTL, testbench and scripts of release 1.1, so that make
rebuilds its databases. It changes the APB register block as a metal-only fix
of release 1.1's top, made with spare cells. A write to a read-only register
answers OKAY, and a new register ``REVISION`` at 0x00C reads 0x00000102 (the
interface specification, section Register map). The RTL and testbench change
stand as patches in ``eco/`` that make applies to a copy. The fix and its
mapping onto spare cells are given in Metal-only fixes with spare cells,
section Release 1.2 register fix.

Release 1.3 keeps release 1.2's layout. Its RTL change is the write
combiner's pick order at four lanes (section Throughput), and at two lanes the
logic is release 1.2's, so ``REVISION`` still reads 0x00000102. The change
stands as a second pair of patches in ``eco/``, applied after release 1.2's,
and sign-off's equivalence holds the fixed top's netlist to the netlist
synthesized from the patched sources.

A later change to the RTL needs a reason from a report, a review or a failing
test, and the run record that gives it. Changes to constraints and flow scripts
continue under the same rule for the outline, which stays fixed.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
     - record
   * - The tracker's outstanding-burst counts are one packed vector, so that
       synthesis keeps them as flops with the RTL's names.
     - The signoff command's RTL comparison matched 58 count registers by name
       with different bits of the memory that synthesis had made of them.
     - p4-fbc_enc-route
   * - Size codes travel from the coder to the write former as bits 5:1 only,
       and the write former restores bit 0 for the header.
     - Every coded length is even, so bit 0 of a size code is always 1. The
       signoff command's RTL comparison found 15 header-macro inputs behind
       constant registers that synthesis had removed.
     - p4-fbc_enc-route
   * - The skid buffer's data registers load on the buffer's own state
       (output register whenever it advances, skid register whenever it is
       empty and its input is ready), without the input's valid bit.
     - Each eviction station's valid input reached the enable of the clock
       gates of its 155-bit data registers. A gate is clocked about 280 ps
       ahead of the mean register arrival that the 490 ps input budget counts
       from, so these enables missed setup at SS by up to 66.7 ps at global
       route.
     - p7-thyme_fbc-route
   * - The write combiner's one-hot beat select is registered from the values
       that the head entry and the beat register take next, in place of a
       decode of the head entry.
     - The decode of the head entry reached the 256 bits of the write data
       register behind four levels of logic and a select net of 72 fF, and
       missed setup at SS by 146.7 ps on 112 endpoints at sign-off.
     - p8-thyme_fbc-route, p9-thyme_fbc-route
   * - The encode path builds at two and four lanes, and the package sets the
       lane count to 2. Staging, analyzer, coder, packer and the payload
       buffer's write side take ``LANES`` pixels a cycle (section Throughput).
     - The partition had 35,716 cells against the estimate of about 24,000,
       and the lane count sets the size. Two lanes give 30,253 cells, the count
       nearest the estimate.
     - p10-fbc_enc-route
   * - At four lanes, while the port has room, the write combiner picks the
       slots of the encoder with the most work requested and not yet written,
       and the other encoders' slots leave one write-order entry free for it
       (release 1.3, as a patch).
     - At four lanes a raw slice beside three slices at 2 to 4 slots took 66.7
       to 77.6 cycles a superblock against 64, because its slots waited behind
       their bursts longer than its credits cover.
     - release-1.3

Open items
----------

The following stand open.

- The clock skew over every ``clk`` sink is 146.7 ps at SS against the
  requirement's 100 ps (run release-1.3), because the register files are
  clocked ahead of the flops for their write hold (section Clock budget). The
  registers and latches alone lie within 79.6 ps. The item stands on the
  open-item list (``tb/pending``).
- Release 1.2 keeps ``pslverr`` on a ``RING_SIZE`` write below 16, so software
  that restores a saved register image must skip the ``RING_SIZE`` word of a
  surface that was never programmed (interface specification, section
  Register map).
- Both levels exceed the estimated cell counts (section Floorplan). At the lane
  count of 2 the partition has about 30,000 cells, the size to which its plan is
  corrected (section Throughput).
- The eviction inputs carry hold delay cells (1,155 hold buffers, 757 of them
  delay cells, in release 1.0, sorted by ``make hold-buffers``). Without
  derates the stations' registers are clocked level with the register that the
  eviction budget counts from, but the hold check adds its derates and
  recovers no common clock path between the two, although both lie below the
  spine's north tap (27.1 ps at SS and 16.9 ps at FF on release 1.0). Closing
  hold by the clock would need the stations' branches about 27 ps ahead of the
  reference at FF, which costs at least 70 ps at SS and a register window of
  about 145 ps against the 100 ps target (run p15t-thyme_fbc-cts). The delay
  cells stay as the least cost. With spares, the cells that the tree stage put
  in cost up to 46 ps of setup at SS at global route, and after the eco and
  the threshold swaps nine of these inputs missed hold at FF by up to 7.7 ps
  at sign-off (run p17-thyme_fbc-route). The eco's route had left them at
  +0.1 ps, and the threshold swap stage's hold loop then swapped their buffers
  from R to L, the faster flavour. The loop now swaps only toward slower
  flavours and aims at 3 ps, and in run p19-thyme_fbc-route sign-off read
  +4.5 ps of hold at FF and +6.6 ps of setup at SS, with 898 hold buffers on
  these inputs (675 delay cells, 28 SLVT). Release 1.1 has 882 (578 delay
  cells, 9 SLVT), with +4.0 ps of hold at FF and +5.3 ps of setup at SS (run
  release-1.1).
- The eco's detailed route can end its 64 passes with a short that no pass
  clears, on M4 at the east edge of the header register file, on a write
  data net (``header_write_data[62]`` in run p16-fbc_enc-route, ``[56]`` in
  p18-fbc_enc-route). The wire ends 0.26 um inside the macro between two of
  its pins, past the edge of its M4 obstruction. The eco's make rule routes
  such a net again with every other wire held, which cleared both shorts
  (72 s in p16b, 35 s in p18). Inside make it cleared the same short in runs
  p18m-fbc_enc-eco and release-1.1. Why the incremental route draws the stub
  is not known.
