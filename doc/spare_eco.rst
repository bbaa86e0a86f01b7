Metal-only fixes with spare cells
=================================

Both levels carry clusters of spare gates, which are placed after global
placement and kept to the end of the flow. A cluster ``spare_c<NN>`` contains
inverters, buffers, two-input gates, complex gates and scan flops named
``spare_c<NN>_<function>_<k>`` (for example ``spare_c07_inv_0`` or
``spare_c07_nand2_0``), and tie-low cells ``spare_c<NN>_tielo_<k>`` that drive
the nets ``spare_c<NN>_low_<k>``, at most 16 inputs each. Every gate input is
on a tie net of its own cluster, every output is open, and the gates are marked
dont_touch. Spare flops are clocked from the tree and stitched into the scan
chains, with D tied low.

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
2. ``flow/common/spare_eco.tcl`` applies the edits inside an incremental global
   route, takes the wires off every net whose pins changed, routes those nets
   globally and in detail, and writes ``6_final.odb``, ``6_final.def``,
   ``6_final.v`` and ``6_final.spef`` as the level's final stage does. Fill
   stays in place. The detailed router keeps the level's wires but walks the
   whole die in every pass, so its passes are limited by
   ``SPARE_ROUTE_END_ITER``, which is given as ``-droute_end_iter`` (the
   default of 1 ran two passes). It also reads about 130 spacing markers on the
   level's own wires that no pass clears, so the stage lists the markers that
   name a net of the fix, writes its outputs, and then fails if there is any.
   If the detailed router stops on a pin without
   an access point (DRT-1231) on a net that the fix did not touch, that net is
   listed, the session ends with status 3, and make starts a new session that
   reroutes it too (at most five sessions).
3. ``flow/common/stream.sh`` writes ``6_final.gds`` with the level's LEFs and
   cell layouts.
4. The timing step runs again on the fixed database and its new parasitics.

``reports/spare_eco.rpt`` in the fix's folder then gives the cells touched, the
nets rerouted by the fix, the router's markers, the slack before and after,
and the time that the stage took. The router writes every net's wires back in
its own form, so the nets that it moved are counted by the ``frozen`` check of
sign-off (``nets_rerouted``), not by the stage.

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
