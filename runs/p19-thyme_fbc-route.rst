p19-thyme_fbc-route
===================

Second top run with spare cells, in a second checkout, on the flow of commit
``9c42658`` for the threshold swap stage and of ``4800d61`` for every stage
before it, with release 1.0's synthesized netlist (the synthesis digest
matched). The partition views were written from the final database of
p18-fbc_enc-route, and the top's GDS merged the layout of p18c, in which nine
clock leaf buffers are SL where p18 has L. The views were not written again
for p18c. ``make thyme_fbc-gds`` ran with four threads up to the tree stage
and eight after it, from 23:51 to 01:42, the threshold swap stage and the
final stage a second time after the swap stage's change.

New in this run against p17-thyme_fbc-route: the ``pclk`` spare flops join the
APB tree after it is built, the threshold swap stage swaps for hold only
toward slower flavours and aims at 3 ps, and its setup loop reads the paths
again each round.

Tree and route
--------------

::

    24 pclk spare flops on the APB tree, the farthest 61.8 um from a pin of its net, 7 repeaters
    partition register mean 268.3 ps, spine insertion 260.1 ps as built, 262.7 ps with 0 and 1 delay buffers at the north and south taps
    95 gated branches, 12 builder delay buffers taken out, 29 put in, now from 14.0 ps early to 35.8 ps late
    1338 leaves, 143 delay buffers at early leaves
    spine registers and latches 13236, arrival 440.4 to 516.0 ps, mean 450.9 ps

.. list-table::
   :header-rows: 1

   * - stage
     - p17
     - p19
   * - tree, setup at SS / hold at FF after repair
     - +5.0 / -14.8 ps
     - +3.9 / -3.9 ps
   * - global route, setup at SS / hold at FF
     - -46.1 ps / not recorded
     - -1.8 / -1.0 ps
   * - detailed route
     - 48 min, 0 markers
     - 32 min, 0 markers
   * - eco, on the extracted parasitics before repair
     - -53.9 ps at SS
     - -29.5 ps at SS (TNS -233.2 ps)
   * - eco, delay cells made plain buffers
     - 555
     - 133
   * - threshold swaps, setup at SS / hold at FF
     - 39 swaps, +5.3 / -5.6 ps
     - 20 swaps, +6.6 / +4.8 ps

The first pass of the threshold swap stage, before its setup loop read paths
again each round, chose 15 swaps and ended at -18.6 ps on
``u_combiner.awaddr[9]``. It had swapped the cells of the worst path into
that register, and the next path took an RVT OA211x2 (141.8 ps at SS) that no
swap had reached. With rounds the same stage chose 20 swaps.

Hold buffers
------------

``scripts/hold_buffers.py`` on the final database:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - p17
     - p19
   * - eviction inputs
     - 1,155 (757 delay cells, 14 SLVT)
     - 1,281 (396 delay cells, 19 SLVT)
     - 898 (675 delay cells, 28 SLVT)
   * - spine to partition
     - 0
     - 6
     - 3
   * - partition to spine
     - 408
     - 467
     - 498
   * - inside the spine
     - 1,525 (869 on scan inputs)
     - 1,321 (844 on scan inputs)
     - 1,368 (919 on scan inputs)
   * - other ports
     - 19
     - 26
     - 19
   * - all, share of cell area
     - 3,107, 3.12%
     - 3,101, 2.95%
     - 2,786, 2.82%

Top scan shift on the final netlists (p18c's partition netlist): 21,224 shift
cycles and 769,540 bits, then capture, 857,996 bits in all, 0 mismatches.

Sign-off
--------

``signoff run --record`` with ten jobs, in the second checkout, with
``build/signoff/fbc_enc`` holding p18c's passing sign-off:

