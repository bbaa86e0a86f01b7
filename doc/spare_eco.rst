Metal-only fixes with spare cells
=================================

Both levels carry clusters of spare gates, which are placed after global
placement and kept to the end of the flow. A cluster ``spare_c<NN>`` contains
inverters, buffers, two-input gates, complex gates and scan flops named
``spare_c<NN>_<function>_<k>`` (for example ``spare_c07_inv_0`` or
``spare_c07_nand2_0``), and tie-low cells ``spare_c<NN>_tielo_<t>`` that drive
the nets ``spare_c<NN>_low_<t>``. Every gate input is on a tie net of its own
cluster, every output is open, and the gates are marked dont_touch. Spare
flops are clocked from the tree and stitched into the scan chains, with D tied
low.

A fix after the release is made on a level's final database by rewiring spare
gates into the logic. Every cell, fill cell and base layer stays where the
level put it, so only the metal and via masks change.

Edit files
----------

A fix is a list of edits in ``eco/``, one edit a line. Text after ``#`` is a
comment. Cells are named by instance and pin, never by position. Names are
written as in the final netlist, and a backslash before a bracket may be left
out.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``create_net NET``
     - a new net with no pin
   * - ``connect INST PIN NET``
     - the pin of a spare cell joins ``NET``, and an input leaves its tie net
   * - ``disconnect INST PIN``
     - the pin is left open
   * - ``reconnect INST PIN NET``
     - a load is cut from its net and joined to ``NET``

The stage refuses ``connect`` on any cell that is not a spare, a spare input
that is on a net other than a tie net, and an output onto a net that already
has a driver. ``reconnect`` takes only an input pin. Any other edit is refused,
and in particular every edit that would place, move, size, add or remove a
cell. A net that the edits leave without a pin is removed. Edits are applied
in file order, and one refused edit stops the stage before anything is
written.

The neutral rehearsal edit of each level (``eco/fbc_enc_rehearsal.edits`` and
``eco/thyme_fbc_rehearsal.edits``) puts two spare inverters of one cluster in
series into a net with wide setup and hold margins. It does not change the
function, so the synthesized netlist of the release stays the reference for
equivalence. The rehearsal net must be chosen again on each new database,
from the candidates that the stage lists.

Stage
-----

``make fbc_enc-spare-eco`` and ``make thyme_fbc-spare-eco`` run the fix on a
level's final database. ``SPARE_EDITS`` names the edit file, ``SPARE_START``
the folder that holds the level's ``6_final.odb`` and ``6_final.spef``
(``build/fbc_enc`` or ``build/thyme_fbc``), and ``SPARE_BUILD`` the fix's own
folder (``build/fbc_enc_spare_eco`` or ``build/thyme_fbc_spare_eco``). The
stage refuses to write into a level's build. At the top, ``SPARE_VIEWS`` and
``SPARE_PARTITION_GDS`` give the partition's views and layout, by default
those of the partition's build. ``SPARE_THREADS`` sets the OpenROAD threads.

.. code-block:: sh

   make fbc_enc-spare-candidates
   make fbc_enc-spare-eco SPARE_EDITS=eco/fbc_enc_rehearsal.edits

``make fbc_enc-spare-candidates`` (and its top twin) times the start database
alone and lists, for each spare cluster, the ten nets within 20 um of its
centre with the widest margins, the smaller of setup at the slow corner and
hold at the fast corner first. The rehearsal net is taken from that list.

The fix runs these steps:

1. ``flow/common/spare_eco_timing.tcl`` times the start database on its own
   parasitics, read per corner, with the SDC read after them. It reports the
   worst setup slack at the slow corner and hold slack at the fast corner, the
   slack through the driver of each net that the edits name, and the
   candidates.
