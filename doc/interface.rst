Thyme-FBC interface specification
=================================

Thyme-FBC (``thyme_fbc``) has four eviction-stream inputs, one AXI4 write master
port toward memory and one APB slave port for configuration. Inside, the spine
talks to the four encoder partitions (``fbc_enc``, instances ``u_enc0`` to
``u_enc3``) over registered links. Encoder i serves eviction stream i. All ports
and pins are on ``clk`` except the APB port, ``presetn`` and scan chain 4, which
are on ``pclk``.

The data format, the ring and record rules, the budgets and the reset lengths
are given in the specification.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 11 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the reset synchronizer outputs inactive
   * - ``scan_in[4:0]``
     - in
     - 5
     - ``clk``, ``pclk``
     - chain inputs, chains 0 to 3 on ``clk`` and chain 4 on ``pclk``
   * - ``scan_out[4:0]``
     - out
     - 5
     - ``clk``, ``pclk``
     - chain outputs, as ``scan_in``

Eviction streams
~~~~~~~~~~~~~~~~

There are four streams, i = 0 to 3, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - port
     - dir
     - width
     - meaning
   * - ``ev<i>_valid``
     - in
     - 1
     - a beat is offered
   * - ``ev<i>_ready``
     - out
     - 1
     - the station can take a beat (from a register)
   * - ``ev<i>_data``
     - in
     - 128
     - one pixel row of the line (the specification, section Data format)
   * - ``ev<i>_line``
     - in
     - 24
     - line index, {superblock index, subblock}
   * - ``ev<i>_surf``
     - in
     - 3
     - surface number

AXI4 write master
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - port
     - dir
     - width
     - meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - write address ready
   * - ``m_axi_awaddr``
     - out
     - 40
     - byte address of the burst
   * - ``m_axi_awlen``
     - out
     - 8
     - beats less one (1 for a payload slot, 0 for a header)
   * - ``m_axi_awid``
     - out
     - 9
     - {encoder[1:0], header flag, entry[5:0]}
   * - ``m_axi_wvalid``
     - out
     - 1
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - write data ready
   * - ``m_axi_wdata``
     - out
     - 256
     - write data, byte lane k in bits [8k+7:8k]
   * - ``m_axi_wstrb``
     - out
     - 32
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - high whenever the core is out of reset
   * - ``m_axi_bid``
     - in
     - 9
     - ID of the response
   * - ``m_axi_bresp``
     - in
     - 2
     - response code

The burst size is 32 bytes and the burst type INCR. Both are implied and have no
ports.

APB slave
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - port
     - dir
     - width
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write when high
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid when ``apb_pready`` is high

Eviction stream protocol
------------------------

A beat is transferred at a rising edge of ``clk`` at which ``ev<i>_valid`` and
``ev<i>_ready`` are both high. Once the slice raises ``ev<i>_valid`` it holds
it, with the data, line and surface unchanged, until the beat is transferred.
Idle cycles may come between any two beats.

A line is four transferred beats carrying pixel rows 0 to 3, with the same line
index and surface on all four. The encoder counts beats from reset, and the
first beat transferred after a reset is row 0 of a line. The 16 lines of a
superblock are sent one after another, in any order, with no line of another
superblock between them.

``ev<i>_ready`` falls within 2 ``clk`` cycles of ``rst_n`` asserting. It stays
low while the core is in reset and until the eight surface records have been
reloaded after it (``STATUS.READY``). A record transfer takes at most 6
``pclk`` plus 6 ``clk`` cycles, and a commit waits at most one transfer. With no
commit meanwhile, the ``ev`` ready outputs rise at most 8 x (6 ``pclk`` + 6
``clk``) cycles after ``rst_n`` is released. After that it falls whenever the encoder cannot take a beat, for
example when the AXI port throttles the encoders.

AXI usage
---------

Transactions
~~~~~~~~~~~~

