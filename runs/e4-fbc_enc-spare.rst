e4-fbc_enc-spare
================

Rehearsal of the spare-cell fix stage on the partition's signed-off closure
database, the final database of p18c-fbc_enc-route, four threads. The edit
list ``eco/fbc_enc_rehearsal.edits`` was chosen again from
``make fbc_enc-spare-candidates`` on that database: ``spare_c00_inv_0`` and
``spare_c00_inv_1`` in series into ``_18560_`` (``_33165_/Y`` to
``_33168_/A2``), 12 um from cluster 0, with the widest margins in the list.
The commands are those of e2-fbc_enc-spare with the new start database.

::

    edits 7 from eco/fbc_enc_rehearsal.edits
    cells touched 3: _33168_ spare_c00_inv_0 spare_c00_inv_1
    nets rerouted by the fix 4: _18560_ eco_rehearsal_0 eco_rehearsal_1 spare_c00_low_0
    router markers 0, on nets of the fix 0
    route 29 s, session 45 s
    stage 143 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS / hold slack at FF
     - +28.3 / +3.0 ps
     - +28.3 / +3.0 ps
   * - setup at SS / hold at FF through ``_18560_``
     - +379.0 / +163.6 ps
     - +348.7 / +177.3 ps
   * - cells added, moved or changed, removed
     - 
     - 0, 0, 0 of 81,168
   * - nets rerouted, router markers on them
     - 
     - 4, 0

The cell counts compare the instance lines of the two databases as sign-off's
``frozen`` check wrote them. Step times: timing before 50 s, edits and route
with held wires 45 s, GDS 6 s, timing after 41 s.

Sign-off of the fix (``signoff/fbc_enc_spare_eco.toml``, the checks that a
metal-only fix can change)::

    PASS  frozen       4 of 4 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  routing      6 of 6 items passed, 224 s
    PASS  drc          3 of 3 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 691 s
    SIGNOFF PARTIAL fbc_enc-spare_eco (not signed off): 5 passed; not run: ...

The other checks of the variant were not run on the fix, and the rehearsal
is not released.
