p17-thyme_fbc-route
===================

First top run with spare cells, on the flow of commit ``8651799`` from an
empty build folder in a second checkout, with the synthesized netlist of
release 1.0 (the RTL and synthesis settings are unchanged, so the digest
matched and synthesis was skipped). The partition views come from the final
database of p16-fbc_enc-route. The tree stage has the changes of
p15t-thyme_fbc-cts (SDC read after the estimates, lockup latches fed from
further up) and the corrected early-leaf lookup; global route and eco read the
SDC after their parasitics. ``make thyme_fbc-gds`` ran with eight threads from
global route onwards, and sign-off ran on the result with the partition layout
of p16b-fbc_enc-route, whose short was routed again.

Spares and tree
---------------

The spares stage placed 51 clusters of 15 spares, and a ``pclk`` flop in the
24 clusters within 25 um of a ``pclk`` register (every such register lies
within 17.6 um of one): 789 spares and 153 tie cells, 115.1 um². On the final
database ``scripts/targets.py`` reads 789 spares (1.51% of 52,217 cells) and a
reach of 18.4 um.

::

    partition register mean 272.7 ps, spine insertion 260.9 ps as built, 273.7 ps with 0 and 2 delay buffers at the north and south taps
    95 gated branches, 11 builder delay buffers taken out, 10 put in, now from 11.4 ps early to 38.2 ps late
    1343 leaves, 125 delay buffers at early leaves
    0 scan lockup latches fed from further up
    spine registers and latches 13236, arrival 443.6 to 508.6 ps, mean 461.5 ps

The early-leaf balance now finds every leaf, escaped names included, and put
in 125 delay buffers where release 1.0 put in 31. No lockup latch fell after
the latest flop, so none was moved. Setup after the tree stage's repair was
+5.0 ps at SS and hold -14.8 ps at FF, on ``ev1_data[24]``.

Eviction inputs
---------------

Global route read setup -46.1 ps at SS (TNS -166.8 ps), every miss on an
eviction input into a north station's skid register. On ``ev1_data[78]`` the
tree stage had put two HB4xp67 delay cells (136 and 106 ps at SS, 48 and 35 ps
at FF), where the path had +58 ps of hold at FF on placement estimates. The
budget's reference register is the same kind as in release 1.0 (about 510 ps
at SS with its late derate, mean 473.8 ps). The eco read -53.9 ps on the
extracted parasitics, made 555 delay cells on missed setup paths plain
buffers, repaired setup to +10.2 ps on its estimates and hold with 315
buffers. The threshold swap stage chose 39 swaps and ended at setup +5.3 ps at
SS and hold -5.6 ps at FF. The final stage's report::

    slow  setup worst slack 5.3 ps
    fast  hold  worst slack -8.2 ps

Nine eviction endpoints miss hold at FF, from -8.2 ps (``ev0_line[1]`` into
the skid register of station 0) to -1.9 ps, all in the stations' skid and
output registers. The eviction inputs need delay that holds at FF without
costing setup at SS, and the HB delay cells have about three times their FF
delay at SS. ``make hold-buffers`` on the final database:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - p17
   * - eviction inputs
     - 1,155 (757 delay cells, 14 SLVT)
     - 1,281 (396 delay cells, 19 SLVT)
   * - spine to partition
     - 0
     - 6
   * - partition to spine
     - 408
     - 467
   * - inside the spine
     - 1,525 (869 on scan inputs)
     - 1,321 (844 on scan inputs)
   * - other ports
     - 19
     - 26
   * - all, share of cell area
     - 3,107, 3.12%
     - 3,101, 2.95%

Sign-off
--------

``signoff run`` with eight jobs, without ``--record``, on the final
database with the views of p16 and the partition layout of p16b::

    SIGNOFF FAIL thyme_fbc (not signed off): 24 passed; failed: drc, lvs, slack, clocks, levels, record

    FAIL  slack   hold/func/FF: -0.007664 ns, ev0_line[1] to g_encoder[0].u_station.u_skid_data.q[129]$_DFF_P_/D; 9 of 44247 endpoints miss
    FAIL  clocks  slew/func/TT: 101.54 ps (at most 60), spare_c49_apbflop_0/CLK; 13 of 15031 pins over
    FAIL  lvs     gds/cells: fbc_enc is not drawn as in its library

Equivalence, RTL comparison, gate-level simulation, routing, electrical,
crossings, power, IR drop (0.56% on VDD, 0.59% on VSS at the top) and mutants
(survivors 2, 11 and 97, as in release 1.0) passed.

The clock slew fails on the ``pclk`` spare flops of the east channel arm.
Their leaves were not read before this record was written. The tree stage
splits the APB block's leaves beyond 30 um, one copy for each 25 um, but it
finds those leaves by the APB block's instance names, which the spare flops do
not carry, so their leaves were held to the spine's 50 um instead. That is a
suspect, not a finding. The LVS failure is of this run's making: the
top's GDS had merged p16's partition layout, while sign-off was given p16b's,
in which one net was routed again, and DRC failed on the same mismatch
(``fbc_enc is not drawn as in its library``). ``levels`` failed because the
partition's own sign-off of p16b wrote to another folder than the one that
the top's check reads.

The ``record`` check compares with release 1.0's figures and failed on two:
``excepted_endpoints`` (25,851 against 25,728, the spare flops' scan pins) and
``power_mw``, 13.28 mW against 232.14 mW. Release 1.0's figure held the four
partitions' power through their views, so the views written from p16 appear
to carry little or none of the partition's power. That was not read before
this record was written, and it is an open item.

Not run on this database: flat timing, the tap report, top scan shift and the
metal-only fix rehearsal at the top.