Each write is either one 64-byte payload slot or one 16-byte header.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - signal
     - payload slot s of a superblock
     - header of superblock n
   * - ``awaddr``
     - ring_base + (pointer + s) * 64
     - header_base + 16n
   * - ``awlen``
     - 1 (two beats)
     - 0 (one beat)
   * - ``awid``
     - {encoder, 1'b0, tracker entry}
     - {encoder, 1'b1, 6'd0}
   * - ``wdata``
     - beat 0 holds slot bytes 0 to 31, beat 1 bytes 32 to 63, byte i on lane
       i%32
     - header byte k (bits [8k+7:8k] of the header) on lane 16 * awaddr[4] + k
   * - ``wstrb``
     - all ones on both beats
     - 32'h0000FFFF when awaddr[4] is 0, else 32'hFFFF0000
   * - ``wlast``
     - on beat 1
     - on the only beat

A payload burst is aligned to 64 bytes and a header to 16 bytes, and no burst
crosses a 4 KB boundary. Lanes without a strobe carry no meaning.

Ordering
~~~~~~~~

W beats follow the order of the AW addresses, and the two beats of a slot are
never separated by another burst's beats. The combiner issues W beats back to
back across bursts whenever data is waiting. When a header and payload wait at
the same time, the header takes the next AW slot. The slots of one superblock
are issued in slot order.

All payload slots of one tracker entry share an ID. Different entries, and
therefore different superblocks, use different IDs, and the memory may complete
them in any order. All headers of one encoder share one ID, and the memory
completes them in issue order, as AXI4 requires for one ID.

Responses
~~~~~~~~~

``m_axi_bready`` is high whenever the core is out of reset. It falls within 2
``clk`` cycles of ``rst_n`` asserting, as do ``m_axi_awvalid`` and
``m_axi_wvalid``, and all three stay low during a core reset. Responses are
never back-pressured. A response with ``bresp`` other than OKAY adds one to
``WRITE_ERRORS`` and otherwise completes the write like OKAY. Nothing is
retried.

The memory interface's write port must reset with ``rst_n`` and drop all open
bursts and responses with it (the specification, section Resets).

Register map
------------

Registers are 32 bits wide at byte addresses on ``apb_paddr[11:0]``.
``apb_paddr[1:0]`` is ignored. Surface s runs from 0 to 7 and encoder e from 0
to 3. The registers reset to the values shown on ``presetn``. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 17 23 7 12 41

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x46424331
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``FORCE_RAW``, the encoders code all subblocks raw (quasi-static)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [7:0] ``BUSY`` per surface (the surface is not idle), [15:8] ``PENDING``
       per surface (from the commit until the record is applied), [16]
       ``READY`` (the core has loaded all eight records)
   * - 0x00C
     - ``REVISION``
     - RO
     - 0x00000102
     - [15:8] major revision, [7:0] minor revision (from release 1.2)
   * - 0x010 + 4e
     - ``PROTOCOL_ERRORS`` e
     - RO
     - 0
     - [15:0] saturating count of protocol errors of encoder e
   * - 0x020
     - ``WRITE_ERRORS``
     - RO
     - 0
     - [15:0] saturating count of B responses with ``bresp`` other than OKAY
   * - 0x100 + 0x20s
     - ``RING_BASE_LO`` s
     - RW
     - 0
     - [31:6] ring base address bits [31:6], [5:0] read 0
   * - 0x104 + 0x20s
     - ``RING_BASE_HI`` s
     - RW
     - 0
     - [7:0] ring base address bits [39:32]
   * - 0x108 + 0x20s
     - ``RING_SIZE`` s
     - RW
     - 0
     - [23:0] ring size in 64-byte slots. A write whose bits [23:0] are below
       16 answers ``pslverr`` and keeps the old value.
   * - 0x10C + 0x20s
     - ``HEADER_BASE_LO`` s
     - RW
     - 0
     - [31:4] header table base bits [31:4]
   * - 0x110 + 0x20s
     - ``HEADER_BASE_HI`` s
     - RW
     - 0
     - [7:0] header table base bits [39:32]. A write here commits the whole
       record of surface s.

A write to an RO register has no effect and answers OKAY. Any other address,
the unused words of a surface (0x114 to 0x11C + 0x20s) and a ``RING_SIZE``
write below 16 answer ``pslverr``. Such a write has no effect and such a read
returns 0. A write never returns read data, so ``apb_prdata`` is 0 at the end
of every write.

Releases 1.0 and 1.1 differ from this in two points. A write to an RO register
answers ``pslverr``, and ``REVISION`` does not exist, so 0x00C answers
``pslverr`` as an unmapped address. Software tells the releases apart by a read
of 0x00C. The change was made as a metal-only fix of release 1.1. The two
bits of ``REVISION`` that read 1 come from tie cells through spare inverters,
so that a later metal fix can clear them, and setting another bit takes one
more spare AND-OR gate and inverter at that bit's register.

Software that saves every register and writes the image back, for example
around a power-state change, must skip the ``RING_SIZE`` word of a surface
that was never programmed, or expect ``pslverr`` there. Such a word reads 0,
and a write below 16 is refused.

The five surface registers are shadows, and reads return the shadow. The commit
copies the shadow into a committed copy on the ``pclk`` side and sends it across
to the core in one transfer. The core applies it when the surface is idle, or
at once if the surface's ring size in force is 0 (the specification, section
Busy count and records). A ring size of 0 means that the surface is not
programmed, and since a write below 16 is refused, a surface returns to that
state only after ``presetn``, when a commit or the reload after a core reset
carries the size of 0 to the core.

