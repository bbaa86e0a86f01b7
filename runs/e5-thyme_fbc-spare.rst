e5-thyme_fbc-spare
==================

Rehearsal of the spare-cell fix stage on the top's signed-off closure
database, the final database of p19-thyme_fbc-route, with its views and
p18c's partition layout, four threads. The edit list
``eco/thyme_fbc_rehearsal.edits`` was chosen again from
``make thyme_fbc-spare-candidates`` on that database: ``spare_c05_inv_0`` and
``spare_c05_inv_1`` in series into ``_37129_`` (``_63509_/Y`` to
``_63510_/A2``), a combiner net 16 um from cluster 5. The commands are those
of e3-thyme_fbc-spare with the new start database.

::

    edits 7 from eco/thyme_fbc_rehearsal.edits
    cells touched 3: _63510_ spare_c05_inv_0 spare_c05_inv_1
    nets rerouted by the fix 4: _37129_ eco_rehearsal_0 eco_rehearsal_1 spare_c05_low_0
    router markers 0, on nets of the fix 0
    route 52 s, session 80 s
    stage 225 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS / hold slack at FF
     - +6.6 / +4.8 ps
     - +6.6 / +4.8 ps
   * - setup at SS / hold at FF through ``_37129_``
     - +234.9 / +204.4 ps
     - +212.8 / +211.4 ps
   * - cells added, moved or changed, removed
     - 
     - 0, 0, 0 of 94,844
   * - nets rerouted, router markers on them
     - 
     - 4, 0

The cell counts compare the instance lines of the two databases as sign-off's
``frozen`` check wrote them. Step times: timing before 73 s, edits and route
with held wires 81 s, GDS 13 s, timing after 57 s.

Sign-off of the fix (``signoff/thyme_fbc_spare_eco.toml``, the checks that a
metal-only fix can change)::

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  frozen       4 of 4 items passed, 120 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1849 s
    SIGNOFF PARTIAL thyme_fbc-spare_eco (not signed off): 5 passed; not run: ...

DRC ran on the deck's default draw of 150 of the die's 750 windows. The
other checks of the variant were not run on the fix, and the rehearsal is
not released.
