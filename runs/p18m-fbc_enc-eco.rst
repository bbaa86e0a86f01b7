p18m-fbc_enc-eco
================

The partition's eco stage, with its marker repair, and the clock swap stage
ran inside make for the first time, on a copy of p18-fbc_enc-route's build
folder from a clean checkout of ``75bb241``. The eco stage's database, its
marker files and ``6_final.*`` were removed first, and ``make fbc_enc-clock``
was run. Synthesis ran again, because its stamp had changed, and gave the same
netlist, so every stage up to the detailed route kept its stamp and was not
run again. The run shared the machine with the partition's flow of the release
run.

The eco route ended with one short, as in p18, and the make rule's marker
repair routed the one net again with every other wire held::

    5_3_eco_route_1   3,424.6 s   15.4 GB
    5_3_eco_markers      35.4 s    3.3 GB
    5_4_clock_choose     61.5 s
    5_4_clock             0.8 s

The clock swap stage chose the nine key leaves of p18c-fbc_enc-route, all to
``BUFx6f_ASAP7_75t_SL``.

.. list-table::
   :header-rows: 1

   * - database
     - against
     - result
   * - ``5_3_eco.odb``
     - p18's, made by hand
     - byte-identical
   * - ``5_4_clock.odb``
     - p18c's, made by hand
     - byte-identical
   * - ``5_4_clock_swaps.txt``
     - p18c's
     - identical

The stage was not carried on to ``6_final.odb`` here, and nothing was signed
off in this folder.