``PENDING`` of a surface rises with the commit and stays set until a status
snapshot has confirmed that the record reached the core and the core has
applied it. ``presetn`` alone leaves the core's records in force, while the
surface registers read 0.

``apb_pready`` is high while the port is idle, so an access takes no wait
states. It is low while the APB domain is in reset, and low while a commit waits
for the previous record transfer (a commit or a reload) to finish crossing.

``STATUS`` and the counters are kept on ``clk`` and crossed to ``pclk``
continuously. A read shows the core's state of at most 12 ``pclk`` plus 12
``clk`` cycles before the access completes.

Partition pins
--------------

Each input pin is captured in a register inside the partition and each output
pin is driven from one. All pins are on ``clk``, except the scan pins in
``shift``. Pulse outputs are high for one cycle at a time, at most one pulse per
cycle on each, and the partition resolves collisions internally.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, from the partition's H-tree tap
   * - ``rst_n``
     - in
     - 1
     - core reset from the spine's register for this partition, synchronized
       again inside (two stages)
   * - ``test_mode``
     - in
     - 1
     - holds the reset synchronizer output inactive
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, driven 0 in the RTL and stitched after synthesis
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_data``
     - in
     - 128
     - one pixel row
   * - ``in_line``
     - in
     - 24
     - line index
   * - ``in_surf``
     - in
     - 3
     - surface number
   * - ``in_ready``
     - out
     - 1
     - the partition can take a beat (from a register)
   * - ``alloc_req``
     - out
     - 1
     - pulse, slot allocation request
   * - ``alloc_slots``
     - out
     - 5
     - slots requested, 1 to 16, valid with the pulse
   * - ``alloc_surf``
     - out
     - 3
     - surface of the request, valid with the pulse
   * - ``alloc_gnt``
     - in
     - 1
     - pulse, answers the request
   * - ``alloc_ptr``
     - in
     - 24
     - first slot's index in the ring, valid with the grant
   * - ``alloc_addr``
     - in
     - 34
     - first slot's address bits [39:6], valid with the grant
   * - ``alloc_half``
     - in
     - 2
     - ring halves the grant touches (bit 0 lower, bit 1 upper)
   * - ``wr_valid``
     - out
     - 1
     - one 128-bit payload beat
   * - ``wr_beat``
     - out
     - 2
     - beat number within the slot, 0 to 3
   * - ``wr_data``
     - out
     - 128
     - slot bytes 16b to 16b+15 for beat b, byte i in bits [8i+7:8i]
   * - ``wr_addr``
     - out
     - 34
     - slot address bits [39:6], held for all four beats
   * - ``wr_entry``
     - out
     - 6
     - tracker entry, held for all four beats
   * - ``wr_credit``
     - in
     - 1
     - pulse, one slot buffer freed
   * - ``hdr_valid``
     - out
     - 1
     - pulse, one header
   * - ``hdr_data``
     - out
     - 128
     - the header (the specification, section Payload and header)
   * - ``hdr_surf``
     - out
     - 3
     - surface of the header
   * - ``hdr_sb``
     - out
     - 20
     - superblock index of the header
   * - ``hdr_done``
     - in
     - 1
     - pulse, the spine has issued the header's AW and W
   * - ``rsp_valid``
     - in
     - 1
     - pulse, one payload write response
   * - ``rsp_entry``
     - in
     - 6
     - tracker entry of the response
   * - ``cfg_force_raw``
     - in
     - 1
     - ``CONTROL.FORCE_RAW``, quasi-static
   * - ``sts_open``
     - out
     - 1
     - pulse, a superblock opened (its first line accepted)
   * - ``sts_open_surf``
     - out
     - 3
     - its surface
   * - ``sts_retire``
     - out
     - 1
     - pulse, an entry has issued all its slots and all their responses have
       returned
   * - ``sts_retire_surf``
     - out
     - 3
     - its surface
   * - ``sts_retire_half``
     - out
     - 2
     - its ``alloc_half``
   * - ``sts_drop``
     - out
     - 1
     - pulse, a superseded entry freed without a header
   * - ``sts_drop_surf``
     - out
     - 3
     - its surface
   * - ``sts_proto_err``
     - out
     - 1
     - pulse, one protocol error on the line stream

