release-1.3
===========

Release 1.3 is the build of commit ``b972e24`` from a clean checkout. It
keeps release 1.2's layout and changes the four-lane write combiner, the
project's count of hold cells, the clock skew target and the documents. The
checkout was a fresh clone of ``972e2b3`` beside the lock folder, with an
empty build folder on a new machine. ``make fbc_enc-gds`` and then
``make thyme_fbc-gds`` ran in it from 22:59 to 02:52 (7,138 s for the
partition and 6,834 s for the top), while the rest of the change was written. ``972e2b3`` holds every stage input of the change: the
stage reports' count of hold cells and the comment on the partition's port
budget. The clone was then fast-forwarded to ``b972e24``, which adds the
patches, make rules, scripts and documents and changes no input of any stage,
and ``make signoff`` (``scripts/signoff_all.sh``) ran from 02:59 to
04:35 (5,755 s) with ``SIGNOFF_JOBS=12``. Every step passed.

Four-lane raw slice
-------------------

At four lanes a raw encoder's link carries a slot every four cycles without
an idle cycle, and its three credits leave 4 cycles of the 8-cycle credit loop
to spare. The other encoders send their three or four slots back to back once
a superblock, and the combiner's round robin put each raw slot behind several
of their bursts. Its credit came back late and its link lost cycles that it
never made up. ``eco/release_1_3_rtl.patch`` makes the combiner pick, while
the port has room, the slots of the encoder with the most work requested from
the allocator and not yet written, and keeps one write-order entry free for
that encoder. A cycle shows room only when W has nothing to send and no
address waits, and once the port has shown no room for a superblock time the
pick is round robin, so that encoders with little work keep their input rate
where the port binds.

A first form of the change, with that pick at all times, held the raw slice
at 64.00 cycles but starved the compressed slices where two raw slices share
the port: a slice at 2 slots beside two raw ones took 110.00 cycles a
superblock, against 64.00 with round robin. A second form, with slots that
had waited a whole superblock time picked first, still left slices at 3 slots
at 68.28 to 75.10 cycles. Both were probes on a scratch copy and are not in
the tree. The testbench's new phases of ``raw_one`` run both cases, so the
starving form fails them.

The review of the change (design review, section Four-lane pick review) then
found that a stalled AW still showed room, since W went idle behind it: with
``awready`` low 60% of the cycles a slice at 3 slots took 122.90 cycles beside
the raw slice. Room now needs an empty address register as well, and the
slices at 3 slots keep 64.00 to 64.28 with ``awready`` low 50 to 70%. A last
phase of ``raw_one`` runs the 60% case. On the RTL as first committed
(``50547e7``) it fails::

    CHECK FAIL: superblocks of slice 3 at 3 slots beside a raw slice with awready stalled take 105.20 cycles per superblock, expected 64.00 (63.50 to 64.50 at 4 lanes)


The phases were run at four lanes with ``scripts/bench_lanes.sh`` on the
release 1.2 sources (before) and on the release 1.3 sources (after), and in
``signoff run --only bench`` at two lanes. Intervals in cycles a superblock,
superblocks 10 to 50 of each slice, worst slice of the four placements:

.. list-table::
   :header-rows: 1

   * - case, four lanes
     - target
     - before
     - after
   * - raw slice, the other three at 1 slot
     - 64
     - 64.00
     - 64.00
   * - raw slice, the other three at 2 slots
     - 64
     - 66.70
     - 64.00
   * - raw slice, the other three at 3 slots
     - 64
     - 72.22
     - 64.00
   * - raw slice, the other three at 4 slots
     - 64
     - 77.58
     - 64.05 (a slice at 4 slots; the raw slice 64.00)
   * - two slices at 1, 2 or 3 slots beside two raw slices
     - 64
     - 64.00
     - 64.00
   * - the two raw slices in that case, at 1, 2 and 3 slots
     - 72.8, 78.2, 84.5
     - 72.90, 78.20, 84.58
     - 72.90, 78.17, 84.53
   * - three slices at 3 slots beside a raw one, ``awready`` low 60%
     - 64
     - 64.00 (raw slice 97.50)
     - 64.00 (raw slice 94.30)

Before the change ``raw_one`` failed with 11 checks, all on the raw slice
beside slices at 2, 3 and 4 slots::

    CHECK FAIL: superblocks of slice 3 (      raw) with slice 3 raw and the others at 3 slots take 72.22 cycles per superblock, expected 64.00 (63.50 to 64.50 at 4 lanes)
    FAIL lanes 4: test=raw_one, see build/tb_lanes_before/l4/run.test=raw_one.log

After it every one of the 12 runs passed at four lanes (``bench_lanes.sh``
with every run named, 198 s), and ``raw_one`` passed again with the bench's
seeds 2 to 5. At two lanes the raw slice keeps 128.00 cycles beside slices at
3 and 15 slots, before and after, and the bench passed 16 of 16 items in
``signoff run --only bench`` on the patched sources. The workload at four
lanes measures 64.00 cycles at seven slots and 67.91 at eight (94.2%).

Two-lane netlist
----------------

