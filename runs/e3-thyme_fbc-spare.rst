e3-thyme_fbc-spare
==================

Rehearsal of the spare-cell fix stage at the top, on the final database of
p17v-thyme_fbc-vt (p17-thyme_fbc-route with its threshold swaps chosen again),
with the partition views of p17 and the partition layout of
p16-fbc_enc-route that p17's top was streamed with. The edit list
``eco/thyme_fbc_rehearsal.edits`` was chosen from
``make thyme_fbc-spare-candidates`` on that database. It puts
``spare_c05_inv_0`` and ``spare_c05_inv_1`` in series into ``_37125_``
(``_63490_/Y`` to ``_63549_/A2``), a combiner net 15 um from cluster 5 with
239.4 ps of setup slack at SS and 203.6 ps of hold slack at FF. Every
OpenROAD session ran on four threads.

.. code-block:: sh

   make thyme_fbc-spare-candidates SPARE_START=START SPARE_BUILD=CANDIDATES SPARE_VIEWS=VIEWS SPARE_THREADS=4
   make thyme_fbc-spare-eco SPARE_EDITS=eco/thyme_fbc_rehearsal.edits SPARE_START=START SPARE_BUILD=FIX \
     SPARE_VIEWS=VIEWS SPARE_PARTITION_GDS=PARTITION/6_final.gds SPARE_THREADS=4
   signoff run signoff/thyme_fbc_spare_eco.toml --only frozen,equiv,gatesim,routing,drc -j 4 \
     -D start=START -D fix=FIX -D views=VIEWS -D partition_gds=PARTITION/6_final.gds \
     -D synth=P17/1_synth.v --out SIGNOFF

The stage's report::

    edits 7 from eco/thyme_fbc_rehearsal.edits
    cells touched 3: _63549_ spare_c05_inv_0 spare_c05_inv_1
    nets rerouted by the fix 4: _37125_ eco_rehearsal_0 eco_rehearsal_1 spare_c05_low_0
    router markers 0, on nets of the fix 0
    route 65 s, session 99 s
    stage 283 s

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS
     - +5.3 ps
     - +5.3 ps
   * - worst hold slack at FF
     - +3.0 ps
     - +3.0 ps
   * - setup slack at SS through ``_37125_``
     - +239.4 ps
     - +179.3 ps
   * - hold slack at FF through ``_37125_``
     - +203.6 ps
     - +226.2 ps
   * - cells added, moved or changed, removed
     - 
     - 0, 0, 0 of 94,867
   * - nets rerouted
     - 
     - 4
   * - router markers on the fix's nets
     - 
     - 0

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - timing before
     - 16 s
   * - edits and route with held wires
     - 100 s
   * - GDS
     - 78 s
   * - timing after
     - 89 s
   * - whole stage
     - 283 s

The cell counts compare the instance lines (master, location, orientation) of
the two databases as sign-off's ``frozen`` check wrote them.

Sign-off of the fix with the variant configuration, on the checks that a
metal-only fix can change::

    PASS  frozen       4 of 4 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 2766 s
    SIGNOFF PARTIAL thyme_fbc-spare_eco (not signed off): 5 passed; not run: ...

DRC ran on 150 of the die's 750 windows, the deck's default draw. The other
checks of the variant (slack, clocks, LVS and the rest) were not run on the
fix, and the rehearsal is not released. The start database itself was not
signed off: p17's sign-off failed on hold at FF and on clock slew, and its
swaps were chosen again afterwards by hand.