Link protocols
--------------

Line ingest (in\_)
~~~~~~~~~~~~~~~~~~

The ``in_`` link carries eviction stream i to ``u_enc<i>`` with the protocol of
the eviction streams. A beat is transferred at an edge at which ``in_valid`` and
``in_ready`` are both high at the pins. ``in_ready`` comes from a register, and
a two-entry skid buffer at the pins takes the beats that the spine launched
before it saw ``in_ready`` fall. The spine passes beats in order and loses none.

Slot allocation (alloc\_)
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition raises ``alloc_req`` for one cycle when a superblock's code is
complete and a tracker entry is free, and it takes the entry at the grant. At
most one request of a partition is outstanding. The next ``alloc_req`` comes only after the ``alloc_gnt`` of the
previous one. The allocator never refuses a request, but it may delay the grant
for as long as the surface is not programmed or a ring half that the grant would
enter has open writes.

The grant gives contiguous slots. ``alloc_addr`` is the ring base plus
``alloc_ptr``, in 64-byte units, and slot s of the grant is at ``alloc_addr`` +
s. ``alloc_half`` is returned unchanged in ``sts_retire_half`` when the entry
retires.

Payload writes (wr\_)
~~~~~~~~~~~~~~~~~~~~~

The partition holds three credits after reset, one for each slot buffer of its
encoder in the combiner. It sends a slot only with a credit, as four beats in
consecutive cycles with ``wr_beat`` 0, 1, 2 and 3 and with ``wr_addr`` and
``wr_entry`` unchanged. ``wr_credit`` pulses once the combiner has issued that
slot's AW and both W beats, and returns one credit. For ``u_enc0`` and
``u_enc1`` the pulse goes from the combiner straight into the repeater register,
and for ``u_enc2`` and ``u_enc3`` it leaves from the combiner's register.