At two lanes the combiner keeps its round robin and leaves the two new inputs
unread. The netlists synthesized from release 1.2's and release 1.3's sources
by the top's own rule (``make release-1.2-synth release-1.3-synth``) are not
the same text: ABC mapped them differently, 41,345 and 41,451 cells in
sign-off's count. The
fix's sign-off configuration now takes release 1.3's netlist, and its
``equiv`` check proved release 1.2's fixed netlist equal to it in this run
(6 of 6 items). The layout is therefore not built again.

Rebuild and sign-off
--------------------

The machine was new, so no database of release 1.2 was at hand to compare byte
for byte. Every figure that sign-off records came out equal to release 1.2's
rows in ``runs/signoff.csv``, which ``--record`` rewrote at all three levels
with one change: the fix's ``synth_cells`` went from 41,345 to 41,451, since
its reference netlist is now release 1.3's.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make fbc_enc-gds`` (first make, at ``972e2b3``)
     - pass
     - 7,138 s
   * - ``make thyme_fbc-gds`` (first make, at ``972e2b3``)
     - pass
     - 6,834 s
   * - ``make fbc_enc-gds``, ``make thyme_fbc-gds`` (in ``make signoff``)
     - pass, every stage up to date
     - 0 s, 3 s
   * - ``make thyme_fbc-release-1.2``, ``make release-1.2-edits``
     - pass: the fix on the top's final database; the list equals the committed one
     - 518 s, 2 s
   * - ``make release-1.3-sources release-1.3-synth``
     - pass: the patched copy, its two-lane netlist
     - 47 s
   * - ``signoff run signoff/fbc_enc.toml``
     - SIGNOFF PASS, 28 checks passed
     - 634 s
   * - partition scan shift
     - pass
     - 502 s
   * - four-state reset check on release 1.3's RTL
     - pass
     - 7 s
   * - scan shift of the fixed top
     - pass
     - 546 s
   * - ``signoff run signoff/thyme_fbc.toml`` (beside the fix's)
     - SIGNOFF PASS, 29 checks passed
     - 3,301 s
   * - ``signoff run signoff/thyme_fbc_release_1_2.toml`` (the fix, on
       release 1.3's sources)
     - SIGNOFF PASS, 30 checks passed, ``equiv`` 6 of 6 and ``gatesim`` 24
       of 24 on release 1.3's bench
     - 3,358 s
   * - tap report of the fixed top
     - pass, spread 13.4, 11.6 and 11.0 ps at SS, TT and FF
     - 150 s
   * - flat timing on the fixed top
     - pass, setup +1.3 ps at SS, hold +6.9 ps at SS and +1.4 ps at FF
     - 888 s
   * - ``scripts/targets.py`` on the fixed top
     - pass, every target met but ``clock_skew``, which is open
     - 4 s
   * - ``make handoff`` from the fixed top
     - HANDOFF PASS
     - 215 s

Hold cells
----------

The stage reports and ``scripts/targets.py`` now count the eco stages' delay
cells (``eco_hold_<N>``) beside hold repair's (``hold<N>``), and
``scripts/hold_buffers.py`` sorts them with the same pattern. The case
database of ``make hold-buffers-catches`` gained one such cell, and with the
old pattern the sort missed it (``the case database does not give the expected
classes``). In this release the partition has 1,571 hold cells, none of them
from its eco stage, and the fixed top 3,158, 25 of them from the eco stage,
all after partition outputs:

::

    class                buffers  area_um2 share_%    HB  SLVT    SI before  after  paths
    eviction_inputs          882      81.4    0.82   578     9     0     19    723  driver is a top input ev*
    spine_to_partition         3       0.3    0.00     3     0     0      0      1  load is a partition input
    partition_to_spine       503      50.2    0.51   503     0     0      0      0  driver is a partition output
    inside_spine            1756     179.0    1.81  1750     0   917      2    354  spine register to spine register
    other_ports               14       1.4    0.01    14     0     2      0      0  other top inputs and outputs
    total                   3158     312.4    3.15  2848     9   919     21   1078

The target script reads 2.12% at the partition (1,571 cells of 114.5 um² in
5,396.5 um²) and 3.15% at the fixed top (3,158 of 312.4 um² in 9,903.3 um²),
against 2.12% and 3.14% with the old pattern in release 1.2.

Clock skew
----------

The target script's ``clock_skew`` is now the spread over every ``clk`` sink,
register files included, and the register and latch window has its own line
(``register_window``). The skew misses its 100 ps and stands on the open-item
list:

::

    PASS  register_window        flat              79.6 ps  at most 100 ps build/release_1_3/flat/summary.txt, shift_slow
    OPEN  clock_skew             flat             146.7 ps  at most 100 ps build/release_1_3/flat/summary.txt, shift_slow, every clk sink from 347.7 to 494.4 ps

At FF every sink lies within 99.3 ps (219.0 to 318.3 ps). The register files
are clocked ahead of the partition's flops for the hold of their write inputs
(specification, section Clock budget), and bringing them within 100 ps of the
latest flop needs a new partition clock tree, which this release does not
build.

Not run
-------

``signoff run --release`` was not run on any level in this release. It passed
on the fix in release 1.2 and at both levels in release 1.1, on the same
layout. The layout picture was not drawn again.
