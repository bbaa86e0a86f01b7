release-1.1
===========

Release 1.1 is the build of commit ``75bb241`` from a clean checkout. The
checkout was a fresh clone beside the lock folder, with an empty build folder,
and ``make signoff`` (``scripts/signoff_all.sh``) built both levels from their
RTL to GDS, ran ``signoff run`` in full at each level with ``--record``, and
ran the project's own checks and ``make handoff``. It started at 04:00 and
ended at 08:26 (15,953 s, 4 h 26 min). For its first hour it shared the
machine with run p18m-fbc_enc-eco.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make fbc_enc-gds``
     - pass
     - 6,948 s
   * - ``signoff run signoff/fbc_enc.toml`` (beside the top's flow)
     - SIGNOFF PASS, 28 checks passed
     - 735 s
   * - partition scan shift (beside the top's flow)
     - pass, 124,206 bits, 0 mismatches
     - 305 s
   * - ``make thyme_fbc-gds``
     - pass
     - 6,196 s
   * - ``signoff run signoff/thyme_fbc.toml``
     - SIGNOFF PASS, 29 checks passed
     - 1,962 s
   * - ``make top-scan-shift`` (beside the top's sign-off)
     - pass, 857,996 bits with capture, 0 mismatches
     - 366 s
   * - ``make taps`` (beside the top's sign-off)
     - pass, spread 13.4, 11.6 and 11.0 ps
     - 82 s
   * - ``make flat-timing``
     - pass
     - 679 s
   * - ``make targets``
     - pass, every target met, empty pending list
     - 3 s
   * - ``make handoff``
     - HANDOFF PASS
     - 165 s

Reproduction
------------

The partition repeats its closure run. Its databases and netlist were
byte-identical to those of p18-fbc_enc-route from synthesis to the detailed
route (``3_spares.odb``, ``4_cts.odb``, ``5_2_route.odb``), and to those of
p18c-fbc_enc-route from the eco on (``5_3_eco.odb``, ``5_4_clock.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.def``). The eco's route ended with
the one short at the header register file, and the make rule's marker repair
cleared it, as in p18m-fbc_enc-eco. The GDS differs from p18c's in 1,026
bytes, which were not examined.

The top does not repeat p19-thyme_fbc-route. Its views were written from the
partition's final database, after the clock swaps, while p19 was built on views
written from p18. The nine key registers whose leaves the swaps changed moved
the partition's mean register latency in the views, and the top's tree, repair
and swaps came out differently from there:

.. list-table::
   :header-rows: 1

   * - top stage report
     - p19
     - release 1.1
   * - global route: setup at SS, hold at FF
     - -1.8 ps, -1.0 ps
     - -14.5 ps, -5.1 ps
   * - before the eco: setup at SS, hold at SS / FF
     - -29.5 ps, +12.5 / +3.6 ps
     - -27.7 ps, -11.4 / -3.9 ps
   * - final: setup at SS, hold at FF
     - +6.6 ps, +4.8 ps
     - +5.3 ps, +4.0 ps
   * - hold buffers, share of cell area
     - 2,786, 2.8%
     - 3,133, 3.1%

Sign-off
--------

Partition, ``signoff run signoff/fbc_enc.toml -j 8 --record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        48 of 48 items passed, 80 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 731 s
    figures: ... synth_cells=30246 die_area_um2=14004 ... cell_area_um2=5396.5 ... power_mw=54.84 period_ns=0.889 setup_slack_ns=0.028338 hold_slack_ns=0.003012 ...
    SIGNOFF PASS fbc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/thyme_fbc.toml -j 8 --record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 308 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=41563 die_area_um2=72989 ... cell_area_um2=9903.3 ... power_mw=232.64 period_ns=0.889 setup_slack_ns=0.005322 hold_slack_ns=0.004005 ...
    SIGNOFF PASS thyme_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup path at SS runs from the partition output
``u_enc2/sts_retire_surf[0]`` to ``u_allocator.half_count[23]``, and its worst
hold path at FF into a scan input of ``u_allocator.write_ptr[60]``. The worst
clock-pin slew is 56.6 ps at TT, against 60. The partition's port skew is
40.4 ps at SS against 44.45 (a tracker key register, 310.7 ps against a mean
of 270.3 ps), and the top's 24.8 ps. Both die areas stand at the goals of release
1.0's outline. IR drop is 0.40% on VDD and 0.36% on VSS in the partition, and
0.57% and 0.67% at the top. The mutation check caught 27 of 30 and 18 of 20
in the partition and 28 of 30 and 19 of 20 at the top. DRC ran on the deck's
default draw of windows (36 of 150 in the partition, 150 of 750 at the top).
The record that the two runs wrote is ``runs/signoff.csv``.

Release bars
------------

``signoff run signoff/fbc_enc.toml --release -j 4``, in the release checkout
after the partition's recorded run, beside the top's flow::

    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fbc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/thyme_fbc.toml --release -j 8``, in the release checkout
after the top's recorded run, beside flat timing, the targets and the
hand-off::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thyme_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``--release`` runs compared their figures with the record that the
release's own runs had written, and read the same databases.

Project checks
--------------

Flat timing across both levels, on sign-off's netlists and parasitics::

    setup_wns_ps                            1.3        168.0        650.5        775.9
    hold_wns_ps                             6.9          1.4          6.9          1.4
    clk_insertion_max_ps                  494.4        318.3        494.4        318.3
    clk_arrival_spread_ps                  79.6         63.9         79.6         63.9
    PASS flat timing

The columns are functional mode at SS and FF, then shift mode at SS and FF.
``scripts/targets.py`` passed every target: partition utilization 53.74%,
aspect 1.496, channel 10.224 um, hold buffers 2.12% and 3.14% of cell area,
SLVT 9.43% and 8.22% of cells, 480 spares (1.44%, every row site within
20.6 um of a full cluster) and 789 spares (1.51%, within 18.5 um), IR drop
0.972% on VDD and 1.032% on VSS across both levels, insertion 494.4 ps,
register window 79.6 ps, register files up to 67.1 ps ahead of the window at
SS and inside it at FF, and tap spread 13.4, 11.6 and 11.0 ps.

``make hold-buffers`` on the top's final database, after the run:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - eviction inputs
     - 1,155 (757 delay cells, 14 SLVT)
     - 882 (578 delay cells, 9 SLVT)
   * - spine to partition
     - 0
     - 3
   * - partition to spine
     - 408
     - 478
   * - inside the spine
     - 1,525 (869 on scan inputs)
     - 1,756 (917 on scan inputs)
   * - other ports
     - 19
     - 14
   * - all, share of cell area
     - 3,107, 3.12%
     - 3,133, 3.14%

Hand-off set against release 1.0's
----------------------------------

``make handoff`` passed its check, and ``make handoff-catches`` on the set
afterwards refused all five bad copies (a budget port removed, another
outline in the abstract, views from another database, a fast model with slow
delays, a missing SPEF). Its files against release 1.0's set, compared with
``cmp`` and ``diff``:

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
     - equal once each line's reference pin is set aside and the lines are
       sorted; each budget counts from another register, the one nearest the
       new mean arrival
   * - partition clock latency at SS / FF
     - registers' mean 268.2 / 165.9 ps against 275.7 / 170.4 ps, 7,308
       registers against 7,268, from the spare flops and the new tree
   * - tap reports
     - taps at SS 189.6 to 203.0 ps; release 1.0's spread was 13.5 ps
   * - timing models, netlists, parasitics and layouts
     - differ, with the spare cells, the new trees, repair and routing

Not checked
-----------

The register files have a typical view only, so the power, IR drop and every
timing figure that rests on them are estimates. DRC at each level ran on the
deck's default draw of windows, not on the whole die. The top's views are
written from the partition's final database and were not compared arc by arc
with release 1.0's timing models.