The combiner writes the slot to {``wr_addr``, 6'b0} with ``awlen`` 1 and
``awid`` {encoder, 1'b0, ``wr_entry``}. Link beats 0 and 1 form AXI beat 0, and
link beats 2 and 3 form AXI beat 1. The AW may issue once link beat 1 has
arrived, which relies on the four beats being sent back to back.

Headers (hdr\_)
~~~~~~~~~~~~~~~

The header link has one credit, the combiner's header register for that encoder.
The partition pulses ``hdr_valid`` with the header, its surface and its
superblock index. The combiner writes it to header_base(``hdr_surf``) + 16 *
``hdr_sb``, taking the header base from the record in force, with ``awlen`` 0
and ``awid`` {encoder, 1'b1, 6'd0}. ``hdr_done`` pulses once the AW and the W
beat have been issued. It frees the tracker entry and returns the credit, and
the next ``hdr_valid`` comes only after it. The partition returns the credit from
its register on ``hdr_done``, with no bypass from the pin.

Responses (rsp\_)
~~~~~~~~~~~~~~~~~

Each payload response whose ``bid`` names the encoder (``bid[8:7]``) with the
header flag clear (``bid[6]``) becomes one ``rsp_valid`` pulse with
``rsp_entry`` = ``bid[5:0]``. The link has no back-pressure. Header responses go
to the busy counts in the spine and do not reach the partition.

Status (sts\_)
~~~~~~~~~~~~~~

The spine adds one to a surface's busy count at ``sts_open``, subtracts one at
``sts_drop`` and subtracts one when a header's AW issues. The surface stays busy
until each encoder's latest header for it has its write response. It subtracts
one from the open-write count of each ring half in ``sts_retire_half`` at
``sts_retire``, which pulses once for each entry, superseded entries included.
``sts_proto_err`` adds one to ``PROTOCOL_ERRORS`` of that encoder. A pulse may
leave the partition some cycles after its event, because colliding pulses wait
in the partition. The response to an entry's header can therefore reach the
spine before that entry's ``sts_retire``, and applying a record leaves the
open-write counts as they are.

Configuration (cfg\_)
~~~~~~~~~~~~~~~~~~~~~

``cfg_force_raw`` is ``CONTROL.FORCE_RAW`` synchronized to ``clk``. Software
changes it only while all ``BUSY`` bits are 0, and which superblocks are coded
raw is not defined if it changes at any other time. A change applies to every
superblock whose first line is accepted after the write completes.

Where requests meet
-------------------

The following cases are where two requests can meet on one address or one
resource. Each gives the outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - a superblock flushed twice, the first header not yet sent
     - At the second allocation the first entry is superseded. Its slots are
       written but it writes no header, and it is freed with ``sts_drop`` as soon
       as it has issued all its slots and all their responses have returned, at
       once if they already have. Memory ends with the second header, which
       points to the second payload. A header counts as sent from the cycle in
       which the tracker's ready select picks it.
   * - the last payload response of a superblock in the cycle of the grant for
       its re-flush
     - The ready select does not pick an entry that the grant supersedes in the
       same cycle. The first entry is superseded and dropped, and memory ends
       with the second header.
   * - a superblock flushed twice, the first header already sent
     - The first entry is not superseded and stays open until ``hdr_done``. The
       second header is sent after that, with the same AXI ID, so it completes
       after the first and memory ends with the second header. In between,
       memory holds the first header and its payload.
   * - one superblock flushed through two different slices
     - The order is free, and memory holds whichever header completes last.
       Software must therefore send every flush of one superblock through the
       same slice.
   * - encoders asking for slots of one surface's ring
     - One grant a cycle, round robin over the encoders. Each grant is
       contiguous and grants never overlap within one pass of the ring. Which
       encoder gets which slots is free.
   * - a grant entering a ring half with open writes
     - The grant waits until all writes in that half have their responses, so no
       slot is written while an older write to it is open. Other encoders'
       requests are served meanwhile.
   * - bursts of several encoders on AW
     - The order between encoders is free. A burst's W beats are never split.
   * - a header and payload waiting on AW
     - The header goes first. Its W beat follows the W beats of bursts already
       issued. The write-order queue holds four bursts and keeps its last entry
       for a header, so a header can issue while three payload bursts wait for
       their W beats. Counted at the port, up to four payload bursts and one
       header can have their AW accepted before their last W beat.
   * - a header of an encoder with 62 header writes unanswered
     - The encoder's header issue stalls until a header response returns.
       Payload and other encoders' headers go on.
   * - payload responses reordered across IDs
     - Free. Each response counts down its own entry, and a header leaves only
       when its entry's count reaches zero with all slots issued.
   * - header responses of one encoder
     - In issue order (one ID). Payload responses may come between them.
   * - APB commit to a busy surface
     - The commit completes at once (or after the crossing wait below) and
       ``PENDING`` rises. The record in force stays until the surface is idle,
       with no superblock open and no header of it unanswered. Then the new
       record is applied, the write pointer is set to 0 and ``PENDING`` falls. A
       superblock that opens on the surface in the meantime keeps it busy. A
       second commit before the first is applied replaces it, and the last
       committed record is applied.
   * - APB commit while the previous commit is crossing
     - ``apb_pready`` is low until the previous transfer has completed and the
       new one can start, for any pair of surfaces. The access then completes
       without an error.
   * - APB commit during a core reset
     - A commit whose setup phase starts one ``pclk`` cycle or more after
       ``rst_n`` asserts completes without wait states. The core takes the
       committed record with the reload that follows the reset.
   * - APB commit during the reload after a core reset
     - The commit waits for the transfer in progress and is sent before the
       remaining reloads. The core ends with the last committed record of every
       surface.
   * - ``presetn`` alone, with traffic running
     - A record transfer in progress is abandoned. The core keeps its records in
       force and its pending records, and traffic goes on. The surface
       registers read 0 until software writes them again.
   * - ring size below 16 slots (0, 1, 8 or 15, for example)
     - ``pslverr``, and ``RING_SIZE`` keeps its old value. A ring that passes
       this check but breaks the ring rule of the specification is not detected,
       and its oldest payload is overwritten.
   * - a surface that is not programmed (ring size 0)
     - The allocation request of a superblock on it waits. The encoder's later
       superblocks queue behind it, and its ``ev`` ready falls once its buffers
       are full. Other encoders carry on. A commit to the surface is applied at
       once and the waiting request is then granted.
   * - a line of another superblock, or a repeated subblock, before the
       sixteenth line
     - The open superblock is closed with its missing subblocks coded as zero
       pixels and is written with its header. ``PROTOCOL_ERRORS`` of that
       encoder counts one (saturating at 0xFFFF). The line opens a new
       superblock, which may supersede the one just closed.
   * - a superblock never completed
     - It stays open, and its surface stays busy, until a line of another
       superblock closes it.
   * - rings or header tables of different surfaces that overlap
     - Not detected. Software keeps them apart.
