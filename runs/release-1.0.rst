release-1.0
===========

Release 1.0 is the build of commit ``ae22d3e`` from a clean checkout. The
checkout was a fresh clone with an empty build folder, and ``make signoff``
(``scripts/signoff_all.sh``) built both levels from their RTL to GDS, ran
``signoff run`` in full at each level with ``--record``, and ran the project's
own checks and ``make handoff``. It started at 07:54 and ended at 12:40
(17,134 s, 4 h 46 min), beside other runs for part of that time.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make fbc_enc-gds``
     - pass
     - 7,388 s
   * - ``signoff run signoff/fbc_enc.toml`` (beside the top's flow)
     - SIGNOFF PASS, 27 checks passed
     - 886 s
   * - partition scan shift (beside the top's flow)
     - pass, 123,526 bits, 0 mismatches
     - 406 s
   * - ``make thyme_fbc-gds``
     - pass
     - 6,656 s
   * - ``signoff run signoff/thyme_fbc.toml``
     - SIGNOFF PASS, 29 checks passed
     - 2,166 s
   * - ``make top-scan-shift`` (beside the top's sign-off)
     - pass, 853,471 bits with capture, 0 mismatches
     - 460 s
   * - ``make taps`` (beside the top's sign-off)
     - pass, spread 13.5, 12.9 and 12.3 ps
     - 101 s
   * - ``make flat-timing``
     - pass
     - 751 s
   * - ``make targets``
     - pass, every target met, empty pending list
     - 3 s
   * - ``make handoff``
     - FAIL, one check of the set (below)
     - 169 s

Reproduction
------------

The build repeats the closure runs exactly. The partition's databases and
netlist were byte-identical to those of p10-fbc_enc-route at every stage, from
synthesis to ``6_final.odb`` and ``6_final.v``, and its SPEF and GDS differed
only in their date fields. The top's databases were byte-identical to those of
p14-thyme_fbc-route from the tree stage to the eco (``4_cts.odb`` to
``5_3_eco.odb``), and to those of p15-thyme_fbc-route from there on
(``5_4_vt_swaps.txt``, ``5_4_vt.odb``, ``6_final.odb``, ``6_final.v`` and
``6_final.def``), with the GDS again different only in its date fields. The
GDS files were compared record by record with the dates of their library and
structure headers blanked. The top's netlist from synthesis differs from p14's
only in the source paths that synthesis writes into its attributes, since p14
was built in another folder, and its placed databases differ in bytes that were
not examined. From the tree stage on they are identical. Every figure below
therefore equals that of the closure runs.

Sign-off
--------

Partition, ``signoff run signoff/fbc_enc.toml -j 8 --record``::

    PASS  slack        48 of 48 items passed, 92 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 882 s
    figures: ... synth_cells=30246 ... cell_area_um2=5331.8 ... power_mw=54.83 period_ns=0.889 setup_slack_ns=0.015702 hold_slack_ns=0.003122 ...
    SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/thyme_fbc.toml -j 8 --record``::

    PASS  electrical   13 of 13 items passed, 394 s
    PASS  slack        42 of 42 items passed, 397 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  clocks       16 of 16 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  drc          3 of 3 items passed, 2157 s
    figures: ... synth_cells=41563 die_area_um2=72989 ... cell_area_um2=9762.9 ... power_mw=232.14 period_ns=0.889 setup_slack_ns=0.00496 hold_slack_ns=0.00212 ...
    SIGNOFF PASS thyme_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop at the top is 0.79% on VDD and 0.70% on VSS. The mutation check caught
28 of 30 and 17 of 20 in control logic, with this commit's testbench. The
record that the two runs wrote (``runs/signoff.csv``) is identical to that of
the closure runs.

Release bars
------------

``signoff run signoff/fbc_enc.toml --release -j 4``, in the release checkout
after the partition's recorded run, on the release's databases::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fbc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/thyme_fbc.toml --release -j 6``, on the release's
databases, from a second checkout of ``ae22d3e`` that shares the release's
build folder. It started while the release's own top sign-off was still
writing the record, so its ``runs/signoff.csv`` was that of
p15-thyme_fbc-route, which the release's record then matched line for line::

    PASS  slack        42 of 42 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 2767 s
    PASS  drc          3 of 3 items passed, 2850 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thyme_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

Flat timing across both levels, on sign-off's netlists and parasitics::

    setup_wns_ps                            0.9        192.3        683.4        788.0
    hold_wns_ps                             5.1          1.4          5.1          1.4
    PASS flat timing

``scripts/targets.py`` passed every target: partition utilization 53.26%,
aspect 1.496, channel 10.224 um, hold buffers 2.14% and 3.12% of cell area,
SLVT 9.56% and 8.57% of cells, IR drop 1.195% on VDD and 1.058% on VSS across
both levels, insertion 513.1 ps, register window 99.3 ps, register files within
their allowance, and tap spread 13.5, 12.9 and 12.3 ps.

``make handoff`` wrote every view, and its check then failed on the partition's
folder::

    FAIL files fbc_enc: 13 of 13 in build/handoff/fbc_enc, unexpected fbc_enc_clock_fast.txt, fbc_enc_clock_slow.txt, fbc_enc_clock_typical.txt
    HANDOFF FAIL: 1 checks failed (11 s)

The partition views step writes the partition's clock latency at each corner
beside its timing models, and neither the check's list nor the manifest
carried those files. Both now do, and the hand-off table of the integration
notes lists them. ``make handoff`` with the corrected scripts, on the release's
databases and sign-off results, passed::

    pass files fbc_enc: 16 of 16 in build/handoff/fbc_enc
    pass manifest fbc_enc_clock_slow.txt: build/fbc_enc/6_final.odb 83b5087a1700, flow/thyme_fbc/partition_views.tcl
    HANDOFF PASS (16 s)

``make handoff-catches`` on that set then found its outline fault not applied,
since it looked for the SIZE line of the four-lane abstract. It now narrows
whatever SIZE the abstract gives, and all five faults were refused::

    handoff_catches: budgets_port_removed refused
    handoff_catches: lef_other_outline refused
    handoff_catches: other_database refused
    handoff_catches: fast_model_slow refused
    handoff_catches: spef_missing refused

The release's hand-off set is the second one. Its views come from the same
databases, and only the check and the manifest differ from ``ae22d3e``.

Not checked
-----------

The register files have a typical view only, so the power, IR drop and every
timing figure that rests on them are estimates. The mutation counts of this
commit's testbench (top 17 of 20 in control logic) are below those of the
later testbench (19 of 20), which was not part of this build. The top's
``--release`` run used the closure run's record rather than the release's own,
as said above. The tree, global route and eco stages still read the SDC before
their parasitics (specification, section Open items).
