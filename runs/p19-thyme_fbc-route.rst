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

::

    PASS  slack        42 of 42 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  clocks       16 of 16 items passed, 925 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS thyme_fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` was not applicable because that checkout had no lock folder beside
it, and ``record`` wrote the run's figures there instead of comparing them
with release 1.0's. Setup was +6.6 ps at SS and hold +4.5 ps at FF. The
``pclk`` spare flops' clock pins passed the slew check (the worst clock-pin
slew at TT was 48.8 ps, against 101.5 ps in p17), and the power was
232.8 mW, since sign-off now found the partition's own run beside the top's.
DRC ran on the deck's default draw of 150 of the die's 750 windows. The three
mutation survivors are those of release 1.0.

Flat timing across both levels (``scripts/flat_timing.sh`` on both sign-off
layouts and parasitics, 10 minutes), the tap report on the sign-off
parasitics, and ``scripts/targets.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - p19 with p18c
   * - flat setup at SS
     - +0.9 ps
     - +2.9 ps
   * - flat hold at SS / FF
     - +5.1 / +1.4 ps
     - +6.9 / +3.0 ps
   * - clock insertion at SS
     - 513.1 ps
     - 498.2 ps
   * - register and latch window at SS / FF
     - 99.3 / 65.4 ps
     - 82.9 / 75.9 ps
   * - tap spread at SS / TT / FF
     - 13.5 / 12.9 / 12.3 ps
     - 14.6 / 13.7 / 12.7 ps
   * - static IR drop, VDD / VSS, both levels
     - 1.20 / 1.06%
     - 1.03 / 0.95%
   * - hold buffers, partition / top
     - 2.14 / 3.12%
     - 2.12 / 2.82%
   * - SLVT share, partition / top
     - 9.56 / 8.57%
     - 9.43 / 8.48%
   * - spares, partition / top
     - none
     - 480 (1.44%, reach 20.6 um) / 789 (1.52%, reach 18.5 um)

Every target passed. The views that the top was built and signed off with
were written from p18, not from p18c. The two differ only in the flavour of
nine key leaf buffers inside the partition, which moves those keys' registers
by up to 4.6 ps. Whether any port arc of the views changed with them was not
checked. Flat timing,
which reads p18c's own netlist and parasitics, is met. The next release run
writes the views from the partition's final database as the flow does.

Hand-off set against release 1.0's
----------------------------------

``make handoff`` on p18c and p19 in the second checkout gave HANDOFF PASS.
Its files against release 1.0's set, compared with ``cmp`` and ``diff``:

.. list-table::
   :header-rows: 1

   * - files
     - against release 1.0
   * - pin tables and budgets files of both levels
     - equal
   * - both pin-order files and the H-tree script
     - equal
   * - abstracts (``fbc_enc.lef``, ``thyme_fbc.lef``)
     - equal
   * - SDCs of both modes at both levels
     - every delay value equal; each budget's reference pin is another
       register, the one nearest the new mean arrival (at the top the
       ``pclk`` reference of the functional mode is the spare flop
       ``spare_c42_apbflop_0``), and two derate lines of the partition's
       functional SDC stand in another order
   * - partition clock latency at SS / FF
     - registers' mean 268.2 / 165.9 ps against 275.7 / 170.4 ps, 7,308
       registers against 7,268
   * - timing models, netlists, parasitics and layouts
     - differ, with the spare cells, the new tree and routing

This is a rehearsal of the comparison that release 1.1 needs. Release 1.1's
own set comes from its clean-checkout run.