2. ``flow/common/spare_eco.tcl`` applies the edits, takes the wires off every
   net whose pins changed, routes those nets with every other wire held (see
   below), and writes ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
   ``6_final.spef`` as the level's final stage does. Cells and fill stay in
   place. The router's markers go to ``reports/spare_eco_drc.rpt``, and the
   stage lists those that name a net of the fix, writes its outputs, and then
   fails if there is any.
3. ``flow/common/stream.sh`` writes ``6_final.gds`` with the level's LEFs and
   cell layouts.
4. The timing step runs again on the fixed database and its new parasitics.

``reports/spare_eco.rpt`` in the fix's folder then gives the cells touched, the
nets rerouted by the fix, the router's markers, the slack before and after,
and the time that the stage took. Sign-off's ``frozen`` check counts the nets
whose wires differ from the start database (``nets_rerouted``).

Route with held wires
---------------------

A detailed route of the whole database walks the whole die in every pass,
about 20 minutes a pass on three threads for the partition. It moves wires of
nets that the fix did not touch (67 nets were rerouted for 4 changed ones in
run e1-fbc_enc-spare), and it reads about 130 old spacing markers on the
level's own wires that no pass clears. Marking wires FIXED or dont_touch does
not keep them in place. So the stage routes only the nets of the fix, with
every other wire held, in the following way.

1. The edited design, with the fix's nets unrouted, is written as a DEF.
2. A scratch OpenROAD session (``flow/common/route_held_session.tcl``) reads
   that DEF with the technology, cell and block LEFs. It starts from the DEF
   rather than the database, because the router was seen to crash when such a
   session started from a database.
3. In that session every routed net outside the fix becomes a special net, and
   each segment, patch and via of its wire becomes a fixed shape with exactly
   the wire's geometry. The router checks new wires against those shapes but
   never moves them, and it reports no marker between two of them.
4. The global router and then the detailed router route the remaining nets:
   the fix's nets and any other net that the start database left without
   wires, unless it has fewer than two pins.
5. The new wires are written out opcode by opcode and copied into the edited
   database (``flow/common/route_held.tcl``). Every other net keeps its wires
   exactly as in the start database.

On the partition the route with held wires took 48 s of a 142 s stage on four
threads, and sign-off's ``frozen`` check counted only the fix's four nets as
rerouted (run e2-fbc_enc-spare).

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - block LEFs
   * - ``fbc_enc``
     - M2 to M5
     - M4 to M5
     - ``fakeregfile_64x64``, ``fakeregfile_128x64``
   * - ``thyme_fbc``
     - M2 to M7
     - M2 to M7
     - the partition's abstract from ``SPARE_VIEWS``

The scratch session's net list, wires and log are kept in the fix's
``logs/`` folder as ``spare_eco_route.*``. A held net loses its non-default
rule in the scratch session, so a new wire may run beside a clock wire at the
default spacing and not at the rule's doubled spacing. A pin of the fix that
has no access point (DRT-1231) stops the route, and the stage fails.

Sign-off of a fix
-----------------

Each level has a sign-off configuration for its fix,
``signoff/fbc_enc_spare_eco.toml`` and ``signoff/thyme_fbc_spare_eco.toml``,
with the same locked limits as the level. Its files are the fix's database and
layout, and its ``[frozen]`` table compares them with the level's final
database, keeping the base layers, the pins, the pin order and the outline.
The folders are entries of ``[vars]`` (``start``, ``fix``, ``synth``, and at
the top ``views`` and ``partition_gds``), so that another pair of databases can
be judged with ``-D``.

.. code-block:: sh

   signoff run signoff/fbc_enc_spare_eco.toml

For a neutral fix ``equiv`` compares the fixed netlist with the release's
synthesized netlist. A fix that changes the function also changes the RTL,
and that change is kept as a patch in ``eco/`` and applied to a copy of the
RTL. The netlist synthesized from that copy is then given as
``-D synth=FILE``, so that ``equiv`` proves the rewired netlist against the new
function.

Release 1.2 register fix
------------------------

