e1-fbc_enc-spare
================

Rehearsal of the spare-cell fix stage on the partition. Spared databases did
not exist yet, so the start was the final database of release 1.0
(``fbc_enc``) with one trial cluster added by a scratch script that is not
kept: a ``TIELOx1_ASAP7_75t_L`` (``spare_c00_tielo``, net ``spare_c00_low``)
and two ``INVx2_ASAP7_75t_L`` (``spare_c00_inv0`` and ``spare_c00_inv1``) with
their inputs tied, placed at 70.578, 71.010 um in a row of four fill cells,
with the rest of that gap filled again. The tie net was routed globally only,
because a detailed route of the whole partition on three threads would have
taken longer than the rehearsal. The edit list was
``eco/fbc_enc_rehearsal.edits``, which puts the two inverters in series into
``net1822`` (``place1822/Y`` to ``_38284_/B``). Every OpenROAD session ran on
three threads.

Route
-----

The detailed router kept the level's wires (314,521 um and 393,724 vias before
and 314,570 um and 393,764 vias after its first pass), but it walked the whole
die in every pass and read markers on wires that the fix had not touched:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 143 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 132 violations.

Of the 132 markers after the second pass, 131 were metal spacing on the
level's own wires. A first trial base, routed in detail with only the tie net
new, had shown the same 131 after its first pass and had kept them through
the fifth of its second pass that ran before it was stopped. A second trial
base with every fill cell taken out for the route showed the same count as
the first at 40% of its first pass, so the fill was left in place. Sign-off's
routing check had passed the release database. The other marker was a short of 0.104 x 0.002 um between
``eco_rehearsal_1`` and ``VSS`` on M4 at 66.128, 70.751 um. Each pass took
about 20 minutes, so the passes were made a setting of the stage, and the
check for markers on the fix's nets now runs after the outputs are written.

The second session stopped after the first pass (``SPARE_ROUTE_END_ITER=0``).
It left 143 markers, 12 of them on ``eco_rehearsal_1`` (six shorts, with
``_25154_`` on M5, ``VSS``, ``wr_data[33]`` and ``_21085_`` on M4, and spacing
and end-of-line markers), and the stage failed on them as it should. The GDS
and the timing after the fix were then run by hand with the stage's own
commands, so that sign-off could judge the outputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS
     - +15.7 ps
     - +15.8 ps
   * - worst hold slack at FF
     - +3.1 ps
     - +3.1 ps
   * - setup slack at SS through ``net1822``
     - +196.5 ps
     - +137.0 ps
   * - hold slack at FF through ``net1822``
     - +182.6 ps
     - +208.0 ps

The fix touched three cells (``spare_c00_inv0``, ``spare_c00_inv1`` and
``_38284_``) and took the wires off four nets (``net1822``,
``eco_rehearsal_0``, ``eco_rehearsal_1`` and ``spare_c00_low``).

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - timing before
     - 37 s
   * - edits and route, two passes (first session)
     - 2,853 s, of which pin access 343 s and the passes 1,254 s and 1,221 s
   * - edits and route, one pass (second session)
     - 1,364 s, of which the detailed route 1,345 s
   * - GDS
     - 10 s
   * - timing after
     - 45 s

Sign-off
--------

``signoff run signoff/fbc_enc_spare_eco.toml --only frozen,equiv,gatesim``
ran with the trial base as ``start``, the fix's folder as ``fix`` and the
release's synthesized netlist as ``synth`` (given with ``-D``), on three
cores. It gave SIGNOFF PARTIAL with the three checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``frozen``
     - pass: base layers, pins, pin order and outline with 0 changes, 0 cells
       added, removed, resized or moved, 67 nets rerouted
     - 117 s
   * - ``equiv``
     - pass: 348 outputs, 7,268 registers and 1,014 macro inputs proved equal
       to the synthesized netlist, with ``scan_en`` at 0
     - 106 s
   * - ``gatesim``
     - pass: 24 of 24 runs on the synthesized and the final netlist
     - 653 s

The 67 rerouted nets hold the nets that the fix rewired, and the others are
nets whose wires the router moved although the fix did not touch them. They
were not listed one by one.

The candidate list, timed again on the trial base after the per-net timing
was replaced by the pins' slacks, took 84 s (13 min 40 s before) and put
``net1822`` second, behind ``_20539_`` (218.1 ps setup, 171.0 ps hold).

Top level
---------

Only the timing step ran at the top, on the release's final database and
views with ``eco/thyme_fbc_rehearsal.edits``. It read setup +5.0 ps at SS and
hold +2.1 ps at FF, as sign-off of release 1.0 did, and 2,251.1 ps of setup
and 77.5 ps of hold slack through ``_36119_``, the rehearsal net. The top has
no spare cells yet, so no candidate was listed.

Not run
-------

The fix itself was not run at the top: a trial cluster, the fix and its
sign-off there would each have needed a whole-die detailed route, which did
not fit beside the partition's. The routing, DRC and LVS checks of sign-off were not
run on the fix, and it would fail routing on the 12 markers above.
