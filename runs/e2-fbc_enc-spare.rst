e2-fbc_enc-spare
================

Rehearsal of the spare-cell fix stage on the partition's final database of
run p16-fbc_enc-route, the first database with spare clusters, after the
stage's whole-die detailed route was replaced by a route with held wires. The
edit list ``eco/fbc_enc_rehearsal.edits`` was chosen again from
``make fbc_enc-spare-candidates`` on that database. It puts
``spare_c33_inv_0`` and ``spare_c33_inv_1`` in series into ``net2469``
(``place2469/Y`` to ``_43016_/B``), which had the widest margins in the list
and passes the cluster. Every OpenROAD session ran on four threads.

.. code-block:: sh

   make fbc_enc-spare-candidates SPARE_START=START SPARE_BUILD=CANDIDATES SPARE_THREADS=4
   make fbc_enc-spare-eco SPARE_EDITS=eco/fbc_enc_rehearsal.edits SPARE_START=START SPARE_BUILD=FIX SPARE_THREADS=4
   signoff run signoff/fbc_enc_spare_eco.toml --only frozen,equiv,gatesim,routing,drc -j 4 \
     -D start=START -D fix=FIX -D synth=START/1_synth.v --out SIGNOFF

Cause and fix
-------------

In run e1-fbc_enc-spare the detailed router walked the whole die in every
pass (about 20 minutes each), moved wires of nets that the fix had not touched
(67 nets rerouted for 4 changed), read 131 old spacing markers, and left 12
markers on a new net. The
stage now writes the edited design as a DEF and routes it in a scratch session
in which every other routed net is a special net with its wires as fixed
shapes. Only the fix's nets are routed, and their new wires are copied back
into the edited database.

The held shapes were checked once against the start database by a scratch
KLayout script that is not kept. The partition's DEF and the scratch session's
DEF after the conversion gave an empty XOR on M1 to M5 and V1 to V4. The
router reported none of the old markers, which lie between held shapes.

.. code-block:: text

   route held: 4 nets to route, 33698 nets held
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.

The tie net ``spare_c33_low_0`` lost two inputs and was routed again with the
three other nets. The stage's check of a spare input's tie net had been
written for the trial cluster's ``spare_c00_low`` and would have refused the
tie nets of the spares stage, whose names end in ``_<t>``, so it was
corrected before the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS
     - +30.5 ps
     - +30.5 ps
   * - worst hold slack at FF
     - +3.0 ps
     - +3.0 ps
   * - setup slack at SS through ``net2469``
     - +247.3 ps
     - +230.1 ps
   * - hold slack at FF through ``net2469``
     - +200.4 ps
     - +207.8 ps
   * - router markers on the fix's nets
     - 12 (e1-fbc_enc-spare)
     - 0

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - timing before
     - 36 s
   * - edits and route
     - 62 s, of which the route with held wires 48 s and its detailed route
       29 s
   * - GDS
     - 5 s
   * - timing after
     - 39 s
   * - stage
     - 142 s

The stage ran twice on this database. The second run came after the scripts
were changed to name the decoder's opcodes, and it gave byte-identical wires
for the four nets. The times above are the second run's, and the first took
166 s. Sign-off ran on the outputs of each with the same results, and the
figures below are the second run's.
The same stage on the trial base of run e1-fbc_enc-spare, with its earlier
edit list, took 236 s, of which 90 s for the route. The router went from 15
markers to 0 in four passes, and sign-off's ``frozen`` check counted 0 cells
added, removed, resized or moved and 3 nets rerouted there, against 67 in run
e1-fbc_enc-spare.

Sign-off
--------

``start`` was the copy of the partition's final database, ``fix`` the fix's
folder and ``synth`` the partition's synthesized netlist. The run gave
SIGNOFF FAIL on ``routing`` alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``frozen``
     - pass: base layers, pins, pin order and outline with 0 changes, 0 cells
       added, removed, resized or moved, 4 nets rerouted
     - 68 s
   * - ``equiv``
     - pass, with ``scan_en`` at 0 and ``scan_out[0]`` to ``scan_out[3]`` not
       compared
     - 91 s
   * - ``gatesim``
     - pass: 24 of 24 runs
     - 971 s
   * - ``routing``
     - fail: one M4 short between the header register file and
       ``u_header_tracker.header_write_data[62]`` at 51.380, 22.524 um
     - 642 s
   * - ``drc``
     - pass: 0 violations on 36 of 150 windows, 12,899 markers in rules that
       stock blocks break too
     - 999 s

The short is the start database's own. Sign-off of run p16-fbc_enc-route
failed ``routing`` on the same marker, and the eco route of that run had left
it. The four rerouted nets are exactly the nets of the fix.

Not run
-------

The fix was not run at the top, which has no spared database yet. Only the
scratch session was tried there, alone, on the final DEF of release 1.0 with
the partition's abstract and M2 to M7. It held 52,325 nets and routed
``_36119_`` again with 0 markers in 72 s, and its wires were not copied into
any database. The other sign-off checks were not run on the fix, ``drc``
covered 36 windows of 150, and the stage in ``flow/common/eco_markers.tcl``
still routes its nets with a whole-die detailed route.