Release 1.2 changes the APB register block of release 1.1 as the interface
specification gives it (section Register map): a write to a read-only register
answers OKAY, and ``REVISION`` at 0x00C reads 0x00000102. It is made on the
top's final database with spare cells, and the partitions are not touched.

The change is kept in ``eco/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/release_1_2_rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``eco/release_1_2_tb.patch``
     - the testbench change, against ``tb/``
   * - ``eco/release_1_2.edits``
     - the edit list, written by ``flow/thyme_fbc/release_1_2_edits.tcl``

``make release-1.2-sources`` copies ``rtl/`` and ``tb/`` into
``build/release_1_2``, applies both patches and writes a design file for the
copy. ``make release-1.2-synth`` synthesizes the patched RTL with the top's
own synthesis rule, and that netlist is the reference for equivalence.
``make thyme_fbc-release-1.2`` runs the fix stage above with the committed
edit list into ``build/release_1_2/fix``. ``make release-1.2-edits`` writes the
list again from the top's final database and fails where it differs from the
committed one. ``signoff/thyme_fbc_release_1_2.toml`` signs the fix off. From
release 1.3 it takes the copy in ``build/release_1_3`` (``make
release-1.3-sources``), patched with release 1.2's and release 1.3's changes,
and its netlist (``make release-1.3-synth``), since release 1.3 keeps this
layout. Release 1.2's own sign-off of the fix, against its patches alone, runs
at commit ``70206fa``.

Mapping
~~~~~~~

In release 1.1 the D inputs of the block's response registers are

.. code-block:: text

   pslverr_d   = presetn_sync & serve & error
   prdata_d[k] = presetn_sync & serve & !pwrite & !error & read_data[k]

where ``error`` is 1 for a write to a read-only register and for any access to
an address outside the map, 0x00C among them. The new function differs only in
words 0 to 15 of the address space (``paddr[11:6]`` = 0). There the new error
is the old one restricted to words 9 to 15, and a served read of word 3 returns
``REVISION``. The old ``pslverr_d`` is exactly ``presetn_sync & serve`` at word
3, so it serves as the qualifier of that read and no other net of the old
logic is needed.

.. code-block:: text

   low_page      = (paddr[11:6] == 0)
   words_9_15    = paddr[5] & (paddr[4] | paddr[3] | paddr[2])
   pslverr_d'    = pslverr_d & (!low_page | words_9_15)
   revision_read = pslverr_d & low_page & !pwrite & (paddr[5:2] == 3)
   prdata_d'[k]  = prdata_d[k] | (revision_read & REVISION[k])

Word 1 (``CONTROL``) falls inside the mask, which is harmless because its old
error is already 0. Only bits 1 and 8 of ``REVISION`` are 1, so only
``prdata[1]`` and ``prdata[8]`` change. Each of those bits comes from a spare
inverter whose input stays on its cluster's tie-low net. A later metal fix
clears a bit by moving the AND-OR input from that inverter to a tie-low net,
and sets another bit with one more spare AND-OR and inverter on that bit's
register. The fix uses the AND-OR gates of clusters 47 to 49, so such a gate
would come from cluster 46 or 50, about 35 um from the registers.

The address and write nets are taken behind the top's input buffers. The
generator takes each gate from the free spares nearest to the three
registers, which sit together near cluster 48 in the channel east of the
spine.

.. list-table::
   :header-rows: 1

   * - logic
     - spares
   * - ``low_page`` and its inverse
     - three NOR2, one AND3, one inverter
   * - ``words_9_15``
     - one OA21, one AO21
   * - ``pslverr_d'``
     - one OA21
   * - ``revision_read``
     - two NOR2, two AND3
   * - ``REVISION[1]`` and ``REVISION[8]`` into ``prdata``
     - two inverters on tie nets, two AO21

That is 16 spares from clusters 47, 48 and 49, and 16 new nets.
